# FPGA flow: synthesis, place and route, packing, unit timing

SEED ?= 1
OOC_UNITS := lane bridge head sram packer rx trace
UNIT ?= $(OOC_UNITS)
RELEASE_SEEDS ?= 1 2 3 4
# The release image holds every unit. SYNTH_DEFINES=-DPG_IMAGE_COMMANDS_OFF
# or -DPG_IMAGE_TRACE_OFF builds an image without the command path or
# without trace capture.
SYNTH_DEFINES ?=
DESIGN_SOURCES ?= $(shell scripts/sources.sh design)
ECP5_CELLS = $(shell yosys-config --datdir)/ecp5/cells_bb.v
FLOW_TOOLS = $(shell yosys -V; nextpnr-ecp5 --version 2>&1 | head -n 1; ecppack --help 2>&1 | sed -n 2p)

SYNTH_DIR := $(BUILD)/synth
PNR_DIR = $(BUILD)/pnr/seed$(SEED)

# clocks that every routed image must meet, in MHz
TIMING_TARGETS := core_clk=50 sram_clk=133.333333 tx_clk=125 rgmii_rxc=125 \
  head_clk[0]=75 head_clk[1]=75 head_clk[2]=75 head_clk[3]=75

.PHONY: synth utilization pnr pack ooc $(addprefix ooc-unit-,$(OOC_UNITS)) timing-report pnr-seeds pins pins-doc fpga-check fpga-lint FORCE
checks: fpga-check
lint: fpga-lint

# synthesize the whole design
$(SYNTH_DIR)/inputs.sha256: FORCE
	@scripts/stamp.sh $@ "$(SYNTH_DEFINES) $(FLOW_TOOLS)" $(DESIGN_SOURCES) mk/fpga.mk

# Compare in LUTs rather than in carry chains. A comparison mapped to a
# carry chain takes its chain and one or two more carry cells to bring the
# result out. The packed image with the command path took 69,644 logic cells
# with its comparisons in carry chains and 66,555 with them in LUTs. Adders
# and counters keep their carry chains.
$(SYNTH_DIR)/pg_top.json: $(SYNTH_DIR)/inputs.sha256
	@echo "synth: yosys read_slang and synth_ecp5 -nowidelut, $(words $(DESIGN_SOURCES)) sources"
	@rm -f $@ $(SYNTH_DIR)/stat.txt
	@yosys -q -l $(SYNTH_DIR)/yosys.log \
	  -p "read_verilog -lib +/ecp5/cells_sim.v" \
	  -p "read_slang $(SYNTH_DEFINES) --top pg_top $(ECP5_CELLS) $(DESIGN_SOURCES)" \
	  -p "techmap -map +/techmap.v t:\$$lt t:\$$le t:\$$gt t:\$$ge" \
	  -p "synth_ecp5 -nowidelut -top pg_top -json $@.tmp" \
	  -p "tee -q -o $(SYNTH_DIR)/stat.txt stat" \
	  || { echo "synth: yosys failed, see $(SYNTH_DIR)/yosys.log"; exit 1; }
	@mv $@.tmp $@

synth: $(SYNTH_DIR)/pg_top.json
	@echo "synth: utilization of pg_top"
	@grep -E "^ +[0-9]+ +(cells$$|[A-Z])" $(SYNTH_DIR)/stat.txt \
	  || { echo "synth: no cell counts in $(SYNTH_DIR)/stat.txt"; exit 1; }
	@$(PYTHON) scripts/pll_check.py $(SYNTH_DIR)/pg_top.json

# LUTs, flip-flops and block RAMs per unit against the specification's estimates
utilization: $(SYNTH_DIR)/pg_top.json
	@$(PYTHON) scripts/unit_utilization.py --by-sinks $<

# place and route on one seed
# router2 finishes the whole design where the default router does not converge
ROUTER ?= router2

# Every block RAM is fixed by the floorplan of scripts/ebr_plan.py, one
# vertical strip per lane. Without it the placer scattered each lane's block
# RAMs over the device and filled one row with the lanes' queues and trace
# capture's buffer, and router2 did not converge on the image with the
# command path. The placement regions of scripts/floorplan.py stay off by
# default; PNR_PREPACK=scripts/floorplan.py adds them.
EBR_PLAN := scripts/ebr_plan.py
PNR_PREPACK ?=

# The receive path's cells go into a box beside the RGMII pins. Without it
# rgmii_rxc missed 125 MHz on three of four seeds of 0385f79, its paths of
# six or seven LUTs spread through 6 to 8 ns of wire.
RX_REGION := scripts/rx_region.py

$(PNR_DIR)/inputs.sha256: $(SYNTH_DIR)/pg_top.json FORCE
	@scripts/stamp.sh $@ "seed $(SEED) router $(ROUTER) prepack $(PNR_PREPACK) $(FLOW_TOOLS)" $(SYNTH_DIR)/pg_top.json \
	  fpga/pg_top.lpf $(EBR_PLAN) $(RX_REGION) $(PNR_PREPACK) mk/fpga.mk

