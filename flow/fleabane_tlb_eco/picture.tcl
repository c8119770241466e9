set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PICTURE_BANK_LEF)
read_def $::env(PICTURE_DEF)

# The window of the change, with the rerouted nets highlighted over the layers that they use. The
# supply nets and the layers above M4 are hidden.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [split [string trim [read [open $::env(PICTURE_WINDOW)]]] ,] {expr {$value / double($dbu)}}]
foreach name [split [string trim [read [open $::env(PICTURE_NETS)]]] \n] {
    select -type Net -name $name -highlight 0
}
set hidden {}
foreach layer {M5 M6 M7 M8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
}
lappend hidden -display_option {Nets/Power false} -display_option {Nets/Ground false}
save_image -area $area -width 1400 {*}$hidden [file normalize $::env(PICTURE_FILE)]
