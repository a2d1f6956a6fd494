# ============================================================================
# clock_balance.tcl : gated clock groups balanced against the free registers
# ============================================================================
# Sourced by cts_repair.tcl after flow/backend.tcl, in a session that holds
# the built tree with propagated clocks. The tree builder balances a clock
# gate's branch against the free registers only coarsely: on r10 the
# register clock skew was 84 ps at the slow corner, and most of the 4,490
# hold buffers sat on shift hops between groups whose arrivals differed by
# 60 to 85 ps. Each gate's group is measured against the free registers
# at the slow corner, and its gate's clock input moves to the tap of the
# free tree near the gate whose arrival makes up the group's offset. No
# cell is added. The procedures use tree_taps of cts_repair.tcl.

namespace eval clock_balance {
    variable threshold 10.0
    # Groups aimed later than the free registers' mean: {gate ps ...}
    variable later {}
}

# Register clock pins at or below a net, through buffers only: {iterm ...}
proc clock_balance::registers_below {net} {
    set found {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
                    lappend found $iterm
                }
            }
        }
        set frontier $next
    }
    return $found
}

# The clock gates of clk: {gate_inst ...}
proc clock_balance::gates {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
            if {[lsearch -exact [lmap clock $clocks {get_full_name $clock}] clk] >= 0} {
                lappend found $inst
            }
        }
    }
    return $found
}

# Slow-corner arrival at a register clock pin, in ps
proc clock_balance::arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [dict get [pin_clock_arrival $name clk] slow]
}

proc clock_balance::mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Each gate's group against the free registers at the slow corner:
# returns {free_mean {gate {count mean least most}} ...}, prints a table
proc clock_balance::measure {{channel stdout}} {
    set gated {}
    set groups {}
    foreach gate [gates] {
        set pins [registers_below [[$gate findITerm GCLK] getNet]]
        set times [lmap iterm $pins {arrival $iterm}]
        foreach iterm $pins {
            dict set gated $iterm 1
        }
        if {[llength $times]} {
            dict set groups [$gate getName] [list [llength $times] [mean $times] \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
    }
    set free {}
    foreach iterm [registers_below [[ord::get_db_block] findNet clk]] {
        if {![dict exists $gated $iterm]} {
            lappend free [arrival $iterm]
        }
    }
    if {![llength $free]} {
        error "clock_balance: no free registers on clk"
    }
    set free_mean [mean $free]
    puts $channel [format "%-44s %6s %9s %9s %9s %9s" "group (slow corner)" "regs" "mean ps" "min ps" "max ps" "offset"]
    puts $channel [format "%-44s %6d %9.1f %9.1f %9.1f %9s" "free registers" [llength $free] $free_mean \
        [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free] ""]
    dict for {name figures} $groups {
        lassign $figures count group_mean least most
        puts $channel [format "%-44s %6d %9.1f %9.1f %9.1f %9.1f" $name $count $group_mean $least $most [expr {$group_mean - $free_mean}]]
    }
    return [list $free_mean $groups]
}

proc clock_balance::location {inst} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# A gate's clock input moved to the tap within reach (um) whose slow
# arrival comes closest to the target, if that is nearer to it than the
# present input by more than the threshold; returns 1 if moved
proc clock_balance::move_gate {gate taps tap_slow present target reach} {
    variable threshold
    lassign [location $gate] gate_x gate_y
    set current [[$gate findITerm CLK] getNet]
    set best ""
    set best_miss ""
    foreach tap $taps {
        lassign $tap net x y name
        if {$net eq $current} {
            continue
        }
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance > $reach} {
            continue
        }
        set miss [expr {abs([dict get $tap_slow $name] - $target)}]
        if {$best eq "" || $miss < $best_miss} {
            set best $tap
            set best_miss $miss
        }
    }
    if {$best eq "" || abs($present - $target) - $best_miss < $threshold} {
        return 0
    }
    set input [$gate findITerm CLK]
    $input disconnect
    $input connect [lindex $best 0]
    return 1
}

# Rounds of measure and change at the slow corner. A group whose mean is
# more than the threshold off the free registers' mean (plus its aim in
# the later dict, for a group clocked late on purpose) has its gate's
# clock input moved to the tap of the free tree, near the gate, whose
# arrival is off the present input by the group's offset: an earlier tap
# for a late group, a later one for an early group. The reach stays the
# same in every round, so that a gate never takes a tap whose wire would
# add more delay than the move removes. Returns the last measure.
proc clock_balance::balance {rounds reach {channel stdout}} {
    variable threshold
    variable later
    for {set round 1} {$round <= $rounds} {incr round} {
        puts $channel "clock_balance: round $round"
        lassign [measure $channel] free_mean groups
        set taps [tree_taps]
        set tap_slow {}
        foreach tap $taps {
            dict set tap_slow [lindex $tap 3] [dict get [pin_clock_arrival [lindex $tap 3]/Y clk] slow]
        }
        set moved 0
        set off 0
        dict for {name figures} $groups {
            set aim 0.0
            if {[dict exists $later $name]} {
                set aim [dict get $later $name]
            }
            set offset [expr {[lindex $figures 1] - $free_mean - $aim}]
            if {abs($offset) <= $threshold} {
                continue
            }
            incr off
            set gate    [[ord::get_db_block] findInst $name]
            set present [dict get [pin_clock_arrival $name/CLK clk] slow]
            incr moved [move_gate $gate $taps $tap_slow $present [expr {$present - $offset}] $reach]
        }
        puts $channel "clock_balance: round $round, $off groups off by more than $threshold ps, $moved gates moved"
        if {$moved == 0} {
            break
        }
        estimate_parasitics -placement
    }
    puts $channel "clock_balance: after balancing"
    return [measure $channel]
}
