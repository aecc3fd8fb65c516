# Notch keep-out and pins

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
source [file join [file dirname [info script]] outline.tcl]

# Notch
# The die is the L itself, so no rows reach the notch and the router keeps
# out of it. Every metal layer also gets an obstruction there, so that no
# grid strap or later edit can reach it. It stops 0.3 um short of the
# notch's edges, which is too narrow for a wire.
set gap [ord::microns_to_dbu 0.3]
lassign [notch_box $block] notch_x notch_y die_x die_y
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    odb::dbObstruction_create $block $layer [expr {$notch_x + $gap}] [expr {$notch_y + $gap}] $die_x $die_y
}
utl::info FLW 911 "Notch kept clear from ([ord::dbu_to_microns $notch_x], [ord::dbu_to_microns $notch_y]) to the northeast corner."

source [file join [file dirname [info script]] pins.tcl]
