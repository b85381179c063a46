# Floorplan stop checks: legal macros and connected supplies
# Cells are not placed yet (the tie cells sit where synthesis left them), so the power grid check covers
# the grid and the macros here. The placement check repeats it for every cell.
source [file join [file dirname [info script]] stop_checks.tcl]
stop_if_problems floorplan [concat [macro_problems] [supply_problems 1]]
utl::info FLW 903 "Floorplan check: macros legal, every supply pin connected."
