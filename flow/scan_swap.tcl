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

# Local clock gates
# Gates that synthesis inferred have their test enable tied low. They take
# scan_en, so that every register behind them shifts. The root gates keep
# scan_mode.
set opened 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver_is_tie 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                set driver_is_tie 1
            }
        }
    }
    if {$net eq "NULL" || $driver_is_tie} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr opened
    }
}
utl::info FLW 902 "Scan swap: $opened local clock gates now take scan_en."
