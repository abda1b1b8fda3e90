# repair after detailed routing
# Hold at the register file inputs and at the boundary moved by up to 24 ps from the
# global-route estimate to extraction. The router's own repair works on extracted wires,
# routes what it changed and takes back rounds that made things worse.
repair_routed_timing -hold_margin 10 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
