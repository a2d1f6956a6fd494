# ============================================================================
# cts_repair.tcl : gated groups, memory clock branch, timing repair after the tree
# ============================================================================

source flow/common.tcl
source flow/backend.tcl
load_built_stage $build_dir/cts/4_1_tree.odb flow placement

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set report_dir $build_dir/cts/report
file mkdir $report_dir

# The delay stages are BUFx16f: the group of the east register files
# (fref_0 and resid_0) lies 225 um from the clock pin buffer, its earliest
# tap, and with BUFx8 stages its clock came 43.9 ps ahead of the register
# mean at FF on the placement of commit 3872eee, under the plan's 45 ps;
# BUFx16f stages drive the same 56 um segments faster, and every group
# then came 52.9 ps ahead or more.
set branch_driver BUFx12_ASAP7_75t_L
set branch_delay  BUFx16f_ASAP7_75t_L

# Memory branch at the fast corner: offset before the mean register clock
# (luma_mc plan, section 7.1), with 15 ps kept for routing: on r10 the
# routed clock wires moved the east register files' pins by up to 15 ps
# from their global-route offsets, and 4 of 20 pins ended 37.5 to 44 ps
# ahead. The allowance is the first guess of a branch's own delay from
# its tap.
set offset_least     60.0
set branch_allowance 40.0
set group_gap        20.0
set repeat_length    60.0

# The memories' clock pins, left open by the tree step
set memory_iterms [memory_clock_iterms]
foreach iterm $memory_iterms {
    if {[$iterm getNet] ne "NULL"} {
        error "cts: [iterm_name $iterm] is already connected"
    }
}

# ----------------------------------------------------------------------------
# Memory branch
# ----------------------------------------------------------------------------

# Memory clock pins face each other across the slots of the field and at
# the east register files: pins less than group_gap apart along x, on the
# same side of the die's middle, form one group with its own chain.
set die     [$block getDieArea]
set middle  [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set located {}
foreach iterm $memory_iterms {
    lassign [iterm_location $iterm] x y
    lappend located [list $x $y $iterm]
}
set groups {}
foreach side {south north} {
    set members {}
    foreach entry [lsort -real -index 0 $located] {
        set north [expr {[lindex $entry 1] > $middle}]
        if {($side eq "north") == $north} {
            lappend members $entry
        }
    }
    set group {}
    set last_x ""
    foreach entry $members {
        if {$last_x ne "" && [lindex $entry 0] - $last_x > $group_gap} {
            lappend groups $group
            set group {}
        }
        lappend group $entry
        set last_x [lindex $entry 0]
    }
    if {[llength $group]} {
        lappend groups $group
    }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Every buffer output reached from the clock pin through buffers only, so
# on no gated branch: {net x y}
proc tree_taps {} {
    global block dbu
    set taps {}
    set frontier [list [$block findNet clk]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]] || ![$iterm isInputSignal]} {
                    continue
                }
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} {
                    continue
                }
                set box [$inst getBBox]
                lappend taps [list $output [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [$inst getName]]
                lappend next $output
            }
        }
        set frontier $next
    }
    return $taps
}

proc group_centre {group} {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
        set sum_x [expr {$sum_x + [lindex $entry 0]}]
        set sum_y [expr {$sum_y + [lindex $entry 1]}]
    }
    return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# The tap nearest to a group whose fast arrival is at most latest ps
