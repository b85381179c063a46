# Elaenia-AOI sign-off configuration: revision 1.2 (output held flag) in metal on the spares database of the
# 115 MHz layout
include = ["signoff/elaenia_aoi.limits.toml", "signoff/elaenia_aoi.power.toml"]
design = "eco/held/design.json"
patience = 6

# The revision's variant
[vars]
variant = "r12_eco115"
results = "build/flow/results/ihp-sg13g2/elaenia_aoi"

[files]
synth = "$results/r12_synth/1_2_yosys.v"
odb = "$results/$variant/6_final.odb"
gds = "$results/$variant/6_final.gds"

# The logic changes by design, so it is proved against the 1.2 RTL and netlist instead. The change is made in metal
# alone, so every cell, fill included, keeps its master and place.
[frozen]
start = "$results/spares_eco115/6_final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "base_layers"]
except = ["spare_c01_flop"]
reason = "the spare flop that holds OUTPUT_HELD now hangs on a leaf of the ungated clk tree, beside csr's counters"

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

# mask runs of 1.1 and the runs of the output held flag, beside the twelve runs of the bench
[[extra_bench]]
top = "elaenia_aoi_tb"
files = ["build/r12/tb/elaenia_aoi_tb.sv"]
inc = ["build/r12/tb"]
plusargs = [
  "+test=mask_classes +seed=21", "+test=mask_change +seed=22", "+test=mask_overflow +seed=23",
  "+test=mask_held +seed=24", "+test=held_set", "+test=held_clear", "+test=held_drained", "+test=held_resets",
  "+test=held_none",
]

# the metal change alone: no cell added, removed, resized or moved
[[goal]]
figure = "metal_change"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

# 115 MHz targets
[[goal]]
figure = "period_ns"
max = 8.6957

# Every change since the base's closure database, as a share of its 57,031 placed cells: the timing ECO of release 1.0
# (300 added, 222 resized, 123 moved), the 1.1 patch and repair (78 added, 1 resized), the spares database's 641
# added cells (640 spares and one antenna diode, no repair in this revision) and the metal change's own counts.
[[goal]]
figure = "disturbed_share"
value = "(645 + 79 + 641 + cells_added + cells_removed + cells_resized + cells_moved) / 57031"
max = 0.04

# Hand-made mutants of the 1.1 logic, as in the 1.1 configurations but planted in build/r12, and those of the 1.2
# flag. The 1.1 ones cost some 6 minutes a configuration and run at a release only. The flag's mutants that only
# the held runs of the extra bench see run them by command. Two mutants of the mask table change no port and have
# no entry (Top-level testbench, Mask runs).
[[fault]]
name = "csr_mask_write_swap"
build = "sed 's#build/r11/#build/r12/#g' tests/faults/csr_mask_write_swap.patch | patch -s -p1"
fails = "bench:run/test=registers,seed=9"
release = true

[[fault]]
name = "csr_mask_lane"
build = "sed 's#build/r11/#build/r12/#g' tests/faults/csr_mask_lane.patch | patch -s -p1"
fails = "bench:run/test=registers,seed=9"
release = true

[[fault]]
name = "csr_mask_clear"
build = "sed 's#build/r11/#build/r12/#g' tests/faults/csr_mask_clear.patch | patch -s -p1"
fails = "bench:run/test=registers,seed=9"
release = true

[[fault]]
name = "csr_control_read_swap"
build = "sed 's#build/r11/#build/r12/#g' tests/faults/csr_control_read_swap.patch | patch -s -p1"
fails = "bench:run/test=registers,seed=9"
release = true

[[fault]]
name = "csr_mask_core_reset"
build = "sed 's#build/r11/#build/r12/#g' tests/faults/csr_mask_core_reset.patch | patch -s -p1"
command = "make --no-print-directory -f eco/masks/faults.mk mask-runs MASK_RUNS_SOURCE=build/r12 MASK_RUNS_DESIGN=eco/held/design.json MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco_r12.toml"
says = "CONTROL after a core reset"
release = true

