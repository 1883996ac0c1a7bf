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
