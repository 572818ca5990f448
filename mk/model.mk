# Murphi models of the sequencer's line states, and the Python reference model

MODEL_BUILD := $(BUILD)/model
MURPHI := model/murphi
MURPHI_CHECK := $(MURPHI)/check.sh $(MODEL_BUILD)
PYTHON ?= python3

export MODEL_THREADS ?= 4
export MODEL_TIMEOUT ?= 300

.PHONY: model model_lines model_pipeline model_counterexamples refmodel

model: model_lines model_pipeline model_counterexamples

model_lines:
	$(MURPHI_CHECK) lines_two_layers $(MURPHI)/seq_lines.m pass
	$(MURPHI_CHECK) lines_one_layer $(MURPHI)/seq_lines.m pass LAYERS=1 LINES=3 PAIRS=3

model_pipeline:
	$(MURPHI_CHECK) pipeline $(MURPHI)/seq_pipeline.m pass

# each rule that the models made necessary, taken out again, must give its
# counterexample
model_counterexamples:
	$(MURPHI_CHECK) lines_no_stale_flush $(MURPHI)/seq_lines.m "another picture" STALE_FLUSH=false
	$(MURPHI_CHECK) lines_last_use_compare $(MURPHI)/seq_lines.m "flushed line in use" USE_PIN=false
	$(MURPHI_CHECK) lines_partner_keeps_reads $(MURPHI)/seq_lines.m "idle tracker entry" PARTNER_ABANDONS=false
	$(MURPHI_CHECK) lines_no_grant_ahead $(MURPHI)/seq_lines.m "deadlock" GRANT_AHEAD=false
	$(MURPHI_CHECK) pipeline_valid_on_arrival $(MURPHI)/seq_pipeline.m "before its last fill write" VALID_WHEN_WRITTEN=false
	$(MURPHI_CHECK) pipeline_release_wins $(MURPHI)/seq_pipeline.m "stay with their job" PIN_SET_WINS=false
	$(MURPHI_CHECK) pipeline_flush_wins $(MURPHI)/seq_pipeline.m "stay with their job" ALLOCATION_WINS=false

REFMODEL_LOG := $(MODEL_BUILD)/refmodel

# a check passes its bad input only by failing on it
define refmodel_fails
	cd model && if $(PYTHON) $(1) > $(abspath $(REFMODEL_LOG))/$(2).log 2>&1; then \
	  echo "$(1): FAIL, passed a bad input"; exit 1; \
	else \
	  echo "$(1): fails as it must ($$(grep -m1 -E 'FAIL' $(abspath $(REFMODEL_LOG))/$(2).log))"; \
	fi
endef

refmodel:
	mkdir -p $(REFMODEL_LOG)
	cd model && $(PYTHON) h265_check.py
	cd model && $(PYTHON) tile_check.py
	cd model && $(PYTHON) strip_schedule.py
	cd model && $(PYTHON) register_check.py
	$(call refmodel_fails,h265_check.py --tap-error,h265_tap_error)
	$(call refmodel_fails,tile_check.py --tap-error,tile_tap_error)
	$(call refmodel_fails,tile_check.py --swap-beats,tile_swap_beats)
	$(call refmodel_fails,strip_schedule.py --margin-in-strip --tiles 4,schedule_margin_in_strip)
	$(call refmodel_fails,register_check.py --model ../tests/cases/register_model_revision_blind.py,register_revision_blind)
