# -----------------------------------------------------------------------------
# slvt_share.tcl
# Share of SLVT cells in the placed block
# -----------------------------------------------------------------------------

set project [file dirname [file dirname [file normalize [info script]]]]
set placed  "$project/build/flow/orfs/results/asap7/sapodilla_aqm/base/3_place.odb"
if {[info exists ::env(SLVT_DB)] && $::env(SLVT_DB) ne ""} { set placed $::env(SLVT_DB) }
set limit 28.0
if {[info exists ::env(SLVT_LIMIT_PCT)] && $::env(SLVT_LIMIT_PCT) ne ""} { set limit $::env(SLVT_LIMIT_PCT) }

proc give_up {reason} {
    puts "slvt_share FAIL: $reason"
    exit 1
}

if {![string is double -strict $limit]} { give_up "SLVT_LIMIT_PCT is not a number ($limit)" }
if {![file isfile $placed]} { give_up "no database at $placed" }
if {[catch {read_db $placed} message]} { give_up "read_db $placed: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "$placed holds no block" }

# =============================================================================
# Count by Vt
# =============================================================================
# Taps, fill and the SRAMs carry no Vt flavour and are left out. Any other
# master must end in a flavour suffix, because a cell that slipped through
# uncounted would lower the share.
set count [dict create SLVT 0 LVT 0 RVT 0]
set skipped 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set type   [$master getType]

    if {$type in {CORE_WELLTAP CORE_SPACER} || ($type eq "BLOCK" && [string match fakeram* $name])} {
        incr skipped
        continue
    }

    switch -regexp -- $name {
        {_ASAP7_75t_SL$} { dict incr count SLVT }
        {_ASAP7_75t_L$}  { dict incr count LVT }
        {_ASAP7_75t_R$}  { dict incr count RVT }
        default          { dict set unknown $name $type }
    }
}

# =============================================================================
# Verdict
# =============================================================================
set total [expr {[dict get $count SLVT] + [dict get $count LVT] + [dict get $count RVT]}]
puts "database  $placed"
dict for {flavour number} $count {
    puts [format "%-8s %8d  %6.2f%%" $flavour $number [expr {$total ? 100.0 * $number / $total : 0.0}]]
}
puts [format "%-8s %8d" total $total]
puts [format "%-8s %8d  (taps, fill and SRAMs)" skipped $skipped]

if {[dict size $unknown]} {
    dict for {name type} $unknown { puts "no Vt flavour: $name ($type)" }
    give_up "[dict size $unknown] masters without a Vt suffix"
}
if {$total == 0} { give_up "no standard cells counted" }

set share [expr {100.0 * [dict get $count SLVT] / $total}]
if {$share > $limit} {
    puts [format "slvt_share FAIL: %.2f%% SLVT, limit %.2f%%" $share $limit]
    exit 1
}
puts [format "slvt_share PASS: %.2f%% SLVT, limit %.2f%%" $share $limit]
