# -----------------------------------------------------------------------------
# timing_model_ports.tcl
# Port timing of the flat block or its model
# -----------------------------------------------------------------------------

proc give_up {reason} {
    puts "timing_model_ports FAIL: $reason"
    exit 1
}

foreach name {VIEWS_DIR MODEL_CORNER MODEL_SIDE MODEL_LIB MODEL_EARLY_LIB CELL_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set views  $::env(VIEWS_DIR)
set corner $::env(MODEL_CORNER)
set side   $::env(MODEL_SIDE)
set model  $::env(MODEL_LIB)
set early  $::env(MODEL_EARLY_LIB)
if {$side ni {flat model}} { give_up "MODEL_SIDE must be flat or model, not $side" }

set netlist $views/sapodilla_aqm.v
set spef    $views/sapodilla_aqm.spef
set func    $views/sapodilla_aqm_func.sdc
set work    $views/work
foreach input [list $netlist $spef $func $model $early {*}$::env(CELL_LIBS)] {
    if {![file isfile $input]} { give_up "no file at $input" }
}

# =============================================================================
# Interfaces
# =============================================================================
# Every signal port is in exactly one interface or in the untimed list. rst_n
# has a path-delay bound only, and scan_en and test_mode are held by case
# analysis in the func mode.
set interfaces {
    events      clk  {evt_valid evt_data[*] vrd_ready}
                     {evt_ready vrd_valid vrd_data[*]}
    context     clk  {cm_req_ready cm_rsp_valid cm_rsp_queue[*] cm_rsp_data[*]}
                     {cm_req_valid cm_req_write cm_req_queue[*] cm_req_data[*] cm_rsp_ready}
    time_base   clk  {time_ns[*]}
                     {}
    ahb         hclk {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*] hresetn}
                     {hreadyout hresp hrdata[*]}
    scan_core   clk  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
                     {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
    scan_fabric hclk {scan_in[7]}
                     {scan_out[7]}
}
set untimed {clk hclk rst_n scan_en test_mode}

# =============================================================================
# Design
# =============================================================================
foreach lib $::env(CELL_LIBS) {
    if {[catch {read_liberty $lib} message]} { give_up "read_liberty $lib: $message" }
}

# The netlist header gives the port list of both sides.
set file [open $netlist]
set header {}
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend header [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|endmodule|[A-Za-z_0-9]+\s+[A-Za-z_\\])} $line] && [llength $header]} {
        break
    }
}
close $file
if {![llength $header]} { give_up "no port declarations in $netlist" }

if {$side eq "flat"} {
    if {[catch {read_verilog $netlist} message]} { give_up "read_verilog $netlist: $message" }
    if {![link_design sapodilla_aqm]} { give_up "sapodilla_aqm does not link" }
    if {[catch {read_spef $spef} message]} { give_up "read_spef $spef: $message" }
} else {
    # late and early models, as the chip reads them
    if {[catch {read_liberty -max $model} message]} { give_up "read_liberty -max $model: $message" }
    if {[catch {read_liberty -min $early} message]} { give_up "read_liberty -min $early: $message" }
    set wrapper $work/sapodilla_aqm_wrapper_$corner.v
    set output [open $wrapper w]
    puts $output "module sapodilla_aqm_wrapper ([join [lmap port $header {lindex $port 2}] {, }]);"
    foreach port $header {
        lassign $port direction range name
        puts $output "  $direction [expr {$range eq "" ? "" : "$range "}]$name;"
    }
    puts $output "  sapodilla_aqm u_block ([join [lmap port $header {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $output "endmodule"
    close $output
    if {[catch {read_verilog $wrapper} message]} { give_up "read_verilog $wrapper: $message" }
    if {![link_design sapodilla_aqm_wrapper]} { give_up "the wrapper does not link" }
    if {[get_property [get_cells u_block] ref_name] ne "sapodilla_aqm"} {
        give_up "u_block is no instance of the model"
    }
}

# =============================================================================
# Port constraints
# =============================================================================
# Both sides read the plain func SDC without port delays, uncertainty,
# derates or clock drivers, and get a zero delay on each port against its
# interface clock. The model side also drops the commands on objects inside
# the block. The port budgets of the SDC refer to a register clock pin, which
# the model does not have, and the model was written without them.
set file [open $func]
set text [string map [list "\\\n" " "] [read $file]]
close $file

set kept    {}
set derates {}
set dropped 0
foreach command [split $text "\n"] {
    set command [string trim $command]
    if {$command eq "" || [string index $command 0] eq "#"} continue
    set verb [lindex [regexp -inline {^\S+} $command] 0]
    if {$verb eq "set_timing_derate"} {
        lappend derates $command
        continue
    }
    if {$verb in {set_input_delay set_output_delay set_clock_uncertainty}} continue
    if {$verb eq "set_driving_cell" && [regexp {\[get_ports \{(clk|hclk)\}\]} $command]} continue
    if {$side eq "model" && [regexp {get_pins|get_cells|get_nets} $command]} {
        incr dropped
        continue
    }
    if {$verb eq "current_design"} continue
    lappend kept $command
}
set comparison $work/ports_${corner}_$side.sdc
set output [open $comparison w]
puts $output [join $kept "\n"]
foreach {name clock inputs outputs} $interfaces {
    if {[llength $inputs]} {
        puts $output "set_input_delay 0 -clock $clock \[get_ports {$inputs}\]"
    }
    if {[llength $outputs]} {
        puts $output "set_output_delay 0 -clock $clock \[get_ports {$outputs}\]"
    }
}
close $output
if {[catch {read_sdc $comparison} message]} { give_up "read_sdc $comparison: $message" }

