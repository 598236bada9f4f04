# The final revision's layout of release 1.3 (the 1.1 GHz grade) timed with the 1.2 GHz grade's constraints: the
# gap that the grade's layout must close (make grade-measure, runs/grade-1200.rst). Only its timing is read.
include = "signoff/fbc_1200.common.toml"
design = "build/grade-1200/design_final.json"

[files]
synth = "build/synth-ref-final/fbc.v"
def = "build/final-rev/fbc.def"
gds = "build/final-rev/fbc.gds"
