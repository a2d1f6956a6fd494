# ============================================================================
# resid_trial.tcl : residual pins of revision B on the base, at global route
# ============================================================================
# A trial, not a stage of the base: the base's database after the clock
# tree (TRIAL_SOURCE, default the build's cts/4_cts.odb) with the residual
# pins moved to their revision B place (TRIAL_MOVE=1) or left (TRIAL_MOVE=0),
# and nothing else changed, routed globally and timed on the global-route
# parasitics with the base constraints (revision B keeps the residual
# budgets). Reports the worst slack of every port group at both corners in
# TRIAL_DIR/port_slack.txt. Nothing is written back to the build.

source flow/common.tcl
source flow/backend.tcl
source flow/revb_common.tcl
source flow/resid_pins.tcl

set source    [expr {[info exists ::env(TRIAL_SOURCE)] ? $::env(TRIAL_SOURCE) : "$build_dir/cts/4_cts.odb"}]
set move      [expr {[info exists ::env(TRIAL_MOVE)] ? $::env(TRIAL_MOVE) : 1}]
if {![info exists ::env(TRIAL_DIR)]} {
    error "resid_trial: TRIAL_DIR is not set"
}
set trial_dir $::env(TRIAL_DIR)
file mkdir $trial_dir

load_built_stage $source flow placement
if {$move} {
    move_residual_pins $trial_dir/pins_moved.txt
}

pin_access
global_route -congestion_iterations 50 -congestion_report_file $trial_dir/congestion.rpt
estimate_parasitics -global_routing

# Port groups of the interface: the three that revision B changes and the
# others for comparison
set groups {
    cmd       {cmd_*}
    fetch_req {fetch_req_*}
    fetch_rsp {fetch_rsp_*}
    resid     {resid_*}
    pix       {pix_*}
}
set channel [open $trial_dir/port_slack.txt w]
puts $channel "resid_trial: source $source, residual pins moved: $move, global-route parasitics, base constraints, no repair"
foreach {group patterns} $groups {
    set inputs  {}
    set outputs {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            if {[get_property $port direction] eq "input"} {
                lappend inputs $port
            } else {
                lappend outputs $port
            }
        }
    }
    foreach corner {slow fast} {
        foreach side {max min} {
            set figures {}
            foreach {option ports} [list -from $inputs -to $outputs] {
                if {![llength $ports]} {
                    continue
                }
                set paths [find_timing_paths $option $ports -path_delay $side -corner $corner -group_path_count 1]
                if {![llength $paths]} {
                    error "resid_trial: no $side path $option $group at $corner"
                }
                set path [lindex $paths 0]
                lappend figures [format "%s %.1f ps (%s)" [string trimleft $option -] \
                    [expr {[get_property $path slack]}] [get_full_name [get_property $path endpoint]]]
            }
            set line [format "%-10s %-5s %-5s %s" $group $corner [expr {$side eq "max" ? "setup" : "hold"}] [join $figures {; }]]
            puts $line
            puts $channel $line
        }
    }
}
close $channel
report_checks -path_delay max -corner slow -from [get_ports resid_*] -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $trial_dir/resid_setup_paths.txt
report_checks -path_delay max -corner slow -to [get_ports resid_*] -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 >> $trial_dir/resid_setup_paths.txt
