# The notch of the L-shaped die, as {x0 y0 x1 y1} in database units
proc notch_box {block} {
    set die [$block getDieArea]
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
            return [list $x $y [$die xMax] [$die yMax]]
        }
    }
    utl::error FLW 910 "The die has no inner corner, so there is no notch."
}
