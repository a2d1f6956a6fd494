# ============================================================================
# eco.tcl : repair on the routed database with extracted parasitics, fill
# ============================================================================
# The last stage of the base: starts from the routed database
# (build/.../route/5_2_route.odb, before fill) and its extraction
# (eco_extract.tcl), and writes build/.../eco/6_final.odb with its DEF and
# netlist. The stage repairs what only extracted parasitics show: slew
# limits, hold in both modes (the scan inputs' shift-mode budget included),
# and renames registers whose instance name equals a port's name. Cells
# that the repair leaves alone keep their places; only new and resized
# cells are legalized, and only their nets are routed again. Fill is
# placed last, after any routing: on r10 the stage started from the filled
# database, and its detailed route stopped three times on DRT-1231 (a pin
# without access point) at u_seq.queue[12][20]/SE, a net that it had not
# touched.

source flow/common.tcl
source flow/backend.tcl
source flow/views.tcl
source flow/eco_names.tcl

set eco_dir    $build_dir/eco
set report_dir $eco_dir/report
file mkdir $report_dir

load_stage $build_dir/route/5_2_route.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Registers named after ports
# ----------------------------------------------------------------------------

set channel [open $report_dir/renamed.txt w]
set renamed [rename_port_named_instances $channel]
close $channel
puts "eco: $renamed instances named after ports renamed ($report_dir/renamed.txt)"

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The SPEF comes from a session of its own (eco_extract.tcl): extraction
# in this session would drop the router's patches before the route.
require_file $report_dir/6_base.spef
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $report_dir/6_base.spef
}
read_constraints_with_tree flow
report_stage_slack "eco before" $report_dir/slack_before.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every cell as it stands, so that new and resized cells can be told apart
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

set_dont_use [flow_dont_use]

# ----------------------------------------------------------------------------
# Slew by threshold flavour
# ----------------------------------------------------------------------------

set eco_slew_margin 10

# master_flavour, flavour_base and swap_hold_cells
source flow/flavour_swap.tcl

# Each driver of a net over the tightened limit takes the next faster
# flavour (R, then L, then SL) while one is left and the net stays over;
# returns the number of swaps.
proc swap_slew_drivers {margin} {
    set limit [expr {320.0 * (100.0 - $margin) / 100.0}]
    set db    [ord::get_db]
    set order {R L SL}
    set swaps 0
    for {set round 1} {$round <= 2} {incr round} {
        set drivers {}
        foreach pin [get_pins -hierarchical *] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew <= $limit} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] $slew
            }
        }
        puts "eco: slew round $round, [dict size $drivers] drivers of load pins over [format %.1f $limit] ps"
        if {![dict size $drivers]} {
            break
        }
        foreach {name slew} $drivers {
            set inst   [[ord::get_db_block] findInst $name]
            set master [[$inst getMaster] getName]
            set index  [lsearch -exact $order [master_flavour $master]]
            if {$index < 0 || $index == [llength $order] - 1} {
                puts "eco: $name ($master) has no faster flavour"
                continue
            }
            set faster [flavour_base $master]_[lindex $order [expr {$index + 1}]]
            set new [$db findMaster $faster]
            if {$new eq "NULL" || [$new getWidth] != [[$inst getMaster] getWidth]} {
                puts "eco: $name ($master) has no faster flavour of the same width"
                continue
            }
            puts [format "eco: %s %s -> %s (load slew %.1f ps)" $name $master $faster $slew]
            $inst swapMaster $new
            incr swaps
        }
    }
    puts "eco: $swaps threshold flavour swaps for slew"
    return $swaps
}

# ECO_REPAIR=0 leaves out the repair: the stage then only renames, and the
# layout stays as routed.
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"}]
puts "eco: repair [expr {$repair ? "on" : "off"}]"
if {$repair} {

    # Slew, with the margin that extraction lacks against sign-off's own
    # extraction, is first mended by a faster threshold flavour of each
    # driver: the flavours share one footprint and pin shapes, so the
    # layout keeps its wires (r11: a detailed route after one new buffer
    # stalled at 566 markers). What a swap does not mend is left to
    # repair_design, which buffers and so needs the route below.
    # The swap comes before the incremental global route opens: a master
    # swapped inside it marks the cell's nets dirty, and closing it then
    # destroys their wires (r11: three nets left open at sign-off's LVS).
    swap_slew_drivers $eco_slew_margin

    # Scan inputs carry a hold budget in shift mode only (zero at the mean
    # clock arrival), as in the global-route stage.
    unset_path_exceptions -hold -from [get_ports scan_in*]
    set_input_delay -min 0.0 {*}[at_mean_arrival clk] -add_delay [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
    set_input_delay -min 0.0 {*}[at_mean_arrival cfg_clk] -add_delay [get_ports {scan_in[8]}]

    # Hold at FF is raised to 10 ps by threshold flavour, where the swaps
    # reach it: a top level that times this block flat read hold inside a
    # block 4 to 6 ps worse than the block alone (the sign-off command's
    # notes on closing, asap7 at 20,000 cells and more), and this stage's
    # timing equals sign-off's (r34: +4.3 ps at FF in both). On r34's routed
    # database, 134 swaps (127 scan flip-flops from L to R, most of them
    # launching the fetch response into the tile write data) took hold at
    # FF from +4.3 to +10.0 ps with setup at SS unchanged (+8.5 ps).
    swap_hold_cells 10.0 5.0
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin -cap_margin 10 -verbose

    # Hold is repaired where it misses on these parasitics, with no margin:
    # the stage's timing and sign-off's agreed on r10 (+2.0 ps at FF against
    # a pass), and each new cell can leave neighbouring pins without access
    # for the router.
    repair_timing -hold -hold_margin 0.0 -setup_margin 0.0 -max_buffer_percent 1 -verbose

} else {
    global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

# A cell that only took another threshold flavour keeps its place and its
# wires; new cells and cells of another size are placed and routed again.
set changed {}
set is_changed {}
set swapped {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $master} {
        continue
    }
    if {[dict exists $before $name] && [flavour_base [dict get $before $name]] eq [flavour_base $master]} {
        lappend swapped "$name [dict get $before $name] $master"
        continue
    }
    lappend changed $inst
    dict set is_changed $name 1
}
set channel [open $report_dir/swapped.txt w]
foreach line $swapped {
    puts $channel $line
}
close $channel
puts "eco: [llength $swapped] cells took another threshold flavour ($report_dir/swapped.txt)"
puts "eco: [llength $changed] cells new or resized"

# Unchanged cells are locked while the placer legalizes the others.
proc legalize_changed {changed is_changed} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# The signal nets of an instance, into the dict of nets to route again
proc add_signal_nets {inst} {
    global touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        dict set touched [$net getName] $net
    }
}

