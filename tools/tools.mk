# SYNTHESIS
GATESYN := gatesyn
SYNTH = $(GATESYN) tools/synth.tcl

# EQUIVALENCE
EQCHECK := eqcheck
EQUIVALENCE = python3 tools/eqcheck_job.py --synthesis $(GATESYN) --checker $(EQCHECK) --threads 4

# SIMULATION
POPPY := poppy
SIMULATE = $(POPPY) sim

# LAYOUT
LAYPNR := laypnr
LAYOUT_TOOL = $(LAYPNR) -no_splash -exit
