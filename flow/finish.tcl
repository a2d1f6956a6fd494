# ============================================================================
# finish.tcl : fill, supply connection, final database and netlist
# ============================================================================

source flow/common.tcl
source flow/backend.tcl
source flow/views.tcl
load_stage $build_dir/route/5_2_route.odb

set final_dir $build_dir/final
file mkdir $final_dir

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every row gap is filled, down to one site, with plain fill cells of each
# threshold, whose implant the placer matches to the neighbours; the taps
# stay. Decap cells are left out, since after routing their metal can
# break spacing to wires.
set fill_cells {}
foreach vt $vt_tags {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Clock, repair and fill cells added since the grid was built
global_connect
check_supply_connections

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_final_views $final_dir
