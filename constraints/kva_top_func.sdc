# kva_top, mode func

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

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

# read beats
set beats [get_ports {pc*_rd_data[*] pc*_rd_valid pc*_rd_tag[*]}]
set_input_delay {*}$core -max 450 $beats
set_input_delay {*}$core -min 0 $beats

# read requests
set requests [get_ports {pc*_req_data[*] pc*_req_valid}]
set_output_delay {*}$core -max 400 $requests
set_output_delay {*}$core -min 0 $requests
set_input_delay {*}$core -max 400 [get_ports pc*_req_ready]
set_input_delay {*}$core -min 0 [get_ports pc*_req_ready]

# query and result
set stream_inputs [get_ports {q_data[*] q_valid res_ready}]
set stream_outputs [get_ports {q_ready res_data[*] res_valid}]
set_input_delay {*}$core -max 550 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 550 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 2000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# scan, 40% of the period of the chain's clock; chain 40 runs on reg_clk
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 40} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 400 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 400 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$register -max 1600 [get_ports {scan_in[40]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$register -max 1600 [get_ports {scan_out[40]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[40]}]

# resets
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$register -max 0 [get_ports reg_rst_n]
set_input_delay {*}$register -min 0 [get_ports reg_rst_n]

# rst_n is asynchronous and reaches only the first stage of the core reset
# synchronizer. Bound its wire to one clk period, with no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n changes at any time, so it has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n is asynchronous and reaches only the first stage of the register
# port's reset synchronizer. Bound its wire to one reg_clk period.
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
# reg_rst_n changes at any time, so it has no hold relation to reg_clk.
set_false_path -hold -from [get_ports reg_rst_n]

# The crossings are named by clock, so that they also reach the enables of
# the clock gates, which all_registers leaves out.
# Register port handshake, reg_clk to clk: the request level enters a
# two-flop synchronizer and the held access fields stay still until the
# acknowledge returns. Bound the wires to one clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Register port handshake, clk to reg_clk: the acknowledge level and the
# core reset flag enter two-flop synchronizers, and the read data stays
# still until the acknowledge is seen. Bound the wires to one clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The two clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# scan_en changes only in test, between shift and capture, and the tester
# holds it for many cycles around each change. Bound its tree, which spans
# the die and every partition and reaches both clocks, to four clk periods.
set_max_delay 4000 -from [get_ports scan_en]
