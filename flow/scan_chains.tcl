# -----------------------------------------------------------------------------
# scan_chains.tcl
# Scan chains stitched by placement
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock port that reaches a net through clock gates and buffers
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Flops taken in horizontal bands, alternately west to east and back
proc serpentine {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# scan flops by clock
set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $port]} {
        error "scan_chains: [$inst getName] is clocked from '$port'"
    }
    dict lappend flops $port $inst
}

# chain membership
# Chains 0 to 6 share the core flops in vertical strips of equal count, and
# chain 7 holds the fabric flops.
set band [expr {4 * $dbu}]
set core_flops [lsort -integer -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} [dict get $flops clk]]
set core_chains 7
set per_chain [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set strip [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    lappend chains [serpentine $strip $band]
}
lappend chains [serpentine [dict get $flops hclk] $band]

# stitching
# SDFH has only QN, so every stage inverts the shifted bit.
file mkdir $::env(FLOW_REPORTS)
set report [open $::env(FLOW_REPORTS)/scan_chains.txt w]
set chain 0
foreach members $chains {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $previous
    }
    foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        puts $report "$chain [$flop getName]"
    }

    # The port's tie-low cell goes once nothing else uses it.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[$tie_net getFirstOutput] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts "scan_chains: chain $chain [llength $members] flops"
    incr chain
}
close $report
