// Packs coded steps and frame headers into 124-bit stream words for the rate buffer.
module packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic         frame_end,
  input  logic [11:0]  cfg_line_width,
  input  logic [9:0]   cfg_slice_width,
  input  logic [15:0]  cfg_bits,
  input  logic [23:0]  cfg_weights,
  input  logic         code_valid,
  input  logic [3:0]   code_level,
  input  logic         code_changed,
  input  logic [11:0]  code_trunc,
  input  logic [11:0]  code_planes,
  input  logic [179:0] code_mag,
  input  logic [11:0]  code_sign,
  input  logic [6:0]   code_cost,
  input  logic [6:0]   code_pad,
  input  logic         buffer_full,
  input  logic         buffer_stop,
  output logic         buffer_write,
  output logic [127:0] buffer_data,
  output logic         status_overflow
);

  localparam int WORD_BITS = 124;
  localparam logic [30:0] SYNC_BITS = 31'h4C594431;

  // GROUP FIELDS
  // Each group is built right-aligned as {n ones, 0, n planes, signs}. The quotients are below
  // 2^n, so their interleave needs no mask.
  logic [14:0] quotient [3][4];
  logic [3:0]  nonzero [3];
  logic [59:0] planes [3];
  logic [79:0] unary [3];
  logic [3:0]  packed_signs [3];
  logic [2:0]  sign_count [3];
  logic [79:0] field [3];
  logic [6:0]  field_length [3];

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      for (int i = 0; i < 4; i++) begin
        quotient[g][i] = code_mag[15*(4*g+i) +: 15] >> code_trunc[4*g +: 4];
        nonzero[g][i] = |quotient[g][i];
      end

      for (int p = 0; p < 15; p++) begin
        for (int i = 0; i < 4; i++) begin
          planes[g][4*p+3-i] = quotient[g][i][p];
        end
      end

      for (int k = 0; k < 80; k++) begin
        unary[g][k] = (k >= 4*int'(code_planes[4*g +: 4]) + 1) && (k <= 5*int'(code_planes[4*g +: 4]));
      end

      packed_signs[g] = '0;
      sign_count[g] = '0;
      for (int i = 0; i < 4; i++) begin
        if (nonzero[g][i]) begin
          packed_signs[g] = {packed_signs[g][2:0], code_sign[4*g+i]};
          sign_count[g] = sign_count[g] + 3'd1;
        end
      end

      field[g] = ((unary[g] | {20'd0, planes[g]}) << sign_count[g]) | {76'd0, packed_signs[g]};
      field_length[g] = 7'd5 * {3'd0, code_planes[4*g +: 4]} + 7'd1 + {4'd0, sign_count[g]};
    end
  end

  // STAGE 1
  logic        s1_valid;
  logic        s1_start;
  logic        s1_end;
  logic [4:0]  s1_level;
  logic [79:0] s1_field [3];
  logic [6:0]  s1_length [3];
  logic [6:0]  s1_cost;
  logic [6:0]  s1_span;   // cost and padding

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_start <= 1'b0;
      s1_end <= 1'b0;
    end else begin
      s1_valid <= code_valid;
      s1_start <= frame_start;
      s1_end <= frame_end;
    end
  end

  // STEP CLOCKS
  // A step comes in few cycles, and each stage's data is read only in the cycle after its valid
  // flag, so the data registers of stages 1 to 3 load only on clocks that their valid flags
  // gate. The output word stays on the free clock, since it feeds the rate-buffer macros, whose
  // clock branches are built for registers on that clock.
  logic s1_clk;

  clock_gate u_s1_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (code_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_level <= '0;
      s1_field <= '{default: '0};
      s1_length <= '{default: '0};
      s1_cost <= '0;
      s1_span <= '0;
    end else begin
      s1_level <= code_changed ? {1'b1, code_level} : 5'd0;
      s1_field <= field;
      s1_length <= field_length;
      s1_cost <= code_cost;
      s1_span <= code_cost + code_pad;
    end
  end

  // STAGE 2
  // The level field and group 0 form the front, groups 1 and 2 the back. The fill loop places
  // the step in the stream ahead of the shifters.
  logic [6:0]  fill;
  logic [7:0]  fill_total;
  logic        fill_wraps;
  logic [84:0] front;
  logic [123:0] back;
  assign front = ({80'd0, s1_level} << s1_length[0]) | {5'd0, s1_field[0]};
  assign back = ({44'd0, s1_field[1]} << s1_length[2]) | {44'd0, s1_field[2]};
  assign fill_total = {1'b0, fill} + {1'b0, s1_span};
  assign fill_wraps = fill_total >= 8'(WORD_BITS);

  logic         s2_valid;
  logic         s2_start;
  logic         s2_end;
  logic         s2_pending;
  logic         s2_emit;
  logic [7:0]   s2_shift;
  logic [84:0]  s2_front;
  logic [123:0] s2_back;
  logic [6:0]   s2_back_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      s2_valid <= 1'b0;
      s2_start <= 1'b0;
      s2_end <= 1'b0;
      s2_pending <= 1'b0;
      s2_emit <= 1'b0;
    end else begin
      if (s1_start || s1_end) begin
        fill <= '0;
      end else if (s1_valid) begin
        fill <= fill_wraps ? 7'(fill_total - 8'(WORD_BITS)) : fill_total[6:0];
      end
      s2_valid <= s1_valid;
      s2_start <= s1_start;
      s2_end <= s1_end;
      s2_pending <= fill != '0;
      s2_emit <= fill_wraps;
    end
  end

  logic s2_clk;

  clock_gate u_s2_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_shift <= '0;
      s2_front <= '0;
      s2_back <= '0;
      s2_back_length <= '0;
    end else begin
      s2_shift <= 8'(2 * WORD_BITS) - {1'b0, fill} - {1'b0, s1_cost};
      s2_front <= front;
      s2_back <= back;
      s2_back_length <= s1_length[1] + s1_length[2];
    end
  end

  // STAGE 3
  logic         s3_valid;
  logic         s3_start;
  logic         s3_end;
  logic         s3_pending;
  logic         s3_emit;
  logic [7:0]   s3_shift;
  logic [123:0] s3_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_start <= 1'b0;
      s3_end <= 1'b0;
      s3_pending <= 1'b0;
      s3_emit <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_start <= s2_start;
      s3_end <= s2_end;
      s3_pending <= s2_pending;
      s3_emit <= s2_emit;
    end
  end

  logic s3_clk;

  clock_gate u_s3_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_shift <= '0;
      s3_step <= '0;
    end else begin
      s3_shift <= s2_shift;
      s3_step <= 124'({39'd0, s2_front} << s2_back_length) | s2_back;
    end
  end

  // STAGE 4
  // The window holds the current word and the next one, earliest bit at the top.
  logic [247:0] window;
  logic [123:0] partial;
  logic [123:0] merged;
  logic [123:0] header;
  logic [15:0]  frame_number;
  logic         word_ready;
  logic         word_payload;
  logic [123:0] word;
  logic         dropping;
  logic         dropping_now;

  assign window = {124'd0, s3_step} << s3_shift;
  assign merged = partial | window[247:124];
  assign header = {SYNC_BITS,
                   3'd0, cfg_line_width, cfg_bits,
                   5'd0, cfg_slice_width, frame_number,
                   7'd0, cfg_weights};

  always_comb begin
    word_ready = 1'b0;
    word_payload = 1'b1;
    word = merged;
    if (s3_start) begin
      word_ready = 1'b1;
      word_payload = 1'b0;
      word = header;
    end else if (s3_end) begin
      word_ready = s3_pending;
      word = partial;
    end else if (s3_valid) begin
      word_ready = s3_emit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
      frame_number <= '0;
    end else if (s3_start) begin
      partial <= '0;
      frame_number <= frame_number + 16'd1;
    end else if (s3_end) begin
      partial <= '0;
    end else if (s3_valid) begin
      partial <= s3_emit ? window[123:0] : merged;
    end
  end

  // DROPPING AND OVERFLOW
  // A lost word makes the rest of the frame worthless, so the words behind it are held back
  // from the cycle of the loss on.
  assign dropping_now = dropping || buffer_stop || (buffer_write && buffer_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      status_overflow <= 1'b0;
    end else begin
      if (buffer_stop || (buffer_write && buffer_full)) begin
        dropping <= 1'b1;
      end else if (frame_start) begin
        dropping <= 1'b0;
      end

      if (buffer_write && buffer_full && !buffer_stop) begin
        status_overflow <= 1'b1;
      end else if (frame_start) begin
        status_overflow <= 1'b0;
      end
    end
  end

  // OUTPUT WORD
  logic [123:0] stream_word;
  logic         stream_payload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
      stream_word <= '0;
      stream_payload <= 1'b0;
    end else begin
      buffer_write <= word_ready && !dropping_now;
      stream_word <= word;
      stream_payload <= word_payload;
    end
  end

  assign buffer_data = {1'b1, stream_word[30:0],
                        1'b1, stream_word[61:31],
                        1'b1, stream_word[92:62],
                        stream_payload, stream_word[123:93]};

endmodule
