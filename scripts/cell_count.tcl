# ============================================================================
# cell_count.tcl : cell counts of a netlist or database by kind
# ============================================================================
# INPUT is a synthesized netlist (.v) or a database (.odb). Logic cells are
# the standard cells without buffers, ties, taps, fill and decap.

if {![info exists ::env(INPUT)] || ![file isfile $::env(INPUT)]} {
    error "cell_count: INPUT names no file ([expr {[info exists ::env(INPUT)] ? $::env(INPUT) : {unset}}])"
}
set input $::env(INPUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Design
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
    error "cell_count: $input is neither .v nor .odb"
}

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "cell_count: $input holds no instances"
}

# Kinds
# Spare cells (groups spare_g*, their gates and tie cells) are counted apart
# from the logic: they are the reserve for metal-only changes.
set kinds {macro tap fill spare buffer tie flop clock_gate logic}
foreach kind $kinds {
    set count($kind) 0
}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[string match spare_g* [$inst getName]]} {
        set kind spare
    } elseif {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* $name]} {
        set kind tap
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
        set kind fill
    } elseif {[regexp {^(BUFx|HB\dx)} $name]} {
        set kind buffer
    } elseif {[regexp {^TIE(HI|LO)} $name]} {
        set kind tie
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
        set kind flop
    } elseif {[string match ICG* $name]} {
        set kind clock_gate
    } elseif {[string match *_ASAP7_75t_* $name]} {
        set kind logic
    } else {
        lappend unknown $name
        continue
    }
    incr count($kind)
}
if {[llength $unknown]} {
    error "cell_count: cells of no known kind: [lsort -unique $unknown]"
}

set standard [expr {$count(buffer) + $count(tie) + $count(flop) + $count(clock_gate) + $count(logic)}]
set logic_cells [expr {$count(flop) + $count(clock_gate) + $count(logic)}]

puts "input          $input"
foreach kind $kinds {
    puts [format "%-14s %8d" $kind $count($kind)]
}
puts [format "%-14s %8d" standard_cells $standard]
puts [format "%-14s %8d" logic_cells $logic_cells]
puts [format "%-14s %8d" spare_cells $count(spare)]
