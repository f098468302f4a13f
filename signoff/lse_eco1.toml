include = ["signoff/lse_eco1.limits.toml", "signoff/lse.power.toml"]
design = "$design"

[vars]
design = "design_eco1.json"
build = "build/lse_eco1"
start = "build/lse"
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
model = ["build/lse_eco1/source/rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/lse_eco1/source/rtl/models/fakeram7_64x256.sv"]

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
start = "$start/swap/lse.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # New registers, sinks of the clock nets of their siblings
  "fabric_drop_empty", "u_cfg_cdc.held_config[9]", "core_drop_empty",
  "u_bank_ctrl.g_copy[0].drop_empty", "u_bank_ctrl.g_copy[1].drop_empty", "u_read.u_cutter.drop_empty",
  # The send register, renamed to its synthesized name so that equivalence pairs it
  "u_read.u_cutter.send", "u_read.g_refinement[1].u_packer.descriptor_send",
  # Gates of the replaced input cones of the decode and configuration registers, which
  # nothing reads after the edit, and the inverter behind the send register, whose loads
  # the new send gate drives
  "_41937_", "_74282_", "_74285_", "_74286_", "_74295_", "_74296_", "_74297_", "_74298_", "_74299_",
  "_74327_", "_74328_", "_74329_", "_74330_", "_74331_", "_74332_", "_74333_", "_74334_", "_74337_",
  "_74340_", "_74341_",
]
reason = "release 1.1 is an ECO on the 1.0.1 database before fill; the listed cells are the ECO's own, each group with its reason above"

# ECO GOALS
# Derived from the change's estimate in the flow notes (Release 1.1: the
# functional ECO): 6 registers and up to 40 gates, the renamed send
# register, the 7 cells of the OR of the fit bits and the second send gate
# that the estimate took as existing, and up to 4 repair buffers for each
# new register. Removed cells are the gates of the replaced cones, never
# more than the gates added, and the old name of the send register. Each
# added or removed cell changes about three nets (119 cells, 357 nets), and
# about 90 more lose their low wiring over new cells (70 in run f1d).
[[goal]]
figure = "cells_added"
max = 78

[[goal]]
figure = "cells_removed"
max = 41

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 450
