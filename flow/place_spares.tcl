# ============================================================================
# place_spares.tcl : spare cell groups for metal-only changes
# ============================================================================
# Groups of spare gates on a square grid over the standard-cell rows, placed
# after global placement and before the scan stitch (plan, section on the
# floorplan: spare cells). Each group is one row segment of spare gates
# and its own tie cell, which drives every spare input of the group. The
# gates, the tie cell and the tie net are dont_touch, so that repair does
# not split the tie or size the gates; they are fixed (FIRM), so that legalization
# moves the logic cells off them. No spare flip-flop is made.

source flow/common.tcl
load_stage $build_dir/place/3_1_global.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[$db getTech] getDbUnitsPerMicron]

# Grid pitch (um): the core is divided into whole grid cells of at least
# this size, and each cell that holds a row gets one group. The gates of one
# group follow, west to east in its row segment. The counts are derived in the plan; CR1 takes about eight gates
# from one or two groups.
set pitch 20.0
set planned_groups 70
set group_cells {
    NAND2x1_ASAP7_75t_L nand2 2
    NOR2x1_ASAP7_75t_L  nor2  2
    INVx1_ASAP7_75t_L   inv   2
    AOI22x1_ASAP7_75t_L aoi22 1
    OAI22x1_ASAP7_75t_L oai22 1
    AO22x1_ASAP7_75t_L  ao22  1
    BUFx2_ASAP7_75t_L   buf   1
}
set tie_master TIELOx1_ASAP7_75t_L

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "place_spares: no master $name"
    }
    return $master
}

# Gates in order, with their masters, and the group's width in dbu
set members {}
set group_width [[find_master $tie_master] getWidth]
foreach {master_name kind count} $group_cells {
    set master [find_master $master_name]
    for {set i 0} {$i < $count} {incr i} {
        lappend members [list $kind$i $master]
        set group_width [expr {$group_width + [$master getWidth]}]
    }
}

# ----------------------------------------------------------------------------
# Free row segments
# ----------------------------------------------------------------------------

# Every placed instance that a group may not overlap: the tap cells, which
# are fixed. Logic cells are legalized off the groups later.
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# The best legal origin for a group in the grid cell [cx_lo, cx_hi] x
# [cy_lo, cy_hi] (dbu): on a row inside the cell, on the site grid, clear
# of fixed cells, closest to the cell's centre. Empty when none fits.
proc best_origin {cx_lo cy_lo cx_hi cy_hi} {
    global block group_width fixed_boxes
    set centre_x [expr {($cx_lo + $cx_hi) / 2}]
    set centre_y [expr {($cy_lo + $cy_hi) / 2}]
    set target_x [expr {$centre_x - $group_width / 2}]

    # Fixed cells inside the grid cell
    set local {}
    foreach box $fixed_boxes {
        lassign $box bx_lo by_lo bx_hi by_hi
        if {$bx_lo < $cx_hi && $cx_lo < $bx_hi && $by_lo < $cy_hi && $cy_lo < $by_hi} {
            lappend local $box
        }
    }

    set best {}
    set best_distance {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y_lo [$box yMin]
        set y_hi [$box yMax]
        if {$y_lo < $cy_lo || $y_hi > $cy_hi} {
            continue
        }
        set site   [[$row getSite] getWidth]
        set row_lo [$box xMin]

        # Blocked intervals of this row, west to east
        set blocked {}
        foreach fixed $local {
            lassign $fixed bx_lo by_lo bx_hi by_hi
            if {$by_lo < $y_hi && $y_lo < $by_hi} {
                lappend blocked [list $bx_lo $bx_hi]
            }
        }
        set blocked [lsort -integer -index 0 $blocked]

        # Free intervals between them, inside the row and the grid cell
        set free_lo [expr {max($row_lo, $cx_lo)}]
        set limit   [expr {min([$box xMax], $cx_hi)}]
        set edges {}
        foreach interval $blocked {
            lappend edges [list $free_lo [expr {min([lindex $interval 0], $limit)}]]
            set free_lo [expr {max($free_lo, [lindex $interval 1])}]
        }
        lappend edges [list $free_lo $limit]

        foreach interval $edges {
            lassign $interval lo hi
            # Site-aligned bounds of a group origin in this interval
            set first [expr {$row_lo + (($lo - $row_lo + $site - 1) / $site) * $site}]
            set last  [expr {$row_lo + (($hi - $group_width - $row_lo) / $site) * $site}]
            if {$last < $first} {
                continue
            }
            set x [expr {$row_lo + round(double($target_x - $row_lo) / $site) * $site}]
            set x [expr {min(max($x, $first), $last)}]
            set distance [expr {abs($x + $group_width / 2 - $centre_x) + abs(($y_lo + $y_hi) / 2 - $centre_y)}]
            if {$best_distance eq {} || $distance < $best_distance} {
                set best [list $x $y_lo [$row getOrient]]
                set best_distance $distance
            }
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set core     [$block getCoreArea]
set columns  [expr {max(1, int(floor(double([$core dx]) / ($pitch * $dbu))))}]
set rows     [expr {max(1, int(floor(double([$core dy]) / ($pitch * $dbu))))}]
set pitch_x  [expr {double([$core dx]) / $columns}]
set pitch_y  [expr {double([$core dy]) / $rows}]
set vss      [$block findNet VSS]
set vdd      [$block findNet VDD]

set groups 0
set empty  0
for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set cx_lo [expr {[$core xMin] + round($i * $pitch_x)}]
        set cy_lo [expr {[$core yMin] + round($j * $pitch_y)}]
        set cx_hi [expr {[$core xMin] + round(($i + 1) * $pitch_x)}]
        set cy_hi [expr {[$core yMin] + round(($j + 1) * $pitch_y)}]
        set origin [best_origin $cx_lo $cy_lo $cx_hi $cy_hi]
        if {$origin eq {}} {
            incr empty
            continue
        }
        lassign $origin x y orient
        set prefix [format "spare_g%02d" $groups]

        # Tie cell and tie net of the group
        set tie [odb::dbInst_create $block [find_master $tie_master] ${prefix}_tie]
        set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
        [$tie findITerm L] connect $tie_net
        $tie setOrient $orient
        $tie setLocation $x $y
        $tie setPlacementStatus FIRM
        set x [expr {$x + [[$tie getMaster] getWidth]}]

        foreach member $members {
            lassign $member kind master
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect $tie_net
                }
            }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + [$master getWidth]}]
        }
        incr groups
    }
}
global_connect
puts [format "place_spares: %d groups of %d gates and one tie cell on a %d x %d grid of %.2f x %.2f um (%d cells without rows)" \
    $groups [llength $members] $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $empty]

if {$groups != $planned_groups} {
    error "place_spares: $groups groups, the plan has $planned_groups"
}

# dont_touch on every spare cell and tie net, by query
set spare_cells 0
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spare_cells
    }
}
set tie_nets 0
foreach net [$block getNets] {
    if {[string match spare_g*_tie_lo [$net getName]]} {
        $net setDoNotTouch 1
        incr tie_nets
    }
}
puts "place_spares: $spare_cells spare cells and $tie_nets tie nets set dont_touch"

save_stage $build_dir/place/3_1_spares.odb
