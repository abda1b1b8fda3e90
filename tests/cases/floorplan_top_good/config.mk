export DESIGN_NAME = kratie_mro
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
