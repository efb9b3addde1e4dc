# rawc hand-off views
# Included by the Makefile beside flow/backend.mk, with its FINAL, MODES and
# PNR_RUN. An ECO's views come from the same rules with its own settings.

# Each speed grade has views of its own from the one layout (Architecture,
# Speed grades). The 120 MHz grade's keep their names, and the 144 MHz
# grade's stand in folders of their own.
ifeq ($(GRADE),144)
HANDOFF_DIR := build/handoff-144
HANDOFF_VIEWS := views/grade-144
IR_PICTURE := doc/images/rawc_ir_drop_144.png
else
HANDOFF_DIR := build/handoff
HANDOFF_VIEWS := views
IR_PICTURE := doc/images/rawc_ir_drop.png
endif
HANDOFF_FINAL := $(FINAL)
HANDOFF_CONFIG := $(GRADE_CONFIG)
HANDOFF_LIMITS := $(GRADE_LIMITS)
HANDOFF_DESIGN := $(GRADE_DESIGN)
HANDOFF_FROZEN_LEF := views/release-1.0/rawc.lef
HANDOFF_SIGNOFF = $(HANDOFF_DIR)/signoff
HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow fast
HANDOFF_MODELS := $(HANDOFF_CORNERS) $(HANDOFF_CORNERS:%=shift_%)
HANDOFF_COMPARISONS := $(HANDOFF_MODELS) $(HANDOFF_CORNERS:%=bist_%)
# The abstract is the same for both grades, so only the 120 MHz grade commits
# it
COMMITTED_VIEWS := $(if $(filter 144,$(GRADE)),,rawc.lef) $(HANDOFF_MODELS:%=rawc_%.lib)
CHECK_VIEWS = python3 scripts/check_views --handoff $(HANDOFF_DIR) --def $(HANDOFF_FINAL).def --gds $(HANDOFF_FINAL).gds \
	--signoff $(HANDOFF_SIGNOFF) --limits $(HANDOFF_LIMITS) $(if $(HANDOFF_FROZEN_LEF),--frozen-lef $(HANDOFF_FROZEN_LEF))
# The sessions read the constraints at the grade's periods, not the build's
HANDOFF_ENV = PIX_PERIOD_NS=$(GRADE_PIX_PERIOD_NS) LINK_PERIOD_NS=$(GRADE_LINK_PERIOD_NS) \
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_FINAL).odb

.PHONY: handoff handoff-views check-views views compare-model

# Views of the block, whose abstract is held to release 1.0's size, pins and
# obstructions
handoff:
	@$(MAKE) --no-print-directory handoff-views

views: handoff
	@$(MAKE) --no-print-directory copy-views

check-views:
	$(CHECK_VIEWS)

# Keep the views that pattern rules make on the way
.SECONDARY: $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/rawc_%.spef) $(HANDOFF_MODELS:%=$(HANDOFF_DIR)/rawc_%.raw.lib) \
	$(HANDOFF_MODELS:%=$(HANDOFF_DIR)/rawc_%.lib)

# Every view, checked against the others and the final database
handoff-views: $(HANDOFF_DIR)/checked

$(HANDOFF_DIR)/checked: $(HANDOFF_DIR)/rawc.gds $(HANDOFF_DIR)/rawc.lef $(HANDOFF_DIR)/rawc_ir_map.csv \
		$(HANDOFF_COMPARISONS:%=$(HANDOFF_DIR)/compared_%) $(MODES:%=$(HANDOFF_DIR)/rawc_%.sdc) scripts/check_views
	@rm -f $@
	@$(CHECK_VIEWS)
	@touch $@

# Copy the abstract and the timing models for committing
copy-views: $(HANDOFF_DIR)/checked
	@mkdir -p $(HANDOFF_VIEWS)
	@for view in $(COMMITTED_VIEWS); do cp $(HANDOFF_DIR)/$$view $(HANDOFF_VIEWS)/$$view; done
	@echo "views: $(COMMITTED_VIEWS) copied to $(HANDOFF_VIEWS)/"

