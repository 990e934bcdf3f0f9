# Point packer, UDP/IPv4 transmit and MAC transmit

PACKER_BUILD := $(BUILD)/packer

PACKER_COMMON := rtl/common/pg_pkg.sv rtl/common/pg_sync.sv rtl/common/pg_sync_agreed.sv \
  rtl/common/pg_reset_sync.sv rtl/common/pg_clock_divider.sv
PACKER_SOURCES := rtl/packer/pg_packer_ram.sv rtl/packer/pg_packer_ring.sv \
  rtl/packer/pg_packer_points.sv rtl/packer/pg_packer_response.sv rtl/packer/pg_packer.sv \
  rtl/packer/pg_udp_tx.sv rtl/packer/pg_mac_tx.sv

PACKER_TB_FLAGS := --binary --timing --timescale 1ps/1ps -Wall -Wno-fatal -Wno-DECLFILENAME \
  -Wno-BLKSEQ -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-WIDTH -Wno-PROCASSINIT -Wno-INITIALDLY \
  -Wno-ZERODLY -Wno-SYNCASYNCNET

# scenarios of the unit testbench, and the planted faults that it must catch
PACKER_SCENARIOS := basic rate burst slow immediate core_reset tx_reset both \
  records records_ring records_pair records_reset fields
PACKER_PLANTS := 1 2 3 4

.PHONY: lint-packer unit-packer plant-packer coverage-packer ooc-packer
lint: lint-packer
checks: unit-packer plant-packer plant-packer-records

# The package's unused declarations are not this unit's to fix.
lint-packer:
	@mkdir -p $(PACKER_BUILD)
	@printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*pg_pkg.sv"\nlint_off -rule UNUSEDSIGNAL -file "*pg_pkg.sv"\n' \
	  > $(PACKER_BUILD)/lint.vlt
	@set -e; for top in pg_packer pg_udp_tx pg_mac_tx; do \
	  echo "lint-packer: $$top"; \
	  verilator --lint-only -Wall $(PACKER_BUILD)/lint.vlt --top-module $$top \
	    $(PACKER_COMMON) $(PACKER_SOURCES); \
	done
	@echo "lint-packer: clean"

$(PACKER_BUILD)/tb/Vtb_packer: $(PACKER_COMMON) $(PACKER_SOURCES) tests/unit/packer/tb_packer.sv
	@mkdir -p $(PACKER_BUILD)/tb
	@echo "unit-packer: build testbench"
	@verilator $(PACKER_TB_FLAGS) --top-module tb_packer -Mdir $(PACKER_BUILD)/tb -o Vtb_packer \
	  $^ > $(PACKER_BUILD)/tb.build.log 2>&1 \
	  || { echo "unit-packer: build failed, see $(PACKER_BUILD)/tb.build.log"; exit 1; }

unit-packer: $(PACKER_BUILD)/tb/Vtb_packer
	@set -e; for scenario in $(PACKER_SCENARIOS); do \
	  log=$(PACKER_BUILD)/$$scenario.log; \
	  echo "unit-packer: scenario $$scenario"; \
	  $(PACKER_BUILD)/tb/Vtb_packer +scenario=$$scenario +seed=$(or $(SEED),1) > $$log 2>&1 || true; \
	  grep -E "^tb_packer: (ERROR|[0-9]+ points|[0-9]+ frames|inter|latency|wire|resets aimed|response words|records|record|slot order|counters|waits|fields|PASS|FAIL)" $$log; \
	  grep -q "^tb_packer: PASS" $$log || { echo "unit-packer: FAIL in $$scenario, see $$log"; exit 1; }; \
	done
	@echo "unit-packer: all scenarios pass"

plant-packer: $(PACKER_BUILD)/tb/Vtb_packer
	@set -e; for plant in $(PACKER_PLANTS); do \
	  log=$(PACKER_BUILD)/plant$$plant.log; \
	  $(PACKER_BUILD)/tb/Vtb_packer +scenario=basic +plant=$$plant > $$log 2>&1 || true; \
	  if grep -q "^tb_packer: FAIL with" $$log; then \
	    echo "plant-packer: fault $$plant caught: $$(grep -m1 ERROR $$log | sed 's/.*ps: //')"; \
	  else \
	    echo "plant-packer: fault $$plant NOT caught, see $$log"; exit 1; \
	  fi; \
	done
	@echo "plant-packer: every planted fault caught"

# Time the three modules together, the core side at 67 MHz and the tx side
# at 167 MHz, so the paths between them are timed too.
ooc-packer:
	scripts/ooc.sh -s $(or $(SEED),1) -c core_clk=67 -c tx_clk=167 pg_packer_ooc 67 \
	  $(PACKER_SOURCES) tests/unit/packer/pg_packer_ooc.sv

