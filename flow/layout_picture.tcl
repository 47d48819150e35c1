# Layout picture
read_db $::env(PICTURE_ODB)

# Draw the picture inside the GUI, which starts hidden
gui::show "source [file dirname [info script]]/layout_view.tcl" false
