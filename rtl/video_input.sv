// Video port registers and the frame, line and slice timing.
module video_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        vid_de,
  input  logic        vid_vs,
  input  logic [59:0] vid_data,
  input  logic [8:0]  slice_pairs,
  output logic [59:0] port_data,
  output logic        packet_valid,
  output logic        blanking,
  output logic        frame_opening,
  output logic        pixel_valid,
  output logic        pixel_odd,
  output logic        line_begin,
  output logic        pair_valid,
  output logic        pair_odd,
  output logic        pair_first,
  output logic        pair_last,
  output logic        frame_start,
  output logic        frame_end,
  output logic        pipe_enable,
  output logic        status_frame_active
);

  // PORT REGISTERS
  logic port_de;
  logic port_vs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_de   <= 1'b0;
      port_vs   <= 1'b0;
      port_data <= '0;
    end else begin
      port_de   <= vid_de;
      port_vs   <= vid_vs;
      port_data <= vid_data;
    end
  end

  // FRAME STATE
  logic waiting;      // blanking seen, no line yet
  logic frame_open;
  logic line_odd;
  logic line_end;

  assign packet_valid  = port_de & port_vs;
  assign blanking      = port_vs;
  assign frame_opening = port_de & ~port_vs & waiting;
  assign pixel_valid   = port_de & ~port_vs & (frame_open | waiting);
  assign pixel_odd     = line_odd;
  assign line_begin    = pixel_valid & ~pair_valid;
  assign line_end      = pair_valid & ~pixel_valid;

  // video after reset is dropped until the first blanking, so waiting starts low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting    <= 1'b0;
      frame_open <= 1'b0;
      line_odd   <= 1'b0;
    end else if (port_vs) begin
      waiting    <= 1'b1;
      frame_open <= 1'b0;
      line_odd   <= 1'b0;
    end else begin
      waiting    <= waiting & ~frame_opening;
      frame_open <= frame_open | frame_opening;
      line_odd   <= line_odd ^ line_end;
    end
  end

  assign status_frame_active = frame_open;

  // SLICE POSITION
  logic [8:0] slice_count;   // pairs already taken in the slice
  logic [8:0] slice_position;
  logic [8:0] slice_next;
  logic       slice_done;

  assign slice_position = line_begin ? 9'd0 : slice_count;
  assign slice_next     = slice_position + 9'd1;
  assign slice_done     = slice_next == slice_pairs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_count <= '0;
    end else if (pixel_valid) begin
      slice_count <= slice_done ? 9'd0 : slice_next;
    end
  end

  // PAIR STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_odd   <= 1'b0;
      pair_first <= 1'b0;
      pair_last  <= 1'b0;
    end else begin
      pair_valid <= pixel_valid;
      pair_odd   <= line_odd;
      pair_first <= pixel_valid & (slice_position == 9'd0);
      pair_last  <= pixel_valid & slice_done;
    end
  end

  // FRAME START AND END
  logic [8:0] end_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_count   <= '0;
      frame_start <= 1'b0;
      frame_end   <= 1'b0;
    end else begin
      if (port_vs & frame_open) begin
        end_count <= 9'd256;
      end else if (end_count != 9'd0) begin
        end_count <= end_count - 9'd1;
      end
      frame_start <= frame_opening;
      frame_end   <= end_count == 9'd1;
    end
  end

  // PIPELINE ENABLE
  // The enable rises when an even line ends, long before the odd line arrives, because the odd
  // line is seen only three cycles ahead of its first Haar output. The hold covers the last pair's
  // four stages and 256 more cycles.
  logic [8:0] hold_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count  <= '0;
      pipe_enable <= 1'b0;
    end else begin
      if (line_end & line_odd) begin
        hold_count <= 9'd258;
      end else if (hold_count != 9'd0) begin
        hold_count <= hold_count - 9'd1;
      end
      pipe_enable <= line_odd | (hold_count != 9'd0);
    end
  end

endmodule
