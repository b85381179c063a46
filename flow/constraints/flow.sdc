# Flow constraints: the functional mode with scan_en switching
# The tools then see the shift paths between neighbours on a chain, which get hold repair. test_mode stays
# at 0, since it is static in every mode, and it would otherwise time the synchronizers' bypass as a path
# into every flop within one clk period.
set scan_enable_free 1
source $::env(ELAENIA_CONSTRAINTS)/func.sdc
