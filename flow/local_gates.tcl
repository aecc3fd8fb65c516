# Local clock gates beside their banks
# After global placement each local gate moves to the centroid of the
# registers and macros that it clocks, found through any buffers on its
# output, and detailed placement legalizes it there. The placer weighs the
# enable net as much as the gated clock, and left the gates 230 um from their
# banks on average and up to 880 um.

set block [ord::get_db_block]

# Sinks behind a gate
proc gated_sinks {inst} {
    set sinks {}
    set pending [list [[$inst findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            set master [[$sink getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
                lappend pending [[$sink findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
            } else {
                lappend sinks $sink
            }
        }
    }
    return $sinks
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Moves
# Distances are Manhattan, from the gate's centre to the sinks' centroid.
set moved 0
set before {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]] || [string match u_clkrst.* [$inst getName]]} {
        continue
    }
    set sinks [gated_sinks $inst]
    if {![llength $sinks]} {
        utl::warn FLW 941 "Local clock gate [$inst getName] clocks nothing."
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [center $sink] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    lassign [center $inst] gate_x gate_y
    lappend before [expr {abs($gate_x - $x) + abs($gate_y - $y)}]

    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr moved
}

if {$moved} {
    set before [lsort -integer $before]
    set mean [expr {[tcl::mathop::+ {*}$before] / double($moved)}]
    utl::info FLW 940 [format "Local clock gates: %d moved to their sinks' centroid, from %.1f um on average and %.1f um at most." \
        $moved [ord::dbu_to_microns [expr {round($mean)}]] [ord::dbu_to_microns [lindex $before end]]]
}
