# Cells and placement of the release, written by flow/placement_checksum.tcl (make release-checksum)
# from final.odb, one sorted line per instance: name, master, x, y, orientation, status
ed3182bc9ee28d9096e872fb1f9d26d4ecd559b3b499b21512464d61f5faec94  829494 instances
