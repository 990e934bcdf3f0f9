# Gate lane: lint, out-of-context timing and the lane harness

LANE_BUILD := $(BUILD)/lane
LANE_SOURCES := rtl/lane/pg_lane_pkg.sv rtl/lane/pg_lane_queue.sv rtl/lane/pg_lane_fifo.sv \
  rtl/lane/pg_lane_schedule.sv rtl/lane/pg_lane_front.sv rtl/lane/pg_lane_history.sv \
  rtl/lane/pg_lane_back.sv rtl/lane/pg_lane_interferers.sv rtl/lane/pg_lane.sv
LANE_ASIC_CELLS := rtl/common/pg_pkg.sv rtl/common/pg_ram_1r1w.sv rtl/common/pg_counter_bank.sv

.PHONY: lint-lane ooc-lane unit-lane unit-lane-quick plant-lane
lint: lint-lane
checks: plant-lane

lint-lane:
	@set -e; for lane in 0 1 2 3 4 5 6 7; do \
	  echo "lint-lane: LANE=$$lane"; \
	  verilator --lint-only -Wall -GLANE=$$lane rtl/lane/lint.vlt $(LANE_ASIC_CELLS) $(LANE_SOURCES) \
	    --top-module pg_lane; \
	done
	@echo "lint-lane: yosys read_slang"
	@yosys -q -p "read_slang $(LANE_ASIC_CELLS) $(LANE_SOURCES) --top pg_lane" \
	  || { echo "lint-lane: read_slang failed"; exit 1; }
	@echo "lint-lane: clean"

# Time one lane alone a third above the core clock.
ooc-lane:
	scripts/ooc.sh pg_lane 67 $(LANE_SOURCES)

# Harness: eight lanes, the model's front end as distributor, a behavioral
# history memory, and the gate model as reference.
LANE_HARNESS := $(LANE_BUILD)/harness/Vtb_lanes
LANE_SCENES := $(LANE_BUILD)/scenes
LANE_SCENE_BASE := --bins 8 --drift 0:40 --drift 1:-25 --drift 2:10 --drift 3:-60

LANE_SCENE_clean := --seed 301 $(LANE_SCENE_BASE) --rotations 3 --static-layers 2 --static-hit 0.8
LANE_SCENE_mixed := --seed 302 $(LANE_SCENE_BASE) --rotations 3 --static-layers 2 --static-hit 0.7 \
  --interference 0.5 --crosstalk 0.5 --noise 0.5 --code-tolerance 40 --overlap --moving 4
LANE_SCENE_windows := --seed 303 $(LANE_SCENE_BASE) --rotations 2 --static-layers 2 --static-hit 0.6 \
  --interference 1 --crosstalk 1 --code-tolerance 255 --overlap --w-before 23 --w-after 311 --threshold 1
LANE_SCENE_overflow := --seed 304 $(LANE_SCENE_BASE) --rotations 2 --static-layers 2 --static-hit 0.6 \
  --interference 1 --code-tolerance 255 --w-before 511 --w-after 511
LANE_SCENE_errors := --seed 305 $(LANE_SCENE_BASE) --rotations 3 --static-layers 2 --static-hit 0.7 \
  --drop 0.02 --crc 0.01 --loss-limit 31
LANE_SCENE_outage := --seed 306 $(LANE_SCENE_BASE) --rotations 4 --static-layers 2 --static-hit 0.6 \
  --outage 1:900:30 --outage 2:300:15
LANE_SCENE_one_bin := --seed 307 --bins 1 --rotations 12 --static-layers 2 --static-hit 0.8 --drop 0.03 \
  --loss-limit 31 --w-before 511 --w-after 511 --crosstalk 1 --code-tolerance 255
LANE_SCENE_odd_bins := --seed 308 --bins 13 --rotations 3 --static-layers 3 --static-hit 0.9 --threshold 1 \
  --drop 0.02 --loss-limit 31
