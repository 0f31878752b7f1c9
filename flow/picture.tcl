# Picture of the placed layout: cells and macros, no wires

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $flow_dir/place.def
save_image -width 1600 \
    -display_option {Layers/* false} \
    -display_option {Instances/* true} \
    -display_option {Nets/* false} \
    $flow_dir/place.png
