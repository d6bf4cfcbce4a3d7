# Layout picture of a routed level, without the supply nets
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(PICTURE_STAGE).odb
save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
