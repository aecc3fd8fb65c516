# Port timing of the hand-off netlist with the corner's parasitics, one corner a session

set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
            RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set spef $handoff/moers_dms_$corner.spef

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# Libraries and netlist
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_$macro_corner.lib
}
read_verilog $handoff/moers_dms.v
link_design moers_dms

# Parasitics
# The corner's capacitance scale stands in the C_UNIT of the header.
set scale [dict get $::env(CAPACITANCE_SCALES) $corner]
set channel [open $spef]
set unit ""
while {[gets $channel line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    regexp {^\*C_UNIT (\S+) PF$} $line match unit
}
close $channel
if {$unit eq "" || $unit != $scale} {
    fail "moers_dms_$corner.spef has a capacitance unit of '$unit' pF, the corner's scale is $scale"
} else {
    puts "moers_dms_$corner.spef capacitance unit $unit pF"
}

# A net with one pin (an unread SRAM output) has no wire, so it has no
# parasitics either.
with_output_to_variable messages [list read_spef $spef]
set unknown [regexp -all -inline -line {^Warning.*not found\.$} $messages]
if {[llength $unknown]} {
    fail "moers_dms_$corner.spef names [llength $unknown] objects that the netlist lacks, first: [lindex $unknown 0]"
}
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $report match count]
    || ![regexp {Found (\d+) partially unannotated drivers} $report match partial]} {
    error "no annotation report for moers_dms_$corner.spef:\n$report"
}
set drivers [lmap {line name} [regexp -all -inline -line {^ (\S+)$} $report] { set name }]
if {[llength $drivers] != $count} {
    error "moers_dms_$corner.spef: $count drivers without parasitics, but [llength $drivers] listed:\n$report"
}
set open 0
foreach name $drivers {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        fail "moers_dms_$corner.spef lacks the net of $name"
    } else {
        incr open
    }
}
if {$partial > 0} {
    fail "moers_dms_$corner.spef leaves $partial drivers partly without parasitics"
}
puts "moers_dms_$corner.spef every driven net, $open single-pin nets without wire"

# Constraints of the timing model
# The crossings' maximum delays make the timer look for a common period of
# the asynchronous clocks, and warn each time that there is none.
suppress_msg 1010
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "netlist with parasitics: worst setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns,\
      hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"

# Port list
# Each row is a port, a kind, the clock's port and a value in ns. The model's
# check reads them back.
package require csv
set rows {}
set clock_ports {}
foreach clock [all_clocks] {
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    dict set clock_ports [get_name $clock] $source
    lappend rows [list $source clock $source [format %.6f [get_property $clock period]]]
}
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
foreach name $ports {
    lappend rows [list $name port [get_property [get_ports $name] direction] ""]
}

# Arcs that the block times
# Every capture clock of an input and every launch clock of an output, late
# and early. Ends under a path delay exception stay out, because the model
# holds no such arc.
proc ends {args} {
    sta::find_timing_paths -path_delay min_max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args
}
set clocked {}
foreach name $ports {
    set port [get_ports $name]
    set direction [get_property $port direction]
    if {$name in [dict values $clock_ports]} {
        continue
    }
    if {$direction eq "input"} {
        set found [ends -from $port]
    } else {
        set found [ends -to $port]
    }
    foreach end $found {
        if {[$end is_path_delay] || [$end is_unconstrained]} {
            continue
        }
        set side [expr {[$end min_max] eq "max" ? "late" : "early"}]
        if {$direction eq "input"} {
            set clock [get_name [$end target_clk]]
        } else {
            set clock [get_name [get_property $end startpoint_clock]]
        }
        dict set clocked $name [dict get $clock_ports $clock] $side 1
    }
}
dict for {name clocks} $clocked {
    dict for {clock sides} $clocks {
        foreach side [dict keys $sides] {
            lappend rows [list $name $side $clock ""]
        }
    }
}

# Arc values
# Each input with one clock gets an input delay of 0 against that clock, and
# no clock has uncertainty, so the model's check reproduces these slacks. The
# arrival at each output counts from the first clock edge at its port, at 0.
set_input_transition 0.1 [all_inputs]
foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
}
dict for {name clocks} $clocked {
    if {[dict size $clocks] != 1} {
        continue
    }
    set clock_port [lindex [dict keys $clocks] 0]
    set clock [lindex [dict keys [dict filter $clock_ports value $clock_port]] 0]
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    }
}
dict for {name clocks} $clocked {
    if {[dict size $clocks] != 1} {
        continue
    }
    set clock_port [lindex [dict keys $clocks] 0]
    set port [get_ports $name]
    foreach side {max min} {
        if {[get_property $port direction] eq "input"} {
            set end [lindex [sta::find_timing_paths -from $port -path_delay $side -group_path_count 1] 0]
            set kind [expr {$side eq "max" ? "setup_slack" : "hold_slack"}]
            set value [$end slack]
        } else {
            set end [lindex [sta::find_timing_paths -to $port -path_delay $side -group_path_count 1] 0]
            set kind [expr {$side eq "max" ? "max_arrival" : "min_arrival"}]
            set value [$end data_arrival_time]
        }
        lappend rows [list $name $kind $clock_port [format %.6f [expr {$value * 1e9}]]]
    }
}

set channel [open $::env(PORTS).part w]
puts $channel [csv::join {port kind clock value_ns}]
foreach row $rows {
    puts $channel [csv::join $row]
}
close $channel
file rename -force $::env(PORTS).part $::env(PORTS)
puts "[llength $ports] ports, [dict size $clocked] of them clocked, [llength $rows] rows"

if {$failures} {
    error "$failures checks of moers_dms_$corner.spef failed"
}
