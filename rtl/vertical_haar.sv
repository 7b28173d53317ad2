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
  // Only the bits that the ranges need are registered: L of Y is 0 to 1023, L of Co and Cg and
  // H of Y lie within -1023 to 1023, and H of Co and Cg takes all 12 bits.
  logic [1:0][9:0]       low_luma_next;
  logic [1:0][1:0][10:0] low_chroma_next;
  logic [1:0][10:0]      high_luma_next;
  logic [1:0][1:0][11:0] high_chroma_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic signed [11:0] even_luma;
      logic signed [11:0] odd_luma;
      logic signed [11:0] luma_high;
      logic signed [11:0] even_chroma;
      logic signed [11:0] odd_chroma;
      logic signed [11:0] chroma_high;

      even_luma         = {2'd0, even_pair[32*p+22 +: 10]};
      odd_luma          = {2'd0, odd_pair[32*p+22 +: 10]};
      luma_high         = odd_luma - even_luma;
      high_luma_next[p] = luma_high[10:0];
      low_luma_next[p]  = 10'(even_luma + (luma_high >>> 1));

      for (int c = 0; c < 2; c++) begin
        even_chroma = {even_pair[32*p+21-11*c], even_pair[32*p+11-11*c +: 11]};
        odd_chroma  = {odd_pair[32*p+21-11*c], odd_pair[32*p+11-11*c +: 11]};
        chroma_high = odd_chroma - even_chroma;
        high_chroma_next[p][c] = chroma_high;
        low_chroma_next[p][c]  = 11'(even_chroma + (chroma_high >>> 1));
      end
    end
  end

  // RESULT REGISTERS
  logic [1:0][9:0]       low_luma;
  logic [1:0][1:0][10:0] low_chroma;
  logic [1:0][10:0]      high_luma;
  logic [1:0][1:0][11:0] high_chroma;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      haar_valid  <= 1'b0;
      haar_first  <= 1'b0;
      haar_last   <= 1'b0;
      low_luma    <= '0;
      low_chroma  <= '0;
      high_luma   <= '0;
      high_chroma <= '0;
    end else begin
      haar_valid  <= match_valid;
      haar_first  <= match_valid & match_first;
      haar_last   <= match_valid & match_last;
      low_luma    <= low_luma_next;
      low_chroma  <= low_chroma_next;
      high_luma   <= high_luma_next;
      high_chroma <= high_chroma_next;
    end
  end

  // OUTPUT LANES
  for (genvar p = 0; p < 2; p++) begin : g_lane
    assign haar_low[36*p +: 12]     = {2'd0, low_luma[p]};
    assign haar_high[36*p +: 12]    = {high_luma[p][10], high_luma[p]};
    assign haar_low[36*p+12 +: 12]  = {low_chroma[p][0][10], low_chroma[p][0]};
    assign haar_high[36*p+12 +: 12] = high_chroma[p][0];
    assign haar_low[36*p+24 +: 12]  = {low_chroma[p][1][10], low_chroma[p][1]};
    assign haar_high[36*p+24 +: 12] = high_chroma[p][1];
  end

endmodule
