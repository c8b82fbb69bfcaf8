# DEF copies of the saved stages

# The open viewer and the early sign-off read DEF, not this database. Each stage is written by
# a session of its own, because a session holds one design.
set results $::env(RESULTS_DIR)
if { [info exists ::env(TOP_DEF_STAGE)] } {
  read_db $results/$::env(TOP_DEF_STAGE).odb
  write_def $results/$::env(TOP_DEF_STAGE).def
  exit
}

set stages {2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
  3_3_place_gp 3_4_place_resized 3_5_place_dp 4_cts 5_1_grt 5_route 6_final}
set written 0
foreach stage $stages {
  set odb $results/$stage.odb
  if { ![file exists $odb] } {
    continue
  }
  if { [file exists $results/$stage.def] && [file mtime $results/$stage.def] >= [file mtime $odb] } {
    continue
  }
  exec env TOP_DEF_STAGE=$stage [info nameofexecutable] -exit [info script] >@ stdout 2>@ stderr
  if { ![file exists $results/$stage.def] } {
    error "write_defs: no DEF for $stage"
  }
  puts "write_defs: $stage.def"
  incr written
}
puts "write_defs: $written written"
