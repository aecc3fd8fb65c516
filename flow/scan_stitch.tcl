# Scan stitch by location, after global placement
# Ten chains: 0 to 7 in the core domain, 8 in the sample domain and 9 in the
# ring domain. No chain mixes domains.

set block [ord::get_db_block]

# Domain of a register
# Follow the clock net back through clock gates, buffers and inverters to its
# port.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

set domain_of_port {core_clk core smp_clk smp ring_clk ring}
set flops {core {} smp {} ring {}}
set domain [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain_of_port $port]} {
        utl::error FLW 930 "Scan flop [$inst getName] is clocked from '$port', which is no domain's clock."
    }
    set name [dict get $domain_of_port $port]
    dict lappend flops $name $inst
    dict set domain $inst $name
}

# Synchronizer first stages
# A chain must not end on one, or the crossing check sees the scan output as a
# second reader of a first stage. A first stage is the register named meta in
# the synchronizer wrappers, or any register whose D comes straight from a
# register of another domain.
proc first_stage {inst} {
    if {[string match *meta* [$inst getName]]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $::domain [$iterm getInst]]} {
            return [expr {[dict get $::domain [$iterm getInst]] ne [dict get $::domain $inst]}]
        }
    }
    return 0
}

# The last flop drives a scan output, so it may not already drive a port.
proc fit_to_end {inst} {
    set net [[$inst findITerm Q] getNet]
    expr {![first_stage $inst] && [llength [$net getBTerms]] == 0}
}

# Order a set of flops as a loop: up the western half of its area and back
# down the eastern half, each half as a snake through bands 40 um tall. Both
# ends of the chain are then at the south, near the scan ports.
proc snake {insts upward} {
    set band [ord::microns_to_dbu 40.0]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$upward ? $y / $band : -($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

proc loop {insts} {
    set keyed [lmap inst $insts {list [lindex [$inst getLocation] 0] $inst}]
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set half [expr {[llength $sorted] / 2}]
    concat [snake [lrange $sorted 0 [expr {$half - 1}]] 1] [snake [lrange $sorted $half end] 0]
}

# Split the core flops into eight strips of equal count from west to east.
proc strips {insts count} {
    set keyed [lmap inst $insts {list [lindex [$inst getLocation] 0] $inst}]
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set size [expr {([llength $sorted] + $count - 1) / $count}]
    set parts {}
    for {set i 0} {$i < $count} {incr i} {
        lappend parts [lrange $sorted [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
    }
    return $parts
}

set ::domain $domain
set chains [strips [dict get $flops core] 8]
lappend chains [dict get $flops smp] [dict get $flops ring]

# Stitch
# Each scan port gets a buffer of its own right beside its pin, as every
# other port has from placement, so no port drives or loads a flop directly.
proc port_buffer {name {inner ""}} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set core [$block getCoreArea]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 10000, [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 10000, [$pin yMin]))}]
    set label [string map {[ _ ] ""} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${label}_buffer"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set outer [$bterm getNet]
    if {$outer eq "NULL"} {
        set outer [odb::dbNet_create $block "${label}_port"]
        $bterm connect $outer
    }
    if {$inner eq ""} {
        set inner [odb::dbNet_create $block "${label}_buffered"]
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $outer
        [$buffer findITerm X] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $outer
    }
    return $inner
}

set report {}
set index 0
foreach chain $chains {
    if {![llength $chain]} {
        utl::error FLW 931 "Scan chain $index has no flops."
    }
    set order [loop $chain]
    set last [expr {[llength $order] - 1}]
    for {set k $last} {$k >= 0 && ![fit_to_end [lindex $order $k]]} {incr k -1} {}
    if {$k < 0} {
        utl::error FLW 932 "Scan chain $index has no flop that may end it."
    }
    set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]

    # The scan output loses its tie to 0 before its buffer is built.
    set output [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$output getNet]
    $output disconnect

    set previous [port_buffer "scan_in\[$index\]"]
    foreach inst $order {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    port_buffer "scan_out\[$index\]" $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set readers 0
        set drivers {}
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr readers
            } else {
                lappend drivers [$iterm getInst]
            }
        }
        if {!$readers} {
            foreach inst $drivers {
                odb::dbInst_destroy $inst
            }
            odb::dbNet_destroy $tie_net
        }
    }

    set first [lindex $order 0]
    set domain_name [dict get $domain $first]
    lappend report [list $index $domain_name [llength $order] [[lindex $order end] getName]]
    incr index
}

foreach row $report {
    lassign $row index domain_name length last_flop
    utl::info FLW 933 "Scan chain $index: $domain_name domain, $length flops, ends at $last_flop."
}
