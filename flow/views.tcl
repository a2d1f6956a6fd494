# ============================================================================
# views.tcl : supply check and final views, used by the ECO stage (eco.tcl)
# ============================================================================

# Every power and ground pin is on a supply net; clock, repair and fill
# cells added since the grid was built are connected by global_connect.
proc check_supply_connections {} {
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "views: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                incr unconnected
            }
        }
    }
    if {$unconnected} {
        error "views: $unconnected supply pins are not connected"
    }
}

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

# The final database, DEF and netlist of a stage folder. Written before any
# extraction, which drops the router's patches.
proc write_final_views {dir} {
    write_db      $dir/6_final.odb
    write_def     $dir/6_final.def
    write_verilog $dir/6_final.v -remove_cells [physical_only_masters]
    puts "saved $dir/6_final.odb"
}
