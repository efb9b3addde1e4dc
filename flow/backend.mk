# rawc back end
# Included by the Makefile after tools/tools.mk, with its PNR_DIR, MODES and
# STAMP.

BACK_DIR := build/pnr_back
BACK_COMMON := tools/layout_hooks.tcl flow/settings.tcl flow/procs.tcl flow/scenes.tcl $(MODES:%=constraints/%.sdc)
FINAL := $(BACK_DIR)/final
ROUTED_PICTURE := doc/images/rawc_routed.png
SIGNOFF_THREADS := 8

.PHONY: cts route eco finish signoff grade-signoff clock-branches

# Content stamps of each back-end stage's inputs
$(BACK_DIR)/cts.sha: $(PNR_DIR)/place.sha FORCE
	@mkdir -p $(@D)
	@{ cat $<; sha256sum $(BACK_COMMON) flow/cts.tcl; } | $(STAMP) $@

$(BACK_DIR)/route.sha: $(BACK_DIR)/cts.sha FORCE
	@{ cat $<; sha256sum flow/route.tcl; } | $(STAMP) $@

$(BACK_DIR)/eco.sha: $(BACK_DIR)/route.sha FORCE
	@{ cat $<; sha256sum flow/eco.tcl signoff/rawc-balance.toml signoff/rawc.limits.toml signoff/rawc.common.toml; } | $(STAMP) $@

$(BACK_DIR)/finish.sha: $(BACK_DIR)/eco.sha FORCE
	@{ cat $<; sha256sum flow/finish.tcl flow/gds_merge.py; } | $(STAMP) $@

# Run one back-end stage script and check its log
define back_stage
	@start=$$(date +%s); \
	ROUTE_SPEF=$(BACK_DIR)/route_rc/parasitics/slow_1p08V_125C.spef $(PNR_RUN) flow/$(1).tcl > $(BACK_DIR)/$(1).log 2>&1 || { tail -20 $(BACK_DIR)/$(1).log; exit 1; }; \
	echo "layout: $(1) $$(( $$(date +%s) - start )) s"
	@$(PNR_LOG_CHECK) $(BACK_DIR)/$(1).log
endef

# Clock trees, with the early macro clock, and their repair
cts: $(BACK_DIR)/7_cts.odb

$(BACK_DIR)/7_cts.odb: $(BACK_DIR)/cts.sha $(PLACED).odb
	$(call back_stage,cts)
	@grep -E '^(cts_repaired|port window|clock tree)' $(BACK_DIR)/cts.log

# Global route, antennas, fill and detailed route
route: $(BACK_DIR)/9_route.odb

$(BACK_DIR)/9_route.odb: $(BACK_DIR)/route.sha $(BACK_DIR)/7_cts.odb
	$(call back_stage,route)
	@grep -E '^(routing|route )' $(BACK_DIR)/route.log

# Repairs on the routed database
eco: $(BACK_DIR)/10_eco.odb

$(BACK_DIR)/10_eco.odb: $(BACK_DIR)/eco.sha $(BACK_DIR)/9_route.odb
	@start=$$(date +%s); \
	signoff run signoff/rawc-balance.toml --only parasitics --out $(BACK_DIR)/route_rc -j 4 > $(BACK_DIR)/route_rc.log 2>&1 \
		|| { tail -5 $(BACK_DIR)/route_rc.log; exit 1; }; \
	echo "layout: sign-off extraction of the routed design $$(( $$(date +%s) - start )) s"
	$(call back_stage,eco)
	@grep -E '^eco' $(BACK_DIR)/eco.log

# Final views, the GDS merged from the kit's cells and macros, and the picture
finish: $(FINAL).gds

$(FINAL).gds: $(BACK_DIR)/finish.sha $(BACK_DIR)/10_eco.odb
	$(call back_stage,finish)
	@grep -E '^(finish|final )' $(BACK_DIR)/finish.log
	@start=$$(date +%s); \
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds_merge.py -rd def_file=$(FINAL).def \
		-rd gds_file=$(FINAL).gds -rd png_file=$(ROUTED_PICTURE) > $(BACK_DIR)/gds_merge.log 2>&1 \
		|| { tail -20 $(BACK_DIR)/gds_merge.log; exit 1; }; \
	echo "layout: gds merge $$(( $$(date +%s) - start )) s"

