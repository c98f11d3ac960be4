read_db $::env(PLACED_ODB)

# supplies hidden, so that the cells' own shapes show the placement density
save_image -resolution 4.0 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(PICTURE)
