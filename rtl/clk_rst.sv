// Control clock divider and reset synchronizers.
// Both reset pins are sampled by two-stage synchronizers on clk, so each reset asserts and releases on a clk edge.
// The divider is a clock gate whose enable toggles every clk cycle once the control reset is released, and a third
// stage on clk_ctl releases csr one clk_ctl edge after the divider. With test_mode high the gate is open and the
// raw pins drive the resets.
module clk_rst (
  input  logic clk,
  input  logic rst_n,
  input  logic ctl_rst_n,
  input  logic test_mode,
  output logic clk_ctl,
  output logic ctl_phase,
  output logic core_reset_n,
  output logic control_reset_n,
  output logic csr_reset_n
);

  // reset synchronizers
  // The pin is the data input, so the assertion is aligned to clk as well as the release. A reset that reached the
  // registers straight from the pin could clear csr half-way through a clk edge that latches the configuration.
  logic core_reset_synced;
  logic control_reset_synced;

  sync_2ff u_core_reset_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .data_in (rst_n),
    .data_out(core_reset_synced)
  );

  sync_2ff u_control_reset_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .data_in (ctl_rst_n),
    .data_out(control_reset_synced)
  );

  assign core_reset_n = test_mode ? rst_n : core_reset_synced;
  assign control_reset_n = test_mode ? ctl_rst_n : control_reset_synced;

  // divider
  logic divider_enable;

  always_ff @(posedge clk or negedge control_reset_n) begin
    if (!control_reset_n) begin
      divider_enable <= 1'b0;
    end else begin
      divider_enable <= ~divider_enable;
    end
  end

  clock_gate u_divider_gate (
    .clk        (clk),
    .enable     (divider_enable),
    .test_enable(test_mode),
    .gated_clk  (clk_ctl)
  );

  assign ctl_phase = divider_enable | test_mode;

  // csr release on the first clk_ctl edge
  logic csr_release;

  always_ff @(posedge clk_ctl or negedge control_reset_n) begin
    if (!control_reset_n) begin
      csr_release <= 1'b0;
    end else begin
      csr_release <= 1'b1;
    end
  end

  assign csr_reset_n = test_mode ? ctl_rst_n : csr_release;

endmodule
