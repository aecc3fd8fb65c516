# Routed timing ECO, right after detailed routing
# Sign-off times the slow corner with 12% more wire capacitance than the
# extraction rules give, and one long net of R2 then broke the cells' slew
# limit of 2.507 ns. For this session only, the slew limit is held at 2.1 ns,
# so that the repair on extracted wires buffers or resizes every net that
# comes near the limit and routes the changed nets again.
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set_max_transition 2.1 [current_design]

# Capacitance margin for the metal fill
# The fill goes into the GDS after routing and adds load that this session
# does not see. R6's grounded fill took u_est.u_fft.out_bottom[10], whose
# single-drive flop has six loads spread over 270 um, from under its 0.300 pF
# limit to 0.330 pF. Every data output is held here to 80% of its cell's
# limit, as the flow's CAP_MARGIN does before routing, so that the repair
# buffers such nets.
set fill_margin 0.80
set limits [dict create]
set master ""
set library [open $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach line [split [read $library] \n] {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> master]} {
        continue
    }
    if {$master ne "" && [regexp {max_capacitance\s*:\s*([0-9.]+)} $line -> limit]} {
        if {![dict exists $limits $master] || $limit < [dict get $limits $master]} {
            dict set limits $master $limit
        }
    }
}
close $library
foreach master [dict keys $limits] {
    set outputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master"] -filter "direction == output"]
    if {[llength $outputs] > 0} {
        set_max_capacitance [expr {$fill_margin * [dict get $limits $master]}] $outputs
    }
}

# Setup margin for the metal fill
# On R6 the router's extraction with its floating fill read the correlator's
# worst path 0.13 ns later than without it, so 3% of the period is kept in
# hand and the repair adds wire load to nets near the target.
repair_routed_timing -hold_margin 0.05 -fill_share 0.03 -extract_args [list -ext_model_file $rules]

# Routing violations left by the router
# R4's router left one TopMetal1 spacing violation between two pieces of the
# same net, which it jogged inside its one-gcell guide and could not mend in
# any pass or with another seed. Its wire is removed, the guides of the nets
# named by a violation are widened by one gcell on each side, and the router
# runs again, up to three times.
proc routing_violations {} {
    set category [[ord::get_db_block] findMarkerCategory DRC]
    if {$category eq "NULL"} {
        return {}
    }
    return [$category getAllMarkers]
}

set gcell 7200
set die [[ord::get_db_block] getDieArea]
for {set round 1} {$round <= 3 && [llength [routing_violations]] > 0} {incr round} {
    set nets {}
    foreach marker [routing_violations] {
        foreach source [$marker getSources] {
            if {[$source getTypeName] eq "dbNet" && [$source getSigType] ni {POWER GROUND}
                && $source ni $nets} {
                lappend nets $source
            }
        }
    }
    if {[llength $nets] == 0} {
        break
    }
    foreach net $nets {
        puts "Routing violation on [$net getName]: widening its guides and routing it again (round $round)"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            set box [$guide getBox]
            set wider [odb::Rect [expr {max([$box xMin] - $gcell, [$die xMin])}] [expr {max([$box yMin] - $gcell, [$die yMin])}] \
                           [expr {min([$box xMax] + $gcell, [$die xMax])}] [expr {min([$box yMax] + $gcell, [$die yMax])}]]
            odb::dbGuide_destroy $guide
            odb::dbGuide_create $net $layer $layer $wider 0
        }
    }
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -droute_end_iter 64 -verbose 1
}
puts "Routing violations after the ECO: [llength [routing_violations]]"
