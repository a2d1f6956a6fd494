# ============================================================================
# metal_eco_route.tcl : metal-only change, step 2 - route the changed nets
# ============================================================================
# A router session on a routed database does not hold its wires: detailed
# routing moves neighbours and clock trunks whatever the wire type or
# dont_touch. So the changed nets are routed in a scratch session read from
# the patched DEF (libraries by read_lef, as the flow reads them), in which
# every other signal net is special, its routed shapes turned into special
# wires (rectangles and vias, with the wire's extensions, the router's
# patches and non-default widths). The router takes special wires as fixed
# shapes and routes only the remaining nets: the changed ones. Their new
# wiring is written as text (metal_eco_wires.tcl) for the splice
# (metal_eco_splice.tcl); nothing of this session is kept otherwise.
#
# Settings are the flow's: signal layers M2 to M7, clock layers M4 to M7,
# the global-route layer adjustment of 0.25 (common.tcl, apply_settings),
# and the detailed route options of the routing stage (route.tcl). The
# thread count is pinned (FLOW_THREADS), so that a run repeats.
#
# Environment:
#   METAL_ECO_WORK   folder of the change's working files: reads
#                    patched.def and changed_nets.txt; writes wires.txt,
#                    held.def, route.txt and the router's reports
# The step stops if the router leaves a marker or a changed net unrouted.

source flow/common.tcl
source flow/metal_eco_wires.tcl

if {![info exists ::env(METAL_ECO_WORK)] || $::env(METAL_ECO_WORK) eq ""} {
    metal_eco::fail "METAL_ECO_WORK is not set"
}
set work_dir $::env(METAL_ECO_WORK)
require_file $work_dir/patched.def
set changed_names [metal_eco::read_net_list $work_dir/changed_nets.txt]

read_physical_libraries
read_def $work_dir/patched.def
set block [ord::get_db_block]
set tech  [$block getTech]

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

set changed {}
foreach name $changed_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        # A removed net has nothing to route.
        continue
    }
    if {[$net isSpecial]} {
        metal_eco::fail "changed net $name is special in the patched DEF"
    }
    if {[$net getWire] ne "NULL"} {
        metal_eco::fail "changed net $name has a wire in the patched DEF"
    }
    dict set changed $name $net
}

# Every unchanged net of two or more terminals has its wire: the base
# must be routed, or the net would stay open.
set unrouted {}
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
        continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    metal_eco::fail "[llength $unrouted] unchanged nets have no wire in the patched DEF: [lrange $unrouted 0 9]"
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------------
# Global route of the changed nets
# ----------------------------------------------------------------------------

# The global router skips nets that have wires and counts their wires as
# blockages, while it ignores special wires of signal nets. So it runs
# before the other nets are made special: it then routes only the changed
# nets (the only ones without wires) around the wiring that stays, and
# guides only them. With no changed net there is nothing to route, and
# the detailed router, which stops without guides (DRT-0626), is not run.
#
# pin_access is not called here, unlike the flow's global-route stage: it
# loads the router's own copy of the design, which detailed_route then
# reuses as it is. Called before the hold, it left the held nets as
# ordinary routed nets in that copy, and the detailed router routed them
# again (on this method's test design, the ORFS gcd example with spares,
# 332 of 439 held nets after 64 iterations, with up to 101 markers); the detailed router finds the pins' access itself.
if {[dict size $changed]} {
    set started [clock milliseconds]
    global_route \
        -congestion_iterations  50 \
        -congestion_report_file $work_dir/route_congestion.rpt \
        -verbose
    puts [format "metal_eco: global route in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

# A held net keeps its non-default rule (the clock tree's double
# spacing), so that new wires keep that spacing from the held clock wires.
set started [clock milliseconds]
set held        0
set held_shapes 0
set held_names  {}
set held_rules  0
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        lappend held_names [$net getName]
    }
    incr held_shapes [metal_eco::hold_as_special $net]
    if {[$net getNonDefaultRule] ne "NULL"} {
        incr held_rules
    }
    incr held
}
puts [format "metal_eco: %d nets held as special wires (%d shapes; %d with a non-default rule) in %.1f s; %d nets to route" \
    $held $held_shapes $held_rules [expr {([clock milliseconds] - $started) / 1000.0}] [dict size $changed]]

