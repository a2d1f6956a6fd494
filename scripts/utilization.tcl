# ============================================================================
# utilization.tcl : core utilization of a placed or routed database
# ============================================================================
# Utilization as the specification defines it: standard cells with taps,
# without fill and decap, plus macros, over the core area. INPUT is an .odb.

if {![info exists ::env(INPUT)] || ![file isfile $::env(INPUT)]} {
    error "utilization: INPUT names no database ([expr {[info exists ::env(INPUT)] ? $::env(INPUT) : {unset}}])"
}
read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0.0} {
    error "utilization: $::env(INPUT) has no core area"
}

set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set unplaced   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
        continue
    } elseif {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$unplaced} {
    error "utilization: $unplaced instances of $::env(INPUT) are not placed"
}

set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "core_area_um2      %10.1f" $core_area]
puts [format "cell_area_um2      %10.1f" $cell_area]
puts [format "tap_area_um2       %10.1f" $tap_area]
puts [format "macro_area_um2     %10.1f" $macro_area]
puts [format "utilization_pct    %10.2f" $utilization]
