# Layout tool hooks

# Extract the routed wires and time with them. This tool annotates timing
# with its extraction only when -for_timing asks for it.
proc extract_wires {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Repair setup and hold on the routed wires with the tool's own repair, which
# routes and extracts again after each round. Slews are left alone.
proc repair_routed {rules setup_margin hold_margin rounds} {
  repair_routed_timing -extract_args "-ext_model_file $rules" -skip_design \
    -setup_margin $setup_margin -hold_margin $hold_margin -rounds $rounds
}
