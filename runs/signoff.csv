name,figure,value
elaenia_aoi,bench_tile_cycles,160
elaenia_aoi,cell_area_um2,893098
elaenia_aoi,core_area_um2,3.77483e+06
elaenia_aoi,die_area_um2,3.86208e+06
elaenia_aoi,excepted_endpoints,8
elaenia_aoi,exceptions,5
elaenia_aoi,hold_slack_ns,0.056539
elaenia_aoi,max_delays_ns,9.0909
elaenia_aoi,period_ns,9.0909
elaenia_aoi,power_mw,39.2064
elaenia_aoi,setup_slack_ns,-0.023467
elaenia_aoi,synth_cells,91163
elaenia_aoi,timed_endpoints,37016
elaenia_aoi,wire_length_um,2.99345e+06