LANE_SCENE_rejoin := --seed 309 $(LANE_SCENE_BASE) --rotations 3 --static-layers 2 --static-hit 0.9 \
  --outage 1:870:10
LANE_SCENE_rejoin_repeat := --seed 310 $(LANE_SCENE_BASE) --rotations 3 --static-layers 2 --static-hit 0.9 \
  --threshold 1 --outage 1:583:10 --renumber 1:2:2
LANE_SCENE_long_outage := --seed 311 --bins 1 --rotations 21 --static-layers 2 --static-hit 0.9 --threshold 1
# head 1 stops just after a ROTATION word, so lanes 2 and 3 close a rotation without shots
LANE_SCENE_lost_at_rotation := --seed 312 $(LANE_SCENE_BASE) --rotations 3 --static-layers 2 --static-hit 0.7 \
  --interference 0.5 --crosstalk 0.5 --code-tolerance 40 --overlap --outage 1:450:20
LANE_SCENE_NAMES := clean mixed windows overflow errors outage one_bin odd_bins rejoin rejoin_repeat long_outage \
  lost_at_rotation

# scene:seed:latency:request ready:point ready:watermark lag:burst, then any
# harness options as name=value with commas for colons
LANE_RUNS := clean:1:4:4:1:1:0:0 clean:2:3:60:0.6:0.5:40:0 mixed:3:4:4:1:1:0:0 mixed:4:2:90:0.5:0.3:200:0 \
  windows:5:8:30:0.8:0.8:0:0 overflow:6:8:30:0.8:0.8:20:0 errors:7:4:4:1:1:0:0 errors:8:2:70:0.7:0.6:60:0 \
  outage:9:5:40:0.8:0.7:10:0 one_bin:10:2:50:0.7:0.7:30:0 odd_bins:11:3:45:0.7:0.5:5:0 \
  mixed:12:3:40:0.9:0.9:0:0:port-down=30000,3,400 clean:13:3:40:0.9:0.9:0:0:port-down=41000,4,3000:exact-drops \
  mixed:14:3:40:0.9:0.8:20:1 windows:15:3:40:0.9:0.8:0:1 errors:16:2:60:0.8:0.7:30:1 \
  rejoin:17:3:40:0.9:0.9:10:0:slow-rejoin=1,3000 mixed:18:3:40:0.9:0.8:20:0:refuse=0.03 \
  errors:19:2:60:0.8:0.7:30:1:refuse=0.05 \
  rejoin_repeat:20:3:40:0.9:0.9:10:0:port-down=44400,2,5000:exact-drops \
  long_outage:21:3:40:0.9:0.9:10:0:port-down=7707,2,43337:exact-drops \
  clean:22:3:40:0.9:0.9:0:0:refuse-last=0,1 mixed:23:3:40:0.9:0.8:20:1:refuse-last=0,1 \
  one_bin:24:2:50:0.7:0.7:30:0:refuse-last=0,1 mixed:25:3:40:0.9:0.8:20:0:no-count=2 \
  clean:26:3:40:0.9:0.9:0:0:refuse-last=0:port-down=22366,0,8:exact-drops:need-late-drop \
  lost_at_rotation:27:3:40:0.9:0.9:0:0:show-records

$(LANE_HARNESS): $(LANE_SOURCES) $(LANE_ASIC_CELLS) tests/unit/lane/tb_lanes.sv \
  tests/unit/lane/lane_harness.cc $(MODEL_LIB) $(MODEL_HEADERS)
	@mkdir -p $(LANE_BUILD)/harness
	verilator --cc --exe --build -j 2 -O2 -Wall -Wno-fatal --top-module tb_lanes \
	  -Mdir $(LANE_BUILD)/harness -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/model/include" \
	  -LDFLAGS "$(abspath $(MODEL_LIB))" rtl/lane/lint.vlt $(LANE_ASIC_CELLS) $(LANE_SOURCES) \
	  tests/unit/lane/tb_lanes.sv tests/unit/lane/lane_harness.cc > $(LANE_BUILD)/harness.log 2>&1 \
	  || { echo "unit-lane: build failed, see $(LANE_BUILD)/harness.log"; exit 1; }

