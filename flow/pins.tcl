# Pin placement
# Each interface sits on the edge next to the logic that serves it. Pins are
# about 10 um apart: 20 Metal2 tracks on a horizontal edge and 23 Metal3
# tracks on a vertical one.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
source [file join [file dirname [info script]] outline.tcl]
lassign [lmap value [notch_box $block] {ord::dbu_to_microns $value}] notch_x0 notch_y0
set x_pitch 9.6
set y_pitch 9.66
set depth 2.0

proc on_track {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

# Place a row of pins from a start point, one pitch apart along the edge.
# Pins on a horizontal edge are Metal2 and those on a vertical edge Metal3,
# each centred on a track and reaching 2 um into the die from the edge, the
# notch's sides included. The shapes are drawn directly, since the pin placer
# moves a pin onto the track grid and can leave it short of a notch edge or
# past it.
proc place_edge_pins {names edge x y step} {
    upvar depth depth
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    if {$edge in {south notch_south}} {
        set x [on_track $x 0.48]
    } else {
        set y [on_track $y 0.42]
    }
    set half_width 0.1
    foreach name $names {
        switch $edge {
            south       { set box [list [expr {$x - $half_width}] $y [expr {$x + $half_width}] [expr {$y + $depth}]] }
            notch_south { set box [list [expr {$x - $half_width}] [expr {$y - $depth}] [expr {$x + $half_width}] $y] }
            west        { set box [list $x [expr {$y - $half_width}] [expr {$x + $depth}] [expr {$y + $half_width}]] }
            notch_west  { set box [list [expr {$x - $depth}] [expr {$y - $half_width}] $x [expr {$y + $half_width}]] }
        }
        set layer [$tech findLayer [expr {$edge in {south notch_south} ? "Metal2" : "Metal3"}]]
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            utl::error FLW 912 "The design has no port $name."
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer {*}[lmap value $box {ord::microns_to_dbu $value}]
        $pin setPlacementStatus FIRM
        if {$edge in {south notch_south}} {
            set x [expr {$x + $step}]
        } else {
            set y [expr {$y + $step}]
        }
    }
}

# Bits of a bus from 0 upwards
proc ascending {bus width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$bus\[$i\]"
    }
    return $names
}

# Samples
# The down-converter in the notch feeds the AGC at the inner corner. I goes on
# the notch's west edge and Q on its south edge, with their clock and valid
# closest to the corner.
place_edge_pins [list fe_valid {*}[ascending fe_i 12]] notch_west $notch_x0 [expr {$notch_y0 + 2 * $y_pitch}] $y_pitch
place_edge_pins [list smp_clk {*}[ascending fe_q 12]] notch_south [expr {$notch_x0 + 2 * $x_pitch}] $notch_y0 $x_pitch

# Control ring
# The ring passes down the west edge in chain order, just below the response
# memory in the northwest corner: the frame and byte coming in, the ring
# clock, then the frame and byte going out. The list runs from south to north.
set ring_pins [list {*}[ascending ctl_out_data 8] ctl_out_frame ring_clk {*}[ascending ctl_in_data 8] ctl_in_frame]
set ring_top [expr {$die_y1 - 200.0}]
place_edge_pins $ring_pins west $die_x0 [expr {$ring_top - ([llength $ring_pins] - 1) * $y_pitch}] $y_pitch

# Dwell, clock, reset and test
# These share the south edge east of the southern memory row and end 60 um
# short of the east edge, with the core clock in the middle of the group.
set south_pins [list {*}[ascending scan_in 10] scan_mode scan_en rst_n \
                    dwell_start dwell_abort core_clk dwell_busy dwell_done \
                    {*}[ascending dwell_cells 4] dwell_error {*}[ascending scan_out 10]]
set south_start [expr {$die_x1 - 60.0 - ([llength $south_pins] - 1) * $x_pitch}]
place_edge_pins $south_pins south $south_start $die_y0 $x_pitch
