# SYNTHESIS
# gatesyn reads the environment that flow.mk exports (SYNTH_*).
SYNTH_TOOL      := gatesyn
SYNTH_VERSION   := 0.19.0
synthesize       = $(SYNTH_TOOL) --run-record $(1)/run.json tools/synth.tcl

# PLACE AND ROUTE
# laypnr takes OpenROAD's command line and Tcl, so the stock flow runs on it.
PNR_EXE         := /usr/local/bin/laypnr
PNR_VERSION     := 0.25.0
PNR_RUN          = $(PNR_EXE) -no_init -threads $(THREADS) -exit
PNR_FLOW_VARS    = OPENROAD_EXE=$(PNR_EXE) PNR_TOOL=laypnr

# SIMULATION
SIM_TOOL        := poppy
SIM_VERSION     := 2026-12-14
SIMULATE         = $(abspath tools/simulate.sh)

# EQUIVALENCE
EQ_TOOL         := eqcheck
EQ_VERSION      := 0.14.0

# VIEWER
# laypnr draws no picture, so pictures come from OpenROAD itself.
VIEWER_RUN       = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# DROP ANALYSIS
# laypnr's drop analysis reads 13.7% where sign-off's reads 4.39% for the
# same tile currents, so the own drop check runs on OpenROAD, as sign-off does.
GRID_RUN         = openroad -no_init -threads $(THREADS) -exit

# VERSION CHECK
# Targets here leave the including Makefile's default goal alone.
tools_default_goal := $(.DEFAULT_GOAL)
tools-check:
	@$(SYNTH_TOOL) --version | grep -q '$(SYNTH_VERSION)' || { echo "expected $(SYNTH_TOOL) $(SYNTH_VERSION)"; exit 1; }
	@$(PNR_EXE) -version | grep -q '$(PNR_VERSION)' || { echo "expected laypnr $(PNR_VERSION)"; exit 1; }
	@$(SIM_TOOL) --version | grep -q '$(SIM_VERSION)' || { echo "expected $(SIM_TOOL) $(SIM_VERSION)"; exit 1; }
	@$(EQ_TOOL) --version | grep -q '$(EQ_VERSION)' || { echo "expected $(EQ_TOOL) $(EQ_VERSION)"; exit 1; }

.PHONY: tools-check
.DEFAULT_GOAL := $(tools_default_goal)

# EQUIVALENCE OF A LAYOUT NETLIST
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" "$(7)" "$(8)" $(9)
