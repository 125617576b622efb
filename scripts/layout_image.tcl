# Picture of a routed level from its DEF, run in OpenROAD with an offscreen display
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)

# Supply straps and fillers hide the signal wiring
save_image -resolution 0.1 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list {Instances/Physical/Fill cell} false] $::env(IMAGE)
