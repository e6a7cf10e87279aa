# -----------------------------------------------------------------------------
# clock_tree.tcl
# SRAM clock pins off the tree, clock wire estimate
# -----------------------------------------------------------------------------

# SRAM clock pins
# The tree builder gives macro clock pins a tree of their own, which clocks
# the SRAMs well before the registers. Their pins leave the clock net here and
# join the register tree in post_cts.tcl. ORFS sources this file inside a
# procedure, so the list is global.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "clock_tree: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# clock wire estimate
# Clock nets above the leaf level route on M6 and M7 only (global_route.tcl),
# so the tree is sized with their resistance and not the platform's clock
# wire of 51 ohm/um.
set_wire_rc -clock -layers {M6 M7}
