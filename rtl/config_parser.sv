// Configuration packet checks, pending and active configuration, share divider.
module config_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        packet_valid,
  input  logic        blanking,
  input  logic [59:0] packet_data,
  input  logic        frame_opening,
  output logic [11:0] cfg_line_width,
  output logic [9:0]  cfg_slice_width,
  output logic [15:0] cfg_bits,
  output logic [23:0] cfg_weights,
  output logic [6:0]  cfg_share,
  output logic [8:0]  cfg_extra,
  output logic        status_cfg_error
);

  // Widths are kept in units of 32 pixels and budgets in 14 bits, since an accepted packet never
  // sets the low bits (widths are multiples of 32, budgets at most 16 x 960).

  // WORD 0 FIELDS
  logic [11:0] marker;
  logic [11:0] line_width;
  logic [9:0]  slice_width;
  logic [15:0] bits;
  logic [6:0]  line_units;
  logic [4:0]  slice_units;

  assign marker      = packet_data[59:48];
  assign line_width  = packet_data[47:36];
  assign slice_width = packet_data[35:26];
  assign bits        = packet_data[25:10];
  assign line_units  = line_width[11:5];
  assign slice_units = slice_width[9:5];

  // WORD 0 CHECKS
  logic fields_ok;

  assign fields_ok = (marker == 12'hC0F)
                   & (slice_width[4:0] == 5'd0)
                   & (slice_units != 5'd0)
                   & (slice_units <= 5'd30)
                   & (line_width[4:0] == 5'd0)
                   & (line_units != 7'd0)
                   & (line_width <= 12'd2880)
                   & (bits >= {5'd0, slice_units, 6'd0})
                   & (bits <= {2'd0, slice_units, 9'd0});

  // LINE WIDTH MODULO SLICE WIDTH
  // The four widest restoring steps run in the word 0 cycle and leave a remainder below eight
  // slice widths. The judging cycle then only compares it with the multiples, to keep the
  // accept decision short ahead of the clock gates it enables.
  logic [6:0]  upper_remainder;
  logic [11:0] upper_trial;

  always_comb begin
    upper_remainder = line_units;
    for (int step = 6; step >= 3; step--) begin
      upper_trial = {7'd0, slice_units} << step;
      if ({5'd0, upper_remainder} >= upper_trial) begin
        upper_remainder = upper_remainder - upper_trial[6:0];
      end
    end
  end

  // WORD 0 REGISTERS
  logic        have_word;
  logic        word_clk;
  logic        word_ok;
  logic [6:0]  word_line_units;
  logic [4:0]  word_slice_units;
  logic [13:0] word_bits;
  logic [3:0]  word_remainder;   // the low three bits equal those of the line units

  clock_gate u_word_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (packet_valid & ~have_word),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_ok          <= 1'b0;
      word_line_units  <= '0;
      word_slice_units <= '0;
      word_bits        <= '0;
      word_remainder   <= '0;
    end else begin
      word_ok          <= fields_ok;
      word_line_units  <= line_units;
      word_slice_units <= slice_units;
      word_bits        <= bits[13:0];
      word_remainder   <= upper_remainder[6:3];
    end
  end

  // JUDGING
  logic [7:0] single;
  logic [7:0] triple;
  logic [7:0] fivefold;
  logic [7:0] sevenfold;
  logic [7:0] line_remainder;
  logic       divides;
  logic       judge;
  logic       accept;

  assign single         = {3'd0, word_slice_units};
  assign triple         = single + {single[6:0], 1'b0};
  assign fivefold       = single + {single[5:0], 2'b0};
  assign sevenfold      = {single[4:0], 3'b0} - single;
  assign line_remainder = {1'b0, word_remainder, word_line_units[2:0]};
  assign divides        = (line_remainder == 8'd0)
                        | (line_remainder == single)
                        | (line_remainder == {single[6:0], 1'b0})
                        | (line_remainder == triple)
                        | (line_remainder == {single[5:0], 2'b0})
                        | (line_remainder == fivefold)
                        | (line_remainder == {triple[6:0], 1'b0})
                        | (line_remainder == sevenfold);

  assign judge  = packet_valid & have_word;
  assign accept = judge & word_ok & divides;

  // a word still unpaired when blanking ends is a rejected packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_word        <= 1'b0;
      status_cfg_error <= 1'b0;
    end else begin
      if (!blanking) begin
        have_word <= 1'b0;
      end else if (packet_valid) begin
        have_word <= ~have_word;
      end

      if (judge) begin
        status_cfg_error <= ~accept;
      end else if (have_word & ~blanking) begin
        status_cfg_error <= 1'b1;
      end
    end
  end

  // PENDING CONFIGURATION
  logic        pending_clk;
  logic [6:0]  pending_line_units;
  logic [4:0]  pending_slice_units;
  logic [13:0] pending_bits;
  logic [23:0] pending_weights;

  clock_gate u_pending_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_line_units  <= 7'd90;
      pending_slice_units <= 5'd30;
      pending_bits        <= 14'd15360;
      pending_weights     <= 24'hF5AAC8;
    end else begin
      pending_line_units  <= word_line_units;
      pending_slice_units <= word_slice_units;
      pending_bits        <= word_bits;
      pending_weights     <= packet_data[23:0];
    end
  end

  // SHARE DIVIDER
  // Restoring division of the budget by S = 16 x slice units, one quotient bit a cycle from
  // 2^5 down, which covers every accepted share (at most 32). The result stays in these
  // registers as the pending share and extra bits.
  logic        divide_clk;
  logic [5:0]  divide_step;   // one-hot, bit i while quotient bit i is formed
  logic [13:0] divisor;
  logic        divide_take;
  logic [5:0]  quotient;
  logic [13:0] remainder;

  clock_gate u_divide_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (accept | (divide_step != 6'd0)),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_comb begin
    divisor = '0;
    for (int step = 0; step < 6; step++) begin
      divisor = divisor | ({14{divide_step[step]}} & ({9'd0, pending_slice_units} << (step + 4)));
    end
  end

  assign divide_take = remainder >= divisor;

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_step <= '0;
      quotient    <= 6'd32;
      remainder   <= '0;
    end else if (accept) begin
      divide_step <= 6'b100000;
      quotient    <= '0;
      remainder   <= word_bits;
    end else begin
      divide_step <= divide_step >> 1;
      quotient    <= {quotient[4:0], divide_take};
      remainder   <= divide_take ? remainder - divisor : remainder;
    end
  end

  // ACTIVE CONFIGURATION
  logic        active_clk;
  logic [6:0]  active_line_units;
  logic [4:0]  active_slice_units;
  logic [13:0] active_bits;
  logic [23:0] active_weights;
  logic [5:0]  active_share;
  logic [8:0]  active_extra;

  clock_gate u_active_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (frame_opening),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_line_units  <= 7'd90;
      active_slice_units <= 5'd30;
      active_bits        <= 14'd15360;
      active_weights     <= 24'hF5AAC8;
      active_share       <= 6'd32;
      active_extra       <= '0;
    end else begin
      active_line_units  <= pending_line_units;
      active_slice_units <= pending_slice_units;
      active_bits        <= pending_bits;
      active_weights     <= pending_weights;
      active_share       <= quotient;
      active_extra       <= remainder[8:0];
    end
  end

  assign cfg_line_width  = {active_line_units, 5'd0};
  assign cfg_slice_width = {active_slice_units, 5'd0};
  assign cfg_bits        = {2'd0, active_bits};
  assign cfg_weights     = active_weights;
  assign cfg_share       = {1'd0, active_share};
  assign cfg_extra       = active_extra;

endmodule
