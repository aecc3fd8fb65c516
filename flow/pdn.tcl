# Power grid

# Supplies
# The SRAMs take their periphery (VDD!) and array (VDDARRAY!) supplies from
# the one core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails under every row, TopMetal1 straps running north and south, and
# TopMetal2 straps running east and west as the block's supply pins, where the
# chip's grid lands on them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 60.0 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 3.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids
# The SRAM supply pins run north and south on Metal4. Metal5 straps across
# each macro pick them up and meet the TopMetal1 straps above.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $masters} {
        lappend masters [$master getName]
    }
}
foreach master $masters {
    set grid "sram_$master"
    define_pdn_grid -name $grid -macro -cells $master -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE -grid_over_boundary
    add_pdn_stripe -grid $grid -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
