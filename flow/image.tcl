# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach ram {fakeram7_64x256 fakeram_256x128} {
  read_lef $platform_dir/lef/$ram.lef
}
foreach lef [split $::env(IMAGE_LEFS)] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(IMAGE_DEF)

# Hide the grid and routing layers
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  lappend hidden -display_option [list "Layers/$layer" false]
}

# Find the width at which a row is two pixels high
# The viewer leaves out every cell lower than about a pixel, so a wide die is drawn larger
# and scaled down to the width asked for.
set block [ord::get_db_block]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set width $::env(IMAGE_WIDTH)
set drawn_width [expr {max($width, int(ceil(2.0 * [$die dx] / $row_height)))}]

# Draw cells and macros
if {$drawn_width == $width} {
  save_image -width $width {*}$hidden $::env(IMAGE_PNG)
} else {
  set drawn_png [file rootname $::env(IMAGE_PNG)]_drawn.png
  save_image -width $drawn_width {*}$hidden $drawn_png
  puts "image: drew $drawn_width pixels wide, scaling to $width"
  exec convert $drawn_png -filter Box -resize ${width}x -colors 32 PNG8:$::env(IMAGE_PNG)
  file delete $drawn_png
}
puts "image: wrote $::env(IMAGE_PNG) ([file size $::env(IMAGE_PNG)] bytes)"
