# Synthesis with kept hierarchy, fast adders and clock gates from register enables

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Mapping library
# Cells are mapped and timed at the slow corner, where the design is signed off.
set map_liberty $::env(SYNTH_MAP_LIBERTY)
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}

# Coarse pass, then keep every module
# The first pass runs without SYNTH_ARGS, as the flow's own hierarchical script does.
synth -run :fine
keep_hierarchy
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Adders and latches
# The kit's full-adder cells take about 1.25 ns a sum at the slow corner, and chains of
# them kept the multipliers' partial products 3 ns over the period at placement, so
# they are used only where SYNTH_FULL_ADDERS asks for them.
if {$::env(SYNTH_FULL_ADDERS)} {
    extract_fa
    techmap -map $::env(ADDER_MAP_FILE)
}
techmap
opt -fast -purge
techmap -map $::env(LATCH_MAP_FILE)

# Clock gates from register enables
# The gates are sdlclkp so that scan_en can open them in shift mode, when the
# functional enables are arbitrary. Yosys ties SCE low here, and the scan step of the
# floorplan moves every such SCE onto scan_en. Below four flops a gate is larger than
# the enable muxes it replaces, so those keep their muxes.
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

# Flops and logic
dfflibmap -liberty $map_liberty {*}$dont_use
opt
setundef -zero
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
abc -script $::env(SCRIPTS_DIR)/abc_speed.script -liberty $map_liberty {*}$dont_use \
    -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge

# Ties and buffers on feed-through wires
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
set stat_libraries [list -liberty $map_liberty]
foreach lib $::env(ADDITIONAL_LIBS) {
    lappend stat_libraries -liberty $lib
}
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$stat_libraries
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
