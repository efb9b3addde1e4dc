# Tool commands

SYNTH := gatesyn
PNR := laypnr
EQCHECK := eqcheck
SIM := poppy

# Thread counts, pinned so that runs repeat exactly
# The layout's count stands in flow/settings.tcl (set_thread_count 6).
SYNTH_THREADS := 4
EQ_THREADS := 6
EQ_WALL_S := 900

TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) -version 2>&1 | head -1; $(EQCHECK) --version 2>&1 | head -1)

# Synthesis: OUT_DIR GROUP_SIZE THREADS SDC RTL...
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Layout: one stage script, run to its end
PNR_RUN = $(PNR) -exit

# Power of one case, in OpenROAD
# The layout tool counts the flops' internal power about a third lower than the
# OpenROAD timer that sign-off runs (README.rst, Notes from use), so the power
# sessions run in OpenROAD and take the layout as DEF. The group session runs
# in the layout tool.
POWER_RUN = openroad -no_splash -no_init -exit

# Log checks after each layout step
PNR_LOG_CHECK = tools/check_log

# Equivalence: the reference from the RTL, then the job
EQ_REFERENCE = $(SYNTH) ref --top rawc $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/findings.txt
EQ_JOB_SCRIPT := tools/eqcheck_job.py
EQ_JOB = python3 $(EQ_JOB_SCRIPT)
EQ_RUN = $(EQCHECK) --config job.yaml

# Mapping of a metal-only ECO's cones onto spare cells: OUT MODULE MASTERS THREADS
ECO_MAP_RUN = $(SYNTH) tools/eco_map.tcl
