# Murphi protocol models

MURPHI_BUILD := $(BUILD)/murphi
MURPHI_CHECK := model/murphi/check.sh

# A run is a model name followed by its settings, joined by '+'. A bare setting
# turns a protocol switch off, so that run must find an error.
MURPHI_RUNS := history_crossing history_crossing_reset_command lane_pipeline \
  lane_pipeline+LINK_DROPS=2+NOT_READY_DROPS=0 \
  lane_jump lane_jump+MAX_FILL=1 lane_jump+SLOTS=3 lane_jump+BINS=1+SLOTS=1+ROTATIONS=4 \
  resend_table resend_table+PORT_RESETS=2 resend_table+SOURCES=4+ENTRIES=3+COMMANDS=5+RESENDS=1

MURPHI_PLANTS := history_crossing+SAME_ADDRESS_HOLD history_crossing+CLEAR_CORE_SIDE history_crossing+MARK_FROM_STAGE \
  history_crossing_reset_command+SAME_ADDRESS_HOLD history_crossing_reset_command+CLEAR_CORE_SIDE \
  history_crossing_reset_command+MARK_FROM_STAGE \
  history_crossing_reset_command+CLOSE_AT_COMMAND history_crossing_reset_command+HOLD_DRAINS \
  lane_pipeline+EPOCH_RELEASE lane_pipeline+RELEASE_AFTER_JOIN \
  lane_pipeline+LINK_DROPS=2+NOT_READY_DROPS=0+LOST_ADVANCES_EPOCH \
  lane_pipeline+HALO_EPOCH_CHECK lane_pipeline+FILL_WAITS \
  lane_pipeline+CONTROL_TOKENS_WAIT lane_pipeline+REPORT_AT_COMPLETION lane_pipeline+OWN_WRITE_WAITS \
  lane_pipeline+CLOSE_HOLDS_TAKE lane_pipeline+GAP_OPEN_ROTATION_ONLY \
  lane_jump+JUMP_DRAINS lane_jump+SKIP_REPORT \
  lane_jump+BINS=1+SLOTS=1+ROTATIONS=4+JUMP_DRAINS lane_jump+BINS=1+SLOTS=1+ROTATIONS=4+SKIP_REPORT \
  resend_table+KEEP_AT_LAST_WORD resend_table+RESEND_KEEPS_AGE resend_table+TABLE_OUTLIVES_CORE_RESET \
  resend_table+KEEP_BEFORE_RESET_WRITE resend_table+BOARD_RESET_CLEARS resend_table+VALID_FOR_RESEND

.PHONY: model model-plant
model:
	@set -e; for run in $(MURPHI_RUNS); do \
	  $(MURPHI_CHECK) model/murphi/$${run%%+*}.m $(MURPHI_BUILD) $$(echo $$run | tr + ' ' | cut -s -d' ' -f2-); \
	done
	@echo "model: every run passes"

model-plant:
	@set -e; for run in $(MURPHI_PLANTS); do \
	  status=0; \
	  $(MURPHI_CHECK) model/murphi/$${run%%+*}.m $(MURPHI_BUILD) $$(echo $$run | tr + ' ' | cut -s -d' ' -f2-) \
	    || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "model-plant: $$run is not caught"; exit 1; fi; \
	done
	@echo "model-plant: every planted bug is caught"
