# ============================================================================
# spare_change.tcl : a change request mapped onto spare gates of a final
#                    database
# ============================================================================
# Sourced by flow/metal_eco.tcl in the patch session, with the revision's
# final database loaded. CHANGE_NAME names the change request (CR1, CR2)
# and CHANGE_DELTA the delta that its generator (eco/cr1_metal or
# eco/cr2_metal, find_delta.py) wrote from the same revision's netlist:
# spare gates by master with their connections, and pins moved to other
# nets. The delta file sets the list <name>_delta (cr1_delta, cr2_delta),
# and the change's new nets carry the prefix <name>_ (cr1_, cr2_).
# Each gate is mapped onto the nearest free spare of its master (spare_g*),
# measured from the mean place of the cells on the existing nets it
# connects to. No cell is added, removed, moved or resized. The spare
# gates keep dont_touch; their tie nets keep it too. A pin of a spare gate
# that an earlier change used may be moved to another net; the gate keeps
# dont_touch.
#
# Writes $work_dir/spares_used.txt: for each gate used, its instance,
# master, place, old connections (inputs on the group's tie net, output
# open) and new connections; and each moved pin.

foreach variable {CHANGE_NAME CHANGE_DELTA} {
    if {![info exists ::env($variable)]} {
        error "spare_change: $variable is not set"
    }
}
set change_name   $::env(CHANGE_NAME)
set change_prefix "[string tolower $change_name]_"
if {![file isfile $::env(CHANGE_DELTA)]} {
    error "spare_change: CHANGE_DELTA names no delta file"
}
source $::env(CHANGE_DELTA)
if {![info exists ${change_prefix}delta]} {
    error "spare_change: $::env(CHANGE_DELTA) sets no list ${change_prefix}delta"
}
set change_ops [set ${change_prefix}delta]

set spare_block [ord::get_db_block]
set spare_dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Names in the netlist carry brackets plainly; the database escapes them in
# hierarchical instance and net names.
proc spare_find {kind name} {
    set escaped [string map {[ \\[ ] \\]} $name]
    foreach candidate [list $name $escaped] {
        if {$kind eq "inst"} {
            set object [$::spare_block findInst $candidate]
        } else {
            set object [$::spare_block findNet $candidate]
        }
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

proc spare_net {name} {
    set net [spare_find net $name]
    if {$net eq "NULL"} {
        if {![string match "${::change_prefix}*" $name]} {
            error "spare_change: no net $name in the database"
        }
        set net [odb::dbNet_create $::spare_block $name]
        puts "spare_change: new net $name"
    }
    return $net
}

proc spare_inst {name} {
    set inst [spare_find inst $name]
    if {$inst eq "NULL"} {
        error "spare_change: no instance $name in the database"
    }
    return $inst
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Mean place of the cells on the existing nets that a gate touches; a net
# with more than eight terminals counts by its driver alone.
proc spare_anchor {nets} {
    set xs {}
    set ys {}
    foreach name $nets {
        set net [spare_find net $name]
        if {$net eq "NULL"} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] > 8} {
            set driver {}
            foreach iterm $iterms {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            set iterms $driver
        }
        foreach iterm $iterms {
            lassign [spare_centre [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Free spare gates by master: output open
set spare_free {}
foreach inst [$spare_block getInsts] {
    if {![regexp {^spare_g[0-9]+_} [$inst getName]] || [string match *_tie [$inst getName]]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        dict lappend spare_free [[$inst getMaster] getName] $inst
    }
}

# New nets that a later gate drives are anchored by the cells that the
# earlier operations put on them, so the delta is mapped in its order.
set spare_report {}
foreach op $change_ops {
    switch [lindex $op 0] {
        move_driver -
        move_load {
            lassign $op kind inst_name pin net_name
            set inst  [spare_inst $inst_name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "spare_change: no pin $pin on $inst_name"
            }
            set old [$iterm getNet]
            set old_name [expr {$old eq "NULL" ? "none" : [$old getName]}]
            set held [$inst isDoNotTouch]
            if {$held} {
                $inst setDoNotTouch 0
            }
            $iterm disconnect
            $iterm connect [spare_net $net_name]
            if {$held} {
                $inst setDoNotTouch 1
            }
            lappend spare_report "$kind [$inst getName]/$pin: $old_name -> $net_name"
        }
        gate {
            lassign $op kind gate_name master inputs out_pin out_net
            set nets [dict values $inputs]
            lappend nets $out_net
            set anchor [spare_anchor $nets]
            if {![llength $anchor]} {
                error "spare_change: gate $gate_name touches no existing net"
            }
            lassign $anchor ax ay
            if {![dict exists $spare_free $master] || ![llength [dict get $spare_free $master]]} {
                error "spare_change: no free spare $master for $gate_name"
            }
            set best {}
            set best_distance {}
            foreach candidate [dict get $spare_free $master] {
                lassign [spare_centre $candidate] x y
                set distance [expr {abs($x - $ax) + abs($y - $ay)}]
                if {$best_distance eq {} || $distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
            dict set spare_free $master [lsearch -all -inline -not -exact [dict get $spare_free $master] $best]

            # Off the tie net, onto the delta's nets
            set tie_net {}
            foreach iterm [$best getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set tie_net [$iterm getNet]
                }
            }
            $best setDoNotTouch 0
            if {$tie_net ne {}} {
                $tie_net setDoNotTouch 0
            }
            set connections {}
            foreach iterm [$best getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[dict exists $inputs $pin]} {
                    $iterm disconnect
                    $iterm connect [spare_net [dict get $inputs $pin]]
                    lappend connections "$pin=[dict get $inputs $pin]"
                } elseif {$pin eq $out_pin} {
                    $iterm connect [spare_net $out_net]
                    lappend connections "$pin=$out_net"
                } elseif {[$iterm isInputSignal]} {
                    error "spare_change: $gate_name leaves input $pin of [$best getName] unassigned"
                }
            }
            $best setDoNotTouch 1
            if {$tie_net ne {}} {
                $tie_net setDoNotTouch 1
            }
            lassign [spare_centre $best] x y
            lappend spare_report [format "gate %-15s %-17s %-20s at (%.3f, %.3f) um, %.1f um from its anchor; was: inputs on %s, output open; now: %s" \
                $gate_name [$best getName] $master [expr {$x / $spare_dbu}] [expr {$y / $spare_dbu}] \
                [expr {$best_distance / $spare_dbu}] [expr {$tie_net eq {} ? "none" : [$tie_net getName]}] [join $connections { }]]
        }
        default {
            error "spare_change: unknown operation [lindex $op 0]"
        }
    }
}

set channel [open $work_dir/spares_used.txt w]
puts $channel "# $change_name on [file tail [file dirname $start_odb]]/[file tail $start_odb], delta $::env(CHANGE_DELTA)"
puts $channel "# Written by flow/spare_change.tcl."
foreach line $spare_report {
    puts $channel $line
    puts "spare_change: $line"
}
close $channel
