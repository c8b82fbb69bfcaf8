# Cone mapping onto spare masters

# Read the spares' library and bar every other cell
read_liberty {*}$::env(MAP_LIBS)
set allowed $::env(MAP_CELLS)
set barred {}
foreach cell [get_lib_cells *] {
  set name [get_name $cell]
  if {[lsearch -exact $allowed $name] < 0} {
    lappend barred $name
  }
}
set_dont_use $barred

# Map the cone for area: every cell takes a spare
read_rtl -top eco_cone $::env(MAP_SOURCE)
set_thread_count 1
synthesize
write_netlist $::env(MAP_NETLIST)
report_cell_usage
