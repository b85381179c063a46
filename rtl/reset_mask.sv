// Value that reads as its reset value while a synchronized reset is asserted
// Kit cells, one a bit, so that the reset arcs check can find the reset input of each and hold it asserted.
module reset_mask #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             reset_n,
  input  logic [WIDTH-1:0] value_in,
  output logic [WIDTH-1:0] value_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    if (RESET_VALUE[i]) begin : g_one
      sg13g2_mux2_1 u_reset_mask_cell (
        .A0(1'b1),
        .A1(value_in[i]),
        .S (reset_n),
        .X (value_out[i])
      );
    end else begin : g_zero
      sg13g2_and2_1 u_reset_mask_cell (
        .A(reset_n),
        .B(value_in[i]),
        .X(value_out[i])
      );
    end
  end

endmodule
