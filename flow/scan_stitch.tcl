# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement, port buffers
# ============================================================================

source flow/common.tcl
load_stage $build_dir/place/3_1_spares.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]

# Chains 0 to 7 on clk, chain 8 on cfg_clk
set chain_ports {
    clk     {0 1 2 3 4 5 6 7}
    cfg_clk {8}
}

# ----------------------------------------------------------------------------
# Scan flip-flops by clock
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} {
        error "scan_stitch: [$inst getName] has [llength $clocks] clocks"
    }
    dict lappend flops [get_full_name $clocks] $inst
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------

# A first stage is a register that another clock writes and whose output
# reaches, directly or through one gate, the D input of one register only.
# Its second stage follows it in the chain, so that the first stage still
# feeds nothing but the next flip-flop.
proc flop_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend found $inst
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                foreach next [[$output getNet] getITerms] {
                    if {[$next isInputSignal]} {
                        lappend found [$next getInst]
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}

set follower {}
foreach {from to} {cfg_clk clk clk cfg_clk} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
        set pin [$path pin]
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads [flop_loads $net]
        if {[llength $loads] == 1 && [string match SDFH* [[[lindex $loads 0] getMaster] getName]]} {
            dict set follower $inst [lindex $loads 0]
            puts "scan_stitch: synchronizer [$inst getName] -> [[lindex $loads 0] getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Units are single flip-flops or synchronizer pairs, placed at their first
# flip-flop.
proc chain_units {insts} {
    global follower
    set seconds {}
    dict for {first second} $follower {
        dict set seconds $second 1
    }
    set units {}
    foreach inst $insts {
        if {[dict exists $seconds $inst]} {
            continue
        }
        if {[dict exists $follower $inst]} {
            lappend units [list $inst [dict get $follower $inst]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

# The clock group of a unit: the net at its first flip-flop's clock pin,
# which is the clock itself or the output of one clock gate. Before the
# tree is built each gate drives its registers directly.
proc clock_group {unit} {
    set iterm [[lindex $unit 0] findITerm CLK]
    return [[$iterm getNet] getName]
}

# The clock's units are cut into one vertical band a chain, west to east,
# with equal flip-flop counts. Within a band the chain takes one clock
# group after the other, so that a shift hop leaves a gate's group at
# most once: the tree balances a gated branch against the free ones only
# coarsely, and on r10, whose chains crossed between groups at will, the
# hold repair added 4,490 buffers, most of them on hops between gated and
# free registers whose clocks differ by 60 to 85 ps.
proc order_chains {units count} {
    set sorted [lsort -integer -index 0 [lmap unit $units {list [lindex [centre [lindex $unit 0]] 0] $unit}]]
    set total 0
    foreach item $sorted {
        incr total [llength [lindex $item 1]]
    }
    set chains {}
    set band {}
    set filled 0
    set chain_index 0
    foreach item $sorted {
        lappend band [lindex $item 1]
        incr filled [llength [lindex $item 1]]
        if {$filled >= ($chain_index + 1) * $total / double($count) && $chain_index < $count - 1} {
            lappend chains [by_clock_group $band]
            set band {}
            incr chain_index
        }
    }
    lappend chains [by_clock_group $band]
    return $chains
}

# A band's units group by group, the groups in the order of their mean
# position along the band (west to east, then south to north), each group
# in the serpentine below.
proc by_clock_group {units} {
    set members {}
    foreach unit $units {
        dict lappend members [clock_group $unit] $unit
    }
    set keyed {}
    dict for {group group_units} $members {
        set sum_x 0.0
        set sum_y 0.0
        foreach unit $group_units {
            lassign [centre [lindex $unit 0]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $group_units]
        lappend keyed [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $group_units]
    }
    set ordered {}
    foreach item [lsort -real -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered {*}[serpentine [lindex $item 2]]
    }
    return $ordered
}

proc serpentine {units} {
    set columns 6
    set xs [lmap unit $units {lindex [centre [lindex $unit 0]] 0}]
    set x_low  [tcl::mathfunc::min {*}$xs]
    set x_high [expr {[tcl::mathfunc::max {*}$xs] + 1}]
    set width  [expr {($x_high - $x_low) / double($columns)}]
    for {set column 0} {$column < $columns} {incr column} {
        set members($column) {}
    }
    foreach unit $units {
        lassign [centre [lindex $unit 0]] x y
        set column [expr {min($columns - 1, int(($x - $x_low) / $width))}]
        lappend members($column) [list $y $unit]
    }
    set ordered {}
    for {set column 0} {$column < $columns} {incr column} {
        set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        foreach item [lsort -integer $direction -index 0 $members($column)] {
            lappend ordered {*}[lindex $item 1]
        }
    }
    return $ordered
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan_stitch: no net on port $name"
    }
    return [$bterm getNet]
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

# The RTL ties scan_out low, through buffers from synthesis and placement.
# The buffer next to the tie takes the chain's last output instead, and the
# rest of the buffers stay as the port's drivers; a tie that drives the
# port directly gets a buffer of its own.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "scan_stitch: nothing drives [$net getName]"
}

proc drive_scan_out {name chain_net} {
    set net [port_net $name]
    set buffer NULL
    while {1} {
        set driver [net_driver $net]
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            break
        }
        if {![string match BUF* $master]} {
            error "scan_stitch: $name is driven through $master, not from a tie"
        }
        set buffer $inst
        set net [[$inst findITerm A] getNet]
    }
    set tie_net $net
    if {$buffer ne "NULL"} {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $chain_net
    } else {
        set port [port_net $name]
        $driver disconnect
        set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_L] "${name}_scan_buffer"]
        [$buffer findITerm A] connect $chain_net
        [$buffer findITerm Y] connect $port
        lassign [centre $inst] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    set loads 0
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        set tie [[net_driver $tie_net] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}

set lengths {}
dict for {clock ports} $chain_ports {
    if {![dict exists $flops $clock]} {
        error "scan_stitch: no scan flip-flop on $clock"
    }
    set chains [order_chains [chain_units [dict get $flops $clock]] [llength $ports]]
    foreach chain $chains index $ports {
        set previous [port_net "scan_in\[$index\]"]
        foreach inst $chain {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [output_net $inst]
        }
        drive_scan_out "scan_out\[$index\]" $previous
        lassign [centre [lindex $chain 0]] x0 y0
        lassign [centre [lindex $chain end]] x1 y1
        puts [format "scan_stitch: chain %d on %-7s %5d flip-flops, first at (%.1f, %.1f), last at (%.1f, %.1f)" \
            $index $clock [llength $chain] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
            [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
        dict set lengths $index [llength $chain]
    }
}

set unstitched 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr unstitched
    }
}
if {$unstitched} {
    error "scan_stitch: $unstitched scan flip-flops are on no chain"
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port gets a buffer, placed at its pin.
buffer_ports

save_stage $build_dir/place/3_2_scan.odb
