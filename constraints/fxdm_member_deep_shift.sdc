# Member partition of the deep derivative, scan shift

# Clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 29 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Scan chains
set_input_delay {*}$core -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Functional ports
set functional_inputs [get_ports {core_rst_n rx_data[*] rx_valid rd_advance rd_start}]
set_input_delay {*}$core -max 4000 $functional_inputs
set_input_delay {*}$core -min 0 $functional_inputs
set functional_outputs [get_ports {rd_data[*] rd_ready rd_frame rd_frame_taken oh_lock[*] mf_lock[*] crc_error[*] oh_c[*] oh_cr[*] oh_ca[*] frame_start fill[*] overflow}]
set_output_delay {*}$core -max 4000 $functional_outputs
set_output_delay {*}$core -min 0 $functional_outputs
