# Smoke test of the synthesized netlist

NETLIST_DIR := $(BUILD)/netlist
NETLIST_BIN := $(NETLIST_DIR)/obj/Vtb_top
NETLIST_TESTS ?= reset_values cmd_clean ic_pins
NETLIST_PLANT_TEST ?= reset_values
NETLIST_RUNS ?= 2
NETLIST_ARGS ?=
NETLIST_JOBS ?= 3
NETLIST_WALL_LIMIT ?= 5h
ECP5_SIM_DIR = $(shell yosys-config --datdir)/ecp5

# Take yosys's own models of the cells that synth_ecp5 writes, and the
# project's models of the cells that it leaves as black boxes. Two cells are
# exceptions. Yosys's TRELLIS_IO tests its T input against z, which Verilator
# refuses, and its DP16KD declares the ports and parameters but has no
# behavior. The project's models of both are listed first, and Verilator
# ignores the later declarations with a MODDUP warning, which the build
# allows for these two alone. NO_INCLUDES leaves out the Diamond wrappers,
# which the netlist does not use.
NETLIST_OWN_CELLS := tb/sim_cells/TRELLIS_IO.v tb/sim_cells/DP16KD.v
NETLIST_SIM_CELLS = $(shell for file in tb/sim_cells/*.v; do \
  grep -qw "^module $$(basename $$file .v)" $(ECP5_SIM_DIR)/cells_sim.v $(ECP5_SIM_DIR)/*_sim.vh || echo $$file; done)
NETLIST_MODELS = $(NETLIST_OWN_CELLS) $(ECP5_SIM_DIR)/cells_sim.v $(NETLIST_SIM_CELLS)

# The testbench's own lists come later in the include order, so the
# prerequisites name its files here.
NETLIST_TB_SV := tb/tb_top.sv tb/tb_head_link.sv tb/tb_sram.sv tb/tb_rgmii_phy.sv tb/tb_mdio_phy.sv
NETLIST_TB_CPP := $(sort $(wildcard tb/*.cpp))
NETLIST_TB_HEADERS := $(wildcard tb/*.h tb/*.svh) $(wildcard model/include/*.h)
NETLIST_RTL_BIN := $(BUILD)/tb/obj/Vtb_top

# Verilator options of the testbench, with the netlist define in place of the
# register port
NETLIST_VERILATOR = verilator --cc --exe --build --timing -O3 --timescale 1ns/1fs \
  -DPG_TB_NETLIST -DNO_INCLUDES -I$(ECP5_SIM_DIR) --top-module tb_top -Itb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  -Wno-SPECIFYIGN --x-assign unique --x-initial unique -j $(NETLIST_JOBS) \
  --output-split 20000 --output-split-cfuncs 20000 \
  -CFLAGS "-O2 -std=c++20 -DPG_TB_NETLIST -I$(CURDIR)/model/include -I$(CURDIR)/tb" \
  -LDFLAGS "$(CURDIR)/$(MODEL_LIB)" \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O2"

.PHONY: netlist-smoke netlist-smoke-plant netlist-verilog netlist-image netlist-prepare

# cmd_clean commits its seeds by command, which an image built with
# PG_IMAGE_COMMANDS_OFF cannot take, so the run stops before the long build.
netlist-image:
	@if echo " $(SYNTH_DEFINES) " | grep -q -- "-DPG_IMAGE_COMMANDS_OFF "; then \
	  echo "netlist-smoke: FAIL, the image is built with PG_IMAGE_COMMANDS_OFF and has no command path;"; \
	  echo "netlist-smoke: run make netlist-smoke SYNTH_DEFINES= for the image with the command path"; exit 1; fi

# write the netlist of the whole-design synthesis
$(NETLIST_DIR)/pg_top.v: $(SYNTH_DIR)/pg_top.json
	@mkdir -p $(@D)
	@echo "netlist-smoke: writing $@ from $<"
	@yosys -q -l $(NETLIST_DIR)/write.log -p "read_json $<" -p "tee -q -o $(NETLIST_DIR)/stat.txt stat" \
	  -p "write_verilog -noattr $@.tmp" || { echo "netlist-smoke: yosys failed, see $(NETLIST_DIR)/write.log"; exit 1; }
	@mv $@.tmp $@
	@grep -E "^ +[0-9]+ +cells$$" $(NETLIST_DIR)/stat.txt | head -n 1 | sed 's/^ */netlist-smoke: netlist of /'

netlist-verilog: $(NETLIST_DIR)/pg_top.v

.PRECIOUS: $(NETLIST_DIR)/tokens_%.txt

# Run each test on the RTL and record the tokens that reach the lanes,
# because the netlist has no observation port and the model needs them.
$(NETLIST_DIR)/tokens_%.txt: $(NETLIST_RTL_BIN)
	@mkdir -p $(@D)
	@echo "netlist-smoke: running $* on the RTL to record its tokens, log in $(NETLIST_DIR)/rtl_$*.log"
	@$(NETLIST_RTL_BIN) +test=$* +seed=$(TB_SEED) +record_tokens=$@.tmp > $(NETLIST_DIR)/rtl_$*.log 2>&1; \
	  status=$$?; grep -E "\] (PASS|FAIL) " $(NETLIST_DIR)/rtl_$*.log | sed 's/^/netlist-smoke: RTL /'; \
	  [ $$status -eq 0 ] || { echo "netlist-smoke: FAIL, the RTL run of $* failed (exit $$status)"; exit 1; }
	@mv $@.tmp $@
	@echo "netlist-smoke: $$(wc -l < $@) tokens recorded for $*"

# Verilate the netlist with the testbench. Verilator leaves its outputs alone
# when nothing it reads has changed, so the binary is touched.
$(NETLIST_BIN): $(NETLIST_DIR)/pg_top.v $(NETLIST_MODELS) $(NETLIST_TB_SV) $(NETLIST_TB_CPP) $(NETLIST_TB_HEADERS) \
  $(MODEL_LIB) mk/netlist.mk
	@mkdir -p $(@D)
	@echo "netlist-smoke: verilating the netlist with the testbench, models $(notdir $(NETLIST_MODELS))"
	@/usr/bin/time -f "%e s %M kB" -o $(NETLIST_DIR)/build.time \
	  $(NETLIST_VERILATOR) -Mdir $(@D) -o Vtb_top $< $(NETLIST_MODELS) \
	  $(NETLIST_TB_SV) $(abspath $(NETLIST_TB_CPP)) > $(NETLIST_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(NETLIST_DIR)/build.log; echo "netlist-smoke: FAIL, the build failed, see $(NETLIST_DIR)/build.log"; exit 1; }
	@! grep "%Warning-MODDUP" $(NETLIST_DIR)/build.log | grep -v "module: '\(TRELLIS_IO\|DP16KD\)'" \
	  || { rm -f $@; echo "netlist-smoke: FAIL, a cell has two models"; exit 1; }
	@touch $@
	@echo "netlist-smoke: built $@ in $$(cat $(NETLIST_DIR)/build.time)"

# Run one test on the netlist at pin level. A time-out, a crash or a missing
# verdict fails.
netlist-run-%: $(NETLIST_BIN) $(NETLIST_DIR)/tokens_%.txt
	@echo "netlist-smoke: running $* on the netlist, log in $(NETLIST_DIR)/run_$*.log"
	@: > $(NETLIST_DIR)/run_$*.log; /usr/bin/time -f "%e s %M kB" -o $(NETLIST_DIR)/run_$*.time timeout $(NETLIST_WALL_LIMIT) \
	  $(NETLIST_BIN) +test=$* +seed=$(TB_SEED) +replay_tokens=$(NETLIST_DIR)/tokens_$*.txt \
	  $(NETLIST_ARGS) > $(NETLIST_DIR)/run_$*.log 2>&1 & \
	  pid=$$!; tail -n +1 --pid=$$pid -f $(NETLIST_DIR)/run_$*.log | sed -u "s/^/$*: /"; wait $$pid; status=$$?; \
	  echo "netlist-smoke: $* took $$(tail -n 1 $(NETLIST_DIR)/run_$*.time 2>/dev/null)"; \
	  if [ $$status -eq 0 ] && grep -q "\] PASS $* " $(NETLIST_DIR)/run_$*.log; then \
	    echo "netlist-smoke: $* PASS"; \
	  else \
	    [ $$status -ne 124 ] || echo "netlist-smoke: wall-clock limit of $(NETLIST_WALL_LIMIT) reached"; \
	    echo "netlist-smoke: $* FAIL (exit $$status)"; exit 1; \
	  fi

# Build once and record every test on the RTL, then run the tests on the
# netlist side by side.
netlist-prepare: $(NETLIST_BIN) $(foreach test,$(NETLIST_TESTS),$(NETLIST_DIR)/tokens_$(test).txt)
	@:

netlist-smoke: netlist-image
	@$(MAKE) --no-print-directory netlist-prepare || { echo "netlist-smoke: FAIL"; exit 1; }
	@$(MAKE) --no-print-directory -k -j $(NETLIST_RUNS) $(addprefix netlist-run-,$(NETLIST_TESTS)); status=$$?; \
	  for test in $(NETLIST_TESTS); do \
	    grep -h "\] \(PASS\|FAIL\) $$test" $(NETLIST_DIR)/run_$$test.log 2>/dev/null | sed "s/^/netlist-smoke: /" \
	      || echo "netlist-smoke: no verdict for $$test"; \
	  done; \
	  if [ $$status -eq 0 ]; then echo "netlist-smoke: PASS"; else echo "netlist-smoke: FAIL"; exit 1; fi

# Swap the fifth and sixth points of lane 0 as they come off the wire, as
# tb-dr8 does on the RTL. This passes only when the netlist run fails on the
# lane 0 comparison.
netlist-smoke-plant: $(NETLIST_BIN) $(NETLIST_DIR)/tokens_$(NETLIST_PLANT_TEST).txt
	@echo "netlist-smoke-plant: running $(NETLIST_PLANT_TEST) on the netlist with two points of lane 0 swapped, which must fail"
	@timeout $(NETLIST_WALL_LIMIT) $(NETLIST_BIN) +test=$(NETLIST_PLANT_TEST) +seed=$(TB_SEED) +swap_points \
	  +replay_tokens=$(NETLIST_DIR)/tokens_$(NETLIST_PLANT_TEST).txt $(NETLIST_ARGS) > $(NETLIST_DIR)/plant_run.log 2>&1; \
	  status=$$?; grep -E "MISMATCH|\] (PASS|FAIL) " $(NETLIST_DIR)/plant_run.log | head -n 3; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q "lane 0 point mismatch" $(NETLIST_DIR)/plant_run.log; then \
	    echo "netlist-smoke-plant: the scoreboard caught the swapped points"; \
	  else \
	    echo "netlist-smoke-plant: FAIL, the swapped points went unnoticed (exit $$status)"; exit 1; \
	  fi
