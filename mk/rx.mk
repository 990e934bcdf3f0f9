# Receive path and command ring

RX_BUILD := $(BUILD)/rx

RX_COMMON := rtl/common/pg_sync.sv rtl/common/pg_reset_sync.sv
RX_SOURCES := rtl/packer/pg_packer_ram.sv rtl/packer/pg_packer_ring.sv \
  rtl/rx/pg_mac_rx.sv rtl/rx/pg_rx_filter.sv rtl/rx/pg_rx.sv rtl/rx/pg_cmd_ring.sv
RX_TOPS := pg_rx pg_cmd_ring

.PHONY: lint-rx
lint: lint-rx

lint-rx:
	@set -e; for top in $(RX_TOPS); do \
	  echo "lint-rx: $$top"; \
	  verilator --lint-only -Wall --top-module $$top $(RX_COMMON) $(RX_SOURCES); \
	done
	@echo "lint-rx: clean"
