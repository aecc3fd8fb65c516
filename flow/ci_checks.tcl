# Checks on the globally placed design for CI

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
            RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_def $::env(DESIGN_DEF)

set failures {}

# Constraints that match nothing
# Every query in the SDC goes through these wrappers, which count empty results.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ::checked_$query
    proc $query {args} [format {
        set found [::checked_%1$s {*}$args]
        if {![llength $found]} {
            lappend ::empty_queries "%1$s $args"
        }
        return $found
    } $query]
}
read_sdc $::env(SDC)
foreach query $::empty_queries {
    lappend failures "the constraint query '$query' matches nothing"
}

# Unconstrained endpoints and ports
# Ports held by case analysis, such as the test controls, need no delay.
set flags {input_delay {1 0 0 0 0 0 0} output_delay {0 1 0 0 0 0 0} clock {0 0 0 1 0 0 0} endpoints {0 0 0 0 1 0 0}}
dict for {kind pattern} $flags {
    foreach finding [sta::check_timing_cmd {*}$pattern] {
        foreach name [lrange $finding 1 end] {
            set port [::checked_get_ports -quiet $name]
            if {[llength $port] && [sta::pin_logic_value [sta::get_port_pin $port]] in {0 1}} {
                continue
            }
            lappend failures "$kind unconstrained at $name"
        }
    }
}

# Macros
# Each lies inside the core on the manufacturing grid, is placed and fixed,
# unrotated (R0 or MX), and overlaps no other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "macro $name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and $other overlap"
        }
    }
    lappend boxes $name $box
}
if {![llength $boxes]} {
    lappend failures "the design has no macros"
}

# Supplies
# Every supply pin of every instance is on VDD or VSS, and both grids are whole.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            incr open_pins
            if {$open_pins <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
            }
        }
    }
}
# The grid check needs cells on rows, so a global placement is legalized here
# first. Only a DEF for the floorplan check is written from it.
detailed_placement
if {[info exists ::env(LEGAL_DEF)]} {
    write_def $::env(LEGAL_DEF)
}
foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply} message]} {
        lappend failures "the $supply grid is broken: $message"
    }
}

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    puts "CI checks: [llength $failures] failures"
    exit 1
}
puts "CI checks: pass"
