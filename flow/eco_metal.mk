# rawc metal-only ECO on a frozen layout with spare cells
# Included by the Makefile after flow/eco_change.mk, whose ECO, ECO_DIR,
# ECO_START, ECO_START_SYNTH, ECO_PATCHES and ECO_LIBS it shares.
#
#   make eco-metal ECO=NAME [ECO_START=BASE] [ECO_START_SYNTH=NETLIST]
#   make eco-metal-plan ECO=NAME        the spares and transitions, unrouted
#   make eco-metal-base ECO=NAME        the base-layer check alone
#   make eco-metal-equivalence ECO=NAME
#   make eco-metal-fault ECO=NAME       the base-layer check on one moved cell
# The change is the same folder eco/NAME/ of patches as for the functional
# ECO, and ECO_START must hold spare cells.

ECO_METAL_DIR := $(ECO_DIR)/metal
ECO_METAL_FINAL := $(ECO_METAL_DIR)/final
ECO_METAL_PICTURE := doc/images/rawc_eco_$(ECO)_metal.png
ECO_METAL_EQ := $(shell mkdir -p build && realpath build)/eco_$(ECO)/metal_eq
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
KIT_CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
BASE_CHECK_THREADS := 4
# An assignment file that seeds the choice of spares, if the change has one
ECO_SEED := $(wildcard eco/$(ECO)/spares.seed)
ECO_METAL_ENV = ECO_SPARES=$(ECO_METAL_DIR)/spares.tcl ECO_CHANGE=$(ECO_METAL_DIR)/spares.json \
	ECO_PREFIX=eco_$(ECO) ECO_SEED=$(ECO_SEED)

ECO_METAL_TARGETS := eco-metal eco-metal-plan eco-metal-base eco-metal-equivalence eco-metal-fault
ifneq ($(filter $(ECO_METAL_TARGETS),$(MAKECMDGOALS)),)
ifeq ($(ECO),)
$(error name the change: make $(filter $(ECO_METAL_TARGETS),$(MAKECMDGOALS)) ECO=NAME, with its patches in eco/NAME/)
endif
ifeq ($(ECO_PATCHES),)
$(error eco/$(ECO)/ holds no patch)
endif
endif

.PHONY: eco-metal eco-metal-plan eco-metal-base eco-metal-equivalence eco-metal-fault

# Content stamp of the stage's inputs
$(ECO_METAL_DIR)/layout.sha: $(ECO_DIR)/synth.sha FORCE
	@mkdir -p $(@D)
	@{ cat $(ECO_DIR)/synth.sha; sha256sum $(ECO_START).odb $(ECO_START).v $(ECO_START_SYNTH); \
		sha256sum flow/eco_cones.py flow/eco_metal.py flow/eco_spares.py flow/eco_metal.tcl scripts/check_floorplan tools/eco_map.tcl \
			$(ECO_SEED) $(BACK_COMMON) flow/gds_merge.py flow/eco_picture.py; } | $(STAMP) $@

# The stage: cones, spare mapping, reconnection and routing, the scan chains,
# GDS and the base-layer check against the start
eco-metal: $(ECO_METAL_DIR)/base_layers.txt

$(ECO_METAL_DIR)/spares.tcl: $(ECO_METAL_DIR)/layout.sha $(ECO_DIR)/synth/rawc.v
	@python3 flow/eco_cones.py --old $(ECO_START_SYNTH) --new $(ECO_DIR)/synth/rawc.v --layout $(ECO_START).v \
		$(addprefix --lib ,$(ECO_LIBS)) --prefix eco_$(ECO) --out $(ECO_METAL_DIR)/cones.tcl \
		--report $(ECO_METAL_DIR)/cones.txt --json $(ECO_METAL_DIR)/cones.json
	@python3 flow/eco_metal.py --cones $(ECO_METAL_DIR)/cones.json --layout $(ECO_START).v \
		--changed $(ECO_DIR)/synth/rawc.v $(addprefix --lib ,$(ECO_LIBS)) --map-run "$(ECO_MAP_RUN)" \
		--threads $(SYNTH_THREADS) --prefix eco_$(ECO) --work $(ECO_METAL_DIR)/map \
		--out $(ECO_METAL_DIR)/spares.tcl --report $(ECO_METAL_DIR)/spares.txt --json $(ECO_METAL_DIR)/spares.json

