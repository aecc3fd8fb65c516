# Notch pins around detailed routing
# The detailed router takes the outside of the L for an obstruction, so a pin
# that touches a notch edge is a short to it. Before detailed routing every
# pin on a notch edge gives up its outer 0.3 um, and once the nets are wired
# it takes that strip back, so that pin and metal meet the edge again. The
# router keeps its wires a spacing off the notch, so nothing lies in the strip.
# The file serves both hooks, and the wires tell it which one it is in.

set block [ord::get_db_block]
source [file join [file dirname [info script]] outline.tcl]
lassign [notch_box $block] notch_x notch_y
set inset [ord::microns_to_dbu 0.3]

set routed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [[$bterm getNet] getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set offset [expr {$routed ? $inset : -$inset}]
set from [expr {$routed ? -$inset : 0}]

set moved 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set shapes {}
        set changed 0
        foreach box [$bpin getBoxes] {
            set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lassign $shape layer x0 y0 x1 y1
            if {$x1 == $notch_x + $from && $y0 >= $notch_y} {
                lset shape 3 [expr {$x1 + $offset}]
                set changed 1
            } elseif {$y1 == $notch_y + $from && $x0 >= $notch_x} {
                lset shape 4 [expr {$y1 + $offset}]
                set changed 1
            }
            lappend shapes $shape
        }
        if {!$changed} {
            continue
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            odb::dbBox_create $bpin {*}$shape
        }
        $bpin setPlacementStatus $status
        incr moved
    }
}
if {$routed} {
    utl::info FLW 913 "$moved notch pins reach the notch edge again."
} else {
    utl::info FLW 914 "$moved notch pins stop 0.3 um short of the notch edge for detailed routing."
}
