# Front end: common cells, head receivers, bridge, registers

FRONT_BUILD := $(BUILD)/front

# Build the testbenches without #0 scheduling, so that a zero delay aborts the
# run. Verilator 5.046 with #0 scheduling does not update a continuous
# assignment from a write made after a #0.
VERILATOR_TB := verilator --binary --timing --no-sched-zero-delay -j 2 -Wall -Wno-fatal \
  -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-BLKSEQ

CDC_SOURCES := rtl/common/pg_sync.sv rtl/common/pg_reset_sync.sv rtl/common/pg_async_fifo.sv \
  tests/unit/cdc/tb_async_fifo.sv

# storage depths (LUT RAM and block RAM, 6r with the output register), and
# write:read half periods in ps
CDC_DEPTHS := 2 3 4 6 6r
CDC_CLOCKS := 3570:5650 5650:3570

# Registered read: the SRAM wrapper's 50 and 133.33 MHz both ways, two
# unrelated clocks, a writer and a reader 4.5 times faster than the other
# side, and a writer three times faster. A run that fails only on errors
# listed for its clocks passes.
CDC_REGISTERED_SOURCES := rtl/common/pg_sync.sv rtl/common/pg_reset_sync.sv \
  rtl/common/pg_async_fifo.sv tests/unit/cdc/tb_registered_read.sv
CDC_REGISTERED_CLOCKS := 10000:3750 3750:10000 3570:5650 5650:3570 2000:9010 9010:2000 3000:9010
CDC_KNOWN_FAILURES := tests/unit/cdc/known_failures.txt

