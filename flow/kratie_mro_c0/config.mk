TOP_GRADE_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export PART_VIEWS ?= $(abspath $(TOP_GRADE_DIR)../..)/build/eco/mro_part/views
export PART_GDS ?= $(abspath $(TOP_GRADE_DIR)../..)/build/eco/mro_part/results/asap7/mro_part/base/6_final.gds
include $(TOP_GRADE_DIR)../kratie_mro/config.mk
include $(TOP_GRADE_DIR)grade.mk
