# Elaenia-AOI sign-off configuration: revision 1.1 (class masks) on the 115 MHz layout, by functional ECO on
# the last round of its timing ECO
include = ["signoff/elaenia_aoi.limits.toml", "signoff/elaenia_aoi.power.toml"]
design = "eco/masks/design.json"
patience = 6

# The revision's variant, which -D variant=NAME replaces for the patch before its repair round
[vars]
variant = "r11_eco115"
results = "build/flow/results/ihp-sg13g2/elaenia_aoi"

[files]
synth = "$results/r11_synth/1_2_yosys.v"
odb = "$results/$variant/6_final.odb"
gds = "$results/$variant/6_final.gds"

# The logic changes by design, so it is proved against the 1.1 RTL and netlist instead.
[frozen]
start = "$results/eco115_r2/6_final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_csr.mask_extra$_DFFE_PN0P_", "u_csr.mask_missing$_DFFE_PN0P_", "u_pix_rx.frame_masks*"]
reason = "the 18 registers of 1.1 hang on existing clock leaves that had room for them"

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

# the functional patch alone, as a share of the start database's placed cells
[[goal]]
figure = "patch_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.005

# 115 MHz targets
[[goal]]
figure = "period_ns"
max = 8.6957

# The timing ECO and the patch together, as a share of the base's closure database. The timing ECO's own
# counts are those of its sign-off in release 1.0 (300 added, 222 resized, 123 moved, none removed), so a
# cell that both touched counts twice.
[[goal]]
figure = "disturbed_share"
value = "(645 + cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed - 300)"
max = 0.04

# hand-made mutants of the 1.1 logic, planted in build/r11 of a copy
# The registers run reads CONTROL back and catches the register mutants. The mask table and its use show only in
# the mask runs, which the bench check leaves out, so those entries run them by command. Two mutants of the table
# change no port and have no entry (Top-level testbench, Mask runs).
[[fault]]
patch = "tests/faults/csr_mask_write_swap.patch"
fails = "bench:run/test=registers,seed=9"

[[fault]]
patch = "tests/faults/csr_mask_lane.patch"
fails = "bench:run/test=registers,seed=9"

[[fault]]
patch = "tests/faults/csr_mask_clear.patch"
fails = "bench:run/test=registers,seed=9"

[[fault]]
patch = "tests/faults/csr_control_read_swap.patch"
fails = "bench:run/test=registers,seed=9"

[[fault]]
patch = "tests/faults/csr_mask_core_reset.patch"
command = "make --no-print-directory -f eco/masks/faults.mk mask-runs MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco_r11.toml"
says = "CONTROL after a core reset"

[[fault]]
patch = "tests/faults/pix_rx_mask_index.patch"
command = "make --no-print-directory -f eco/masks/faults.mk mask-runs MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco_r11.toml"
says = "unexpected record blob"

[[fault]]
patch = "tests/faults/pix_rx_mask_swap.patch"
command = "make --no-print-directory -f eco/masks/faults.mk mask-runs MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco_r11.toml"
says = "unexpected record blob"

[[fault]]
patch = "tests/faults/pix_rx_mask_depth.patch"
command = "make --no-print-directory -f eco/masks/faults.mk mask-runs MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco_r11.toml"
says = "unexpected record blob"

[[fault]]
patch = "tests/faults/def_tx_mask_lookup.patch"
command = "make --no-print-directory -f eco/masks/faults.mk mask-runs MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco_r11.toml"
says = "unexpected record blob"

[[fault]]
patch = "tests/faults/def_tx_mask_class.patch"
command = "make --no-print-directory -f eco/masks/faults.mk mask-runs MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco_r11.toml"
says = "unexpected record blob"

[[fault]]
patch = "tests/faults/def_tx_mask_ungated.patch"
command = "make --no-print-directory -f eco/masks/faults.mk mask-runs MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco_r11.toml"
says = "unexpected record blob"

[[fault]]
patch = "tests/faults/def_tx_mask_overflow.patch"
command = "make --no-print-directory -f eco/masks/faults.mk mask-runs MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco_r11.toml"
says = "does not fit its bands"

[[fault]]
patch = "tests/faults/def_tx_mask_drop.patch"
command = "make --no-print-directory -f eco/masks/faults.mk mask-runs MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco_r11.toml"
says = "does not fit its bands"
