# Elaenia-AOI sign-off configuration: the 115 MHz revision, timing ECO rounds on the closure database
include = ["signoff/elaenia_aoi.limits.toml", "signoff/elaenia_aoi.power.toml"]
design = "design.json"
patience = 6

# The round's variant, which -D round=NAME replaces for a later round
[vars]
round = "eco115_r2"
results = "build/flow/results/ihp-sg13g2/elaenia_aoi"

[files]
synth = "build/flow/results/ihp-sg13g2/elaenia_aoi/base/1_2_yosys.v"
odb = "$results/$round/6_final.odb"
gds = "$results/$round/6_final.gds"

# The start is the base's final database, so the change budget and the frozen parts count over all rounds.
[frozen]
start = "build/flow/results/ihp-sg13g2/elaenia_aoi/closure/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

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

# Release 2.0 draws at least 15% less than release 1.2's 40.97 mW at 115 MHz on the workload.
[[goal]]
figure = "power_mw"
max = 34.82

# mask runs of revision 1.1 and the runs of the output held flag of revision 1.2, beside the twelve runs of the bench
[[extra_bench]]
top = "elaenia_aoi_tb"
files = ["tb/elaenia_aoi_tb.sv"]
inc = ["tb"]
plusargs = [
  "+test=mask_classes +seed=21", "+test=mask_change +seed=22", "+test=mask_overflow +seed=23",
  "+test=mask_held +seed=24", "+test=mask_restarts", "+test=held_set", "+test=held_clear", "+test=held_drained",
  "+test=held_resets", "+test=held_none", "+test=cut_frames",
]

# Hand-made mutants of the mask logic of revision 1.1 and of the output held flag of revision 1.2. Those of the
# masks cost some 6 minutes a configuration and run at a release only. The flag's mutants that only the held runs of
# the extra bench see run them by command.
[[fault]]
name = "csr_mask_write_swap"
patch = "tests/faults/csr_mask_write_swap.patch"
fails = "bench:run/test=registers,seed=9"
release = true

[[fault]]
name = "csr_mask_lane"
patch = "tests/faults/csr_mask_lane.patch"
fails = "bench:run/test=registers,seed=9"
release = true

[[fault]]
name = "csr_mask_clear"
patch = "tests/faults/csr_mask_clear.patch"
fails = "bench:run/test=registers,seed=9"
release = true

[[fault]]
name = "csr_control_read_swap"
patch = "tests/faults/csr_control_read_swap.patch"
fails = "bench:run/test=registers,seed=9"
release = true

[[fault]]
name = "csr_mask_core_reset"
patch = "tests/faults/csr_mask_core_reset.patch"
command = "make --no-print-directory -f tests/faults/runs.mk mask-runs MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco.toml"
says = "CONTROL after a core reset"
release = true

[[fault]]
name = "pix_rx_mask_frame"
patch = "tests/faults/pix_rx_mask_frame.patch"
command = "make --no-print-directory -f tests/faults/runs.mk mask-runs MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco.toml"
says = "unexpected record blob"
release = true

[[fault]]
name = "csr_mask_config_swap"
patch = "tests/faults/csr_mask_config_swap.patch"
command = "make --no-print-directory -f tests/faults/runs.mk mask-runs MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco.toml"
says = "unexpected record blob"
release = true

[[fault]]
name = "def_tx_mask_lookup"
patch = "tests/faults/def_tx_mask_lookup.patch"
command = "make --no-print-directory -f tests/faults/runs.mk mask-runs MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco.toml"
says = "unexpected record blob"
release = true

[[fault]]
name = "def_tx_mask_class"
patch = "tests/faults/def_tx_mask_class.patch"
command = "make --no-print-directory -f tests/faults/runs.mk mask-runs MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco.toml"
says = "unexpected record blob"
release = true

[[fault]]
name = "def_tx_mask_ungated"
patch = "tests/faults/def_tx_mask_ungated.patch"
command = "make --no-print-directory -f tests/faults/runs.mk mask-runs MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco.toml"
says = "unexpected record blob"
release = true

[[fault]]
name = "def_tx_mask_overflow"
patch = "tests/faults/def_tx_mask_overflow.patch"
command = "make --no-print-directory -f tests/faults/runs.mk mask-runs MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco.toml"
says = "does not fit its bands"
release = true

[[fault]]
name = "def_tx_mask_drop"
patch = "tests/faults/def_tx_mask_drop.patch"
command = "make --no-print-directory -f tests/faults/runs.mk mask-runs MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco.toml"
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
command = "make --no-print-directory -f tests/faults/runs.mk mask-runs MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco.toml MASK_RUNS='held_set held_clear held_drained held_resets held_none'"
says = "the model gives 0"

[[fault]]
patch = "tests/faults/held_read_early.patch"
command = "make --no-print-directory -f tests/faults/runs.mk mask-runs MASK_RUNS_CONFIG=signoff/elaenia_aoi_eco.toml MASK_RUNS='held_set held_clear held_drained held_resets held_none'"
says = "the model gives 0"

# 115 MHz targets
[[goal]]
figure = "period_ns"
max = 8.6957

# Cells resized, added, moved or removed in all rounds, as a share of the base's placed cells
[[goal]]
figure = "disturbed_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.04

# One-line faults that only the cases ending_blobs (slots of blobs that a row does not continue, in the run dense_runs)
# and band_centers (a band's first tile beyond the search range from (0, 0), in the run odd_even) show at the ports
[[fault]]
patch = "tests/faults/labeler_row_slots_kept.patch"
fails = "bench:run/test=dense_runs"

[[fault]]
patch = "tests/faults/tile_seq_band_center_unloaded.patch"
fails = "bench:run/test=odd_even,seed=4"
