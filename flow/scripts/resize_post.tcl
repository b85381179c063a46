# Setup repair at placement
# The fanout trees that repair_design builds are chains of small buffers, so setup is repaired here,
# toward the 8.70 ns margin, before the cells are legalized. Hold waits for the clock tree.
repair_timing_helper -setup
