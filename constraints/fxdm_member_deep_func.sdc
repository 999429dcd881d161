# Member partition of the deep derivative, functional mode

# Clock
create_clock -name core_clk -period 960 [get_ports core_clk]
set_clock_uncertainty -setup 29 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Sign-off holds scan_en low, which takes the scan path of every flop and the
  # test enable of every clock gate out of this mode. Layout leaves it free, so
  # that hold repair also sees the shift paths.
  set_case_analysis 0 [get_ports scan_en]
}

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

# Input stream
set stream_inputs [get_ports {rx_data[*] rx_valid}]
set_input_delay {*}$core -max 470 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs

# Reader
set reader_inputs [get_ports {rd_advance rd_start}]
set_input_delay {*}$core -max 331 $reader_inputs
set_input_delay {*}$core -min 0 $reader_inputs
set reader_outputs [get_ports {rd_data[*] rd_ready rd_frame rd_frame_taken}]
set_output_delay {*}$core -max 681 $reader_outputs
set_output_delay {*}$core -min 0 $reader_outputs

# Status
set status_outputs [get_ports {oh_lock[*] mf_lock[*] crc_error[*] oh_c[*] oh_cr[*] oh_ca[*] frame_start fill[*] overflow}]
set_output_delay {*}$core -max 681 $status_outputs
set_output_delay {*}$core -min 0 $status_outputs

# Reset and scan
set control_inputs [get_ports {core_rst_n scan_en scan_in[*]}]
set_input_delay {*}$core -max 331 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs
set_output_delay {*}$core -max 331 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
