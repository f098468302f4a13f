include = ["signoff/lse_eco3.limits.toml", "signoff/lse.power.toml"]
design = "$design"

[vars]
design = "design_eco3.json"
build = "build/lse_eco3"
start = "build/lse_eco2"
stage = "final"

[files]
synth = "$build/synth/lse.v"
odb = "$build/$stage/lse.odb"
gds = "$build/final/lse.gds"

[[mode]]
name = "func"
sdc = ["constraints/lse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lse_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/lse_eco3/source/rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/lse_eco3/source/rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan chains are stitched in the placement stage, and scan_en low is functional mode"

[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.acknowledge", "u_cfg_cdc.config_needed", "u_cfg_cdc.request", "u_cfg_cdc.send_pending", "u_stat_cdc.acknowledge", "u_stat_cdc.request"]
reason = "request, acknowledge and status lines of the configuration and counter handshakes, each into an lse_sync pair"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters only its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.stage1"]
modes = ["func"]
reason = "the fabric reset pin is asynchronous and enters only its two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_stat_cdc.snapshot"]
to = ["counter_copy"]
reason = "the counter snapshot is held stable from request to acknowledge and captured only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_config"]
to = ["core_base_size", "core_layer_enable", "core_drop_empty"]
reason = "the configuration word is held stable from request to acknowledge and captured only while the synchronized request is high"

[[allow]]
what = "unread_input"
names = ["rate_data[0]", "rate_data[1]", "rate_data[2]", "rate_data[16]", "rate_data[17]", "rate_data[18]", "rate_data[32]", "rate_data[33]", "rate_data[34]"]
reason = "a budget counts bytes and a layer sends whole 8-byte beats, so the three low bits of each budget cannot change a cut"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike, so only HTRANS[1] is read"

[frozen]
start = "$start/final/lse.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
except = ["spare_*"]
reason = "release 1.3 wires spare cells of the 1.2 database in metal only; the two used spare flip-flops, named spare_, are the new sinks of the core and fabric clock trees"

# ECO GOALS
# Derived in the flow notes (Release 1.3: metal-only fixes).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 28
