# Elaenia-AOI sign-off configuration: the spare-cell fabric in the 115 MHz layout of revision 1.1, the base
# layers of release 1.2
include = ["signoff/elaenia_aoi.limits.toml", "signoff/elaenia_aoi.power.toml"]
design = "eco/masks/design.json"
patience = 6

# The database's variant, which -D variant=NAME replaces for the insertion before its repair round
[vars]
variant = "spares_eco115"
results = "build/flow/results/ihp-sg13g2/elaenia_aoi"

[files]
synth = "$results/r11_synth/1_2_yosys.v"
odb = "$results/$variant/6_final.odb"
gds = "$results/$variant/6_final.gds"

# The function is that of 1.1, and the repair round may size and add buffers.
[frozen]
start = "$results/r11_eco115/6_final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_c*"]
reason = "the spare flops are new registers whose clock pins are tied low, on no clock tree"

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

# inputs that no register reads
[[allow]]
what = "unread_input"
names = [
  "s_csr_araddr[0]", "s_csr_araddr[1]", "s_csr_awaddr[0]", "s_csr_awaddr[1]", "s_csr_wdata[11]",
  "s_csr_wdata[12]", "s_csr_wdata[13]", "s_csr_wdata[14]", "s_csr_wdata[15]", "s_csr_wdata[16]",
  "s_csr_wdata[17]", "s_csr_wdata[18]", "s_csr_wdata[19]", "s_csr_wdata[20]", "s_csr_wdata[21]",
  "s_csr_wdata[22]", "s_csr_wdata[23]", "s_csr_wdata[24]", "s_csr_wdata[25]", "s_csr_wdata[26]",
  "s_csr_wdata[27]", "s_csr_wdata[28]", "s_csr_wdata[29]", "s_csr_wdata[30]", "s_csr_wdata[31]",
  "s_csr_wstrb[2]", "s_csr_wstrb[3]",
]
reason = "the registers sit at word addresses, so address bits 1:0 are ignored, and no register field reaches bit 11 or above, so those data bits and their byte strobes are never stored (interface, Registers)"

# scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, on the RTL's own scan ports"

[power]
workload = "test=workload +period_ns=8.6957"

# mask runs, beside the twelve runs of the bench
[[extra_bench]]
top = "elaenia_aoi_tb"
files = ["build/r11/tb/elaenia_aoi_tb.sv"]
inc = ["build/r11/tb"]
plusargs = [
  "+test=mask_classes +seed=21", "+test=mask_change +seed=22", "+test=mask_overflow +seed=23",
  "+test=mask_held +seed=24",
]

# The fabric: 32 clusters of 20 cells. The frozen check counts no antenna diode as a cell, so its 576 are the
# clusters' cells but their 64 diodes, and the repair round adds to them.
[[goal]]
figure = "spare_cells"
value = "cells_added"
min = 576

# The insertion and its repair round, as a share of the start database's placed cells
[[goal]]
figure = "spares_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.015

# 115 MHz targets
[[goal]]
figure = "period_ns"
max = 8.6957

# Every change since the base's closure database, as a share of its 57,031 placed cells: the timing ECO of release 1.0
# (300 added, 222 resized, 123 moved), the 1.1 patch and repair (78 added, 1 resized), the 65 antenna diodes of the
# insertion (64 spares and one on a rerouted clock net), which the frozen check does not count as cells, and this
# database's own counts.
[[goal]]
figure = "disturbed_share"
value = "(645 + 79 + 65 + cells_added + cells_removed + cells_resized + cells_moved) / 57031"
max = 0.04
