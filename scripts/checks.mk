# Scan shift and reset checks

include tools/sim.mk

SCAN_NETLIST ?= build/pnr/6_detail_place.v
SCAN_CHAINS ?= build/pnr/reports/scan_chains.txt
XCHECK_NETLIST ?= build/synth/rawc.v
XCHECK_RTL ?= rtl
XCHECK_SCRIPT ?= scripts/reset_xcheck
GATE_IDLE_CASE ?= longidle
GATE_IDLE_NETLIST ?= build/synth/rawc.v

.PHONY: scan-shift reset-xcheck reset-xcheck-netlist gate-idle gate-idle-netlist clock-cell-drop check-floorplan-final final-checks

# Shift through every chain of the stitched netlist
scan-shift:
	SCAN_SHIFT_SIM='$(SCAN_SHIFT_SIM)' python3 scripts/scan_shift --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS)

# Run both resets from an unknown start, on the RTL and on a netlist
reset-xcheck:
	RESET_XCHECK_SIM='$(RESET_XCHECK_SIM)' python3 $(XCHECK_SCRIPT) --rtl $(XCHECK_RTL) --out build/checks/reset_xcheck_$(subst /,_,$(XCHECK_RTL))

reset-xcheck-netlist:
	RESET_XCHECK_SIM='$(RESET_XCHECK_NETLIST_SIM)' python3 $(XCHECK_SCRIPT) --netlist $(XCHECK_NETLIST) --out build/checks/reset_xcheck_$(subst /,_,$(XCHECK_NETLIST))

# Watch every clock gate through the long idles of a bench run
gate-idle:
	GATE_IDLE_SIM='$(GATE_IDLE_SIM)' python3 scripts/gate_idle --case $(GATE_IDLE_CASE) --out build/checks/gate_idle_$(GATE_IDLE_CASE)

gate-idle-netlist:
	GATE_IDLE_SIM='$(GATE_IDLE_SIM)' python3 scripts/gate_idle --case $(GATE_IDLE_CASE) --netlist $(GATE_IDLE_NETLIST) --out build/checks/gate_idle_$(GATE_IDLE_CASE)_$(subst /,_,$(GATE_IDLE_NETLIST))

# Supply drop at the clock buffers and gates, from the sign-off's IR run
FINAL_DIR ?= build/pnr_back
clock-cell-drop:
	python3 scripts/clock_cell_drop --def $(FINAL_DIR)/final.def --ir $(FINAL_DIR)/signoff/ir --map $(FINAL_DIR)/ir_map.csv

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
