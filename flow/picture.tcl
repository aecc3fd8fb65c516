# Picture of the placed layout
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram/lef/RM_IHPSG13_*P_*x*_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $::env(DESIGN_DEF)

# Cells and macros only, without the power grid
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -width 1200 {*}$hidden $::env(PICTURE)
