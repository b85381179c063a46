# Layout picture of a database, without the power grid
read_db $::env(IMAGE_ODB)
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(IMAGE_PNG)
