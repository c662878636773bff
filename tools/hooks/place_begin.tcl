# Placement settings of the layout tool

# Keep the reset gates that synthesis put before registers, so that equivalence checks pair them
set_opt_config -keep_reset_gates 1
