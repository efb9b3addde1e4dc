# rawc build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.NOTPARALLEL:

# The layout is built at the 144 MHz grade's functional periods and signed off
# at both grades (Architecture, Speed grades). The constraints read them.
export PIX_PERIOD_NS := 6.944
export LINK_PERIOD_NS := 6.667

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MODES := func shift bist
STAMP := scripts/stamp

SYNTH_DIR := build/synth
PNR_DIR := build/pnr
EQ_DIR := $(shell mkdir -p build && realpath build)/eq
REPORT_DIR := $(PNR_DIR)/reports

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
EQ_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

FLOOR_SCRIPTS := flow/settings.tcl flow/procs.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/power.tcl
PLACE_SCRIPTS := flow/settings.tcl flow/procs.tcl flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/detail_place.tcl
PLACED := $(PNR_DIR)/6_detail_place

.PHONY: all synth synth-trials floorplan place timing picture spare-picture equivalence early check-floorplan ci-flow ci clean FORCE

all: ci-flow

# Content stamps of each stage's inputs
$(SYNTH_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS) $(SYNTH_THREADS) $(PIX_PERIOD_NS) $(LINK_PERIOD_NS)"; sha256sum $(RTL) design.json tools/synth.tcl constraints/func.sdc; } | $(STAMP) $@

$(PNR_DIR)/floorplan.sha: $(SYNTH_DIR)/inputs.sha FORCE
	@mkdir -p $(@D)
	@{ cat $<; sha256sum $(FLOOR_SCRIPTS) constraints/func.sdc; } | $(STAMP) $@

$(PNR_DIR)/place.sha: $(PNR_DIR)/floorplan.sha FORCE
	@{ cat $<; sha256sum $(PLACE_SCRIPTS) constraints/func.sdc; } | $(STAMP) $@

$(REPORT_DIR)/timing.sha: $(PNR_DIR)/place.sha FORCE
	@mkdir -p $(@D)
	@{ cat $<; sha256sum flow/report_timing.tcl $(MODES:%=constraints/%.sdc); } | $(STAMP) $@

$(EQ_DIR)/inputs.sha: $(PNR_DIR)/place.sha FORCE
	@mkdir -p $(@D)
	@{ cat $<; sha256sum $(EQ_JOB_SCRIPT) tools/tools.mk; } | $(STAMP) $@

# Synthesis at the RTL's own GROUP_SIZE
synth: $(SYNTH_DIR)/rawc.v

$(SYNTH_DIR)/rawc.v: $(SYNTH_DIR)/inputs.sha
	@echo "synthesis: $(words $(RTL)) files"
	@start=$$(date +%s); \
	$(SYNTH_RUN) $(SYNTH_DIR) default $(SYNTH_THREADS) constraints/func.sdc $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "synthesis: $$(( $$(date +%s) - start )) s"
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(SYNTH_DIR)/synth.log

# Trial syntheses at each allowed GROUP_SIZE, for the run record
synth-trials:
	@for size in 2 4 8; do \
		mkdir -p $(SYNTH_DIR)/trial_g$$size; \
		$(SYNTH_RUN) $(SYNTH_DIR)/trial_g$$size $$size $(SYNTH_THREADS) constraints/func.sdc $(RTL) > $(SYNTH_DIR)/trial_g$$size/synth.log 2>&1; \
		echo "GROUP_SIZE $$size: $$(grep -E '^(cells|area) ' $(SYNTH_DIR)/trial_g$$size/synth.log | tr '\n' ' ')"; \
	done

# Floorplan, scan flop swap and power grid
floorplan: $(PNR_DIR)/3_power.odb

$(PNR_DIR)/3_power.odb: $(PNR_DIR)/floorplan.sha $(SYNTH_DIR)/rawc.v
	@mkdir -p $(REPORT_DIR)
	@for stage in floorplan scan_swap power; do \
		start=$$(date +%s); \
		$(PNR_RUN) flow/$$stage.tcl > $(PNR_DIR)/$$stage.log 2>&1 || { tail -5 $(PNR_DIR)/$$stage.log; exit 1; }; \
		echo "layout: $$stage $$(( $$(date +%s) - start )) s"; \
		$(PNR_LOG_CHECK) $(PNR_DIR)/$$stage.log; \
	done

