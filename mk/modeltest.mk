# Bit-exact model unit tests

MODELTEST_BUILD := $(BUILD)/modeltest
MODELTEST_BIN := $(MODELTEST_BUILD)/test_model

.PHONY: model-test
model-test: model-lib
	@mkdir -p $(MODELTEST_BUILD)
	@echo "model-test: build $(MODELTEST_BIN)"
	@g++ -O2 -std=c++17 -Wall -Wextra -Imodel/include model/tests/test_model.cc \
	  $(BUILD)/model/libpgmodel.a -o $(MODELTEST_BIN)
	@$(MODELTEST_BIN)

# Faults planted in copies of the model, each of which a unit test or
# pg_rates --records must catch. Outside CI, about three minutes.
.PHONY: plant-model
plant-model: model-lib
	@model/tests/plant_window.sh $(BUILD)
	@model/tests/plant_counts.sh $(BUILD)
