# LIBRARIES BY CORNER
# Reads the kit's cells of every Vt for each corner, then the macro views, in which %s stands for
# the corner. With more than one corner each library belongs to its own.
proc read_corner_libraries {platform corners views} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach scene $corners {
        set scene_option [expr {[llength $corners] > 1 ? [list -corner $scene] : {}}]
        set scene_tag [dict get {ss SS ff FF tt TT} $scene]
        foreach vt {RVT LVT SLVT} {
            foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                           SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
                read_liberty {*}$scene_option $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $scene_tag]
            }
        }
        foreach view $views {
            read_liberty {*}$scene_option [string map [list %s $scene] $view]
        }
    }
}
