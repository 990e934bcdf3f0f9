# Top-level testbench

TB_BUILD := $(BUILD)/tb
TB_TRACE ?=
TB_OBJ := $(TB_BUILD)/obj$(if $(TB_TRACE),_trace)
TB_BIN := $(TB_OBJ)/Vtb_top
TB_LOGS := $(TB_BUILD)/logs
# Verilator wants every package ahead of its users.
TB_DESIGN_FILES := $(shell scripts/sources.sh design)
TB_DESIGN ?= $(filter %_pkg.sv,$(TB_DESIGN_FILES)) $(filter-out %_pkg.sv,$(TB_DESIGN_FILES))
TB_SV := tb/tb_top.sv tb/tb_head_link.sv tb/tb_sram.sv tb/tb_rgmii_phy.sv tb/tb_mdio_phy.sv $(sort $(wildcard tb/sim_cells/*.v))
TB_CPP := $(sort $(wildcard tb/*.cpp))
TB_HEADERS := $(wildcard tb/*.h tb/*.svh) $(wildcard model/include/*.h)
TB_JOBS ?= 4
TB_SEED ?= 1
TB_ARGS ?=
TEST ?=

# Verilator options. The design is compiled with the testbench register
# port, and time has femtosecond precision so that clocks can drift by ppm.
TB_VERILATOR := verilator --cc --exe --build --timing -O3 --timescale 1ns/1fs \
  -DPG_TB_REG_PORT --top-module tb_top -Itb -Wno-fatal -Wno-lint -Wno-style \
  -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --x-assign unique --x-initial unique -j $(TB_JOBS) \
  -CFLAGS "-O2 -std=c++20 -I$(CURDIR)/model/include -I$(CURDIR)/tb" \
  -LDFLAGS "$(CURDIR)/$(MODEL_LIB)" \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
  $(if $(TB_TRACE),--trace -DTB_TRACE -CFLAGS -DTB_TRACE)

.PHONY: tb-build tb-ci tb-test tb-all tb-dr8 tb-list tb-scenes tb-cells tb-cells-mapped tb-plants

$(TB_BIN): $(TB_SV) $(TB_CPP) $(TB_HEADERS) $(TB_DESIGN) $(MODEL_LIB) mk/tb.mk
	@mkdir -p $(TB_OBJ)
	@echo "tb-build: verilating pg_top with the testbench, $(words $(TB_DESIGN)) design sources"
	@$(TB_VERILATOR) -Mdir $(TB_OBJ) -o Vtb_top $(TB_DESIGN) $(TB_SV) $(abspath $(TB_CPP)) \
	  > $(TB_BUILD)/build.log 2>&1 || { tail -n 30 $(TB_BUILD)/build.log; \
	  echo "tb-build: failed, see $(TB_BUILD)/build.log"; exit 1; }
	@echo "tb-build: $(TB_BIN)"

tb-build: $(TB_BIN)

tb-list: $(TB_BIN)
	@$(TB_BIN) +list

# CI set, run in children of one power-up. A failure fails the target unless
# tb/known_failures.txt lists the test with its cause.
checks: tb-cells tb-cells-mapped tb-ci tb-dr8

tb-ci: $(TB_BIN)
	@mkdir -p $(TB_LOGS)
	@echo "tb-ci: running the CI set, $(TB_JOBS) at a time, logs in $(TB_LOGS)"
	@$(TB_BIN) +tests=ci +jobs=$(TB_JOBS) +seed=$(TB_SEED) +logs=$(TB_LOGS) +known=tb/known_failures.txt $(TB_ARGS)

tb-all: $(TB_BIN)
	@mkdir -p $(TB_LOGS)
	@$(TB_BIN) +tests=all +jobs=$(TB_JOBS) +seed=$(TB_SEED) +logs=$(TB_LOGS) $(TB_ARGS)

tb-test: $(TB_BIN)
	@test -n "$(TEST)" || { echo "tb-test: give TEST=name (make tb-list shows them)"; exit 2; }
	@mkdir -p $(TB_LOGS)
	@$(TB_BIN) +test=$(TEST) +seed=$(TB_SEED) $(TB_ARGS) | tee $(TB_LOGS)/$(TEST).log; \
	  exit $${PIPESTATUS[0]}

# The scoreboard must catch two swapped points of one lane. This target
# passes only when the clean test fails on the lane comparison.
tb-dr8: $(TB_BIN)
	@mkdir -p $(TB_LOGS)
	@echo "tb-dr8: running clean with two points of lane 0 swapped, which must fail"
	@$(TB_BIN) +test=clean +swap_points +seed=$(TB_SEED) > $(TB_LOGS)/dr8_swap.log 2>&1; \
	  status=$$?; tail -n 3 $(TB_LOGS)/dr8_swap.log; \
	  if [ $$status -ne 0 ] && grep -q "lane 0 point mismatch" $(TB_LOGS)/dr8_swap.log; then \
	    echo "tb-dr8: the scoreboard caught the swapped points"; echo "1 passed, 0 failed"; \
	  else \
	    echo "tb-dr8: the swapped points went unnoticed (exit $$status)"; echo "0 passed, 1 failed"; exit 1; \
	  fi

# Protocol faults planted in copies of the design, one per finding of the
# protocol models. Each target builds its copy and passes only when the
# plant's test fails on it. Outside CI, because every plant is a full build.
TB_PLANT_LIST := tests/cases/tb_plants.txt
TB_PLANTS := $(shell $(PYTHON) tb/plant.py $(TB_PLANT_LIST) names)

tb-plants: $(addprefix tb-plant-,$(TB_PLANTS))

# A plant with no design file is a testbench switch (+plant=NAME in its
# args), which runs on the normal build.
tb-plant-%: $(MODEL_LIB) $(TB_SV) $(TB_CPP) $(TB_HEADERS) $(TB_PLANT_LIST) $(TB_BIN)
	@mkdir -p $(TB_BUILD)/plants/$*
	@test=$$($(PYTHON) tb/plant.py $(TB_PLANT_LIST) test $*); \
	options=$$($(PYTHON) tb/plant.py $(TB_PLANT_LIST) args $*); \
	binary=$(TB_BIN); \
	if [ -n "$$($(PYTHON) tb/plant.py $(TB_PLANT_LIST) file $*)" ]; then \
	  files=$$($(PYTHON) tb/plant.py $(TB_PLANT_LIST) apply $* $(TB_BUILD)/plants/$*/src $(TB_DESIGN)) || \
	    { echo "0 passed, 1 failed"; exit 1; }; \
	  echo "tb-plant-$*: verilating the copy with the fault, then running $$test $$options"; \
	  $(TB_VERILATOR) -Mdir $(TB_BUILD)/plants/$*/obj -o Vtb_top $$files $(TB_SV) $(abspath $(TB_CPP)) \
	    > $(TB_BUILD)/plants/$*/build.log 2>&1 || { tail -n 20 $(TB_BUILD)/plants/$*/build.log; \
	    echo "tb-plant-$*: build failed"; echo "0 passed, 1 failed"; exit 1; }; \
	  binary=$(TB_BUILD)/plants/$*/obj/Vtb_top; \
	else \
	  echo "tb-plant-$*: running $$test $$options on the testbench build"; \
	fi; \
	$$binary +test=$$test +seed=$(TB_SEED) $$options $(TB_ARGS) > $(TB_BUILD)/plants/$*/run.log 2>&1; \
	status=$$?; grep "FAIL $$test" $(TB_BUILD)/plants/$*/run.log | tail -n 1; \
	expect=$$($(PYTHON) tb/plant.py $(TB_PLANT_LIST) expect $*); \
	if [ $$status -ne 0 ] && grep -q "] FAIL $$test" $(TB_BUILD)/plants/$*/run.log && \
	  grep -q "MISMATCH: .*$$expect" $(TB_BUILD)/plants/$*/run.log; then \
	  echo "tb-plant-$*: $$test caught the fault"; echo "1 passed, 0 failed"; \
	else \
	  echo "tb-plant-$*: $$test did not fail with \"$$expect\" (exit $$status)"; echo "0 passed, 1 failed"; exit 1; \
	fi

# testbench scenes, written by the scene generator
TB_SCENE_BASE := --bins 8 --drift 0:40 --drift 1:-25 --drift 2:10 --drift 3:-60
TB_SCENE_tb_full_rate := --seed 201 $(TB_SCENE_BASE) --rotations 4 --static-layers 4 --static-hit 1
TB_SCENE_tb_drift := --seed 202 --bins 8 --drift 0:100 --drift 1:-100 --drift 2:100 --drift 3:-100 \
  --rotations 2 --static-layers 2 --static-hit 0.8 --interference 0.3 --code-tolerance 255 --overlap
TB_SCENE_tb_dr2 := --seed 203 $(TB_SCENE_BASE) --rotations 4 --static-layers 1 --static-hit 0.8 \
  --outage 2:600:15
TB_SCENE_tb_dr5 := --seed 204 $(TB_SCENE_BASE) --heads 0x1 --rotations 21 --static-layers 1 --static-hit 1
TB_SCENE_tb_long := --seed 205 $(TB_SCENE_BASE) --rotations 4 --static-layers 1 --static-hit 0.8 \
  --interference 0.2
TB_SCENE_tb_protocol := --seed 206 $(TB_SCENE_BASE) --heads 0x2 --rotations 4 --static-layers 2 --static-hit 1
TB_SCENE_tb_protocol_full := --seed 207 $(TB_SCENE_BASE) --heads 0x2 --rotations 7 --static-layers 4 --static-hit 1
TB_SCENE_ic_outage := --seed 211 $(TB_SCENE_BASE) --rotations 3 --static-layers 1 --static-hit 0.5 \
  --interference 0.5 --code-tolerance 255 --overlap --outage 1:650:20
TB_SCENE_ic_stall := --seed 212 $(TB_SCENE_BASE) --rotations 8 --static-layers 2 --static-hit 1 \
  --interference 2 --code-tolerance 255 --overlap
TB_SCENE_ic_resets := --seed 213 $(TB_SCENE_BASE) --rotations 4 --static-layers 1 --static-hit 0.5 \
  --interference 0.5 --code-tolerance 255 --overlap
TB_SCENE_lane_jump := --seed 232 --bins 2 --heads 0x1 --first-rotation 7 --rotations 16 --static-layers 3 \
  --static-hit 1 --noise 0.8
TB_SCENE_fifo_room := --seed 233 --bins 2 --heads 0x1 --first-rotation 7 --rotations 24 --static-layers 3 \
  --static-hit 1 --noise 0.8
TB_SCENE_fifo_room_long := --seed 234 --bins 2 --heads 0x1 --first-rotation 7 --rotations 40 --static-layers 3 \
  --static-hit 1 --noise 0.8
TB_SCENES := tb_full_rate tb_drift tb_dr2 tb_dr5 tb_long tb_protocol tb_protocol_full ic_outage ic_stall ic_resets \
  lane_jump fifo_room fifo_room_long

tb-scenes: $(PG_SCENE)
	$(foreach name,$(TB_SCENES),$(PG_SCENE) $(TB_SCENE_$(name)) --out tests/cases/$(name).scene &&) true

# cell models against their documented behavior
TB_CELLS_FLAGS ?=

tb-cells:
	@mkdir -p $(TB_BUILD)/cells
	@echo "tb-cells: building the cell model checks"
	@verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module cells_test $(TB_CELLS_FLAGS) -Mdir $(TB_BUILD)/cells -o cells_test \
	  tb/cells_test.sv $(sort $(wildcard tb/sim_cells/*.v)) > $(TB_BUILD)/cells/build.log 2>&1 \
	  || { tail -n 20 $(TB_BUILD)/cells/build.log; echo "tb-cells: build failed"; exit 1; }
	@$(TB_BUILD)/cells/cells_test | tee $(TB_BUILD)/cells/run.log
	@if grep -q "^cells_test: PASS" $(TB_BUILD)/cells/run.log; then echo "1 passed, 0 failed"; \
	  else echo "0 passed, 1 failed"; exit 1; fi

# Map the image's block RAM modes with synth_ecp5 and run the mapped netlist
# against its source, through the project's DP16KD model and yosys's models
# of the other cells. The block RAM model is listed first, as in the netlist
# run.
TB_RAM_MODES := tests/cases/ram_modes.sv
TB_RAM_MODEL ?= tb/sim_cells/DP16KD.v
TB_RAM_DIR = $(TB_BUILD)/ram_modes

tb-cells-mapped:
	@mkdir -p $(TB_RAM_DIR)
	@echo "tb-cells-mapped: synth_ecp5 of $(TB_RAM_MODES)"
	@yosys -q -l $(TB_RAM_DIR)/yosys.log -p "read_verilog -sv $(TB_RAM_MODES)" -p "synth_ecp5 -nowidelut -top ram_modes" \
	  -p "rename ram_modes ram_modes_mapped" -p "write_verilog -noattr $(TB_RAM_DIR)/mapped.v" \
	  || { echo "tb-cells-mapped: yosys failed, see $(TB_RAM_DIR)/yosys.log"; echo "0 passed, 1 failed"; exit 1; }
	@for width in 36 18 9; do \
	  count=$$(grep -c "DATA_WIDTH_A(32'd$$width)" $(TB_RAM_DIR)/mapped.v); \
	  echo "tb-cells-mapped: $$count DP16KD at $$width bits"; \
	  [ $$count -gt 0 ] || { echo "tb-cells-mapped: FAIL, no DP16KD at $$width bits"; echo "0 passed, 1 failed"; exit 1; }; \
	done
	@verilator --binary --timing -DNO_INCLUDES -I$(ECP5_SIM_DIR) -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --top-module ram_modes_test -Mdir $(TB_RAM_DIR)/obj \
	  -o ram_modes_test tb/ram_modes_test.sv $(TB_RAM_MODES) $(TB_RAM_DIR)/mapped.v $(TB_RAM_MODEL) \
	  $(ECP5_SIM_DIR)/cells_sim.v > $(TB_RAM_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(TB_RAM_DIR)/build.log; echo "tb-cells-mapped: build failed"; echo "0 passed, 1 failed"; exit 1; }
	@$(TB_RAM_DIR)/obj/ram_modes_test | grep "^ram_modes_test" | tee $(TB_RAM_DIR)/run.log
	@if grep -q "^ram_modes_test: PASS" $(TB_RAM_DIR)/run.log; then echo "1 passed, 0 failed"; \
	  else echo "0 passed, 1 failed"; exit 1; fi
