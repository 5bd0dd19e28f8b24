# Draws a placed or routed DEF into a PNG: openroad -gui -exit flow/picture.tcl, with FLOW_KIT_DIR,
# PICTURE_DEF and PICTURE_PNG set, and QT_QPA_PLATFORM=offscreen.
source $::env(FLOW_KIT_DIR)/kit.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
foreach {control visible} {
    "Layers/*" false
    "Layers/M6" true
    "Layers/M7" true
    "Instances/*" true
    "Nets/Signal" false
    "Nets/Clock" false
} {
    catch {gui::set_display_controls $control visible $visible}
}
# Without an area the picture has no size on a machine with no display.
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $units} }]
save_image -area $area -width 1200 $::env(PICTURE_PNG)