# The nets of changed cells lose their wires and are routed again, and so
# do the signal nets of the cells within 2 um of them: a new cell next to
# a pin can take its access point. Clock nets keep their wires.
proc nets_to_route {changed is_changed} {
    global touched dbu
    set block  [ord::get_db_block]
    set margin [expr {round(2.0 * $dbu)}]
    set touched {}
    set neighbours 0
    foreach inst $changed {
        add_signal_nets $inst
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        foreach other [$block getInsts] {
            if {[dict exists $is_changed [$other getName]]} {
                continue
            }
            set other_box [$other getBBox]
            if {[$other_box xMax] > $x0 && [$other_box xMin] < $x1 && [$other_box yMax] > $y0 && [$other_box yMin] < $y1} {
                add_signal_nets $other
                incr neighbours
            }
        }
    }
    puts "eco: $neighbours neighbouring cells"
    return $touched
}

proc destroy_wires {nets} {
    foreach {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# The router's markers: one 'violation type' entry each
proc count_markers {drc_report} {
    set violations 0
    if {[file exists $drc_report]} {
        set channel [open $drc_report]
        foreach line [split [read $channel] \n] {
            if {[string match "*violation type*" $line]} {
                incr violations
            }
        }
        close $channel
    }
    return $violations
}

# Nets whose pins a router error names (DRT-1231 gives instance/pin)
proc nets_in_message {message} {
    set block [ord::get_db_block]
    set nets {}
    foreach word [regexp -all -inline {[^\s]+/[A-Za-z0-9_]+} $message] {
        set slash [string last / $word]
        set inst  [$block findInst [string range $word 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$net getSigType] ni {POWER GROUND CLOCK}} {
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

set drc_report $report_dir/6_eco_drc.rpt
if {[llength $changed]} {
    legalize_changed $changed $is_changed
    set channel [open $report_dir/changed.txt w]
    foreach inst $changed {
        puts $channel "[$inst getName] [[$inst getMaster] getName]"
    }
    close $channel

    set touched [nets_to_route $changed $is_changed]
    destroy_wires $touched
    puts "eco: [dict size $touched] nets to route again"
    global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

    # Detailed route. Where the router stops on a pin without access point
    # (DRT-1231), that pin's net loses its wires too and the route runs
    # again, at most twice.
    for {set attempt 1} {1} {incr attempt} {
        file delete $drc_report
        # The error that catch returns holds only the message's code; the
        # pin is named in the router's log line, which the tee keeps.
        utl::teeStringBegin
        set failed [catch {
            detailed_route \
                -output_drc           $drc_report \
                -output_maze          $report_dir/6_eco_maze.log \
                -drc_report_iter_step 10 \
                -verbose              1
        } message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set lines [lsearch -all -inline [split $output \n] "*DRT-1231*"]
        set blocked [nets_in_message [join [concat [list $message] $lines] \n]]
        puts "eco: detailed route attempt $attempt stopped: $message"
        if {$attempt >= 3 || ![dict size $blocked]} {
            error "eco: detailed route stopped: $message"
        }
        puts "eco: nets routed again: [dict keys $blocked]"
        global_route -start_incremental
        destroy_wires $blocked
        global_route -end_incremental
    }

    set violations   [count_markers $drc_report]
    set antenna_nets [check_antennas -report_file $report_dir/antennas.txt]
    puts "eco: $violations router violations, $antenna_nets antenna nets"
    if {![design_is_routed]} {
        error "eco: nets are left unrouted"
    }
    if {$violations || $antenna_nets} {
        write_db $eco_dir/6_eco_unclean.odb
        error "eco: $violations router violations ($drc_report), $antenna_nets antenna violations"
    }
} else {
    # Nothing changed: placement and wires stay as routed.
    global_route -end_incremental
    if {![design_is_routed]} {
        error "eco: nets lost their wires though no cell was placed or routed again"
    }
    set channel [open $report_dir/changed.txt w]
    close $channel
}

# ----------------------------------------------------------------------------
# Fill, supplies
# ----------------------------------------------------------------------------

# Every row gap is filled, down to one site, with plain fill cells of each
# threshold, whose implant the placer matches to the neighbours; the taps
# stay. Decap cells are left out, since after routing their metal can
# break spacing to wires.
set fill_cells {}
foreach vt $vt_tags {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose

# Clock, repair and fill cells added since the grid was built
global_connect
check_supply_connections

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_final_views $eco_dir
