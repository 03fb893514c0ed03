# Tool names and command lines

THREADS ?= 8

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
VIEWER := openroad

# Synthesis: script, output folder, then the sources in order
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Place and route: one stage script a call, at a fixed thread count
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)

# Pictures come from the open viewer, which reads the DEF
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit

# Equivalence: netlist, synthesis stages, output folder, then the RTL in order
EQUIV_RUN = tools/equiv.sh

# The GDS is merged by the open layout viewer, in batch mode
GDS_RUN = klayout -zz

# Project checks: a testbench with top tb from a file list, then the seed.
# Netlists run from X on the kit's cell models, with timing left out.
CHECK_THREADS := 4
SIM_TB_RUN = $(SIM) sim --threads $(CHECK_THREADS) --top tb -f
SIM_TB_SEED = --seed
SIM_GATE_FLAGS = -nospecify
