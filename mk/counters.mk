# Counter bank: lint, unit test and planted faults

COUNTERS_BUILD := $(BUILD)/counters
COUNTERS_SOURCES := rtl/common/pg_counter_bank.sv tests/unit/common/tb_counter_bank.sv

.PHONY: lint-counters unit-counters plant-counters
lint: lint-counters
checks: unit-counters plant-counters

lint-counters:
	@set -e; for count in 1 3 8 14 16; do \
	  echo "lint-counters: COUNT=$$count"; \
	  verilator --lint-only -Wall -GCOUNT=$$count rtl/common/pg_counter_bank.sv --top-module pg_counter_bank; \
	done
	@yosys -q -p "read_slang rtl/common/pg_counter_bank.sv --top pg_counter_bank" \
	  || { echo "lint-counters: read_slang failed"; exit 1; }
	@echo "lint-counters: clean"

# Build and run the bank testbench from the sources given. The memories
# start from random values, as LUT RAM does after configuration.
define counters_run
	@mkdir -p $(1)
	@$(VERILATOR_TB) --x-initial unique --top-module tb_counter_bank -Mdir $(1)/obj $(2) > $(1)/build.log 2>&1 \
	  || { echo "$(3): build failed, see $(1)/build.log"; exit 1; }
	@$(1)/obj/Vtb_counter_bank +verilator+rand+reset+2 +verilator+seed+7 > $(1)/run.log 2>&1; status=$$?; \
	  grep "^tb_counter_bank" $(1)/run.log | head -n 40; \
	  [ $$status -eq 0 ] || echo "$(3): testbench exited $$status"
endef

unit-counters:
	$(call counters_run,$(COUNTERS_BUILD)/unit,$(COUNTERS_SOURCES),unit-counters)
	@grep -q "^tb_counter_bank: PASS" $(COUNTERS_BUILD)/unit/run.log || { echo "unit-counters: FAIL"; exit 1; }
	@echo "unit-counters: pass"

# Planted faults: file, exact text, replacement. Each must fail the test.
export COUNTERS_PLANT_1 := rtl/common/pg_counter_bank.sv|clog2(COUNT + 1)|clog2(COUNT)
export COUNTERS_PLANT_2 := rtl/common/pg_counter_bank.sv|pending[k] <= PENDING_WIDTH'(events[k]);|pending[k] <= '0;
export COUNTERS_PLANT_3 := rtl/common/pg_counter_bank.sv|(clearing && read_address >= slot)|(clearing && read_address > slot)
COUNTERS_PLANTS := 1 2 3

plant-counters: $(addprefix plant-counters-,$(COUNTERS_PLANTS))
	@echo "plant-counters: every planted fault caught"

plant-counters-%:
	@mkdir -p $(COUNTERS_BUILD)/plant/$*
	@python3 -c 'import os, sys; \
	  name, original, planted = os.environ["COUNTERS_PLANT_" + sys.argv[1]].split("|"); \
	  text = open(name).read(); count = text.count(original); \
	  sys.exit("plant-counters: text to replace found %d times" % count) if count != 1 else \
	  open(sys.argv[2], "w").write(text.replace(original, planted)); \
	  print("plant-counters: fault %s, %s becomes %s" % (sys.argv[1], original, planted))' \
	  $* $(COUNTERS_BUILD)/plant/$*/pg_counter_bank.sv
	$(call counters_run,$(COUNTERS_BUILD)/plant/$*,$(COUNTERS_BUILD)/plant/$*/pg_counter_bank.sv tests/unit/common/tb_counter_bank.sv,plant-counters)
	@if grep -q "^tb_counter_bank: PASS" $(COUNTERS_BUILD)/plant/$*/run.log; then \
	  echo "plant-counters: fault $* not caught"; exit 1; fi
	@echo "plant-counters: fault $* caught"
