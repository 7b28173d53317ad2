// Shifts a random pattern through every scan chain of the stitched netlist and checks each output.
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PERIOD_NS = 40;

  logic        clk = 1'b0;
  logic        link_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [31:0] link_data;
  logic        link_valid;
  logic        status_frame_active;
  logic        status_overflow;
  logic        status_cfg_error;

  int length [CHAINS];
  int longest;
  int failures;
  int checked;
  bit history [CHAINS][$];

  lyddite_enc dut (
    .clk                 (clk),
    .rst_n               (1'b1),
    .vid_de              (1'b0),
    .vid_hs              (1'b0),
    .vid_vs              (1'b0),
    .vid_data            (60'd0),
    .status_frame_active (status_frame_active),
    .status_overflow     (status_overflow),
    .status_cfg_error    (status_cfg_error),
    .link_clk            (link_clk),
    .link_rst_n          (1'b1),
    .link_data           (link_data),
    .link_valid          (link_valid),
    .link_ready          (1'b0),
    .scan_en             (1'b1),
    .scan_mode           (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // CLOCKS
  // Chains 0 to 6 shift on clk and chain 7 on link_clk, a quarter period apart.
  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) link_clk = ~link_clk;
  end

  // CHAIN LENGTHS
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("SCAN FAIL no length given for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // SHIFT AND COMPARE
  // Each chain is fed on its own clock's falling edge and read just before its rising edge.
  task automatic shift_chain(input int chain, input int cycles);
    logic        bit_in;
    logic [15:0] pattern;
    pattern = 16'hACE1 ^ 16'(chain * 4099);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (chain == 7) @(negedge link_clk); else @(negedge clk);
      pattern = {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};
      bit_in = pattern[0];
      scan_in[chain] = bit_in;
      history[chain].push_back(bit_in);
      if (chain == 7) @(posedge link_clk); else @(posedge clk);
      #1;
      // after the rising edge of cycle c the last flop holds the bit of cycle c - length + 1
      if (cycle >= length[chain] - 1) begin
        checked++;
        if (scan_out[chain] !== history[chain][cycle - length[chain] + 1]) begin
          failures++;
          if (failures < 10)
            $display("SCAN FAIL chain %0d cycle %0d: out %b, expected %b", chain, cycle,
                     scan_out[chain], history[chain][cycle - length[chain] + 1]);
        end
      end
    end
  endtask

  initial begin
    failures = 0;
    checked = 0;
    #1;
    fork
      shift_chain(0, longest + 64);
      shift_chain(1, longest + 64);
      shift_chain(2, longest + 64);
      shift_chain(3, longest + 64);
      shift_chain(4, longest + 64);
      shift_chain(5, longest + 64);
      shift_chain(6, longest + 64);
      shift_chain(7, longest + 64);
    join
    if (checked == 0) failures++;
    $display("scan shift: %0d bits compared over %0d chains, %0d wrong", checked, CHAINS, failures);
    if (failures == 0) $display("SCAN PASS");
    else $error("SCAN FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * 4000);
    $error("SCAN FAIL watchdog");
    $finish;
  end

endmodule
