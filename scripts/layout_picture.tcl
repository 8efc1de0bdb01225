# Layout picture

# Read the layout
source [file join [file dirname [file normalize [info script]]] read_layout.tcl]
read_layout layout_picture {PICTURE}

# Draw cells and macros without the power grid
set picture [file normalize $::env(PICTURE)]
file delete -force $picture
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
if {![file exists $picture]} {
  puts "layout_picture: no picture was written"
  exit 1
}
puts "layout_picture: wrote $picture"
