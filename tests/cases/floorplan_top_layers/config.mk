include $(dir $(lastword $(MAKEFILE_LIST)))../floorplan_top_good/config.mk
export MAX_ROUTING_LAYER = M8
