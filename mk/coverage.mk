# Line coverage of the top-level testbench

COV_BUILD := $(BUILD)/coverage
COV_OBJ := $(COV_BUILD)/obj
COV_BIN := $(COV_OBJ)/Vtb_top
COV_DATA := $(COV_BUILD)/data
COV_LOGS := $(COV_BUILD)/logs

.PHONY: coverage coverage-build coverage-report

# same testbench and options as tb-build, with line coverage in its own folder
# Expand the prerequisites a second time, since mk/tb.mk, which sets them,
# is read after this file, and a first expansion here leaves them empty, so
# the build was never redone after a source changed
.SECONDEXPANSION:
$(COV_BIN): $$(TB_SV) $$(TB_CPP) $$(TB_HEADERS) $$(TB_DESIGN) $$(MODEL_LIB) mk/tb.mk mk/coverage.mk
	@mkdir -p $(COV_OBJ)
	@echo "coverage: verilating pg_top with the testbench and --coverage-line, $(words $(TB_DESIGN)) design sources"
	@$(TB_VERILATOR) --coverage-line -Mdir $(COV_OBJ) -o Vtb_top $(TB_DESIGN) $(TB_SV) $(abspath $(TB_CPP)) \
	  > $(COV_BUILD)/build.log 2>&1 || { tail -n 30 $(COV_BUILD)/build.log; \
	  echo "coverage: build failed, see $(COV_BUILD)/build.log"; exit 1; }
	@echo "coverage: $(COV_BIN)"

coverage-build: $(COV_BIN)

# Run the whole list as tb-all does, one data file per test, then merge and
# judge. The report runs after a failed test too, so that its figures are
# seen, and the target still fails.
coverage: $(COV_BIN)
	@rm -rf $(COV_DATA) $(COV_LOGS)
	@mkdir -p $(COV_DATA) $(COV_LOGS)
	@echo "coverage: running the whole list, $(TB_JOBS) at a time, logs in $(COV_LOGS)"
	@$(COV_BIN) +tests=all +jobs=$(TB_JOBS) +seed=$(TB_SEED) +logs=$(COV_LOGS) +coverage=$(COV_DATA) $(TB_ARGS) \
	  | tee $(COV_BUILD)/run.log; status=$${PIPESTATUS[0]}; \
	$(MAKE) --no-print-directory coverage-report; report=$$?; \
	if [ $$status -ne 0 ]; then echo "coverage: the test list failed (exit $$status), see $(COV_BUILD)/run.log"; fi; \
	[ $$status -eq 0 ] && [ $$report -eq 0 ]

# merge, annotate and summarize the data files of the last run
coverage-report:
	@$(PYTHON) scripts/coverage_report.py --binary $(COV_BIN) --data $(COV_DATA) --out $(COV_BUILD) \
	  --bar 90 --count rtl/ --count fpga/
