# Point gate prototype build

BUILD ?= build
PYTHON ?= python3
SHELL := /bin/bash
export BUILD

.PHONY: all test lint model synth pack pnr ooc release clean
all: test

# start the whole-design route first, because it is the longest job of the
# CI set and every other test runs beside it
test: pack-ci

# the CI file uses the other files' variables, so it comes last
include $(filter-out mk/ci.mk,$(sort $(wildcard mk/*.mk)))
include mk/ci.mk

clean:
	rm -rf $(BUILD)/*
