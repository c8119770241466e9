set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(PICTURE_DEF)

# Cells, macros and pins only, about 1000 pixels wide. PICTURE_WIRES names the metal layers to
# keep, with the vias beneath them.
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDefUnits])}]
set shown {}
if {[info exists ::env(PICTURE_WIRES)]} {
    foreach layer $::env(PICTURE_WIRES) {
        lappend shown $layer V[expr {[string range $layer 1 end] - 1}]
    }
}
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {$layer ni $shown} {
        lappend hidden -display_option [list Layers/$layer false]
    }
}
save_image -resolution [expr {$width / 1000.0}] {*}$hidden [file normalize $::env(PICTURE_FILE)]
