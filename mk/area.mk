# Units synthesized alone, for growth against a base

.PHONY: area-alone
area-alone:
	@scripts/unit_alone.sh lane2 pg_lane -G LANE=2 -- $(LANE_SOURCES)
	@scripts/unit_alone.sh packer pg_packer_ooc -- $(PACKER_SOURCES) tests/unit/packer/pg_packer_ooc.sv

# Per-unit utilization without cross-unit naming: synthesize the image with
# its hierarchy kept, so that ABC maps each module on its own, and flatten
# only afterwards, which names every cell by its instance path.
HIER_DIR := $(BUILD)/synth-hier

$(HIER_DIR)/pg_top.json: $(BUILD)/synth/inputs.sha256
	@mkdir -p $(HIER_DIR)
	@echo "utilization-hier: yosys synth_ecp5 -nowidelut -noflatten, then flatten"
	@rm -f $@
	@yosys -q -l $(HIER_DIR)/yosys.log \
	  -p "read_verilog -lib +/ecp5/cells_sim.v" \
	  -p "read_slang $(SYNTH_DEFINES) --top pg_top $(ECP5_CELLS) $(DESIGN_SOURCES)" \
	  -p "techmap -map +/techmap.v t:\$$lt t:\$$le t:\$$gt t:\$$ge" \
	  -p "synth_ecp5 -nowidelut -noflatten -top pg_top" \
	  -p "flatten" -p "opt_clean" -p "write_json $@.tmp" \
	  || { echo "utilization-hier: yosys failed, see $(HIER_DIR)/yosys.log"; exit 1; }
	@mv $@.tmp $@

.PHONY: utilization-hier
utilization-hier: $(HIER_DIR)/pg_top.json
	@$(PYTHON) scripts/unit_utilization.py $<