$(LANE_SCENES)/%.scene: $(PG_SCENE)
	@mkdir -p $(LANE_SCENES)
	$(PG_SCENE) $(LANE_SCENE_$*) --out $@ > /dev/null

# Run one entry of LANE_RUNS ($$run) on harness $(1), its log in $(2).
define lane_run
set -- $$(echo $$run | tr : ' '); \
extra=""; [ "$$8" = 0 ] || extra="--burst"; \
shift 8; for option in "$$@"; do \
  case $$option in *=*) extra="$$extra --$${option%%=*} $$(echo $${option#*=} | tr , :)";; \
  *) extra="$$extra --$$option";; esac; done; \
set -- $$(echo $$run | tr : ' '); \
echo "$(3): scene $$1, seed $$2, latency $$3:$$4, ready $$5/$$6, lag $$7 $$extra"; \
$(1) --scene $(LANE_SCENES)/$$1.scene --seed $$2 --latency $$3:$$4 --request-ready $$5 \
  --point-ready $$6 --lag $$7 $$extra > $(2) 2>&1; \
tail -n 1 $(2)
endef

unit-lane: $(LANE_HARNESS) $(foreach name,$(LANE_SCENE_NAMES),$(LANE_SCENES)/$(name).scene)
	@failed=0; for run in $(LANE_RUNS); do \
	  log=$(LANE_BUILD)/run_$$(echo $$run | cut -d: -f1-2 | tr : _).log; \
	  $(call lane_run,$(LANE_HARNESS),$$log,unit-lane); \
	  grep -q "^lane_harness: PASS" $$log || { failed=$$((failed + 1)); echo "unit-lane: see $$log"; }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "unit-lane: $$failed runs failed"; exit 1; fi; \
	echo "unit-lane: all runs pass"

# Faults planted in copies of the lane, each built into a harness of its
# own and run on the run that must fail on it.
LANE_PLANT_LIST := tests/cases/lane_plants.txt
LANE_PLANTS := $(shell $(PYTHON) tb/plant.py $(LANE_PLANT_LIST) names)

plant-lane: $(addprefix plant-lane-,$(LANE_PLANTS))
	@echo "plant-lane: every planted fault caught"

plant-lane-%: $(LANE_SOURCES) $(LANE_ASIC_CELLS) tests/unit/lane/tb_lanes.sv tests/unit/lane/lane_harness.cc \
  $(MODEL_LIB) $(MODEL_HEADERS) $(LANE_PLANT_LIST) $(foreach name,$(LANE_SCENE_NAMES),$(LANE_SCENES)/$(name).scene)
	@mkdir -p $(LANE_BUILD)/plants/$*
	@files=$$($(PYTHON) tb/plant.py $(LANE_PLANT_LIST) apply $* $(LANE_BUILD)/plants/$*/src \
	  $(LANE_ASIC_CELLS) $(LANE_SOURCES)) || { echo "plant-lane: $* cannot be planted"; exit 1; }; \
	echo "plant-lane: $*, verilating the copy with the fault"; \
	verilator --cc --exe --build -j 2 -O2 -Wall -Wno-fatal --top-module tb_lanes \
	  -Mdir $(LANE_BUILD)/plants/$*/obj -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/model/include" \
	  -LDFLAGS "$(abspath $(MODEL_LIB))" rtl/lane/lint.vlt $$files \
	  tests/unit/lane/tb_lanes.sv tests/unit/lane/lane_harness.cc > $(LANE_BUILD)/plants/$*/build.log 2>&1 \
	  || { echo "plant-lane: $* does not build, see $(LANE_BUILD)/plants/$*/build.log"; exit 1; }
	@seed=$$($(PYTHON) tb/plant.py $(LANE_PLANT_LIST) test $*); run=""; \
	for item in $(LANE_RUNS); do [ "$$(echo $$item | cut -d: -f2)" = "$$seed" ] && run=$$item; done; \
	[ -n "$$run" ] || { echo "plant-lane: $* names seed $$seed, which no run has"; exit 1; }; \
	log=$(LANE_BUILD)/plants/$*/run.log; \
	$(call lane_run,$(LANE_BUILD)/plants/$*/obj/Vtb_lanes,$$log,plant-lane); \
	if grep -q "^lane_harness: PASS" $$log; then echo "plant-lane: $* not caught, see $$log"; exit 1; fi; \
	grep -q -e "^lane_harness: FAIL: [0-9]* problems" -e "%Error: .*tb_lanes: lane" $$log \
	  || { echo "plant-lane: the run on $* did not end in a verdict, see $$log"; exit 1; }; \
	expect="$$($(PYTHON) tb/plant.py $(LANE_PLANT_LIST) expect $*)"; \
	if [ -n "$$expect" ]; then grep -m 1 -F "$$expect" $$log \
	  || { echo "plant-lane: $* fails the run, but not on the check: $$expect"; exit 1; }; fi; \
	grep -m 2 "differ" $$log; echo "plant-lane: $* caught"

