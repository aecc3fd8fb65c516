# Root clock gates
# Each stop gate sits on the second row in from its clock pin's edge, right
# beside the pin, so that the gate is the first cell of its tree and the
# trunk behind it is balanced from there. This runs after the rows are cut
# around the macros, since a row that holds a placed cell is not cut.

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set site_width [ord::microns_to_dbu 0.48]
foreach {gate clock} {u_core_gate core_clk u_smp_gate smp_clk} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match "*$gate*" [$inst getName]] && [string match sg13g2_*gcp* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 913 "Found [llength $found] cells for the root gate $gate."
    }
    set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set x [expr {[$core xMin] + (([$pin_box xMin] - [$core xMin]) / $site_width) * $site_width}]
    set rows [lsort -integer -index 0 [lmap row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        expr {$row_x <= $x && $x < [[$row getBBox] xMax] ? [list $row_y $row] : [continue]}
    }]]
    set row [lindex [expr {[$pin_box yMin] == [$die yMin] ? [lindex $rows 1] : [lindex $rows end-1]}] 1]
    set inst [lindex $found 0]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    utl::info FLW 914 "Root gate [$inst getName] placed beside $clock."
}
