# ============================================================================
# spare_map.tcl : map and list of the spare cell groups of a database
# ============================================================================
# INPUT is a database from the spare stage on. Prints the grid of
# flow/place_spares.tcl, north row first, with the group whose cells lie in
# each grid cell (-- where there is none), then one line a group: its
# lower-left corner, its cells and how many of its gates a metal-only
# change has used (output connected).

if {![info exists ::env(INPUT)] || ![file isfile $::env(INPUT)]} {
    error "spare_map: INPUT names no database ([expr {[info exists ::env(INPUT)] ? $::env(INPUT) : {unset}}])"
}
read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

set channel [open flow/place_spares.tcl]
set text [read $channel]
close $channel
if {![regexp -line {^set pitch\s+([0-9.]+)\s*$} $text -> pitch]} {
    error "spare_map: no pitch in flow/place_spares.tcl"
}
set columns [expr {max(1, int(floor(double([$core dx]) / ($pitch * $dbu))))}]
set rows    [expr {max(1, int(floor(double([$core dy]) / ($pitch * $dbu))))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]

set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_g([0-9]+)_(.+)$} [$inst getName] -> number member]} {
        dict lappend groups [scan $number %d] $inst
    }
}
if {![dict size $groups]} {
    error "spare_map: $::env(INPUT) holds no spare cells"
}

set map {}
set lines {}
foreach number [lsort -integer [dict keys $groups]] {
    set x0 {}
    set y0 {}
    set used 0
    foreach inst [dict get $groups $number] {
        set box [$inst getBBox]
        if {$x0 eq {} || [$box xMin] < $x0} {
            set x0 [$box xMin]
        }
        set y0 [$box yMin]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match *_tie [$inst getName]]} {
                incr used
            }
        }
    }
    set i [expr {int(($x0 - [$core xMin]) / $pitch_x)}]
    set j [expr {int(($y0 - [$core yMin]) / $pitch_y)}]
    dict set map $j $i $number
    lappend lines [format "spare_g%02d  x %7.3f  y %7.3f  %2d cells  %d used" \
        $number [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [llength [dict get $groups $number]] $used]
}

puts [format "spare groups: %d, grid %d x %d cells of %.2f x %.2f um" \
    [dict size $groups] $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
puts "map, north row at the top, west at the left:"
for {set j [expr {$rows - 1}]} {$j >= 0} {incr j -1} {
    set line ""
    for {set i 0} {$i < $columns} {incr i} {
        if {[dict exists $map $j $i]} {
            append line [format " %3d" [dict get $map $j $i]]
        } else {
            append line "  --"
        }
    }
    puts $line
}
foreach line $lines {
    puts $line
}
