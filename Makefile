# Neenah-IFS build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all help
all: place

help:
	@echo "targets: sim bench model synth floorplan place check-floorplan signoff-ci ci"

include $(sort $(wildcard mk/*.mk))
