# Elaenia-AOI sign-off configuration: the metal-only rehearsal on a scratch copy of the 115 MHz database
include = ["signoff/elaenia_aoi.limits.toml", "signoff/elaenia_aoi.power.toml"]
design = "design.json"
patience = 6

# The rehearsal's variant and the routed database that it copied, which -D can point elsewhere
[vars]
variant = "rehearsal_eco115"
start = "eco115_r2"
results = "build/flow/results/ihp-sg13g2/elaenia_aoi"

[files]
synth = "build/flow/results/ihp-sg13g2/elaenia_aoi/base/1_2_yosys.v"
odb = "$results/$variant/6_final.odb"
gds = "$results/$variant/6_final.gds"

# The rehearsal changes the logic on purpose (ID reads a minor revision of 3), so only slack, frozen and antenna
# are run on it. Every cell, fill included, keeps its master and place.
[frozen]
start = "$results/$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
except = ["spare_c02_flop"]
reason = "the spare flop nearest read data bit 12 is joined to a leaf of the ungated clk tree, the core reset and a scan chain"

# modes
[[mode]]
name = "func"
sdc = ["eco/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# macros from the kit
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, on the RTL's own scan ports"

# 115 MHz target
[[goal]]
figure = "period_ns"
max = 8.6957
