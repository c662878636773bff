# Cells and placement of the release, written by flow/placement_checksum.tcl (make release-checksum)
# from final.odb, one sorted line per instance: name, master, x, y, orientation, status
d0a28fac89b46f4d0b63b3d1fa947a6b79263102860bf04944f919ca3d55d949  827666 instances
