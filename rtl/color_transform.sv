// Reversible YCoCg transform of two pixels a cycle.
module color_transform (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [59:0] pixel_data,
  output logic [63:0] color_pair
);

  // Pixel p arrives as {R, G, B} in bits 30p+29:30p and leaves as {Y, Co, Cg} in 32p+31:32p.
  // The lifting steps are folded into two adder levels: B + ((R - B) >> 1) equals (R + B) >> 1,
  // and t + ((G - t) >> 1) equals (G + t) >> 1.
  logic [63:0] color_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [9:0]         red;
      logic [9:0]         green;
      logic [9:0]         blue;
      logic signed [10:0] chroma_orange;
      logic [9:0]         base;
      logic signed [10:0] chroma_green;
      logic [9:0]         luma;

      red           = pixel_data[30*p+20 +: 10];
      green         = pixel_data[30*p+10 +: 10];
      blue          = pixel_data[30*p    +: 10];
      chroma_orange = $signed({1'b0, red}) - $signed({1'b0, blue});
      base          = 10'(({1'b0, red} + {1'b0, blue}) >> 1);
      chroma_green  = $signed({1'b0, green}) - $signed({1'b0, base});
      luma          = 10'(({1'b0, green} + {1'b0, base}) >> 1);
      color_next[32*p +: 32] = {luma, chroma_orange, chroma_green};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      color_pair <= '0;
    end else begin
      color_pair <= color_next;
    end
  end

endmodule
