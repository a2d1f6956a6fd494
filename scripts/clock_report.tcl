# ============================================================================
# clock_report.tcl : clock insertion delay and skew per corner
# ============================================================================
# Sourced into a session that holds a stage with its tree, or run alone
# with INPUT (a database after the tree) and PARASITICS (placement,
# global_routing or extraction). CLOCK_REPORT names the output file.
# Registers and memories are measured apart; clock gates are no sinks.

if {[ord::get_db_block] eq "NULL"} {
    if {![info exists ::env(INPUT)]} {
        error "clock_report: INPUT names no database"
    }
    source flow/common.tcl
    source flow/backend.tcl
    set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
    load_built_stage $::env(INPUT) func $parasitics [file rootname $::env(INPUT)]_clock_report.spef
}
if {![info exists ::env(CLOCK_REPORT)]} {
    error "clock_report: CLOCK_REPORT names no output file"
}

namespace eval clock_report {
    # Rising-edge arrival at a clock pin, midway between early and late:
    # {corner ps}
    proc arrival {pin clock} {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name]} {
                    continue
                }
                if {$name ne $clock} {
                    continue
                }
                dict lappend times $corner [$path arrival]
            }
            $paths finish
        }
        set result {}
        dict for {corner values} $times {
            set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
            dict set result $corner [sta::time_sta_ui $middle]
        }
        return $result
    }

    proc statistics {values} {
        set count [llength $values]
        set least [tcl::mathfunc::min {*}$values]
        set most  [tcl::mathfunc::max {*}$values]
        set mean  [expr {[tcl::mathop::+ {*}$values] / double($count)}]
        return [list $count $least $mean $most [expr {$most - $least}]]
    }
}

set clock_corners {slow fast}
set report [open $::env(CLOCK_REPORT) w]

# Arrivals are read from the timer's paths, which a slack query brings up
# to date.
sta::worst_slack_cmd max

foreach clock_name {clk cfg_clk} {
    set clock [get_clocks $clock_name]
    if {![get_property $clock is_propagated]} {
        error "clock_report: $clock_name is not propagated; the tree is not built or not timed"
    }
    # A built tree leaves only its root buffers on the port's net.
    set port_net [[ord::get_db_block] findNet $clock_name]
    if {$port_net eq "NULL" || [llength [$port_net getITerms]] > 8} {
        error "clock_report: $clock_name drives its sinks directly; no tree is built"
    }
    set register_times {}
    set memory_times   {}
    set memory_names   {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock_name] -filter "is_clock"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            continue
        }
        set times [clock_report::arrival $pin $clock_name]
        foreach corner $clock_corners {
            if {![dict exists $times $corner]} {
                error "clock_report: no $corner arrival of $clock_name at [get_full_name $pin]"
            }
        }
        if {[string match fake* $master]} {
            lappend memory_names [get_full_name $pin]
            foreach corner $clock_corners {
                dict lappend memory_times $corner [dict get $times $corner]
            }
        } else {
            foreach corner $clock_corners {
                dict lappend register_times $corner [dict get $times $corner]
            }
        }
    }
    if {![dict size $register_times]} {
        error "clock_report: $clock_name reaches no register"
    }

    puts $report "clock $clock_name"
    puts $report [format "  %-10s %-6s %7s %9s %9s %9s %9s" sinks corner count "min ps" "mean ps" "max ps" "skew ps"]
    foreach corner $clock_corners {
        lassign [clock_report::statistics [dict get $register_times $corner]] count least mean most spread
        dict set register_mean $clock_name $corner $mean
        puts $report [format "  %-10s %-6s %7d %9.1f %9.1f %9.1f %9.1f" registers $corner $count $least $mean $most $spread]
        if {[dict size $memory_times]} {
            lassign [clock_report::statistics [dict get $memory_times $corner]] count least mean most spread
            puts $report [format "  %-10s %-6s %7d %9.1f %9.1f %9.1f %9.1f" memories $corner $count $least $mean $most $spread]
        }
    }
    if {[llength $memory_names]} {
        puts $report [format "  %-44s %12s %12s" "memory pin: offset before register mean" "slow ps" "fast ps"]
        foreach name $memory_names index [lsearch -all $memory_names *] {
            set line [format "  %-44s" $name]
            foreach corner $clock_corners {
                set offset [expr {[dict get $register_mean $clock_name $corner] - [lindex [dict get $memory_times $corner] $index]}]
                append line [format " %12.1f" $offset]
            }
            puts $report $line
        }
    }
}
close $report
puts [exec cat $::env(CLOCK_REPORT)]
