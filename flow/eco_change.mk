# rawc functional ECO on a frozen layout
# Included by the Makefile after flow/backend.mk, with its FINAL, BACK_DIR,
# SYNTH_DIR, SYNTH_RUN, PNR_RUN, PLATFORM and STAMP.
#
# Name the change and its start on make's command line:
#   make eco-layout ECO=NAME [ECO_START=BASE] [ECO_START_SYNTH=NETLIST]
# ECO names the folder eco/NAME of patches, which make applies in name order to
# a copy of the sources, and the sign-off configuration signoff/rawc-NAME.toml.
# ECO_START is the frozen database without its extension (BASE.odb, .def, .v
# and .gds), by default this checkout's final layout, and ECO_START_SYNTH the
# synthesized netlist that it was built from.

ECO ?=
ECO_START ?= $(FINAL)
ECO_START_SYNTH ?= $(SYNTH_DIR)/rawc.v
ECO_DIR := build/eco_$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
# The layout that the hand-off and sign-off targets take: that of the
# functional ECO stage, or with ECO_LAYOUT=metal that of the metal-only stage
# (flow/eco_metal.mk), each with its own configuration and release file
ECO_LAYOUT ?= functional
ECO_FUNCTIONAL_PNR := $(ECO_DIR)/pnr
ECO_FUNCTIONAL_FINAL := $(ECO_FUNCTIONAL_PNR)/final
ifeq ($(ECO_LAYOUT),metal)
ECO_PNR := $(ECO_DIR)/metal
ECO_CONFIG := signoff/rawc-$(subst _,-,$(ECO))-metal.toml
ECO_RELEASE_FILE := eco/$(ECO)/release.metal
else ifeq ($(ECO_LAYOUT),functional)
ECO_PNR := $(ECO_FUNCTIONAL_PNR)
ECO_CONFIG := signoff/rawc-$(subst _,-,$(ECO)).toml
ECO_RELEASE_FILE := eco/$(ECO)/release
else
$(error ECO_LAYOUT is functional or metal, not $(ECO_LAYOUT))
endif
ECO_FINAL := $(ECO_PNR)/final
ECO_PICTURE := doc/images/rawc_eco_$(ECO).png
ECO_SOURCES := rtl tb model tests/unit tests/faults design.json scripts/reset_xcheck doc
ECO_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

ECO_CHECKS = FINAL_DIR=$(ECO_PNR) XCHECK_RTL=$(ECO_SRC)/rtl XCHECK_NETLIST=$(ECO_DIR)/synth/rawc.v \
	XCHECK_SCRIPT=$(ECO_SRC)/scripts/reset_xcheck

ECO_TARGETS := eco-source eco-synth eco-layout eco-handoff eco-views eco-signoff eco-checks eco-frozen
ifneq ($(filter $(ECO_TARGETS),$(MAKECMDGOALS)),)
ifeq ($(ECO),)
$(error name the change: make $(filter $(ECO_TARGETS),$(MAKECMDGOALS)) ECO=NAME, with its patches in eco/NAME/)
endif
ifeq ($(ECO_PATCHES),)
$(error eco/$(ECO)/ holds no patch)
endif
endif

.PHONY: eco-source eco-synth eco-layout eco-handoff eco-views eco-signoff eco-checks eco-frozen

# Content stamps of the patched copy and of the ECO stage's inputs
$(ECO_DIR)/source.sha: FORCE
	@mkdir -p $(@D)
	@{ find $(ECO_SOURCES) -type f | sort | xargs sha256sum; sha256sum $(ECO_PATCHES) flow/eco_source.py; } | $(STAMP) $@

$(ECO_DIR)/synth.sha: $(ECO_DIR)/source.sha FORCE
	@{ cat $<; echo "$(TOOL_VERSIONS) $(SYNTH_THREADS)"; sha256sum tools/synth.tcl constraints/func.sdc; } | $(STAMP) $@

