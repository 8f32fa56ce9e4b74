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

# scan shift simulation: the option file that tests/scan/prepare.tcl writes, then the testbench's plusargs
SCAN_SIM_RUN = $(SIM_EXE) sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --seed 1 --top scan_shift_tb -f

# one run of the top's testbench: an option file, then the testbench's plusargs
BENCH_SIM_RUN = $(SIM_EXE) sim --timescale 1ns/1ps --threads $(THREADS) --seed 1 --top dtg_tb -f

# four-state reset simulation of the top: an option file, then the testbench's plusargs
XCHECK_SIM_RUN = $(SIM_EXE) sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --seed 1 --top xcheck_tb -f
