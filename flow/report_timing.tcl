# Worst paths of each clock at the slow corner, functional mode

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
            RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_def $::env(DESIGN_DEF)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

foreach clock {core_clk smp_clk ring_clk} {
    puts "\n==== $clock"
    report_checks -path_delay max -path_group $clock -group_path_count 10 -endpoint_path_count 1 -digits 3 -format end
    report_checks -path_delay max -path_group $clock -fields {fanout cap} -digits 3
}
puts "\n==== asynchronous and bounded paths"
report_checks -path_delay max -path_group asynchronous -digits 3 -format end -group_path_count 3
report_checks -path_delay max -path_group [list {path delay}] -digits 3 -format end -group_path_count 3

puts "\n==== summary"
foreach clock {core_clk smp_clk ring_clk} {
    set path [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
    puts [format "%-9s worst slack %7.3f ns  %s" $clock [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
report_tns -digits 3
