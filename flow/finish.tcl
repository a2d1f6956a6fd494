# ============================================================================
# finish.tcl : fill, supply connection, final database and netlist
# ============================================================================

source flow/common.tcl
source flow/backend.tcl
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
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "finish: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "finish: $unconnected supply pins are not connected"
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# Fill and tap cells: no Liberty cell and no signal pin; the netlist
# leaves them out.
proc physical_only_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock] || [llength [get_lib_cells -quiet */[$master getName]]]} {
                continue
            }
            set signal 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    set signal 1
                }
            }
            if {!$signal} {
                lappend names [$master getName]
            }
        }
    }
    return $names
}

# Written before any extraction, which drops the router's patches
write_db      $final_dir/6_final.odb
write_def     $final_dir/6_final.def
write_verilog $final_dir/6_final.v -remove_cells [physical_only_masters]
puts "saved $final_dir/6_final.odb"
