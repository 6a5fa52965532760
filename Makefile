# Unity-RXL build

.DEFAULT_GOAL := help

LEVELS := rxl_sublink rxl_demux rxl_top
REV ?= a

-include $(sort $(wildcard tools/*.mk))
-include $(sort $(wildcard mk/*.mk))

help:
	@echo "targets: sim model synth place check-floorplan early signoff ci"

.PHONY: help
