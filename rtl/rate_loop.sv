// One-cycle choice of each step's level, padding and next budget against the slice schedule.
module rate_loop #(
  parameter int LEVELS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [9:0]            cfg_slice_width,
  input  logic [15:0]           cfg_bits,
  input  logic [6:0]            cfg_share,
  input  logic [8:0]            cfg_extra,
  input  logic                  next_first,
  input  logic                  cost_valid,
  input  logic [LEVELS*8-1:0]   cost_repeat,
  input  logic [LEVELS*8-1:0]   cost_change,
  input  logic [LEVELS-1:0]     fits_repeat,
  input  logic [LEVELS-1:0]     fits_change,
  input  logic [2:0]            cost_weight,
  input  logic [11:0]           cost_length,
  input  logic [179:0]          cost_mag,
  input  logic [11:0]           cost_sign,
  output logic                  code_valid,
  output logic [3:0]            code_level,
  output logic                  code_changed,
  output logic [11:0]           code_trunc,
  output logic [11:0]           code_planes,
  output logic [179:0]          code_mag,
  output logic [11:0]           code_sign,
  output logic [6:0]            code_cost,
  output logic [6:0]            code_pad
);

  localparam int LAST = LEVELS - 1;

  // The budget B is kept only as three offsets from the schedule of the current step k, so that
  // each candidate needs one subtraction per allowance:
  //   feasible  B - 4k - 4 (B at k = 0)
  //   target    B - sched(k)
  //   clamp     B - bound(k)
  // Costs are below 256, so the candidates work on the low byte alone and the high byte is picked
  // afterwards by the chosen candidate's borrow.

  // SLICE START
  // k = S - 1, sched(S-1) = bits - q and 124 (S-1) = 62 W - 124 at the first step of a slice.
  // The configuration is stable for a frame, so these settle long before its first step.
  logic signed [16:0] width;
  logic signed [16:0] bits;
  logic signed [16:0] share;
  logic [8:0]         last_index;

  assign width      = 17'(cfg_slice_width);
  assign bits       = 17'(cfg_bits);
  assign share      = 17'(cfg_share);
  assign last_index = cfg_slice_width[9:1] - 9'd1;

  logic signed [16:0] start_sched;
  logic signed [16:0] start_weighted;
  logic signed [16:0] start_bound;
  logic [8:0]         start_index;
  logic               start_extra;
  logic signed [15:0] start_feasible;
  logic signed [15:0] start_clamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_sched    <= '0;
      start_weighted <= '0;
      start_bound    <= '0;
      start_index    <= '0;
      start_extra    <= 1'b0;
      start_feasible <= '0;
      start_clamp    <= '0;
    end else begin
      start_sched    <= bits - share;
      start_weighted <= (width <<< 6) - (width <<< 1) - 17'sd124;
      start_bound    <= (start_sched + 17'sd1024 < start_weighted) ? start_sched + 17'sd1024 : start_weighted;
      start_index    <= last_index;
      start_extra    <= last_index <= cfg_extra;
      start_feasible <= 16'(bits - (width <<< 1));
      start_clamp    <= 16'(bits - start_bound);
    end
  end

  // SCHEDULE
  // The generator runs one step ahead of the loop: while the loop works on step k it holds
  // sched(k-1), 124 (k-1), bound(k-1), [k-1 <= r] and k-1, and the terms for step k are registered.
  logic               advance;
  logic               reload;

  assign advance = cost_valid;
  assign reload  = next_first;

  logic signed [16:0] sched_ahead;
  logic signed [16:0] weighted_ahead;
  logic signed [16:0] bound_ahead;
  logic [8:0]         index_ahead;
  logic               extra_ahead;

  logic signed [16:0] sched_now;
  logic signed [16:0] weighted_now;
  logic signed [16:0] bound_now;
  logic [8:0]         index_now;
  logic               extra_now;

  assign sched_now    = reload ? start_sched : sched_ahead;
  assign weighted_now = reload ? start_weighted : weighted_ahead;
  assign bound_now    = reload ? start_bound : bound_ahead;
  assign index_now    = reload ? start_index : index_ahead;
  assign extra_now    = reload ? start_extra : extra_ahead;

  logic signed [16:0] sched_prev;
  logic signed [16:0] weighted_prev;
  logic signed [16:0] bound_prev;
  logic [8:0]         index_prev;

  assign sched_prev    = sched_now - share - 17'(extra_now);
  assign weighted_prev = weighted_now - 17'sd124;
  assign bound_prev    = (sched_prev + 17'sd1024 < weighted_prev) ? sched_prev + 17'sd1024 : weighted_prev;
  assign index_prev    = index_now - 9'd1;

  logic signed [15:0] limit_feasible;   // next feasible offset when clamped
  logic signed [15:0] limit_target;     // next target offset when clamped
  logic [7:0]         bound_step;       // bound(k) - bound(k-1), at most 124
  logic [5:0]         target_step;      // sched(k) - sched(k-1)
  logic               feasible_step;    // high at k = 1, where the next step drops f

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_ahead    <= '0;
      weighted_ahead <= '0;
      bound_ahead    <= '0;
      index_ahead    <= '0;
      extra_ahead    <= 1'b0;
      limit_feasible <= '0;
      limit_target   <= '0;
      bound_step     <= '0;
      target_step    <= '0;
      feasible_step  <= 1'b0;
    end else if (reload || advance) begin
      sched_ahead    <= sched_prev;
      weighted_ahead <= weighted_prev;
      bound_ahead    <= bound_prev;
      index_ahead    <= index_prev;
      extra_ahead    <= index_prev <= cfg_extra;
      limit_feasible <= 16'(bound_now - ((index_now >= 9'd2) ? 17'({index_now, 2'b00}) : 17'sd0));
      limit_target   <= 16'(bound_now - sched_prev);
      bound_step     <= 8'(bound_now - bound_prev);
      target_step    <= 6'(share) + 6'(extra_now);
      feasible_step  <= index_now == 9'd1;
    end
  end

  // CANDIDATES
  logic        [LEVELS-1:0] prev;          // one-hot previous level
  logic signed [15:0]       feasible;
  logic signed [15:0]       target;
  logic signed [15:0]       clamp;

  // offsets after an unclamped step, before its cost
  logic [7:0]         feasible_add;
  logic signed [15:0] feasible_sum;
  logic signed [15:0] target_sum;
  logic signed [15:0] clamp_sum;
  logic [7:0]         feasible_less;    // high bytes only
  logic [7:0]         target_less;
  logic [7:0]         clamp_less;

  assign feasible_add  = feasible_step ? 8'd8 : 8'd4;
  assign feasible_sum  = feasible + {8'h00, feasible_add};
  assign target_sum    = target + {10'h000, target_step};
  assign clamp_sum     = clamp + {8'h00, bound_step};
  assign feasible_less = 8'((feasible + {8'hff, feasible_add}) >> 8);
  assign target_less   = 8'((target + {8'hff, 2'b00, target_step}) >> 8);
  assign clamp_less    = 8'((clamp + {8'hff, bound_step}) >> 8);

  function automatic logic at_most(input logic [7:0] cost, input logic signed [15:0] allowance);
    at_most = (!allowance[15] && allowance[14:8] != 7'd0) || (allowance[15:8] == 8'd0 && cost <= allowance[7:0]);
  endfunction

  function automatic logic below(input logic [7:0] cost, input logic signed [15:0] allowance);
    below = (!allowance[15] && allowance[14:8] != 7'd0) || (allowance[15:8] == 8'd0 && cost < allowance[7:0]);
  endfunction

  logic [LEVELS-1:0]   qualify;
  logic [LEVELS-1:0]   clamped;
  logic [LEVELS*8-1:0] cost;
  logic [LEVELS*9-1:0] feasible_next;   // low byte and borrow
  logic [LEVELS*9-1:0] target_next;
  logic [LEVELS*9-1:0] clamp_next;
  logic [LEVELS*7-1:0] pad;

  for (genvar c = 0; c < LEVELS; c++) begin : g_candidate
    logic [7:0] step_cost;
    logic       fits;
    logic [8:0] feasible_diff;
    logic [8:0] target_diff;
    logic [8:0] clamp_diff;

    assign step_cost = prev[c] ? cost_repeat[8*c +: 8] : cost_change[8*c +: 8];
    assign fits      = prev[c] ? fits_repeat[c] : fits_change[c];
    assign cost[8*c +: 8] = step_cost;

    assign qualify[c] = fits && at_most(step_cost, feasible) && at_most(step_cost, target);
    assign clamped[c] = below(step_cost, clamp);

    assign feasible_diff = {1'b0, feasible_sum[7:0]} - {1'b0, step_cost};
    assign target_diff   = {1'b0, target_sum[7:0]} - {1'b0, step_cost};
    assign clamp_diff    = {1'b0, clamp_sum[7:0]} - {1'b0, step_cost};

    assign feasible_next[9*c +: 9] = clamped[c] ? {1'b0, limit_feasible[7:0]} : feasible_diff;
    assign target_next[9*c +: 9]   = clamped[c] ? {1'b0, limit_target[7:0]} : target_diff;
    assign clamp_next[9*c +: 9]    = clamped[c] ? {1'b0, bound_step} : clamp_diff;
    assign pad[7*c +: 7]           = clamped[c] ? clamp[6:0] - step_cost[6:0] : 7'd0;
  end

  // PICK
  // Level 15 always qualifies, so the last candidate is taken when no finer one is.
  logic [LEVELS-1:0] chosen;

  always_comb begin
    logic finer;
    finer = 1'b0;
    for (int c = 0; c < LAST; c++) begin
      chosen[c] = qualify[c] && !finer;
      finer = finer || qualify[c];
    end
    chosen[LAST] = !finer;
  end

  logic [7:0] chosen_cost;
  logic [8:0] chosen_feasible;
  logic [8:0] chosen_target;
  logic [8:0] chosen_clamp;
  logic [6:0] chosen_pad;
  logic       chosen_clamped;
  logic       chosen_changed;
  logic [3:0] chosen_level;

  always_comb begin
    chosen_cost     = '0;
    chosen_feasible = '0;
    chosen_target   = '0;
    chosen_clamp    = '0;
    chosen_pad      = '0;
    chosen_clamped  = 1'b0;
    chosen_changed  = 1'b0;
    chosen_level    = '0;
    for (int c = 0; c < LEVELS; c++) begin
      chosen_cost     = chosen_cost | ({8{chosen[c]}} & cost[8*c +: 8]);
      chosen_feasible = chosen_feasible | ({9{chosen[c]}} & feasible_next[9*c +: 9]);
      chosen_target   = chosen_target | ({9{chosen[c]}} & target_next[9*c +: 9]);
      chosen_clamp    = chosen_clamp | ({9{chosen[c]}} & clamp_next[9*c +: 9]);
      chosen_pad      = chosen_pad | ({7{chosen[c]}} & pad[7*c +: 7]);
      chosen_clamped  = chosen_clamped | (chosen[c] & clamped[c]);
      chosen_changed  = chosen_changed | (chosen[c] & !prev[c]);
      chosen_level    = chosen_level | ({4{chosen[c]}} & 4'((15 * c) / (LEVELS - 1)));
    end
  end

  // high byte after the pick
  function automatic logic [7:0] high_byte(input logic clamped_step, input logic borrow,
                                           input logic [7:0] limit, input logic [7:0] sum,
                                           input logic [7:0] sum_less);
    if (clamped_step) begin
      high_byte = limit;
    end else if (borrow) begin
      high_byte = sum_less;
    end else begin
      high_byte = sum;
    end
  endfunction

  // LOOP REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev     <= LEVELS'(1) << LAST;
      feasible <= '0;
      target   <= '0;
      clamp    <= '0;
    end else if (reload) begin
      prev     <= LEVELS'(1) << LAST;
      feasible <= start_feasible;
      target   <= 16'(cfg_share);
      clamp    <= start_clamp;
    end else if (advance) begin
      prev     <= chosen;
      feasible <= {high_byte(chosen_clamped, chosen_feasible[8], limit_feasible[15:8], feasible_sum[15:8],
                             feasible_less), chosen_feasible[7:0]};
      target   <= {high_byte(chosen_clamped, chosen_target[8], limit_target[15:8], target_sum[15:8],
                             target_less), chosen_target[7:0]};
      clamp    <= {high_byte(chosen_clamped, chosen_clamp[8], 8'h00, clamp_sum[15:8],
                             clamp_less), chosen_clamp[7:0]};
    end
  end

  // CODE
  logic [3:0] trunc;
  logic [11:0] planes;

  assign trunc = ({1'b0, chosen_level} + 5'(cost_weight) > 5'd15) ? 4'd15 : chosen_level + 4'(cost_weight);

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      planes[4*g +: 4] = (cost_length[4*g +: 4] > chosen_level) ? cost_length[4*g +: 4] - chosen_level : 4'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid   <= 1'b0;
      code_level   <= '0;
      code_changed <= 1'b0;
      code_trunc   <= '0;
      code_planes  <= '0;
      code_mag     <= '0;
      code_sign    <= '0;
      code_cost    <= '0;
      code_pad     <= '0;
    end else begin
      code_valid   <= cost_valid;
      code_level   <= chosen_level;
      code_changed <= chosen_changed;
      code_trunc   <= {3{trunc}};
      code_planes  <= planes;
      code_mag     <= cost_mag;
      code_sign    <= cost_sign;
      code_cost    <= chosen_cost[6:0];
      code_pad     <= chosen_pad;
    end
  end

endmodule
