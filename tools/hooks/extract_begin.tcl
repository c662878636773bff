# Extraction settings of the layout tool

# Extract a routed layout that still has shorts or opens, with each fault as a warning, so that the ECO and the
# timing reports can time it. The router's check counts the same faults.
set ::extract_options {-allow_connection_faults}
