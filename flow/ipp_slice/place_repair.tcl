# Setup repair after placement

# Size and buffer against setup here, before legalisation, so that the
# placed slack is a fair measure of the RTL; hold waits for the tree
estimate_parasitics -placement
repair_timing_helper -setup
