# ============================================================================
# revb.tcl : revision B ECO on the base's final database
# ============================================================================
# Starts from build/.../eco/6_final.odb and its extraction (revb_extract.tcl,
# REVB_STAGE=base) and writes build/.../revb/6_final.odb with its DEF and
# netlist. The residual bus moves to the north end of the west edge, and
# only the cells and nets between revision B's ports and their registers
# may be sized or buffered. The clock tree, the memories, the registers and
# every other cell keep their masters and places.

source flow/common.tcl
source flow/backend.tcl
source flow/views.tcl
source flow/revb_common.tcl

set base_odb   $build_dir/eco/6_final.odb
set revb_dir   $build_dir/revb
set report_dir $revb_dir/report
file mkdir $report_dir

load_stage $base_odb func_revb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [format "%.3f" [expr {$value / double($::dbu)}]]
}

# ----------------------------------------------------------------------------
# Base records
# ----------------------------------------------------------------------------

set base_instances [record_instances]
set base_macros    [record_macros]
set base_clock     [record_clock_network]
set base_count     0
foreach inst [$block getInsts] {
    if {[counted_instance $inst]} {
        incr base_count
    }
}
puts "revb: base has $base_count cells, [dict size $base_macros] memories,\
    [dict size [dict get $base_clock cells]] clock tree cells, [dict size [dict get $base_clock sinks]] clock sinks"

# Fill is removed before any change and placed again after the route: the
# base's own ECO stopped on DRT-1231 when it routed with fill in place.
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Residual pins to the north end of the west edge
# ----------------------------------------------------------------------------

# The bus keeps its layer, order and pitch: every pin moves by one offset,
# which puts the northmost pin as far below the die's top edge as the
# southmost pin stood above its bottom edge, rounded down to the track
# pitch of the pins' layer.
set die [$block getDieArea]
set residual {}
foreach name [revb_residual_names] {
    set pins [[$block findBTerm $name] getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
        error "revb: pin $name has not exactly one shape"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[$box xMin] != [$die xMin]} {
        error "revb: pin $name is not on the west edge"
    }
    lappend residual [list $name [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$box getTechLayer] getName]]
}
if {[llength $residual] != 38} {
    error "revb: [llength $residual] residual pins found, 38 expected"
}
set residual [lsort -integer -decreasing -index 1 $residual]
set layers [lsort -unique [lmap pin $residual {lindex $pin 5}]]
if {[llength $layers] != 1} {
    error "revb: residual pins on several layers: $layers"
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
puts "revb: residual pins y [microns $south_old] .. [microns $north_old] um on $layer_name, offset [microns $offset] um"

# The span after the move must hold no other pin of the west edge.
set residual_names [revb_residual_names]
set span_low  [expr {$south_old + $offset}]
set span_high [expr {$north_old + $offset}]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $residual_names} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] == [$die xMin] && [$box yMax] > $span_low && [$box yMin] < $span_high} {
                error "revb: [$bterm getName] lies in the residual pins' new span"
            }
        }
    }
}

