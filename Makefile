# Monocacy-MCC build
SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: bench, model, slice-place, top-place, ci, signoff"
