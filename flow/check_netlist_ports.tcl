# Ports of the hand-off netlists read back against the RTL top

yosys -import

set handoff $::env(HANDOFF_DIR)
set listing $handoff/check/ports.txt

# Names, directions and widths of one module's ports, from the portlist command
proc ports {module} {
    tee -q -o $::listing portlist $module
    set channel [open $::listing]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    if {[lindex $lines 0] ne "module $module"} {
        error "no port list of $module: [lindex $lines 0]"
    }
    set found {}
    foreach line [lrange $lines 1 end] {
        if {[regexp {^(input|output|inout) \[(-?\d+):(-?\d+)\] (\S+)$} $line match direction msb lsb name]} {
            dict set found $name [list $direction [expr {abs($msb - $lsb) + 1}]]
        } elseif {[string trim $line] ne ""} {
            error "unread port line: $line"
        }
    }
    return $found
}

# RTL
# The SRAMs and the kit's cells stand in as their Liberty's black boxes.
read_liberty -lib $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty -lib $::env(SRAM_DIR)/lib/${macro}_typ_1p20V_25C.lib
}
read_slang --top moers_dms {*}$::env(RTL_FILES)
set rtl [ports moers_dms]
puts "RTL moers_dms [dict size $rtl] ports"
design -reset

# Netlists
# The physical netlist adds the supplies, and nothing else.
set failures 0
foreach {file supplies} {moers_dms.v {} moers_dms_physical.v {VDD VSS}} {
    read_verilog $handoff/$file
    set netlist [ports moers_dms]
    design -reset
    set expected $rtl
    foreach supply $supplies {
        dict set expected $supply {inout 1}
    }
    dict for {name port} $expected {
        if {![dict exists $netlist $name]} {
            puts "FAIL $file lacks port $name"
            incr failures
        } elseif {[dict get $netlist $name] ne $port} {
            puts "FAIL $file has $name as [dict get $netlist $name], the RTL as $port"
            incr failures
        }
    }
    foreach name [dict keys $netlist] {
        if {![dict exists $expected $name]} {
            puts "FAIL $file has port $name that the RTL lacks"
            incr failures
        }
    }
    puts "$file [dict size $netlist] ports"
}

if {$failures} {
    error "$failures netlist port checks failed"
}
puts "Netlist port checks passed"
