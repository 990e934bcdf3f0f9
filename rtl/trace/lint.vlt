`verilator_config
// The shared package holds constants and helpers for every unit.
lint_off -rule UNUSEDPARAM -file "*pg_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*pg_pkg.sv"
// The event FIFO is drained in every cycle, so its fill count is not needed.
lint_off -rule PINCONNECTEMPTY -file "*pg_trace_sram.sv" -match "*wr_count*"
