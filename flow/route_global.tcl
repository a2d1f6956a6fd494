# ============================================================================
# route_global.tcl : global route, repair on its parasitics
# ============================================================================

source flow/common.tcl
source flow/backend.tcl
load_built_stage $build_dir/cts/4_cts.odb flow placement

set report_dir $build_dir/route/report
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Layers and adjustments are the flow's (flow/common.tcl): signals on M2 to
# M7, clocks on M4 to M7. A route with overflow stops the stage.
pin_access
global_route \
    -congestion_iterations    50 \
    -congestion_report_file   $report_dir/congestion.rpt \
    -verbose
estimate_parasitics -global_routing
report_stage_slack "grt before" $report_dir/slack_before_repair.txt

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# Slew and capacitance with a 20% margin: on r08 two pins met the limit
# on these estimates and missed it by 9% once extracted, and on r10, with
# a 10% margin, a scan flip-flop's output net missed it by 16%.
set_dont_use [flow_dont_use]
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

# Scan inputs carry a hold budget in shift mode only (zero at the mean
# clock arrival), which the flow constraints lack. It is added here so
# that hold repair covers the first flip-flop of each chain; a repair
# under the whole shift constraints would slow functional paths.
unset_path_exceptions -hold -from [get_ports scan_in*]
# The budget is taken 15 ps early: the wire from a scan pin to its first
# flip-flop moved one path by 12 ps from this estimate to the route (r08).
set_input_delay -min -15.0 {*}[at_mean_arrival clk] -add_delay [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay -min -15.0 {*}[at_mean_arrival cfg_clk] -add_delay [get_ports {scan_in[8]}]

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5.0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10.0 -setup_margin 0.0 -max_buffer_percent 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage_slack "grt" $report_dir/slack.txt
report_worst_paths $report_dir/
set channel [open $report_dir/memory_offsets.txt w]
memory_clock_offsets $channel
close $channel
puts [exec cat $report_dir/memory_offsets.txt]

save_stage $build_dir/route/5_1_grt.odb
