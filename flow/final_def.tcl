# Final DEF of the routed block

read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] outline.tcl]
lassign [notch_box $block] notch_x notch_y

# Notch obstructions
# The floorplan's routing obstructions over the notch guard our own tools and
# stay in the databases. The DEF leaves them out, because the notch belongs to
# the down-converter and to the chip's wires to the sample pins, and the
# abstract keeps it free as well. The obstructions that the tools make for
# themselves outside the L are system reserved and never written to a DEF.
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$obstruction isSystemReserved] || $layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
    }
    if {[$box xMin] >= $notch_x && [$box yMin] >= $notch_y} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
utl::info FLW 915 "$removed routing obstructions over the notch left out of the DEF."

write_def $::env(DESIGN_DEF)
