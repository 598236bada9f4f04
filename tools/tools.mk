# SYNTHESIS
GATESYN := gatesyn
SYNTH = $(GATESYN) tools/synth.tcl

# EQUIVALENCE
EQCHECK := eqcheck
EQUIVALENCE = python3 tools/eqcheck_job.py --synthesis $(GATESYN) --checker $(EQCHECK) --threads 4
# The registers at the compare points that a refused job left undecided, which must be the given ones.
EQUIVALENCE_UNDECIDED = python3 tools/eqcheck_undecided.py

# SIMULATION
POPPY := poppy
SIMULATE = $(POPPY) sim

# LAYOUT
LAYPNR := laypnr
LAYOUT_TOOL = $(LAYPNR) -no_splash -exit

# Hold repair keeps nothing in hand at ends that already meet its margin.
HOLD_REPAIR_ARGS := -hold_missed_only

# The hold correlation report times the layout a second time with the joint-input model off, as sign-off times it.
TIMER_SIGNOFF_SETTINGS := set_joint_inputs 0
