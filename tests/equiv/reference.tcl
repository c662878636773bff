# Equivalence reference from the slang reader

set top $::env(REFERENCE_TOP)
set out $::env(REFERENCE_OUT)

# Read the library cells that the RTL instantiates as black boxes
foreach library $::env(REFERENCE_LIBERTY) {
    yosys read_liberty -lib $library
}

# Read the RTL
set include_options {}
foreach folder $::env(REFERENCE_INCLUDE) { lappend include_options -I $folder }
yosys read_slang --top $top {*}$include_options {*}$::env(REFERENCE_FILES)
yosys hierarchy -check -top $top

# Flatten to word-level cells
yosys proc
yosys flatten

# Map each array to one register a word
# The words keep the width and name of the RTL, so that the checker pairs them with the netlist's registers.
# The full memory pass would widen them.
yosys memory_collect
yosys memory_map

# Lower the cells that the equivalence checker does not take
# The reader writes an asynchronous reset as a load of a constant, which the checker refuses.
yosys demuxmap
yosys opt_dff -nodffe -nosdff t:\$aldff
yosys select -assert-none t:\$aldff t:\$demux t:\$mem*

# Drop the removed outputs and what only they read
foreach port $::env(REFERENCE_REMOVE_PORTS) {
    yosys select -assert-count 1 $top/o:$port
    yosys delete -port $top/$port
}
yosys opt_clean

# Write undriven nets as x, as the synthesis reference does
yosys setundef -undriven -undef
yosys stat

yosys write_verilog -noattr -noexpr $out
puts "reference: $out written"
