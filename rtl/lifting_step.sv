// One reversible 5/3 lifting step, the detail in one cycle and the smooth value in the next.
module lifting_step #(
  parameter int WIDTH = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic signed [WIDTH-1:0] even,
  input  logic signed [WIDTH-1:0] odd,
  input  logic signed [WIDTH-1:0] next_even,
  input  logic                    extend,
  input  logic                    first,
  input  logic signed [WIDTH:0]   detail_before,
  output logic signed [WIDTH:0]   detail,
  output logic signed [WIDTH:0]   smooth
);

  // Every result of a step on WIDTH-bit samples fits WIDTH+1 bits, so the widths grow by one
  // bit a level and no sum can wrap.

  // DETAIL
  logic signed [WIDTH-1:0] right;
  logic signed [WIDTH:0]   even_sum;
  logic signed [WIDTH-1:0] even_mean;
  logic signed [WIDTH:0]   detail_next;
  logic signed [WIDTH-1:0] even_held;

  assign right = extend ? even : next_even;
  assign even_sum = (WIDTH+1)'(even) + (WIDTH+1)'(right);
  assign even_mean = WIDTH'(even_sum >>> 1);
  assign detail_next = (WIDTH+1)'(odd) - (WIDTH+1)'(even_mean);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detail <= '0;
      even_held <= '0;
    end else begin
      detail <= detail_next;
      even_held <= even;
    end
  end

  // SMOOTH
  logic signed [WIDTH:0]   left;
  logic signed [WIDTH+2:0] detail_sum;
  logic signed [WIDTH:0]   update;
  logic signed [WIDTH:0]   smooth_next;

  assign left = first ? detail : detail_before;
  assign detail_sum = (WIDTH+3)'(left) + (WIDTH+3)'(detail) + (WIDTH+3)'(2);
  assign update = (WIDTH+1)'(detail_sum >>> 2);
  assign smooth_next = (WIDTH+1)'(even_held) + update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smooth <= '0;
    end else begin
      smooth <= smooth_next;
    end
  end

endmodule
