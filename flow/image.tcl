# ---------------------------------------------------------------------------
# image.tcl: layout picture of a stage's database
# ---------------------------------------------------------------------------
source flow/auction_scheduler/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_db $out_dir/$stage.odb

# Supplies hidden, since the mesh would cover cells and wires.
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $out_dir/$stage.png

# Routing congestion of the global route, over the cells
if {[info exists ::env(CONGESTION)]} {
  source flow/libraries.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  save_image -width 1000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Heat Maps/Routing Congestion true} \
    $out_dir/${stage}_congestion.png
}
