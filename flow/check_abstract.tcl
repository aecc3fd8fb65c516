# Abstract of the hand-off read back against the routed DEF

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
            RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# Layout and abstract
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(DESIGN_DEF)
set block [ord::get_db_block]
read_lef -library $::env(HANDOFF_DIR)/moers_dms.lef
set master [[ord::get_db] findMaster moers_dms]
if {$master eq "NULL"} {
    error "moers_dms.lef holds no macro moers_dms"
}

# Vertices of a polygon, without the closing repeat of the first
proc vertices {polygon} {
    set points [$polygon getPoints]
    set found {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend found [list [$point x] [$point y]]
    }
    if {[llength $found] > 1 && [lindex $found 0] eq [lindex $found end]} {
        set found [lrange $found 0 end-1]
    }
    return $found
}

# Outline
# The outline is an L, so one vertex lies inside its bounding box and one
# corner of the box is no vertex. The notch spans the two.
set vertices [vertices [$block getDieAreaPolygon]]
set die [$block getDieArea]
set left [$die xMin]
set bottom [$die yMin]
set right [$die xMax]
set top [$die yMax]
foreach vertex $vertices {
    lassign $vertex x y
    if {$x != $left && $x != $right && $y != $bottom && $y != $top} {
        set inner $vertex
    }
}
foreach corner [list [list $left $bottom] [list $right $bottom] [list $right $top] [list $left $top]] {
    if {$corner ni $vertices} {
        set outer $corner
    }
}
if {[llength $vertices] != 6 || ![info exists inner] || ![info exists outer]} {
    error "the routed outline $vertices is no L"
}
set notch [list [expr {min([lindex $inner 0], [lindex $outer 0])}] [expr {min([lindex $inner 1], [lindex $outer 1])}] \
                [expr {max([lindex $inner 0], [lindex $outer 0])}] [expr {max([lindex $inner 1], [lindex $outer 1])}]]
set outline_area [expr {double($right - $left) * ($top - $bottom) - double([lindex $notch 2] - [lindex $notch 0]) * ([lindex $notch 3] - [lindex $notch 1])}]
set microns [$block getDbUnitsPerMicron]
puts "outline [lmap vertex $vertices { lmap value $vertex { expr {$value / $microns} } }], notch [lmap value $notch { expr {$value / $microns} }] um"

