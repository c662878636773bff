# Cells and placement of the release, written by flow/placement_checksum.tcl (make release-checksum)
# from final.odb, one sorted line per instance: name, master, x, y, orientation, status
79073c220ed7c616315ccf6216e2a4592aa227f909357c1a78de6023fadb259b  830074 instances
