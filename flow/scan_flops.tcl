# -----------------------------------------------------------------------------
# scan_flops.tcl
# Plain flops replaced by scan flops
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# scan enable
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# Synchronizer stages stay plain flops and off the chains, because a chain
# through a first stage would put a shift path into the crossing. Synthesis
# renames the second stages, which are found through the reset gating that
# follows each first stage.
set synchronizer {}
foreach inst [$block getInsts] {
    if {![string match *stage1_q* [$inst getName]] || ![string match DFF* [[$inst getMaster] getName]]} continue
    dict set synchronizer [$inst getName] 1
    set pending [list [list [[$inst findITerm QN] getNet] 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set load_master [[$load getMaster] getName]
            if {[string match DFF* $load_master]} {
                dict set synchronizer [$load getName] 1
            } elseif {$depth < 3} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(.*)$} $master_name -> size flavour]} continue
    set name [$inst getName]
    if {[dict exists $synchronizer $name]} continue

    # ODB refuses swapMaster between masters with different pin lists, so
    # the scan flop is a new instance of the same name on the same nets.
    set master [$db findMaster SDFH${size}_ASAP7_75t_${flavour}]
    if {$master eq "NULL"} {
        error "scan_flops: no SDFH${size} for $master_name"
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}.plain"
    set scan_inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}

puts "scan_flops: $swapped flops replaced by SDFH, synchronizer flops kept: [dict keys $synchronizer]"
