# Ouray-MER constraints shared by both modes, sourced by func.sdc and shift.sdc

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drive and load at every port, clocks included
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays get twice the margin.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Slew limit
# The cells' own limit of 1.5 ns holds everywhere. The kit's SRAM Liberty limits the
# address and mask inputs to 0.04 ns, which no cell can drive; the flow reads a copy
# that gives them the 0.5 ns of the macro's other inputs, and OpenSTA takes no limit
# on a pin, so sign-off holds them to this one.
set_max_transition 1.5 [current_design]

# Sample FIFO crossing
# Both pointers cross in Gray code through sync_4ff, and the words are read straight
# from the write-side storage once the synchronized write pointer shows them. A
# pointer is bound at the D pin of the first stage, whose only driver is the other
# side's pointer register (synthesis merges the Gray MSB into the binary MSB). Every
# bound is under either clock's period, so a pointer's bits arrive within one sampling
# edge of each other, and a word settles before the pointer that exposes it has passed
# the four stages.
set crossing_bound 13.333
set write_pointer_captures [get_pins u_cdc_fifo/write_pointer_sync/stage1*/D]
set read_pointer_captures [get_pins u_cdc_fifo/read_pointer_sync/stage1*/D]
set storage [get_cells u_cdc_fifo/storage*]

# write pointer into the core clock
# After rst_core_n alone the clear zeroes the write pointer, out of Gray order, at most
# 97.656 ns after the fall (five clk_demod cycles), and the core's first stage samples
# it again no earlier than 104.792 ns after the fall (the 78.125 ns minimum reset and
# two clk_core cycles of rst_sync). The zeroed pointer must reach that stage inside
# the 7.136 ns between the two edges, or the stage can take a mix of old and zero bits
# and the reader sees words that are not there. The bound counts both clock latencies,
# since the edges are 7.136 ns apart at the clock pins.
set write_pointer_bound 7.0
set_max_delay $write_pointer_bound -to $write_pointer_captures
set_false_path -hold -to $write_pointer_captures

# read pointer into the demodulator clock
# After rst_demod_n alone the core-side clear zeroes the read pointer at most 66.7 ns
# after the fall (five clk_core cycles), and the write side samples it again no earlier
# than 117.2 ns after the fall, which leaves 50.5 ns, so only the Gray skew limits
# this bound.
set_max_delay $crossing_bound -ignore_clock_latency -to $read_pointer_captures
set_false_path -hold -to $read_pointer_captures

# storage words read in the core clock
set_max_delay $crossing_bound -ignore_clock_latency -from $storage -to [get_clocks clk_core]
set_false_path -hold -from $storage -to [get_clocks clk_core]