set pin_report [open $report_dir/pins_moved.txt w]
puts $pin_report [format "%-16s %-6s %12s %12s" pin layer "old y um" "new y um"]
foreach pin $residual {
    lassign $pin name low high left right
    set centre_x [expr {($left + $right) / 2.0 / $dbu}]
    set centre_y [expr {($low + $high + 2 * $offset) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer $layer_name -location [list $centre_x $centre_y] \
        -pin_size [list [expr {($right - $left) / double($dbu)}] [expr {($high - $low) / double($dbu)}]] \
        -force_to_die_boundary
    set pins [[$block findBTerm $name] getBPins]
    set box  [lindex [[lindex $pins 0] getBoxes] 0]
    if {[llength $pins] != 1 || [$box yMin] != $low + $offset || [$box yMax] != $high + $offset
            || [$box xMin] != $left || [$box xMax] != $right || [[$box getTechLayer] getName] ne $layer_name} {
        error "revb: $name placed at [$box xMin] [$box yMin] [$box xMax] [$box yMax], not at the shifted place"
    }
    puts $pin_report [format "%-16s %-6s %12s %12s" $name $layer_name [microns $low] [microns [$box yMin]]]
}
close $pin_report
puts "revb: [llength $residual] residual pins moved ($report_dir/pins_moved.txt)"

# ----------------------------------------------------------------------------
# Input buffers at the moved pins
# ----------------------------------------------------------------------------

# In the base each input port drives one buffer placed at its pin, and that
# buffer drives the port register. After the move the base buffer stands
# about 120 um south of its pin, at the end of an unbuffered port net: on
# the first revision B run, four of these nets gave 0.326 to 0.353 ns of
# slew at the buffer's input at SS (limit 0.32 ns), where the repair's
# placement estimate had left them unbuffered. Each moved input therefore
# gets a buffer at its new pin, of the master that the base's port
# buffering gave most residual inputs (BUFx12f, RVT; seven inputs drive a
# BUFx2 hold buffer first, too weak for the long wire), and the base
# buffer stays where it is. The output resid_ready keeps its base buffer,
# which drives the pin through the long wire.
set pin_buffer_master BUFx12f_ASAP7_75t_R
set core      [$block getCoreArea]
set pin_x     [expr {[$core xMin] / double($dbu) + 1.0}]
set pin_buffers {}
foreach pin $residual {
    lassign $pin name low high
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] ne "INPUT"} {
        continue
    }
    set net    [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        error "revb: input $name does not drive exactly one buffer"
    }
    set base_buffer [[lindex $iterms 0] getInst]
    set master      $pin_buffer_master
    set pin_y       [expr {($low + $high + 2 * $offset) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -location [list $pin_x $pin_y] \
        -buffer_name revb_pin_buffer -net_name revb_pin_net
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getName] eq [$base_buffer getName]} {
        error "revb: no buffer inserted at pin $name"
    }
    set buffer [[lindex $loads 0] getInst]
    lappend pin_buffers [list $name [$buffer getName] $master [$base_buffer getName]]
}
set channel [open $report_dir/pin_buffers.txt w]
puts $channel [format "%-16s %-24s %-24s %s" pin "new buffer" master "base buffer"]
foreach entry $pin_buffers {
    puts $channel [format "%-16s %-24s %-24s %s" {*}$entry]
}
close $channel
puts "revb: [llength $pin_buffers] buffers inserted at the moved input pins ($report_dir/pin_buffers.txt)"

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The base's extraction stands for every net but the residual port nets,
# whose pins moved: those are estimated from placement, as are the nets
# that the repair changes.
set base_spef $report_dir/6_base.spef
require_file $base_spef
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $base_spef
}
set residual_nets {}
foreach name $residual_names {
    set net [[$block findBTerm $name] getNet]
    lappend residual_nets [$net getName]
    est::estimate_parasitic_net [get_nets [$net getName]]
}
# The nets from the new pin buffers to the base buffers, which the base's
# extraction does not hold
foreach entry $pin_buffers {
    set buffer [$block findInst [lindex $entry 1]]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend residual_nets [[$iterm getNet] getName]
            est::estimate_parasitic_net [get_nets [[$iterm getNet] getName]]
        }
    }
}

# Functional mode with scan_en left free and the flow's fanout limit, as in
# the base's stages
set ::clock_tree_built 1
read_sdc constraints/func_revb.sdc
unset_case_analysis [get_ports scan_en]
set_flow_limits
set_propagated_clock [all_clocks]

set slack_file $report_dir/revb_stage_port_slack.txt
file delete $slack_file
report_port_slack "pins moved" $slack_file
report_stage_slack "revb pins moved" $report_dir/slack_pins_moved.txt

# ----------------------------------------------------------------------------
# Repair on revision B's paths only
# ----------------------------------------------------------------------------

# The repair may change each revision B port's net and the combinational
# cells between the port and its registers (forward from an input, back
# from an output) with their nets. Every other cell and net is held by
# dont_touch, the registers and the clock tree included.
proc combinational {inst} {
    set master [$inst getMaster]
    return [expr {![$master isSequential] && ![$master isBlock]}]
}

set open_nets  {}
set open_insts {}
proc open_cone {net direction} {
    global open_nets open_insts
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $open_nets [$net getName]]} {
        return
    }
    dict set open_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set facing [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$facing || ![combinational $inst] || [dict exists $open_insts [$inst getName]]} {
            continue
        }
        dict set open_insts [$inst getName] $inst
        foreach other [$inst getITerms] {
            set next [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
            if {$next} {
                open_cone [$other getNet] $direction
            }
        }
    }
}

