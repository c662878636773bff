# Cells and placement of the release, written by flow/placement_checksum.tcl (make release-checksum)
# from final.odb, one sorted line per instance: name, master, x, y, orientation, status
5ea0efc0daba3759126f30aed80a447fa4cea99737693e0fd616a0a428d059da  828913 instances
