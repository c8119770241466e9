set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PICTURE_BANK_LEF)
read_def $::env(PICTURE_DEF)

# At a thousand pixels across the die a cell is under a pixel and is not drawn, so the spine and
# channels are shown by their placement density instead. The supply nets and the layers above M6
# are hidden.
set hidden {}
foreach layer {M7 M8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
}
lappend hidden -display_option {Nets/Power false} -display_option {Nets/Ground false}
save_image -width 1000 {*}$hidden -display_option {{Heat Maps/Placement Density} true} \
    [file normalize $::env(PICTURE_FILE)]
