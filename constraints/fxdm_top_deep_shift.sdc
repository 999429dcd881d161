# Top level of the deep derivative, scan shift

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ahb_clk -period 10000 [get_ports ahb_clk]
set_clock_uncertainty -setup 29 [get_clocks {core_clk ahb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ahb_clk}]

# Scan enable
# Shift holds scan_en high, so every flop takes its scan input and every
# clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ahb [at_mean_arrival ahb_clk]

# Core scan chains
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 4000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# Core functional ports
set core_inputs [get_ports {rx0_* rx1_* rx2_* rx3_*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {client_data[*] client_valid[*] client_id[*] mux_ca mux_alarm[*]}]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AHB scan chain
set_input_delay {*}$ahb -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$ahb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ahb -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ahb -min 0 [get_ports {scan_out[7]}]

# AHB functional ports
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$ahb -max 4000 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$ahb -max 4000 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# Resets
# core_rst_n and ahb_resetn are asynchronous to both clocks. Each is bounded to
# one core period from its pin to its reset synchronizer.
set_max_delay 960 -ignore_clock_latency -from [get_ports {core_rst_n ahb_resetn}]
# A reset pin has no phase relation to either clock, so it has no hold check.
set_false_path -hold -from [get_ports {core_rst_n ahb_resetn}]

# Register port crossing
# The request level and the address, write flag and write data that it
# qualifies cross into the core domain. The payload must settle within one core
# period, well before the two-flop synchronizer passes the request on.
set_max_delay 960 -ignore_clock_latency -from [get_cells {u_ahb_slave.request*}] -to [get_clocks core_clk]
# The clocks have no phase relation, so these paths have no hold check.
set_false_path -hold -from [get_cells {u_ahb_slave.request*}] -to [get_clocks core_clk]
# The acknowledge, the core-ready level and the response that the acknowledge
# qualifies cross back to the AHB side with the same bound.
set_max_delay 960 -ignore_clock_latency -from [get_cells {u_register_file.acknowledge* u_register_file.core_ready* u_register_file.response_*}] -to [get_clocks ahb_clk]
# No hold check on the way back either.
set_false_path -hold -from [get_cells {u_register_file.acknowledge* u_register_file.core_ready* u_register_file.response_*}] -to [get_clocks ahb_clk]
