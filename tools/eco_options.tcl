# ECO hold repair options

# Pad no end that already meets the hold margin, because laypnr's hold repair otherwise pads ends that it finds too
# narrow, and on the routed top that padding took 10 ps of setup from the input port paths
set eco_hold_options {-hold_missed_only}
