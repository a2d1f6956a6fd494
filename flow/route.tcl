# ============================================================================
# route.tcl : detailed route and antenna check
# ============================================================================

source flow/common.tcl
source flow/backend.tcl
load_stage $build_dir/route/5_1_grt.odb

set report_dir $build_dir/route/report
file mkdir $report_dir

if {![grt::have_routes]} {
    error "route: $build_dir/route/5_1_grt.odb holds no global route"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $report_dir/5_2_route_drc.rpt
file delete $drc_report
detailed_route \
    -output_drc           $drc_report \
    -output_maze          $report_dir/5_2_maze.log \
    -drc_report_iter_step 10 \
    -verbose              1

# The router writes one 'violation type' entry for each marker left.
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
puts "route: $violations router violations"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The asap7 technology has no antenna rules; the check still runs and must
# find nothing.
set antenna_nets [check_antennas -report_file $report_dir/antennas.txt]
puts "route: $antenna_nets nets break antenna rules"

if {![design_is_routed]} {
    error "route: nets are left unrouted"
}

# A database with markers is kept apart for inspection and stops the flow.
if {$violations || $antenna_nets} {
    save_stage $build_dir/route/5_2_route_unclean.odb
    error "route: $violations router violations ($drc_report), $antenna_nets antenna violations"
}
save_stage $build_dir/route/5_2_route.odb
