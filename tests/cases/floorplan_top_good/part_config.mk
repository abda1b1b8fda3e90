export DESIGN_NAME = mro_part
export MAX_ROUTING_LAYER = M6
export M6_BAND_COUNT = 7
export M6_BAND_PITCH = 16.2
export M6_BAND_HEIGHT = 5.76