$(PNR_DIR)/pg_top.config: $(PNR_DIR)/inputs.sha256
	@echo "pnr: nextpnr-ecp5 --placer static --router $(ROUTER) --seed $(SEED)"
	@rm -f $@ $(PNR_DIR)/report.json $(PNR_DIR)/pg_top.sdf
	@status=0; nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf fpga/pg_top.lpf \
	  --placer static --router $(ROUTER) --seed $(SEED) --pre-pack $(EBR_PLAN) --pre-pack $(RX_REGION) $(if $(PNR_PREPACK),--pre-pack $(PNR_PREPACK)) \
	  --json $(SYNTH_DIR)/pg_top.json \
	  --textcfg $@.tmp --report $(PNR_DIR)/report.json --sdf $(PNR_DIR)/pg_top.sdf > $(PNR_DIR)/nextpnr.log 2>&1 || status=$$?; \
	  echo "pnr: nextpnr exited with $$status, log in $(PNR_DIR)/nextpnr.log"; \
	  $(PYTHON) scripts/timing_report.py $(PNR_DIR)/report.json $(PNR_DIR)/nextpnr.log \
	    $(addprefix --target ,$(TIMING_TARGETS)) || status=1; \
	  $(PYTHON) scripts/crossing_check.py $(PNR_DIR)/report.json || status=1; \
	  [ $$status -eq 0 ] && mv $@.tmp $@

pnr: $(PNR_DIR)/pg_top.config

timing-report:
	@$(PYTHON) scripts/timing_report.py $(PNR_DIR)/report.json $(PNR_DIR)/nextpnr.log \
	  $(addprefix --target ,$(TIMING_TARGETS))

# pack the bitstream
$(PNR_DIR)/pg_top.bit: $(PNR_DIR)/pg_top.config
	@echo "pack: ecppack $(PNR_DIR)/pg_top.config"
	@ecppack --compress $< $@.tmp || { echo "pack: ecppack failed"; exit 1; }
	@mv $@.tmp $@
	@echo "pack: $@, $$(stat -c %s $@) bytes"

pack: $(PNR_DIR)/pg_top.bit

# Route every release seed side by side, since nextpnr uses one core, then
# require the committed seed (the first) and at least one other to meet
# every clock, and report all of them.
pnr-seeds: $(SYNTH_DIR)/pg_top.json
	@for seed in $(RELEASE_SEEDS); do \
	  mkdir -p $(BUILD)/pnr/seed$$seed; \
	  $(MAKE) --no-print-directory pnr SEED=$$seed > $(BUILD)/pnr/seed$$seed/make.log 2>&1 & \
	done; wait; \
	passed=""; failed=""; \
	for seed in $(RELEASE_SEEDS); do \
	  if [ -f $(BUILD)/pnr/seed$$seed/pg_top.config ] && grep -q "^timing_report: PASS" $(BUILD)/pnr/seed$$seed/make.log; \
	  then passed="$$passed $$seed"; else failed="$$failed $$seed"; fi; \
	  grep "^timing_report:\|^crossing_check:\|^pnr:" $(BUILD)/pnr/seed$$seed/make.log | sed "s/^/pnr-seeds: seed $$seed: /"; \
	done; \
	echo "pnr-seeds: met on:$${passed:- none}, missed on:$${failed:- none}"; \
	first=$(firstword $(RELEASE_SEEDS)); \
	case " $$passed " in *" $$first "*) ;; *) echo "pnr-seeds: FAIL, seed $$first misses"; exit 1 ;; esac; \
	[ $$(echo $$passed | wc -w) -ge 2 ] || { echo "pnr-seeds: FAIL, no other seed meets timing"; exit 1; }; \
	echo "pnr-seeds: PASS"

# time one unit alone at a third above its clock, through the unit's own
# target where its owner gives one
ooc: $(addprefix ooc-unit-,$(UNIT))

ooc-unit-lane: ooc-lane
ooc-unit-sram: sram-ooc
ooc-unit-packer: ooc-packer
ooc-unit-rx: ooc-rx

ooc-unit-bridge:
	scripts/ooc.sh -c core_clk=67 pg_bridge 100 rtl/bridge/*.sv

ooc-unit-head:
	scripts/ooc.sh pg_head_rx 100 rtl/head/*.sv

# check the pin plan and the floorplan against their page
pins:
	@$(PYTHON) scripts/pinplan.py --check-rst doc/pins.rst
	@$(PYTHON) scripts/floorplan_page.py doc/pins.rst

pins-doc:
	@$(PYTHON) scripts/pinplan.py --write-rst doc/pins.rst

FPGA_LINT_SOURCES := scripts/fpga_lint.vlt $(sort $(wildcard tb/sim_cells/*.v)) rtl/common/pg_sync.sv \
  rtl/common/pg_reset_sync.sv fpga/clk/pg_clocks.sv fpga/io/pg_head_io.sv fpga/io/pg_rgmii_io.sv \
  fpga/cells/pg_clock_gate.sv

fpga-lint:
	@set -e; for top in pg_clocks pg_head_io pg_rgmii_io pg_clock_gate; do \
	  echo "fpga-lint: $$top"; \
	  verilator --lint-only -Wall $(FPGA_LINT_SOURCES) --top-module $$top; \
	done
	@echo "fpga-lint: clean"

# check the clock and reset page against the elaborated design, then the
# flow scripts against their planted faults
fpga-check: pins
	@$(PYTHON) scripts/clock_page.py doc/clocks_resets.rst
	@scripts/check_flow_scripts.sh

FORCE:
