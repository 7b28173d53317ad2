`timescale 1ns/1ps

module lyddite_enc_tb;

  localparam logic [31:0] HEADER_SYNC = 32'h4C594431;
  localparam int RESET_EDGES = 16;
  localparam int STATUS_DELAY = 2;
  localparam int STATUS_LATENCY = 4;
  localparam int CORE_STOP_LINK_CYCLES = 8;
  localparam int OVERFLOW_CLEAR_CYCLES = 8;
  localparam int STALL_LIMIT = 20000;
  localparam int IDLE_LINK_CYCLES = 512;
  localparam int FRAME_END_CYCLES = 258;
  // Inputs change this long after the clock edge, so no simulator can let a flop behind a
  // clock gate see the new value on the same edge.
  localparam real INPUT_DELAY = 1.0;

  // PORTS
  logic        clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        link_rst_n = 1'b0;
  logic        vid_de = 1'b0;
  logic        vid_hs = 1'b0;
  logic        vid_vs = 1'b1;
  logic [59:0] vid_data = '0;
  logic        link_ready = 1'b0;
  logic        status_frame_active;
  logic        status_overflow;
  logic        status_cfg_error;
  logic [31:0] link_data;
  logic        link_valid;
  logic [7:0]  scan_out;

  lyddite_enc dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .vid_de              (vid_de),
    .vid_hs              (vid_hs),
    .vid_vs              (vid_vs),
    .vid_data            (vid_data),
    .status_frame_active (status_frame_active),
    .status_overflow     (status_overflow),
    .status_cfg_error    (status_cfg_error),
    .link_clk            (link_clk),
    .link_rst_n          (link_rst_n),
    .link_data           (link_data),
    .link_valid          (link_valid),
    .link_ready          (link_ready),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             (8'h00),
    .scan_out            (scan_out)
  );

  // Waveforms hold the ports and the design only, because tracing the bench's own variables
  // makes Verilator 5.046 stop with an internal error in V3Localize.
  // verilator tracing_off

  // RUN SETTINGS
  string test_name = "workload";
  real   clk_period = 7.142;
  real   link_period = 8.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("link_period_ns=%f", link_period));
    void'($value$plusargs("period_ns=%f", clk_period));
  end

  // CLOCKS
  // link_clk starts at an unrelated phase, as the clocks are asynchronous
  initial begin
    #0.1;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #1.37;
    forever #(link_period / 2.0) link_clk = ~link_clk;
  end

  // FAILURE
  // the run goes on to the end of the time step after $finish, so only the first failure is printed
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL %s: %s (at %0t)", test_name, reason, $time);
    failed = 1'b1;
    $finish(0);
  endtask

  // TEST PICTURES
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [29:0] pattern_pixel(input int pattern, input int seed, input int frame,
                                                input int line, input int col);
    logic [31:0] h;
    logic [31:0] base;
    logic [9:0]  red;
    logic [9:0]  green;
    logic [9:0]  blue;
    logic [9:0]  level;
    h = mix(32'(seed) * 32'h9E3779B1 + 32'(frame) * 32'h85EBCA77 + 32'(line) * 32'hC2B2AE3D
            + 32'(col));
    base = (32'(3 * col) + 32'(5 * line) + 32'(7 * frame)) & 32'd1023;
    level = (((col >> 2) ^ (line >> 1)) & 1) != 0 ? 10'd1023 : 10'd0;
    case (pattern)
      1: begin
        red = 10'd300;
        green = 10'd600;
        blue = 10'd900;
      end
      2: begin
        red = h[9:0];
        green = h[19:10];
        blue = h[29:20];
      end
      3: begin
        red = 10'(base + 32'(h[4:0]));
        green = 10'(32'(col >> 2) + 32'd200 + 32'(h[8:5]));
        blue = 10'(32'd1023 - base + 32'(h[11:9]));
      end
      4: begin
        red = h[0] ? 10'd1023 : 10'd0;
        green = h[1] ? 10'd1023 : 10'd0;
        blue = h[2] ? 10'd1023 : 10'd0;
      end
      5: begin
        red = level;
        green = level;
        blue = 10'd1023 - level;
      end
      6: begin
        red = 10'd16 + 10'(h[2:0]);
        green = 10'd16 + 10'(h[5:3]);
        blue = 10'd16 + 10'(h[8:6]);
      end
      7: begin
        red = ((col >> 5) & 1) != 0 ? h[9:0] : 10'd0;
        green = ((col >> 5) & 1) != 0 ? h[19:10] : 10'd0;
        blue = ((col >> 5) & 1) != 0 ? h[29:20] : 10'd0;
      end
      // Co swings fully from line to line, signed by the seed's bit for the column
      8: begin
        red = (seed[col % 32] ^ line[0]) != 0 ? 10'd1023 : 10'd0;
        green = 10'd512;
        blue = 10'd1023 - red;
      end
      default: begin
        red = 10'd0;
        green = 10'd0;
        blue = 10'd0;
      end
    endcase
    return {red, green, blue};
  endfunction

  // EXPECTED FRAMES
  logic [31:0] expected_words[$];
  int          frame_offset[$];
  int          frame_length[$];
  bit          frame_complete[$];

  task automatic load_expected(input string path);
    int    handle;
    string text;
    string kind;
    int    count;
    logic [31:0] word;
    handle = $fopen(path, "r");
    if (handle == 0) fail({"cannot open ", path});
    while ($fgets(text, handle) > 0) begin
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n") continue;
      if ($sscanf(text, "frame %d %s", count, kind) != 2) fail({"bad line in ", path, ": ", text});
      frame_offset.push_back(expected_words.size());
      frame_length.push_back(count);
      frame_complete.push_back(kind == "complete");
      while (count > 0) begin
        if ($fgets(text, handle) <= 0) fail({"short frame in ", path});
        if (text[0] == "#") continue;
        if ($sscanf(text, "%h", word) != 1) fail({"bad word in ", path, ": ", text});
        expected_words.push_back(word);
        count--;
      end
    end
    $fclose(handle);
    if (frame_length.size() == 0) fail({"no frames in ", path});
  endtask

  // CYCLE COUNTS
  longint clk_cycle = 0;
  longint active_cycles = 0;
  int     core_quiet = 0;
  bit     started = 1'b0;

  longint watchdog_cycle = 0;

  always @(posedge clk) begin
    if (watchdog_cycle != 0 && clk_cycle > watchdog_cycle) fail("watchdog expired");
    clk_cycle <= clk_cycle + 1;
    core_quiet <= rst_n ? core_quiet + 1 : 0;
    if (vid_de && !vid_vs) active_cycles <= active_cycles + 1;
  end

  // LINK READY
  // window and burst patterns repeat ready_mask, bit 0 first, every ready_period cycles
  logic [63:0] ready_mask = '1;
  int          ready_period = 64;
  int          ready_percent = 100;
  logic [31:0] ready_seed = 32'd1;
  int          ready_phase = 0;
  bit          ready_stall = 1'b0;
  bit          link_reset_edge = 1'b0;

  always @(posedge link_clk) begin
    ready_phase = ready_phase + 1 < ready_period ? ready_phase + 1 : 0;
    ready_seed = ready_seed * 32'd1103515245 + 32'd12345;
    link_reset_edge = !link_rst_n;
    #(INPUT_DELAY);
    // held high during a link reset, so the first cycle after it offers a transfer
    if (link_reset_edge || !link_rst_n)
      link_ready = 1'b1;
    else if (ready_stall)
      link_ready = 1'b0;
    else
      link_ready = ready_mask[ready_phase] && ready_seed[30:16] % 100 < ready_percent;
  end

  task automatic set_ready(input string mode, input int first, input int second);
    ready_phase = 0;
    ready_mask = '1;
    ready_period = 64;
    ready_percent = 100;
    if (mode == "window") begin
      ready_period = first + second;
      ready_mask = ~((64'd1 << first) - 64'd1);
    end
    if (mode == "burst") begin
      ready_period = first + second;
      ready_mask = (64'd1 << first) - 64'd1;
    end
    if (mode == "random") begin
      ready_percent = first;
      ready_seed = 32'(second);
    end
  endtask

  // RESETS
  string  reset_kinds[$];
  longint reset_cycles[$];
  int     reset_phases[$];

  initial begin
    forever begin
      @(posedge clk);
      if (reset_cycles.size() != 0 && clk_cycle >= reset_cycles[0]) begin
        void'(reset_cycles.pop_front());
        reset_pulse(reset_kinds.pop_front(), reset_phases.pop_front());
      end
    end
  end

  task automatic reset_pulse(input string kind, input int phase_ps);
    #(phase_ps / 1000.0);
    assert_reset(kind);
    fork
      repeat (RESET_EDGES) @(posedge clk);
      repeat (RESET_EDGES) @(posedge link_clk);
    join
    #(phase_ps / 1000.0);
    release_reset(kind);
  endtask

  task automatic assert_reset(input string kind);
    if (kind == "core" || kind == "both") rst_n = 1'b0;
    if (kind == "link" || kind == "both") link_rst_n = 1'b0;
  endtask

  task automatic release_reset(input string kind);
    if (kind == "core" || kind == "both") rst_n = 1'b1;
    if (kind == "link" || kind == "both") link_rst_n = 1'b1;
  endtask

  // EXPECTED STATUS
  // the status outputs follow the port exactly STATUS_DELAY cycles after the deciding input
  bit     expected_cfg_error = 1'b0;
  bit     expected_active = 1'b0;
  bit     cfg_next = 1'b0;
  bit     active_next = 1'b0;
  longint cfg_change = -1;
  longint active_change = -1;
  int     pending_cfg_error = -1;
  bit     overflow_allowed = 1'b0;

  task automatic expect_cfg_error(input bit value);
    cfg_next = value;
    cfg_change = clk_cycle + STATUS_DELAY;
  endtask

  task automatic expect_active(input bit value);
    active_next = value;
    active_change = clk_cycle + STATUS_DELAY;
  endtask

  // VIDEO DRIVER
  bit    video_armed = 1'b0;
  string held_reset = "";
  longint held_since = 0;
  bit    frame_started = 1'b0;
  event  frame_start_event;
  longint vs_rise_cycle = 0;
  int    vs_delay = 0;        // blanking cycles with vid_vs low after the next frame's last line

  always @(posedge clk) begin
    if (!rst_n) video_armed <= 1'b0;
    else if (vid_vs && core_quiet >= STATUS_LATENCY) video_armed <= 1'b1;
  end

  task automatic drive(input logic de, input logic vs, input logic [59:0] data,
                       input logic hs = 1'b0);
    @(posedge clk);
    #(INPUT_DELAY);
    vid_hs = hs;
    vid_de = de;
    vid_vs = vs;
    vid_data = data;
  endtask

  task automatic send_frame(input int index, input int pattern, input int seed, input int lines,
                            input int width, input int hblank, input int lead);
    drive(1'b0, 1'b0, '0);
    if (pending_cfg_error >= 0) expect_cfg_error(pending_cfg_error[0]);
    pending_cfg_error = -1;
    repeat (lead - 1) drive(1'b0, 1'b0, '0);
    for (int line = 0; line < lines; line++) begin
      for (int pair = 0; pair < width / 2; pair++) begin
        drive(1'b1, 1'b0, {pattern_pixel(pattern, seed, index, line, 2 * pair + 1),
                           pattern_pixel(pattern, seed, index, line, 2 * pair)});
        if (line == 0 && pair == 0) begin
          // a held reset ends just before the first pixel is sampled
          if (held_reset != "") begin
            if (clk_cycle - held_since < RESET_EDGES + 2) fail("held reset shorter than its minimum");
            #0.5;
            release_reset(held_reset);
            held_reset = "";
          end
          if (video_armed && rst_n) expect_active(1'b1);
          -> frame_start_event;
        end
      end
      if (line < lines - 1) begin
        // vid_hs carries a sync pulse, which the design must ignore
        for (int cycle = 0; cycle < hblank; cycle++) drive(1'b0, 1'b0, '0, cycle >= 8 && cycle < 40);
      end
    end
    repeat (vs_delay) drive(1'b0, 1'b0, '0);
    vs_delay = 0;
    drive(1'b0, 1'b1, '0);
    expect_active(1'b0);
    vs_rise_cycle = clk_cycle;
  endtask

  // STATUS CHECKS
  always @(posedge clk) begin
    if (started) begin
      if ($isunknown({status_frame_active, status_overflow, status_cfg_error, scan_out}))
        fail("status output unknown after reset");
      if (!rst_n) begin
        expected_cfg_error = 1'b0;
        expected_active = 1'b0;
        cfg_change = -1;
        active_change = -1;
      end
      if (clk_cycle == cfg_change) expected_cfg_error = cfg_next;
      if (clk_cycle == active_change) expected_active = active_next;
      if (status_cfg_error != expected_cfg_error)
        fail($sformatf("status_cfg_error is %b, expected %b", status_cfg_error, expected_cfg_error));
      if (status_frame_active != expected_active)
        fail($sformatf("status_frame_active is %b, expected %b", status_frame_active,
                       expected_active));
      if (core_quiet >= STATUS_LATENCY && status_overflow && !overflow_allowed)
        fail("status_overflow raised where the run expects none");
    end
  end

  // OVERFLOW STALL
  longint stall_cycles[$];

  initial begin
    forever begin
      @(posedge clk);
      if (stall_cycles.size() != 0 && clk_cycle >= stall_cycles[0]) begin
        void'(stall_cycles.pop_front());
        stall_link();
      end
    end
  end

  task automatic stall_link();
    int waited;
    overflow_allowed = 1'b1;
    ready_stall = 1'b1;
    waited = 0;
    while (!status_overflow) begin
      @(posedge clk);
      waited++;
      if (waited > STALL_LIMIT) fail("status_overflow never rose with link_ready held low");
    end
    ready_stall = 1'b0;
    frame_started = 1'b0;
    while (!frame_started) begin
      @(posedge clk);
      if (!status_overflow && !frame_started) fail("status_overflow fell before the next frame");
    end
    repeat (OVERFLOW_CLEAR_CYCLES) @(posedge clk);
    if (status_overflow) fail("status_overflow still high after the next frame start");
    overflow_allowed = 1'b0;
  endtask

  always @(frame_start_event) frame_started = 1'b1;

  // LINK RECEIVER
  logic [31:0] frame_words[$];
  int          next_frame = 0;
  int          frames_matched = 0;
  longint      exact_pixels = 0;
  longint      words_received = 0;
  bit          hold_valid = 1'b0;
  logic [31:0] hold_data = '0;
  bit          reset_seen = 1'b0;
  int          core_reset_cycles = 0;
  int          idle_cycles = 0;
  longint      header_cycle = 0;
  longint      last_word_cycle = 0;
  longint      last_word_vs_rise = 0;

  function automatic bit frame_agrees(input int index, input bit whole);
    if (frame_words.size() > frame_length[index]) return 1'b0;
    if (whole && frame_words.size() != frame_length[index]) return 1'b0;
    foreach (frame_words[position])
      if (frame_words[position] !== expected_words[frame_offset[index] + position]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic report_mismatch(input int index);
    int position;
    position = 0;
    while (position < frame_words.size() && position < frame_length[index]
           && frame_words[position] === expected_words[frame_offset[index] + position])
      position++;
    if (position < frame_words.size() && position < frame_length[index])
      fail($sformatf("expected frame %0d word %0d is %08h, received %08h", index, position,
                     expected_words[frame_offset[index] + position], frame_words[position]));
    fail($sformatf("expected frame %0d has %0d words, received %0d", index, frame_length[index],
                   frame_words.size()));
  endtask

  // pixels of the slices whose words all arrived exactly
  task automatic count_exact_pixels(input int index);
    int bits;
    int slice_width;
    int payload;
    int slices;
    bits = int'(expected_words[frame_offset[index] + 1] & 32'hFFFF);
    slice_width = int'((expected_words[frame_offset[index] + 2] >> 16) & 32'h3FF);
    payload = frame_length[index] - 4;
    if (bits == 0 || frame_words.size() < 4) return;
    slices = payload * 31 / bits;
    for (int slice = 0; slice < slices; slice++) begin
      int last;
      last = 4 + ((slice + 1) * bits - 1) / 31;
      if (last < frame_words.size()) exact_pixels += 2 * slice_width;
    end
  endtask

  // the final partial buffer word is written at frame end, never earlier
  task automatic check_frame_end(input int index);
    int bits;
    int pair_bits;
    int pairs;
    int payload_bits;
    bits = int'(expected_words[frame_offset[index] + 1] & 32'hFFFF);
    pair_bits = int'((expected_words[frame_offset[index] + 1] >> 16) & 32'hFFF)
                / int'((expected_words[frame_offset[index] + 2] >> 16) & 32'h3FF) * bits;
    payload_bits = (frame_length[index] - 4) * 31;
    if (pair_bits < 124) return;
    pairs = payload_bits / pair_bits;
    if (pairs * pair_bits % 124 == 0) return;
    if (last_word_vs_rise < header_cycle || last_word_cycle < last_word_vs_rise + FRAME_END_CYCLES)
      fail($sformatf("last word of expected frame %0d left before the frame end", index));
  endtask

  task automatic close_frame();
    if (frame_words.size() == 0) return;
    forever begin
      if (next_frame >= frame_length.size())
        fail($sformatf("frame of %0d words after the last expected frame", frame_words.size()));
      if (frame_complete[next_frame]) begin
        if (!frame_agrees(next_frame, 1'b1)) report_mismatch(next_frame);
        break;
      end
      if (frame_agrees(next_frame, 1'b0)
          && !(next_frame + 1 < frame_length.size() && frame_agrees(next_frame + 1, 1'b1)))
        break;
      next_frame++;
    end
    if (frame_complete[next_frame]) check_frame_end(next_frame);
    count_exact_pixels(next_frame);
    next_frame++;
    frames_matched++;
    frame_words.delete();
  endtask

  task automatic receive(input logic [31:0] word);
    words_received++;
    if (word == HEADER_SYNC) begin
      close_frame();
      reset_seen = 1'b0;
      header_cycle = clk_cycle;
    end else if (!word[31]) begin
      fail($sformatf("link word %08h has bit 31 clear", word));
    end else if (reset_seen) begin
      fail($sformatf("word %08h after a reset before any frame header", word));
    end else if (frame_words.size() == 0) begin
      fail($sformatf("word %08h before the first frame header", word));
    end
    frame_words.push_back(word);
    last_word_cycle = clk_cycle;
    last_word_vs_rise = vs_rise_cycle;
  endtask

  always @(posedge link_clk) begin
    if (started) begin
      if ($isunknown(link_valid) || (link_valid && $isunknown(link_data)))
        fail("link_valid or link_data unknown after reset");
      if (hold_valid && rst_n && link_rst_n && !link_valid)
        fail("link_valid fell without a transfer");
      if (hold_valid && rst_n && link_rst_n && link_data != hold_data)
        fail($sformatf("link_data changed from %08h to %08h while waiting for link_ready",
                       hold_data, link_data));
      if (!link_rst_n && link_valid) fail("link_valid high during the link reset");
      core_reset_cycles = rst_n ? 0 : core_reset_cycles + 1;
      if (core_reset_cycles >= CORE_STOP_LINK_CYCLES && link_valid)
        fail("link_valid still high late in the core reset");
      if (!link_rst_n || core_reset_cycles == CORE_STOP_LINK_CYCLES) begin
        close_frame();
        reset_seen = 1'b1;
      end
      if (link_valid && link_ready) receive(link_data);
      idle_cycles = link_valid ? 0 : idle_cycles + 1;
      hold_valid = link_valid && !link_ready && rst_n && link_rst_n;
      hold_data = link_data;
    end
  end

  // a reset between two link edges may drop link_valid without a transfer
  always @(negedge rst_n or negedge link_rst_n) hold_valid = 1'b0;

  // STIMULUS
  task automatic run_stimulus(input string path);
    int    handle;
    string text;
    string command;
    string word_a;
    int    value_a;
    int    value_b;
    int    value_c;
    int    value_d;
    int    value_e;
    int    value_f;
    int    value_g;
    logic [59:0] packet_word;
    bit    done;
    handle = $fopen(path, "r");
    if (handle == 0) fail({"cannot open ", path});
    done = 1'b0;
    while (!done && $fgets(text, handle) > 0) begin
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n") continue;
      void'($sscanf(text, "%s", command));
      if (command == "watchdog") begin
        void'($sscanf(text, "watchdog %d", value_a));
        watchdog_cycle = clk_cycle + value_a;
      end else if (command == "ready") begin
        void'($sscanf(text, "ready %s %d %d", word_a, value_a, value_b));
        set_ready(word_a, value_a, value_b);
      end else if (command == "vsync") begin
        void'($sscanf(text, "vsync %d", value_a));
        repeat (value_a) drive(1'b0, 1'b1, '0);
      end else if (command == "word") begin
        void'($sscanf(text, "word %h", packet_word));
        drive(1'b1, 1'b1, packet_word);
      end else if (command == "cfg_error") begin
        void'($sscanf(text, "cfg_error %d %s", value_a, word_a));
        if (word_a == "now") begin
          expect_cfg_error(value_a[0]);
        end else begin
          pending_cfg_error = value_a;
        end
      end else if (command == "frame") begin
        void'($sscanf(text, "frame %d %d %d %d %d %d %d", value_a, value_b, value_c, value_d,
                      value_e, value_f, value_g));
        send_frame(value_a, value_b, value_c, value_d, value_e, value_f, value_g);
      end else if (command == "reset") begin
        void'($sscanf(text, "reset %s %d %d", word_a, value_a, value_b));
        reset_kinds.push_back(word_a);
        reset_cycles.push_back(clk_cycle + value_a);
        reset_phases.push_back(value_b);
      end else if (command == "hold") begin
        void'($sscanf(text, "hold %s", word_a));
        #0.5;
        assert_reset(word_a);
        held_reset = word_a;
        held_since = clk_cycle;
      end else if (command == "vs_delay") begin
        void'($sscanf(text, "vs_delay %d", vs_delay));
      end else if (command == "stall") begin
        void'($sscanf(text, "stall %d", value_a));
        stall_cycles.push_back(clk_cycle + value_a);
      end else if (command == "end") begin
        done = 1'b1;
      end else begin
        fail({"unknown command: ", text});
      end
    end
    $fclose(handle);
  endtask

  // RUN
  initial begin
    string case_path;
    #0;
    case_path = {"tests/cases/", test_name};
    load_expected({case_path, ".exp"});

    // both resets from power-up, at their minimum length, with the outputs judged once they act
    fork
      begin
        repeat (2) @(posedge clk);
        started = 1'b1;
      end
      repeat (RESET_EDGES) @(posedge clk);
      repeat (RESET_EDGES) @(posedge link_clk);
    join
    #0.3;
    rst_n = 1'b1;
    link_rst_n = 1'b1;

    run_stimulus({case_path, ".stim"});

    // drain the link until it stays idle
    forever begin
      @(posedge link_clk);
      if (idle_cycles >= IDLE_LINK_CYCLES && rst_n && link_rst_n) break;
    end
    close_frame();
    while (next_frame < frame_length.size()) begin
      if (frame_complete[next_frame]) fail($sformatf("expected frame %0d never arrived", next_frame));
      next_frame++;
    end
    $display("%s: %0d frames matched, %0d link words, %0d active video cycles", test_name,
             frames_matched, words_received, active_cycles);
    if (test_name == "workload")
      $display("FIGURE pixels_per_cycle %0.4f", real'(exact_pixels) / real'(active_cycles));
    if (!failed) $display("BENCH PASS");
    $finish(0);
  end

endmodule