# Global placement, scan stitching and detailed placement, then timing
place: $(PLACED).odb timing

$(PLACED).odb: $(PNR_DIR)/place.sha $(PNR_DIR)/3_power.odb
	@for stage in global_place detail_place; do \
		start=$$(date +%s); \
		$(PNR_RUN) flow/$$stage.tcl > $(PNR_DIR)/$$stage.log 2>&1 || { tail -5 $(PNR_DIR)/$$stage.log; exit 1; }; \
		echo "layout: $$stage $$(( $$(date +%s) - start )) s"; \
		$(PNR_LOG_CHECK) $(PNR_DIR)/$$stage.log; \
	done
	@grep '^scan' $(PNR_DIR)/global_place.log

timing: $(REPORT_DIR)/slack.txt

$(REPORT_DIR)/slack.txt: $(REPORT_DIR)/timing.sha $(PLACED).odb
	@for mode in $(MODES); do \
		start=$$(date +%s); \
		MODE=$$mode $(PNR_RUN) flow/report_timing.tcl > $(PNR_DIR)/timing_$$mode.log 2>&1 || { tail -25 $(PNR_DIR)/timing_$$mode.log; exit 1; }; \
		echo "layout: timing $$mode $$(( $$(date +%s) - start )) s"; \
		$(PNR_LOG_CHECK) $(PNR_DIR)/timing_$$mode.log; \
	done
	@cat $(MODES:%=$(REPORT_DIR)/slack_%.txt) | awk 'NR == 1 || !/^mode/' > $@
	@cat $@

# Equivalence of the placed netlist with the RTL, scan held off
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below.
equivalence: $(EQ_DIR)/passed

$(EQ_DIR)/passed: $(EQ_DIR)/inputs.sha $(PLACED).odb
	@rm -rf $(EQ_DIR)/in $(EQ_DIR)/passed
	@mkdir -p $(EQ_DIR)/in
	@$(EQ_REFERENCE) $(RTL) > $(EQ_DIR)/reference.log 2>&1
	@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@$(EQ_JOB) $(PLACED).v $(EQ_DIR) "$(EQ_LIBS)" "clk_pix clk_link" $(EQ_THREADS) $(EQ_WALL_S)
	@start=$$(date +%s); \
	cd $(EQ_DIR) && $(EQ_RUN) > run.log 2>&1 || { tail -5 run.log; echo "equivalence: FAILED"; exit 1; }; \
	echo "equivalence: passed in $$(( $$(date +%s) - start )) s"
	@touch $@

# Early sign-off of the placed design
early: $(PLACED).odb
	@for config in signoff/rawc-144.toml signoff/rawc.toml; do \
		start=$$(date +%s); \
		signoff run $$config --early $(PLACED).def || exit 1; \
		echo "early sign-off of $$config: $$(( $$(date +%s) - start )) s"; \
	done

# Floorplan and scan targets
check-floorplan: $(PLACED).odb
	python3 scripts/check_floorplan $(PLACED).def flow/settings.tcl

# Layout picture, in the open tools
picture: $(PLACED).odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1

# Placement picture with the spare groups framed
spare-picture: $(PLACED).odb
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/spare_picture.py -rd def_file=$(PLACED).def \
		-rd png_file=doc/images/rawc_spares.png > $(PNR_DIR)/spare_picture.log 2>&1

ci-flow: synth floorplan place equivalence early check-floorplan

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(EQ_DIR)

# Everything that continuous integration runs
ci:
	scripts/ci

include scripts/checks.mk
include flow/backend.mk
include flow/handoff.mk
include flow/eco_change.mk
include flow/eco_metal.mk
include flow/power_cases.mk
