// Horizontal transform and step former on the gated pipeline clock.
module wavelet_steps (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pipe_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   cfg_slice_width,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         haar_valid,
  input  logic [71:0]  haar_low,
  input  logic [71:0]  haar_high,
  input  logic         haar_first,
  input  logic         haar_last,
  output logic         step_valid,
  output logic [191:0] step_coef,
  output logic [2:0]   step_band,
  output logic         step_first,
  output logic         step_last
);

  // The slice width is not needed here, because the first and last flags of the Haar pairs
  // mark every slice edge and slices always hold whole blocks.

  // CLOCK GATE
  logic pipe_clk;

  clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // TRANSFORM
  logic                  slot_valid;
  logic                  slot_first;
  logic                  slot_last;
  logic [3:0]            phase;
  logic [2:0][12:0]      detail1_low;
  logic [2:0][12:0]      detail1_high;
  logic [2:0][13:0]      detail2;
  logic [2:0][14:0]      smooth3;
  logic [2:0][4:0][14:0] coarse;

  horizontal_53 u_transform (
    .clk          (pipe_clk),
    .rst_n        (rst_n),
    .haar_valid   (haar_valid),
    .haar_low     (haar_low),
    .haar_high    (haar_high),
    .haar_first   (haar_first),
    .haar_last    (haar_last),
    .phase        (phase),
    .slot_valid   (slot_valid),
    .slot_first   (slot_first),
    .slot_last    (slot_last),
    .detail1_low  (detail1_low),
    .detail1_high (detail1_high),
    .detail2      (detail2),
    .smooth3      (smooth3),
    .coarse       (coarse)
  );

  // STEPS
  step_former u_former (
    .clk          (pipe_clk),
    .rst_n        (rst_n),
    .phase        (phase),
    .slot_valid   (slot_valid),
    .slot_first   (slot_first),
    .slot_last    (slot_last),
    .detail1_low  (detail1_low),
    .detail1_high (detail1_high),
    .detail2      (detail2),
    .smooth3      (smooth3),
    .coarse       (coarse),
    .step_valid   (step_valid),
    .step_coef    (step_coef),
    .step_band    (step_band),
    .step_first   (step_first),
    .step_last    (step_last)
  );

endmodule