# The stage's plan alone: the spares that it would take, their distances and
# the transitions of the changed nets from placement, with nothing routed
eco-metal-plan: $(ECO_METAL_DIR)/spares.tcl $(ECO_START).gds
	@mkdir -p $(ECO_METAL_DIR)/plan
	@ECO_DIR=$(ECO_METAL_DIR)/plan ECO_START=$(ECO_START).odb $(ECO_METAL_ENV) ECO_PLAN_ONLY=1 \
		$(PNR_RUN) flow/eco_metal.tcl > $(ECO_METAL_DIR)/plan/plan.log 2>&1 || { tail -20 $(ECO_METAL_DIR)/plan/plan.log; exit 1; }
	@grep -E '^eco (metal|spares): ' $(ECO_METAL_DIR)/plan/plan.log
	@cat $(ECO_METAL_DIR)/plan/reports/eco_metal_choice.txt
	@head -25 $(ECO_METAL_DIR)/plan/reports/eco_metal_plan.txt
	@head -7 $(ECO_METAL_DIR)/plan/reports/eco_metal_timing.txt

$(ECO_METAL_FINAL).gds: $(ECO_METAL_DIR)/spares.tcl $(ECO_START).gds
	@start=$$(date +%s); \
	ECO_DIR=$(ECO_METAL_DIR) ECO_START=$(ECO_START).odb $(ECO_METAL_ENV) \
		$(PNR_RUN) flow/eco_metal.tcl > $(ECO_METAL_DIR)/eco.log 2>&1 || { tail -20 $(ECO_METAL_DIR)/eco.log; exit 1; }; \
	echo "layout: metal-only eco $(ECO) $$(( $$(date +%s) - start )) s"
	@$(PNR_LOG_CHECK) $(ECO_METAL_DIR)/eco.log
	@grep -E '^eco (metal|spares): ' $(ECO_METAL_DIR)/eco.log
	@python3 scripts/check_floorplan --chains-only $(ECO_METAL_FINAL).def flow/settings.tcl > $(ECO_METAL_DIR)/chains.log 2>&1 \
		|| { grep -E '^FAIL' $(ECO_METAL_DIR)/chains.log; tail -1 $(ECO_METAL_DIR)/chains.log; exit 1; }
	@echo "scan chains: $$(grep -c '^PASS' $(ECO_METAL_DIR)/chains.log) checks passed on the ECO's layout"
	@start=$$(date +%s); \
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds_merge.py -rd def_file=$(ECO_METAL_FINAL).def \
		-rd gds_file=$(ECO_METAL_FINAL).gds -rd png_file=$(ECO_METAL_DIR)/routed.png > $(ECO_METAL_DIR)/gds_merge.log 2>&1 \
		|| { tail -20 $(ECO_METAL_DIR)/gds_merge.log; exit 1; }; \
	echo "layout: metal-only eco gds merge $$(( $$(date +%s) - start )) s"
	@QT_QPA_PLATFORM=offscreen klayout -zz -r flow/eco_picture.py -rd start_def=$(ECO_START).def -rd def_file=$(ECO_METAL_FINAL).def \
		-rd gds_file=$(ECO_METAL_FINAL).gds -rd spares_file=$(ECO_METAL_DIR)/reports/eco_metal_spares.txt \
		-rd png_file=$(ECO_METAL_PICTURE) > $(ECO_METAL_DIR)/picture.log 2>&1 || { tail -20 $(ECO_METAL_DIR)/picture.log; exit 1; }
	@tail -2 $(ECO_METAL_DIR)/picture.log

