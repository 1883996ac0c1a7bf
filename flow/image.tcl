# ---------------------------------------------------------------------------
# image.tcl: layout picture of the placed block
# ---------------------------------------------------------------------------
source flow/auction_scheduler/setup.tcl
read_db $out_dir/place.odb

# Cells and macros only: the supply mesh would cover them.
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $out_dir/place.png