# Parasitics, power and IR drop of the final layout, from the sign-off checks
$(HANDOFF_SIGNOFF)/report.json: $(HANDOFF_FINAL).def $(HANDOFF_CONFIG) $(HANDOFF_LIMITS) signoff/rawc.common.toml $(HANDOFF_DESIGN)
	@mkdir -p $(HANDOFF_DIR)
	@start=$$(date +%s); \
	signoff run $(HANDOFF_CONFIG) --only parasitics,power,ir --out $(HANDOFF_SIGNOFF) -j $(HANDOFF_THREADS) \
		> $(HANDOFF_DIR)/signoff.log 2>&1 || { tail -20 $(HANDOFF_DIR)/signoff.log; exit 1; }; \
	echo "handoff: sign-off extraction, power and IR $$(( $$(date +%s) - start )) s"
	@grep -E '^(PASS|FAIL)' $(HANDOFF_DIR)/signoff.log

$(HANDOFF_DIR)/rawc_%.spef: $(HANDOFF_SIGNOFF)/report.json
	@corner=$$(ls $(HANDOFF_SIGNOFF)/parasitics/ | grep -E '^$*_.*\.spef$$'); \
	test -n "$$corner" || { echo "handoff: no $* SPEF in $(HANDOFF_SIGNOFF)/parasitics"; exit 1; }; \
	cp $(HANDOFF_SIGNOFF)/parasitics/$$corner $@; \
	echo "handoff: $@ from $$corner"

# GDS, as sign-off reads it
$(HANDOFF_DIR)/rawc.gds: $(HANDOFF_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

# Abstract, netlists and mode constraints from the final database
$(HANDOFF_DIR)/rawc.raw.lef: $(HANDOFF_FINAL).odb flow/handoff/views.tcl $(MODES:%=constraints/%.sdc)
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(HANDOFF_ENV) $(PNR_RUN) flow/handoff/views.tcl > $(HANDOFF_DIR)/views.log 2>&1 || { tail -20 $(HANDOFF_DIR)/views.log; exit 1; }; \
	echo "handoff: abstract, netlists and constraints $$(( $$(date +%s) - start )) s"
	@$(PNR_LOG_CHECK) $(HANDOFF_DIR)/views.log

$(HANDOFF_DIR)/rawc.lef: $(HANDOFF_DIR)/rawc.raw.lef flow/handoff/finish_views.py
	@python3 flow/handoff/finish_views.py lef $< $@

$(HANDOFF_DIR)/rawc_%.sdc: $(HANDOFF_DIR)/rawc.raw.lef flow/handoff/finish_views.py
	@python3 flow/handoff/finish_views.py sdc $* $(HANDOFF_DIR)/rawc_$*.raw.sdc $@

# Timing models, one session a mode and corner
# A model reads its mode's constraints without their drivers, whose slew
# would enter every arc.
$(HANDOFF_DIR)/model_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $< > $@

# Write one model: mode, corner, model name
define model_session
	@start=$$(date +%s); \
	MODEL_MODE=$(1) MODEL_CORNER=$(2) $(HANDOFF_ENV) $(PNR_RUN) flow/handoff/model.tcl > $(HANDOFF_DIR)/model_$(3).log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/model_$(3).log; exit 1; }; \
	echo "handoff: $(3) model $$(( $$(date +%s) - start )) s"
	@$(PNR_LOG_CHECK) $(HANDOFF_DIR)/model_$(3).log
endef
MODEL_SCRIPTS := $(HANDOFF_FINAL).odb flow/handoff/model.tcl flow/handoff/port_timing.tcl

# Functional models, which also time the block's ports in BIST mode
$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/rawc_%.raw.lib): $(HANDOFF_DIR)/rawc_%.raw.lib: $(HANDOFF_DIR)/rawc_%.spef \
		$(HANDOFF_DIR)/model_func.sdc $(HANDOFF_DIR)/rawc_func.sdc $(HANDOFF_DIR)/rawc_bist.sdc $(MODEL_SCRIPTS)
	$(call model_session,func,$*,$*)

