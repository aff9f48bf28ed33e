foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# placement density of the top's cells around the slices; the metal, the
# pins and the feed points would cover it at this scale
set options {}
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground "Shape Types/Pins" "Shape Types/Pin Names" "Misc/Instances/Pins"} {
    lappend options -display_option [list $control false]
}
lappend options -display_option [list "Heat Maps/Placement Density" true]
save_image -width 1200 {*}$options $::env(PICTURE_PNG)
