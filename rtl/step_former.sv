// Reorders the subband streams of the horizontal transform into steps of twelve coefficients.
module step_former (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            phase,
  input  logic                  slot_valid,
  input  logic                  slot_first,
  input  logic                  slot_last,
  input  logic [2:0][12:0]      detail1_low,
  input  logic [2:0][12:0]      detail1_high,
  input  logic [2:0][13:0]      detail2,
  input  logic [2:0][14:0]      smooth3,
  input  logic [2:0][4:0][14:0] coarse,
  output logic                  step_valid,
  output logic [191:0]          step_coef,
  output logic [2:0]            step_band,
  output logic                  step_first,
  output logic                  step_last
);

  // Each stream runs through a delay line that shifts every cycle, and step s of a block is
  // taken from fixed taps in the cycle whose phase is s + 2. A tap number counts the cycles
  // since the coefficient left its lifting step.

  // DELAY LINES
  logic signed [12:0] low_line [3][2:16];
  logic signed [12:0] high_line [3][2:17];
  logic signed [13:0] level2_line [3][3:17];
  logic signed [14:0] merged_line [3][5:13];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        for (int k = 2; k <= 16; k++) begin
          low_line[c][k] <= '0;
        end
        for (int k = 2; k <= 17; k++) begin
          high_line[c][k] <= '0;
        end
        for (int k = 3; k <= 17; k++) begin
          level2_line[c][k] <= '0;
        end
        for (int k = 5; k <= 13; k++) begin
          merged_line[c][k] <= '0;
        end
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        low_line[c][2] <= detail1_low[c];
        high_line[c][2] <= detail1_high[c];
        level2_line[c][3] <= detail2[c];
        merged_line[c][5] <= coarse[c][4];
        for (int k = 3; k <= 16; k++) begin
          low_line[c][k] <= low_line[c][k-1];
        end
        for (int k = 3; k <= 17; k++) begin
          high_line[c][k] <= high_line[c][k-1];
        end
        for (int k = 4; k <= 17; k++) begin
          level2_line[c][k] <= level2_line[c][k-1];
        end
        for (int k = 6; k <= 13; k++) begin
          merged_line[c][k] <= merged_line[c][k-1];
        end
      end
    end
  end

  // TAPS
  logic signed [12:0] low_tap [3][1:16];
  logic signed [12:0] high_tap [3][1:17];
  logic signed [13:0] level2_tap [3][2:17];
  logic signed [14:0] merged_tap [3][0:13];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      low_tap[c][1] = detail1_low[c];
      high_tap[c][1] = detail1_high[c];
      level2_tap[c][2] = detail2[c];
      for (int k = 0; k <= 4; k++) begin
        merged_tap[c][k] = coarse[c][k];
      end
      for (int k = 2; k <= 16; k++) begin
        low_tap[c][k] = low_line[c][k];
      end
      for (int k = 2; k <= 17; k++) begin
        high_tap[c][k] = high_line[c][k];
      end
      for (int k = 3; k <= 17; k++) begin
        level2_tap[c][k] = level2_line[c][k];
      end
      for (int k = 5; k <= 13; k++) begin
        merged_tap[c][k] = merged_line[c][k];
      end
    end
  end

  // STEP SELECTION
  logic [3:0]         step;
  logic signed [14:0] choice [3][4];
  logic [2:0]         band;

  assign step = phase - 4'd2;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < 4; i++) begin
        case (step)
          4'd0:  choice[c][i] = 15'(low_tap[c][16-i]);
          4'd1:  choice[c][i] = 15'(low_tap[c][13-i]);
          4'd2:  choice[c][i] = 15'(low_tap[c][10-i]);
          4'd3:  choice[c][i] = 15'(low_tap[c][7-i]);
          4'd4:  choice[c][i] = 15'(level2_tap[c][16-2*i]);
          4'd5:  choice[c][i] = 15'(level2_tap[c][9-2*i]);
          4'd6:  choice[c][i] = merged_tap[c][12-4*i];
          4'd7:  choice[c][i] = (i == 3) ? smooth3[c] : merged_tap[c][11-4*i];
          4'd8:  choice[c][i] = 15'(high_tap[c][17-i]);
          4'd9:  choice[c][i] = 15'(high_tap[c][14-i]);
          4'd10: choice[c][i] = 15'(high_tap[c][11-i]);
          4'd11: choice[c][i] = 15'(high_tap[c][8-i]);
          4'd12: choice[c][i] = 15'(level2_tap[c][17-2*i]);
          4'd13: choice[c][i] = 15'(level2_tap[c][10-2*i]);
          4'd14: choice[c][i] = merged_tap[c][13-4*i];
          default: choice[c][i] = merged_tap[c][12-4*i];
        endcase
      end
    end
  end

  always_comb begin
    case (step[2:0])
      3'd0, 3'd1, 3'd2, 3'd3: band = {step[3], 2'd3};
      3'd4, 3'd5:             band = {step[3], 2'd2};
      3'd6:                   band = {step[3], 2'd1};
      default:                band = {step[3], 2'd0};
    endcase
  end

  // OUTPUT REGISTER
  // Coefficients are held at 15 bits, since every magnitude is below 2^15, and bit 15 repeats
  // the sign.
  logic [2:0][3:0][14:0] coefficient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      step_band <= '0;
      coefficient <= '0;
    end else begin
      step_valid <= slot_valid;
      step_first <= slot_first;
      step_last <= slot_last;
      step_band <= band;
      for (int c = 0; c < 3; c++) begin
        for (int i = 0; i < 4; i++) begin
          coefficient[c][i] <= choice[c][i];
        end
      end
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_group
    for (genvar i = 0; i < 4; i++) begin : g_coefficient
      assign step_coef[16*(4*c+i) +: 16] = {coefficient[c][i][14], coefficient[c][i]};
    end
  end

endmodule
