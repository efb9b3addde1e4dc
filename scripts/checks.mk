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
GRADE_POWER_TARGETS := signoff/rawc.power.toml
GRADE_FRAME_RATES := 96 30
else ifeq ($(GRADE),144)
GRADE_PIX_PERIOD_NS := 6.944
GRADE_LINK_PERIOD_NS := 6.667
GRADE_CONFIG := signoff/rawc-144.toml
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
	final-checks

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
clock-cell-drop:
	python3 scripts/clock_cell_drop --def $(FINAL_DIR)/final.def --ir $(IR_DIR) --map $(FINAL_DIR)/ir_map.csv

# Floorplan, scan and spare reach on the final layout, where a metal-only
# ECO starts
check-floorplan-final:
	python3 scripts/check_floorplan $(FINAL_DIR)/final.def flow/settings.tcl

# The project's checks on the final layout
final-checks:
	$(MAKE) --no-print-directory check-floorplan-final
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_DIR)/final.v
	$(MAKE) --no-print-directory clock-cell-drop
	$(MAKE) --no-print-directory reset-xcheck reset-xcheck-netlist
