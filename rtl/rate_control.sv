// Cost evaluator and rate loop on the gated coding clock.
module rate_control #(
  parameter int LEVELS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pipe_enable,
  input  logic [9:0]   cfg_slice_width,
  input  logic [15:0]  cfg_bits,
  input  logic [23:0]  cfg_weights,
  input  logic [6:0]   cfg_share,
  input  logic [8:0]   cfg_extra,
  input  logic         step_valid,
  input  logic [191:0] step_coef,
  input  logic [2:0]   step_band,
  input  logic         step_first,
  input  logic         step_last,
  output logic         code_valid,
  output logic [3:0]   code_level,
  output logic         code_changed,
  output logic [11:0]  code_trunc,
  output logic [11:0]  code_planes,
  output logic [179:0] code_mag,
  output logic [11:0]  code_sign,
  output logic [6:0]   code_cost,
  output logic [6:0]   code_pad
);

  // CLOCK GATE
  logic coding_clk;

  clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (coding_clk)
  );

  // The loop reloads its slice state on step_first, so step_last is not needed here.
  logic step_last_unused;

  assign step_last_unused = step_last;

  // COST EVALUATOR
  logic                next_first;
  logic                cost_valid;
  logic [LEVELS*8-1:0] cost_repeat;
  logic [LEVELS*8-1:0] cost_change;
  logic [LEVELS-1:0]   fits_repeat;
  logic [LEVELS-1:0]   fits_change;
  logic [2:0]          cost_weight;
  logic [11:0]         cost_length;
  logic [179:0]        cost_mag;
  logic [11:0]         cost_sign;

  cost_evaluator #(
    .LEVELS (LEVELS)
  ) u_evaluator (
    .clk         (coding_clk),
    .rst_n       (rst_n),
    .cfg_weights (cfg_weights),
    .step_valid  (step_valid),
    .step_coef   (step_coef),
    .step_band   (step_band),
    .step_first  (step_first),
    .next_first  (next_first),
    .cost_valid  (cost_valid),
    .cost_repeat (cost_repeat),
    .cost_change (cost_change),
    .fits_repeat (fits_repeat),
    .fits_change (fits_change),
    .cost_weight (cost_weight),
    .cost_length (cost_length),
    .cost_mag    (cost_mag),
    .cost_sign   (cost_sign)
  );

  // RATE LOOP
  rate_loop #(
    .LEVELS (LEVELS)
  ) u_loop (
    .clk             (coding_clk),
    .rst_n           (rst_n),
    .cfg_slice_width (cfg_slice_width),
    .cfg_bits        (cfg_bits),
    .cfg_share       (cfg_share),
    .cfg_extra       (cfg_extra),
    .next_first      (next_first),
    .cost_valid      (cost_valid),
    .cost_repeat     (cost_repeat),
    .cost_change     (cost_change),
    .fits_repeat     (fits_repeat),
    .fits_change     (fits_change),
    .cost_weight     (cost_weight),
    .cost_length     (cost_length),
    .cost_mag        (cost_mag),
    .cost_sign       (cost_sign),
    .code_valid      (code_valid),
    .code_level      (code_level),
    .code_changed    (code_changed),
    .code_trunc      (code_trunc),
    .code_planes     (code_planes),
    .code_mag        (code_mag),
    .code_sign       (code_sign),
    .code_cost       (code_cost),
    .code_pad        (code_pad)
  );

endmodule
