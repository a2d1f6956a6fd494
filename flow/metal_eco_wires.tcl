# ============================================================================
# metal_eco_wires.tcl : procedures of the metal-only change
# ============================================================================
# Shared by the steps of the metal-only change (metal_eco.tcl,
# metal_eco_route.tcl, metal_eco_splice.tcl, metal_eco_compare.tcl):
# - the pins of every net and the place of every cell, to find the nets
#   that a change script altered and to refuse a change of cells;
# - a net's routed wire as text (decoded), and a wire built again from that
#   text in another database (encoded);
# - a net's routed wire as special wires (rectangles and vias), so that a
#   router session holds it as a fixed shape.
# Coordinates are in database units.

namespace eval metal_eco {
    # Wire opcodes of odb's wire codec: a rectangle and its operands
    variable rect_opcode    0x0e
    variable operand_opcode 0x0b
    variable opcode_mask    0x1f
}

proc metal_eco::fail {message} {
    error "metal_eco: $message"
}

# ----------------------------------------------------------------------------
# Nets and cells
# ----------------------------------------------------------------------------

proc metal_eco::iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Every net's connected terminals: dict net name -> sorted list of
# instance/pin and port names (ports as PORT:name)
proc metal_eco::net_terminals {block} {
    set result {}
    foreach net [$block getNets] {
        set terms {}
        foreach iterm [$net getITerms] {
            lappend terms [iterm_name $iterm]
        }
        foreach bterm [$net getBTerms] {
            lappend terms "PORT:[$bterm getName]"
        }
        dict set result [$net getName] [lsort $terms]
    }
    return $result
}

# Every cell as name -> {master x y orient status}: fill and taps included
proc metal_eco::cell_places {block} {
    set result {}
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        dict set result [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $result
}

# Nets whose terminals differ between two net_terminals dicts, as
# {name kind} with kind new, removed or pins
proc metal_eco::changed_nets {before after} {
    set changed {}
    dict for {name terms} $after {
        if {![dict exists $before $name]} {
            lappend changed [list $name new]
        } elseif {[dict get $before $name] ne $terms} {
            lappend changed [list $name pins]
        }
    }
    dict for {name terms} $before {
        if {![dict exists $after $name]} {
            lappend changed [list $name removed]
        }
    }
    return [lsort -index 0 $changed]
}

# Differences of cells between two cell_places dicts, one line each
proc metal_eco::cell_differences {before after} {
    set lines {}
    dict for {name place} $before {
        if {![dict exists $after $name]} {
            lappend lines "removed $name $place"
        } elseif {[dict get $after $name] ne $place} {
            lappend lines "changed $name $place -> [dict get $after $name]"
        }
    }
    dict for {name place} $after {
        if {![dict exists $before $name]} {
            lappend lines "added $name $place"
        }
    }
    return $lines
}

# Nets listed one a line (name first), blank lines and # comments skipped
proc metal_eco::read_net_list {path} {
    if {![file exists $path]} {
        fail "missing net list $path"
    }
    set channel [open $path]
    set names {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lappend names [lindex $line 0]
    }
    close $channel
    return $names
}

# ----------------------------------------------------------------------------
# Helpers for change scripts
# ----------------------------------------------------------------------------
# A change script may use these or odb calls of its own: the changed nets
# are found by comparing every net's terminals before and after it. A
# dont_touch flag on the cell or on either net is lifted for the
# reconnection and set again after it.

proc metal_eco::find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc metal_eco::find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    return $net
}

# A new signal net; the name must be free
proc metal_eco::new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        fail "net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    puts "metal_eco: new net $name"
    return $net
}

# Pin PIN of instance INST onto net NET (a name), off its present net
proc metal_eco::connect {inst_name pin net_name} {
    set inst  [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "no pin $inst_name/$pin"
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        fail "$inst_name/$pin is a supply pin"
    }
    set net [find_net $net_name]
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        fail "net $net_name is a supply or special net"
    }
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $net $old] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
    set old_name [expr {$old eq "NULL" ? "(none)" : [$old getName]}]
    puts "metal_eco: $inst_name/$pin from $old_name to $net_name"
}

