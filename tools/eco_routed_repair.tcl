# repair on routed wires in an ECO
# Sourced by the ECO script after its first route, with its margins in ::slew_margin,
# ::cap_margin and ::hold_margin and the start cells locked. laypnr's repair extracts,
# repairs slew, load and hold, puts repeaters where wires went round, routes what it
# changed and takes back rounds that lose slack. Late nets are not moved to faster layers,
# so that only the changed nets are routed again. Ends that meet the hold margin
# get no padding, as in tools/eco_hold_repair.tcl.
repair_routed_timing -setup_margin 10 -hold_margin $::hold_margin -skip_layers \
  -extract_args [list -ext_model_file $::rules] \
  -design_args [list -slew_margin $::slew_margin -cap_margin $::cap_margin] \
  -hold_args [list -max_buffer_percent 1 -hold_missed_only]
