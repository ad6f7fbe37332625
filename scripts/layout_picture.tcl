# Picture of a routed or final database for a run record, with the route
# stage's display settings (power and ground hidden), 1000 pixels wide.
# PICTURE_ODB: the database; PICTURE_PNG: the picture to write.
read_db $::env(PICTURE_ODB)
gui::show [join [list \
  "gui::fit" \
  "gui::set_display_controls {Nets/Power} visible false" \
  "gui::set_display_controls {Nets/Ground} visible false" \
  "gui::set_display_controls {Misc/Instances/Names} visible false" \
  "save_image -width 1000 $::env(PICTURE_PNG)"] "; "] false