# ----------------------------------------------------------------------------
# Wires as text
# ----------------------------------------------------------------------------
# One Tcl list a decoder opcode:
#   path LAYER TYPE | junction ID TYPE | short ID LAYER TYPE | vwire ID LAYER TYPE
#   rule NDR LAYER            (the rule of the path before it)
#   point ID X Y | point_ext ID X Y EXT
#   via ID NAME | tech_via ID NAME
#   rect DX1 DY1 DX2 DY2 | iterm INST PIN | bterm NAME | color MASK
# IDs are the decoder's junction ids, which junction, short and vwire
# name; a wire built again maps them to the new wire's ids.

proc metal_eco::rule_name {rule} {
    set ndr [$rule getNonDefaultRule]
    if {$ndr eq "NULL"} {
        fail "layer rule without a non-default rule"
    }
    return [$ndr getName]
}

# Index of the first rectangle opcode after position, with its three
# operands after it
proc metal_eco::next_rect_index {wire position} {
    variable rect_opcode
    variable operand_opcode
    variable opcode_mask
    set length [$wire length]
    for {set index [expr {$position + 1}]} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & $opcode_mask) == $rect_opcode} {
            for {set k 1} {$k <= 3} {incr k} {
                if {$index + $k >= $length || ([$wire getOpcode [expr {$index + $k}]] & $opcode_mask) != $operand_opcode} {
                    fail "rectangle at opcode $index of net [[$wire getNet] getName] lacks its operands"
                }
            }
            return $index
        }
    }
    fail "no rectangle opcode after $position in the wire of net [[$wire getNet] getName]"
}