.PHONY: unit-cdc
unit-cdc:
	@mkdir -p $(FRONT_BUILD)/cdc
	@set -e; for depth in $(CDC_DEPTHS); do \
	  dir=$(FRONT_BUILD)/cdc/d$$depth; \
	  output=$$([ "$${depth%r}" = "$$depth" ] && echo 0 || echo 1); \
	  echo "unit-cdc: build for depth 2^$${depth%r}, output register $$output"; \
	  $(VERILATOR_TB) -GDEPTH_LOG2=$${depth%r} -GOUTPUT_REGISTER=$$output --top-module tb_async_fifo -Mdir $$dir \
	    $(CDC_SOURCES) > $$dir.build.log 2>&1 \
	    || { echo "unit-cdc: build failed, see $$dir.build.log"; exit 1; }; \
	  for clocks in $(CDC_CLOCKS); do \
	    set -- $$(echo $$clocks | tr : ' '); \
	    log=$$dir.w$$1.r$$2.log; \
	    $$dir/Vtb_async_fifo +seed=$$(echo $$depth | tr r 9)$$1 +write_half=$$1 +read_half=$$2 > $$log; \
	    grep -v "words written" $$log | grep "^tb_async_fifo"; \
	    grep -q "^tb_async_fifo: PASS" $$log || { echo "unit-cdc: FAIL, see $$log"; exit 1; }; \
	  done; \
	done
	@echo "unit-cdc: build the registered read"
	@$(VERILATOR_TB) --top-module tb_registered_read -Mdir $(FRONT_BUILD)/cdc/registered \
	  $(CDC_REGISTERED_SOURCES) > $(FRONT_BUILD)/cdc/registered.build.log 2>&1 \
	  || { echo "unit-cdc: build failed, see $(FRONT_BUILD)/cdc/registered.build.log"; exit 1; }
	@set -e; for clocks in $(CDC_REGISTERED_CLOCKS); do \
	  set -- $$(echo $$clocks | tr : ' '); \
	  log=$(FRONT_BUILD)/cdc/registered.w$$1.r$$2.log; \
	  echo "unit-cdc: registered read, write half period $$1 ps, read half period $$2 ps"; \
	  $(FRONT_BUILD)/cdc/registered/Vtb_registered_read +seed=$$1 +write_half=$$1 +read_half=$$2 \
	    > $$log 2>&1 || true; \
	  grep -E "^tb_registered_read: .*(written|shown|error:|resets [0-9])" $$log | grep -v ": round " || true; \
	  listed=$$(grep -v '^#' $(CDC_KNOWN_FAILURES) | awk -F'|' -v clocks=$$clocks '$$1 == clocks {print $$2}'); \
	  if grep -q "^tb_registered_read: PASS" $$log; then \
	    [ -z "$$listed" ] || echo "unit-cdc: listed failure at $$clocks now passes, remove its line"; \
	    continue; \
	  fi; \
	  grep -q "^tb_registered_read: FAIL, " $$log || { echo "unit-cdc: FAIL, no result in $$log"; exit 1; }; \
	  kinds=$$(sed -n 's/^tb_registered_read: .*: error: \(.*\), [0-9]* times$$/\1/p' $$log | sort -u); \
	  [ -n "$$kinds" ] || { echo "unit-cdc: FAIL, no error named in $$log"; exit 1; }; \
	  unlisted=$$(echo "$$kinds" | grep -vxF -f <(echo "$$listed") || true); \
	  [ -z "$$unlisted" ] || { echo "unit-cdc: FAIL, see $$log"; exit 1; }; \
	  echo "unit-cdc: listed failure at $$clocks: $$kinds"; \
	done
	@set -e; for depth in 5 6 9; do \
	  echo "unit-cdc: registered read at depth 2^$$depth, Verilator and read_slang"; \
	  verilator_log=$(FRONT_BUILD)/cdc/registered.verilator.d$$depth.log; \
	  slang_log=$(FRONT_BUILD)/cdc/registered.slang.d$$depth.log; \
	  verilator --lint-only -Wall -GWIDTH=164 -GDEPTH_LOG2=$$depth -GREGISTERED_READ=1 \
	    rtl/common/pg_sync.sv rtl/common/pg_reset_sync.sv rtl/common/pg_async_fifo.sv \
	    --top-module pg_async_fifo > $$verilator_log 2>&1 && verilator_status=0 || verilator_status=$$?; \
	  yosys -p "read_slang -G WIDTH=164 -G DEPTH_LOG2=$$depth -G REGISTERED_READ=1 --top pg_async_fifo \
	    rtl/common/pg_sync.sv rtl/common/pg_reset_sync.sv rtl/common/pg_async_fifo.sv" \
	    > $$slang_log 2>&1 && slang_status=0 || slang_status=$$?; \
	  if [ $$depth -lt 6 ]; then \
	    [ $$verilator_status -eq 0 ] && [ $$slang_status -eq 0 ] \
	      || { echo "unit-cdc: FAIL, depth 2^$$depth does not elaborate, see $$verilator_log and $$slang_log"; exit 1; }; \
	  else \
	    [ $$verilator_status -ne 0 ] && grep -q "USERERROR: rtl/common/pg_async_fifo.sv" $$verilator_log \
	      || { echo "unit-cdc: FAIL, Verilator does not stop at depth 2^$$depth, see $$verilator_log"; exit 1; }; \
	    [ $$slang_status -ne 0 ] && grep -q 'pg_async_fifo.sv:[0-9:]*: error: \$$error encountered' $$slang_log \
	      || { echo "unit-cdc: FAIL, read_slang does not stop at depth 2^$$depth, see $$slang_log"; exit 1; }; \
	  fi; \
	done
	@echo "unit-cdc: all cases pass"

COMMON_CELLS := pg_sync pg_sync_agreed pg_reset_sync pg_ram_1r1w pg_clock_gate pg_clock_divider pg_async_fifo pg_counter_answer
FRONT_RTL := rtl/common/pg_lint.vlt rtl/common/pg_pkg.sv rtl/common/pg_sync.sv \
  rtl/common/pg_reset_sync.sv rtl/common/pg_async_fifo.sv rtl/common/pg_ram_1r1w.sv \
  rtl/common/pg_counter_answer.sv rtl/common/pg_sync_agreed.sv rtl/head/pg_head_rx.sv rtl/bridge/pg_bridge.sv \
  rtl/regs/pg_regs.sv

.PHONY: lint-front
lint: lint-front
checks: lint-front unit-cdc unit-head unit-bridge unit-regs plant-front

lint-front:
	@set -e; for cell in $(COMMON_CELLS); do \
	  echo "lint-front: $$cell"; \
	  verilator --lint-only -Wall rtl/common/pg_sync.sv rtl/common/pg_reset_sync.sv \
	    $$( [ $$cell = pg_sync ] || [ $$cell = pg_reset_sync ] || echo rtl/common/$$cell.sv ) \
	    --top-module $$cell; \
	done
	@echo "lint-front: pg_async_fifo at 170 bits and 512 words"
	@verilator --lint-only -Wall -GWIDTH=170 -GDEPTH_LOG2=9 rtl/common/pg_sync.sv \
	  rtl/common/pg_reset_sync.sv rtl/common/pg_async_fifo.sv --top-module pg_async_fifo
	@set -e; for top in pg_head_rx pg_bridge pg_regs; do \
	  echo "lint-front: $$top"; \
	  verilator --lint-only -Wall $(FRONT_RTL) --top-module $$top; \
	done
	@echo "lint-front: clean"

