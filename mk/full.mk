# Full-length top-level runs

# The testbench file is read after this one, so these are expanded late.
TB_FULL_DIR = $(TB_BUILD)/full
TB_FULL_LOGS = $(TB_FULL_DIR)/logs
TB_FULL_JOBS ?= 3
TB_FULL_TIMEOUT_MS ?= 260
TB_FULL_WALL ?= 6h
TB_FULL_PROGRESS_S ?= 600

# Scenes of two rotations at the full return rate, with the drift and the
# content of the model's full-length scenes. They are some 55 MB each, so
# they are written in the binary form under the build folder only.
TB_FULL_BASE := --bins 1800 --rotations 2 --drift 0:40 --drift 1:-25 --drift 2:10 --drift 3:-60 --binary
TB_FULL_full_length_static := --seed 201 $(TB_FULL_BASE) --static-layers 4 --static-hit 1
TB_FULL_full_length_interference := --seed 202 $(TB_FULL_BASE) --static-layers 2 --static-hit 1 --interference 2
TB_FULL_full_length_crosstalk := --seed 203 $(TB_FULL_BASE) --static-layers 2 --static-hit 1 --crosstalk 2
TB_FULL_full_length_noise := --seed 204 $(TB_FULL_BASE) --static-layers 2 --static-hit 1 --noise 2
TB_FULL_full_length_moving := --seed 205 $(TB_FULL_BASE) --static-layers 4 --static-hit 1 --moving 400
TB_FULL_TESTS ?= full_length_static full_length_interference full_length_crosstalk full_length_noise \
  full_length_moving
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: tb-full tb-full-scenes

# Each scene ends with one more ROTATION word, so that every rotation that
# it plays reports its record.
TB_SCENE_END := $(BUILD)/tb/scene_end

$(TB_SCENE_END): tb/tools/scene_end.cc tb/scene_end.h $(MODEL_LIB)
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -Imodel/include $< $(MODEL_LIB) -o $@

# write each scene and the model's rates and records for it
tb-full-scenes: $(PG_SCENE) $(PG_RATES) $(TB_SCENE_END)
	@mkdir -p $(TB_FULL_DIR)
	@$(foreach name,$(TB_FULL_TESTS),\
	  echo "tb-full-scenes: $(name)"; \
	  $(PG_SCENE) $(TB_FULL_$(name)) --out $(TB_FULL_DIR)/$(name).open.scene > $(TB_FULL_DIR)/$(name).scene.log 2>&1 || \
	    { tail -n 5 $(TB_FULL_DIR)/$(name).scene.log; exit 1; }; \
	  $(TB_SCENE_END) $(TB_FULL_DIR)/$(name).open.scene $(TB_FULL_DIR)/$(name).scene || exit 1; \
	  rm -f $(TB_FULL_DIR)/$(name).open.scene; \
	  $(PG_RATES) $(TB_FULL_DIR)/$(name).scene --lanes --records > $(TB_FULL_DIR)/$(name).rates || \
	    { echo "tb-full-scenes: pg_rates --records failed on $(name)"; exit 1; };) true

# Run the set after one shared power-up, reporting the last progress line of
# each test at every interval. The run fails on any failed or timed-out test.
tb-full: tb-build tb-full-scenes
	@mkdir -p $(TB_FULL_LOGS)
	@echo "tb-full: $(words $(TB_FULL_TESTS)) tests, $(TB_FULL_JOBS) at a time, logs in $(TB_FULL_LOGS)"
	@timeout $(TB_FULL_WALL) $(TB_BIN) +tests=$(subst $(space),$(comma),$(strip $(TB_FULL_TESTS))) +jobs=$(TB_FULL_JOBS) +seed=$(TB_SEED) \
	  +scenes=$(TB_FULL_DIR) +logs=$(TB_FULL_LOGS) +timeout_ms=$(TB_FULL_TIMEOUT_MS) $(TB_ARGS) \
	  > $(TB_FULL_DIR)/run.log 2>&1 & runner=$$!; \
	waited=0; \
	while kill -0 $$runner 2> /dev/null; do \
	  sleep 10; waited=$$((waited + 10)); \
	  if [ $$waited -ge $(TB_FULL_PROGRESS_S) ]; then \
	    waited=0; \
	    for name in $(TB_FULL_TESTS); do \
	      test -f $(TB_FULL_LOGS)/$$name.log && echo "tb-full: $$name $$(tail -n 1 $(TB_FULL_LOGS)/$$name.log)"; \
	    done; \
	  fi; \
	done; \
	wait $$runner; status=$$?; cat $(TB_FULL_DIR)/run.log; \
	for name in $(TB_FULL_TESTS); do \
	  test -f $(TB_FULL_LOGS)/$$name.log && grep -A 20 "^full-length rates" $(TB_FULL_LOGS)/$$name.log; \
	  test -f $(TB_FULL_LOGS)/$$name.log && grep -A 12 "^count records of" $(TB_FULL_LOGS)/$$name.log; \
	  echo "pg_rates --records of $$name, from its own ideal bridge's stamps:"; \
	  grep -A 10 "^Counts per explaining head" $(TB_FULL_DIR)/$$name.rates; \
	done; \
	if [ $$status -eq 124 ]; then echo "tb-full: timed out after $(TB_FULL_WALL)"; fi; \
	exit $$status
