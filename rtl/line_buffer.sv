// Even-line store of six macros with a write chain and a read chain.
module line_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pixel_valid,
  input  logic        pixel_odd,
  input  logic        line_begin,
  input  logic        pair_valid,
  input  logic        pair_odd,
  input  logic        pair_first,
  input  logic        pair_last,
  input  logic [63:0] color_pair,
  output logic [63:0] even_pair,
  output logic [63:0] odd_pair,
  output logic        match_valid,
  output logic        match_first,
  output logic        match_last
);

  // Macro k holds pairs 6a+k of a line at address a. Both chains move pairs from macro 5
  // towards macro 0, one pair a cycle, so every chain register talks to one macro only.

  // GROUP PHASE
  logic [2:0] phase;      // position of the pair at the chain input within its group of six
  logic       phase_last;
  logic       flushing;   // padding shifts that place a partial group
  logic       shift;

  assign phase_last = phase == 3'd5;
  assign shift      = (pair_valid & ~pair_odd) | flushing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase    <= '0;
      flushing <= 1'b0;
    end else begin
      if (line_begin) begin
        phase <= '0;
      end else if (pair_valid | flushing) begin
        phase <= phase_last ? 3'd0 : phase + 3'd1;
      end
      flushing <= (flushing | (pair_valid & ~pixel_valid & ~pair_odd)) & ~phase_last;
    end
  end

  // MACRO CONTROL
  logic       write_now;
  logic       read_now;
  logic       load;
  logic [7:0] address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_now <= 1'b0;
      read_now  <= 1'b0;
      load      <= 1'b0;
      address   <= '0;
    end else begin
      write_now <= shift & phase_last;
      read_now  <= pixel_valid & pixel_odd & (line_begin | phase_last);
      load      <= read_now;
      if (line_begin) begin
        address <= '0;
      end else if (write_now | read_now) begin
        address <= address + 8'd1;
      end
    end
  end

  // WRITE CHAIN
  logic             write_clk;
  logic [5:0][63:0] write_chain;

  clock_gate u_write_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_chain <= '0;
    end else begin
      write_chain <= {color_pair, write_chain[5:1]};
    end
  end

  // MACROS
  logic [5:0][63:0] read_data;

  for (genvar k = 0; k < 6; k++) begin : g_macro
    sram_line u_macro (
      .clk        (clk),
      .enable     (write_now | read_now),
      .write      (write_now),
      .address    (address),
      .write_data (write_chain[k]),
      .read_data  (read_data[k])
    );
  end

  // READ CHAIN
  // Macro outputs go straight into the chain through the load multiplexer only, since the read
  // takes most of the cycle. Register 5 always takes its macro's output, which holds between
  // reads, because its shifted value is never used.
  logic             read_clk;
  logic [5:0][63:0] read_chain;

  clock_gate u_read_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (load | match_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_chain <= '0;
    end else begin
      read_chain <= load ? read_data : {read_data[5], read_chain[5:1]};
    end
  end

  assign even_pair = read_chain[0];

  // ODD LINE DELAY
  // Two stages match the macro read and the chain load.
  logic [63:0] odd_delay;
  logic        odd_valid;
  logic        odd_first;
  logic        odd_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_delay   <= '0;
      odd_pair    <= '0;
      odd_valid   <= 1'b0;
      odd_first   <= 1'b0;
      odd_last    <= 1'b0;
      match_valid <= 1'b0;
      match_first <= 1'b0;
      match_last  <= 1'b0;
    end else begin
      odd_delay   <= color_pair;
      odd_pair    <= odd_delay;
      odd_valid   <= pair_valid & pair_odd;
      odd_first   <= pair_first;
      odd_last    <= pair_last;
      match_valid <= odd_valid;
      match_first <= odd_first;
      match_last  <= odd_last;
    end
  end

endmodule
