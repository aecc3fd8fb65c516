# Synthesized netlist on the outline, linked and unplaced
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $sram/lef/$macro.lef
}
read_verilog $::env(DESIGN_VERILOG)
link_design moers_dms

initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site CoreSite
write_def $::env(DESIGN_DEF)
