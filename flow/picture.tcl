# Draws a placed or routed DEF into a PNG: openroad -gui -exit flow/picture.tcl, with FLOW_KIT_DIR,
# PICTURE_DEF and PICTURE_PNG set, and QT_QPA_PLATFORM=offscreen. PICTURE_WIDTH sets the width in
# pixels (1200 by default).
source $::env(FLOW_KIT_DIR)/kit.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# A placement shows the cells under the M6 and M7 straps. A routed layout (PICTURE_ROUTES set) shows
# the signal and clock wires on every layer instead, without fill and pin markers.
if {[info exists ::env(PICTURE_ROUTES)]} {
    set controls {
        "Layers/*" true
        "Instances/*" true
        "Instances/Physical/*" false
        "Nets/*" true
        "Nets/Power" false
        "Nets/Ground" false
        "Misc/Pin Markers" false
    }
} else {
    set controls {
        "Layers/*" false
        "Layers/M6" true
        "Layers/M7" true
        "Instances/*" true
        "Nets/Signal" false
        "Nets/Clock" false
    }
}
foreach {control visible} $controls {
    catch {gui::set_display_controls $control visible $visible}
}
# Without an area the picture has no size on a machine with no display.
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $units} }]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
save_image -area $area -width $width $::env(PICTURE_PNG)
