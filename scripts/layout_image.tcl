# Picture of a finished level, from its DEF

set build_dir $::env(BUILD_DIR)
set views [open $build_dir/final_views.txt]
while {[gets $views line] >= 0} {
  lassign $line kind value
  if {$kind eq "lef"} { read_lef $value }
}
close $views
read_def $build_dir/final.def

save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
