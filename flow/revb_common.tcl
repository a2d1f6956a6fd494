# ============================================================================
# revb_common.tcl : revision B port groups, port slack, layout records
# ============================================================================
# Sourced after flow/common.tcl and flow/backend.tcl.

# Ports whose budgets or pins change in revision B (Requirements, Revision B)
set revb_port_groups {
    fetch_rsp {fetch_rsp_*}
    pix       {pix_*}
    resid     {resid_valid resid_ready resid_data*}
}

proc revb_group_ports {group} {
    set ports {}
    foreach pattern [dict get $::revb_port_groups $group] {
        set matched [get_ports -quiet $pattern]
        if {![llength $matched]} {
            error "revb: no port matches $pattern"
        }
        foreach port $matched {
            lappend ports $port
        }
    }
    return $ports
}

proc revb_residual_names {} {
    set names {}
    foreach port [revb_group_ports resid] {
        lappend names [get_full_name $port]
    }
    return $names
}

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------

# Worst slack in ps of the paths from a group's inputs and to its outputs at
# one corner; "none" where the group has no constrained path of that kind.
proc revb_group_slack {group corner side} {
    set inputs  {}
    set outputs {}
    foreach port [revb_group_ports $group] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set worst ""
    foreach {option ports} [list -from $inputs -to $outputs] {
        if {![llength $ports]} {
            continue
        }
        foreach path [find_timing_paths $option $ports -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {![string is double -strict $slack]} {
                continue
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        return none
    }
    return [format "%.1f" $worst]
}

# One line per group, corner and check, printed and appended to a file
proc report_port_slack {label path} {
    set channel [open $path a]
    foreach group [dict keys $::revb_port_groups] {
        foreach corner {slow fast} {
            foreach side {max min} {
                set check [expr {$side eq "max" ? "setup" : "hold"}]
                set line [format "%-28s %-10s %-5s %-5s worst %9s ps" $label $group $corner $check [revb_group_slack $group $corner $side]]
                puts $line
                puts $channel $line
            }
        }
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Layout records
# ----------------------------------------------------------------------------

# The base's instances as the budget counts them: standard cells with a
# Liberty view, so neither memories nor fill and tap cells
proc counted_instance {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        return 0
    }
    return [expr {[llength [get_lib_cells -quiet */[$master getName]]] > 0}]
}

# Every instance but fill: name -> {master x y orientation}
proc record_instances {} {
    set record {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        lassign [$inst getLocation] x y
        dict set record [$inst getName] [list [$master getName] $x $y [$inst getOrient]]
    }
    return $record
}

# Every memory: name -> {master x y orientation status}
proc record_macros {} {
    set record {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] x y
            dict set record [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
        }
    }
    return $record
}

# The clock network, traced from each clock's source port through the tree's
# buffers, inverters and clock gates: a dict with
#   cells: name -> {master x y orientation input_net output_nets}
#   sinks: INSTANCE/PIN -> {net clock}, every other pin that a clock net drives
# A clock gate is a tree cell, and so is a clock inverter that the tree
# builder left as a dummy load; a gate's enable is not traced.
proc clock_tree_master {master} {
    foreach pattern {BUF* INV* CKINV* ICG*} {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc record_clock_network {} {
    set block [ord::get_db_block]
    set cells {}
    set sinks {}
    set seen  {}
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set frontier {}
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "revb: clock $clock_name has no source port in the database"
            }
            lappend frontier [$bterm getNet]
        }
        while {[llength $frontier]} {
            set next {}
            foreach net $frontier {
                if {[dict exists $seen [$net getName]]} {
                    continue
                }
                dict set seen [$net getName] 1
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst   [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    set pin    [[$iterm getMTerm] getName]
                    if {![clock_tree_master $master] || ([string match ICG* $master] && $pin ne "CLK")} {
                        dict set sinks "[$inst getName]/$pin" [list [$net getName] $clock_name]
                        continue
                    }
                    set outputs {}
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend outputs [[$out getNet] getName]
                            lappend next [$out getNet]
                        }
                    }
                    lassign [$inst getLocation] x y
                    dict set cells [$inst getName] [list $master $x $y [$inst getOrient] [$net getName] $outputs]
                }
            }
            set frontier $next
        }
    }
    if {![dict size $cells] || ![dict size $sinks]} {
        error "revb: the clock network has [dict size $cells] cells and [dict size $sinks] sinks"
    }
    return [dict create cells $cells sinks $sinks]
}
