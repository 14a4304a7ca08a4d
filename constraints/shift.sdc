# Ouray-MER scan shift mode

# Clocks at the 20 MHz shift rate, still asynchronous to each other
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_demod -period 50.0 [get_ports clk_demod]
set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_demod]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_demod}]

# Scan on
# Shift holds scan_en and scan_mode high, which selects the scan inputs, opens every
# clock gate and hands the raw resets to the flops.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/common.sdc

# Resets held off
# The tester holds rst_core_n and rst_demod_n high for the whole shift, because scan
# mode hands the raw resets to the flops and a reset asserted during shift would clear
# the chains. The scan shift testbench drives both resets high likewise.
set_case_analysis 1 [get_ports {rst_core_n rst_demod_n}]

# Port budgets, 40% of the shift period, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set demod_clock [at_mean_arrival clk_demod]
set budget 20.0

# clk_demod ports: sample stream, its reset and scan chain 8
set demod_inputs [get_ports {s_smp_tdata[*] s_smp_tuser[*] s_smp_tlast s_smp_tvalid rst_demod_n scan_in[8]}]
set demod_outputs [get_ports {s_smp_tready scan_out[8]}]
set_input_delay {*}$demod_clock -max $budget $demod_inputs
set_input_delay {*}$demod_clock -min 0.0 $demod_inputs
set_output_delay {*}$demod_clock -max $budget $demod_outputs
set_output_delay {*}$demod_clock -min 0.0 $demod_outputs

# clk_core ports: channel and result streams, its reset, scan control and chains 0 to 7
set core_inputs [get_ports {s_chn_tdata[*] s_chn_tuser[*] s_chn_tlast s_chn_tvalid m_res_tready rst_core_n scan_en scan_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {s_chn_tready m_res_tdata[*] m_res_tlast m_res_tvalid
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max $budget $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $budget $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
