# Interferer count unit testbench and its planted faults

INTERFERERS_BUILD := $(BUILD)/interferers
INTERFERERS_SOURCES := rtl/common/pg_pkg.sv rtl/lane/pg_lane_pkg.sv rtl/lane/pg_lane_interferers.sv
INTERFERERS_TB := tests/unit/interferers/tb_interferers.sv
INTERFERERS_PLANT_LIST := tests/unit/interferers/plants.txt
INTERFERERS_SEEDS := 1 2 3
INTERFERERS_FLAGS := --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal -Wno-DECLFILENAME \
  -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-WIDTH -Wno-BLKSEQ -Wno-INITIALDLY -Wno-PROCASSINIT

.PHONY: unit-interferers plant-interferers
checks: unit-interferers plant-interferers

# Verilate sources $(1) with the testbench into folder $(2), log in $(3).
define interferers_build
verilator $(INTERFERERS_FLAGS) --top-module tb_interferers -Mdir $(2) -o Vtb_interferers \
  $(1) $(INTERFERERS_TB) > $(3) 2>&1
endef

$(INTERFERERS_BUILD)/obj/Vtb_interferers: $(INTERFERERS_SOURCES) $(INTERFERERS_TB)
	@mkdir -p $(INTERFERERS_BUILD)
	@echo "unit-interferers: build testbench"
	@$(call interferers_build,$(INTERFERERS_SOURCES),$(INTERFERERS_BUILD)/obj,$(INTERFERERS_BUILD)/build.log) \
	  || { echo "unit-interferers: build failed, see $(INTERFERERS_BUILD)/build.log"; exit 1; }

unit-interferers: $(INTERFERERS_BUILD)/obj/Vtb_interferers
	@failed=0; for seed in $(INTERFERERS_SEEDS); do \
	  log=$(INTERFERERS_BUILD)/seed$$seed.log; \
	  echo "unit-interferers: seed $$seed"; \
	  timeout 300 $< +seed=$$seed > $$log 2>&1; \
	  grep -E "^tb_interferers: (ERROR|head|a verdict|[0-9]+ (cycles|closes)|PASS|FAIL)" $$log | head -n 30; \
	  grep -q "^tb_interferers: PASS" $$log || { failed=1; echo "unit-interferers: FAIL on seed $$seed, see $$log"; }; \
	done; [ $$failed -eq 0 ] || exit 1
	@echo "unit-interferers: every seed passes"

# Plant each fault of the list in a copy of the module and require the
# testbench to fail on seed 1.
INTERFERERS_PLANTS := $(if $(wildcard $(INTERFERERS_PLANT_LIST)),$(shell $(PYTHON) tb/plant.py $(INTERFERERS_PLANT_LIST) names))

plant-interferers: $(addprefix plant-interferers-,$(INTERFERERS_PLANTS))
	@[ -n "$(INTERFERERS_PLANTS)" ] || { echo "plant-interferers: no plants in $(INTERFERERS_PLANT_LIST)"; exit 1; }
	@echo "plant-interferers: all $(words $(INTERFERERS_PLANTS)) planted faults caught"

plant-interferers-%: $(INTERFERERS_SOURCES) $(INTERFERERS_TB) $(INTERFERERS_PLANT_LIST)
	@mkdir -p $(INTERFERERS_BUILD)/plants/$*
	@files=$$($(PYTHON) tb/plant.py $(INTERFERERS_PLANT_LIST) apply $* $(INTERFERERS_BUILD)/plants/$*/src \
	  $(INTERFERERS_SOURCES)) || { echo "plant-interferers: $* cannot be planted"; exit 1; }; \
	echo "plant-interferers: $*, verilating the copy with the fault"; \
	$(call interferers_build,$$files,$(INTERFERERS_BUILD)/plants/$*/obj,$(INTERFERERS_BUILD)/plants/$*/build.log) \
	  || { echo "plant-interferers: $* does not build, see $(INTERFERERS_BUILD)/plants/$*/build.log"; exit 1; }
	@log=$(INTERFERERS_BUILD)/plants/$*/run.log; \
	timeout 300 $(INTERFERERS_BUILD)/plants/$*/obj/Vtb_interferers +seed=1 > $$log 2>&1; \
	if grep -q "^tb_interferers: PASS" $$log; then echo "plant-interferers: $* not caught, see $$log"; exit 1; fi; \
	grep -q "^tb_interferers: FAIL with" $$log \
	  || { echo "plant-interferers: the run on $* did not end in a verdict, see $$log"; exit 1; }; \
	grep -m 1 "ERROR" $$log; echo "plant-interferers: $* caught"
