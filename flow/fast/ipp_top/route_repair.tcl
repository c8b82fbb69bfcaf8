# Timing repair on the global routes, then the slew and load limits

# Run release 2.0's repair of timing on the global routes
source [file join [file dirname [info script]] .. .. ipp_top route_repair.tcl]

# Mend the nets that break their slew or load limits. The tree moves clock
# gates towards their registers, which left three enables driven by the
# smallest cells over long wires (618 ps of slew at one counter's gate on
# the grade's fourth layout), and no later step repairs slews.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
