// Vertical Haar step of a line pair, two columns and three components a cycle.
module vertical_haar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] even_pair,
  input  logic [63:0] odd_pair,
  input  logic        match_valid,
  input  logic        match_first,
  input  logic        match_last,
  output logic        haar_valid,
  output logic [71:0] haar_low,
  output logic [71:0] haar_high,
  output logic        haar_first,
  output logic        haar_last
);

  // A stored pixel is {Y[9:0], Co[10:0], Cg[10:0]}, and result c of column p sits at 12*(3p+c).
  logic [71:0] low_next;
  logic [71:0] high_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic signed [11:0] even_sample [3];
      logic signed [11:0] odd_sample [3];
      logic signed [11:0] high;

      even_sample[0] = {2'd0, even_pair[32*p+22 +: 10]};
      even_sample[1] = {even_pair[32*p+21], even_pair[32*p+11 +: 11]};
      even_sample[2] = {even_pair[32*p+10], even_pair[32*p +: 11]};
      odd_sample[0]  = {2'd0, odd_pair[32*p+22 +: 10]};
      odd_sample[1]  = {odd_pair[32*p+21], odd_pair[32*p+11 +: 11]};
      odd_sample[2]  = {odd_pair[32*p+10], odd_pair[32*p +: 11]};

      for (int c = 0; c < 3; c++) begin
        high = odd_sample[c] - even_sample[c];
        high_next[12*(3*p+c) +: 12] = high;
        low_next[12*(3*p+c) +: 12]  = even_sample[c] + (high >>> 1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      haar_valid <= 1'b0;
      haar_first <= 1'b0;
      haar_last  <= 1'b0;
      haar_low   <= '0;
      haar_high  <= '0;
    end else begin
      haar_valid <= match_valid;
      haar_first <= match_valid & match_first;
      haar_last  <= match_valid & match_last;
      haar_low   <= low_next;
      haar_high  <= high_next;
    end
  end

endmodule
