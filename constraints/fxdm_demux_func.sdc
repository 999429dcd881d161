# Demux partition, functional mode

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Member data
set_input_delay {*}$core -max 681 [get_ports {member_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {member_data[*]}]

# Schedule control
set schedule_inputs [get_ports {advance frame cal_next}]
set_input_delay {*}$core -max 331 $schedule_inputs
set_input_delay {*}$core -min 0 $schedule_inputs
set_output_delay {*}$core -max 681 [get_ports cal_active]
set_output_delay {*}$core -min 0 [get_ports cal_active]

# Table access
set access_inputs [get_ports {sched_req sched_write sched_table sched_entry[*] sched_word[*] sched_wdata[*]}]
set_input_delay {*}$core -max 681 $access_inputs
set_input_delay {*}$core -min 0 $access_inputs
set access_outputs [get_ports {sched_done sched_error sched_rdata[*]}]
set_output_delay {*}$core -max 681 $access_outputs
set_output_delay {*}$core -min 0 $access_outputs

# Client bus. The top's tree reaches this partition's clock pin in steps of a
# delay stage, up to 20 ps earlier than the top's mean arrival, so the outputs
# keep 15 ps of hold of their own for the top's minimum delay of 0.
set client_outputs [get_ports {client_data[*] client_valid[*] client_id[*]}]
set_output_delay {*}$core -max 681 $client_outputs
set_output_delay {*}$core -min -15 $client_outputs

# Reset and scan
set control_inputs [get_ports {core_rst_n scan_en scan_in[*]}]
set_input_delay {*}$core -max 331 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs
set_output_delay {*}$core -max 331 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
