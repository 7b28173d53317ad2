// Clock gate with a test enable, mapped onto the kit's gating cell.
module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // the clock runs during reset so that every gated flop sees its reset applied on a clock edge too
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable | ~rst_n),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
