# expect: macro u_ref_ring.u_even_low.macro faces its pins north, not south
/^ *- u_ref_ring\.u_even_low\.macro /s/ N ;/ FS ;/