# Base layers of the ECO's GDS against the start's
eco-metal-base $(ECO_METAL_DIR)/base_layers.txt: $(ECO_METAL_FINAL).gds
	@start=$$(date +%s); \
	python3 scripts/check_base_layers --base $(ECO_START).gds --eco $(ECO_METAL_FINAL).gds --layer-map $(LAYER_MAP) \
		--cells $(KIT_CELL_GDS) --threads $(BASE_CHECK_THREADS) --report $(ECO_METAL_DIR)/base_layers.part; \
	echo "base layers: $$(( $$(date +%s) - start )) s"
	@mv $(ECO_METAL_DIR)/base_layers.part $(ECO_METAL_DIR)/base_layers.txt

# The base-layer check on a copy of the ECO's layout in which the first spare
# that it took has moved by one site, which the check must catch
ECO_METAL_FAULT := $(ECO_METAL_DIR)/fault

eco-metal-fault: $(ECO_METAL_FINAL).gds
	@rm -rf $(ECO_METAL_FAULT)
	@mkdir -p $(ECO_METAL_FAULT)
	@cp $(ECO_METAL_FINAL).def $(ECO_METAL_FAULT)/moved.def
	@python3 tests/faults/move_cell $(ECO_METAL_FAULT)/moved.def \
		$$(awk 'NR == 2 { print $$1 }' $(ECO_METAL_DIR)/reports/eco_metal_spares.txt)
	@QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds_merge.py -rd def_file=$(ECO_METAL_FAULT)/moved.def \
		-rd gds_file=$(ECO_METAL_FAULT)/moved.gds -rd png_file=$(ECO_METAL_FAULT)/moved.png > $(ECO_METAL_FAULT)/gds_merge.log 2>&1 \
		|| { tail -20 $(ECO_METAL_FAULT)/gds_merge.log; exit 1; }
	@status=0; \
	python3 scripts/check_base_layers --base $(ECO_START).gds --eco $(ECO_METAL_FAULT)/moved.gds --layer-map $(LAYER_MAP) \
		--cells $(KIT_CELL_GDS) --threads $(BASE_CHECK_THREADS) > $(ECO_METAL_FAULT)/check.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|base layers: (PASS|FAIL))' $(ECO_METAL_FAULT)/check.log; \
	if [ $$status -eq 1 ] && grep -q 'shapes differ' $(ECO_METAL_FAULT)/check.log && ! grep -q 'could not run' $(ECO_METAL_FAULT)/check.log; then \
		echo "base-layer fault: caught, the check failed on the moved cell"; \
	else \
		echo "base-layer fault: NOT caught (status $$status)"; exit 1; \
	fi

# Equivalence of the ECO's netlist with the patched RTL, scan held off
# The hints come from the start's synthesis, which named the netlist's
# registers and most of its logic.
eco-metal-equivalence: EQ_DIR := $(ECO_METAL_EQ)
eco-metal-equivalence: $(ECO_METAL_FINAL).gds
	@rm -rf $(ECO_METAL_EQ)
	@mkdir -p $(ECO_METAL_EQ)/in
	@$(EQ_REFERENCE) $$(python3 -c "import json; print(' '.join(json.load(open('$(ECO_DIR)/design.json'))['files']))") \
		> $(ECO_METAL_EQ)/reference.log 2>&1 || { tail -20 $(ECO_METAL_EQ)/reference.log; exit 1; }
	@cp -r $(dir $(ECO_START_SYNTH))stages $(ECO_METAL_EQ)/in/stages
	@$(EQ_JOB) $(ECO_METAL_FINAL).v $(ECO_METAL_EQ) "$(EQ_LIBS)" "clk_pix clk_link" $(EQ_THREADS) $(EQ_WALL_S)
	@start=$$(date +%s); \
	cd $(ECO_METAL_EQ) && $(EQ_RUN) > run.log 2>&1 || { tail -5 run.log; echo "equivalence: FAILED"; exit 1; }; \
	echo "equivalence: the metal-only ECO $(ECO) passed in $$(( $$(date +%s) - start )) s"
