# Layout picture

foreach name {DEF TECH_LEF SC_LEF ADDITIONAL_LEFS PICTURE} {
  if {![info exists ::env($name)]} {
    puts "layout_picture: $name is not set"
    exit 1
  }
}

# Read the layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
puts "layout_picture: read $::env(DEF)"

# Draw cells and macros without the power grid
set picture [file normalize $::env(PICTURE)]
file delete -force $picture
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
if {![file exists $picture]} {
  puts "layout_picture: no picture was written"
  exit 1
}
puts "layout_picture: wrote $picture"
