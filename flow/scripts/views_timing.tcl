# Liberty view of the routed block at one corner
# Each corner runs in a session of its own. With several corners loaded, write_timing_model gives the fast view the
# slow corner's clock-to-output, which would hide hold misses at the chip.

foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name elaenia_aoi_$::env(VIEWS_CORNER) -cell_name elaenia_aoi $::env(VIEWS_LIBERTY_OUT)

# supply pins
# The model lists VDD and VSS as plain inputs and leaves the area without its semicolon. Both are mended here, so
# that the chip's tools see the supplies as power pins at the corner's voltage.
set handle [open $::env(VIEWS_LIBERTY_OUT)]
set liberty [read $handle]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $liberty -> voltage]} {
  error "the timing model gives no nominal voltage"
}
foreach {net type} {VDD primary_power VSS primary_ground} {
  set plain "pin(\"$net\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
  if {[string first $plain $liberty] < 0} {
    error "the timing model has no plain pin $net"
  }
  set liberty [string map [list $plain "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"] $liberty]
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $liberty "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" liberty
regsub {(\n\s*area\s*:\s*[0-9.]+)\s*\n} $liberty "\\1;\n" liberty
set handle [open $::env(VIEWS_LIBERTY_OUT) w]
puts -nonewline $handle $liberty
close $handle
