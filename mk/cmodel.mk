# C++ model, scene generator and rates command

MODEL_BUILD := $(BUILD)/model
MODEL_CXX ?= g++
MODEL_CXXFLAGS ?= -O2 -std=c++17 -Wall -Wextra
MODEL_HEADERS := $(wildcard model/include/*.h)
MODEL_OBJECTS := $(patsubst model/src/%.cc,$(MODEL_BUILD)/obj/%.o,$(wildcard model/src/*.cc))
MODEL_LIB := $(MODEL_BUILD)/libpgmodel.a
PG_SCENE := $(MODEL_BUILD)/bin/pg_scene
PG_RATES := $(MODEL_BUILD)/bin/pg_rates
PG_STREAM_DIFF := $(MODEL_BUILD)/bin/pg_stream_diff
PG_SELFCHECK := $(MODEL_BUILD)/bin/pg_selfcheck

.PHONY: model-lib model-tools model-selfcheck scenes scenes-check rates-full
checks: model-selfcheck scenes-check

model-lib: $(MODEL_LIB)

model-tools: $(PG_SCENE) $(PG_RATES) $(PG_STREAM_DIFF)

$(MODEL_BUILD)/obj/%.o: model/src/%.cc $(MODEL_HEADERS)
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -Imodel/include -c $< -o $@

$(MODEL_LIB): $(MODEL_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(MODEL_BUILD)/bin/%: tools/%.cc $(MODEL_LIB) $(MODEL_HEADERS)
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -Imodel/include $< $(MODEL_LIB) -o $@

model-selfcheck: $(PG_SELFCHECK) $(PG_SCENE) $(PG_RATES)
	$(PG_SELFCHECK)

# Short scenes for the testbench. Each is committed in tests/cases with its
# generator command in the header, and `make scenes` writes them again.
SHORT_BASE := --bins 8 --drift 0:40 --drift 1:-25 --drift 2:10 --drift 3:-60
SCENE_short_clean := --seed 101 $(SHORT_BASE) --rotations 2 --static-layers 1 --static-hit 0.8
SCENE_short_interference := --seed 102 $(SHORT_BASE) --rotations 2 --static-layers 1 --static-hit 0.5 \
  --interference 0.5 --code-tolerance 255 --overlap
SCENE_short_crosstalk := --seed 103 $(SHORT_BASE) --heads 0x5 --rotations 2 --static-layers 1 --static-hit 0.6 \
  --crosstalk 0.5 --code-tolerance 255 --overlap
SCENE_short_noise := --seed 104 $(SHORT_BASE) --heads 0x6 --rotations 2 --static-layers 1 --static-hit 0.7 \
  --noise 0.5 --code-tolerance 64
SCENE_short_moving := --seed 105 $(SHORT_BASE) --heads 0x3 --rotations 3 --static-layers 1 --static-hit 0.4 \
  --moving 6 --threshold 1
SCENE_short_windows := --seed 106 $(SHORT_BASE) --rotations 2 --static-layers 1 --static-hit 0.4 \
  --interference 1 --code-tolerance 255 --overlap --w-before 37 --w-after 61
SCENE_short_overflow := --seed 107 $(SHORT_BASE) --rotations 2 --static-layers 1 --static-hit 0.5 \
  --interference 0.5 --code-tolerance 255 --w-before 511 --w-after 511
SCENE_short_errors := --seed 108 $(SHORT_BASE) --rotations 2 --static-layers 1 --static-hit 0.5 \
  --drop 0.01 --crc 0.01
SCENE_short_outage := --seed 109 $(SHORT_BASE) --rotations 3 --static-layers 1 --static-hit 0.3 \
  --outage 1:650:20
SCENE_short_stuck := --seed 110 $(SHORT_BASE) --heads 0x7 --rotations 2 --static-layers 1 --static-hit 0.5 \
  --stuck 2:0:1:200:30
SHORT_SCENES := short_clean short_interference short_crosstalk short_noise short_moving short_windows \
  short_overflow short_errors short_outage short_stuck

scenes: $(PG_SCENE)
	$(foreach name,$(SHORT_SCENES),$(PG_SCENE) $(SCENE_$(name)) --out tests/cases/$(name).scene &&) true

# Write every short scene again into the build folder and compare it with the
# committed copy, so that a generator change cannot leave them stale.
scenes-check: $(PG_SCENE)
	@mkdir -p $(MODEL_BUILD)/scenes-check
	@failed=0; \
	$(foreach name,$(SHORT_SCENES),\
	  echo "scene $(name)"; \
	  $(PG_SCENE) $(SCENE_$(name)) --out $(MODEL_BUILD)/scenes-check/$(name).scene 2>/dev/null || failed=1; \
	  cmp tests/cases/$(name).scene $(MODEL_BUILD)/scenes-check/$(name).scene || failed=1;) \
	if [ $$failed -ne 0 ]; then echo "scenes-check: FAILED"; exit 1; fi; \
	echo "scenes-check: $(words $(SHORT_SCENES)) scenes match"

# Full-length scenes, one rotation of four heads at 9.2 million returns a
# second. They are written in the binary form under the build folder only.
FULL_BASE := --bins 1800 --rotations 1 --drift 0:40 --drift 1:-25 --drift 2:10 --drift 3:-60 --binary
RATES_full_static := --seed 201 $(FULL_BASE) --static-layers 4 --static-hit 1
RATES_full_interference := --seed 202 $(FULL_BASE) --static-layers 2 --static-hit 1 --interference 2
RATES_full_crosstalk := --seed 203 $(FULL_BASE) --static-layers 2 --static-hit 1 --crosstalk 2
RATES_full_noise := --seed 204 $(FULL_BASE) --static-layers 2 --static-hit 1 --noise 2
RATES_full_moving := --seed 205 $(FULL_BASE) --static-layers 4 --static-hit 1 --moving 400
RATES_full_static_3 := --seed 206 $(subst --rotations 1,--rotations 3,$(FULL_BASE)) --static-layers 4 --static-hit 1
FULL_SCENES := full_static full_interference full_crosstalk full_noise full_moving full_static_3

rates-full: $(PG_SCENE) $(PG_RATES)
	@mkdir -p $(MODEL_BUILD)/full
	$(foreach name,$(FULL_SCENES),\
	  $(PG_SCENE) $(RATES_$(name)) --out $(MODEL_BUILD)/full/$(name).scene.bin && \
	  $(PG_RATES) $(MODEL_BUILD)/full/$(name).scene.bin --lanes --records > $(MODEL_BUILD)/full/$(name).rates && \
	  cat $(MODEL_BUILD)/full/$(name).rates &&) true