$(ECO_DIR)/layout.sha: $(ECO_DIR)/synth.sha FORCE
	@{ cat $(ECO_DIR)/synth.sha; sha256sum $(ECO_START).odb $(ECO_START).def $(ECO_START).v $(ECO_START_SYNTH); sha256sum flow/eco_cones.py flow/eco_change.tcl tools/eco_hooks.tcl $(BACK_COMMON) flow/gds_merge.py flow/eco_picture.py; } | $(STAMP) $@

# The patched copy: sources, patches and the bench cases of the changed model
eco-source: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(ECO_DIR)/source.sha
	@python3 flow/eco_source.py --sources $(ECO_SOURCES) --patches $(ECO_PATCHES) --out $(ECO_SRC) --design $@

# Synthesis of the patched copy with the frozen design's script
eco-synth: $(ECO_DIR)/synth/rawc.v

$(ECO_DIR)/synth/rawc.v: $(ECO_DIR)/synth.sha $(ECO_DIR)/design.json
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(SYNTH_RUN) $(ECO_DIR)/synth default $(SYNTH_THREADS) constraints/func.sdc \
		$$(python3 -c "import json; print(' '.join(json.load(open('$(ECO_DIR)/design.json'))['files']))") \
		> $(ECO_DIR)/synth/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }; \
	echo "eco synthesis: $$(( $$(date +%s) - start )) s"
	@grep -E '^(cells|registers|area) ' $(ECO_DIR)/synth/synth.log

# The ECO stage on the frozen final database
eco-layout: $(ECO_FUNCTIONAL_FINAL).gds

$(ECO_FUNCTIONAL_FINAL).gds: ECO_PNR := $(ECO_FUNCTIONAL_PNR)
$(ECO_FUNCTIONAL_FINAL).gds: ECO_FINAL := $(ECO_FUNCTIONAL_FINAL)
$(ECO_FUNCTIONAL_FINAL).gds: $(ECO_DIR)/layout.sha $(ECO_DIR)/synth/rawc.v $(ECO_START).gds
	@mkdir -p $(ECO_PNR)
	@python3 flow/eco_cones.py --old $(ECO_START_SYNTH) --new $(ECO_DIR)/synth/rawc.v --layout $(ECO_START).v \
		$(addprefix --lib ,$(ECO_LIBS)) --prefix eco_$(ECO) --out $(ECO_DIR)/cones.tcl --report $(ECO_DIR)/cones.txt
	@start=$$(date +%s); \
	ECO_NAME=eco_$(ECO) ECO_DIR=$(ECO_PNR) ECO_START=$(ECO_START).odb ECO_CONES=$(ECO_DIR)/cones.tcl \
		$(PNR_RUN) flow/eco_change.tcl > $(ECO_PNR)/eco.log 2>&1 || { tail -20 $(ECO_PNR)/eco.log; exit 1; }; \
	echo "layout: eco $(ECO) $$(( $$(date +%s) - start )) s"
	@$(PNR_LOG_CHECK) $(ECO_PNR)/eco.log
	@grep -E '^eco: ' $(ECO_PNR)/eco.log
	@start=$$(date +%s); \
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds_merge.py -rd def_file=$(ECO_FINAL).def \
		-rd gds_file=$(ECO_FINAL).gds -rd png_file=$(ECO_PNR)/routed.png > $(ECO_PNR)/gds_merge.log 2>&1 \
		|| { tail -20 $(ECO_PNR)/gds_merge.log; exit 1; }; \
	echo "layout: eco gds merge $$(( $$(date +%s) - start )) s"
	@QT_QPA_PLATFORM=offscreen klayout -zz -r flow/eco_picture.py -rd start_def=$(ECO_START).def -rd def_file=$(ECO_FINAL).def \
		-rd gds_file=$(ECO_FINAL).gds -rd png_file=$(ECO_PICTURE) > $(ECO_PNR)/picture.log 2>&1 \
		|| { tail -20 $(ECO_PNR)/picture.log; exit 1; }
	@tail -1 $(ECO_PNR)/picture.log

