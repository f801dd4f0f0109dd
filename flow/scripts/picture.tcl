read_db $::env(RESULT_DIR)/final.odb
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(RESULT_DIR)/reports/final.png

# Clock nets alone, over the placed cells
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Reset false} \
  -display_option {Nets/Clock true} -display_option {{Instances/Physical/Fill cell} false} \
  $::env(RESULT_DIR)/reports/clock.png
