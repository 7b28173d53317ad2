// Three-level horizontal 5/3 transform of the six Haar rows, slice by slice.
module horizontal_53 (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              haar_valid,
  input  logic [71:0]       haar_low,
  input  logic [71:0]       haar_high,
  input  logic              haar_first,
  input  logic              haar_last,
  output logic [3:0]        phase,
  output logic              slot_valid,
  output logic              slot_first,
  output logic              slot_last,
  output logic [2:0][12:0]  detail1_low,
  output logic [2:0][12:0]  detail1_high,
  output logic [2:0][13:0]  detail2,
  output logic [2:0][14:0]  smooth3,
  output logic [2:0][4:0][14:0] coarse
);

  // The pipeline advances on every cycle of its clock, so every value has a fixed place in the
  // schedule, and column pair m of a slice enters in cycle m. The high rows enter seven cycles
  // after the low rows. That puts them on the other cycles of the shared level-2 and level-3
  // hardware, and because their steps come eight cycles later they wait as 12-bit samples
  // rather than as wider coefficients.

  // SCHEDULE
  logic [18:1] valid_delay;
  logic [19:1] first_delay;
  logic [18:1] last_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      valid_delay <= '0;
      first_delay <= '0;
      last_delay <= '0;
    end else begin
      phase <= haar_first ? 4'd1 : phase + 4'd1;
      valid_delay <= {valid_delay[17:1], haar_valid};
      first_delay <= {first_delay[18:1], haar_first};
      last_delay <= {last_delay[17:1], haar_last};
    end
  end

  assign slot_valid = valid_delay[18];
  assign slot_first = first_delay[18];
  assign slot_last = last_delay[18];

  // INPUT PAIRS
  logic [71:0]      low_pair;
  logic [8:1][71:0] high_delay;
  logic [35:0]      high_next;
  logic [71:0]      high_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_pair <= '0;
      high_delay <= '0;
    end else begin
      low_pair <= haar_low;
      high_delay <= {high_delay[7:1], haar_high};
    end
  end

  assign high_next = high_delay[7][35:0];
  assign high_pair = high_delay[8];

  for (genvar c = 0; c < 3; c++) begin : g_component

    // LEVEL 1
    logic signed [12:0] low_detail;
    logic signed [12:0] low_detail_before;
    logic signed [12:0] low_smooth;
    logic signed [12:0] high_detail;
    logic signed [12:0] high_detail_before;
    logic signed [12:0] high_smooth;

    lifting_step #(
      .WIDTH (12)
    ) u_low_level1 (
      .clk           (clk),
      .rst_n         (rst_n),
      .even          (low_pair[12*c +: 12]),
      .odd           (low_pair[12*(3+c) +: 12]),
      .next_even     (haar_low[12*c +: 12]),
      .extend        (last_delay[1]),
      .first         (first_delay[2]),
      .detail_before (low_detail_before),
      .detail        (low_detail),
      .smooth        (low_smooth)
    );

    lifting_step #(
      .WIDTH (12)
    ) u_high_level1 (
      .clk           (clk),
      .rst_n         (rst_n),
      .even          (high_pair[12*c +: 12]),
      .odd           (high_pair[12*(3+c) +: 12]),
      .next_even     (high_next[12*c +: 12]),
      .extend        (last_delay[8]),
      .first         (first_delay[9]),
      .detail_before (high_detail_before),
      .detail        (high_detail),
      .smooth        (high_smooth)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        low_detail_before <= '0;
        high_detail_before <= '0;
      end else begin
        low_detail_before <= low_detail;
        high_detail_before <= high_detail;
      end
    end

    assign detail1_low[c] = low_detail_before;
    assign detail1_high[c] = high_detail_before;

    // LEVEL 2
    logic signed [12:0] low_smooth_1;
    logic signed [12:0] low_smooth_2;
    logic signed [12:0] high_smooth_1;
    logic signed [12:0] high_smooth_2;
    logic               low_turn;
    logic signed [13:0] level2_detail;
    logic signed [13:0] level2_detail_1;
    logic signed [13:0] level2_detail_2;
    logic signed [13:0] level2_smooth;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        low_smooth_1 <= '0;
        low_smooth_2 <= '0;
        high_smooth_1 <= '0;
        high_smooth_2 <= '0;
        level2_detail_1 <= '0;
        level2_detail_2 <= '0;
      end else begin
        low_smooth_1 <= low_smooth;
        low_smooth_2 <= low_smooth_1;
        high_smooth_1 <= high_smooth;
        high_smooth_2 <= high_smooth_1;
        level2_detail_1 <= level2_detail;
        level2_detail_2 <= level2_detail_1;
      end
    end

    assign low_turn = phase[0];

    lifting_step #(
      .WIDTH (13)
    ) u_level2 (
      .clk           (clk),
      .rst_n         (rst_n),
      .even          (low_turn ? low_smooth_2 : high_smooth_2),
      .odd           (low_turn ? low_smooth_1 : high_smooth_1),
      .next_even     (low_turn ? low_smooth : high_smooth),
      .extend        (last_delay[4] | last_delay[11]),
      .first         (first_delay[6] | first_delay[13]),
      .detail_before (level2_detail_2),
      .detail        (level2_detail),
      .smooth        (level2_smooth)
    );

    assign detail2[c] = level2_detail_2;

    // LEVEL 3
    logic signed [13:0] level2_smooth_1;
    logic signed [13:0] level2_smooth_2;
    logic signed [13:0] level2_smooth_3;
    logic signed [13:0] level2_smooth_4;
    logic signed [14:0] level3_detail;
    logic signed [14:0] level3_smooth;
    logic signed [14:0] level3_smooth_1;
    logic signed [14:0] merged_next;
    logic [3:0][14:0]   merged;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        level2_smooth_1 <= '0;
        level2_smooth_2 <= '0;
        level2_smooth_3 <= '0;
        level2_smooth_4 <= '0;
      end else begin
        level2_smooth_1 <= level2_smooth;
        level2_smooth_2 <= level2_smooth_1;
        level2_smooth_3 <= level2_smooth_2;
        level2_smooth_4 <= level2_smooth_3;
      end
    end

    lifting_step #(
      .WIDTH (14)
    ) u_level3 (
      .clk           (clk),
      .rst_n         (rst_n),
      .even          (level2_smooth_4),
      .odd           (level2_smooth_2),
      .next_even     (level2_smooth),
      .extend        (last_delay[8] | last_delay[15]),
      .first         (first_delay[12] | first_delay[19]),
      .detail_before (merged[3]),
      .detail        (level3_detail),
      .smooth        (level3_smooth)
    );

    // Level-3 details are valid in cycles 0 and 3 of every four and smooth values, one cycle
    // late, in cycles 1 and 2, so both share one delay line.
    assign merged_next = (phase[1] ^ phase[0]) ? level3_smooth_1 : level3_detail;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        level3_smooth_1 <= '0;
        merged <= '0;
      end else begin
        level3_smooth_1 <= level3_smooth;
        merged <= {merged[2:0], merged_next};
      end
    end

    assign smooth3[c] = level3_smooth;
    assign coarse[c] = {merged, merged_next};

  end

endmodule
