# Scan swap: every reset flop becomes its sg13g2_sdfrbp twin

# The twin has two more pins, which dbInst swapMaster refuses, so each flop is
# rebuilt under its own name with the same nets. Until the chains are stitched
# after global placement, SCD takes the flop's own Q, which adds no long net.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbp(q?)_(\d)$} $master_name -> q_only drive]} {
        continue
    }
    set twin [$db findMaster sg13g2_sdfrbp${q_only}_$drive]
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    set q_net [[$scan_flop findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block "${name}__q"]
        [$scan_flop findITerm Q] connect $q_net
    }
    [$scan_flop findITerm SCD] connect $q_net
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
utl::info FLW 901 "Scan swap: $swapped flops now scan flops."

# Clock gates
# The two stop gates of the clock and reset unit keep scan_mode as their test
# enable. Every other gate is a local gate, and its test enable must be
# scan_en, so that the registers behind it shift. A gate that synthesis
# inferred has its test enable tied low or open, and it is moved onto scan_en
# here. A local gate on any other source stops the flow.

# Source of a test enable, through buffers and inverters: {port NAME
# inversions}, {tie LEVEL}, {open} or {cell INSTANCE/PIN}.
proc enable_source {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return open
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_tie(lo|hi)} $master -> level]} {
            return [list tie [expr {($level eq "hi") ^ ($inversions % 2)}]]
        }
        if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            incr inversions [expr {$kind eq "inv"}]
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [list cell "[$inst getName]/[[$driver getMTerm] getName]"]
    }
    return open
}

proc on_port {source port} {
    expr {[lindex $source 0] eq "port" && [lindex $source 1] eq $port && [lindex $source 2] % 2 == 0}
}

proc describe {source} {
    switch [lindex $source 0] {
        port {
            return "port [lindex $source 1][expr {[lindex $source 2] % 2 ? ", inverted" : ""}]"
        }
        tie {
            return "a tie to [lindex $source 1]"
        }
        cell {
            return [lindex $source 1]
        }
    }
    return "nothing"
}

set local_gates 0
set connected 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_*lgcp_* $master]} {
        continue
    }
    set name [$inst getName]
    set test_enable [$inst findITerm SCE]
    if {$test_enable eq "NULL"} {
        utl::error FLW 903 "Clock gate $name ($master) has no test enable."
    }
    set source [enable_source [$test_enable getNet]]
    if {[string match u_clkrst.* $name]} {
        if {![on_port $source scan_mode]} {
            utl::error FLW 904 "Stop gate $name takes its test enable from [describe $source], not scan_mode."
        }
        continue
    }
    incr local_gates
    if {[on_port $source scan_en]} {
        continue
    }
    if {$source ni {open {tie 0}}} {
        utl::error FLW 905 "Local clock gate $name takes its test enable from [describe $source], not scan_en."
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr connected
}
utl::info FLW 902 "Scan swap: $local_gates local clock gates take scan_en, $connected of them connected here."
