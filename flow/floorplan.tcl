# ============================================================================
# floorplan.tcl : die, macro field, pins and scan flip-flops
# ============================================================================

source flow/common.tcl

read_physical_libraries
read_timing_libraries
require_file $build_dir/synth/1_synth.v
read_verilog $build_dir/synth/1_synth.v
link_design luma_mc

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$tech getDbUnitsPerMicron]

proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

set site_width 0.054
set row_height 0.270

# ----------------------------------------------------------------------------
# Areas from the synthesized netlist
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match DFFHQN* [$master getName]]} {
            incr flop_count
        }
    }
}

# Scan adds the difference of SDFHx1 (1.35 um) over DFFHQNx1 (1.08 um) on
# every flip-flop. Repair, the clock tree, hold buffers and taps then added
# 11% on the first full pass (run r04, global route: 9,718 um2 of cells and
# taps over 8,749 um2 synthesized with scan); 12% is planned.
set scan_area   [expr {$flop_count * (1.35 - 1.08) * $row_height}]
set growth      1.12
set utilization 0.52
set routed_area [expr {($cell_area + $scan_area) * $growth}]
set core_need   [expr {($routed_area + $macro_area) / $utilization}]

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

# The die is twice as wide as it is high: (2h - 2m)(h - 2m) is the core
# needed, for die height h and core margin m. The core height also holds
# two macro rows of 42 um and a middle channel of at least 20 um.
set core_margin   1.08
set macro_height  42.0
set channel_min   20.0
set die_height    [expr {(6.0 * $core_margin + sqrt(36.0 * $core_margin ** 2 - 8.0 * (4.0 * $core_margin ** 2 - $core_need))) / 4.0}]
set height_min    [expr {2.0 * $macro_height + $channel_min + 2.0 * $core_margin}]
if {$die_height < $height_min} {
    set die_height $height_min
}
set core_height [snap_up [expr {$die_height - 2.0 * $core_margin}] [expr {2.0 * $row_height}]]
set die_height  [expr {$core_height + 2.0 * $core_margin}]
puts [format "floorplan: die height from the cell area %.3f um" $die_height]

