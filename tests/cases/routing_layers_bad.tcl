# -----------------------------------------------------------------------------
# routing_layers_bad.tcl
# Routed database broken against the routing layer rules
# -----------------------------------------------------------------------------
# Reads the routed database named by GOOD_DB, adds an M5 stretch to the clk
# port net and an M7 strap on a reserved track, and writes BAD_DB, on which
# check_routing_layers.tcl must fail.

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# clock root stretch on M5
# 10 um north-south near the south-west corner of the core, far from every
# pin of the net.
set net [[$block findBTerm clk] getNet]
set x [expr {[$core xMin] + 1012}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$tech findLayer M5] ROUTED
$encoder addPoint $x [expr {[$core yMin] + $dbu}]
$encoder addPoint $x [expr {[$core yMin] + 11 * $dbu}]
$encoder end

# supply strap on reserved M7 track 100
set vdd [$block findNet VDD]
set strap [odb::dbSWire_create $vdd ROUTED]
set reserved [expr {16 + 2 * 64 + 100 * 192}]
odb::dbSBox_create $strap [$tech findLayer M7] [expr {$reserved - 16}] [expr {[$core yMin] + $dbu}] \
    [expr {$reserved + 16}] [expr {[$core yMin] + 21 * $dbu}] STRIPE

write_db $::env(BAD_DB)