# Shift models, with test_mode at 1 and scan_en free as in the shift constraints
$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/rawc_shift_%.raw.lib): $(HANDOFF_DIR)/rawc_shift_%.raw.lib: $(HANDOFF_DIR)/rawc_%.spef \
		$(HANDOFF_DIR)/model_shift.sdc $(HANDOFF_DIR)/rawc_shift.sdc $(MODEL_SCRIPTS)
	$(call model_session,shift,$*,shift_$*)

$(HANDOFF_DIR)/rawc_%.lib: $(HANDOFF_DIR)/rawc_%.raw.lib $(HANDOFF_DIR)/rawc.lef $(HANDOFF_SIGNOFF)/report.json \
		flow/handoff/finish_views.py
	@python3 flow/handoff/finish_views.py lib $* $< $@ --leakage $(HANDOFF_DIR)/rawc_$*.leakage \
		--lef $(HANDOFF_DIR)/rawc.lef --signoff $(HANDOFF_SIGNOFF)

# Time the ports around one model, and hold them to the block's own
# A comparison is named by its corner, with the mode in front where it is not
# the functional one. BIST has no model of its own, so its comparisons take
# the functional models.
comparison_mode = $(if $(findstring _,$(1)),$(firstword $(subst _, ,$(1))),func)
comparison_corner = $(lastword $(subst _, ,$(1)))
define compare_model
	@MODEL_MODE=$(call comparison_mode,$(1)) MODEL_CORNER=$(call comparison_corner,$(1)) $(HANDOFF_ENV) \
		$(PNR_RUN) flow/handoff/compare.tcl > $(HANDOFF_DIR)/compare_$(1).log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/compare_$(1).log; exit 1; }
	@$(PNR_LOG_CHECK) $(HANDOFF_DIR)/compare_$(1).log
	@python3 flow/handoff/compare_model.py $(HANDOFF_DIR) $(1) | tee $(HANDOFF_DIR)/compare_$(1).txt
endef
COMPARE_SCRIPTS := flow/handoff/compare.tcl flow/handoff/port_timing.tcl flow/handoff/compare_model.py

# Each model in place of the block in its own mode
$(HANDOFF_MODELS:%=$(HANDOFF_DIR)/compared_%): $(HANDOFF_DIR)/compared_%: $(HANDOFF_DIR)/rawc_%.lib $(COMPARE_SCRIPTS)
	@rm -f $@
	$(call compare_model,$*)
	@touch $@

# The functional models in place of the block in BIST mode
$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/compared_bist_%): $(HANDOFF_DIR)/compared_bist_%: $(HANDOFF_DIR)/rawc_%.lib \
		$(HANDOFF_DIR)/rawc_bist.sdc $(COMPARE_SCRIPTS)
	@rm -f $@
	$(call compare_model,bist_$*)
	@touch $@

# One comparison on the views as they stand, without remaking them
# (make compare-model COMPARISON=shift_slow)
compare-model:
	@test -n "$(COMPARISON)" || { echo "compare-model: give COMPARISON, such as shift_slow"; exit 1; }
	$(call compare_model,$(COMPARISON))

# Per-instance IR map at the virus power, and its picture
$(HANDOFF_DIR)/rawc_ir_map.csv: $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_FINAL).def flow/handoff/ir_map.py flow/handoff/ir_picture.py
	@python3 flow/handoff/ir_map.py --def $(HANDOFF_FINAL).def --signoff $(HANDOFF_SIGNOFF) --limits $(HANDOFF_LIMITS) --out $@
	@mkdir -p $(dir $(IR_PICTURE))
	@QT_QPA_PLATFORM=offscreen klayout -zz -r flow/handoff/ir_picture.py -rd def_file=$(HANDOFF_FINAL).def -rd map_file=$@ \
		-rd png_file=$(IR_PICTURE) > $(HANDOFF_DIR)/ir_picture.log 2>&1 || { tail -20 $(HANDOFF_DIR)/ir_picture.log; exit 1; }
	@tail -1 $(HANDOFF_DIR)/ir_picture.log
