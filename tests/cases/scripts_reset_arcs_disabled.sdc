# expect: no hold path from the core reset through a clear arc to SRAM
source flow/constraints/func.sdc

# Every flop's clear arc is disabled, as the timer leaves them all by default.
set_disable_timing -from RESET_B -to Q [get_lib_cells */sg13g2_*dfrbp*]
