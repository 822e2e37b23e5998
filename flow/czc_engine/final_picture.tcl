read_db $::env(OUT_DIR)/6_final.odb

# ROUTED PICTURE
# Supply straps and instance names are hidden. This needs QT_QPA_PLATFORM=offscreen without a display.
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(OUT_DIR)/6_final.png