foreach group [dict keys $revb_port_groups] {
    foreach port [revb_group_ports $group] {
        set bterm [$block findBTerm [get_full_name $port]]
        open_cone [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
    }
}
puts "revb: repair may change [dict size $open_nets] nets and [dict size $open_insts] cells"

set held_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $open_insts [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

# Base cells resized by the repair that no longer fit where they stand,
# against the other base cells and the memories. New cells are left out:
# the legalizer places them around the base.
proc resized_misfits {} {
    global block base_instances
    set rows {}
    set macros {}
    foreach inst [$block getInsts] {
        if {![dict exists $base_instances [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            dict lappend rows [$box yMin] [list [$inst getName] [$box xMin] [$box xMax]]
        }
    }
    set core [$block getCoreArea]
    set misfits {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $base_instances $name] || [lindex [dict get $base_instances $name] 0] eq [[$inst getMaster] getName]} {
            continue
        }
        set box [$inst getBBox]
        set clash [expr {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]}]
        foreach other [dict get $rows [$box yMin]] {
            lassign $other other_name low high
            if {$other_name ne $name && $low < [$box xMax] && $high > [$box xMin]} {
                set clash 1
            }
        }
        foreach macro $macros {
            lassign $macro x0 y0 x1 y1
            if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
                set clash 1
            }
        }
        if {$clash} {
            lappend misfits $inst
        }
    }
    return $misfits
}

# The long nets from the new pin buffers to the base buffers first, alone,
# with a slew margin of 20%: on the first revision B run the placement
# estimate of a moved port net read under 0.29 ns where extraction after
# the route gave 0.353 ns. Every other open net is held for this pass (a
# 20% margin on the whole cone would buffer in front of the held port
# registers, which the resizer refuses with RSZ-3006).
set long_nets {}
foreach entry $pin_buffers {
    foreach iterm [[$block findInst [lindex $entry 1]] getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set long_nets [[$iterm getNet] getName] 1
        }
    }
}
set held_for_long {}
foreach {name net} $open_nets {
    if {![dict exists $long_nets $name]} {
        $net setDoNotTouch 1
        lappend held_for_long $net
    }
}
repair_design -slew_margin 20 -cap_margin 10 -verbose
foreach net $held_for_long {
    $net setDoNotTouch 0
}

# Then slew and capacitance on the whole open cone with the margin of the
# base's ECO stage, and setup with 10 ps against the extraction after the
# route. The base's hold buffers on these paths stay. A resized cell that
# no longer fits takes its old size in the new threshold flavour (the
# flavours share one footprint) and is held, and the repair runs again, so
# that no base cell moves.
set db [ord::get_db]
repair_design -slew_margin 10 -cap_margin 10 -verbose
for {set round 1} {$round <= 3} {incr round} {
    repair_timing -setup -setup_margin 10.0 -skip_buffer_removal -skip_gate_cloning -verbose
    set misfits [resized_misfits]
    puts "revb: repair round $round leaves [llength $misfits] resized cells that do not fit in place"
    if {![llength $misfits]} {
        break
    }
    foreach inst $misfits {
        set old_master [lindex [dict get $base_instances [$inst getName]] 0]
        set flavour [lindex [split [[$inst getMaster] getName] _] end]
        set master [$db findMaster [join [lreplace [split $old_master _] end end $flavour] _]]
        if {$master eq "NULL" || [$master getWidth] != [[$db findMaster $old_master] getWidth]} {
            set master [$db findMaster $old_master]
        }
        $inst swapMaster $master
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
if {[llength [resized_misfits]]} {
    error "revb: resized cells still do not fit in place after three repair rounds"
}
report_port_slack "setup repaired" $slack_file

set hold_misses 0
foreach group [dict keys $revb_port_groups] {
    foreach corner {slow fast} {
        set slack [revb_group_slack $group $corner min]
        if {$slack ne "none" && $slack < 0.0} {
            incr hold_misses
        }
    }
}
# The hold repair buffers in front of a register's pin, which it refuses
# while the register is held: the registers on the open nets are freed for
# it, and the touched-instance check below holds them to their masters and
# places.
if {$hold_misses} {
    set freed {}
    foreach {name net} $open_nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] && [$inst isDoNotTouch]} {
                $inst setDoNotTouch 0
                lappend freed $inst
            }
        }
    }
    repair_timing -hold -hold_margin 0.0 -setup_margin 0.0 -skip_buffer_removal -skip_gate_cloning -verbose
    foreach inst $freed {
        $inst setDoNotTouch 1
    }
    report_port_slack "hold repaired" $slack_file
}
report_stage_slack "revb repaired" $report_dir/slack_repaired.txt

foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Placement of new cells
# ----------------------------------------------------------------------------

