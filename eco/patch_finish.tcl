# Release 1.0's finish (flow/finish.tcl) on the ECO's last database. flow/finish.tcl reads
# $build_dir/9_eco.odb; the ECO's last stage writes 9_close.odb, which is read in its place.

rename read_db flow_read_db
proc read_db {path} {
  global build_dir
  if {$path eq "$build_dir/9_eco.odb"} {
    set path $build_dir/9_close.odb
  }
  puts "patch_finish: reading $path"
  flow_read_db $path
}
source flow/finish.tcl