# The special wires as the router gets them
set held_swires {}
foreach name $held_names {
    dict set held_swires $name [metal_eco::swire_lines [$block findNet $name]]
}

# The held wiring as the router sees it, for the comparison with the
# patched DEF (metal_eco_held.py)
write_def $work_dir/held.def

# ----------------------------------------------------------------------------
# Places to avoid
# ----------------------------------------------------------------------------

# The router here does not see every spacing rule against held special
# wires: on eco1 (r15) the router's checker on the spliced database found
# three corner-spacing markers between new and held wires that this
# session had not reported. The splice session's check writes each such
# marker's place to avoid.txt (LAYER X0 Y0 X1 Y1 in um); the next attempt
# puts a routing obstruction on that layer over the place itself, widened
# by one database unit on each side so that a marker of no width still
# gives an area. The router keeps its own spacing from an obstruction, so
# the new shape moves off the corner. An obstruction widened by two track
# pitches covered the only M2 access of spare_g66_tie_lo on revb_eco1
# (release 1.1's make signoff, attempt 2: a short against the
# obstruction that the router could not remove).
# Obstructions exist only in this session: the splice takes the changed
# nets' wiring alone.
set avoided 0
if {[file exists $work_dir/avoid.txt]} {
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $work_dir/avoid.txt]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 5} {
            metal_eco::fail "unread line in $work_dir/avoid.txt: $line"
        }
        lassign $line layer_name ax0 ay0 ax1 ay1
        set layer [metal_eco::find_layer $tech $layer_name]
        set widen 1
        odb::dbObstruction_create $block $layer \
            [expr {round($ax0 * $dbu) - $widen}] [expr {round($ay0 * $dbu) - $widen}] \
            [expr {round($ax1 * $dbu) + $widen}] [expr {round($ay1 * $dbu) + $widen}]
        incr avoided
    }
    close $channel
}
puts "metal_eco: $avoided places blocked from earlier checks"

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------

set drc_report $work_dir/route_drc.rpt
file delete $drc_report
set violations 0
if {[dict size $changed]} {
    set started [clock milliseconds]
    detailed_route \
        -output_drc           $drc_report \
        -output_maze          $work_dir/route_maze.log \
        -drc_report_iter_step 10 \
        -verbose              1
    puts [format "metal_eco: detailed route in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
    set violations [detailed_route_num_drvs]

    # The marker report agrees with the count: one 'violation type' entry
    # a marker.
    require_file $drc_report
    set channel [open $drc_report]
    set entries 0
    foreach line [split [read $channel] \n] {
        if {[string match "*violation type*" $line]} {
            incr entries
        }
    }
    close $channel
    if {$entries != $violations} {
        metal_eco::fail "the router counts $violations markers, its report $drc_report $entries"
    }
}

# Every changed net of two or more terminals has a wire now.
set open_nets {}
dict for {name net} $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend open_nets $name
    }
}

# A held net keeps its special wires as they were given, and gets no
# routed wire. (Had the router routed a held net again, it would write it
# back as a routed wire.)
set moved {}
foreach name $held_names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL" || [metal_eco::swire_lines $net] ne [dict get $held_swires $name]} {
        lappend moved $name
    }
}

metal_eco::write_wires $work_dir/wires.txt [dict values $changed]

set channel [open $work_dir/route.txt w]
puts $channel "nets_held $held"
puts $channel "shapes_held $held_shapes"
puts $channel "nets_routed [dict size $changed]"
puts $channel "places_avoided $avoided"
if {[dict size $changed]} {
    puts $channel "router_markers $violations"
} else {
    puts $channel "router_markers not measured: no changed net, the router was not run"
}
puts $channel "nets_open [llength $open_nets]"
puts $channel "held_nets_moved [llength $moved]"
puts $channel "threads [ord::thread_count]"
close $channel

if {[dict size $changed] == 0} {
    puts "metal_eco: no changed net; nothing routed"
}
if {[llength $moved]} {
    metal_eco::fail "the router moved [llength $moved] held nets: [lrange $moved 0 19]"
}
if {[llength $open_nets]} {
    metal_eco::fail "changed nets left without a wire: $open_nets"
}
if {$violations} {
    metal_eco::fail "the router left $violations markers ($drc_report)"
}
puts "metal_eco: [dict size $changed] changed nets routed, $violations router markers ($work_dir/wires.txt)"
