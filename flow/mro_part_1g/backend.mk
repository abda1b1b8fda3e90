PART_GRADE_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(PART_GRADE_DIR)../mro_part/backend.mk
include $(PART_GRADE_DIR)grade.mk
