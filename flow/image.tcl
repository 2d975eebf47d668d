# Pictures of a saved stage: the layout and its estimated congestion

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/huntsman_wfr/setup.tcl
source $flow_dir/common.tcl

set stage $::env(IMAGE_STAGE)
read_physical_views
read_def $results_dir/$stage/$design.def

# one small layout picture for the documents
if {[info exists ::env(IMAGE_FILE)]} {
    save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} $::env(IMAGE_FILE)
    exit
}

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $results_dir/$stage/layout.png

gui::set_heatmap RUDY ShowLegend 1
gui::set_heatmap RUDY rebuild
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    $results_dir/$stage/congestion.png