# Merge line coverage of every scenario and fail on any packer line never hit.
coverage-packer: $(PACKER_COMMON) $(PACKER_SOURCES) tests/unit/packer/tb_packer.sv
	@mkdir -p $(PACKER_BUILD)/coverage
	@echo "coverage-packer: build testbench with line coverage"
	@verilator $(PACKER_TB_FLAGS) --coverage-line --top-module tb_packer \
	  -Mdir $(PACKER_BUILD)/coverage/obj -o Vtb_packer $^ > $(PACKER_BUILD)/coverage/build.log 2>&1 \
	  || { echo "coverage-packer: build failed, see $(PACKER_BUILD)/coverage/build.log"; exit 1; }
	@set -e; rm -f $(PACKER_BUILD)/coverage/*.dat; for scenario in $(PACKER_SCENARIOS); do \
	  echo "coverage-packer: scenario $$scenario"; \
	  $(PACKER_BUILD)/coverage/obj/Vtb_packer +scenario=$$scenario \
	    +verilator+coverage+file+$(PACKER_BUILD)/coverage/$$scenario.dat > $(PACKER_BUILD)/coverage/$$scenario.log 2>&1 || true; \
	  grep -q "^tb_packer: PASS" $(PACKER_BUILD)/coverage/$$scenario.log \
	    || { echo "coverage-packer: $$scenario failed"; exit 1; }; \
	done
	@rm -rf $(PACKER_BUILD)/coverage/annotated
	@verilator_coverage --annotate $(PACKER_BUILD)/coverage/annotated --annotate-all \
	  $(PACKER_BUILD)/coverage/*.dat > /dev/null
	@set -e; total=0; missed=0; for file in $(notdir $(PACKER_SOURCES)); do \
	  annotated=$(PACKER_BUILD)/coverage/annotated/$$file; \
	  [ -e $$annotated ] || { echo "coverage-packer: no coverage for $$file"; exit 1; }; \
	  points=$$(grep -cE "^[ %~][0-9]{6} " $$annotated || true); \
	  zero=$$(grep -cE "^%0+ " $$annotated || true); \
	  echo "coverage-packer: $$file $$((points - zero)) of $$points lines hit"; \
	  total=$$((total + points)); missed=$$((missed + zero)); \
	done; \
	[ $$total -gt 0 ] || { echo "coverage-packer: no coverage points found"; exit 1; }; \
	[ $$missed -eq 0 ] || { echo "coverage-packer: FAIL, $$missed lines never hit"; exit 1; }; \
	echo "coverage-packer: all $$total lines hit"

# Count record faults planted in copies of the packer, each built into a
# testbench of its own and run on the scenario that must fail on it.
PACKER_PLANT_LIST := tests/cases/packer_plants.txt
PACKER_RECORD_PLANTS := $(shell $(PYTHON) tb/plant.py $(PACKER_PLANT_LIST) names)

.PHONY: plant-packer-records
plant-packer-records: $(addprefix plant-packer-records-,$(PACKER_RECORD_PLANTS))
	@echo "plant-packer-records: every planted fault caught"

plant-packer-records-%: $(PACKER_COMMON) $(PACKER_SOURCES) tests/unit/packer/tb_packer.sv $(PACKER_PLANT_LIST)
	@mkdir -p $(PACKER_BUILD)/plants/$*
	@files=$$($(PYTHON) tb/plant.py $(PACKER_PLANT_LIST) apply $* $(PACKER_BUILD)/plants/$*/src \
	  $(PACKER_COMMON) $(PACKER_SOURCES)) || { echo "plant-packer-records: $* cannot be planted"; exit 1; }; \
	echo "plant-packer-records: $*, verilating the copy with the fault"; \
	verilator $(PACKER_TB_FLAGS) --top-module tb_packer -Mdir $(PACKER_BUILD)/plants/$*/obj -o Vtb_packer \
	  $$files tests/unit/packer/tb_packer.sv > $(PACKER_BUILD)/plants/$*/build.log 2>&1 \
	  || { echo "plant-packer-records: $* does not build, see $(PACKER_BUILD)/plants/$*/build.log"; exit 1; }
	@scenario=$$($(PYTHON) tb/plant.py $(PACKER_PLANT_LIST) test $*); \
	log=$(PACKER_BUILD)/plants/$*/run.log; \
	echo "plant-packer-records: $*, scenario $$scenario"; \
	$(PACKER_BUILD)/plants/$*/obj/Vtb_packer +scenario=$$scenario +seed=1 > $$log 2>&1 || true; \
	if grep -q "^tb_packer: PASS" $$log; then echo "plant-packer-records: $* NOT caught, see $$log"; exit 1; fi; \
	grep -q "^tb_packer: FAIL with" $$log \
	  || { echo "plant-packer-records: the run on $* did not end in a verdict, see $$log"; exit 1; }; \
	echo "plant-packer-records: $* caught: $$(grep -m1 ERROR $$log | sed 's/.*ps: //')"