# Full size, outside CI: one rotation of four heads at 1,800 bins with four
# returns a shot, as the generator spaces the words and in half-bin bursts.
LANE_FULL_SCENE := $(LANE_BUILD)/full/full_mixed.scene.bin
LANE_FULL_ARGS := --latency 3:40 --request-ready 0.9 --point-ready 0.9 --lag 20 --max-cycles 8000000

.PHONY: rates-lane
rates-lane: $(LANE_HARNESS) $(PG_SCENE)
	@mkdir -p $(LANE_BUILD)/full
	$(PG_SCENE) --seed 401 --bins 1800 --rotations 1 --drift 0:40 --drift 1:-25 --drift 2:10 --drift 3:-60 \
	  --binary --static-layers 2 --static-hit 1 --interference 1 --crosstalk 1 --noise 1 \
	  --out $(LANE_FULL_SCENE) > /dev/null
	@failed=0; for burst in "" --burst; do \
	  log=$(LANE_BUILD)/full/run$${burst:+_burst}.log; \
	  echo "rates-lane: full_mixed $$burst"; \
	  $(LANE_HARNESS) --scene $(LANE_FULL_SCENE) --seed 21 $(LANE_FULL_ARGS) $$burst > $$log 2>&1; \
	  grep -E "queue peak|PASS|FAIL" $$log; \
	  grep -q "^lane_harness: PASS" $$log || failed=1; \
	done; [ $$failed -eq 0 ] || { echo "rates-lane: FAIL"; exit 1; }
	@echo "rates-lane: pass"

# Four-state check in Icarus: no unknown control output after reset.
.PHONY: xcheck-lane
xcheck-lane:
	@mkdir -p $(LANE_BUILD)/xcheck
	@echo "xcheck-lane: iverilog"
	@iverilog -g2012 -o $(LANE_BUILD)/xcheck/tb_lane_xcheck.vvp -s tb_lane_xcheck $(LANE_ASIC_CELLS) \
	  $(LANE_SOURCES) tests/unit/lane/tb_lane_xcheck.sv > $(LANE_BUILD)/xcheck/build.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(LANE_BUILD)/xcheck/build.log | head -n 5; \
	       echo "xcheck-lane: FAIL, iverilog cannot build the lane"; exit 1; }
	@vvp -n $(LANE_BUILD)/xcheck/tb_lane_xcheck.vvp | tee $(LANE_BUILD)/xcheck/run.log
	@grep -q "^tb_lane_xcheck: PASS" $(LANE_BUILD)/xcheck/run.log || { echo "xcheck-lane: FAIL"; exit 1; }
