// Starts the netlist from unknown values and checks that no control output is unknown after reset.
module reset_x_tb;

  localparam real CLK_NS = 7.142;
  localparam real LINK_NS = 8.0;
  localparam int RESET_LINK_CYCLES = 16;
  localparam int WATCH_CYCLES = 200;

  logic        clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        link_rst_n = 1'b0;
  logic [7:0]  scan_out;
  logic [31:0] link_data;
  logic        link_valid;
  logic        status_frame_active;
  logic        status_overflow;
  logic        status_cfg_error;

  int unknown;
  int watched;

  lyddite_enc dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .vid_de              (1'b0),
    .vid_hs              (1'b0),
    .vid_vs              (1'b0),
    .vid_data            (60'd0),
    .status_frame_active (status_frame_active),
    .status_overflow     (status_overflow),
    .status_cfg_error    (status_cfg_error),
    .link_clk            (link_clk),
    .link_rst_n          (link_rst_n),
    .link_data           (link_data),
    .link_valid          (link_valid),
    .link_ready          (1'b1),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             (8'h00),
    .scan_out            (scan_out)
  );

  always #(CLK_NS / 2) clk = ~clk;

  initial begin
    #1.3;
    forever #(LINK_NS / 2) link_clk = ~link_clk;
  end

  // RESET AT ITS MINIMUM LENGTH
  initial begin
    repeat (RESET_LINK_CYCLES) @(posedge link_clk);
    #0.5;
    rst_n = 1'b1;
    link_rst_n = 1'b1;
  end

  // CONTROL OUTPUTS
  // Checked on every core edge from four cycles after the release, once both synchronizers have
  // let the reset go.
  initial begin
    unknown = 0;
    watched = 0;
    wait (rst_n && link_rst_n);
    repeat (4) @(posedge clk);
    repeat (WATCH_CYCLES) begin
      @(negedge clk);
      watched++;
      if ($isunknown({status_frame_active, status_overflow, status_cfg_error, link_valid, scan_out})) begin
        unknown++;
        if (unknown < 10)
          $display("RESET FAIL unknown output at %0t: frame_active %b overflow %b cfg_error %b valid %b scan_out %b",
                   $time, status_frame_active, status_overflow, status_cfg_error, link_valid, scan_out);
      end
    end
    $display("reset: %0d cycles watched, %0d with an unknown control output", watched, unknown);
    if (unknown == 0 && watched == WATCH_CYCLES) $display("RESET PASS");
    else $error("RESET FAIL");
    $finish;
  end

  initial begin
    #100000;
    $error("RESET FAIL watchdog");
    $finish;
  end

endmodule
