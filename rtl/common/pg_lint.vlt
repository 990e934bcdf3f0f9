`verilator_config

// The shared package holds constants and field helpers for every unit, so a
// unit that uses some of them leaves the others unused.
lint_off -rule UNUSEDPARAM -file "*rtl/common/pg_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/common/pg_pkg.sv"
