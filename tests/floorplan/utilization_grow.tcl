# ============================================================================
# utilization_grow.tcl : a bad input for the routed utilization rule
# ============================================================================
# Adds 400 unconnected BUFx24f cells (about 0.5% of the core) at the core's
# origin of a copy of a routed database, so that its utilization leaves
# 52% to the whole percent. check_floorplan must then fail 'utilization'.
#   SOURCE_ODB=build/luma_mc/eco/6_final.odb BAD_ODB=/tmp/bad.odb \
#     openroad -exit -no_init tests/floorplan/utilization_grow.tcl
#   INPUT=/tmp/bad.odb openroad -exit -no_init scripts/check_floorplan.tcl

read_db $::env(SOURCE_ODB)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
if {$master eq "NULL"} {
    error "utilization_grow: no BUFx24_ASAP7_75t_R"
}
set core [$block getCoreArea]
for {set i 0} {$i < 400} {incr i} {
    set inst [odb::dbInst_create $block $master extra_area_$i]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}
write_db $::env(BAD_ODB)
