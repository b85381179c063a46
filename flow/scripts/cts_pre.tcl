# Clock tree settings

# wire model
# The trunk nets route on Metal4 and Metal5 (route_global_pre.tcl), so the tree builder and the repair
# after it estimate clock wires with those layers rather than the platform's lower-layer mix, whose
# resistance is almost four times higher.
set_wire_rc -clock -layers {Metal4 Metal5}

# buffers
# Every level of the tree uses the strongest buffer. The builder's own non-default rule stays off, since
# repair after the tree can stop on it, and the trunk gets ours before global routing.
set_cts_config -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_16 -apply_ndr none

# divider
# The builder balances the branch behind each clock gate by tracing timing paths from the root. The
# generated clock on the divider's output ends that trace (CTS-0179 for every csr register), so the
# clk_ctl branch was taken as unbalanced and padded with a chain of delay buffers ahead of the divider.
# The generated clock is removed for the build and comes back when POST_CTS_TCL reads the constraints.
set divider_clock [get_clocks -quiet clk_ctl]
if {[llength $divider_clock] != 1} {
  error "no generated clock clk_ctl to lift for the tree build"
}
delete_generated_clock $divider_clock
