# Layout picture

# Load the design and show it from a GUI session without a display
read_db $::env(TOP_ODB)
gui::show "source [file join [file dirname [info script]] picture_view.tcl]" false
