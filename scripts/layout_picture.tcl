# Layout picture from a DEF

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(DEF_FILE)
set png_file $::env(PNG_FILE)
set extra_lefs [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]

# Read the libraries and the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat \
    $platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeregfile_64x64.lef $extra_lefs] {
  read_lef $lef
}
read_def $def_file

# Draw cells, macros and pins without the supply grid, which would hide the placement
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $png_file
puts "wrote $png_file"
