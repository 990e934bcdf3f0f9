# Whole-design four-state run in Icarus

XCHECK_BUILD := $(BUILD)/xcheck_top
XCHECK_END_US ?= 300
XCHECK_TIMEOUT ?= 3600
XCHECK_DEFINES ?=
XCHECK_ARGS ?=
XCHECK_TB := tests/xcheck/tb_xcheck_top.sv

# Packages go first, because Icarus wants each one ahead of its users.
XCHECK_DESIGN_FILES := $(shell scripts/sources.sh design)
XCHECK_SOURCES := $(filter %_pkg.sv,$(XCHECK_DESIGN_FILES)) $(filter-out %_pkg.sv,$(XCHECK_DESIGN_FILES)) \
  $(sort $(wildcard tb/sim_cells/*.v))

# Icarus prints a note for every constant select in an always_comb, which
# only widens the block's sensitivity, and for every unique case.
XCHECK_NOTES := sorry: constant selects|unique0 qualities are ignored

.PHONY: xcheck-top xcheck-top-long xcheck-top-plant

# Run the short four-state run in CI too, because Icarus refuses some
# SystemVerilog that Verilator and yosys take (an inside expression in the
# receive filter broke both four-state runs of a release attempt).
checks: xcheck-top

# copy, compile and run: folder, end time, extra step on the copy
define xcheck_run
	@mkdir -p $(1)
	@rm -rf $(1)/src $(1)/sim $(1)/run.log $(1)/status
	@echo "xcheck: copying $(words $(XCHECK_SOURCES)) sources for Icarus into $(1)/src"
	@$(PYTHON) scripts/icarus_copy.py $(1)/src $(XCHECK_SOURCES) > $(1)/copy.log \
	  || { cat $(1)/copy.log; echo "xcheck: FAIL, the sources could not be copied"; exit 1; }
	@tail -n 1 $(1)/copy.log
	$(3)
	@echo "xcheck: iverilog -g2012, top tb_xcheck_top"
	@iverilog -g2012 $(XCHECK_DEFINES) -o $(1)/sim -s tb_xcheck_top $$(cat $(1)/src/files.txt) $(XCHECK_TB) \
	  > $(1)/build.log 2>&1 \
	  || { grep -vE "$(XCHECK_NOTES)" $(1)/build.log | head -n 20; \
	       echo "xcheck: FAIL, iverilog cannot build the design, see $(1)/build.log"; exit 1; }
	@echo "xcheck: vvp to $(2) us, at most $(XCHECK_TIMEOUT) s, log in $(1)/run.log"
	@start=$$(date +%s); \
	timeout $(XCHECK_TIMEOUT) vvp -n $(1)/sim +end_us=$(2) $(XCHECK_ARGS) > $(1)/run.log 2>&1; status=$$?; \
	grep "^tb_xcheck_top" $(1)/run.log; \
	echo "xcheck: vvp exit $$status after $$(( $$(date +%s) - start )) s of wall time"; \
	echo $$status > $(1)/status; \
	[ $$status -ne 124 ] || echo "xcheck: the run timed out"
endef

# Before the copy is simulated, prove with yosys that every rewritten module
# of the design equals its source, and run the cell model checks on the
# copied cell models.
define xcheck_copy_checks
@echo "xcheck: proving each rewritten module of the copy equal to its source"
	@scripts/icarus_equiv.sh $(XCHECK_BUILD)/src $(XCHECK_BUILD)/equiv.log \
	  $$(sed -n 's/^icarus_copy: \(\(rtl\|fpga\)\/[^:]*\):.*/\1/p' $(XCHECK_BUILD)/copy.log | sort -u) \
	  || { echo "xcheck-top: FAIL, a rewritten module differs from its source"; echo "0 passed, 1 failed"; exit 1; }
	@echo "xcheck: cell model checks on the copied cell models"
	@iverilog -g2012 -o $(XCHECK_BUILD)/cells_test -s cells_test $(addprefix $(XCHECK_BUILD)/src/,$(sort $(wildcard tb/sim_cells/*.v))) \
	  tb/cells_test.sv > $(XCHECK_BUILD)/cells_test.log 2>&1 \
	  && vvp -n $(XCHECK_BUILD)/cells_test >> $(XCHECK_BUILD)/cells_test.log 2>&1 \
	  && grep "^cells_test: PASS" $(XCHECK_BUILD)/cells_test.log \
	  || { echo "xcheck-top: FAIL, the copied cell models fail their checks, see $(XCHECK_BUILD)/cells_test.log"; \
	       echo "0 passed, 1 failed"; exit 1; }
endef

xcheck-top:
	$(call xcheck_run,$(XCHECK_BUILD),$(XCHECK_END_US),$(xcheck_copy_checks))
	@[ "$$(cat $(XCHECK_BUILD)/status)" = 0 ] && grep -q "^tb_xcheck_top: PASS" $(XCHECK_BUILD)/run.log \
	  && { echo "xcheck-top: pass"; echo "1 passed, 0 failed"; } \
	  || { echo "xcheck-top: FAIL"; echo "0 passed, 1 failed"; exit 1; }

# Run on through the history clear (7.9 ms) into history reads, which the
# default run does not reach. It took 3,812 s at 6d18476.
XCHECK_LONG_BUILD := $(BUILD)/xcheck_top_long

xcheck-top-long: XCHECK_ARGS = +expect_reads
xcheck-top-long: XCHECK_TIMEOUT = 7200
xcheck-top-long:
	$(call xcheck_run,$(XCHECK_LONG_BUILD),8300,)
	@[ "$$(cat $(XCHECK_LONG_BUILD)/status)" = 0 ] && grep -q "^tb_xcheck_top: PASS" $(XCHECK_LONG_BUILD)/run.log \
	  && { echo "xcheck-top-long: pass"; echo "1 passed, 0 failed"; } \
	  || { echo "xcheck-top-long: FAIL"; echo "0 passed, 1 failed"; exit 1; }

# Plant a flop without its reset in the copy: TX_EN of the MAC, which drives
# RGMII TX_CTL. The target passes only when the run names that output.
XCHECK_PLANT := $(XCHECK_BUILD)/plant
XCHECK_PLANT_FILE := $(XCHECK_PLANT)/src/rtl/packer/pg_mac_tx.sv

define xcheck_plant_step
@sed -i "0,/gmii_tx_en <= 1'b0;/{//d}" $(XCHECK_PLANT_FILE)
	@if cmp -s rtl/packer/pg_mac_tx.sv <(sed 's/^`timescale 1ns \/ 1ps //' $(XCHECK_PLANT_FILE)); then \
	  echo "xcheck-top-plant: FAIL, the plant did not apply"; echo "0 passed, 1 failed"; exit 1; fi
	@echo "xcheck-top-plant: reset of gmii_tx_en removed in the copy of pg_mac_tx"
endef

xcheck-top-plant:
	$(call xcheck_run,$(XCHECK_PLANT),40,$(xcheck_plant_step))
	@if grep -q "^tb_xcheck_top: FAIL, first unknown output: rgmii_tx_ctl" $(XCHECK_PLANT)/run.log; then \
	  echo "xcheck-top-plant: the check caught the flop without reset"; echo "1 passed, 0 failed"; \
	else \
	  echo "xcheck-top-plant: FAIL, the flop without reset went unnoticed"; echo "0 passed, 1 failed"; exit 1; \
	fi

