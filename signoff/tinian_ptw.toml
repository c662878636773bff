include = [
    "signoff/tinian_ptw.limits.toml",
    "signoff/tinian_ptw.bumps.toml",
    "signoff/tinian_ptw.common.toml",
]
design = "design.json"
patience = 2

# The 1.05 GHz grade's constraints
[vars]
grade = ""

[files]
synth = "build/tinian_ptw/synth.v"
def = "build/tinian_ptw/final.def"
gds = "build/tinian_ptw/final.gds"

# Power workload: the power virus, the bench run +test=virus, over its traffic window, since the
# run opens with the 4,096 cycles after reset in which the block makes no memory read
[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
