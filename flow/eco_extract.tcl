# ============================================================================
# eco_extract.tcl : parasitics of the routed database for the ECO stage
# ============================================================================

source flow/common.tcl
source flow/backend.tcl
source flow/eco_names.tcl

set report_dir $build_dir/eco/report
file mkdir $report_dir

load_stage $build_dir/route/5_2_route.odb

set channel [open $report_dir/renamed.txt w]
set renamed [rename_port_named_instances $channel]
close $channel
puts "eco_extract: $renamed instances named after ports renamed ($report_dir/renamed.txt)"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/6_base.spef
puts "saved $report_dir/6_base.spef"
