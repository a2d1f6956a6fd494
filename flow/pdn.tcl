# ============================================================================
# pdn.tcl : tap cells and power grid
# ============================================================================

source flow/common.tcl
load_stage $build_dir/floorplan/2_1_floorplan.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tap cells
# ----------------------------------------------------------------------------

# Rows stop 2 um from every memory, which keeps the memory pins reachable;
# the 18 um slots then hold rows of 14 um with a tap at each end.
set halo 2.0
tapcell \
    -distance         25 \
    -tapcell_master   TAPCELL_ASAP7_75t_L \
    -endcap_master    TAPCELL_ASAP7_75t_L \
    -halo_width_x     $halo \
    -halo_width_y     $halo

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2, straps on M5 (vertical) and M6 (horizontal), and a
# mesh on M8 and M9 whose M9 straps are the block's supply pins. M6 and M8
# are both horizontal, so vertical M7 straps join them at the M5 pitch:
# with M7 straps only under the M9 straps (21.6 um), the current of the
# east memories crossed up to 10 um of M6 and they dropped 4.5% (r08).
# M8 carries no signals and runs at half the M9 pitch. The rest of M7
# carries signals, which use little of it.
# The M8 and M9 pairs (VDD, then VSS 1.6 um beyond) are centred on the
# core, so that no edge lies farther from a pair than half a pitch. With
# the first pair 2 um from the west edge, the east 25 um of r08 had no M9
# strap and dropped most.
proc centred_offset {length pitch pair} {
    set count [expr {int(floor(($length - $pair) / $pitch)) + 1}]
    set offset [expr {($length - (($count - 1) * $pitch + $pair)) / 2.0}]
    return [expr {round($offset * 1000.0) / 1000.0}]
}
set core      [$block getCoreArea]
set dbu       [$block getDbUnitsPerMicron]
set core_w    [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_h    [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set m8_offset [centred_offset $core_h 10.8 4.8]
set m9_offset [centred_offset $core_w 21.6 4.8]
puts "pdn: M8 offset $m8_offset um, M9 offset $m9_offset um"

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 2.528
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 10.8 -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the V6 and V7 spacing (45 nm) and the V8 rule.
# The deck also wants each V6 and V7 cut as wide as the M7 or M8 wire
# above it (V6.M7.AUX.2, V7.M8.AUX.2), which no cut in a wide strap can
# be, so every cut there is a marker: with M7 at 5.4 um, cuts at a
# 0.078 um pitch both ways gave 74,790 stock-rule markers against 30,985
# with M7 at 21.6 um (r09). Cuts 0.34 um apart along the vertical M7
# strap's width leave two a row there, and the M7 to M8 arrays keep a
# 0.34 um pitch both ways.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.34 0.34}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Memory grids
# ----------------------------------------------------------------------------

# The memories carry their supply on horizontal M4 rails. Dense M5 straps
# cross them and join the core grid's M6.
set memory_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memory_cells [[$inst getMaster] getName]
    }
}
define_pdn_grid -name memory -macro -cells [lsort -unique $memory_cells] \
    -voltage_domains CORE -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every instance on both supplies, and each supply one connected grid
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "pdn: $unconnected supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $build_dir/floorplan/2_2_pdn.odb
