# Power of the final netlist in the virus, workload and idle cases

POWER_DB ?= build/pnr_back/final.odb
POWER_DEF ?= $(POWER_DB:.odb=.def)
POWER_NETLIST ?= $(POWER_DB:.odb=.v)
POWER_SPEF ?= build/pnr_back/signoff/parasitics/typ_1p20V_25C.spef
POWER_CASES ?= virus workload idle
POWER_OUT ?= build/power/g$(GRADE)
POWER_SIGNOFF ?=
POWER_CONFIG ?= $(GRADE_CONFIG)
POWER_TARGETS ?= $(GRADE_POWER_TARGETS)
POWER_PIX_PERIOD_NS ?= $(GRADE_PIX_PERIOD_NS)
POWER_LINK_PERIOD_NS ?= $(GRADE_LINK_PERIOD_NS)

POWER_ARGS = --db $(POWER_DB) --def $(POWER_DEF) --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) \
	--cases "$(POWER_CASES)" --out $(POWER_OUT) --config $(POWER_CONFIG) --targets $(POWER_TARGETS) \
	$(if $(POWER_SIGNOFF),--signoff-report $(POWER_SIGNOFF)) \
	--pix-period-ns $(POWER_PIX_PERIOD_NS) --link-period-ns $(POWER_LINK_PERIOD_NS) --frame-rates "$(GRADE_FRAME_RATES)"
# The group session reads the functional constraints, so it gets the case's
# periods in place of the build's
POWER_TOOLS = PIX_PERIOD_NS=$(POWER_PIX_PERIOD_NS) LINK_PERIOD_NS=$(POWER_LINK_PERIOD_NS) \
	POWER_SIM='$(POWER_SIM)' POWER_GROUPS_RUN='$(PNR_RUN)' POWER_RUN='$(POWER_RUN)'

.PHONY: power-cases power-measure

# Simulate and measure each case
power-cases:
	$(POWER_TOOLS) python3 scripts/power_cases $(POWER_ARGS)

# Measure again from the activity files of the last power-cases run
power-measure:
	$(POWER_TOOLS) python3 scripts/power_cases $(POWER_ARGS) --no-sim
