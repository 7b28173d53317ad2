// Bit lengths of a step's groups and the base cost of every candidate level, in two stages.
module cost_evaluator #(
  parameter int LEVELS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [23:0]           cfg_weights,
  input  logic                  step_valid,
  input  logic [191:0]          step_coef,
  input  logic [2:0]            step_band,
  input  logic                  step_first,
  output logic                  next_first,     // first step of a slice enters the loop next cycle
  output logic                  cost_valid,
  output logic [LEVELS*8-1:0]   cost_repeat,    // step bits when the level repeats
  output logic [LEVELS*8-1:0]   cost_change,    // step bits when the level changes
  output logic [LEVELS-1:0]     fits_repeat,
  output logic [LEVELS-1:0]     fits_change,
  output logic [2:0]            cost_weight,
  output logic [11:0]           cost_length,    // group bit length above the weight
  output logic [179:0]          cost_mag,
  output logic [11:0]           cost_sign
);

  localparam int STEP_CAP = 124;

  // |x| >= 2^j straight from the two's complement value, without the carry chain of a negation
  function automatic logic [14:0] length_code(input logic [15:0] coef);
    for (int j = 0; j < 15; j++) begin
      logic high_zero;
      logic high_ones;
      logic low_zero;
      high_zero = 1'b1;
      high_ones = 1'b1;
      low_zero = 1'b1;
      for (int b = j; b < 15; b++) begin
        high_zero = high_zero & !coef[b];
        high_ones = high_ones & coef[b];
      end
      for (int b = 0; b < j; b++) begin
        low_zero = low_zero & !coef[b];
      end
      length_code[j] = coef[15] ? (!high_ones || low_zero) : !high_zero;
    end
  endfunction

  // thermometer code to its count
  function automatic logic [3:0] bit_length(input logic [14:0] code);
    bit_length[3] = code[7];
    bit_length[2] = (code[3] & !code[7]) | code[11];
    bit_length[1] = (code[1] & !code[3]) | (code[5] & !code[7]) | (code[9] & !code[11]) | code[13];
    bit_length[0] = (code[0] & !code[1]) | (code[2] & !code[3]) | (code[4] & !code[5]) | (code[6] & !code[7])
                  | (code[8] & !code[9]) | (code[10] & !code[11]) | (code[12] & !code[13]) | code[14];
  endfunction

  function automatic logic [3:0] above(input logic [3:0] length, input logic [3:0] floor);
    above = (length > floor) ? length - floor : 4'd0;
  endfunction

  // MAGNITUDES AND BIT LENGTHS
  logic [179:0] magnitude;
  logic [11:0]  negative;
  logic [179:0] length;          // thermometer codes of the bit lengths
  logic [47:0]  coef_length;
  logic [11:0]  group_length;
  logic [2:0]   weight;

  assign weight = cfg_weights[3*step_band +: 3];

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      logic [15:0] coef;
      coef = step_coef[16*i +: 16];
      negative[i] = coef[15];
      magnitude[15*i +: 15] = coef[15] ? 15'(-coef) : coef[14:0];
      length[15*i +: 15] = length_code(coef);
      coef_length[4*i +: 4] = above(bit_length(length[15*i +: 15]), {1'b0, weight});
    end
    for (int g = 0; g < 3; g++) begin
      group_length[4*g +: 4] = above(bit_length(length[60*g +: 15] | length[60*g+15 +: 15]
                                                | length[60*g+30 +: 15] | length[60*g+45 +: 15]),
                                     {1'b0, weight});
    end
  end

  logic         lengths_valid;
  logic         lengths_first;
  logic [47:0]  lengths_coef;
  logic [11:0]  lengths_group;
  logic [2:0]   lengths_weight;
  logic [179:0] lengths_mag;
  logic [11:0]  lengths_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lengths_valid  <= 1'b0;
      lengths_first  <= 1'b0;
      lengths_coef   <= '0;
      lengths_group  <= '0;
      lengths_weight <= '0;
      lengths_mag    <= '0;
      lengths_sign   <= '0;
    end else begin
      lengths_valid  <= step_valid;
      lengths_first  <= step_first;
      lengths_coef   <= coef_length;
      lengths_group  <= group_length;
      lengths_weight <= weight;
      lengths_mag    <= magnitude;
      lengths_sign   <= negative;
    end
  end

  assign next_first = lengths_valid & lengths_first;

  // CANDIDATE COSTS
  // Comparing lengths above the weight with the bare level gives the same planes and signs
  // as truncating at min(15, level + weight), because no magnitude reaches 2^15.
  logic [LEVELS*8-1:0] repeat_sum;
  logic [LEVELS*8-1:0] change_sum;
  logic [LEVELS-1:0]   repeat_fits;
  logic [LEVELS-1:0]   change_fits;

  for (genvar c = 0; c < LEVELS; c++) begin : g_candidate
    localparam logic [3:0] LEVEL = 4'((15 * c) / (LEVELS - 1));

    logic [3:0] nonzero;
    logic [5:0] planes;
    logic [7:0] group_bits;

    always_comb begin
      nonzero = 4'd0;
      for (int i = 0; i < 12; i++) begin
        nonzero = nonzero + 4'(above(lengths_coef[4*i +: 4], LEVEL) != 4'd0);
      end
      planes = 6'd0;
      for (int g = 0; g < 3; g++) begin
        planes = planes + 6'(above(lengths_group[4*g +: 4], LEVEL));
      end
    end

    // planes and signs of the three groups, without the unary stops
    assign group_bits = {planes, 2'b00} + {2'b00, planes} + {4'd0, nonzero};

    // three stop bits, plus a level field of 1 or 5 bits
    assign repeat_sum[8*c +: 8]  = group_bits + 8'd4;
    assign change_sum[8*c +: 8]  = group_bits + 8'd8;
    assign repeat_fits[c] = group_bits <= 8'(STEP_CAP - 4);
    assign change_fits[c] = group_bits <= 8'(STEP_CAP - 8);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_valid  <= 1'b0;
      cost_repeat <= '0;
      cost_change <= '0;
      fits_repeat <= '0;
      fits_change <= '0;
      cost_weight <= '0;
      cost_length <= '0;
      cost_mag    <= '0;
      cost_sign   <= '0;
    end else begin
      cost_valid  <= lengths_valid;
      cost_repeat <= repeat_sum;
      cost_change <= change_sum;
      fits_repeat <= repeat_fits;
      fits_change <= change_fits;
      cost_weight <= lengths_weight;
      cost_length <= lengths_group;
      cost_mag    <= lengths_mag;
      cost_sign   <= lengths_sign;
    end
  end

endmodule
