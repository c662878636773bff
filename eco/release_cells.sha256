# Cells and placement of the release, written by flow/placement_checksum.tcl (make release-checksum)
# from final.odb, one sorted line per instance: name, master, x, y, orientation, status
e443cdffeffefdfb63a3ed7243ec6d2ade892ff9e57bb64cc209ef4eb9e1a7a6  836216 instances
