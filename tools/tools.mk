# programs
SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy

# synthesis: the script reads its settings from the environment
SYNTH_RUN = $(SYNTH_EXE) --run-record $(1)/run.json tools/synth.tcl
SYNTH_REF = $(SYNTH_EXE) ref

# place and route: OpenROAD's command line
PNR_RUN = $(PNR_EXE) -no_init -threads $(THREADS) -exit

# equivalence of a layout netlist with the RTL: folder, top, netlist, synthesis stages
EQUIV_RUN = tools/equiv.sh