set added   {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_instances $name]} {
        lappend added $inst
    } elseif {[lindex [dict get $base_instances $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
puts "revb: [llength $added] cells added, [llength $resized] resized"

# Every base cell, resized ones included, is locked while the placer
# legalizes the new cells; check_placement then holds the resized ones.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $base_instances [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $added]} {
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

# The residual port nets and every signal net of a new or resized cell lose
# their wires, and so do the signal nets of the cells within 2 um of a new
# or resized cell, whose pin access the new cell can take. Clock nets keep
# theirs.
set touched {}
proc touch_net {net} {
    global touched
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        return
    }
    dict set touched [$net getName] $net
}
proc touch_cell_nets {inst} {
    foreach iterm [$inst getITerms] {
        touch_net [$iterm getNet]
    }
}

foreach name $residual_nets {
    touch_net [$block findNet $name]
}
# Standard cells in bins of 4 um, so that each changed cell's
# surroundings are searched in a few bins
set reach [expr {round(2.0 * $dbu)}]
set bin   [expr {round(4.0 * $dbu)}]
set bins  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
        for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
            dict lappend bins $i,$j $inst
        }
    }
}
set neighbours {}
foreach inst [concat $added $resized] {
    touch_cell_nets $inst
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
            if {![dict exists $bins $i,$j]} {
                continue
            }
            foreach other [dict get $bins $i,$j] {
                set other_box [$other getBBox]
                if {[$other_box xMax] > $x0 && [$other_box xMin] < $x1 && [$other_box yMax] > $y0 && [$other_box yMin] < $y1} {
                    dict set neighbours [$other getName] $other
                }
            }
        }
    }
}
foreach {name inst} $neighbours {
    touch_cell_nets $inst
}

