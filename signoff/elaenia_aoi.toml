# Elaenia-AOI sign-off configuration: one flat block at 110 MHz
include = ["signoff/elaenia_aoi.limits.toml", "signoff/elaenia_aoi.power.toml"]
design = "design.json"
patience = 6

[files]
synth = "build/flow/results/ihp-sg13g2/elaenia_aoi/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/elaenia_aoi/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/elaenia_aoi/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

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

# reset inputs
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-stage synchronizer on clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "test_mode takes the reset synchronizers out of the path, and the resets are held during shift"

# scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, on the RTL's own scan ports"

[power]
workload = "test=workload"
