# Placement settings of the layout tool

# Keep the reset gates that synthesis put before registers, so that equivalence checks pair them
set_opt_config -keep_reset_gates 1

# Keep a buffer of its own on every port through all later repairs, which may otherwise rebuild the logic in front
# of an output into the cell that drives its pin
set_opt_config -keep_port_buffers 1

source tools/hooks/effort.tcl
