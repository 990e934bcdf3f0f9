# CI image and planted faults

CI_PNR_DIR := $(BUILD)/pnr/ci

.PHONY: pack-ci mutants

# Route and pack the CI image with the release options on seed 1. Placed
# for wire length alone (--no-tmdriv), the image of dc9facf left a core
# reset net into the SRAM domain's reset synchronizers at 7.82 ns against
# the crossing bound of 7.50 ns, since nothing then pulls the ends of a
# crossing together; the timing-driven route of the same netlist took about
# 10 minutes and passed the crossing check at 5.19 ns. Its timing is
# printed for the record and judged only by the release runs (make
# pnr-seeds), which take no allow-fail option. The crossing check is judged
# here too. A route that runs past two hours fails.
$(CI_PNR_DIR)/inputs.sha256: $(SYNTH_DIR)/pg_top.json FORCE
	@scripts/stamp.sh $@ "ci router $(ROUTER) $(FLOW_TOOLS)" $(SYNTH_DIR)/pg_top.json fpga/pg_top.lpf $(EBR_PLAN) $(RX_REGION) mk/ci.mk

$(CI_PNR_DIR)/pg_top.bit: $(CI_PNR_DIR)/inputs.sha256
	@echo "pack-ci: nextpnr-ecp5 --placer static --router $(ROUTER) --seed 1 --timing-allow-fail --pre-pack $(EBR_PLAN) --pre-pack $(RX_REGION)"
	@rm -f $@ $(CI_PNR_DIR)/report.json
	@timeout 7200 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf fpga/pg_top.lpf --placer static \
	  --router $(ROUTER) --seed 1 --timing-allow-fail --pre-pack $(EBR_PLAN) --pre-pack $(RX_REGION) --json $(SYNTH_DIR)/pg_top.json \
	  --textcfg $(CI_PNR_DIR)/pg_top.config \
	  --write $(CI_PNR_DIR)/routed.json --report $(CI_PNR_DIR)/report.json \
	  > $(CI_PNR_DIR)/nextpnr.log 2>&1 || { status=$$?; tail -n 20 $(CI_PNR_DIR)/nextpnr.log; \
	  if [ $$status -eq 124 ]; then echo "pack-ci: nextpnr timed out after two hours"; \
	  else echo "pack-ci: nextpnr failed (exit $$status), see $(CI_PNR_DIR)/nextpnr.log"; fi; exit 1; }
	@$(PYTHON) scripts/timing_report.py $(CI_PNR_DIR)/report.json $(CI_PNR_DIR)/nextpnr.log \
	  $(addprefix --target ,$(TIMING_TARGETS)) || echo "pack-ci: the CI image's timing above is judged only by the release routes"
	@$(PYTHON) scripts/crossing_check.py $(CI_PNR_DIR)/report.json
	@ecppack --compress $(CI_PNR_DIR)/pg_top.config $@.tmp || { echo "pack-ci: ecppack failed"; exit 1; }
	@mv $@.tmp $@
	@echo "pack-ci: $@, $$(stat -c %s $@) bytes"

pack-ci: $(CI_PNR_DIR)/pg_top.bit

# Check the runner on shifted copies, then plant every fault of the table in
# a copy and require its check to fail, except on a row listed as a miss
.PHONY: unit-mutants

unit-mutants:
	@$(PYTHON) tests/unit/mutants/test_mutants.py

mutants: unit-mutants
	@$(PYTHON) scripts/mutants.py run --work $(BUILD)/mutants --jobs 2

# CI checks beside the CI image: lint, unit and model tests, the top-level
# testbench and the planted faults
checks: lint model-test unit-lane mutants

# Every full-size result from committed files, outside CI. The netlist is
# made first, then three groups of steps run side by side, each step in
# order within its group, since the routes, the test list, the full-length
# runs and the long four-state run each take one to four cores for up to an
# hour. Every step runs even when another fails, so one release run leaves
# every figure, with each step's log and time in $(BUILD)/release, and the
# target fails at the end if any step did. The coverage step runs the whole
# test list and fails on any failed test, so the list is not run twice.
RELEASE_GROUPS := "pnr-seeds pack netlist-smoke" "coverage tb-full" \
  "model rates-full rates-lane fpga-check utilization ooc xcheck-top xcheck-top-long"
RELEASE_DIR = $(BUILD)/release

release:
	@scripts/tools.sh check || { echo "release: FAIL, a tool is missing"; exit 1; }
	@mkdir -p $(RELEASE_DIR); rm -f $(RELEASE_DIR)/*.status $(RELEASE_DIR)/summary.txt
	@run() { step=$$1; start=$$(date +%s); echo "release: make $$step"; \
	  $(MAKE) --no-print-directory $$step > $(RELEASE_DIR)/$$step.log 2>&1; status=$$?; \
	  echo "$$status $$(( $$(date +%s) - start ))" > $(RELEASE_DIR)/$$step.status; \
	  echo "release: make $$step exited $$status after $$(( $$(date +%s) - start )) s"; }; \
	run synth; \
	for group in $(RELEASE_GROUPS); do \
	  ( for step in $$group; do run $$step; done ) & \
	done; wait; \
	failed=""; \
	for step in synth $(foreach group,$(RELEASE_GROUPS),$(subst ",,$(group))); do \
	  [ -f $(RELEASE_DIR)/$$step.status ] || { failed="$$failed $$step"; continue; }; \
	  read status seconds < $(RELEASE_DIR)/$$step.status; \
	  echo "release: $$step exit $$status, $$seconds s" | tee -a $(RELEASE_DIR)/summary.txt; \
	  [ "$$status" = 0 ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "release: FAIL in$$failed"; exit 1; fi; \
	echo "release: PASS"
