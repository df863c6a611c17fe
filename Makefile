# Neenah-IFS build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

# Threads of every flow stage
# A stage repeats exactly only at one thread count, so the count is pinned and is part of each
# stage's key.
FLOW_THREADS ?= 8

.PHONY: all help
all: place

help:
	@echo "targets: bench synth floorplan place cts route gds views handoff check-floorplan prove-mutant signoff ci"

include $(sort $(wildcard mk/*.mk))
