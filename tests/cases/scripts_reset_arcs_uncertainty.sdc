# expect: negative setup slack from the core reset to SRAM
source flow/constraints/func.sdc

# Eight of the period's 9.09 ns go to uncertainty, more than any path through a clear arc leaves.
set_clock_uncertainty -setup 8.0 [all_clocks]
