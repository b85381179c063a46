name,figure,value
elaenia_aoi,bench_tile_cycles,160
elaenia_aoi,cell_area_um2,856830
elaenia_aoi,core_area_um2,3.77483e+06
elaenia_aoi,die_area_um2,3.86208e+06
elaenia_aoi,die_aspect,1.60012
elaenia_aoi,excepted_endpoints,24
elaenia_aoi,exceptions,5
elaenia_aoi,hold_slack_ns,0.104
elaenia_aoi,max_delays_ns,9.0909
elaenia_aoi,period_ns,9.0909
elaenia_aoi,power_mw,20.0709
elaenia_aoi,setup_slack_ns,0.27049
elaenia_aoi,synth_cells,45671
elaenia_aoi,timed_endpoints,37858
elaenia_aoi,wire_length_um,2.99122e+06
elaenia_aoi_eco,bench_tile_cycles,160
elaenia_aoi_eco,cell_area_um2,858273
elaenia_aoi_eco,core_area_um2,3.77483e+06
elaenia_aoi_eco,die_area_um2,3.86208e+06
elaenia_aoi_eco,die_aspect,1.60012
elaenia_aoi_eco,disturbed_share,0.00923389
elaenia_aoi_eco,excepted_endpoints,16
elaenia_aoi_eco,exceptions,5
elaenia_aoi_eco,hold_slack_ns,0.083655
elaenia_aoi_eco,max_delays_ns,8.6957
elaenia_aoi_eco,period_ns,8.6957
elaenia_aoi_eco,power_mw,20.3604
elaenia_aoi_eco,setup_slack_ns,-0.727894
elaenia_aoi_eco,synth_cells,45611
elaenia_aoi_eco,timed_endpoints,37550
elaenia_aoi_eco,wire_length_um,2.9653e+06
elaenia_aoi_eco_r11,bench_tile_cycles,160
elaenia_aoi_eco_r11,cell_area_um2,903533
elaenia_aoi_eco_r11,core_area_um2,3.77483e+06
elaenia_aoi_eco_r11,die_area_um2,3.86208e+06
elaenia_aoi_eco_r11,die_aspect,1.60012
elaenia_aoi_eco_r11,disturbed_share,0.0126949
elaenia_aoi_eco_r11,excepted_endpoints,8
elaenia_aoi_eco_r11,exceptions,5
elaenia_aoi_eco_r11,hold_slack_ns,0.067462
elaenia_aoi_eco_r11,max_delays_ns,8.6957
elaenia_aoi_eco_r11,patch_share,0.00137796
elaenia_aoi_eco_r11,period_ns,8.6957
elaenia_aoi_eco_r11,power_mw,40.9406
elaenia_aoi_eco_r11,setup_slack_ns,0.033709
elaenia_aoi_eco_r11,synth_cells,92051
elaenia_aoi_eco_r11,timed_endpoints,37124
elaenia_aoi_eco_r11,wire_length_um,3.02597e+06
elaenia_aoi_eco_r12,bench_tile_cycles,160
elaenia_aoi_eco_r12,cell_area_um2,910680
elaenia_aoi_eco_r12,core_area_um2,3.77483e+06
elaenia_aoi_eco_r12,die_area_um2,3.86208e+06
elaenia_aoi_eco_r12,die_aspect,1.60012
elaenia_aoi_eco_r12,disturbed_share,0.0239344
elaenia_aoi_eco_r12,excepted_endpoints,8
elaenia_aoi_eco_r12,exceptions,5
elaenia_aoi_eco_r12,hold_slack_ns,0.077409
elaenia_aoi_eco_r12,max_delays_ns,8.6957
elaenia_aoi_eco_r12,metal_change,0
elaenia_aoi_eco_r12,period_ns,8.6957
elaenia_aoi_eco_r12,power_mw,40.9664
elaenia_aoi_eco_r12,setup_slack_ns,0.054743
elaenia_aoi_eco_r12,synth_cells,92183
elaenia_aoi_eco_r12,timed_endpoints,37130
elaenia_aoi_eco_r12,wire_length_um,3.03501e+06
elaenia_aoi_r11,bench_tile_cycles,160
elaenia_aoi_r11,cell_area_um2,897714
elaenia_aoi_r11,core_area_um2,3.77483e+06
elaenia_aoi_r11,die_area_um2,3.86208e+06
elaenia_aoi_r11,die_aspect,1.60012
elaenia_aoi_r11,excepted_endpoints,8
elaenia_aoi_r11,exceptions,5
elaenia_aoi_r11,hold_slack_ns,0.067479
elaenia_aoi_r11,max_delays_ns,9.0909
elaenia_aoi_r11,patch_share,0.00142073
elaenia_aoi_r11,period_ns,9.0909
elaenia_aoi_r11,power_mw,39.1513
elaenia_aoi_r11,setup_slack_ns,0.241519
elaenia_aoi_r11,synth_cells,92051
elaenia_aoi_r11,timed_endpoints,37124
elaenia_aoi_r11,wire_length_um,3.01956e+06
elaenia_aoi_r12,bench_tile_cycles,160
elaenia_aoi_r12,cell_area_um2,904863
elaenia_aoi_r12,core_area_um2,3.77483e+06
elaenia_aoi_r12,die_area_um2,3.86208e+06
elaenia_aoi_r12,die_aspect,1.60012
elaenia_aoi_r12,excepted_endpoints,8
elaenia_aoi_r12,exceptions,5
elaenia_aoi_r12,hold_slack_ns,0.077048
elaenia_aoi_r12,max_delays_ns,9.0909
elaenia_aoi_r12,metal_change,0
elaenia_aoi_r12,period_ns,9.0909
elaenia_aoi_r12,power_mw,39.1726
elaenia_aoi_r12,setup_slack_ns,0.244836
elaenia_aoi_r12,synth_cells,92183
elaenia_aoi_r12,timed_endpoints,37130
elaenia_aoi_r12,wire_length_um,3.02859e+06
