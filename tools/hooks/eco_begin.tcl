# Layout tool settings at the start of this stage

source tools/hooks/effort.tcl
