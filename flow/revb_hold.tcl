# ============================================================================
# revb_hold.tcl : revision B hold step on its routed database
# ============================================================================
# Revision B routes every net again from its guides (revb.tcl), so hold
# paths far from the changed cone move by fractions of a picosecond against
# the base: on r16 one register path (main_codes[2] to
# u_upsamp.hist_new_codes[2]) ended at -0.2 ps at FF in sign-off, though
# the repair before the route saw it positive. This step reads the routed
# database and its own extraction (revb_extract.tcl, REVB_STAGE=revb, run
# just before it), and raises hold at FF to 10 ps by threshold flavour on
# the data path (flavour_swap.tcl), as the base's ECO stage does. A swap
# keeps footprint, pins and wires, so nothing is routed and the fill stays.
# The swaps are appended to the touched-instance report and the views are
# written again.

source flow/common.tcl
source flow/backend.tcl
source flow/views.tcl
source flow/revb_common.tcl
source flow/flavour_swap.tcl

set revb_dir   $build_dir/revb
set report_dir $revb_dir/report
set spef       $report_dir/6_final.spef

load_stage $revb_dir/6_final.odb func_revb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

require_file $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
read_constraints_with_tree func_revb

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set hold_before  [sta::worst_slack -corner fast -min]
set setup_before [sta::worst_slack -corner slow -max]

set swaps [swap_hold_cells 10.0 5.0]

set hold_after  [sta::worst_slack -corner fast -min]
set setup_after [sta::worst_slack -corner slow -max]

# Shift mode's hold at FF after the swaps, for the log: a slower flavour
# only adds delay, so it can not make a hold path worse.
read_constraints_with_tree shift_revb
set shift_hold [sta::worst_slack -corner fast -min]

set swapped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
        lassign [$inst getLocation] x y
        lappend swapped [list $name [dict get $before $name] [[$inst getMaster] getName] \
            [format "%.3f %.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    }
}

# The instances that revb.tcl listed as touched, and its count of base cells
set listed {}
set base_count 0
set channel [open $report_dir/touched_instances.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^(added|resized|moved)\s+(\S+)} $line -> kind name]} {
        dict set listed $name $kind
    }
    regexp {^touched\s+\d+ of (\d+) base cells} $line -> base_count
}
close $channel
if {!$base_count} {
    error "revb_hold: no touched count in $report_dir/touched_instances.txt"
}
set new_touched 0
foreach record $swapped {
    if {![dict exists $listed [lindex $record 0]]} {
        incr new_touched
    }
}
set touched_count [expr {[dict size $listed] + $new_touched}]
set share [expr {100.0 * $touched_count / $base_count}]

set channel [open $report_dir/touched_instances.txt a]
puts $channel ""
puts $channel "Threshold flavour swaps for hold on the routed database (flow/revb_hold.tcl), same footprint and wires:"
foreach record $swapped {
    lassign $record name old new place
    puts $channel [format "%-8s %-44s %-24s %-24s %-24s" resized $name $old $new $place]
}
puts $channel [format "hold swaps              %6d" [llength $swapped]]
puts $channel [format "worst hold at FF        %6.1f ps before the swaps, %.1f ps after (func_revb; shift_revb %.1f ps)" \
    $hold_before $hold_after $shift_hold]
puts $channel [format "worst setup at SS       %6.1f ps before the swaps, %.1f ps after" $setup_before $setup_after]
puts $channel [format "touched after swaps     %6d of %d base cells, %.3f%% (limit 4%%)" $touched_count $base_count $share]
close $channel
puts [exec tail -n [expr {5 + [llength $swapped]}] $report_dir/touched_instances.txt]

if {$share > 4.0} {
    error [format "revb_hold: %.2f%% of the base's cells touched, over 4%%" $share]
}

if {$swaps != [llength $swapped]} {
    error "revb_hold: $swaps swaps reported, [llength $swapped] masters changed"
}
if {[llength $swapped]} {
    write_final_views $revb_dir
}
