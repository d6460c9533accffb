set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeregfile_128x64.lef
read_def $::env(IMAGE_DEF)

# macros, cells and the layers asked for, without the supply grid
set options [list {Layers/* false}]
foreach layer [expr {[info exists ::env(IMAGE_LAYERS)] ? $::env(IMAGE_LAYERS) : {M4 M5}}] {
  lappend options [list Layers/$layer true]
}
save_image -resolution 0.25 \
  {*}[concat {*}[lmap option $options {list -display_option $option}]] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Blockages/* false} \
  -display_option {Tracks/* false} \
  $::env(IMAGE_FILE)
