# Receive path and command ring

RX_COMMON := rtl/common/pg_sync.sv rtl/common/pg_sync_agreed.sv rtl/common/pg_reset_sync.sv \
  rtl/common/pg_ram_1r1w.sv rtl/common/pg_counter_answer.sv
RX_SOURCES := rtl/packer/pg_packer_ram.sv rtl/packer/pg_packer_ring.sv \
  rtl/rx/pg_mac_rx.sv rtl/rx/pg_rx_filter.sv rtl/rx/pg_rx.sv rtl/rx/pg_cmd_ring.sv \
  rtl/rx/pg_cmd_decoder.sv rtl/rx/pg_reg_arbiter.sv rtl/rx/pg_mdio.sv
RX_TOPS := pg_rx pg_cmd_ring pg_cmd_decoder pg_reg_arbiter pg_mdio

.PHONY: lint-rx
lint: lint-rx

lint-rx:
	@set -e; for top in $(RX_TOPS); do \
	  echo "lint-rx: $$top"; \
	  verilator --lint-only -Wall --top-module $$top $(RX_COMMON) $(RX_SOURCES); \
	done
	@mkdir -p $(BUILD)/rx
	@set -e; for top in $(RX_TOPS); do \
	  echo "lint-rx: yosys read_slang --top $$top"; \
	  yosys -q -l $(BUILD)/rx/read_slang_$$top.log -p "read_slang --top $$top $(RX_COMMON) $(RX_SOURCES)" \
	    -p "hierarchy -top $$top" -p proc > /dev/null 2>&1 \
	    || { echo "lint-rx: read_slang failed, see $(BUILD)/rx/read_slang_$$top.log"; exit 1; }; \
	  if grep -i "warning:" $(BUILD)/rx/read_slang_$$top.log; then echo "lint-rx: yosys warns on $$top"; exit 1; fi; \
	done
	@echo "lint-rx: clean"

# The gate with every unit in its ASIC form, packages first. The common
# cells come from rtl/common, because the design list takes the FPGA form of
# the memory macro, which lint does not see.
GATE_LINT_FILES := $(sort $(wildcard rtl/common/*.sv)) \
  $(filter-out rtl/common/% fpga/%,$(shell scripts/sources.sh design))
GATE_LINT_SOURCES := rtl/common/pg_lint.vlt rtl/lane/lint.vlt $(filter %_pkg.sv,$(GATE_LINT_FILES)) \
  $(filter-out %_pkg.sv,$(GATE_LINT_FILES))

.PHONY: lint-gate
lint: lint-gate

lint-gate:
	@echo "lint-gate: pg_gate"
	@verilator --lint-only -Wall $(GATE_LINT_SOURCES) --top-module pg_gate
	@echo "lint-gate: clean"

# Time the rx path alone a third above its clock, and the command ring with
# the core side at 67 MHz.
.PHONY: ooc-rx
ooc-rx:
	scripts/ooc.sh -s $(or $(SEED),1) pg_rx 167 rtl/rx/pg_mac_rx.sv rtl/rx/pg_rx_filter.sv rtl/rx/pg_rx.sv
	scripts/ooc.sh -s $(or $(SEED),1) -c rx_clk=167 -c core_clk=67 pg_cmd_ring 167 $(RX_SOURCES)
