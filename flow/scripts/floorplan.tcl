# Scan twins and scan enable
# scan_replace crashes on this kit once the power grid exists, so every flop is swapped here. The scan
# inputs are stitched into chains after global placement.

scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} {
    continue
  }
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  $enable connect $scan_enable
  incr flops
}

foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    error "flop [$inst getName] has no scan twin"
  }
}
utl::info FLW 901 "Scan: $flops flops swapped to their scan twins, enables on scan_en."
