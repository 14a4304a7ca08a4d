# Ouray-MER functional mode

# Clocks, asynchronous to each other
create_clock -name clk_core -period 13.333 [get_ports clk_core]
create_clock -name clk_demod -period 19.531 [get_ports clk_demod]
set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_demod]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_demod}]

# Scan off
# Functional use holds scan_en and scan_mode low, which closes the scan muxes, lets
# the clock gates follow their enables and routes the resets through the synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/common.sdc

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set demod_clock [at_mean_arrival clk_demod]

# Sample stream, clk_demod
set sample_inputs [get_ports {s_smp_tdata[*] s_smp_tuser[*] s_smp_tlast s_smp_tvalid}]
set_input_delay {*}$demod_clock -max 8.8 $sample_inputs
set_input_delay {*}$demod_clock -min 0.0 $sample_inputs
set_output_delay {*}$demod_clock -max 8.8 [get_ports s_smp_tready]
set_output_delay {*}$demod_clock -min 0.0 [get_ports s_smp_tready]

# Channel estimate stream, clk_core
set estimate_inputs [get_ports {s_chn_tdata[*] s_chn_tuser[*] s_chn_tlast s_chn_tvalid}]
set_input_delay {*}$core_clock -max 6.0 $estimate_inputs
set_input_delay {*}$core_clock -min 0.0 $estimate_inputs
set_output_delay {*}$core_clock -max 6.0 [get_ports s_chn_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_chn_tready]

# Result stream, clk_core
set result_outputs [get_ports {m_res_tdata[*] m_res_tlast m_res_tvalid}]
set_output_delay {*}$core_clock -max 6.7 $result_outputs
set_output_delay {*}$core_clock -min 0.0 $result_outputs
set_input_delay {*}$core_clock -max 6.7 [get_ports m_res_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_res_tready]

# Scan chain ports
# The chains are closed by case analysis here, but the shift paths stay in the timing
# graph, so their ports keep 40% of their chain clock's period, as in shift mode.
set core_chain_budget [expr {0.4 * [get_property [get_clocks clk_core] period]}]
set demod_chain_budget [expr {0.4 * [get_property [get_clocks clk_demod] period]}]
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max $core_chain_budget $core_chain_inputs
set_input_delay {*}$core_clock -min 0.0 $core_chain_inputs
set_output_delay {*}$core_clock -max $core_chain_budget $core_chain_outputs
set_output_delay {*}$core_clock -min 0.0 $core_chain_outputs
set_input_delay {*}$demod_clock -max $demod_chain_budget [get_ports {scan_in[8]}]
set_input_delay {*}$demod_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$demod_clock -max $demod_chain_budget [get_ports {scan_out[8]}]
set_output_delay {*}$demod_clock -min 0.0 [get_ports {scan_out[8]}]

# Asynchronous resets
# Each reset is asserted asynchronously in its own domain and released through
# rst_sync there, and it enters the other domain only at the first stage of
# clear_sync. The 10 ns bound on that path makes the clear's first stage see the
# reset by the second edge after the other side's pointer can start to change, which
# the pointers' four synchronizer stages allow for (plan, Clocks and resets). The
# input delays only give each pin an arrival in its own clock for the bounds to act
# on, which replace every path from it.
set reset_inputs [get_ports {rst_core_n rst_demod_n}]
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_demod [get_ports rst_demod_n]
set clear_captures [get_pins {u_clear_core/other_reset_sync/stage1*/D u_clear_demod/other_reset_sync/stage1*/D}]
set_max_delay 10.0 -ignore_clock_latency -from $reset_inputs -to $clear_captures
set_max_delay 13.333 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
