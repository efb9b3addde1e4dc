# Scan shift and reset checks

include tools/sim.mk

SCAN_NETLIST ?= build/pnr/6_detail_place.v
SCAN_CHAINS ?= build/pnr/reports/scan_chains.txt
XCHECK_NETLIST ?= build/synth/rawc.v

.PHONY: scan-shift reset-xcheck reset-xcheck-netlist

# Shift through every chain of the stitched netlist
scan-shift:
	SCAN_SHIFT_SIM='$(SCAN_SHIFT_SIM)' python3 scripts/scan_shift --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS)

# Run both resets from an unknown start, on the RTL and on a netlist
reset-xcheck:
	RESET_XCHECK_SIM='$(RESET_XCHECK_SIM)' python3 scripts/reset_xcheck

reset-xcheck-netlist:
	RESET_XCHECK_SIM='$(RESET_XCHECK_NETLIST_SIM)' python3 scripts/reset_xcheck --netlist $(XCHECK_NETLIST) --out build/checks/reset_xcheck_netlist