HEAD_SOURCES := rtl/common/pg_lint.vlt rtl/common/pg_pkg.sv rtl/common/pg_sync.sv \
  rtl/common/pg_sync_agreed.sv rtl/common/pg_ram_1r1w.sv rtl/common/pg_counter_answer.sv rtl/head/pg_head_rx.sv \
  tests/unit/head/tb_head_rx.sv

# Runs as bins per rotation and seed, the full rotation outside CI. The run
# without arguments takes 8 bins and seed 1. Seeds 1, 106 and 214 damage the
# first SHOT after the ROTATION at which the receiver should rejoin after its
# head reset (by type, reserved bit and CRC), so it rejoins a rotation later.
HEAD_RUNS := default 8:8 8:106 8:214 100:100
HEAD_LONG_RUNS := 1800:1800

.PHONY: unit-head unit-head-long head-build
head-build:
	@mkdir -p $(FRONT_BUILD)/head
	@echo "unit-head: build"
	@$(VERILATOR_TB) --top-module tb_head_rx -Mdir $(FRONT_BUILD)/head/obj $(HEAD_SOURCES) \
	  > $(FRONT_BUILD)/head/build.log 2>&1 \
	  || { echo "unit-head: build failed, see $(FRONT_BUILD)/head/build.log"; exit 1; }

unit-head: head-build
	@set -e; for run in $(HEAD_RUNS); do \
	  if [ $$run = default ]; then \
	    echo "unit-head: no arguments"; args=""; \
	  else \
	    echo "unit-head: $${run%:*} bins per rotation, seed $${run#*:}"; \
	    args="+bins=$${run%:*} +seed=$${run#*:}"; \
	  fi; \
	  log=$(FRONT_BUILD)/head/$$(echo $$run | tr : _).log; \
	  $(FRONT_BUILD)/head/obj/Vtb_head_rx $$args > $$log; \
	  grep "^tb_head_rx" $$log; \
	  grep -q "^tb_head_rx: PASS" $$log || { echo "unit-head: FAIL, see $$log"; exit 1; }; \
	done

unit-head-long:
	@$(MAKE) --no-print-directory unit-head HEAD_RUNS="$(HEAD_LONG_RUNS)"

BRIDGE_SOURCES := rtl/common/pg_lint.vlt rtl/common/pg_pkg.sv rtl/common/pg_sync.sv \
  rtl/common/pg_reset_sync.sv rtl/common/pg_async_fifo.sv rtl/common/pg_ram_1r1w.sv \
  rtl/bridge/pg_bridge.sv tests/unit/bridge/tb_bridge.sv

BRIDGE_SEEDS := 1 2

.PHONY: unit-bridge
unit-bridge:
	@mkdir -p $(FRONT_BUILD)/bridge
	@echo "unit-bridge: build"
	@$(VERILATOR_TB) --top-module tb_bridge -Mdir $(FRONT_BUILD)/bridge/obj $(BRIDGE_SOURCES) \
	  > $(FRONT_BUILD)/bridge/build.log 2>&1 \
	  || { echo "unit-bridge: build failed, see $(FRONT_BUILD)/bridge/build.log"; exit 1; }
	@set -e; for seed in $(BRIDGE_SEEDS); do \
	  echo "unit-bridge: seed $$seed"; \
	  $(FRONT_BUILD)/bridge/obj/Vtb_bridge +seed=$$seed | tee $(FRONT_BUILD)/bridge/seed$$seed.log; \
	  grep -q "^tb_bridge: PASS" $(FRONT_BUILD)/bridge/seed$$seed.log || { echo "unit-bridge: FAIL"; exit 1; }; \
	done
	@echo "unit-bridge: all seeds pass"

# The memories start from random values, as an ASIC macro does.
REGS_RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+5

REGS_SOURCES := rtl/common/pg_lint.vlt rtl/common/pg_pkg.sv rtl/common/pg_ram_1r1w.sv rtl/regs/pg_regs.sv \
  tests/unit/regs/tb_regs.sv

