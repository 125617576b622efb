# Picture of a routed level from its DEF, run in OpenROAD with an offscreen display
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)

# Supply straps and fillers hide the signal wiring
set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} { set resolution $::env(IMAGE_RESOLUTION) }
save_image -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list {Instances/Physical/Fill cell} false] $::env(IMAGE)
