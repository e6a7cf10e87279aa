# -----------------------------------------------------------------------------
# pins.tcl
# Signal pins by side of the outline
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die_width  [expr {double([[$block getDieArea] xMax]) / $dbu}]
set core_left  [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_low   [expr {double([$core yMin]) / $dbu}]
set core_high  [expr {double([$core yMax]) / $dbu}]

proc ports_named {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports $pattern] {
            lappend matched [get_full_name $port]
        }
        if {![llength $matched]} {
            error "pins: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Pins of one group are spread evenly between two points of an edge, on the
# routing tracks of their layer.
proc spread {side names from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die_width  [expr {double([[$block getDieArea] xMax]) / $dbu}]
    set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
    set count [llength $names]
    set step  [expr {($to - $from) / $count}]
    set pitch 0.048
    set offset 0.012
    for {set i 0} {$i < $count} {incr i} {
        set along [expr {$from + ($i + 0.5) * $step}]
        set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
        switch $side {
            west  { set layer M4; set size {0.240 0.024}; set location [list 0 $along] }
            east  { set layer M4; set size {0.240 0.024}; set location [list $die_width $along] }
            north { set layer M5; set size {0.024 0.240}; set location [list $along $die_height] }
            south { set layer M5; set size {0.024 0.240}; set location [list $along 0] }
        }
        place_pin -pin_name [lindex $names $i] -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
    }
}

# macro row
set row_top   $core_low
set row_right $core_left
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set row_top   [expr {max($row_top, double([$box yMax]) / $dbu)}]
    set row_right [expr {max($row_right, double([$box xMax]) / $dbu)}]
}
set halo $::env(MACRO_ROWS_HALO_X)

# west: events and verdicts, above the SRAM row toward the event FIFOs
spread west [ports_named {evt_valid evt_ready evt_data[*] vrd_valid vrd_ready vrd_data[*]}] \
    [expr {$row_top + $halo}] $core_high

# east: context memory
spread east [ports_named {cm_req_valid cm_req_ready cm_req_write cm_req_queue[*] cm_req_data[*]
                          cm_rsp_valid cm_rsp_ready cm_rsp_queue[*] cm_rsp_data[*]}] \
    $core_low $core_high

# north: AHB-Lite in the west half, clocks and resets in the middle, time base east of them
set middle [expr {$die_width / 2.0}]
spread north [ports_named {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*]
                           hmastlock hready hwdata[*] hreadyout hresp hrdata[*]}] \
    $core_left [expr {$middle - 4.0}]
spread north [ports_named {clk rst_n}] [expr {$middle - 1.0}] [expr {$middle + 1.0}]
spread north [ports_named {time_ns[*]}] [expr {$middle + 4.0}] [expr {$middle + 36.0}]

# south: scan and test, east of the SRAM row
spread south [ports_named {scan_en test_mode scan_in[*] scan_out[*]}] \
    [expr {$row_right + $halo}] $core_right
