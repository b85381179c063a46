# Round constraints: the 115 MHz functional mode with scan_en switching
# As in the base's flow constraints, the shift paths between neighbours on a chain then get hold repair.
set scan_enable_free 1
source $::env(ECO115_CONSTRAINTS)/func.sdc
