# ============================================================================
# flavour_swap.tcl : threshold flavour swaps that keep the layout's wires
# ============================================================================
# The flavours of a cell (R, L and SL) share one footprint and its pin
# shapes, so a swap between them changes no wire. Sourced by the base's ECO
# stage (eco.tcl) and by revision B's hold step (revb_hold.tcl), after the
# session has read extracted parasitics for both corners and its
# constraints.

# The flavour of a master name (the last field: L, R or SL), and the name
# without it
proc master_flavour {name} {
    return [lindex [split $name _] end]
}
proc flavour_base {name} {
    return [join [lrange [split $name _] 0 end-1] _]
}

# Hold by threshold flavour: on each hold path at FF under the target, a
# cell of the data path, from the endpoint back to the launching register
# and then the endpoint's register, takes the next slower flavour (SL,
# then L, then R) of the same width, and keeps it only where the hold
# slack rises, no hold path at FF ends worse than the worst before, and
# setup at SS stays at or above the smaller of its value before and the
# margin. An endpoint whose path no swap helps is passed over, and the
# next endpoint under the target is taken, for at most 200 rounds. The
# clock tree is never swapped. A swap keeps the layout's wires, where a
# new buffer makes the router revisit its neighbours (r14: 578 spacing
# markers on clock wires that no change touched). What the swaps leave is
# left to repair_timing's buffers.
proc swap_hold_cells {hold_target setup_margin} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set order {SL L R}
    set swaps 0
    set tried {}
    set passed_over {}
    for {set round 1} {$round <= 200} {incr round} {
        set paths [find_timing_paths -path_delay min -corner fast -slack_max $hold_target \
            -group_path_count 400 -endpoint_path_count 1]
        set path ""
        foreach candidate $paths {
            if {![dict exists $passed_over [get_full_name [$candidate pin]]]} {
                set path $candidate
                break
            }
        }
        if {$path eq ""} {
            break
        }
        set slack    [sta::time_sta_ui [$path slack]]
        set end_pin  [$path pin]
        set endpoint [get_full_name $end_pin]
        # Cells of the path, endpoint first, up to the launching register:
        # the clock tree in front of it is never swapped. The data path
        # cells nearest the endpoint are tried first, the endpoint's own
        # register last.
        # Cells are kept as database instances: a name from the timer
        # (main_codes[2]) differs from the database's (main_codes\[2\]).
        set cells {}
        foreach pin [[$path path] pins] {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} {
                continue
            }
            set inst [sta::sta_to_db_inst $cell]
            if {$inst in $cells} {
                continue
            }
            lappend cells $inst
            set master [get_property [get_lib_cells -of_objects $cell] name]
            if {[llength $cells] > 1 && [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
                break
            }
        }
        # Path objects do not outlive a new timing query: every field of
        # the path is read above, before this one.
        set setup_floor [expr {min([sta::worst_slack -corner slow -max], $setup_margin)}]
        set hold_floor  [sta::worst_slack -corner fast -min]
        set done 0
        foreach inst [concat [lrange $cells 1 end] [lrange $cells 0 0]] {
            set name [$inst getName]
            if {[dict exists $tried $name]} {
                continue
            }
            dict set tried $name 1
            if {[$inst isDoNotTouch]} {
                continue
            }
            set master [[$inst getMaster] getName]
            set index [lsearch -exact $order [master_flavour $master]]
            if {$index < 0 || $index == [llength $order] - 1} {
                continue
            }
            set slower [$db findMaster [flavour_base $master]_[lindex $order [expr {$index + 1}]]]
            if {$slower eq "NULL" || [$slower getWidth] != [[$inst getMaster] getWidth]} {
                continue
            }
            set old [$inst getMaster]
            $inst swapMaster $slower
            set again [find_timing_paths -path_delay min -corner fast -to $end_pin -group_path_count 1]
            set hold_after  [sta::time_sta_ui [[lindex $again 0] slack]]
            set setup_after [sta::worst_slack -corner slow -max]
            # A register's own flavour also sets its hold time at D: the
            # swap must leave no hold path worse than the worst before it.
            set worst_after [sta::worst_slack -corner fast -min]
            if {$hold_after > $slack && $setup_after >= $setup_floor && $worst_after >= $hold_floor} {
                puts [format "flavour swap: hold at %s %.1f -> %.1f ps: %s %s -> %s (worst setup at SS %.1f ps)" \
                    $endpoint $slack $hold_after $name $master [$slower getName] $setup_after]
                incr swaps
                set done 1
                break
            }
            $inst swapMaster $old
        }
        if {!$done} {
            puts [format "flavour swap: hold at %s (%.1f ps): no flavour swap on its path helps" $endpoint $slack]
            dict set passed_over $endpoint 1
        }
    }
    puts "flavour swap: $swaps threshold flavour swaps for hold, worst hold at FF [format %.1f [sta::worst_slack -corner fast -min]] ps"
    return $swaps
}
