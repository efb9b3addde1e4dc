# Scan shift and reset checks

include tools/sim.mk

# Speed grades
# GRADE picks the clock pair of every check that runs the clocks, the grade's
# sign-off configuration, its power targets and the frame rates of its averages.
GRADE ?= 120
ifeq ($(GRADE),120)
GRADE_PIX_PERIOD_NS := 8.333
GRADE_LINK_PERIOD_NS := 8.0
GRADE_CONFIG := signoff/rawc.toml
GRADE_LIMITS := signoff/rawc.limits.toml
GRADE_DESIGN := design.json
GRADE_POWER_TARGETS := signoff/rawc.power.toml
GRADE_FRAME_RATES := 96 30
else ifeq ($(GRADE),144)
GRADE_PIX_PERIOD_NS := 6.944
GRADE_LINK_PERIOD_NS := 6.667
GRADE_CONFIG := signoff/rawc-144.toml
GRADE_LIMITS := signoff/rawc-144.limits.toml
GRADE_DESIGN := design-144.json
GRADE_POWER_TARGETS := signoff/rawc-144.power.toml
GRADE_FRAME_RATES := 115 30
else
$(error GRADE is '$(GRADE)', but the speed grades are 120 and 144)
endif
GRADE_PERIODS := --pix-period-ns $(GRADE_PIX_PERIOD_NS) --link-period-ns $(GRADE_LINK_PERIOD_NS)
CHECKS_DIR := build/checks/g$(GRADE)

SCAN_NETLIST ?= build/pnr/6_detail_place.v
SCAN_CHAINS ?= build/pnr/reports/scan_chains.txt
XCHECK_NETLIST ?= build/synth/rawc.v
XCHECK_RTL ?= rtl
XCHECK_SCRIPT ?= scripts/reset_xcheck
GATE_IDLE_CASE ?= longidle
GATE_IDLE_NETLIST ?= build/synth/rawc.v

.PHONY: scan-shift reset-xcheck reset-xcheck-netlist gate-idle gate-idle-netlist clock-cell-drop check-floorplan-final \
	final-checks layout-checks grade-checks

# Shift through every chain of the stitched netlist
scan-shift:
	SCAN_SHIFT_SIM='$(SCAN_SHIFT_SIM)' python3 scripts/scan_shift --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS)

# Run both resets from an unknown start, on the RTL and on a netlist
reset-xcheck:
	RESET_XCHECK_SIM='$(RESET_XCHECK_SIM)' python3 $(XCHECK_SCRIPT) --rtl $(XCHECK_RTL) $(GRADE_PERIODS) \
		--out $(CHECKS_DIR)/reset_xcheck_$(subst /,_,$(XCHECK_RTL))

reset-xcheck-netlist:
	RESET_XCHECK_SIM='$(RESET_XCHECK_NETLIST_SIM)' python3 $(XCHECK_SCRIPT) --netlist $(XCHECK_NETLIST) $(GRADE_PERIODS) \
		--out $(CHECKS_DIR)/reset_xcheck_$(subst /,_,$(XCHECK_NETLIST))

# Watch every clock gate through the long idles of a bench run
gate-idle:
	GATE_IDLE_SIM='$(GATE_IDLE_SIM)' python3 scripts/gate_idle --case $(GATE_IDLE_CASE) $(GRADE_PERIODS) \
		--out $(CHECKS_DIR)/gate_idle_$(GATE_IDLE_CASE)

gate-idle-netlist:
	GATE_IDLE_SIM='$(GATE_IDLE_SIM)' python3 scripts/gate_idle --case $(GATE_IDLE_CASE) --netlist $(GATE_IDLE_NETLIST) \
		$(GRADE_PERIODS) --out $(CHECKS_DIR)/gate_idle_$(GATE_IDLE_CASE)_$(subst /,_,$(GATE_IDLE_NETLIST))

# Supply drop at the clock buffers and gates, from the sign-off's IR run
FINAL_DIR ?= build/pnr_back
IR_DIR ?= $(FINAL_DIR)/signoff/ir
IR_MAP ?= $(FINAL_DIR)/ir_map.csv
clock-cell-drop:
	python3 scripts/clock_cell_drop --def $(FINAL_DIR)/final.def --ir $(IR_DIR) --map $(IR_MAP)

# Floorplan, scan and spare reach on the final layout, where a metal-only
# ECO starts
check-floorplan-final:
	python3 scripts/check_floorplan $(FINAL_DIR)/final.def flow/settings.tcl

# The checks of the layout itself, the same at both grades
layout-checks:
	$(MAKE) --no-print-directory check-floorplan-final
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_DIR)/final.v

# The project's checks on the final layout at one grade, as an ECO's
# sign-off runs them
final-checks:
	$(MAKE) --no-print-directory check-floorplan-final
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_DIR)/final.v
	$(MAKE) --no-print-directory clock-cell-drop
	$(MAKE) --no-print-directory reset-xcheck reset-xcheck-netlist

# Run one step of the grade checks, keep its log and note its verdict
grade_step = echo "grade checks: $(1) ..."; \
	if $(MAKE) --no-print-directory $(2) 2>&1 | tee $(CHECKS_DIR)/$(1).log; then \
		verdicts+=("PASS  $(1)"); \
	else \
		verdicts+=("FAIL  $(1), see $(CHECKS_DIR)/$(1).log"); \
		failed=$$((failed + 1)); \
	fi

# The clock-dependent checks at one grade, against that grade's sign-off run
# in GRADE_SIGNOFF
GRADE_SIGNOFF ?=
grade-checks:
	@test -n "$(GRADE_SIGNOFF)" || { echo "grade checks: FAILED, give GRADE_SIGNOFF, the folder of the grade's sign-off run"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@verdicts=(); failed=0; \
	echo "grade checks: $(GRADE) MHz grade, clk_pix $(GRADE_PIX_PERIOD_NS) ns, clk_link $(GRADE_LINK_PERIOD_NS) ns, sign-off run $(GRADE_SIGNOFF)"; \
	$(call grade_step,reset_rtl,reset-xcheck); \
	$(call grade_step,reset_netlist,reset-xcheck-netlist); \
	$(call grade_step,gate_idle_rtl,gate-idle); \
	$(call grade_step,gate_idle_final,gate-idle-netlist GATE_IDLE_NETLIST=$(FINAL_DIR)/final.v); \
	$(call grade_step,clock_cell_drop,clock-cell-drop IR_DIR=$(GRADE_SIGNOFF)/ir IR_MAP=$(CHECKS_DIR)/ir_map.csv); \
	$(call grade_step,power_cases,power-cases POWER_DB=$(FINAL_DIR)/final.odb POWER_SIGNOFF=$(GRADE_SIGNOFF)/report.json \
		POWER_SPEF=$(GRADE_SIGNOFF)/parasitics/typ_1p20V_25C.spef); \
	echo "grade checks at the $(GRADE) MHz grade:"; \
	printf '  %s\n' "$${verdicts[@]}"; \
	if [ $$failed -ne 0 ]; then echo "grade checks: FAILED, $$failed of $${#verdicts[@]} steps"; exit 1; fi; \
	echo "grade checks: PASS, all $${#verdicts[@]} steps"
