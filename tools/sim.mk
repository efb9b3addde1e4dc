# Simulator commands

SIM ?= poppy
SIM_THREADS := 2

# Options of every run
# FUNCTIONAL selects the behavioural core of the kit's SRAM models.
SIM_OPTIONS = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps -DFUNCTIONAL

# Scan shift on a stitched netlist
# The script fills in {top} and {sdf} and appends the sources. The SDF gives
# every flop a clock-to-output delay, and the kit's zero-limit timing checks
# are switched off so that they cannot turn a flop unknown.
SCAN_SHIFT_SIM = $(SIM) sim $(SIM_OPTIONS) -notimingchecks -sdf {sdf} --top {top}

# Four-state reset check, on the RTL or on a netlist with untimed cells
RESET_XCHECK_SIM = $(SIM) sim $(SIM_OPTIONS) --top {top}
RESET_XCHECK_NETLIST_SIM = $(SIM) sim $(SIM_OPTIONS) -nospecify --top {top}

# Clock gate probe on a bench run, on the RTL or a netlist with untimed cells
GATE_IDLE_SIM = $(SIM) sim $(SIM_OPTIONS) -nospecify --seed 1 --top {top}

# Activity of a bench run on the final netlist, for power
# The script fills in {top}, {activity}, {scope} and {from_ps} and appends the
# sources and plusargs. The file is SAIF of the nets in the scope, from
# {from_ps} (in ticks of 1 ps) to the end of the run.
POWER_SIM = $(SIM) sim --threads 4 --build-threads 4 --timescale 1ns/1ps -DFUNCTIONAL -nospecify --seed 1 \
	--top {top} --activity {activity} --activity-scope {scope} --activity-from {from_ps}
