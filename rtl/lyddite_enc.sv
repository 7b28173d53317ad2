// Fixed-rate wavelet video encoder for the display-link serializer.
module lyddite_enc #(
  parameter int LEVELS = 9            // nearest the planned 31,000 cells
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        vid_de,
  input  logic        vid_hs,
  input  logic        vid_vs,
  input  logic [59:0] vid_data,
  output logic        status_frame_active,
  output logic        status_overflow,
  output logic        status_cfg_error,
  input  logic        link_clk,
  input  logic        link_rst_n,
  output logic [31:0] link_data,
  output logic        link_valid,
  input  logic        link_ready,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic link_side_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_link_reset (
    .clk       (link_clk),
    .rst_pin_n (link_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (link_side_rst_n)
  );

  // VIDEO INPUT, COLOR, LINE BUFFER, VERTICAL HAAR
  logic        haar_valid;
  logic [71:0] haar_low;
  logic [71:0] haar_high;
  logic        haar_first;
  logic        haar_last;
  logic        pipe_enable;
  logic        frame_start;
  logic        frame_end;
  logic [11:0] cfg_line_width;
  logic [9:0]  cfg_slice_width;
  logic [15:0] cfg_bits;
  logic [23:0] cfg_weights;
  logic [6:0]  cfg_share;
  logic [8:0]  cfg_extra;

  video_front u_front (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .vid_de              (vid_de),
    .vid_hs              (vid_hs),
    .vid_vs              (vid_vs),
    .vid_data            (vid_data),
    .haar_valid          (haar_valid),
    .haar_low            (haar_low),
    .haar_high           (haar_high),
    .haar_first          (haar_first),
    .haar_last           (haar_last),
    .pipe_enable         (pipe_enable),
    .frame_start         (frame_start),
    .frame_end           (frame_end),
    .cfg_line_width      (cfg_line_width),
    .cfg_slice_width     (cfg_slice_width),
    .cfg_bits            (cfg_bits),
    .cfg_weights         (cfg_weights),
    .cfg_share           (cfg_share),
    .cfg_extra           (cfg_extra),
    .status_cfg_error    (status_cfg_error),
    .status_frame_active (status_frame_active)
  );

  // HORIZONTAL TRANSFORM AND STEP FORMER
  logic         step_valid;
  logic [191:0] step_coef;
  logic [2:0]   step_band;
  logic         step_first;
  logic         step_last;

  wavelet_steps u_wavelet (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .pipe_enable     (pipe_enable),
    .cfg_slice_width (cfg_slice_width),
    .haar_valid      (haar_valid),
    .haar_low        (haar_low),
    .haar_high       (haar_high),
    .haar_first      (haar_first),
    .haar_last       (haar_last),
    .step_valid      (step_valid),
    .step_coef       (step_coef),
    .step_band       (step_band),
    .step_first      (step_first),
    .step_last       (step_last)
  );

  // COST EVALUATOR AND RATE LOOP
  logic         code_valid;
  logic [3:0]   code_level;
  logic         code_changed;
  logic [11:0]  code_trunc;
  logic [11:0]  code_planes;
  logic [179:0] code_mag;
  logic [11:0]  code_sign;
  logic [6:0]   code_cost;
  logic [6:0]   code_pad;

  rate_control #(
    .LEVELS (LEVELS)
  ) u_rate (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .pipe_enable     (pipe_enable),
    .cfg_slice_width (cfg_slice_width),
    .cfg_bits        (cfg_bits),
    .cfg_weights     (cfg_weights),
    .cfg_share       (cfg_share),
    .cfg_extra       (cfg_extra),
    .step_valid      (step_valid),
    .step_coef       (step_coef),
    .step_band       (step_band),
    .step_first      (step_first),
    .step_last       (step_last),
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

  // PACKER
  logic         buffer_write;
  logic [127:0] buffer_data;
  logic         buffer_full;
  logic         buffer_stop;

  packer u_packer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .frame_end       (frame_end),
    .cfg_line_width  (cfg_line_width),
    .cfg_slice_width (cfg_slice_width),
    .cfg_bits        (cfg_bits),
    .cfg_weights     (cfg_weights),
    .code_valid      (code_valid),
    .code_level      (code_level),
    .code_changed    (code_changed),
    .code_trunc      (code_trunc),
    .code_planes     (code_planes),
    .code_mag        (code_mag),
    .code_sign       (code_sign),
    .code_cost       (code_cost),
    .code_pad        (code_pad),
    .buffer_full     (buffer_full),
    .buffer_stop     (buffer_stop),
    .buffer_write    (buffer_write),
    .buffer_data     (buffer_data),
    .status_overflow (status_overflow)
  );

  // RATE BUFFER AND LINK READER
  rate_buffer u_buffer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .link_clk     (link_clk),
    .link_rst_n   (link_side_rst_n),
    .write        (buffer_write),
    .write_data   (buffer_data),
    .full         (buffer_full),
    .stop         (buffer_stop),
    .link_data    (link_data),
    .link_valid   (link_valid),
    .link_ready   (link_ready)
  );

  // SCAN
  // chains are stitched after placement, so the outputs stay low in the RTL
  assign scan_out = 8'h00;

endmodule