proc destroy_wires {nets} {
    foreach {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
destroy_wires $touched
puts "revb: [dict size $touched] nets to route again ([dict size $neighbours] cells within 2 um of a changed cell)"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# Every other net loses its wires too and keeps its global route guides.
# A new router session that reads this design's routed wires back finds
# about 560 metal spacing markers on M1 and M2 in wires that it did not
# change, and does not remove them: on r11's routed database with no change
# at all it ended its first pass with 558, and the base's ECO route held
# 669, 566 and 567 over three passes and then stopped on DRT-1231. From the
# guides alone the router ends at 0, as the base's route stage did, and
# the unchanged nets follow the same guides as in the base.
set all_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        dict set all_nets [$net getName] $net
    }
}
destroy_wires $all_nets
puts "revb: [dict size $all_nets] further nets lose their wires and are routed again from their guides"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Nets whose pins a router error names (DRT-1231 gives INSTANCE/PIN)
proc nets_in_message {message} {
    set block [ord::get_db_block]
    set nets {}
    foreach word [regexp -all -inline {[^\s'"`]+/[A-Za-z0-9_]+} $message] {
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

# A pin that the router finds without an access point (DRT-1231) can belong
# to a net that kept its wires: that net loses them too and the route runs
# again, at most three times in all.
set drc_report $report_dir/6_revb_drc.rpt
set route_record [open $report_dir/route_attempts.txt w]
for {set attempt 1} {1} {incr attempt} {
    file delete $drc_report
    set start [clock seconds]
    set failed [catch {
        detailed_route \
            -output_drc           $drc_report \
            -output_maze          $report_dir/6_revb_maze.log \
            -drc_report_iter_step 10 \
            -verbose              1
    } message]
    set elapsed [expr {[clock seconds] - $start}]
    if {!$failed} {
        puts $route_record "attempt $attempt: routed in $elapsed s"
        break
    }
    puts $route_record "attempt $attempt: stopped after $elapsed s: $message"
    set blocked [nets_in_message $message]
    if {$attempt >= 3 || ![string match "*1231*" $message] || ![dict size $blocked]} {
        close $route_record
        error "revb: detailed route stopped: $message"
    }
    puts $route_record "  nets routed again: [dict keys $blocked]"
    global_route -start_incremental
    destroy_wires $blocked
    global_route -end_incremental
}
close $route_record
puts [exec cat $report_dir/route_attempts.txt]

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
set antenna_nets [check_antennas -report_file $report_dir/antennas.txt]
puts "revb: $violations router violations, $antenna_nets antenna nets"
if {![design_is_routed]} {
    error "revb: nets are left unrouted"
}
if {$violations || $antenna_nets} {
    write_db $revb_dir/6_revb_unclean.odb
    error "revb: $violations router violations ($drc_report), $antenna_nets antenna violations"
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

set fill_cells {}
foreach vt $vt_tags {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_connections

# ----------------------------------------------------------------------------
# Touched instances against the base
# ----------------------------------------------------------------------------

set revb_instances [record_instances]
set added   {}
set resized {}
set moved   {}
set removed {}
dict for {name record} $revb_instances {
    if {![dict exists $base_instances $name]} {
        lappend added $name
        continue
    }
    set old [dict get $base_instances $name]
    if {[lindex $old 0] ne [lindex $record 0]} {
        lappend resized $name
    } elseif {[lrange $old 1 3] ne [lrange $record 1 3]} {
        lappend moved $name
    }
}
dict for {name record} $base_instances {
    if {![dict exists $revb_instances $name]} {
        lappend removed $name
    }
}
set touched_count [expr {[llength $added] + [llength $resized] + [llength $moved]}]
set share [expr {100.0 * $touched_count / $base_count}]

# What the requirements freeze: the budget, the registers, the clock tree
# and the memories. The stage moves no base cell, so any move is a fault.
set faults {}
if {$share > 4.0} {
    lappend faults [format "%.2f%% of the base's cells touched, over 4%%" $share]
}
foreach name $removed {
    lappend faults "$name removed"
}
foreach name [concat $resized $moved] {
    if {[[[$block findInst $name] getMaster] isSequential]} {
        lappend faults "register $name resized or moved"
    }
}
foreach name $moved {
    lappend faults "$name moved, though every base cell was locked"
}
set revb_clock [record_clock_network]
foreach part {cells sinks} {
    set old [dict get $base_clock $part]
    set new [dict get $revb_clock $part]
    foreach name [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
        if {![dict exists $old $name] || ![dict exists $new $name] || [dict get $old $name] ne [dict get $new $name]} {
            lappend faults "clock tree $part $name differs"
        }
    }
}
set revb_macros [record_macros]
dict for {name record} $base_macros {
    if {![dict exists $revb_macros $name] || [dict get $revb_macros $name] ne $record} {
        lappend faults "memory $name moved or turned"
    }
}

set channel [open $report_dir/touched_instances.txt w]
puts $channel "Instances added, resized or moved by revision B against the base"
puts $channel "Generated by flow/revb.tcl (make revb). Fill cells are left out: the stage removes them and fills again."
puts $channel "Base $base_odb, revision B $revb_dir/6_final.odb"
puts $channel ""
puts $channel [format "%-8s %-44s %-24s %-24s %-24s %-24s" change instance "old master" "new master" "old location um" "new location um"]
foreach {kind names} [list added $added resized $resized moved $moved removed $removed] {
    foreach name [lsort -dictionary $names] {
        if {[dict exists $base_instances $name]} {
            set old [dict get $base_instances $name]
            set old_master [lindex $old 0]
            set old_place  "[microns [lindex $old 1]] [microns [lindex $old 2]] [lindex $old 3]"
        } else {
            set old_master -
            set old_place  -
        }
        if {[dict exists $revb_instances $name]} {
            set new [dict get $revb_instances $name]
            set new_master [lindex $new 0]
            set new_place  "[microns [lindex $new 1]] [microns [lindex $new 2]] [lindex $new 3]"
        } else {
            set new_master -
            set new_place  -
        }
        puts $channel [format "%-8s %-44s %-24s %-24s %-24s %-24s" $kind $name $old_master $new_master $old_place $new_place]
    }
}
puts $channel ""
puts $channel [format "residual pins moved     %6d" [llength $residual]]
puts $channel [format "cells added             %6d" [llength $added]]
puts $channel [format "cells resized           %6d" [llength $resized]]
puts $channel [format "cells moved             %6d" [llength $moved]]
puts $channel [format "cells removed           %6d" [llength $removed]]
puts $channel [format "touched                 %6d of %d base cells, %.3f%% (limit 4%%)" $touched_count $base_count $share]
puts $channel [format "nets routed again       %6d with new global routes, %d more from their base guides" \
    [dict size $touched] [dict size $all_nets]]
puts $channel [format "clock tree cells        %6d in the base, %d in revision B" \
    [dict size [dict get $base_clock cells]] [dict size [dict get $revb_clock cells]]]
puts $channel [format "clock sinks             %6d in the base, %d in revision B" \
    [dict size [dict get $base_clock sinks]] [dict size [dict get $revb_clock sinks]]]
puts $channel [format "memories compared       %6d" [dict size $base_macros]]
if {[llength $faults]} {
    foreach text $faults {
        puts $channel "FAIL $text"
    }
} else {
    puts $channel "PASS: within the budget; registers, clock tree and memories as in the base"
}
close $channel
puts [exec tail -n 12 $report_dir/touched_instances.txt]
if {[llength $faults]} {
    error "revb: [llength $faults] faults against the base ($report_dir/touched_instances.txt)"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_final_views $revb_dir
