read_db $::env(RESULT_DIR)/final.odb
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(RESULT_DIR)/reports/final.png
