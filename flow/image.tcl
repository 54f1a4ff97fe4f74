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
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  lappend options -display_option [list "Layers/$layer" false]
}

# Draw every cell
# The viewer leaves out cells lower than a few pixels, which at the README's width is every
# cell of the top. Detailed view keeps them, so no larger drawing needs to be scaled down.
lappend options -display_option [list "Misc/Detailed view" true]

# Draw cells and macros
file delete $::env(IMAGE_PNG)
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_PNG)
if {![file exists $::env(IMAGE_PNG)]} {
  error "image: $::env(IMAGE_PNG) was not written"
}
puts "image: wrote $::env(IMAGE_PNG) ([file size $::env(IMAGE_PNG)] bytes)"
