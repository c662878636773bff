# Routed change case: a square of M2 added to a held net across its neighbours
# check: route
# expect: DRC violations of the change's own
# Sourced as a change file. It touches no net, so the fault can only come from the held wiring.

set block [ord::get_db_block]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M2"} break
    }
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M2"} break
}

# Add the square as special wiring of the same net
set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
set square [ord::microns_to_dbu 0.25]
odb::dbSBox_create [odb::dbSWire_create $net ROUTED] [$shape getTechLayer] \
    [expr {$x - $square}] [expr {$y - $square}] [expr {$x + $square}] [expr {$y + $square}] NONE
log_step "case: stray M2 square on [$net getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
