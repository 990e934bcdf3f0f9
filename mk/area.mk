# Units synthesized alone, for growth against a base

.PHONY: area-alone
area-alone:
	@scripts/unit_alone.sh lane2 pg_lane -G LANE=2 -- $(LANE_SOURCES)
	@scripts/unit_alone.sh packer pg_packer_ooc -- $(PACKER_SOURCES) tests/unit/packer/pg_packer_ooc.sv

