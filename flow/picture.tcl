# ===========================================================================
# picture.tcl  Layout picture of a DEF
# ===========================================================================

# Views
set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $kit/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $kit/fakeregfile_64x64.lef
read_lef $kit/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# Cells and regions, or every layer once routed
if {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)} {
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
} else {
    save_image -width $::env(PICTURE_WIDTH) \
        -display_option {Layers/* false} \
        -display_option {Instances/* true} \
        -display_option {Misc/Regions true} \
        $::env(PICTURE_PNG)
}
