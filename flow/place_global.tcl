# ============================================================================
# place_global.tcl : timing-driven global placement
# ============================================================================

source flow/common.tcl
load_stage $build_dir/floorplan/2_2_pdn.odb

set density 0.60
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage $build_dir/place/3_1_global.odb
