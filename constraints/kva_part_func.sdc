# kva_part, mode func

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only. Widen their delays by half each
# way to cover the slow and fast corners.
set_timing_derate -early 0.5 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.5 -cell_delay [get_lib_cells */fakeram7_*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set read_inputs [get_ports {rd_data[*]}]
set station_inputs [get_ports {rd_valid rd_tag[*] req_ready po_ready}]
set broadcast_inputs [get_ports {bc_data[*] bc_addr[*] bc_valid bc_sel}]
set far_inputs [get_ports rst_n]
set station_outputs [get_ports {req_data[*] po_data[*] po_last part_err}]
set far_outputs [get_ports {req_valid po_valid part_busy}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# spine stations, registered on both sides
set_input_delay {*}$outside -max 400 $station_inputs
set_input_delay {*}$outside -min 0 $station_inputs
set_output_delay {*}$outside -max 400 $station_outputs
set_output_delay {*}$outside -min 0 $station_outputs

# The read beats reach the pin up to 2.5 ps ahead of the mean clock at FF in
# flat timing, so hold is repaired against -10 ps.
set_input_delay {*}$outside -max 400 $read_inputs
set_input_delay {*}$outside -min -10 $read_inputs

# Broadcast from the south strip, across up to four partition rows. The
# latest flat arrival was 801 ps at SS and the earliest 12.4 ps at FF, so
# the budget leaves the partition a window for hold (port budgets document,
# Port groups).
set_input_delay {*}$outside -max 800 $broadcast_inputs
set_input_delay {*}$outside -min 10 $broadcast_inputs

# stations at the far end of a row
set_input_delay {*}$outside -max 480 $far_inputs
set_input_delay {*}$outside -min 0 $far_inputs
set_output_delay {*}$outside -max 480 $far_outputs
set_output_delay {*}$outside -min 0 $far_outputs

# scan ports, 40% of the period
set_input_delay {*}$outside -max 400 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 400 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