proc metal_eco::wire_lines {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set lines {}
    set end $odb::dbWireDecoder_END_DECODE
    set position -1
    while {[set op [$decoder next]] != $end} {
        switch -- $op \
            $odb::dbWireDecoder_PATH {
                lappend lines [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            } $odb::dbWireDecoder_JUNCTION {
                lappend lines [list junction [$decoder getJunctionValue] [$decoder getWireType]]
            } $odb::dbWireDecoder_SHORT {
                lappend lines [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            } $odb::dbWireDecoder_VWIRE {
                lappend lines [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            } $odb::dbWireDecoder_POINT {
                lappend lines [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
            } $odb::dbWireDecoder_POINT_EXT {
                lappend lines [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
            } $odb::dbWireDecoder_VIA {
                lappend lines [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
            } $odb::dbWireDecoder_TECH_VIA {
                lappend lines [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
            } $odb::dbWireDecoder_RECT {
                # The decoder gives a rectangle's offsets only through
                # reference arguments, which Tcl lacks: they are read from
                # the wire's own data, where the rectangle's opcode holds
                # the first and three operands after it the others.
                set index [next_rect_index $wire $position]
                set offsets {}
                for {set k 0} {$k < 4} {incr k} {
                    lappend offsets [$wire getData [expr {$index + $k}]]
                }
                set position [expr {$index + 3}]
                lappend lines [list rect {*}$offsets]
            } $odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                lappend lines [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            } $odb::dbWireDecoder_BTERM {
                lappend lines [list bterm [[$decoder getBTerm] getName]]
            } $odb::dbWireDecoder_RULE {
                set rule [$decoder getRule]
                lappend lines [list rule [rule_name $rule] [[$decoder getLayer] getName]]
            } default {
                fail "unknown wire opcode $op"
            }
        if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set position [$decoder getJunctionId]
        }
        # A colour on a segment (multiple patterning). ASAP7's layers carry
        # none; a colour that appears is kept in the text.
        if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set color [$decoder getColor]
            if {$color ne "NULL" && $color ne ""} {
                lappend lines [list color $color]
            }
        }
    }
    rename $decoder ""
    return $lines
}

# A net's special wires as text, one list a box: layer or via, shape type,
# coordinates
proc metal_eco::swire_lines {net} {
    set lines {}
    foreach swire [$net getSWires] {
        lappend lines [list swire [$swire getWireType]]
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                lappend lines [list svia [$via getName] $x $y [$box getWireShapeType]]
            } else {
                lappend lines [list sbox [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
            }
        }
    }
    return $lines
}

# All of a net's wiring as text: its routed wire and its special wires
proc metal_eco::net_wiring {net} {
    set lines {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set lines [wire_lines $wire]
    }
    return [concat $lines [swire_lines $net]]
}

# Length of the wire's segments (centre lines, extensions left out) in
# database units, by layer: dict layer -> length
proc metal_eco::wire_lengths {block lines} {
    set tech    [$block getTech]
    set lengths {}
    set layer   {}
    set last    {}
    set points  {}
    foreach line $lines {
        switch -- [lindex $line 0] {
            path - short - vwire {
                set layer [lindex $line end-1]
                set last {}
            }
            junction {
                lassign [dict get $points [lindex $line 1]] x y layer
                set last [list $x $y]
            }
            point - point_ext {
                lassign $line - id x y
                if {$last ne {}} {
                    lassign $last x0 y0
                    dict incr lengths $layer [expr {abs($x - $x0) + abs($y - $y0)}]
                }
                set last [list $x $y]
                dict set points $id [list $x $y $layer]
            }
            via - tech_via {
                lassign $line kind id name
                set via [expr {$kind eq "tech_via" ? [$tech findVia $name] : [$block findVia $name]}]
                set bottom [[$via getBottomLayer] getName]
                set layer  [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
                lassign $last x y
                dict set points $id [list $x $y $layer]
            }
        }
    }
    return $lengths
}

# Metal and cut layers that wire text uses, sorted by name
proc metal_eco::wire_layers {block lines} {
    set tech   [$block getTech]
    set layers {}
    foreach line $lines {
        switch -- [lindex $line 0] {
            path - short - vwire {
                dict set layers [lindex $line end-1] 1
            }
            tech_via {
                set via [$tech findVia [lindex $line 2]]
                foreach box [$via getBoxes] {
                    dict set layers [[$box getTechLayer] getName] 1
                }
            }
            via {
                set via [$block findVia [lindex $line 2]]
                foreach box [$via getBoxes] {
                    dict set layers [[$box getTechLayer] getName] 1
                }
            }
        }
    }
    return [lsort -dictionary [dict keys $layers]]
}

# ----------------------------------------------------------------------------
# Wires built again from text
# ----------------------------------------------------------------------------

proc metal_eco::find_layer {tech name} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        fail "no layer $name"
    }
    return $layer
}

proc metal_eco::find_rule {block tech ndr_name layer_name} {
    set ndr [$block findNonDefaultRule $ndr_name]
    if {$ndr eq "NULL"} {
        set ndr [$tech findNonDefaultRule $ndr_name]
    }
    if {$ndr eq "NULL"} {
        fail "no non-default rule $ndr_name"
    }
    set rule [$ndr getLayerRule [find_layer $tech $layer_name]]
    if {$rule eq "NULL"} {
        fail "non-default rule $ndr_name has no rule on $layer_name"
    }
    return $rule
}

# The block via of this name, or a copy of one from the source block's
# definition (via_defs: name -> {params or boxes}) when the block lacks it
proc metal_eco::find_block_via {block name via_defs} {
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        if {[dict exists $via_defs $name] && [lsort [via_boxes $via]] ne [lsort [lindex [dict get $via_defs $name] 1]]} {
            fail "block via $name differs from the routing session's via of that name"
        }
        return $via
    }
    if {![dict exists $via_defs $name]} {
        fail "no block via $name"
    }
    set via [odb::dbVia_create $block $name]
    set tech [$block getTech]
    lassign [dict get $via_defs $name] kind data
    if {$kind eq "boxes"} {
        foreach box $data {
            lassign $box layer x0 y0 x1 y1
            odb::dbBox_create $via [find_layer $tech $layer] $x0 $y0 $x1 $y1
        }
    } else {
        fail "block via $name has parameters, which this copy does not carry"
    }
    puts "metal_eco: block via $name created"
    return $via
}

# A new routed wire on net from wire text; the net must have none
proc metal_eco::build_wire {net lines {via_defs {}}} {
    set block [$net getBlock]
    set tech  [$block getTech]
    if {[$net getWire] ne "NULL"} {
        fail "net [$net getName] has a wire already"
    }
    set wire    [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids {}
    set count [llength $lines]
    for {set i 0} {$i < $count} {incr i} {
        set line [lindex $lines $i]
        set kind [lindex $line 0]
        # A path's rule follows it in the text
        set rule {}
        if {$kind in {path junction short vwire} && $i + 1 < $count && [lindex $lines $i+1 0] eq "rule"} {
            lassign [lindex $lines $i+1] - ndr_name layer_name
            set rule [find_rule $block $tech $ndr_name $layer_name]
            incr i
        }
        switch -- $kind {
            path {
                lassign $line - layer type
                $encoder newPath [find_layer $tech $layer] $type {*}$rule
            }
            junction {
                lassign $line - id type
                $encoder newPath [dict get $ids $id] $type {*}$rule
            }
            short {
                lassign $line - id layer type
                $encoder newPathShort [dict get $ids $id] [find_layer $tech $layer] $type {*}$rule
            }
            vwire {
                lassign $line - id layer type
                $encoder newPathVirtualWire [dict get $ids $id] [find_layer $tech $layer] $type {*}$rule
            }
            point {
                lassign $line - id x y
                dict set ids $id [$encoder addPoint $x $y]
            }
            point_ext {
                lassign $line - id x y ext
                dict set ids $id [$encoder addPoint $x $y $ext]
            }
            via {
                lassign $line - id name
                dict set ids $id [$encoder addVia [find_block_via $block $name $via_defs]]
            }
            tech_via {
                lassign $line - id name
                set via [$tech findVia $name]
                if {$via eq "NULL"} {
                    fail "no technology via $name"
                }
                dict set ids $id [$encoder addTechVia $via]
            }
            rect {
                lassign $line - x0 y0 x1 y1
                $encoder addRect $x0 $y0 $x1 $y1
            }
            iterm {
                lassign $line - inst_name pin
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                    fail "wire of [$net getName] names $inst_name/$pin, which is missing"
                }
                $encoder addITerm [$inst findITerm $pin]
            }
            bterm {
                set bterm [$block findBTerm [lindex $line 1]]
                if {$bterm eq "NULL"} {
                    fail "wire of [$net getName] names port [lindex $line 1], which is missing"
                }
                $encoder addBTerm $bterm
            }
            color {
                $encoder setColor [lindex $line 1]
            }
            rule {
                fail "wire of [$net getName]: a rule without a path before it"
            }
            default {
                fail "wire of [$net getName]: unknown line $line"
            }
        }
    }
    $encoder end
    rename $encoder ""
    return $wire
}

# ----------------------------------------------------------------------------
# Wires as special wires
# ----------------------------------------------------------------------------

# A segment between two points as a rectangle: the width of the layer or
# of the path's rule, each end extended by its point's extension (half the
# width where the point gives none). Empty for a segment of no length.
proc metal_eco::segment_box {from to half} {
    lassign $from x0 y0 e0
    lassign $to   x1 y1 e1
    if {$x0 == $x1 && $y0 == $y1} {
        return {}
    }
    if {$y0 == $y1} {
        if {$x0 > $x1} {
            lassign [list $x1 $e1 $x0 $e0] x0 e0 x1 e1
        }
        return [list [expr {$x0 - $e0}] [expr {$y0 - $half}] [expr {$x1 + $e1}] [expr {$y0 + $half}]]
    }
    if {$x0 == $x1} {
        if {$y0 > $y1} {
            lassign [list $y1 $e1 $y0 $e0] y0 e0 y1 e1
        }
        return [list [expr {$x0 - $half}] [expr {$y0 - $e0}] [expr {$x0 + $half}] [expr {$y1 + $e1}]]
    }
    fail "diagonal segment ($x0 $y0) ($x1 $y1)"
}

# The shapes of a routed wire: {rect LAYER X0 Y0 X1 Y1} and
# {tech_via NAME X Y} or {via NAME X Y}. Width and extension as the
# wire's own shape iterator gives them; rectangles (RECT) are the router's
# patches, placed from the last point.
proc metal_eco::wire_shapes {block lines} {
    set tech   [$block getTech]
    set shapes {}
    set points {}
    set layer  {}
    set half   0
    set last   {}
    set count [llength $lines]
    for {set i 0} {$i < $count} {incr i} {
        set line [lindex $lines $i]
        set kind [lindex $line 0]
        switch -- $kind {
            path - junction - short - vwire {
                if {$kind eq "junction"} {
                    # A junction continues on its point's layer
                    set start [dict get $points [lindex $line 1]]
                    set layer [lindex $start 3]
                } else {
                    set layer [lindex $line end-1]
                }
                set width [[find_layer $tech $layer] getWidth]
                if {$i + 1 < $count && [lindex $lines $i+1 0] eq "rule"} {
                    lassign [lindex $lines $i+1] - ndr_name rule_layer
                    set width [[find_rule $block $tech $ndr_name $rule_layer] getWidth]
                    incr i
                }
                set half [expr {$width / 2}]
                if {$width % 2} {
                    fail "odd wire width $width on $layer"
                }
                set last {}
                if {$kind ne "path"} {
                    lassign [dict get $points [lindex $line 1]] x y
                    set last [list $x $y $half]
                }
            }
            point - point_ext {
                lassign $line - id x y ext
                if {$kind eq "point"} {
                    set ext $half
                }
                set here [list $x $y $ext]
                if {$last ne {}} {
                    set box [segment_box $last $here $half]
                    if {$box ne {}} {
                        lappend shapes [list rect $layer {*}$box]
                    }
                }
                set last $here
                dict set points $id [list $x $y $ext $layer]
            }
            via - tech_via {
                lassign $line - id name
                if {$last eq {}} {
                    fail "via $name without a point"
                }
                lassign $last x y
                if {$kind eq "tech_via"} {
                    set via [$tech findVia $name]
                } else {
                    set via [$block findVia $name]
                }
                lappend shapes [list $kind $name $x $y]
                # The path goes on at the via's other layer
                set bottom [[$via getBottomLayer] getName]
                set top    [[$via getTopLayer] getName]
                set layer  [expr {$layer eq $bottom ? $top : $bottom}]
                set width  [[find_layer $tech $layer] getWidth]
                set half   [expr {$width / 2}]
                set last   [list $x $y $half]
                dict set points $id [list $x $y $half $layer]
            }
            rect {
                lassign $line - dx0 dy0 dx1 dy1
                lassign $last x y
                lappend shapes [list rect $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
            }
            iterm - bterm - color {
            }
            rule {
                fail "a rule without a path before it"
            }
            default {
                fail "unknown line $line"
            }
        }
    }
    return $shapes
}

# Moves a net's routed wire to special wires of the same shapes and makes
# the net special; returns the number of shapes
proc metal_eco::hold_as_special {net} {
    set block [$net getBlock]
    set tech  [$block getTech]
    set wire  [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        return 0
    }
    set shapes [wire_shapes $block [wire_lines $wire]]
    odb::dbWire_destroy $wire
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        lassign $shape kind name
        switch -- $kind {
            rect {
                lassign $shape - layer x0 y0 x1 y1
                odb::dbSBox_create $swire [find_layer $tech $layer] $x0 $y0 $x1 $y1 NONE
            }
            tech_via - via {
                lassign $shape - name x y
                if {$kind eq "tech_via"} {
                    set via [$tech findVia $name]
                } else {
                    set via [$block findVia $name]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            }
        }
    }
    return [llength $shapes]
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

# Nets' wire text to a file: first each block via that the wires use,
# as 'block_via NAME {LAYER X0 Y0 X1 Y1} ...', then for each net
# 'net NAME' and one line an opcode
proc metal_eco::write_wires {path nets} {
    set texts {}
    set vias  {}
    foreach net $nets {
        set lines {}
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set lines [wire_lines $wire]
        }
        dict set texts [$net getName] $lines
        foreach line $lines {
            if {[lindex $line 0] eq "via"} {
                dict set vias [lindex $line 2] 1
            }
        }
    }
    set block [ord::get_db_block]
    set channel [open $path w]
    foreach name [dict keys $vias] {
        set boxes {}
        foreach box [[$block findVia $name] getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        puts $channel [list block_via $name {*}$boxes]
    }
    dict for {name lines} $texts {
        puts $channel [list net $name]
        foreach line $lines {
            puts $channel $line
        }
    }
    close $channel
}

# The wire file as {wires via_defs}: wires is a dict net name -> lines,
# via_defs a dict via name -> {boxes {{LAYER X0 Y0 X1 Y1} ...}}
proc metal_eco::read_wires {path} {
    if {![file exists $path]} {
        fail "missing wire file $path"
    }
    set channel [open $path]
    set wires {}
    set vias  {}
    set name  {}
    foreach line [split [read $channel] \n] {
        if {$line eq ""} {
            continue
        }
        switch -- [lindex $line 0] {
            block_via {
                dict set vias [lindex $line 1] [list boxes [lrange $line 2 end]]
            }
            net {
                set name [lindex $line 1]
                dict set wires $name {}
            }
            default {
                if {$name eq ""} {
                    fail "$path: wire line before a net"
                }
                dict lappend wires $name $line
            }
        }
    }
    close $channel
    return [list $wires $vias]
}

# Boxes of a via as {{LAYER X0 Y0 X1 Y1} ...}
proc metal_eco::via_boxes {via} {
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}