# The outline was fixed at RTL freeze (the specification's outline goal:
# 265.68 x 132.84 um, at most 35,300 um2), so the die no longer follows the
# synthesized area: a netlist that grew since then raises the utilization
# instead, which the floorplan report prints below.
set die_height_frozen 132.84
set core_height [expr {$die_height_frozen - 2.0 * $core_margin}]
set die_height  $die_height_frozen
set die_width   [expr {2.0 * $die_height}]
set core_width  [snap_down [expr {$die_width - 2.0 * $core_margin}] $site_width]
set channel     [expr {$core_height - 2.0 * $macro_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
apply_settings

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

puts [format "floorplan: synthesized cells %.0f um2, %d flip-flops, scan %.0f um2" $cell_area $flop_count $scan_area]
puts [format "floorplan: growth %.2f, routed cells %.0f um2, macros %.0f um2" $growth $routed_area $macro_area]
puts [format "floorplan: core needed %.0f um2 at %.0f%%" $core_need [expr {100.0 * $utilization}]]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, middle channel %.2f um" \
    $die_width $die_height $core_width $core_height $channel]
puts [format "floorplan: planned utilization %.1f%%" \
    [expr {100.0 * ($routed_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Macro field
# ----------------------------------------------------------------------------

# Bands along the data flow, west to east. A slot of 18 um leaves rows of
# 14 um between the 2 um halos, which still take a tap at each end.
set west_band 14.0
set east_band 14.0
set slot      18.0
set halo      2.0

proc find_macro {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

# Lower-left corner on the site and row grid, moved by whole rows (down or
# up) until the memory's pins lie on M4 tracks, as place_macro would
# otherwise shift it off the row grid.
set m4_tracks {}
foreach track [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
    dict set m4_tracks $track 1
}

proc pin_offset {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    error "floorplan: [$master getName] has no signal pin"
}

proc put_macro {inst x y orientation direction} {
    global dbu core_lx core_ly site_width row_height m4_tracks
    set master [$inst getMaster]
    set offset [pin_offset $master]
    if {$orientation in {MX R180}} {
        set offset [expr {[$master getHeight] - $offset}]
    }
    set x [expr {$core_lx + [snap_up [expr {$x - $core_lx}] $site_width]}]
    if {$direction eq "down"} {
        set row [expr {int(floor(($y - $core_ly) / $row_height + 1e-9))}]
        set step -1
    } else {
        set row [expr {int(ceil(($y - $core_ly) / $row_height - 1e-9))}]
        set step 1
    }
    for {set tries 0} {$tries < 16} {incr tries} {
        set y_dbu [expr {round(($core_ly + $row * $row_height) * $dbu)}]
        if {[dict exists $m4_tracks [expr {$y_dbu + $offset}]]} {
            break
        }
        incr row $step
    }
    if {$tries == 16} {
        error "floorplan: no row puts the pins of [$inst getName] on M4 tracks"
    }
    set y [expr {$y_dbu / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set box [$inst getBBox]
    puts [format "macro %-36s %-5s x %8.3f .. %8.3f  y %8.3f .. %8.3f" [$inst getName] $orientation \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# List 0 is the north row and list 1 the south row, mirrored in y. Within a
# row the two banks of each half face each other across a slot, the west
# one mirrored so that its pins are on its east edge; the side-record
# memories of the two halves follow the same pattern.
set row_pairs {
    {u_tile_l%d_b0_p u_tile_l%d_b1_p}
    {u_tile_l%d_b0_q u_tile_l%d_b1_q}
    {u_side_l%d_p    u_side_l%d_q}
}
foreach list {0 1} {
    if {$list == 0} {
        set y [expr {$core_uy - $macro_height}]
        set direction down
        set west_orientation MY
        set east_orientation R0
    } else {
        set y $core_ly
        set direction up
        set west_orientation R180
        set east_orientation MX
    }
    set x [expr {$core_lx + $west_band}]
    foreach pair $row_pairs {
        lassign $pair west east
        set west_inst [find_macro "*[format $west $list]*"]
        set east_inst [find_macro "*[format $east $list]*"]
        set x [lindex [put_macro $west_inst $x $y $west_orientation $direction] 2]
        set x [lindex [put_macro $east_inst [expr {$x + $slot}] $y $east_orientation $direction] 2]
    }
    set field_east $x
}
set datapath_west [expr {$field_east + $halo}]
set datapath_east [expr {$core_ux - $east_band}]
puts [format "floorplan: memory field x %.2f .. %.2f, datapath x %.2f .. %.2f (%.2f um)" \
    [expr {$core_lx + $west_band}] $field_east $datapath_west $datapath_east [expr {$datapath_east - $datapath_west}]]

# The first-reference buffers and the residual FIFO stand at the east end
# of the datapath, one of each at the north and the south edge, with their
# pins facing west to the combiner. They are not mirrored in y: a 28 um
# register file mirrored so has no row that puts its pins on M4 tracks.
set fref_north  [find_macro "*u_fref_0*"]
set resid_north [find_macro "*u_resid_0*"]
set fref_south  [find_macro "*u_fref_1*"]
set resid_south [find_macro "*u_resid_1*"]
set fref_width  8.36
set fref_height 28.0
set resid_width  6.08
set resid_height 16.8
set top [lindex [put_macro $fref_north [expr {$datapath_east - $fref_width}] [expr {$core_uy - $fref_height}] R0 down] 1]
put_macro $resid_north [expr {$datapath_east - $resid_width}] [expr {$top - $resid_height}] R0 down
set bottom [lindex [put_macro $fref_south [expr {$datapath_east - $fref_width}] $core_ly R0 up] 3]
put_macro $resid_south [expr {$datapath_east - $resid_width}] $bottom R0 up

# Every macro inside the core, on the site and row grid, clear of the others
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        lappend macros $inst
    }
}
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu  [expr {round($row_height * $dbu)}]
set illegal  0
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "floorplan: [$inst getName] leaves the core"
        incr illegal
    }
    if {([$box xMin] - [$core xMin]) % $site_dbu || ([$box yMin] - [$core yMin]) % $row_dbu} {
        puts "floorplan: [$inst getName] is off the placement grid"
        incr illegal
    }
    foreach other $macros {
        set next [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] \
                && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            puts "floorplan: [$inst getName] overlaps [$other getName]"
            incr illegal
        }
    }
}
if {$illegal} {
    error "floorplan: $illegal macro placement faults"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins of one interface stay together in the order of the interface
# document, each bus from bit 0 (north end of the west and east edges, west
# end of the north and south edges) upwards, at six tracks of pitch on M4 (west, east) or M5 (north, south).
set pin_pitch 0.288
set group_gap 2.88

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports -quiet $pattern] {
            lappend matched [get_full_name $port]
        }
        if {![llength $matched]} {
            error "floorplan: no port matches $pattern"
        }
        # By name, so that a bus runs from bit 0 upwards
        foreach name [lsort -dictionary $matched] {
            lappend names $name
        }
    }
    return $names
}

# Places the ports from start along the edge, north to south on the west and
# east edges and west to east on the north and south edges.
proc place_group {ports edge start} {
    set position $start
    foreach name $ports {
        switch $edge {
            west  { place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size {0.2 0.024} -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer M4 -location [list $::die_width $position] -pin_size {0.2 0.024} -force_to_die_boundary }
            north { place_pin -pin_name $name -layer M5 -location [list $position $::die_height] -pin_size {0.024 0.2} -force_to_die_boundary }
            south { place_pin -pin_name $name -layer M5 -location [list $position 0] -pin_size {0.024 0.2} -force_to_die_boundary }
        }
        if {$edge eq "west" || $edge eq "east"} {
            set position [expr {$position - $::pin_pitch}]
        } else {
            set position [expr {$position + $::pin_pitch}]
        }
    }
    return $position
}

proc group_length {ports} {
    return [expr {[llength $ports] * $::pin_pitch}]
}

# West: command, fetch request and fetch response centred on the middle
# channel, where the sequencer and the fill path sit; the residual bus at
# the south end.
set cmd_ports   [port_names {cmd_valid cmd_ready cmd_data*}]
set req_ports   [port_names {fetch_req_valid fetch_req_ready fetch_req_data*}]
set rsp_ports   [port_names {fetch_rsp_valid fetch_rsp_ready fetch_rsp_data* fetch_rsp_tag*}]
set resid_ports [port_names {resid_valid resid_ready resid_data*}]
set west_length [expr {[group_length $cmd_ports] + [group_length $req_ports] + [group_length $rsp_ports] + 2.0 * $group_gap}]
set top [expr {$die_height / 2.0 + $west_length / 2.0}]
set top [place_group $cmd_ports west $top]
set top [place_group $req_ports west [expr {$top - $group_gap}]]
set bottom [place_group $rsp_ports west [expr {$top - $group_gap}]]
place_group $resid_ports west [expr {$core_ly + [group_length $resid_ports]}]
puts [format "floorplan: west pins y %.2f .. %.2f, residual y %.2f .. %.2f" $bottom \
    [expr {$die_height / 2.0 + $west_length / 2.0}] $core_ly [expr {$core_ly + [group_length $resid_ports]}]]

# East: pixels centred on the die
set pix_ports [port_names {pix_valid pix_data* pix_pos*}]
place_group $pix_ports east [expr {$die_height / 2.0 + [group_length $pix_ports] / 2.0}]

# North: register port over the datapath, where the register block sits
set cfg_ports [port_names {cfg_req cfg_we cfg_addr* cfg_wdata* cfg_rdata* cfg_ack}]
set cfg_centre [expr {($datapath_west + $datapath_east) / 2.0}]
place_group $cfg_ports north [expr {$cfg_centre - [group_length $cfg_ports] / 2.0}]

# South: clocks, resets and scan, with clk at the middle of the die
set south_ports [port_names {scan_in* rst_n cfg_rst_n cfg_clk clk scan_en scan_out*}]
set clk_index [lsearch -exact $south_ports clk]
place_group $south_ports south [expr {$die_width / 2.0 - $clk_index * $pin_pitch}]

set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "floorplan: unplaced pin [$bterm getName]"
        incr unplaced
    }
}
if {$unplaced} {
    error "floorplan: $unplaced pins have no place"
}

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same drive and threshold, with its
# scan enable on scan_en. The reset synchronizers (DFFASRHQN, which needs
# its asynchronous clear) stay as they are. Scan inputs are left open for
# stitching by placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "floorplan: no net scan_en"
}
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $name]} {
        incr kept
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "floorplan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "floorplan: $swapped flip-flops swapped to SDFH, $kept reset synchronizer flip-flops kept"

save_stage $build_dir/floorplan/2_1_floorplan.odb