.PHONY: unit-regs
unit-regs:
	@mkdir -p $(FRONT_BUILD)/regs
	@echo "unit-regs: build"
	@$(VERILATOR_TB) --x-initial unique --top-module tb_regs -Mdir $(FRONT_BUILD)/regs/obj $(REGS_SOURCES) \
	  > $(FRONT_BUILD)/regs/build.log 2>&1 \
	  || { echo "unit-regs: build failed, see $(FRONT_BUILD)/regs/build.log"; exit 1; }
	@$(FRONT_BUILD)/regs/obj/Vtb_regs $(REGS_RUN_FLAGS) | tee $(FRONT_BUILD)/regs/run.log
	@grep -q "^tb_regs: PASS" $(FRONT_BUILD)/regs/run.log || { echo "unit-regs: FAIL"; exit 1; }

# Planted faults, one per testbench: file, exact text, replacement, test.
# Each is built from a copy of the file and its test must fail.
PLANT_1 := rtl/common/pg_async_fifo.sv|assign both_rst_n = wr_rst_n & rd_rst_n;|assign both_rst_n = wr_rst_n;|cdc
PLANT_2 := rtl/head/pg_head_rx.sv|&& step <= 18'sd64;|&& step <= 18'sd63;|head
PLANT_3 := rtl/bridge/pg_bridge.sv|copy_watermark   <= stamp - 32'(PIPELINE);|copy_watermark   <= stamp - 32'(PIPELINE - 1);|bridge
PLANT_4 := rtl/regs/pg_regs.sv|QUEUE_FULL_SLOT = 10;|QUEUE_FULL_SLOT = 11;|regs
PLANT_5 := rtl/common/pg_async_fifo.sv|wr_gray_next != rd_gray_full|wr_gray != rd_gray_full|cdc
PLANT_6 := rtl/bridge/pg_bridge.sv|front_rotation[h] && forward[h] && !control_room[h]|front_rotation[h] && forward[h] && 1'b0|bridge
PLANT_7 := rtl/bridge/pg_bridge.sv|obs_token.spare[0] <= shot_refused != '0;|obs_token.spare[0] <= 1'b0;|bridge
PLANT_8 := rtl/regs/pg_regs.sv|assign ask_answered = ask_idle && ask_served[source_held] == counter_select;|assign ask_answered = ask_idle;|regs
PLANT_9 := rtl/regs/pg_regs.sv|.rd_en   (ask_given_up),|.rd_en   (1'b0),|regs
PLANT_10 := rtl/common/pg_counter_answer.sv|counter_served <= NONE;|counter_served <= '0;|head
PLANT_11 := rtl/regs/pg_regs.sv|assign ask_stale    = ask_idle && !ask_answered;|assign ask_stale    = 1'b0;|regs
PLANT_12 := rtl/regs/pg_regs.sv|reg_rdata <= give_up_stored ? counter_read : '0;|reg_rdata <= counter_read;|regs
PLANT_13 := rtl/regs/pg_regs.sv|answer_stored[counter_index] <= 1'b1;|answer_stored[counter_index] <= 1'b0;|regs
PLANT_14 := rtl/regs/pg_regs.sv|read_word = 32'({counter_empty, counter_given_up});|read_word = 32'({1'b0, counter_given_up});|regs
PLANT_15 := rtl/common/pg_counter_answer.sv|if (answer_now) counter_value <= fold_sum;|if (rst_n ? answer_now : 1'b1) counter_value <= rst_n ? fold_sum : '0;|head
PLANT_16 := rtl/common/pg_sync_agreed.sv|if (sampled == previous) q <= sampled;|q <= sampled;|head
PLANT_17 := rtl/head/pg_head_rx.sv|assign shot_fits     = fifo_free >= FIFO_FREE_WIDTH'(SHOT_FREE);|assign shot_fits     = fifo_free >= FIFO_FREE_WIDTH'(SHOT_FREE - 1);|head
PLANT_18 := rtl/head/pg_head_rx.sv|assign rotation_fits = fifo_free != '0;|assign rotation_fits = 1'b1;|head
PLANT_19 := rtl/head/pg_head_rx.sv|word_valid    <= !shedding;|word_valid    <= 1'b1;|head
PLANT_20 := rtl/head/pg_head_rx.sv|assign pair_fits     = fifo_free >= FIFO_FREE_WIDTH'(SHOT_FREE + 1);|assign pair_fits     = fifo_free >= FIFO_FREE_WIDTH'(SHOT_FREE);|head
PLANT_21 := rtl/head/pg_head_rx.sv|bridge_ready_sync && pair_fits)|bridge_ready_sync)|head
PLANT_22 := rtl/head/pg_head_rx.sv|count_step[GOOD] <= shot_fits;|count_step[GOOD] <= 1'b1;|head
PLANT_23 := rtl/head/pg_head_rx.sv|window_bad_valid <= check_valid;|window_bad_valid <= check_valid && !shedding;|head
PLANT_24 := rtl/bridge/pg_bridge.sv|else if (!write_ready) free_report <= '0;|else if (1'b0) free_report <= '0;|bridge
PLANT_25 := rtl/bridge/pg_bridge.sv|else if (free >= (FIFO_DEPTH_LOG2 + 1)'((1 << FIFO_FREE_WIDTH) - 1)) free_report <= '1;|else if (1'b0) free_report <= '1;|bridge
PLANT_26 := rtl/bridge/pg_bridge.sv|(1 << FIFO_DEPTH_LOG2) - write_count;|(1 << FIFO_DEPTH_LOG2) - write_count + 1'b1;|bridge

PLANT_TESTS_cdc := $(CDC_SOURCES)
PLANT_TOP_cdc := tb_async_fifo
PLANT_TESTS_head := $(HEAD_SOURCES)
PLANT_TOP_head := tb_head_rx
PLANT_TESTS_bridge := $(BRIDGE_SOURCES)
PLANT_TOP_bridge := tb_bridge
PLANT_TESTS_regs := $(REGS_SOURCES)
PLANT_TOP_regs := tb_regs

# Run the head test as one of the runs of unit-head, and the register test
# as unit-regs does.
PLANT_ARGS_head := +bins=8 +seed=8
PLANT_ARGS_regs := $(REGS_RUN_FLAGS)

PLANTS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26

.PHONY: plant-front plant-one
plant-front:
	@set -e; for plant in $(PLANTS); do $(MAKE) --no-print-directory plant-one PLANT=$$plant; done
	@echo "plant-front: every planted fault caught"

plant-one:
	@set -e; plant="$(PLANT_$(PLANT))"; \
	[ -n "$$plant" ] || { echo "plant-front: no fault $(PLANT)"; exit 1; }; \
	file=$$(echo "$$plant" | cut -d'|' -f1); from=$$(echo "$$plant" | cut -d'|' -f2); \
	to=$$(echo "$$plant" | cut -d'|' -f3); test=$$(echo "$$plant" | cut -d'|' -f4); \
	dir=$(FRONT_BUILD)/plant/$(PLANT); mkdir -p $$dir; \
	python3 -c 'import sys; s = open(sys.argv[1]).read(); n = s.count(sys.argv[2]); \
	  sys.exit("plant-front: text to replace found %d times" % n) if n != 1 else \
	  open(sys.argv[3], "w").write(s.replace(sys.argv[2], sys.argv[4]))' \
	  "$$file" "$$from" "$$dir/$$(basename $$file)" "$$to"; \
	args=""; flags=""; \
	case $$test in \
	  cdc) sources="$(PLANT_TESTS_cdc)"; top=$(PLANT_TOP_cdc) ;; \
	  head) sources="$(PLANT_TESTS_head)"; top=$(PLANT_TOP_head); args="$(PLANT_ARGS_head)" ;; \
	  bridge) sources="$(PLANT_TESTS_bridge)"; top=$(PLANT_TOP_bridge) ;; \
	  regs) sources="$(PLANT_TESTS_regs)"; top=$(PLANT_TOP_regs); args="$(PLANT_ARGS_regs)"; \
	    flags="--x-initial unique" ;; \
	esac; \
	sources=$$(echo $$sources | sed "s#$$file#$$dir/$$(basename $$file)#"); \
	echo "plant-front: fault $(PLANT) in $$file, $$test test"; \
	$(VERILATOR_TB) $$flags --top-module $$top -Mdir $$dir/obj $$sources > $$dir/build.log 2>&1 \
	  || { echo "plant-front: build failed, see $$dir/build.log"; exit 1; }; \
	$$dir/obj/V$$top $$args > $$dir/run.log 2>&1 || true; \
	if grep -q "^$$top: FAIL" $$dir/run.log; then \
	  echo "plant-front: fault $(PLANT) caught: $$(grep -m1 "FAIL at" $$dir/run.log | sed 's/.*ps: //')"; \
	else \
	  echo "plant-front: fault $(PLANT) NOT caught, see $$dir/run.log"; exit 1; \
	fi
