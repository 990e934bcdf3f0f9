# Trace capture: unit testbench written from the trace capture page

TRACETEST_BUILD := $(BUILD)/tracetest
TRACETEST_TB := tests/unit/trace/tb_trace.sv
TRACETEST_KNOWN := tests/unit/trace/known_failures.txt
TRACETEST_PLANTS := tests/unit/trace/plants.txt
TRACETEST_FLAGS := --binary --timing --no-sched-zero-delay -j 2 -Wall -Wno-fatal -Wno-DECLFILENAME \
  -Wno-TIMESCALEMOD -Wno-BLKSEQ -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-WIDTHEXPAND \
  -Wno-WIDTHTRUNC -Wno-PROCASSINIT -Wno-SIDEEFFECT -Wno-PINCONNECTEMPTY

TRACETEST_TESTS := registers formats filters trigger depths depth_writes control loss readout sram_reset core_reset

.PHONY: unit-trace plant-trace
checks: unit-trace plant-trace

$(TRACETEST_BUILD)/obj/Vtb_trace: $(TRACE_COMMON) $(TRACE_SOURCES) $(TRACETEST_TB)
	@mkdir -p $(TRACETEST_BUILD)
	@echo "unit-trace: build testbench"
	@verilator $(TRACETEST_FLAGS) --top-module tb_trace -Mdir $(TRACETEST_BUILD)/obj $^ \
	  > $(TRACETEST_BUILD)/build.log 2>&1 \
	  || { echo "unit-trace: build failed, see $(TRACETEST_BUILD)/build.log"; exit 1; }
	@touch $@

# A test that fails passes here only if every check that failed is listed
# for it in the known failures, with its cause.
unit-trace: $(TRACETEST_BUILD)/obj/Vtb_trace
	@[ -f $(TRACETEST_KNOWN) ] || { echo "unit-trace: FAIL, no $(TRACETEST_KNOWN)"; exit 1; }
	@set -e; status=0; for test in $(TRACETEST_TESTS); do \
	  log=$(TRACETEST_BUILD)/$$test.log; \
	  echo "unit-trace: $$test"; \
	  timeout 120 $(TRACETEST_BUILD)/obj/Vtb_trace +test=$$test +seed=$(or $(SEED),1) > $$log 2>&1 || true; \
	  grep -E "^tb_trace: (ERROR|error:|PASS|FAIL|[a-z0-9_ -]+: [0-9]+ entries)" $$log | head -40 || true; \
	  listed=$$(grep -v '^#' $(TRACETEST_KNOWN) | awk -F'|' -v test=$$test '$$1 == test {print $$2}'); \
	  if grep -q "^tb_trace: PASS" $$log; then \
	    [ -z "$$listed" ] || echo "unit-trace: listed failure of $$test now passes, remove its line"; \
	    continue; \
	  fi; \
	  grep -q "^tb_trace: FAIL, " $$log || { echo "unit-trace: FAIL, no result in $$log"; status=1; continue; }; \
	  checks=$$(sed -n 's/^tb_trace: error: \(.*\), [0-9]* times$$/\1/p' $$log | sort -u); \
	  [ -n "$$checks" ] || { echo "unit-trace: FAIL, no check named in $$log"; status=1; continue; }; \
	  unlisted=$$(echo "$$checks" | grep -vxF -f <(echo "$$listed") || true); \
	  if [ -n "$$unlisted" ]; then \
	    echo "unit-trace: FAIL in $$test, unlisted: $$(echo $$unlisted)"; status=1; \
	  else \
	    echo "unit-trace: listed failure of $$test: $$(echo $$checks)"; \
	  fi; \
	done; \
	[ $$status -eq 0 ] || { echo "unit-trace: FAIL"; exit 1; }; \
	echo "unit-trace: every test passes or fails only as listed"

# Each plant corrupts an expected value or the stimulus, and the check that
# it aims at must report more errors than in the clean run.
plant-trace: $(TRACETEST_BUILD)/obj/Vtb_trace
	@[ -f $(TRACETEST_PLANTS) ] || { echo "plant-trace: FAIL, no $(TRACETEST_PLANTS)"; exit 1; }
	@set -e; mkdir -p $(TRACETEST_BUILD)/plant; rm -f $(TRACETEST_BUILD)/plant/clean.*.log; planted=0; \
	while IFS='|' read -r plant test check; do \
	  case "$$plant" in ''|'#'*) continue ;; esac; \
	  clean=$(TRACETEST_BUILD)/plant/clean.$$test.log; \
	  [ -f $$clean ] || timeout 120 $(TRACETEST_BUILD)/obj/Vtb_trace +test=$$test > $$clean 2>&1 || true; \
	  grep -qE "^tb_trace: (PASS|FAIL, )" $$clean || { echo "plant-trace: FAIL, no result in $$clean"; exit 1; }; \
	  log=$(TRACETEST_BUILD)/plant/plant$$plant.log; \
	  timeout 120 $(TRACETEST_BUILD)/obj/Vtb_trace +test=$$test +plant=$$plant > $$log 2>&1 || true; \
	  grep -qE "^tb_trace: (PASS|FAIL, )" $$log || { echo "plant-trace: FAIL, no result in $$log"; exit 1; }; \
	  before=$$(sed -n "s/^tb_trace: error: $$check, \([0-9]*\) times$$/\1/p" $$clean); \
	  after=$$(sed -n "s/^tb_trace: error: $$check, \([0-9]*\) times$$/\1/p" $$log); \
	  if [ "$${after:-0}" -gt "$${before:-0}" ]; then \
	    echo "plant-trace: plant $$plant caught by $$check in $$test ($${before:-0} errors clean, $$after planted)"; \
	  else \
	    echo "plant-trace: plant $$plant NOT caught by $$check in $$test, see $$log"; exit 1; \
	  fi; \
	  planted=$$((planted + 1)); \
	done < $(TRACETEST_PLANTS); \
	rm -f $(TRACETEST_BUILD)/plant/clean.*.log; \
	[ $$planted -gt 0 ] || { echo "plant-trace: FAIL, no plant listed"; exit 1; }; \
	echo "plant-trace: all $$planted plants caught"
