# Receive path unit testbenches

RX_UNIT_BUILD := $(BUILD)/rxunit
RX_UNIT_KNOWN := tests/unit/rx/known_failures.txt

RX_UNIT_COMMON := rtl/common/pg_pkg.sv \
  $(filter-out rtl/common/pg_pkg.sv,$(wildcard rtl/common/*.sv))

# Verilator splits a large initial block into C++ functions that lose the
# join of a fork, so the testbenches are built without the split.
RX_UNIT_FLAGS := --binary --timing --timescale 1ps/1fs --output-split-cfuncs 0 -Wall -Wno-fatal \
  -Wno-DECLFILENAME -Wno-BLKSEQ -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-WIDTH -Wno-PROCASSINIT \
  -Wno-INITIALDLY -Wno-ZERODLY -Wno-IMPLICITSTATIC -Wno-SYNCASYNCNET -Wno-TIMESCALEMOD

# Build tb_rx and tb_cmd_decoder with the C++ optimization off, since their
# single initial blocks took 86 to 109 s to compile at -Os and about 20 s at
# -O0, and each runs in under a second either way.
RX_UNIT_CXX_rx := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
RX_UNIT_CXX_cmd_decoder := $(RX_UNIT_CXX_rx)

RX_UNIT_TESTS := rx cmd_ring cmd_decoder mdio
RX_UNIT_SOURCES_rx := rtl/rx/pg_mac_rx.sv rtl/rx/pg_rx_filter.sv rtl/rx/pg_rx.sv
RX_UNIT_SOURCES_cmd_ring := rtl/packer/pg_packer_ram.sv rtl/packer/pg_packer_ring.sv \
  rtl/rx/pg_cmd_ring.sv
RX_UNIT_SOURCES_cmd_decoder := rtl/rx/pg_cmd_decoder.sv rtl/rx/pg_reg_arbiter.sv
RX_UNIT_SOURCES_mdio := rtl/rx/pg_mdio.sv

# runs as testbench:arguments, the ring with rx 100 ppm fast and slow
RX_UNIT_RUNS := rx:+seed=1 cmd_ring:+rx_half=3999.6 cmd_ring:+rx_half=4000.4 \
  cmd_decoder:+seed=1 mdio:+seed=1

# planted faults as testbench:plant:check that must catch it
RX_UNIT_PLANTS := rx:1:slot-contents rx:2:counters rx:3:slot-write rx:4:commit-early \
  rx:5:gray-step rx:6:counters rx:7:position_decode rx:8:judgments rx:9:field-change \
  cmd_ring:1:slot-contents cmd_ring:2:window cmd_ring:3:commit-latency \
  cmd_ring:4:not-ready-in-reset cmd_ring:5:held-slot cmd_ring:6:order cmd_ring:7:take-at-rx-reset \
  cmd_decoder:1:response cmd_decoder:2:response cmd_decoder:3:reset-order \
  cmd_decoder:4:arbiter-turns cmd_decoder:5:response cmd_decoder:6:counters cmd_decoder:7:bus \
  cmd_decoder:8:bus cmd_decoder:9:response cmd_decoder:10:tx-reset-race cmd_decoder:11:resend \
  cmd_decoder:12:reset-order cmd_decoder:13:resend \
  mdio:1:frame mdio:2:read-data mdio:3:mdc-timing mdio:4:mdio-timing mdio:5:busy \
  mdio:6:ignored-write

.PHONY: unit-rx plant-rx
checks: unit-rx plant-rx

define rx_unit_build
$(RX_UNIT_BUILD)/$(1)/Vtb_$(1): $(RX_UNIT_COMMON) $(RX_UNIT_SOURCES_$(1)) tests/unit/rx/tb_$(1).sv
	@mkdir -p $(RX_UNIT_BUILD)/$(1)
	@echo "unit-rx: build tb_$(1)"
	@verilator $(RX_UNIT_FLAGS) $(RX_UNIT_CXX_$(1)) --top-module tb_$(1) -Mdir $(RX_UNIT_BUILD)/$(1) -o Vtb_$(1) \
	  $$^ > $(RX_UNIT_BUILD)/$(1).build.log 2>&1 \
	  || { echo "unit-rx: build of tb_$(1) failed, see $(RX_UNIT_BUILD)/$(1).build.log"; exit 1; }
endef
$(foreach test,$(RX_UNIT_TESTS),$(eval $(call rx_unit_build,$(test))))

RX_UNIT_BINARIES := $(foreach test,$(RX_UNIT_TESTS),$(RX_UNIT_BUILD)/$(test)/Vtb_$(test))

# A run passes on PASS, or when every check that failed is listed for its
# testbench in the known failures.
unit-rx: $(RX_UNIT_BINARIES)
	@status=0; for run in $(RX_UNIT_RUNS); do \
	  test=$${run%%:*}; args=$${run#*:}; \
	  log=$(RX_UNIT_BUILD)/$$test.$$(echo $$args | tr -c 'a-z0-9.\n' '_').log; \
	  echo "unit-rx: tb_$$test $$args"; \
	  timeout 300 $(RX_UNIT_BUILD)/$$test/Vtb_$$test $$args > $$log 2>&1 || true; \
	  grep -E "^tb_$$test: " $$log | grep -vE "ERROR|^tb_$$test: (PASS|FAIL)" | sed 's/^/  /' || true; \
	  listed=$$(grep -v '^#' $(RX_UNIT_KNOWN) | awk -F'|' -v test=tb_$$test '$$1 == test {print $$2}'); \
	  if grep -q "^tb_$$test: PASS" $$log; then \
	    echo "unit-rx: tb_$$test passes"; \
	    [ -z "$$listed" ] || echo "unit-rx: tb_$$test passes with listed failures, remove their lines"; \
	    continue; \
	  fi; \
	  if ! grep -q "^tb_$$test: FAIL with" $$log; then \
	    echo "unit-rx: FAIL, tb_$$test gave no result, see $$log"; status=1; continue; \
	  fi; \
	  checks=$$(sed -n "s/^tb_$$test: check \(.*\) failed [0-9]* times$$/\1/p" $$log | sort -u); \
	  unlisted=$$(echo "$$checks" | grep -vxF -f <(echo "$$listed"; echo "-") || true); \
	  if [ -z "$$checks" ] || [ -n "$$unlisted" ]; then \
	    echo "unit-rx: FAIL, tb_$$test fails $$(echo $$unlisted | tr ' ' ','), see $$log"; \
	    grep -m 5 "ERROR" $$log | sed 's/^/  /'; status=1; \
	  else \
	    echo "unit-rx: tb_$$test fails only its listed checks: $$(echo $$checks | tr ' ' ',')"; \
	  fi; \
	done; \
	[ $$status -eq 0 ] || { echo "unit-rx: FAIL"; exit 1; }; \
	echo "unit-rx: every run passes or fails only as listed"

# Each plant must fail its check more often than the plain run does.
plant-rx: $(RX_UNIT_BINARIES)
	@rm -f $(RX_UNIT_BUILD)/*.plain.log; status=0; for plant in $(RX_UNIT_PLANTS); do \
	  test=$${plant%%:*}; rest=$${plant#*:}; number=$${rest%%:*}; check=$${rest#*:}; \
	  plain=$(RX_UNIT_BUILD)/$$test.plain.log; \
	  [ -s $$plain ] || timeout 300 $(RX_UNIT_BUILD)/$$test/Vtb_$$test > $$plain 2>&1 || true; \
	  log=$(RX_UNIT_BUILD)/$$test.plant$$number.log; \
	  timeout 300 $(RX_UNIT_BUILD)/$$test/Vtb_$$test +plant=$$number > $$log 2>&1 || true; \
	  before=$$(sed -n "s/^tb_$$test: check $$check failed \([0-9]*\) times$$/\1/p" $$plain); \
	  after=$$(sed -n "s/^tb_$$test: check $$check failed \([0-9]*\) times$$/\1/p" $$log); \
	  if grep -q "^tb_$$test: FAIL with" $$log && [ "$${after:-0}" -gt "$${before:-0}" ]; then \
	    echo "plant-rx: tb_$$test plant $$number caught by $$check: $$(grep -m1 "ERROR.*$$check" $$log | sed 's/.*: ERROR at [^:]*: //')"; \
	  else \
	    echo "plant-rx: tb_$$test plant $$number NOT caught by $$check, see $$log"; status=1; \
	  fi; \
	done; \
	rm -f $(RX_UNIT_BUILD)/*.plain.log; \
	[ $$status -eq 0 ] || { echo "plant-rx: FAIL"; exit 1; }; \
	echo "plant-rx: every planted fault caught"
