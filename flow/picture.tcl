# Picture of the placed layout
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram/lef/RM_IHPSG13_*P_*x*_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $::env(DESIGN_DEF)

# Cells and macros, and the signal wiring on Metal2 to Metal5 where the
# picture is of a routed design, without the power grid
set shown {}
if {[info exists ::env(PICTURE_WIRES)]} {
    set shown {Metal2 Metal3 Metal4 Metal5}
}
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    if {$layer ni $shown} {
        lappend hidden -display_option [list "Layers/$layer" false]
    }
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
save_image -width $width {*}$hidden $::env(PICTURE)
