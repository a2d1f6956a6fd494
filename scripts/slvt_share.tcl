# ============================================================================
# slvt_share.tcl : share of SLVT cells, held to the 28% limit
# ============================================================================
# INPUT is a netlist (.v) or a database (.odb). Cells are the standard
# cells without taps, fill and decap.

set limit_pct 28.0

if {![info exists ::env(INPUT)] || ![file isfile $::env(INPUT)]} {
    error "slvt_share: INPUT names no file ([expr {[info exists ::env(INPUT)] ? $::env(INPUT) : {unset}}])"
}
set input $::env(INPUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

if {[file extension $input] eq ".odb"} {
    read_db $input
} elseif {[file extension $input] eq ".v"} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64 fakeregfile_32x46} {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_verilog $input
    link_design luma_mc
} else {
    error "slvt_share: $input is neither .v nor .odb"
}

foreach vt {L R SL} {
    set count($vt) 0
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        error "slvt_share: [$inst getName] is a $name of no known threshold"
    }
    incr count($vt)
}
set cells [expr {$count(L) + $count(R) + $count(SL)}]
if {$cells == 0} {
    error "slvt_share: $input holds no standard cells"
}

set share [expr {100.0 * $count(SL) / $cells}]
puts [format "cells              %8d" $cells]
puts [format "lvt_cells          %8d" $count(L)]
puts [format "rvt_cells          %8d" $count(R)]
puts [format "slvt_cells         %8d" $count(SL)]
puts [format "slvt_share_pct     %8.2f   (limit %.0f)" $share $limit_pct]
if {$share > $limit_pct} {
    error "slvt_share: [format %.2f $share]% of the cells are SLVT, above $limit_pct%"
}
