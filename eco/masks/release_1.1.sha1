# SHA-1 of release 1.1's patched and repaired databases, as the make signoff run of a clean checkout of a6eb087
# built them (runs/release.rst)
bdf9fac01da815bcd5763d93b4aaac201719f623  build/flow/results/ihp-sg13g2/elaenia_aoi/r11_base_patch/6_final.odb
af55b26283c234c8db83ba052d501e4fc344050d  build/flow/results/ihp-sg13g2/elaenia_aoi/r11_base/6_final.odb
fa559e2b6a7944d996dfbe25630448fbbdea4ff5  build/flow/results/ihp-sg13g2/elaenia_aoi/r11_eco115_patch/6_final.odb
702f5a06ef6b12222d3c285835fef9cea8350405  build/flow/results/ihp-sg13g2/elaenia_aoi/r11_eco115/6_final.odb
