# ============================================================================
# place_report.tcl : placed timing and congestion, one mode a session
# ============================================================================
# REPORT_MODE is func or shift; the func session also estimates routing,
# whose congestion table is in the session's log.

source flow/common.tcl
set mode $::env(REPORT_MODE)
load_stage $build_dir/place/3_3_place.odb $mode
set report_dir $build_dir/place/report
file mkdir $report_dir

estimate_parasitics -placement

# Constraints as read. Functional mode must leave no endpoint unconstrained
# but the first flip-flop of each chain, which its scan_in port reaches
# under a maximum delay only. OpenSTA passes no clock through a clock gate
# whose test enable is held high, so shift mode leaves the gated registers
# untimed here; sign-off times them.
check_setup -verbose > $report_dir/check_setup_$mode.txt
if {$mode eq "func"} {
    set channel [open $report_dir/check_setup_$mode.txt]
    set check_lines [split [read $channel] \n]
    close $channel
    set section ""
    set unconstrained {}
    foreach line $check_lines {
        if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb section]} {
            continue
        }
        if {[string match *unconstrained* $section] && [regexp {^\s+(\S+)$} $line -> name]} {
            foreach start [get_fanin -to [get_pins $name] -startpoints_only] {
                if {![string match scan_in* [get_full_name $start]]} {
                    lappend unconstrained $name
                }
            }
        }
    }
    if {[llength $unconstrained]} {
        error "place_report: unconstrained endpoints in functional mode: [lsort -unique $unconstrained]"
    }
}

# Slack at each corner
set summary [open $report_dir/slack_$mode.txt w]
foreach corner {slow fast} {
    foreach side {max min} {
        set worst [sta::worst_slack -corner $corner -$side]
        set total [sta::total_negative_slack -corner $corner -$side]
        puts $summary [format "%-6s %-5s %-4s worst %10.1f ps  total %12.1f ps" $mode $corner $side $worst $total]
    }
}
close $summary
puts [exec cat $report_dir/slack_$mode.txt]

# Worst paths
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/setup_paths_$mode.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -digits 1 > $report_dir/hold_paths_$mode.txt

if {$mode eq "func"} {
    # Congestion from a global route that is not kept
    global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt
}
