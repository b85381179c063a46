# SHA-1 of release 1.0's routed databases, from the make signoff run of a clean checkout of 627399d (runs/release.rst)
d137e1d6808c6da8bc59b4b9e491e6cf6e220cec  build/flow/results/ihp-sg13g2/elaenia_aoi/base/5_3_fillcell.odb
044d1f231ff00719620899daa4ece4e90a00a7a2  build/flow/results/ihp-sg13g2/elaenia_aoi/closure/6_1_fill.odb
764ed26dbfb375006781092ee10da4c1ae73287c  build/flow/results/ihp-sg13g2/elaenia_aoi/eco115_r1/6_1_fill.odb
1b9d09b7d22347f7e230ab2e947006d5f3ae5feb  build/flow/results/ihp-sg13g2/elaenia_aoi/eco115_r2/6_1_fill.odb
