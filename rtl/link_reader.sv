// Reads link words from the rate buffer into a prefetch FIFO and the link output register.
module link_reader (
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic         stop,
  input  logic         flush,
  input  logic         clear,
  input  logic [8:0]   write_pointer,   // buffer words, synchronized
  output logic [10:0]  read_gray,
  output logic [3:0]   read_enable,
  output logic [7:0]   read_address,
  input  logic [127:0] read_data,
  output logic [31:0]  link_data,
  output logic         link_valid,
  input  logic         link_ready
);

  localparam int DEPTH = 4;

  // READ POINTER
  // Consecutive link words sit in consecutive macros, so the four capture registers form the
  // prefetch FIFO. Occupancy counts the words read and not yet handed to the output register,
  // which keeps a read from overwriting a capture register that is still waiting. Both counts
  // are thermometer codes, so that a pop only shifts them.
  logic [10:0]      read_pointer;
  logic [10:0]      read_pointer_next;
  logic [DEPTH-1:0] occupancy;
  logic             available;
  logic             issue;

  assign available = read_pointer[10:2] != write_pointer;
  assign issue = !stop && !flush && available && !occupancy[DEPTH-1];
  assign read_pointer_next = read_pointer + {10'd0, issue};

  // The pointer and its Gray copy have no asynchronous reset. The flush handshake clears them
  // in this clock while the core side is stopped and ignores them.
  always_ff @(posedge link_clk) begin
    if (clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      read_enable[j] = issue && (read_pointer[1:0] == 2'(j));
    end
  end

  assign read_address = read_pointer[9:2];

  // CAPTURE REGISTERS
  logic             fetching;
  logic [1:0]       fetch_macro;
  logic [31:0]      capture [4];
  logic [DEPTH-1:0] landed;   // words in the capture registers

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      fetching <= 1'b0;
      fetch_macro <= '0;
      capture <= '{default: '0};
    end else begin
      fetching <= issue;
      fetch_macro <= read_pointer[1:0];
      for (int j = 0; j < 4; j++) begin
        if (fetching && fetch_macro == 2'(j)) begin
          capture[j] <= read_data[32*j +: 32];
        end
      end
    end
  end

  // OUTPUT REGISTER
  // link_ready arrives late in the cycle. Every register that it affects has its next state
  // computed both ways from registers alone, and the output register's load only picks one.
  logic [2:0]       occupancy_count;
  logic [1:0]       head;
  logic             waiting;
  logic             load;
  logic [DEPTH-1:0] occupancy_hold;
  logic [DEPTH-1:0] occupancy_pop;
  logic [DEPTH-1:0] landed_hold;
  logic [DEPTH-1:0] landed_pop;

  always_comb begin
    occupancy_count = '0;
    for (int k = 0; k < DEPTH; k++) begin
      occupancy_count = occupancy_count + {2'd0, occupancy[k]};
    end
  end

  assign head = read_pointer[1:0] - occupancy_count[1:0];
  assign waiting = landed[0];
  assign occupancy_hold = flush ? '0 : (issue ? {occupancy[DEPTH-2:0], 1'b1} : occupancy);
  assign occupancy_pop = flush ? '0 : (issue ? occupancy : {1'b0, occupancy[DEPTH-1:1]});
  assign landed_hold = flush ? '0 : (fetching ? {landed[DEPTH-2:0], 1'b1} : landed);
  assign landed_pop = flush ? '0 : (fetching ? landed : {1'b0, landed[DEPTH-1:1]});
  assign load = link_ready || !link_valid;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      occupancy <= '0;
      landed <= '0;
      link_valid <= 1'b0;
      link_data <= '0;
    end else if (load && waiting) begin
      occupancy <= occupancy_pop;
      landed <= landed_pop;
      link_valid <= !flush;
      link_data <= capture[head];
    end else begin
      occupancy <= occupancy_hold;
      landed <= landed_hold;
      link_valid <= !load && !flush;
    end
  end

endmodule
