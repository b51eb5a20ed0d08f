# Layout picture of a placed level

# Render headless with the viewer's default layers
read_db $::env(PICTURE_ODB)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
