# kva_top, mode shift

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# Hold the scan enable high: this mode times the chains only.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# every port, 40% of the shift period
set core_inputs [get_ports {pc*_rd_data[*] pc*_rd_valid pc*_rd_tag[*] pc*_req_ready q_data[*] q_valid res_ready}]
set core_outputs [get_ports {pc*_req_data[*] pc*_req_valid q_ready res_data[*] res_valid}]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[40]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[40]}]
for {set chain 0} {$chain < 40} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# resets
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$register -max 0 [get_ports reg_rst_n]
set_input_delay {*}$register -min 0 [get_ports reg_rst_n]

# rst_n is asynchronous and reaches only the first stage of the core reset
# synchronizer. Bound its wire to one clk period, with no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n changes at any time, so it has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n is asynchronous and reaches only the first stage of the register
# port's reset synchronizer. Bound its wire to one reg_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
# reg_rst_n changes at any time, so it has no hold relation to reg_clk.
set_false_path -hold -from [get_ports reg_rst_n]

# The crossings are named by clock, so that they also reach the enables of
# the clock gates, which all_registers leaves out.
# Register port handshake, reg_clk to clk: the request level enters a
# two-flop synchronizer and the held access fields stay still until the
# acknowledge returns. Bound the wires to one clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Register port handshake, clk to reg_clk: the acknowledge level and the
# core reset flag enter two-flop synchronizers, and the read data stays
# still until the acknowledge is seen. Bound the wires to one clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The two clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