# Whole sign-off of the final layout at each speed grade, with the kit's extra
# DRC rules beside it: the grade's views, its configuration, its checks at its
# clock pair and its clock branches, then the checks of the layout itself, and
# the same for each released ECO on this layout
# The extra rules run on one core a deck part for most of an hour, so they
# start first and are waited for at the end.
DRC_EXTRA_DIR := build/drc_extra
SIGNOFF_GRADES := 120 144
# The sign-off run of each grade, where its checks find its reports
grade_signoff_dir = $(BACK_DIR)/signoff$(if $(filter 144,$(1)),-144)
# Each released ECO on this layout as NAME:LAYOUT. Releases 1.3.1 and 1.3.2
# are signed off from their own release commits.
ECO_RELEASES :=

signoff: $(FINAL).gds
	@start=$$(date +%s); \
	status=0; \
	signoff run signoff/rawc-extra.toml --only drc --out $(DRC_EXTRA_DIR) -j 4 > $(DRC_EXTRA_DIR).log 2>&1 & extra=$$!; \
	for grade in $(SIGNOFF_GRADES); do \
		$(MAKE) --no-print-directory grade-signoff GRADE=$$grade SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' || status=1; \
	done; \
	$(MAKE) --no-print-directory layout-checks || status=1; \
	for change in $(ECO_RELEASES); do \
		$(MAKE) --no-print-directory eco-signoff ECO=$${change%%:*} ECO_LAYOUT=$${change##*:} SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' \
			|| status=1; \
	done; \
	wait $$extra || status=1; \
	tail -8 $(DRC_EXTRA_DIR).log; \
	echo "extra DRC rules: $$(( $$(date +%s) - start )) s since the sign-off began"; \
	exit $$status

# One grade's views, sign-off, checks and clock branches
# Sign-off runs the faults' own make commands, which must not inherit this
# make's GRADE, from its flags or from the environment that make gives its
# command-line variables.
grade-signoff: $(FINAL).gds
	@$(MAKE) --no-print-directory handoff GRADE=$(GRADE)
	@start=$$(date +%s); \
	status=0; \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u GRADE -u SIGNOFF_FLAGS \
		signoff run $(GRADE_CONFIG) --out $(call grade_signoff_dir,$(GRADE)) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
		> $(call grade_signoff_dir,$(GRADE)).log 2>&1 || status=$$?; \
	tail -40 $(call grade_signoff_dir,$(GRADE)).log; \
	echo "sign-off of the $(GRADE) MHz grade: $$(( $$(date +%s) - start )) s"; \
	$(MAKE) --no-print-directory grade-checks GRADE=$(GRADE) GRADE_SIGNOFF=$(call grade_signoff_dir,$(GRADE)) || status=1; \
	$(MAKE) --no-print-directory clock-branches GRADE=$(GRADE) || status=1; \
	exit $$status

# Clock arrival of the registers by gate branch, at slow with sign-off's
# parasitics, for tracing the clock skew
clock-branches:
	@PIX_PERIOD_NS=$(GRADE_PIX_PERIOD_NS) LINK_PERIOD_NS=$(GRADE_LINK_PERIOD_NS) BRANCH_DB=$(FINAL).odb \
		BRANCH_SPEF=$(call grade_signoff_dir,$(GRADE))/parasitics/slow_1p08V_125C.spef \
		BRANCH_OUT=$(BACK_DIR)/reports/clock_branches_g$(GRADE).txt $(PNR_RUN) flow/clock_branches.tcl \
		> $(BACK_DIR)/clock_branches_g$(GRADE).log 2>&1 || { tail -20 $(BACK_DIR)/clock_branches_g$(GRADE).log; exit 1; }
	@grep '^clock branches' $(BACK_DIR)/clock_branches_g$(GRADE).log
