# ============================================================================
# resid_pins.tcl : the residual bus at the north end of the west edge
# ============================================================================
# Revision B moves the residual bus (resid_valid, resid_ready, resid_data,
# 38 pins) to the north end of the west edge, in the same order and pitch
# (Requirements, Revision B). Sourced by the revision B stage and by the
# residual pin trial, after flow/revb_common.tcl.

# The bus keeps its layer, order and pitch: every pin moves by one offset,
# which puts the northmost pin as far below the die's top edge as the
# southmost pin now stands above its bottom edge, rounded down to the
# track pitch of the pins' layer. The span after the move must hold no
# other pin of the west edge. Writes one line per pin (old and new y) to
# the report and returns the offset in database units.
proc move_residual_pins {report_path} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set names [revb_residual_names]

    set residual {}
    foreach name $names {
        set bterm [$block findBTerm $name]
        set pins  [$bterm getBPins]
        if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
            error "resid_pins: pin $name has not exactly one shape"
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        if {[$box xMin] != [$die xMin]} {
            error "resid_pins: pin $name is not on the west edge"
        }
        lappend residual [list $name [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$box getTechLayer] getName]]
    }
    if {[llength $residual] != 38} {
        error "resid_pins: [llength $residual] residual pins found, 38 expected"
    }
    set residual [lsort -integer -decreasing -index 1 $residual]
    set layers [lsort -unique [lmap pin $residual {lindex $pin 5}]]
    if {[llength $layers] != 1} {
        error "resid_pins: residual pins on several layers: $layers"
    }
    set layer_name [lindex $layers 0]
    set layer      [$tech findLayer $layer_name]

    set north_old   [lindex $residual 0 2]
    set south_old   [lindex $residual end 1]
    set margin      [expr {$south_old - [$die yMin]}]
    set tracks      [lsort -integer [[$block findTrackGrid $layer] getGridY]]
    set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set offset      [expr {[$die yMax] - $margin - $north_old}]
    set offset      [expr {$offset - $offset % $track_pitch}]
    puts [format "resid_pins: y %.3f .. %.3f um on %s, offset %.3f um" \
        [expr {$south_old / double($dbu)}] [expr {$north_old / double($dbu)}] $layer_name [expr {$offset / double($dbu)}]]

    set span_low  [expr {$south_old + $offset}]
    set span_high [expr {$north_old + $offset}]
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in $names} {
            continue
        }
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box xMin] == [$die xMin] && [$box yMax] > $span_low && [$box yMin] < $span_high} {
                    error "resid_pins: [$bterm getName] lies in the residual pins' new span"
                }
            }
        }
    }

    set channel [open $report_path w]
    puts $channel [format "%-16s %-6s %12s %12s" pin layer "old y um" "new y um"]
    foreach pin $residual {
        lassign $pin name low high left right
        set centre_x [expr {($left + $right) / 2.0 / $dbu}]
        set centre_y [expr {($low + $high + 2 * $offset) / 2.0 / $dbu}]
        place_pin -pin_name $name -layer $layer_name -location [list $centre_x $centre_y] \
            -pin_size [list [expr {($right - $left) / double($dbu)}] [expr {($high - $low) / double($dbu)}]] \
            -force_to_die_boundary
        set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
        if {[$box yMin] != $low + $offset || [$box yMax] != $high + $offset || [$box xMin] != $left
                || [$box xMax] != $right || [[$box getTechLayer] getName] ne $layer_name} {
            close $channel
            error "resid_pins: $name placed at [$box xMin] [$box yMin] [$box xMax] [$box yMax], not at the shifted place"
        }
        puts $channel [format "%-16s %-6s %12.3f %12.3f" $name $layer_name [expr {$low / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
    close $channel
    puts "resid_pins: [llength $residual] residual pins moved ($report_path)"
    return $offset
}
