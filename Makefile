# Point gate prototype build

BUILD ?= build
PYTHON ?= python3
SHELL := /bin/bash
export BUILD

.PHONY: all test checks lint model synth pack pnr ooc release clean
all: test

# The CI image's synthesis and route are the longest chain, so a make of
# their own starts them at once and every other check runs beside them.
test:
	@$(MAKE) --no-print-directory pack-ci & route=$$!; \
	$(MAKE) --no-print-directory checks; checks=$$?; \
	wait $$route; routed=$$?; \
	if [ $$checks -ne 0 ] || [ $$routed -ne 0 ]; then \
	  echo "test: checks exited $$checks, the CI image $$routed"; exit 1; fi; \
	echo "test: every check passed and the CI image packs"

# the CI file uses the other files' variables, so it comes last
include $(filter-out mk/ci.mk,$(sort $(wildcard mk/*.mk)))
include mk/ci.mk

clean:
	rm -rf $(BUILD)/*
