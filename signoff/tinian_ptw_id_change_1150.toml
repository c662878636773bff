# Tinian-PTW sign-off of the identification-code change kept for tests, under the 1.15 GHz grade's limits
include = [
    "signoff/tinian_ptw_1150.limits.toml",
    "signoff/tinian_ptw.bumps.toml",
    "signoff/tinian_ptw.common.toml",
]
design = "build/tinian_ptw_change/design_1150.json"
patience = 2

# The 1.15 GHz grade's constraints
[vars]
grade = "_1150"

[files]
synth = "build/tinian_ptw_change/synth.v"
def = "build/tinian_ptw_change/final.def"
gds = "build/tinian_ptw_change/final.gds"

# Metal and vias alone: the release's cells in their places, its pins, outline and clock tree. The changed nets
# lose their old wires on every layer, so no layer is held whole.
[frozen]
start = "build/tinian_ptw/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "a change of metal and vias routes only its own nets, on M1 to M3, on the routed release layout"

# Power workload: the power virus, the bench run +test=virus, which the changed design file runs with +idcode=3A6CF5E3 as all its runs, at 0.869 ns
[power]
workload = "test=virus,idcode=3A6CF5E3"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
