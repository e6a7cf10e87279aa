# -----------------------------------------------------------------------------
# cell_count.tcl
# Cell count and area of the synthesized netlist
# -----------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set count  [dict create cells 0 macros 0 flops 0 buffers 0 inverters 0 ties 0 LVT 0 RVT 0 SLVT 0]
set area   [dict create cells 0.0 macros 0.0]
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set size   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr masters $name
    if {[$master isBlock]} {
        dict incr count macros
        dict set area macros [expr {[dict get $area macros] + $size}]
        continue
    }
    dict incr count cells
    dict set area cells [expr {[dict get $area cells] + $size}]
    if {[$master isSequential]} { dict incr count flops }
    if {[string match BUF* $name] || [string match HB* $name]} { dict incr count buffers }
    if {[string match INV* $name]} { dict incr count inverters }
    if {[string match TIE* $name]} { dict incr count ties }
    switch -glob $name {
        *_ASAP7_75t_L  { dict incr count LVT }
        *_ASAP7_75t_R  { dict incr count RVT }
        *_ASAP7_75t_SL { dict incr count SLVT }
    }
}

set report [open $::env(FLOW_REPORTS)/synth_cells.rpt w]
foreach key {cells macros flops buffers inverters ties LVT RVT SLVT} {
    puts $report [format "%-16s %8d" $key [dict get $count $key]]
}
puts $report [format "%-16s %10.1f" cell_area_um2 [dict get $area cells]]
puts $report [format "%-16s %10.1f" macro_area_um2 [dict get $area macros]]
puts $report ""
foreach {name number} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
    puts $report [format "%-32s %8d" $name $number]
}
close $report
puts "cell_count: [dict get $count cells] cells, [dict get $count flops] flops, [dict get $count macros] macros"
