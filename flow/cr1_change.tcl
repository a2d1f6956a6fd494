# ============================================================================
# cr1_change.tcl : CR1 mapped onto spare gates of a final database
# ============================================================================
# Sourced by flow/metal_eco.tcl in the patch session, with the revision's
# final database loaded. CR1_DELTA names the delta that
# eco/cr1_metal/find_delta.py wrote from the same revision's netlist: spare
# gates by master with their connections, and pins moved to new nets.
# Each gate is mapped onto the nearest free spare of its master (spare_g*),
# measured from the mean place of the cells on the existing nets it
# connects to. No cell is added, removed, moved or resized. The spare
# gates keep dont_touch; their tie nets keep it too.
#
# Writes $work_dir/spares_used.txt: for each gate used, its instance,
# master, place, old connections (inputs on the group's tie net, output
# open) and new connections.

if {![info exists ::env(CR1_DELTA)] || ![file isfile $::env(CR1_DELTA)]} {
    error "cr1_change: CR1_DELTA names no delta file"
}
source $::env(CR1_DELTA)

set cr1_block [ord::get_db_block]
set cr1_dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Names in the netlist carry brackets plainly; the database escapes them in
# hierarchical instance and net names.
proc cr1_find {kind name} {
    set escaped [string map {[ \\[ ] \\]} $name]
    foreach candidate [list $name $escaped] {
        if {$kind eq "inst"} {
            set object [$::cr1_block findInst $candidate]
        } else {
            set object [$::cr1_block findNet $candidate]
        }
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

proc cr1_net {name} {
    set net [cr1_find net $name]
    if {$net eq "NULL"} {
        if {![string match cr1_* $name]} {
            error "cr1_change: no net $name in the database"
        }
        set net [odb::dbNet_create $::cr1_block $name]
        puts "cr1_change: new net $name"
    }
    return $net
}

proc cr1_inst {name} {
    set inst [cr1_find inst $name]
    if {$inst eq "NULL"} {
        error "cr1_change: no instance $name in the database"
    }
    return $inst
}

proc cr1_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Mean place of the cells on the existing nets that a gate touches; a net
# with more than eight terminals counts by its driver alone.
proc cr1_anchor {nets} {
    set xs {}
    set ys {}
    foreach name $nets {
        set net [cr1_find net $name]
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
            lassign [cr1_centre [$iterm getInst]] x y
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
set cr1_free {}
foreach inst [$cr1_block getInsts] {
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
        dict lappend cr1_free [[$inst getMaster] getName] $inst
    }
}

# New nets that a later gate drives are anchored by the cells that the
# earlier operations put on them, so the delta is mapped in its order.
set cr1_report {}
foreach op $cr1_delta {
    switch [lindex $op 0] {
        move_driver -
        move_load {
            lassign $op kind inst_name pin net_name
            set inst  [cr1_inst $inst_name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "cr1_change: no pin $pin on $inst_name"
            }
            set old [$iterm getNet]
            set old_name [expr {$old eq "NULL" ? "none" : [$old getName]}]
            $iterm disconnect
            $iterm connect [cr1_net $net_name]
            lappend cr1_report "$kind [$inst getName]/$pin: $old_name -> $net_name"
        }
        gate {
            lassign $op kind gate_name master inputs out_pin out_net
            set nets [dict values $inputs]
            lappend nets $out_net
            set anchor [cr1_anchor $nets]
            if {![llength $anchor]} {
                error "cr1_change: gate $gate_name touches no existing net"
            }
            lassign $anchor ax ay
            if {![dict exists $cr1_free $master] || ![llength [dict get $cr1_free $master]]} {
                error "cr1_change: no free spare $master for $gate_name"
            }
            set best {}
            set best_distance {}
            foreach candidate [dict get $cr1_free $master] {
                lassign [cr1_centre $candidate] x y
                set distance [expr {abs($x - $ax) + abs($y - $ay)}]
                if {$best_distance eq {} || $distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
            dict set cr1_free $master [lsearch -all -inline -not -exact [dict get $cr1_free $master] $best]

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
                    $iterm connect [cr1_net [dict get $inputs $pin]]
                    lappend connections "$pin=[dict get $inputs $pin]"
                } elseif {$pin eq $out_pin} {
                    $iterm connect [cr1_net $out_net]
                    lappend connections "$pin=$out_net"
                } elseif {[$iterm isInputSignal]} {
                    error "cr1_change: $gate_name leaves input $pin of [$best getName] unassigned"
                }
            }
            $best setDoNotTouch 1
            if {$tie_net ne {}} {
                $tie_net setDoNotTouch 1
            }
            lassign [cr1_centre $best] x y
            lappend cr1_report [format "gate %-15s %-17s %-20s at (%.3f, %.3f) um, %.1f um from its anchor; was: inputs on %s, output open; now: %s" \
                $gate_name [$best getName] $master [expr {$x / $cr1_dbu}] [expr {$y / $cr1_dbu}] \
                [expr {$best_distance / $cr1_dbu}] [expr {$tie_net eq {} ? "none" : [$tie_net getName]}] [join $connections { }]]
        }
        default {
            error "cr1_change: unknown operation [lindex $op 0]"
        }
    }
}

set channel [open $work_dir/spares_used.txt w]
puts $channel "# CR1 on [file tail [file dirname $start_odb]]/[file tail $start_odb], delta $::env(CR1_DELTA)"
puts $channel "# Written by flow/cr1_change.tcl."
foreach line $cr1_report {
    puts $channel $line
    puts "cr1_change: $line"
}
close $channel
