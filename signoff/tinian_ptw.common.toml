# Tinian-PTW sign-off settings shared by the release and its metal-only changes

# Modes, each configuration naming its grade: grade = "" for the 1.05 GHz grade, "_1150" for the 1.15 GHz grade.
# Shift runs at 10 ns in both.
[[mode]]
name = "func"
sdc = ["constraints/func$grade.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist$grade.sdc"]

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

# Ports that the interface fixes
[[allow]]
what = "constant_output"
names = [
    "mem_req_addr[0]", "mem_req_addr[1]", "mem_req_addr[2]", "mem_req_addr[3]", "mem_req_addr[4]",
    "mem_req_addr[5]", "mem_req_addr[48]", "mem_req_addr[49]", "mem_req_addr[50]", "mem_req_addr[51]",
    "mem_req_addr[52]", "mem_req_addr[53]", "mem_req_addr[54]", "mem_req_addr[55]", "mem_req_addr[56]",
    "mem_req_addr[57]", "mem_req_addr[58]", "mem_req_addr[59]", "mem_req_addr[60]", "mem_req_addr[61]",
    "mem_req_addr[62]", "mem_req_addr[63]"
]
reason = "reads are of whole 64-byte lines in a 48-bit physical space, so address bits 63 to 48 and 5 to 0 are always 0, as the interface specification states"

[[allow]]
what = "unread_input"
names = [
    "inv_data[72]", "inv_data[73]", "inv_data[74]", "inv_data[75]", "inv_data[76]", "inv_data[77]",
    "inv_data[78]", "inv_data[79]", "inv_data[80]", "inv_data[81]", "inv_data[82]", "inv_data[83]",
    "inv_data[84]", "inv_data[85]", "inv_data[86]", "inv_data[87]", "inv_data[88]", "inv_data[89]",
    "inv_data[90]", "inv_data[91]", "inv_data[92]", "inv_data[93]", "inv_data[94]", "inv_data[95]"
]
reason = "invalidation payload bits 95 to 72 are ignored in every operation, as the interface specification states"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset pin, sampled on both edges by the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
reason = "the TAP reset asserts asynchronously and is released through the two-flop reset synchronizer u_tap.u_reset_sync clocked by tck, which alone drives the TAP flops' resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.run_q"]
reason = "the BIST run bit crosses from tck into clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done*"]
reason = "BIST done crosses from clk into tck through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.pass*", "u_mbist.fail_map*"]
reason = "pass and the fail flags are static while done is high, and the TAP captures them only behind its synchronized done"

