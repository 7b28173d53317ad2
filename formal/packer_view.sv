// Packer as the rate buffer sees it: the data counts only while the write strobe is high.
module packer_view (
  input  logic clk,
  input  logic rst_n,
  input  logic frame_start,
  input  logic frame_end,
  input  logic [11:0] cfg_line_width,
  input  logic [9:0] cfg_slice_width,
  input  logic [15:0] cfg_bits,
  input  logic [23:0] cfg_weights,
  input  logic code_valid,
  input  logic [3:0] code_level,
  input  logic code_changed,
  input  logic [11:0] code_trunc,
  input  logic [11:0] code_planes,
  input  logic [179:0] code_mag,
  input  logic [11:0] code_sign,
  input  logic [6:0] code_cost,
  input  logic [6:0] code_pad,
  input  logic buffer_full,
  input  logic buffer_stop,
  output logic buffer_write,
  output logic status_overflow,
  output logic [127:0] written_data
);

  logic [127:0] buffer_data;

  packer u_packer (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (1'b0),
    .frame_start (frame_start),
    .frame_end (frame_end),
    .cfg_line_width (cfg_line_width),
    .cfg_slice_width (cfg_slice_width),
    .cfg_bits (cfg_bits),
    .cfg_weights (cfg_weights),
    .code_valid (code_valid),
    .code_level (code_level),
    .code_changed (code_changed),
    .code_trunc (code_trunc),
    .code_planes (code_planes),
    .code_mag (code_mag),
    .code_sign (code_sign),
    .code_cost (code_cost),
    .code_pad (code_pad),
    .buffer_full (buffer_full),
    .buffer_stop (buffer_stop),
    .buffer_write (buffer_write),
    .buffer_data (buffer_data),
    .status_overflow (status_overflow)
  );

  assign written_data = buffer_data & {128{buffer_write}};

endmodule