[[fault]]
name = "pix_rx_mask_index"
build = "sed 's#build/r11/#build/r12/#g' tests/faults/pix_rx_mask_index.patch | patch -s -p1"
command = "make --no-print-directory -f eco/masks/faults.mk mask-runs MASK_RUNS_SOURCE=build/r12 MASK_RUNS_DESIGN=eco/held/design.json MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco_r12.toml"
says = "unexpected record blob"
release = true

[[fault]]
name = "pix_rx_mask_swap"
build = "sed 's#build/r11/#build/r12/#g' tests/faults/pix_rx_mask_swap.patch | patch -s -p1"
command = "make --no-print-directory -f eco/masks/faults.mk mask-runs MASK_RUNS_SOURCE=build/r12 MASK_RUNS_DESIGN=eco/held/design.json MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco_r12.toml"
says = "unexpected record blob"
release = true

[[fault]]
name = "pix_rx_mask_depth"
build = "sed 's#build/r11/#build/r12/#g' tests/faults/pix_rx_mask_depth.patch | patch -s -p1"
command = "make --no-print-directory -f eco/masks/faults.mk mask-runs MASK_RUNS_SOURCE=build/r12 MASK_RUNS_DESIGN=eco/held/design.json MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco_r12.toml"
says = "unexpected record blob"
release = true

[[fault]]
name = "def_tx_mask_lookup"
build = "sed 's#build/r11/#build/r12/#g' tests/faults/def_tx_mask_lookup.patch | patch -s -p1"
command = "make --no-print-directory -f eco/masks/faults.mk mask-runs MASK_RUNS_SOURCE=build/r12 MASK_RUNS_DESIGN=eco/held/design.json MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco_r12.toml"
says = "unexpected record blob"
release = true

[[fault]]
name = "def_tx_mask_class"
build = "sed 's#build/r11/#build/r12/#g' tests/faults/def_tx_mask_class.patch | patch -s -p1"
command = "make --no-print-directory -f eco/masks/faults.mk mask-runs MASK_RUNS_SOURCE=build/r12 MASK_RUNS_DESIGN=eco/held/design.json MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco_r12.toml"
says = "unexpected record blob"
release = true

[[fault]]
name = "def_tx_mask_ungated"
build = "sed 's#build/r11/#build/r12/#g' tests/faults/def_tx_mask_ungated.patch | patch -s -p1"
command = "make --no-print-directory -f eco/masks/faults.mk mask-runs MASK_RUNS_SOURCE=build/r12 MASK_RUNS_DESIGN=eco/held/design.json MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco_r12.toml"
says = "unexpected record blob"
release = true

[[fault]]
name = "def_tx_mask_overflow"
build = "sed 's#build/r11/#build/r12/#g' tests/faults/def_tx_mask_overflow.patch | patch -s -p1"
command = "make --no-print-directory -f eco/masks/faults.mk mask-runs MASK_RUNS_SOURCE=build/r12 MASK_RUNS_DESIGN=eco/held/design.json MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco_r12.toml"
says = "does not fit its bands"
release = true

[[fault]]
name = "def_tx_mask_drop"
build = "sed 's#build/r11/#build/r12/#g' tests/faults/def_tx_mask_drop.patch | patch -s -p1"
command = "make --no-print-directory -f eco/masks/faults.mk mask-runs MASK_RUNS_SOURCE=build/r12 MASK_RUNS_DESIGN=eco/held/design.json MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco_r12.toml"
says = "does not fit its bands"
release = true

[[fault]]
patch = "tests/faults/held_not_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/held_on_valid.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/held_on_ready_low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/held_read_bit3.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/held_no_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/held_control_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/held_id_minor.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/held_gated_clock.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/held_clear_loses.patch"
command = "make --no-print-directory -f eco/masks/faults.mk mask-runs MASK_RUNS_SOURCE=build/r12 MASK_RUNS_DESIGN=eco/held/design.json MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco_r12.toml MASK_RUNS='held_set held_clear held_drained held_resets held_none'"
says = "the model gives 0"

[[fault]]
patch = "tests/faults/held_read_early.patch"
command = "make --no-print-directory -f eco/masks/faults.mk mask-runs MASK_RUNS_SOURCE=build/r12 MASK_RUNS_DESIGN=eco/held/design.json MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco_r12.toml MASK_RUNS='held_set held_clear held_drained held_resets held_none'"
says = "the model gives 0"
