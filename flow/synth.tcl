yosys -import

# SETTINGS
set output_dir $::env(SYNTH_DIR)
set flop_lib $::env(SYNTH_FLOP_LIB)
set logic_libs $::env(SYNTH_LOGIC_LIBS)

set dont_use_args {}
set channel [open $::env(DONT_USE_FILE)]
foreach cell [split [read $channel] \n] {
    if {$cell ne ""} {
        lappend dont_use_args -dont_use $cell
    }
}
close $channel

# MACROS AND CELLS AS BLACK BOXES
foreach lib [concat $::env(MACRO_LIBS) [list $flop_lib] $logic_libs] {
    read_liberty -lib $lib
}

# RTL
# A file in flow/cells replaces the RTL file of the same module, which is how
# the clock gate wrapper becomes a kit ICG cell instead of a latch and a gate.
set sources {}
set cell_files $::env(SYNTH_CELL_FILES)
set replaced [lmap path $cell_files {file rootname [file tail $path]}]
foreach path $::env(SYNTH_RTL) {
    if {[file rootname [file tail $path]] ni $replaced} {
        lappend sources $path
    }
}

set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameters -G $setting
}
read_verilog {*}$cell_files
read_slang -D SYNTHESIS --ignore-assertions --top $::env(SYNTH_TOP) {*}$parameters {*}$sources
hierarchy -check -top $::env(SYNTH_TOP)

# GENERIC SYNTHESIS
# The stock ABC pass inside synth is skipped because the final mapping below
# does the whole job against the kit with a delay target.
synth -top $::env(SYNTH_TOP) -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Registers take the name of the signal they hold, bit by bit, so that
# equivalence checks and timing reports can match them to the RTL.
splitnets
# A register on a bit of an output bus would take that bit's own name, and the
# SPEF reader then reads the port net's nodes as pins of the register.
yosys rename -wire -suffix _reg o:* {%ci1:+[Q]} {t:$_*DFF*} %i
yosys rename -wire -move-to-cell {t:$_*DFF*}

# FLOPS
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# LOGIC
setundef -zero
set constraint_file [file join $output_dir abc.constr]
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel

set lib_args {}
foreach lib $logic_libs {
    lappend lib_args -liberty $lib
}
abc {*}$lib_args {*}$dont_use_args -constr $constraint_file -D $::env(SYNTH_DELAY_PS)

# CLEAN UP
# Internal buses are split so that the netlist has no multi-bit assignments.
# Ports keep their buses for the testbench and the pin placement.
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

# REPORTS AND NETLIST
set stat_args {}
foreach lib [concat $logic_libs [list $flop_lib] $::env(MACRO_LIBS)] {
    lappend stat_args -liberty $lib
}
tee -q -o [file join $output_dir stat.txt] stat -top $::env(SYNTH_TOP) {*}$stat_args

proc cell_count {selection} {
    set names [tee -q -s result.string select -list {*}$selection]
    return [regexp -all -line {^[^/\s]+/\S} $names]
}

proc cell_area {selection} {
    global stat_args
    if {[cell_count $selection] == 0} {
        return 0.0
    }
    set text [tee -q -s result.string stat {*}$stat_args {*}$selection]
    regexp {Chip area for [^:]*: ([0-9.]+)} $text -> area
    return $area
}

set macros [lmap lib $::env(MACRO_LIBS) {string cat t: [file rootname [file tail $lib]]}]
set rows [list \
    "standard cells" {t:*_ASAP7_75t_*} \
    "  flops" {t:DFF* t:SDF*} \
    "  clock gates" {t:ICG*} \
    "  buffers and inverters" {t:BUF* t:INV*} \
    "  LVT" {t:*_ASAP7_75t_L} \
    "  RVT" {t:*_ASAP7_75t_R} \
    "  SLVT" {t:*_ASAP7_75t_SL} \
    "macros" $macros]
set all_cells [cell_count {t:*_ASAP7_75t_*}]
set channel [open [file join $output_dir cells.txt] w]
puts $channel [format "%-26s %8s %8s %12s" "" cells share "area (um2)"]
foreach {label selection} $rows {
    set number [cell_count $selection]
    set share [expr {100.0 * $number / max(1, $all_cells)}]
    puts $channel [format "%-26s %8d %7.1f%% %12.1f" $label $number $share [cell_area $selection]]
}
close $channel

write_verilog -noattr -noexpr -nohex -nodec [file join $output_dir lse.unchecked.v]