proc nearest_tap {group latest} {
    global taps tap_arrival
    lassign [group_centre $group] centre_x centre_y
    set best ""
    set best_distance ""
    foreach tap $taps {
        lassign $tap net x y name
        if {[dict get $tap_arrival $name] > $latest} {
            continue
        }
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $tap
            set best_distance $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Gated groups against the free registers
# ----------------------------------------------------------------------------

# Before the memory branch, whose offsets count from the register mean
source flow/clock_balance.tcl
# The weighted sum's registers (u_comb.u_icg_sum's group) capture one
# first-reference memory read and about twenty gates after it. On the
# database of commit 6775851 the read from fref_0, whose branch is the
# farthest from the clock pin, missed setup at SS by 16.5 ps at global
# route, while the paths that start in the group had 190 ps to spare and
# the memory's inputs 380 ps. The group is aimed 20 ps later than the
# free registers.
set clock_balance::later [dict create u_comb.u_icg_sum.u_cell 20.0]
set channel [open $report_dir/clock_balance.txt w]
clock_balance::balance 4 40.0 $channel
close $channel
puts [exec cat $report_dir/clock_balance.txt]

set taps [tree_taps]
set tap_arrival {}
sta::worst_slack_cmd max
foreach tap $taps {
    dict set tap_arrival [lindex $tap 3] [dict get [pin_clock_arrival [lindex $tap 3]/Y clk] fast]
}
puts "cts: [llength $taps] ungated clock buffer outputs as taps"

# ----------------------------------------------------------------------------
# Branch construction
# ----------------------------------------------------------------------------

proc place_buffer {master_name name x y} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "cts: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net_create {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "cts: [$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

# Group g: a head buffer beside its tap, so that the tap's own net gains
# almost no wire; delay buffers spaced evenly from there towards the
# group, which also repeat the long wire; a driver at each memory's clock
# pins, since a register file's two pins load 50 fF.
set branch_insts {}
set branch_nets  {}

proc build_branch {group_taps counts} {
    global branch_insts branch_nets groups
    set branch_insts {}
    set branch_nets  {}
    set index 0
    foreach group $groups tap $group_taps count $counts {
        lassign $tap tap_net tap_x tap_y
        lassign [group_centre $group] centre_x centre_y
        set head [place_buffer $::branch_driver clkmem_g${index}_head $tap_x $tap_y]
        set net [clock_net_create clkmem_g${index}_head_net]
        connect $head A $tap_net
        connect $head Y $net
        lappend branch_insts $head
        lappend branch_nets $net
        for {set stage 1} {$stage <= $count} {incr stage} {
            set share [expr {double($stage) / ($count + 1)}]
            set x [expr {$tap_x + $share * ($centre_x - $tap_x)}]
            set y [expr {$tap_y + $share * ($centre_y - $tap_y)}]
            set delay [place_buffer $::branch_delay clkmem_g${index}_d$stage $x $y]
            set next [clock_net_create clkmem_g${index}_d${stage}_net]
            connect $delay A $net
            connect $delay Y $next
            lappend branch_insts $delay
            lappend branch_nets $next
            set net $next
        }
        set memories {}
        foreach entry $group {
            dict lappend memories [[[lindex $entry 2] getInst] getName] $entry
        }
        set memory_index 0
        dict for {memory entries} $memories {
            lassign [group_centre $entries] x y
            set driver [place_buffer $::branch_driver clkmem_g${index}_m${memory_index} $x $y]
            set leaf [clock_net_create clkmem_g${index}_m${memory_index}_net]
            connect $driver A $net
            connect $driver Y $leaf
            lappend branch_insts $driver
            lappend branch_nets $leaf
            foreach entry $entries {
                [lindex $entry 2] connect $leaf
            }
            incr memory_index
        }
        incr index
    }
}

proc remove_branch {} {
    global branch_insts branch_nets memory_iterms
    foreach iterm $memory_iterms {
        $iterm disconnect
    }
    foreach inst $branch_insts {
        odb::dbInst_destroy $inst
    }
    foreach net $branch_nets {
        odb::dbNet_destroy $net
    }
    set branch_insts {}
    set branch_nets  {}
}

# Smallest fast-corner offset of each group's pins
proc group_offsets {} {
    global groups
    set means [register_mean_arrival clk]
    set result {}
    foreach group $groups {
        set least ""
        foreach entry $group {
            set arrival [dict get [pin_clock_arrival [iterm_name [lindex $entry 2]] clk] fast]
            set offset [expr {[dict get $means fast] - $arrival}]
            if {$least eq "" || $offset < $least} {
                set least $offset
            }
        }
        lappend result $least
    }
    return $result
}

# ----------------------------------------------------------------------------
# Branch design at the fast corner
# ----------------------------------------------------------------------------

# Each group starts from the nearest tap that leaves room for the branch,
# with a delay buffer for every repeat_length of wire to its centre. A
# group that comes out late loses delay buffers down to that number, then
# moves to an earlier tap; one that comes out early gains delay buffers,
# as many as its measured step allows without going under the least
# offset.
proc repeat_count {group tap} {
    lassign [group_centre $group] centre_x centre_y
    set distance [expr {abs([lindex $tap 1] - $centre_x) + abs([lindex $tap 2] - $centre_y)}]
    return [expr {int(floor($distance / $::repeat_length))}]
}

set register_fast [dict get [register_mean_arrival clk] fast]
set group_taps {}
set counts {}
set steps {}
foreach group $groups {
    set tap [nearest_tap $group [expr {$register_fast - $offset_least - $branch_allowance}]]
    if {$tap eq ""} {
        error "cts: no clock tap arrives before the mean register clock less [expr {$offset_least + $branch_allowance}] ps"
    }
    lappend group_taps $tap
    lappend counts [repeat_count $group $tap]
    lappend steps 12.0
}
set rounds 12
set previous_offsets {}
set previous_counts  {}
set previous_taps    {}
for {set round 1} {$round <= $rounds} {incr round} {
    build_branch $group_taps $counts
    estimate_parasitics -placement
    set offsets [group_offsets]
    puts "cts: branch round $round, taps [lmap tap $group_taps {lindex $tap 3}], delay stages $counts,\
        fast offsets [lmap value $offsets {format %.1f $value}]"

    # Step of one delay buffer, where only the count changed
    if {[llength $previous_offsets]} {
        set measured {}
        foreach step $steps offset $offsets before $previous_offsets count $counts last $previous_counts \
                tap $group_taps last_tap $previous_taps {
            if {$count != $last && [lindex $tap 3] eq [lindex $last_tap 3]} {
                set step [expr {min(30.0, max(5.0, ($before - $offset) / double($count - $last)))}]
            }
            lappend measured $step
        }
        set steps $measured
    }

    set changed 0
    set next_taps {}
    set next_counts {}
    foreach group $groups tap $group_taps count $counts offset $offsets step $steps {
        set tap_name [lindex $tap 3]
        set least_count [repeat_count $group $tap]
        if {$offset < $offset_least} {
            if {$count > $least_count} {
                set count [expr {max($least_count, $count - int(ceil(($offset_least - $offset) / $step)))}]
                set changed 1
            } else {
                # Without an earlier tap the group stays, and the plan's
                # bound below judges it.
                set latest [expr {[dict get $tap_arrival $tap_name] - ($offset_least - $offset)}]
                set earlier [nearest_tap $group $latest]
                if {$earlier ne ""} {
                    set tap $earlier
                    set count [repeat_count $group $tap]
                    set changed 1
                }
            }
        } elseif {$offset - $offset_least > $step} {
            incr count [expr {int(floor(($offset - $offset_least) / $step))}]
            set changed 1
        }
        lappend next_taps $tap
        lappend next_counts $count
    }
    if {!$changed} {
        break
    }
    remove_branch
    set previous_offsets $offsets
    set previous_counts  $counts
    set previous_taps    $group_taps
    set group_taps $next_taps
    set counts     $next_counts
}
if {$round > $rounds} {
    build_branch $group_taps $counts
}
puts "cts: memory branch with [llength $groups] groups and [llength $branch_insts] buffers"

detailed_placement
estimate_parasitics -placement
puts "cts: memory clock offsets before repair"
memory_clock_offsets

# The plan's bound itself, after legalisation
set offset_bound 45.0
foreach offset [group_offsets] {
    if {$offset < $offset_bound} {
        error "cts: a memory group's clock is [format %.1f $offset] ps before the register mean at the fast corner, under $offset_bound"
    }
}

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

report_stage_slack "cts before" $report_dir/slack_before_repair.txt

set_dont_use [flow_dont_use]
repair_timing -setup -setup_margin 5.0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10.0 -setup_margin 0.0 -max_buffer_percent 10 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage_slack "cts" $report_dir/slack.txt
report_clock_tree $report_dir/clock_tree.txt
set channel [open $report_dir/memory_offsets.txt w]
memory_clock_offsets $channel
close $channel
puts [exec cat $report_dir/memory_offsets.txt]
report_worst_paths $report_dir/

save_stage $build_dir/cts/4_cts.odb
