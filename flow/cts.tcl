# ============================================================================
# cts.tcl : register clock trees, memory clock pins left open
# ============================================================================

source flow/common.tcl
source flow/backend.tcl
load_stage $build_dir/place/3_3_place.odb

set block [ord::get_db_block]
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set root_buffer   BUFx12_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Memory clock pins off the tree
# ----------------------------------------------------------------------------

set clock_net [$block findNet clk]
set memory_iterms {}
foreach iterm [memory_clock_iterms] {
    if {[$iterm getNet] ne $clock_net} {
        error "cts: [iterm_name $iterm] is not on clk"
    }
    $iterm disconnect
    lappend memory_iterms $iterm
}
puts "cts: [llength $memory_iterms] memory clock pins taken off clk"

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

set_dont_use [flow_dont_use]
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $root_buffer \
    -sink_clustering_enable \
    -repair_clock_nets

# The tree builder puts its root buffer at the tree's centre, so the clock
# pin's own driver (set_driving_cell, BUFx2) would drive the long wire to
# it. A buffer at each clock pin takes that wire.
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach port {clk cfg_clk} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[[$block getCoreArea] yMin] / $dbu + 0.3}]
    insert_buffer -buffer_cell $root_buffer -net $port -location [list $x $y] \
        -buffer_name ${port}_pin_buffer -net_name ${port}_pin_net
}
detailed_placement

# The memories' clock pins stay open until the next step hangs them on
# their own branch.
save_stage $build_dir/cts/4_1_tree.odb

