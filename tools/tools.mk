# Team tools and their options

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

# Synthesis (reads its settings from the environment)
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Message that summarizes a synthesis run in its log
SYNTH_SUMMARY = FLOW-040

# Place and route (OpenROAD commands)
PNR = laypnr
PNR_RUN = $(PNR) -threads $(PNR_THREADS) -no_splash -exit

# Simulation and equivalence
SIM = poppy
EQUIV = eqcheck

# Simulator call of the scan and reset tests, which run from their own folders
SIM_THREADS ?= 4
SIM_RUN = $(CURDIR)/tools/simulate.sh
