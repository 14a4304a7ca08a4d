# Ouray-MER limits from the specification: ss 1.60 V 100 C, hold also at the fast corner
kind = "block"
kit = "sky130hd"

# Ceiling at twice the planned 38,000 cells
cells = 76000

[limits]
ir_drop_pct = 2.0

# Power and drop at the specification's corner, with 4 mW assumed for every SRAM
[power]
corner = "ss_100C_1v60"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# Signals on met1 to met4, supplies on met4 and met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_demod"
modes = ["func"]
period_ns = 19.531
uncertainty_ns = [0.05, 0.6]

# Scan shift at 20 MHz on both clocks
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_demod"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# Sample and configuration stream, demodulator adjacent
[[timing.port]]
name = "s_smp_*"
modes = ["func"]
input_ns = [0.0, 8.8]
output_ns = [0.0, 8.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Channel estimate stream on the core clock
[[timing.port]]
name = "s_chn_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Result stream, host interface across the die
[[timing.port]]
name = "m_res_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Scan data pins in functional mode, where they carry no data but stay timed:
# 40% of the chain clock's period, as in shift
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Clocks, resets and scan controls in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# At most 12,000 core cycles a symbol in the sustained workload
[[goal]]
figure = "bench_symbol_cycles"
max = 12000

# Outline at the starting utilization of 46%: 446,700 um2 of standard cells at
# synthesis of the frozen RTL (flops as their scan twins) over the core less the
# 2,279,368 um2 of the nine macros gives a core of 3,250,500 um2 (about 2,080 by
# 1,563 um), and a ring margin of about 20 um on each side gives the die
[[goal]]
figure = "die_area_um2"
max = 3410000
