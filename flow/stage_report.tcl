# ============================================================================
# stage_report.tcl : slack of one stage in one sign-off mode
# ============================================================================
# STAGE_ODB names the database, REPORT_MODE the mode (func, shift, or
# revision B's func_revb, shift_revb) and PARASITICS their source
# (placement, global_routing, extraction). The clock and memory reports
# come with the functional mode of either revision.

source flow/common.tcl
source flow/backend.tcl

set odb        $::env(STAGE_ODB)
set mode       $::env(REPORT_MODE)
set parasitics $::env(PARASITICS)
set stage      [file rootname [file tail $odb]]
set report_dir [file dirname $odb]/report
file mkdir $report_dir

load_built_stage $odb $mode $parasitics $report_dir/${stage}.spef
report_stage_slack "$stage $mode" $report_dir/${stage}_slack_$mode.txt
report_worst_paths $report_dir/${stage}_${mode}_

if {$mode in {func func_revb}} {
    report_clock_tree $report_dir/${stage}_clock_tree.txt
    set channel [open $report_dir/${stage}_memory_offsets.txt w]
    memory_clock_offsets $channel
    close $channel
    puts [exec cat $report_dir/${stage}_memory_offsets.txt]
    set ::env(CLOCK_REPORT) $report_dir/${stage}_clock_report.txt
    source scripts/clock_report.tcl
    set ::env(MEMORY_HOLD_REPORT) $report_dir/${stage}_memory_hold.txt
    source scripts/memory_hold.tcl
}
