# clocks
# The partition is timed at the functional period in shift too, which holds the
# chains well inside the 10 ns shift period of the top.
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is high for the whole shift, which selects the scan inputs and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register file has a typical view only, so it takes 10% at the slow and fast corners
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
# The block's timing views leave the clock pin undriven, because a model counts the
# clock pin's driver into every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk_core]
}
set_load 4 [all_outputs]

# transitions
set_max_transition 80 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# boundary budgets
# the functional budgets hold in shift too
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set boundary_inputs [get_ports {rst_n qw_* pc_* pr_credit scan_en scan_in*}]
set boundary_outputs [get_ports {pr_valid pr_data* ps_error* scan_out*}]
set_input_delay {*}$core_edge -max 400 $boundary_inputs
set_input_delay {*}$core_edge -min 0 $boundary_inputs
set_output_delay {*}$core_edge -max 400 $boundary_outputs
set_output_delay {*}$core_edge -min 0 $boundary_outputs
