# Macro placement
# Every SRAM has all its pins on its bottom edge, so R0 faces them south and
# MX faces them north. Each macro is found by the wrapper instance around it.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
source [file join [file dirname [info script]] outline.tcl]
lassign [lmap value [notch_box $block] {ord::dbu_to_microns $value}] notch_x0 notch_y0

# Macros by wrapper
set wrappers {xbuf mid fft0 fft1 spec recip codes resid resp}
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach part [split [$inst getName] "./"] {
        if {[regexp {^u_(\w+)$} $part -> wrapper] && $wrapper in $wrappers} {
            dict set macros $wrapper $inst
        }
    }
}
foreach wrapper $wrappers {
    if {![dict exists $macros $wrapper]} {
        utl::error FLW 920 "No SRAM found inside u_$wrapper."
    }
}

proc width {wrapper} {
    ord::dbu_to_microns [[[dict get $::macros $wrapper] getMaster] getWidth]
}

proc height {wrapper} {
    ord::dbu_to_microns [[[dict get $::macros $wrapper] getMaster] getHeight]
}

# Put the lower left corner of the macro's footprint on the row and site grid.
proc put {wrapper x y orientation} {
    set site_width 0.48
    set row_height 3.78
    set x [expr {$::core_x0 + floor(($x - $::core_x0) / $site_width) * $site_width}]
    set y [expr {$::core_y0 + floor(($y - $::core_y0) / $row_height) * $row_height}]
    set inst [dict get $::macros $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set ::macros $macros
set ::core_x0 $core_x0
set ::core_y0 $core_y0

# Bands between rows
# The height that the west stack leaves over is shared out among its four
# bands, the two where pins face each other getting a fifth more. A 40 um halo
# on either side of a band still leaves rows for the read capture flops
# within 100 um of every macro's pins.
set halo 40.0
set channel 60.0
set back_to_back 3.78
set stack [expr {[height recip] + [height fft1] + [height fft0] + [height mid] + [height resid] + [height spec]}]
set spare [expr {$core_y1 - $core_y0 - $stack - $back_to_back}]
set capture_band [expr {$spare / 4.4}]
set facing_band [expr {1.2 * $capture_band}]
if {$capture_band < 2 * $halo + 40.0} {
    utl::error FLW 921 "The west stack leaves bands of [format %.1f $capture_band] um, too few for rows between the halos."
}

# North edge
# The response memory sits in the northwest corner beside the ring pins, the
# spectra next to it, both facing south into the estimator.
put resp $core_x0 [expr {$core_y1 - [height resp]}] R0
put spec [expr {$core_x0 + [width resp] + $channel}] [expr {$core_y1 - [height spec]}] R0

# South edge, west part
# The reciprocals and the midamble codes face north into the estimator.
put recip $core_x0 $core_y0 MX
put codes [expr {$core_x0 + [width recip] + $channel}] $core_y0 MX

# West middle
# The two FFT banks face each other across one channel, where the butterfly's
# bank registers sit. The midamble and residual memories stand back to back
# above them, the first facing down to the banks and the second up to the
# spectra.
set y [expr {$core_y0 + [height recip] + $capture_band}]
put fft1 $core_x0 $y MX
set y [expr {$y + [height fft1] + $facing_band}]
put fft0 $core_x0 $y R0
set y [expr {$y + [height fft0] + $capture_band}]
put mid $core_x0 $y R0
set y [expr {$y + [height mid] + $back_to_back}]
put resid $core_x0 $y MX

# Inner corner
# The crossing buffer sits against the east edge below a 130 um band for the
# AGC at the notch, with its read side facing south into the correlator.
set agc_band 130.0
put xbuf [expr {$core_x1 - [width xbuf]}] [expr {$notch_y0 - $agc_band - [height xbuf]}] R0

# Halos
# Placement blockages keep standard cells 40 um clear of every macro.
foreach wrapper $wrappers {
    set box [[dict get $macros $wrapper] getBBox]
    set margin [ord::microns_to_dbu $halo]
    set x0 [expr {max([$box xMin] - $margin, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $margin, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $margin, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $margin, [$core yMax])}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
