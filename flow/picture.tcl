source flow/layout_view.tcl

save_image -resolution 0.1 $::env(IMAGE)
