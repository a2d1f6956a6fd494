# ============================================================================
# eco_names.tcl : port-named register instances, renamed for extraction
# ============================================================================
# Sourced by eco_extract.tcl and eco.tcl, which rename the same instances of
# the same database.

# Synthesis names each flip-flop after the net that it drives. Where that
# net is an output port (pix_data, cfg_rdata, fetch_req_data), the
# instance pix_data[8] and the port net pix_data[8] share one name in the
# SPEF, whose reader then takes the net's nodes for the instance's pins and
# drops their parasitics. Such instances take the usual _reg suffix.
proc rename_port_named_instances {channel} {
    set block [ord::get_db_block]
    set renamed 0
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        set inst "NULL"
        foreach candidate [list $port [string map {[ \\[ ] \\]} $port]] {
            set inst [$block findInst $candidate]
            if {$inst ne "NULL"} {
                break
            }
        }
        if {$inst eq "NULL"} {
            continue
        }
        set old [$inst getName]
        if {[regexp {^(.*?)(\\?\[[0-9]+\\?\])$} $old -> base index]} {
            set new "${base}_reg${index}"
        } else {
            set new "${old}_reg"
        }
        if {[$block findInst $new] ne "NULL"} {
            error "eco: cannot rename $old, $new exists"
        }
        if {![$inst rename $new]} {
            error "eco: renaming $old to $new failed"
        }
        puts $channel "$old -> $new"
        incr renamed
    }
    return $renamed
}
