# Checks of the hand-off views in OpenSTA

set handoff $::env(HANDOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
            RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# Files
foreach name {moers_dms.gds moers_dms.lef moers_dms.v moers_dms_slow.lib moers_dms_fast.lib
              moers_dms_slow.spef moers_dms_fast.spef moers_dms_func.sdc moers_dms_shift.sdc} {
    if {![file exists $handoff/$name] || [file size $handoff/$name] == 0} {
        error "$name is missing or empty"
    }
    puts "file $name [file size $handoff/$name] bytes"
}

# Libraries
define_corners slow fast
foreach {corner cell_corner macro_corner} {slow slow_1p08V_125C slow_1p08V_125C
                                           fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
    foreach macro $macros {
        read_liberty -corner $corner $sram/lib/${macro}_$macro_corner.lib
    }
    read_liberty -corner $corner $handoff/moers_dms_$corner.lib
    if {[get_lib_cells -quiet moers_dms_$corner/moers_dms] eq ""} {
        error "moers_dms_$corner.lib has no cell moers_dms"
    }
}

# Clock to output
# One instance of the model drives 10 fF from dwell_done, as in the
# constraints, and gets a 0.1 ns edge on core_clk.
set wrapper [file tempfile wrapper_path .v]
puts $wrapper "module handoff_model (core_clk, dwell_done);"
puts $wrapper "  input core_clk;"
puts $wrapper "  output dwell_done;"
puts $wrapper "  moers_dms model (.core_clk(core_clk), .dwell_done(dwell_done));"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_path
file delete $wrapper_path
link_design handoff_model
set_load 0.010 [get_ports dwell_done]
set_input_transition 0.1 [get_ports core_clk]

foreach corner {slow fast} {
    with_output_to_variable report [list report_dcalc -scene $corner -digits 3 -from model/core_clk -to model/dwell_done]
    set delays($corner) [regexp -all -inline {Delay = ([-0-9.]+)} $report]
    set delays($corner) [lmap {line delay} $delays($corner) { set delay }]
    if {![llength $delays($corner)]} {
        error "no arc from core_clk to dwell_done at the $corner corner:\n$report"
    }
    regexp {core_clk \^ -> dwell_done \^.*?Delay = [^\n]*\n} $report arc
    puts "$corner arc\n[string trimright $arc]"
    puts "$corner core_clk to dwell_done [join $delays($corner) {, }] ns"
}
set fast_latest [tcl::mathfunc::max {*}$delays(fast)]
set slow_earliest [tcl::mathfunc::min {*}$delays(slow)]
if {$fast_latest >= $slow_earliest} {
    fail "fast clock to output $fast_latest ns is not below the slow $slow_earliest ns"
}

# Ports
read_verilog $handoff/moers_dms.v
link_design moers_dms
set ports {}
foreach port [get_ports *] {
    dict set ports [get_name $port] [get_property $port direction]
}
puts "netlist [dict size $ports] ports"

foreach corner {slow fast} {
    set pins {}
    foreach pin [get_lib_pins moers_dms_$corner/moers_dms/*] {
        if {![$pin is_bus]} {
            dict set pins [get_name $pin] [get_property $pin direction]
        }
    }
    dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
            fail "moers_dms_$corner.lib lacks port $name"
        } elseif {[dict get $pins $name] ne $direction} {
            fail "moers_dms_$corner.lib has $name as [dict get $pins $name], the netlist as $direction"
        }
    }
    foreach name [dict keys $pins] {
        if {![dict exists $ports $name]} {
            fail "moers_dms_$corner.lib has port $name that the netlist lacks"
        }
    }
    puts "moers_dms_$corner.lib [dict size $pins] ports"
}

# Abstract
set channel [open $handoff/moers_dms.lef]
set lef [read $channel]
close $channel

set lef_pins [regexp -all -inline -line {^  PIN (\S+)$} $lef]
set lef_pins [lmap {line name} $lef_pins { set name }]
foreach name [dict keys $ports] {
    if {$name ni $lef_pins} {
        fail "moers_dms.lef lacks pin $name"
    }
}
foreach name $lef_pins {
    if {![dict exists $ports $name] && $name ni {VDD VSS}} {
        fail "moers_dms.lef has pin $name that the netlist lacks"
    }
}
puts "moers_dms.lef [llength $lef_pins] pins"

# The outline is an L, so one vertex lies inside its bounding box and one
# corner of the box is no vertex. The notch spans the two.
set outline $::env(DIE_AREA)
if {[llength $outline] != 12} {
    error "the outline $outline is no L"
}
set vertices [lmap {x y} $outline { list [expr {double($x)}] [expr {double($y)}] }]
set xs [lmap vertex $vertices { lindex $vertex 0 }]
set ys [lmap vertex $vertices { lindex $vertex 1 }]
set left [tcl::mathfunc::min {*}$xs]
set right [tcl::mathfunc::max {*}$xs]
set bottom [tcl::mathfunc::min {*}$ys]
set top [tcl::mathfunc::max {*}$ys]
foreach vertex $vertices {
    lassign $vertex x y
    if {$x != $left && $x != $right && $y != $bottom && $y != $top} {
        set inner $vertex
    }
}
foreach corner [list [list $left $bottom] [list $right $bottom] [list $right $top] [list $left $top]] {
    if {$corner ni $vertices} {
        set outer $corner
    }
}
if {![info exists inner] || ![info exists outer]} {
    error "the outline $outline is no L"
}
set notch {}
foreach index {0 1} {
    lappend notch [format %.3f [expr {min([lindex $inner $index], [lindex $outer $index])}]]
}
foreach index {0 1} {
    lappend notch [format %.3f [expr {max([lindex $inner $index], [lindex $outer $index])}]]
}

if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef line width height]} {
    fail "moers_dms.lef has no SIZE"
} elseif {$width != $right - $left || $height != $top - $bottom} {
    fail "moers_dms.lef is $width by $height um, the outline [expr {$right - $left}] by [expr {$top - $bottom}]"
} else {
    puts "moers_dms.lef size $width by $height um"
}

set start [string first "\n  OBS\n" $lef]
set notch_layers {}
if {$start >= 0} {
    set layer ""
    foreach line [split [string range $lef $start [string first "\n  END\n" $lef $start]] "\n"] {
        if {[regexp {^\s+LAYER (\S+) ;} $line match name]} {
            set layer $name
        } elseif {[regexp {^\s+RECT\s+(.+) ;} $line match rect]} {
            if {[lmap value $rect { format %.3f $value }] eq $notch} {
                lappend notch_layers $layer
            }
        }
    }
}
if {![llength $notch_layers]} {
    fail "moers_dms.lef has no obstruction over the notch $notch"
} else {
    puts "moers_dms.lef notch $notch blocked on [join $notch_layers {, }]"
}

# Parasitics
# A net with one pin (an unread SRAM output) has no wire, so it has no
# parasitics either.
foreach corner {slow fast} {
    with_output_to_variable messages [list read_spef -name $corner $handoff/moers_dms_$corner.spef]
    set unknown [regexp -all -inline -line {^Warning.*not found\.$} $messages]
    if {[llength $unknown]} {
        fail "moers_dms_$corner.spef names [llength $unknown] objects that the netlist lacks, first: [lindex $unknown 0]"
    }
    with_output_to_variable report [list report_parasitic_annotation -name $corner -report_unannotated]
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
}

if {$failures} {
    error "$failures hand-off checks failed"
}
puts "Hand-off checks passed"
