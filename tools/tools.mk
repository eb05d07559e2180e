# synthesis
SYNTH_EXE ?= gatesyn
SYNTH_EFFORT ?= medium
SYNTH_CMD = $(SYNTH_EXE) tools/synth.tcl

# place and route; the flow passes PNR_FLOW_VARS to the OpenROAD flow scripts
PNR_EXE ?= /usr/local/bin/laypnr
PNR_FLOW_VARS = OPENROAD_EXE=$(PNR_EXE)

# simulation
SIM_EXE ?= poppy
SIM_CMD = $(SIM_EXE) sim
SIM_VERILATE_CMD = $(SIM_EXE) verilate

# equivalence
EQUIV_EXE ?= eqcheck
EQUIV_WALL ?= 3600
EQUIV_CMD = tools/equiv.sh

TOOL_VERSIONS := $(shell $(SYNTH_EXE) --version 2>/dev/null | head -1 | cut -d' ' -f1-3 | tr ' ' '-') \
                 $(shell $(EQUIV_EXE) --version 2>/dev/null | head -1 | cut -d' ' -f1-3 | tr ' ' '-')

export SYNTH_EXE EQUIV_EXE EQUIV_WALL
