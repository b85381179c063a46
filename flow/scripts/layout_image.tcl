# Layout picture of a database
read_db $::env(IMAGE_ODB)
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
