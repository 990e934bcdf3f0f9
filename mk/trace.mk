# Trace capture: lint and out-of-context timing

TRACE_COMMON := rtl/common/pg_pkg.sv rtl/common/pg_sync.sv rtl/common/pg_reset_sync.sv \
  rtl/common/pg_async_fifo.sv rtl/common/pg_ram_1r1w.sv
TRACE_SOURCES := rtl/trace/pg_trace_pkg.sv rtl/trace/pg_trace_sram.sv rtl/trace/pg_trace_head.sv \
  rtl/trace/pg_trace.sv

.PHONY: lint-trace ooc-trace
lint: lint-trace

lint-trace:
	@echo "lint-trace: pg_trace"
	@verilator --lint-only -Wall rtl/trace/lint.vlt $(TRACE_COMMON) $(TRACE_SOURCES) --top-module pg_trace
	@echo "lint-trace: yosys read_slang"
	@yosys -q -p "read_slang $(TRACE_COMMON) $(TRACE_SOURCES) --top pg_trace" \
	  || { echo "lint-trace: read_slang failed"; exit 1; }
	@echo "lint-trace: clean"

# Time the unit alone a third above the core clock, and the SRAM side of
# its event FIFO a third above the SRAM clock.
ooc-trace:
	scripts/ooc.sh -s $(or $(SEED),1) -c sram_clk=178 pg_trace 67 $(TRACE_SOURCES)

ooc-unit-trace: ooc-trace
