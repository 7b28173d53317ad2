// Dual-clock rate buffer of 256 buffer words with the flush handshake and the link reader.
module rate_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic         write,
  input  logic [127:0] write_data,
  output logic         full,
  output logic         stop,
  output logic [31:0]  link_data,
  output logic         link_valid,
  input  logic         link_ready
);

  // CROSSINGS
  // The synchronizers have no reset, so that each side keeps seeing the other one through a
  // reset of its own domain. The handshake then finishes within the reset.
  logic        core_live;
  logic        core_stop;
  logic        link_live;
  logic        link_stop;
  logic        core_live_seen;
  logic        core_stop_seen;
  logic        link_live_seen;
  logic        link_stop_seen;
  logic [8:0]  write_gray;
  logic [8:0]  write_gray_seen;
  logic [10:0] read_gray;
  logic [10:0] read_gray_seen;

  sync_2ff u_core_live_sync (
    .clk      (link_clk),
    .rst_n    (1'b1),
    .async_in (core_live),
    .sync_out (core_live_seen)
  );

  sync_2ff u_core_stop_sync (
    .clk      (link_clk),
    .rst_n    (1'b1),
    .async_in (core_stop),
    .sync_out (core_stop_seen)
  );

  sync_2ff #(
    .WIDTH (9)
  ) u_write_gray_sync (
    .clk      (link_clk),
    .rst_n    (1'b1),
    .async_in (write_gray),
    .sync_out (write_gray_seen)
  );

  sync_2ff u_link_live_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (link_live),
    .sync_out (link_live_seen)
  );

  sync_2ff u_link_stop_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (link_stop),
    .sync_out (link_stop_seen)
  );

  sync_2ff #(
    .WIDTH (11)
  ) u_read_gray_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (read_gray),
    .sync_out (read_gray_seen)
  );

  // CORE SIDE HANDSHAKE
  // core_live is the core's own reset, passed on as a flush request. core_stop is the state
  // that the link side waits for before it clears its pointer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_live <= 1'b0;
      core_stop <= 1'b1;
    end else begin
      core_live <= 1'b1;
      core_stop <= !link_live_seen;
    end
  end

  assign stop = core_stop;

  // WRITE POINTER
  logic [8:0]  write_pointer;
  logic [8:0]  write_pointer_next;
  logic [10:0] read_binary_seen;
  logic [8:0]  read_words_seen;
  logic        accept;

  always_comb begin
    for (int b = 0; b < 11; b++) begin
      read_binary_seen[b] = ^(read_gray_seen >> b);
    end
  end

  assign read_words_seen = read_binary_seen[10:2];
  assign full = (write_pointer[8] != read_words_seen[8]) && (write_pointer[7:0] == read_words_seen[7:0]);
  assign accept = write && !full && !core_stop;
  assign write_pointer_next = write_pointer + {8'd0, accept};

  // The pointer and its Gray copy have no asynchronous reset. They are cleared in this clock
  // once the link side has stopped and ignores them.
  always_ff @(posedge clk) begin
    if (core_stop && link_stop_seen) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // LINK SIDE HANDSHAKE
  // The reader is flushed on the same edge that raises link_stop, so link_valid is never high
  // while the link side is stopped.
  logic link_halt;

  assign link_halt = !core_live_seen;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_live <= 1'b0;
      link_stop <= 1'b1;
    end else begin
      link_live <= 1'b1;
      link_stop <= link_halt;
    end
  end

  // LINK READER
  logic [8:0]   write_pointer_seen;
  logic [3:0]   read_enable;
  logic [7:0]   read_address;
  logic [127:0] read_data;

  always_comb begin
    for (int b = 0; b < 9; b++) begin
      write_pointer_seen[b] = ^(write_gray_seen >> b);
    end
  end

  link_reader u_reader (
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .stop          (link_stop),
    .flush         (link_halt),
    .clear         (link_stop && core_stop_seen),
    .write_pointer (write_pointer_seen),
    .read_gray     (read_gray),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .link_data     (link_data),
    .link_valid    (link_valid),
    .link_ready    (link_ready)
  );

  // MEMORY
  // Buffer word w holds link word j at address w of macro j.
  for (genvar j = 0; j < 4; j++) begin : g_bank
    sram_rate u_bank (
      .write_clk     (clk),
      .write_enable  (accept),
      .write_address (write_pointer[7:0]),
      .write_data    (write_data[32*j +: 32]),
      .read_clk      (link_clk),
      .read_enable   (read_enable[j]),
      .read_address  (read_address),
      .read_data     (read_data[32*j +: 32])
    );
  end

  // POINTER CROSSING CHECKS
  // Outside a stop a synchronized pointer may only hold or advance. Bits of a pointer may take
  // up to 7.0 ns to cross, which can bring two read steps into one core cycle and three write
  // steps into one link cycle, so those are the limits. The first clock tick is skipped, since
  // the registers may hold any value before the reset has been clocked in.
  assert property (@(posedge clk)
    $past(1'b1) && !core_stop && !$past(core_stop) |-> 11'(read_binary_seen - $past(read_binary_seen)) <= 11'd2);

  assert property (@(posedge link_clk)
    $past(1'b1) && !link_stop && !$past(link_stop) |-> 9'(write_pointer_seen - $past(write_pointer_seen)) <= 9'd3);

endmodule
