# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_bm -period 10000 [get_ports clk_bm]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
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

# the register files have a typical view only, so they take 10% at the slow and fast corners
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# transitions
set_max_transition 80 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# tester budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set bm_edge [at_mean_arrival clk_bm]
# chain 20 is the clk_bm chain, the other twenty shift on clk_core
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {enq_valid enq_data* dsp_ready cmp_valid* cmp_data* rel_ready* scan_en} $core_scan_in]]
set core_outputs [get_ports [concat {enq_ready dsp_valid dsp_data* rel_valid* rel_data*} $core_scan_out]]
set bm_inputs [get_ports {frh_credit* scan_in[20]}]
set bm_outputs [get_ports {frh_valid* frh_handle* scan_out[20]}]
set_input_delay {*}$core_edge -max 2500 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2500 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_input_delay {*}$bm_edge -max 2500 $bm_inputs
set_input_delay {*}$bm_edge -min 0 $bm_inputs
set_output_delay {*}$bm_edge -max 2500 $bm_outputs
set_output_delay {*}$bm_edge -min 0 $bm_outputs

# resets
# The reset pins are asynchronous in shift as in functional operation: each feeds its own
# synchronizers in both domains, so the pins get a delay bound in place of a budget and no
# removal check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_core_n rst_bm_n}]
# no removal check on the asynchronous reset pins
set_false_path -hold -from [get_ports {rst_core_n rst_bm_n}]

# clock crossings
# The two clock pins come from separate tester channels in shift too, and no chain crosses
# between the domains, so the functional crossings keep their bound and lose their hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_bm]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_bm] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_bm]
set_false_path -hold -from [get_clocks clk_bm] -to [get_clocks clk_core]
