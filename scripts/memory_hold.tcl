# ============================================================================
# memory_hold.tcl : hold slack at the memory inputs by input class
# ============================================================================
# Sourced into a session that holds a built stage in functional mode, as
# stage_report.tcl does. MEMORY_HOLD_REPORT names the output file. Each
# memory data, address and enable input is timed for hold at both corners;
# an input that is neither tied to a constant nor hold-checked fails the
# script.

if {![info exists ::env(MEMORY_HOLD_REPORT)]} {
    error "memory_hold: MEMORY_HOLD_REPORT names no output file"
}

namespace eval memory_hold {
    # Class of a memory input pin by its name
    variable classes {
        address    {addr_in raddr_in waddr_in}
        write_data {wd_in wdata_in}
        write_mask {wmask_in}
        enable     {ce_in we_in ren_in wen_in}
    }

    proc class_of {pin_name} {
        variable classes
        set base [regsub {\[[0-9]+\]$} [lindex [split $pin_name /] end] ""]
        dict for {class names} $classes {
            if {$base in $names} {
                return $class
            }
        }
        return ""
    }

    # A pin whose net is driven by a tie cell carries a constant and has no
    # hold check.
    proc is_tied {iterm} {
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
                return 1
            }
        }
        return 0
    }

    # Input pins of every memory, by class: {class {pin ...}}; tied pins
    # are counted apart in the namespace variable tied.
    variable tied {}
    proc memory_pins {} {
        variable tied
        set result {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set name "[$inst getName]/[[$iterm getMTerm] getName]"
                set class [class_of $name]
                if {$class eq ""} {
                    continue
                }
                if {[is_tied $iterm]} {
                    dict incr tied $class
                } else {
                    dict lappend result $class $name
                }
            }
        }
        return $result
    }

    # Worst hold slack of each pin at one corner, in ps: {pin slack}
    proc pin_slacks {pins corner} {
        set paths [find_timing_paths -path_delay min -corner $corner -to [get_pins $pins] \
            -group_path_count [llength $pins] -endpoint_path_count 1 -unique_paths_to_endpoint]
        set result {}
        foreach path $paths {
            set pin [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $result $pin] || $slack < [dict get $result $pin]} {
                dict set result $pin $slack
            }
        }
        return $result
    }
}

set memory_hold_channel [open $::env(MEMORY_HOLD_REPORT) w]
puts $memory_hold_channel [format "%-12s %6s %6s %14s %14s  %s" "class" "timed" "tied" "worst SS ps" "worst FF ps" "worst pin at FF"]
set memory_hold_missing 0
set memory_hold_pins [memory_hold::memory_pins]
foreach class [dict keys $memory_hold::tied] {
    if {![dict exists $memory_hold_pins $class]} {
        dict set memory_hold_pins $class {}
    }
}
dict for {class pins} $memory_hold_pins {
    set tied_count [expr {[dict exists $memory_hold::tied $class] ? [dict get $memory_hold::tied $class] : 0}]
    if {![llength $pins]} {
        puts $memory_hold_channel [format "%-12s %6d %6d %14s %14s" $class 0 $tied_count "--" "--"]
        continue
    }
    set worst {}
    set worst_pin ""
    foreach corner {slow fast} {
        set slacks [memory_hold::pin_slacks $pins $corner]
        if {[dict size $slacks] != [llength $pins]} {
            puts "memory_hold: [expr {[llength $pins] - [dict size $slacks]}] $class pins have no hold check at $corner"
            incr memory_hold_missing
        }
        set corner_worst ""
        dict for {pin slack} $slacks {
            if {$corner_worst eq "" || $slack < $corner_worst} {
                set corner_worst $slack
                if {$corner eq "fast"} {
                    set worst_pin $pin
                }
            }
        }
        dict set worst $corner $corner_worst
    }
    if {[dict get $worst slow] eq "" || [dict get $worst fast] eq ""} {
        puts $memory_hold_channel [format "%-12s %6d %6d %14s %14s" $class [llength $pins] $tied_count "none" "none"]
        continue
    }
    puts $memory_hold_channel [format "%-12s %6d %6d %14.1f %14.1f  %s" $class [llength $pins] $tied_count \
        [dict get $worst slow] [dict get $worst fast] $worst_pin]
}
close $memory_hold_channel
puts [exec cat $::env(MEMORY_HOLD_REPORT)]
if {$memory_hold_missing} {
    error "memory_hold: memory inputs without a hold check"
}
