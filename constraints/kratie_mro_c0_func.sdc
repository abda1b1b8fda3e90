# clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_bm -period 1333 [get_ports clk_bm]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is low in functional operation, so the scan inputs of the flops and the
# clock gates' test enables are held off.
set_case_analysis 0 [get_ports scan_en]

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
# C0 is held to the bars of the B0 stepping from its first layout.
set_max_transition 80 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# interface budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set bm_edge [at_mean_arrival clk_bm]

# enqueue
set enqueue_in [get_ports {enq_valid enq_data*}]
set_input_delay {*}$core_edge -max 440 $enqueue_in
set_input_delay {*}$core_edge -min 0 $enqueue_in
set_output_delay {*}$core_edge -max 440 [get_ports enq_ready]
set_output_delay {*}$core_edge -min 0 [get_ports enq_ready]

# dispatch
set dispatch_out [get_ports {dsp_valid dsp_data*}]
set_input_delay {*}$core_edge -max 610 [get_ports dsp_ready]
set_input_delay {*}$core_edge -min 0 [get_ports dsp_ready]
set_output_delay {*}$core_edge -max 610 $dispatch_out
set_output_delay {*}$core_edge -min 0 $dispatch_out

# completion
set completion_in [get_ports {cmp_valid* cmp_data*}]
set_input_delay {*}$core_edge -max 610 $completion_in
set_input_delay {*}$core_edge -min 0 $completion_in

# release
set release_out [get_ports {rel_valid* rel_data*}]
set_input_delay {*}$core_edge -max 500 [get_ports rel_ready*]
set_input_delay {*}$core_edge -min 0 [get_ports rel_ready*]
set_output_delay {*}$core_edge -max 500 $release_out
set_output_delay {*}$core_edge -min 0 $release_out

# free-handle return
set free_out [get_ports {frh_valid* frh_handle*}]
set_input_delay {*}$bm_edge -max 530 [get_ports frh_credit*]
set_input_delay {*}$bm_edge -min 0 [get_ports frh_credit*]
set_output_delay {*}$bm_edge -max 530 $free_out
set_output_delay {*}$bm_edge -min 0 $free_out

# clock crossings
# clk_core and clk_bm are asynchronous. Only Gray pointers, synchronized resets and FIFO words
# read behind a synchronized pointer cross, so each path is held to one clk_core period of
# wire and logic, and hold between the clocks has no meaning.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_bm]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_bm] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_bm]
set_false_path -hold -from [get_clocks clk_bm] -to [get_clocks clk_core]

# resets
# Both resets assert asynchronously at the pins and enter synchronizers in both domains
# (three flops, five for the free-return FIFOs' clk_bm side), so the pins get a delay bound in
# place of a budget and no hold check. A synchronizer of the other domain reaches the FIFOs
# only through a two-flop copy on the local clock, a path within one clock that is timed as
# any other.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_core_n rst_bm_n}]
# no removal check on the asynchronous reset pins
set_false_path -hold -from [get_ports {rst_core_n rst_bm_n}]

# scan chains
# The scan ports carry no budget of their own in functional operation. They are timed
# against their chain's clock (chain 20 on clk_bm, the rest on clk_core) with 100 ps spent
# outside each way, which is stricter than shift, so the chain ends get hold repair like any
# port and chains 0 to 15 keep the partitions' 400 ps boundary budget within the period.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 100 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$bm_edge -max 100 [get_ports {scan_in[20]}]
set_input_delay {*}$bm_edge -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$bm_edge -max 100 [get_ports {scan_out[20]}]
set_output_delay {*}$bm_edge -min 0 [get_ports {scan_out[20]}]
