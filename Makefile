# Towanda-TRENC build

.DEFAULT_GOAL := help

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: synth floorplan place early check-floorplan cells flow-report place-image"