# coverage of the ports
set covered [dict create]
foreach {name clock inputs outputs} $interfaces {
    foreach port [get_ports [concat $inputs $outputs]] {
        dict incr covered [get_full_name $port]
    }
}
foreach name $untimed { dict incr covered $name }
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $covered $name]} { give_up "port $name is in no interface" }
    if {[dict get $covered $name] > 1} { give_up "port $name is in two interfaces" }
}

# =============================================================================
# Netlist and parasitics
# =============================================================================
# A driver without parasitics is a miss unless its net has no load (clock
# tree dummy loads, unused SRAM outputs, spare ties and unused inputs).
if {$side eq "flat"} {
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers\.} $report -> count listing partial]} {
        give_up "report_parasitic_annotation not understood: [string range $report 0 200]"
    }
    set drivers [regexp -all -inline {\S+} $listing]
    if {[llength $drivers] != $count} {
        give_up "report_parasitic_annotation lists [llength $drivers] of $count unannotated drivers"
    }
    set loaded {}
    foreach name $drivers {
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} continue
            set loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1}]
        } elseif {[llength [get_ports -quiet $name]]} {
            # a port's net carries the port's name
            set net [get_nets -quiet $name]
            if {![llength $net]} { give_up "input port $name has no net of its name" }
            set loads [llength [get_pins -quiet -of_objects $net]]
        } else {
            give_up "unannotated driver $name is neither a pin nor a port"
        }
        if {$loads > 0} { lappend loaded $name }
    }
    if {[llength $loaded] || $partial} {
        give_up "[llength $loaded] loaded drivers without parasitics (first [lindex $loaded 0]) and $partial partly annotated in $spef"
    }
    set instances [llength [get_cells *]]
    puts [format "timing_model_ports: %s links with %d instances, %s annotates every loaded driver (%d drivers without load left out)" \
        [file tail $netlist] $instances [file tail $spef] $count]
}

# =============================================================================
# Measurement
# =============================================================================
# With a zero port delay and no uncertainty the figures are those that a
# model arc holds: setup = period - setup slack, hold = - hold slack, and the
# clock-to-output delay = period - setup slack (late) or hold slack (early).
proc worst {ports direction delay clock} {
    set paths {}
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $ports -to [get_clocks $clock] -path_delay $delay \
            -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -from [get_clocks $clock] -to $ports -path_delay $delay \
            -group_path_count 1 -endpoint_path_count 1]
    }
    set found {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e20} continue
        set port [get_full_name [expr {$direction eq "input" ? [get_property $path startpoint] : [get_property $path endpoint]}]]
        if {![llength $found] || $slack < [lindex $found 0]} {
            set found [list $slack $port]
        }
    }
    return $found
}

proc measure {interfaces label} {
    set lines {}
    foreach {name clock inputs outputs} $interfaces {
        set period [get_property [get_clocks $clock] period]
        set figures [list \
            setup       input  max $inputs  {expr {$period - $slack}} \
            hold        input  min $inputs  {expr {-$slack}} \
            output_late output max $outputs {expr {$period - $slack}} \
            output_early output min $outputs {expr {$slack}}]
        foreach {figure direction delay patterns formula} $figures {
            if {![llength $patterns]} continue
            set found [worst [get_ports $patterns] $direction $delay $clock]
            if {![llength $found]} {
                lappend lines [format "%-12s %-12s %-12s %10s %s" $label $name $figure untimed -]
                continue
            }
            lassign $found slack port
            lappend lines [format "%-12s %-12s %-12s %10.2f %s" $label $name $figure [eval $formula] $port]
        }
    }
    return $lines
}

set lines [measure $interfaces $side]

# The flat block is timed again with the derates of the hand-off SDC, and at
# FF the clock derate of the fast role, which the model does not hold.
if {$side eq "flat"} {
    if {$corner eq "FF"} {
        lappend derates "set_timing_derate -early -clock 0.92" "set_timing_derate -late -clock 1.08"
    }
    if {![llength $derates]} { give_up "$func holds no set_timing_derate" }
    foreach command $derates {
        if {[catch {eval $command} message]} { give_up "$command: $message" }
    }
    lappend lines {*}[measure $interfaces derated]
}

set result $work/ports_${corner}_$side.txt
set output [open $result w]
puts $output "# corner $corner, side $side, [llength $kept] SDC commands kept, $dropped on inner objects dropped"
puts $output [join $lines "\n"]
close $output
puts [join $lines "\n"]
puts "timing_model_ports: $corner $side, [llength $lines] figures written to [file tail $result]"
