# Timing model of the hand-off read back against the block's own port timing

set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
set library [expr {[info exists ::env(LIBRARY)] ? $::env(LIBRARY) : "moers_dms_$corner"}]

# Slack and arrival may differ from the block's by this much (ns)
set tolerance 0.010

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# Port timing of the block
package require csv
set channel [open $::env(PORTS)]
set header [csv::split [gets $channel]]
if {$header ne {port kind clock value_ns}} {
    error "$::env(PORTS) has the header $header"
}
set clocks {}
set ports {}
set arcs {}
set values {}
while {[gets $channel line] >= 0} {
    lassign [csv::split $line] port kind clock value
    switch $kind {
        clock { dict set clocks $port $value }
        port { dict set ports $port $clock }
        late - early { dict set arcs $port $clock $kind 1 }
        default { dict set values $port $kind [list $clock $value] }
    }
}
close $channel
if {![dict size $clocks] || ![dict size $ports] || ![dict size $arcs] || ![dict size $values]} {
    error "$::env(PORTS) lacks clocks, ports, arcs or values"
}

# Model
read_liberty $handoff/$library.lib
if {[get_lib_cells -quiet $library/moers_dms] eq ""} {
    error "$library.lib has no cell moers_dms"
}

# Ports
set pins {}
set buses {}
foreach pin [get_lib_pins $library/moers_dms/*] {
    set name [get_name $pin]
    if {[$pin is_bus]} {
        set members {}
        set iterator [$pin member_iterator]
        while {[$iterator has_next]} {
            lappend members [get_name [$iterator next]]
        }
        $iterator finish
        dict set buses $name [list [get_property $pin direction] $members]
    } elseif {[get_property $pin direction] in {input output inout}} {
        dict set pins $name [get_property $pin direction]
    }
}
dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
        fail "$library.lib lacks port $name"
    } elseif {[dict get $pins $name] ne $direction} {
        fail "$library.lib has $name as [dict get $pins $name], the netlist as $direction"
    }
}
foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
        fail "$library.lib has port $name that the netlist lacks"
    }
}
puts "$library.lib [dict size $pins] ports, the netlist [dict size $ports]"

# One instance of the model, every port brought out
set scalars [dict keys $pins]
dict for {bus entry} $buses {
    foreach member [lindex $entry 1] {
        set scalars [lsearch -all -inline -not -exact $scalars $member]
    }
}
set wrapper [file tempfile wrapper_path .v]
puts $wrapper "module handoff_model ([join [concat $scalars [dict keys $buses]] {, }]);"
foreach name $scalars {
    puts $wrapper "  [dict get $pins $name] $name;"
}
set connections [lmap name $scalars { format ".%s(%s)" $name $name }]
dict for {bus entry} $buses {
    lassign $entry direction members
    regexp {\[(\d+)\]$} [lindex $members 0] match first
    regexp {\[(\d+)\]$} [lindex $members end] match last
    puts $wrapper "  $direction \[$first:$last\] $bus;"
    lappend connections ".$bus\($bus\)"
}
puts $wrapper "  moers_dms model ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_path
file delete $wrapper_path
link_design handoff_model

# Arcs
# Setup and recovery are late checks, hold and removal early ones. A clock to
# output arc serves both.
set roles {setup late recovery late hold early removal early {Reg Clk to Q} {late early}}
set model_arcs {}
foreach name [dict keys $pins] {
    foreach edge [get_timing_edges -to model/$name] {
        foreach arc [$edge timing_arcs] {
            if {[dict exists $roles [$arc role]]} {
                foreach side [dict get $roles [$arc role]] {
                    dict set model_arcs $name [get_property [$edge from_pin] lib_pin_name] $side 1
                }
            }
        }
    }
}
set checked 0
dict for {name expected} $arcs {
    dict for {clock sides} $expected {
        foreach side [dict keys $sides] {
            if {![dict exists $model_arcs $name $clock $side]} {
                fail "$library.lib has no $side arc between $name and $clock, which the block times"
            }
            incr checked
        }
    }
}
set extra {}
dict for {name found} $model_arcs {
    dict for {clock sides} $found {
        foreach side [dict keys $sides] {
            if {![dict exists $arcs $name $clock $side]} {
                lappend extra "$name/$clock/$side"
            }
        }
    }
}
puts "$library.lib $checked arcs of the block checked"
if {[llength $extra]} {
    # The model writer leaves out exceptions with -to, such as the false path
    # to the scan data pins, so the model may hold arcs that the block does
    # not time. They make it stricter, never looser.
    puts "$library.lib [llength $extra] arcs beyond the block's, for example [lrange $extra 0 2]"
}
foreach clock [dict keys $clocks] {
    if {![dict exists $pins $clock] || [llength [get_timing_edges -from model/$clock -to model/$clock]] == 0} {
        fail "$library.lib has no clock checks on $clock"
    }
}

# Arc values
# The same clocks, input delays and loads as in the block's own run. The
# model's clock tree arcs give the insertion delay once the clocks propagate.
foreach {port period} $clocks {
    create_clock -name $port -period $period [get_ports $port]
}
set_propagated_clock [all_clocks]

# The model's clock to output arcs are nominal, while its checks hold the
# block's derates. The top applies its own derates to the cell's delays, so
# the block's derate lines are applied here.
set channel [open $::env(SDC)]
foreach line [split [read $channel] "\n"] {
    if {[string match "set_timing_derate *" $line]} {
        eval $line
    }
}
close $channel
set_input_transition 0.1 [all_inputs]
set_load 0.010 [all_outputs]
dict for {name kinds} $values {
    set clock [lindex [dict values $kinds] 0 0]
    if {[dict get $pins $name] eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $name]
    } else {
        set_output_delay 0 -clock $clock [get_ports $name]
    }
}
set compared 0
set worst 0.0
dict for {name kinds} $values {
    dict for {kind entry} $kinds {
        lassign $entry clock expected
        set side [dict get {setup_slack max hold_slack min max_arrival max min_arrival min} $kind]
        if {[dict get $pins $name] eq "input"} {
            set end [lindex [sta::find_timing_paths -from [get_ports $name] -path_delay $side -group_path_count 1] 0]
            set found [expr {$end eq "" ? "" : [$end slack] * 1e9}]
        } else {
            set end [lindex [sta::find_timing_paths -to [get_ports $name] -path_delay $side -group_path_count 1] 0]
            set found [expr {$end eq "" ? "" : [$end data_arrival_time] * 1e9}]
        }
        if {$found eq ""} {
            fail "$library.lib gives no $kind for $name against $clock"
            continue
        }
        set difference [expr {abs($found - $expected)}]
        set worst [expr {max($worst, $difference)}]
        if {$difference > $tolerance} {
            fail "$library.lib gives $name a $kind of [format %.3f $found] ns, the block [format %.3f $expected] ns"
        }
        incr compared
    }
}
puts "$library.lib $compared slacks and arrivals within [format %.1f [expr {$worst * 1000}]] ps of the block's"

if {$failures} {
    error "$failures checks of $library.lib failed"
}
puts "$library.lib checks passed"