proc in_notch {box} {
    lassign $::notch x0 y0 x1 y1
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

# Size
if {[$master getWidth] != $right - $left || [$master getHeight] != $top - $bottom} {
    fail "moers_dms.lef is [expr {[$master getWidth] / $microns}] by [expr {[$master getHeight] / $microns}] um, the layout [expr {($right - $left) / $microns}] by [expr {($top - $bottom) / $microns}] um"
} elseif {[$master getOrigin] ne "$left $bottom"} {
    fail "moers_dms.lef has its origin at [$master getOrigin], the layout at $left $bottom"
} else {
    puts "moers_dms.lef size [expr {[$master getWidth] / $microns}] by [expr {[$master getHeight] / $microns}] um"
}

# Notch
# The overlap layer carries the outline itself, and no other shape may lie in
# the notch.
set overlap {}
foreach polygon [$master getPolygonObstructions] {
    if {[[$polygon getTechLayer] getName] eq "OVERLAP"} {
        lappend overlap [vertices [$polygon getPolygon]]
    }
}
if {[llength $overlap] != 1} {
    fail "moers_dms.lef has [llength $overlap] outline polygons on OVERLAP, not one"
} else {
    set outline [lindex $overlap 0]
    set rotations {}
    foreach order [list $outline [lreverse $outline]] {
        for {set index 0} {$index < [llength $order]} {incr index} {
            lappend rotations [concat [lrange $order $index end] [lrange $order 0 [expr {$index - 1}]]]
        }
    }
    if {$vertices ni $rotations} {
        fail "moers_dms.lef has the outline $outline, the layout $vertices"
    } else {
        puts "moers_dms.lef outline matches the layout's L"
    }
}

set area {}
set in_notch 0
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {![dict exists $area $layer]} {
        dict set area $layer 0.0
    }
    dict set area $layer [expr {[dict get $area $layer] + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    if {[in_notch $box]} {
        incr in_notch
        if {$in_notch <= 3} {
            fail "moers_dms.lef has an obstruction on $layer in the notch: [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $microns} }] um"
        }
    }
}
if {$in_notch} {
    fail "moers_dms.lef has $in_notch obstructions in the notch"
}

# The routed DEF leaves the notch as free as the abstract does. The reader's
# own obstructions outside the L are system reserved and do not count.
set blocked_notch {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {![$obstruction isSystemReserved] && $layer ne "NULL" && [$layer getType] eq "ROUTING" && [in_notch $box]} {
        lappend blocked_notch [$layer getName]
    }
}
if {[llength $blocked_notch]} {
    fail "the routed DEF has [llength $blocked_notch] routing blockages in the notch, on [join [lsort -unique $blocked_notch] {, }]"
} else {
    puts "the routed DEF has no routing blockage in the notch"
}

# Sides of the L, named as the pin table names them
# Each side is {name x0 y0 x1 y1} with x0 <= x1 and y0 <= y1. A side off the
# bounding box belongs to the notch.
set sides {}
foreach start $vertices end [concat [lrange $vertices 1 end] [lrange $vertices 0 0]] {
    lassign $start ax ay
    lassign $end bx by
    if {$ay == $by} {
        if {$ay == $bottom} {
            set side south
        } elseif {$ay == $top} {
            set side north
        } else {
            set side [expr {$ay == [lindex $notch 1] ? "notch south side" : "notch north side"}]
        }
    } else {
        if {$ax == $left} {
            set side west
        } elseif {$ax == $right} {
            set side east
        } else {
            set side [expr {$ax == [lindex $notch 0] ? "notch west side" : "notch east side"}]
        }
    }
    lappend sides [list $side [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

# Pin table
# The edge of every signal pin, from the first table of the integration
# notes' pin file. A bus row such as fe_q[11:0] names each of its bits.
proc pin_edges {path} {
    set stream [open $path]
    set lines [split [read $stream] "\n"]
    close $stream
    set rules [lsearch -all -regexp $lines {^\s*=+(\s+=+)+\s*$}]
    if {[llength $rules] < 3} {
        error "$path holds no pin table"
    }
    lassign $rules first second third
    set columns [regexp -all -inline -indices {=+} [lindex $lines $first]]
    set heading [lmap column $columns { string trim [string range [lindex $lines $first+1] {*}$column] }]
    if {"Port" ni $heading || "Edge" ni $heading} {
        error "$path: the pin table has no Port or Edge column"
    }
    set port_column [lindex $columns [lsearch $heading Port]]
    set edge_column [lindex $columns [lsearch $heading Edge]]
    set edges {}
    foreach line [lrange $lines $second+1 $third-1] {
        set port [string trim [string range $line {*}$port_column] " `"]
        set edge [string trim [string range $line {*}$edge_column]]
        if {[regexp {^(.+)\[(\d+):(\d+)\]$} $port -> bus high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                dict set edges "$bus\[$bit\]" $edge
            }
        } else {
            dict set edges $port $edge
        }
    }
    return $edges
}
set edges [pin_edges $::env(PIN_TABLE)]

# Pins
# Each pin of the DEF, supplies included, must stand in the abstract with its
# direction, use and exactly the same shapes, and nothing else may. A signal
# pin lies inside the L and touches the edge that the pin table names, so the
# wires of the chip meet it at the outline.
proc shapes {boxes} {
    lsort [lmap box $boxes { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
}
proc touches {shape side} {
    lassign $shape layer x0 y0 x1 y1
    lassign $side name ax ay bx by
    if {$ay == $by} {
        return [expr {($y0 == $ay || $y1 == $ay) && $x0 >= $ax && $x1 <= $bx}]
    }
    return [expr {($x0 == $ax || $x1 == $ax) && $y0 >= $ay && $y1 <= $by}]
}
set pin_area {}
set on_edge 0
set lef_pins [lmap mterm [$master getMTerms] { $mterm getName }]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fail "moers_dms.lef lacks pin $name"
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
        fail "moers_dms.lef has $name as [$mterm getIoType] [$mterm getSigType], the layout as [$bterm getIoType] [$bterm getSigType]"
    }
    set expected [shapes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]]
    set found [shapes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]]
    if {$expected ne $found} {
        fail "moers_dms.lef pin $name has [llength $found] shapes, first [lindex $found 0], the layout [llength $expected], first [lindex $expected 0]"
    }
    foreach shape $found {
        lassign $shape layer x0 y0 x1 y1
        if {![dict exists $pin_area $layer]} {
            dict set pin_area $layer 0.0
        }
        set pitch [expr {round([[[ord::get_db_tech] findLayer $layer] getPitch])}]
        dict set pin_area $layer [expr {[dict get $pin_area $layer] + double($x1 - $x0 + 2 * $pitch) * ($y1 - $y0 + 2 * $pitch)}]
    }

    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    if {![dict exists $edges $name]} {
        fail "the pin table names no edge for $name"
        continue
    }
    set edge [dict get $edges $name]
    set touching 0
    foreach shape $found {
        lassign $shape layer x0 y0 x1 y1
        if {$x0 < $left || $y0 < $bottom || $x1 > $right || $y1 > $top
            || ($x1 > [lindex $notch 0] && $x0 < [lindex $notch 2] && $y1 > [lindex $notch 1] && $y0 < [lindex $notch 3])} {
            fail "moers_dms.lef pin $name reaches outside the L: [lmap value [lrange $shape 1 end] { expr {double($value) / $microns} }] um"
        }
        foreach side $sides {
            if {[lindex $side 0] eq $edge && [touches $shape $side]} {
                set touching 1
            }
        }
    }
    if {$touching} {
        incr on_edge
    } else {
        fail "moers_dms.lef pin $name does not touch the $edge edge that the pin table names: [lmap value [lrange [lindex $found 0] 1 end] { expr {double($value) / $microns} }] um"
    }
}
foreach name $lef_pins {
    if {[$block findBTerm $name] eq "NULL"} {
        fail "moers_dms.lef has pin $name that the layout lacks"
    }
}
foreach name [dict keys $edges] {
    if {[$block findBTerm $name] eq "NULL"} {
        fail "the pin table names $name, which the layout lacks"
    }
}
set supplies [lmap mterm [$master getMTerms] { if {[$mterm getSigType] ni {POWER GROUND}} continue; $mterm getName }]
puts "moers_dms.lef [llength $lef_pins] pins, the layout [llength [$block getBTerms]], supplies [join $supplies {, }]"
puts "moers_dms.lef $on_edge signal pins touch the edge that the pin table names"
foreach supply {VDD VSS} {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL" || [lsort -unique [lmap shape [shapes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]] { lindex $shape 0 }]] ne "TopMetal2"} {
        fail "moers_dms.lef has no $supply pin on TopMetal2 alone"
    }
}

# Obstructions
# Every routing layer is blocked over the L, less at most a pitch around the
# pins on it.
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    set blocked [expr {[dict exists $area $name] ? [dict get $area $name] : 0.0}]
    set cleared [expr {[dict exists $pin_area $name] ? [dict get $pin_area $name] : 0.0}]
    if {$blocked > $outline_area + 1 || $blocked < $outline_area - $cleared - 1} {
        fail "moers_dms.lef blocks [format %.0f [expr {$blocked / $microns / $microns}]] um2 of $name, the L holds [format %.0f [expr {$outline_area / $microns / $microns}]] um2"
    } else {
        puts "moers_dms.lef $name blocked over [format %.2f [expr {100.0 * $blocked / $outline_area}]]% of the L"
    }
}

if {$failures} {
    error "$failures abstract checks failed"
}
puts "Abstract checks passed"
