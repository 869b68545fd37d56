# Net names of the start database

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# List signal nets that a driver still drives
set file [open $::env(ECO_NETS) w]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $file [string map {\\ {}} [$net getName]]
  incr count
}
close $file
puts "database_nets: $count signal nets in $::env(ECO_START_DB)"
