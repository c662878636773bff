# Cells and placement of the release, written by flow/placement_checksum.tcl (make release-checksum)
# from final.odb, one sorted line per instance: name, master, x, y, orientation, status
218b9ce295e6e53f336899e33f8af092b69d2c158560c09c4b6f364e83b0c675  836159 instances
