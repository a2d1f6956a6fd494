# ============================================================================
# place_repair.tcl : electrical and setup repair at both corners
# ============================================================================

source flow/common.tcl
load_stage $build_dir/place/3_2_scan.odb

# Tie cells: synthesis leaves one of each kind for the whole block, which
# the memories' write masks and the synchronizers load across the die.
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L

estimate_parasitics -placement
puts "before repair"
report_worst_slack -max -digits 1
report_tns -digits 1

# Slew, capacitance and fanout
repair_design
detailed_placement
estimate_parasitics -placement

# Setup, on ideal clocks, with 20 ps kept for the clock tree's skew; hold
# waits for the tree.
repair_timing -setup -setup_margin 20 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

puts "after repair"
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage $build_dir/place/3_3_place.odb
