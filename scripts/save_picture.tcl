# Placement picture of a database for the documents; PICTURE_ODB in, PICTURE_PNG out

read_db $::env(PICTURE_ODB)
gui::show "source $::env(PROJECT_DIR)/scripts/save_picture_view.tcl" false
