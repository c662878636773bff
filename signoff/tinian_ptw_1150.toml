# Tinian-PTW sign-off at the 1.15 GHz grade: the release layout under the grade's own limits
include = [
    "signoff/tinian_ptw_1150.limits.toml",
    "signoff/tinian_ptw.bumps.toml",
    "signoff/tinian_ptw.common.toml",
]
# The design file at the grade's clk period, so that the bench runs at 0.869 ns; make writes it from design.json
design = "build/tinian_ptw/design_1150.json"
patience = 2

# The 1.15 GHz grade's constraints
[vars]
grade = "_1150"

[files]
synth = "build/tinian_ptw/synth.v"
def = "build/tinian_ptw/final.def"
gds = "build/tinian_ptw/final.gds"

# Power workload: the power virus, the bench run +test=virus, at the design file's period of 0.869 ns, over its
# traffic window, since the run opens with the 4,096 cycles after reset in which the block makes no memory read
[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
