// Video input, configuration, color transform, line buffer and vertical Haar.
module video_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        vid_de,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        vid_hs,    // lines are delimited by DE alone
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        vid_vs,
  input  logic [59:0] vid_data,
  output logic        haar_valid,
  output logic [71:0] haar_low,
  output logic [71:0] haar_high,
  output logic        haar_first,
  output logic        haar_last,
  output logic        pipe_enable,
  output logic        frame_start,
  output logic        frame_end,
  output logic [11:0] cfg_line_width,
  output logic [9:0]  cfg_slice_width,
  output logic [15:0] cfg_bits,
  output logic [23:0] cfg_weights,
  output logic [6:0]  cfg_share,
  output logic [8:0]  cfg_extra,
  output logic        status_cfg_error,
  output logic        status_frame_active
);

  // INPUT STAGE
  logic [59:0] port_data;
  logic        packet_valid;
  logic        blanking;
  logic        frame_opening;
  logic        pixel_valid;
  logic        pixel_odd;
  logic        line_begin;
  logic        pair_valid;
  logic        pair_odd;
  logic        pair_first;
  logic        pair_last;

  video_input u_input (
    .clk                 (clk),
    .rst_n               (rst_n),
    .vid_de              (vid_de),
    .vid_vs              (vid_vs),
    .vid_data            (vid_data),
    .slice_pairs         (cfg_slice_width[9:1]),
    .port_data           (port_data),
    .packet_valid        (packet_valid),
    .blanking            (blanking),
    .frame_opening       (frame_opening),
    .pixel_valid         (pixel_valid),
    .pixel_odd           (pixel_odd),
    .line_begin          (line_begin),
    .pair_valid          (pair_valid),
    .pair_odd            (pair_odd),
    .pair_first          (pair_first),
    .pair_last           (pair_last),
    .frame_start         (frame_start),
    .frame_end           (frame_end),
    .pipe_enable         (pipe_enable),
    .status_frame_active (status_frame_active)
  );

  config_parser u_config (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .packet_valid     (packet_valid),
    .blanking         (blanking),
    .packet_data      (port_data),
    .frame_opening    (frame_opening),
    .cfg_line_width   (cfg_line_width),
    .cfg_slice_width  (cfg_slice_width),
    .cfg_bits         (cfg_bits),
    .cfg_weights      (cfg_weights),
    .cfg_share        (cfg_share),
    .cfg_extra        (cfg_extra),
    .status_cfg_error (status_cfg_error)
  );

  // COLOR TRANSFORM
  logic [63:0] color_pair;

  color_transform u_color (
    .clk        (clk),
    .rst_n      (rst_n),
    .pixel_data (port_data),
    .color_pair (color_pair)
  );

  // LINE BUFFER
  logic [63:0] even_pair;
  logic [63:0] odd_pair;
  logic        match_valid;
  logic        match_first;
  logic        match_last;

  line_buffer u_line_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .pixel_valid (pixel_valid),
    .pixel_odd   (pixel_odd),
    .line_begin  (line_begin),
    .pair_valid  (pair_valid),
    .pair_odd    (pair_odd),
    .pair_first  (pair_first),
    .pair_last   (pair_last),
    .color_pair  (color_pair),
    .even_pair   (even_pair),
    .odd_pair    (odd_pair),
    .match_valid (match_valid),
    .match_first (match_first),
    .match_last  (match_last)
  );

  // VERTICAL HAAR
  vertical_haar u_haar (
    .clk         (clk),
    .rst_n       (rst_n),
    .even_pair   (even_pair),
    .odd_pair    (odd_pair),
    .match_valid (match_valid),
    .match_first (match_first),
    .match_last  (match_last),
    .haar_valid  (haar_valid),
    .haar_low    (haar_low),
    .haar_high   (haar_high),
    .haar_first  (haar_first),
    .haar_last   (haar_last)
  );

endmodule
