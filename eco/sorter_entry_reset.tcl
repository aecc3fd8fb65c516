# ECO on the routed database: reset of the first sorter unit's entry fields
# The fields' flops already have a reset pin, tied high. Each is moved from
# its tie cell to a new buffer tree that hangs on the net which resets the
# unit's valid bits, so the cells, places and wires of the rest stay.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Flops of the fields, and the valid bits' reset net
set fields {}
set valid_net ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match {u_sorter.u_low.*} $name]} {
        continue
    }
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL"} {
        continue
    }
    if {[string match {u_sorter.u_low.valid*} $name]} {
        set valid_net [$pin getNet]
    } elseif {[regexp {^u_sorter\.u_low\.(code|lag|mag)\\?\[} $name]} {
        lappend fields $inst
    }
}
if {$valid_net eq "" || [llength $fields] != 344} {
    error "expected 344 entry field flops and the valid bits' reset net, found [llength $fields] and '$valid_net'"
}
puts "Entry field flops: [llength $fields], valid reset net [$valid_net getName]"

# Tie cells of the fields
set ties {}
foreach inst $fields {
    set net [[$inst findITerm RESET_B] getNet]
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        }
    }
    if {$driver eq "" || ![string match *tiehi* [[$driver getMaster] getName]]} {
        error "[$inst getName]: reset pin not tied high"
    }
    dict set ties [$driver getName] $driver
}

global_route -start_incremental

# Groups of eight flops, by rows and then by columns
proc groups_of {insts size} {
    set located {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend located [list $inst $x $y]
    }
    set groups [expr {int(ceil([llength $insts] / double($size)))}]
    set bands [expr {max(1, int(round(sqrt($groups))))}]
    set band_size [expr {int(ceil([llength $insts] / double($bands)))}]
    set result {}
    set by_y [lsort -integer -index 2 $located]
    for {set start 0} {$start < [llength $by_y]} {incr start $band_size} {
        set band [lsort -integer -index 1 [lrange $by_y $start [expr {$start + $band_size - 1}]]]
        for {set first 0} {$first < [llength $band]} {incr first $size} {
            set group {}
            foreach item [lrange $band $first [expr {$first + $size - 1}]] {
                lappend group [lindex $item 0]
            }
            lappend result $group
        }
    }
    return $result
}

proc centre_of {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# A buffer at the centre of its loads, driving their reset pins
set added {}
proc add_buffer {name master loads pin_name} {
    global block added
    set net [odb::dbNet_create $block ${name}_net]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm X] connect $net
    foreach load $loads {
        set pin [$load findITerm $pin_name]
        $pin disconnect
        $pin connect $net
    }
    $buffer setLocation {*}[centre_of $loads]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    return $buffer
}

# Leaves of eight flops, then eight leaves a branch, then one root buffer on
# the valid bits' net
set leaves {}
set index 0
foreach group [groups_of $fields 8] {
    lappend leaves [add_buffer eco_entry_reset_leaf$index sg13g2_buf_2 $group RESET_B]
    incr index
}
set branches {}
set index 0
foreach group [groups_of $leaves 8] {
    lappend branches [add_buffer eco_entry_reset_branch$index sg13g2_buf_4 $group A]
    incr index
}
set root [add_buffer eco_entry_reset_root sg13g2_buf_4 $branches A]
[$root findITerm A] connect $valid_net
puts "Buffers added: [llength $leaves] leaves, [llength $branches] branches, one root"

# Tie cells left without loads
set removed 0
foreach name [dict keys $ties] {
    set tie [dict get $ties $name]
    set net [[$tie findITerm L_HI] getNet]
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "Tie cells removed: $removed of [dict size $ties]"

# Only the new buffers move in legalization
set statuses {}
foreach inst [$block getInsts] {
    if {$inst ni $added} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
        $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
}
check_placement -verbose

# Wires of the changed net, then the new nets
if {[$valid_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$valid_net getWire]
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco.log

# Reset timing of the new paths, on the router's extraction
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_2_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_eco.spef
report_checks -path_group asynchronous -path_delay max -format end -group_path_count 5
report_checks -path_group asynchronous -path_delay min -format end -group_path_count 5
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
