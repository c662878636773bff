include = ["signoff/tinian_ptw.limits.toml", "signoff/tinian_ptw.bumps.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/tinian_ptw/synth.v"
def = "build/tinian_ptw/final.def"
gds = "build/tinian_ptw/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Memories, with the project's models in place of the kit's stubs
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tests/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset pin, sampled on both edges by the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
reason = "TAP reset pin, acting asynchronously on the TAP registers"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_run*"]
reason = "the BIST run bit crosses from tck into clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done*"]
reason = "BIST done crosses from clk into tck through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.pass*", "u_mbist.fail_map*"]
reason = "pass and the fail flags are static while done is high, and the TAP captures them only behind its synchronized done"

# Power workload
[power]
workload = "test=virus"
