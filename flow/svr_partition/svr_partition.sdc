# svr_partition constraints, in ps and fF
source /opt/signoff/sdc.tcl

# Modes: func (the flow's too) and shift, named by SIGNOFF_MODE
# The flow holds scan_en low like the functional mode: left free at the core
# period, its 10,000-load net would dominate timing repair, while in shift mode
# it has 10 ns.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clk_core
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 888
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan enable by mode
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# OCV derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have only a typical view, so they get 10% both ways
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128}]

# Port budgets: half a period on each side of the boundary, since every
# port but scan is registered at the pin on both sides.
# In shift mode the ports take about 40% of the 10 ns period.
if {$mode eq "shift"} {
  set budget 4000
} else {
  set budget 444
}
set outside [at_mean_arrival clk_core]

# Block in, tap bus, control, BIST and reset
set_input_delay {*}$outside -max $budget [get_ports {din_valid din_data* din_old din_new din_train din_last dout_ready tap_req tap_valid tap_bin* tap_mask* tap_data* ctl_enable bist_active bist_addr* bist_op bist_pattern rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {din_valid din_data* din_old din_new din_train din_last dout_ready tap_req tap_valid tap_bin* tap_mask* tap_data* ctl_enable bist_active bist_addr* bist_op bist_pattern rst_n}]

# Results, spectrum, tap grant, status
set_output_delay {*}$outside -max $budget [get_ports {din_ready dout_valid dout_data* dout_last spec_* tap_grant ctl_idle bist_fail*}]
set_output_delay {*}$outside -min 0 [get_ports {din_ready dout_valid dout_data* dout_last spec_* tap_grant ctl_idle bist_fail*}]

# Scan
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