# Hand-off views of the ECO's layout, held to release 1.0's abstract like
# those of the frozen release, and committed under views/release-RELEASE
# with the release named in eco/NAME/release
ECO_RELEASE = $(shell cat $(ECO_RELEASE_FILE) 2>/dev/null)
ECO_HANDOFF := $(if $(filter metal,$(ECO_LAYOUT)),$(ECO_PNR)/handoff,$(ECO_DIR)/handoff)
HANDOFF_ECO = HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_FINAL=$(ECO_FINAL) HANDOFF_CONFIG=$(ECO_CONFIG) \
	HANDOFF_DESIGN=$(ECO_DIR)/design.json HANDOFF_VIEWS=views/release-$(ECO_RELEASE) \
	HANDOFF_FROZEN_LEF=views/release-1.0/rawc.lef IR_PICTURE=$(ECO_HANDOFF)/rawc_ir_drop.png

eco-handoff: $(ECO_FINAL).gds
	@test -n "$(ECO_RELEASE)" || { echo "eco handoff: $(ECO_RELEASE_FILE) names no release"; exit 1; }
	@$(MAKE) --no-print-directory handoff-views $(HANDOFF_ECO)

eco-views: eco-handoff
	@$(MAKE) --no-print-directory copy-views $(HANDOFF_ECO)

# Whole sign-off of the ECO layout with the kit's extra DRC rules beside it,
# then the project's own checks and the power cases on it
ECO_DRC_EXTRA_DIR := $(if $(filter metal,$(ECO_LAYOUT)),$(ECO_PNR),$(ECO_DIR))/drc_extra
ECO_POWER = POWER_DB=$(ECO_FINAL).odb POWER_SPEF=$(ECO_PNR)/signoff/parasitics/typ_1p20V_25C.spef \
	POWER_OUT=$(if $(filter metal,$(ECO_LAYOUT)),$(ECO_PNR),$(ECO_DIR))/power POWER_SIGNOFF=$(ECO_PNR)/signoff/report.json

# A metal-only layout also passes the base-layer check against its start
eco-signoff: $(ECO_FINAL).gds eco-handoff $(if $(filter metal,$(ECO_LAYOUT)),$(ECO_PNR)/base_layers.txt)
	@start=$$(date +%s); \
	status=0; \
	signoff run $(ECO_CONFIG:.toml=-extra.toml) --only drc --out $(ECO_DRC_EXTRA_DIR) -j 4 > $(ECO_DRC_EXTRA_DIR).log 2>&1 & extra=$$!; \
	signoff run $(ECO_CONFIG) --out $(ECO_PNR)/signoff -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(ECO_PNR)/signoff.log 2>&1 || status=$$?; \
	tail -40 $(ECO_PNR)/signoff.log; \
	echo "eco sign-off: $$(( $$(date +%s) - start )) s"; \
	$(MAKE) --no-print-directory final-checks $(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory power-cases $(ECO_POWER) || status=1; \
	wait $$extra || status=1; \
	tail -8 $(ECO_DRC_EXTRA_DIR).log; \
	echo "eco extra DRC rules: $$(( $$(date +%s) - start )) s since the sign-off began"; \
	exit $$status

# The project's own checks on the ECO layout
eco-checks:
	$(MAKE) --no-print-directory final-checks $(ECO_CHECKS)

# The frozen table of the ECO's sign-off, written once from a run of the stage
# for committing
eco-frozen: $(ECO_FINAL).gds
	@python3 flow/eco_frozen.py --start $(ECO_START).def --removed $(ECO_PNR)/reports/eco_removed.txt \
		--cones $(ECO_DIR)/cones.tcl --out $(ECO_CONFIG:.toml=.frozen.toml)
