# Extracted parasitics of the routed layout for each corner, as the sign-off extracts them

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
            RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set_thread_count $::env(THREADS)

# Layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(DESIGN_DEF)

# Metal fill
# FILL_BOXES names the fill of the merged GDS (flow/fill_boxes.py), which
# otherwise never reaches the database. As fill shapes it is floating metal,
# which OpenROAD's own extraction passes over and the router's extraction
# counts. FILL_AS=grounded draws the same boxes as special wires of a ground
# net instead, which both extractions count as grounded neighbours.
if {[info exists ::env(FILL_BOXES)] && $::env(FILL_BOXES) ne ""} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set fill_as [expr {[info exists ::env(FILL_AS)] ? $::env(FILL_AS) : "floating"}]
    if {$fill_as ni {floating grounded}} {
        error "FILL_AS is $fill_as, not floating or grounded"
    }
    set grounded [expr {$fill_as eq "grounded"}]
    if {$grounded} {
        set fill_net [odb::dbNet_create $block fill_ground]
        $fill_net setSpecial
        $fill_net setSigType GROUND
        set fill_wire [odb::dbSWire_create $fill_net ROUTED]
    }
    set reader [open $::env(FILL_BOXES)]
    set count 0
    while {[gets $reader line] >= 0} {
        lassign $line name x0 y0 x1 y1
        if {![info exists fill_layer($name)]} {
            set fill_layer($name) [[ord::get_db_tech] findLayer $name]
        }
        set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $units)} }]
        if {$grounded} {
            odb::dbSBox_create $fill_wire $fill_layer($name) {*}$box FILLWIRE
        } else {
            odb::dbFill_create $block 0 0 $fill_layer($name) {*}$box
        }
        incr count
    }
    close $reader
    puts "fill: $count shapes as $fill_as metal"
}

# Via resistances
# These are the kit's values, which the sign-off sets before it extracts. The
# flow's own databases hold the platform's estimates, a tenth of them.
set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal $::env(SPEF_DIR)/nominal.spef
write_spef $nominal

# Sum of the nets' capacitance, for comparing extractions of one layout
set reader [open $nominal]
set total 0.0
set nets 0
while {[gets $reader line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        set total [expr {$total + [lindex $line 2]}]
        incr nets
    }
}
close $reader
puts [format "extracted capacitance: %.3f pF on %d nets" $total $nets]

# Corners
# The rules hold a single model. The sign-off takes the same extraction at
# every corner and scales its capacitance by the SPEF's C_UNIT, so each corner
# gets a copy whose header carries its own unit.
foreach {corner scale} $::env(CAPACITANCE_SCALES) {
    set reader [open $nominal]
    set writer [open $::env(SPEF_DIR)/$::env(SPEF_PREFIX)$corner.spef.part w]
    while {[gets $reader line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            if {$line ne "*C_UNIT 1 PF"} {
                error "$nominal has $line, not a unit of 1 PF"
            }
            puts $writer "*C_UNIT $scale PF"
            break
        }
        puts $writer $line
    }
    if {[eof $reader]} {
        error "$nominal has no C_UNIT line"
    }
    fcopy $reader $writer
    close $reader
    close $writer
    file rename -force $::env(SPEF_DIR)/$::env(SPEF_PREFIX)$corner.spef.part $::env(SPEF_DIR)/$::env(SPEF_PREFIX)$corner.spef
}
file delete $nominal
