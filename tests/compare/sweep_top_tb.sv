`timescale 1ns/1ps

module compare_sweep_top_tb;

  import aphid_bench_pkg::*;

  localparam int RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CLEAR_CYCLES = 800;
  localparam int PAIR_CYCLES = 16;
  localparam int FRAME_PAIRS = 32;
  localparam int FRAME_CYCLES = PAIR_CYCLES * FRAME_PAIRS;
  localparam int REPLICA_WORDS = 16;
  localparam int LINE_FRAMES = 32;
  localparam int EDGE_LINE_FRAMES = 16;
  localparam int LINE_GAP_FRAMES = 4;
  localparam int FILL_FRAMES = 40;
  localparam int WRITE_LIMIT = 2000;

  // A write takes eight ring cycles and at least two idle. At a fixed ten
  // the step is 52.0021 clk periods at 7.692 ns and takes over 1,500 writes
  // to put byte 7 in every cycle of the frame, so a sweep waits as many idle
  // cycles as put the next byte 7 in a cycle not yet covered.
  localparam int IDLE_RING_CYCLES = 2;
  localparam int IDLE_CHOICES = 8;

  // inputs change this long after their clock edge, as the port budgets allow
  localparam real PING_DELAY_NS = 3.9;
  localparam real RING_DELAY_NS = 16.0;

  // The ring clock starts where none of its edges meets a clk edge on the
  // 1 ps grid, so that no edge of one clock races one of the other.
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_START_NS = 23.113;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       range_ready = 1'b0;
  logic       scan_en = 1'b0;
  logic       scan_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic       scan_in_ring = 1'b0;

  `include "tests/harness/aphid_ssp_harness.svh"

  // clocks
  real         period_ns = 8.695;
  int unsigned cycle = 0;
  int unsigned ring_cycle = 0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      cycle++;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    #(RING_START_NS);
    forever begin
      ring_clk = 1'b1;
      ring_cycle++;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // ring frames, with the time of the edge that takes byte 7
  logic [63:0] expected_q [$];
  int unsigned responses = 0;

  task automatic send_frame(logic [63:0] frame, output realtime arrival, input int idle = IDLE_RING_CYCLES);
    expected_q.push_back(acted(frame, 0, 1'b0));
    for (int index = 0; index < 8; index++) begin
      ring_in_valid <= #(RING_DELAY_NS) 1'b1;
      ring_in_data  <= #(RING_DELAY_NS) frame_byte(frame, index);
      @(posedge ring_clk);
    end
    arrival = $realtime;
    ring_in_valid <= #(RING_DELAY_NS) 1'b0;
    ring_in_data  <= #(RING_DELAY_NS) 8'($urandom);
    repeat (idle) @(posedge ring_clk);
  endtask

  task automatic write_register(logic [2:0] node, logic [15:0] address, logic [31:0] value);
    realtime arrival;
    send_frame(ring_frame(1'b1, node, address, value), arrival);
  endtask

  logic [63:0] rx_frame = '0;
  int unsigned rx_count = 0;

  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      rx_count = 0;
    end else if (ring_out_valid === 1'b1) begin
      rx_frame = {rx_frame[55:0], ring_out_data};
      rx_count++;
      if (rx_count == 8) begin
        if (expected_q.size() == 0) begin
          check(1'b0, $sformatf("ring frame %h returned that was never sent", rx_frame));
        end else begin
          logic [63:0] expect_frame;
          expect_frame = expected_q.pop_front();
          check(rx_frame === expect_frame, $sformatf("ring response %0d is %h, expected %h", responses,
                                                     rx_frame, expect_frame));
        end
        responses++;
        rx_count = 0;
      end
    end else begin
      check(rx_count == 0, $sformatf("ring_out sent a frame of %0d bytes", rx_count));
      rx_count = 0;
    end
  end

  // One ping event a lane every line, all at motion offset 0, so that every
  // lane writes one bin of each line in every frame.
  bit          pinging = 1'b0;
  int unsigned pings_taken = 0;
  int unsigned pings_refused = 0;

  initial begin
    wait (pinging);
    forever begin
      for (int lane = 0; lane < 4; lane++) begin
        int unsigned waited;
        @(posedge clk);
        ping_valid <= #(PING_DELAY_NS) 1'b1;
        ping_data  <= #(PING_DELAY_NS) {19'd0, 11'd0, 2'(lane)};
        waited = 0;
        do begin
          @(posedge clk);
          waited++;
        end while (ping_ready !== 1'b1 && waited < 16);
        if (ping_ready === 1'b1) begin
          pings_taken++;
        end else begin
          pings_refused++;
        end
        ping_valid <= #(PING_DELAY_NS) 1'b0;
        ping_data  <= #(PING_DELAY_NS) $urandom;
      end
      repeat (LINE_FRAMES * FRAME_CYCLES - 64) @(posedge clk);
    end
  end

  // range words, taken in every cycle once out of reset
  int unsigned range_words = 0;
  int unsigned range_nonzero = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && range_valid === 1'b1 && range_ready === 1'b1) begin
      range_words++;
      range_nonzero += range_data != 64'd0;
    end
  end

  // the registers of the sweep, each a target of its own
  typedef enum int {
    LANE_RUN, LANE_TAP_COUNT, LANE_FREQUENCY, LANE_SHIFTS,
    CENTRE_RUN, ENVELOPE_SHIFT, THRESHOLD, LEAKAGE, LINE_LENGTH, LANE_DELAY, CONVERTER_GAIN
  } kind_t;

  typedef struct {
    kind_t       kind;
    int          lane;
    logic [31:0] value;
    int          writes;
  } target_t;

  function automatic logic [2:0] node_of(target_t target);
    return target.kind <= LANE_SHIFTS ? lane_node(target.lane) :
           target.kind == CONVERTER_GAIN ? NODE_CONVERTER : NODE_CENTRE;
  endfunction

  // leakage pairs a -> b with a != b, numbered 0 to 11
  function automatic logic [15:0] leak_address(int pair);
    int source;
    int target_lane;
    source = pair / 3;
    target_lane = pair % 3;
    if (target_lane >= source) begin
      target_lane++;
    end
    return CENTRE_LEAK + 16'(4 * source + target_lane);
  endfunction

  function automatic logic [15:0] address_of(target_t target);
    case (target.kind)
      LANE_RUN:       return LANE_CTRL;
      LANE_TAP_COUNT: return LANE_TAPS;
      LANE_FREQUENCY: return LANE_NCO;
      LANE_SHIFTS:    return LANE_SHIFT;
      CENTRE_RUN:     return CENTRE_CTRL;
      ENVELOPE_SHIFT: return CENTRE_ENV_SHIFT;
      THRESHOLD:      return CENTRE_TH + 16'(target.writes % 4);
      LEAKAGE:        return leak_address(target.writes % 12);
      LINE_LENGTH:    return CENTRE_LINE_LEN;
      LANE_DELAY:     return CENTRE_DELAY + 16'(target.writes % 4);
      default:        return CONV_CTRL;
    endcase
  endfunction

  // Values stay where results, envelopes and detections vary, and each
  // differs from the one before, so a write taken in another frame shows.
  function automatic logic [31:0] draw(target_t target);
    case (target.kind)
      LANE_RUN, CENTRE_RUN: return 32'(target.writes % 2 == 0);
      LANE_TAP_COUNT:       return 32'(1 + $urandom % (2 * REPLICA_WORDS));
      LANE_FREQUENCY:       return $urandom;
      LANE_SHIFTS:          return {20'd0, 4'($urandom % 8), 3'd0, 5'(16 + $urandom % 4)};
      ENVELOPE_SHIFT:       return 32'(6 + $urandom % 8);
      THRESHOLD:            return 32'(16'h4000 + $urandom % 21'h1c000);
      LEAKAGE:              return 32'($urandom % 4096);
      LINE_LENGTH:          return 32'(24 + $urandom % 9);
      LANE_DELAY:           return 32'($urandom % 4);
      default:              return {29'd0, 2'($urandom), 1'b1};
    endcase
  endfunction

  realtime mark_time = 0.0;

  function automatic int unsigned offset_of(realtime arrival);
    return int'($floor((arrival - mark_time) / period_ns)) % FRAME_CYCLES;
  endfunction

  task automatic sweep(kind_t kind, int lane);
    target_t     target;
    bit          covered [FRAME_CYCLES];
    int unsigned hits;
    logic [31:0] value;
    realtime     arrival;
    int          idle;
    target = '{kind, lane, '1, 0};
    hits = 0;
    @(posedge ring_clk);
    while (hits < FRAME_CYCLES && target.writes < WRITE_LIMIT) begin
      do begin
        value = draw(target);
      end while (value == target.value && kind != LANE_RUN && kind != CENTRE_RUN);
      target.value = value;
      send_frame(ring_frame(1'b1, node_of(target), address_of(target), value), arrival, 0);
      target.writes++;
      if (!covered[offset_of(arrival)]) begin
        covered[offset_of(arrival)] = 1'b1;
        hits++;
      end
      idle = IDLE_RING_CYCLES;
      for (int choice = IDLE_RING_CYCLES + IDLE_CHOICES - 1; choice >= IDLE_RING_CYCLES; choice--) begin
        if (!covered[offset_of(arrival + (choice + 8) * RING_PERIOD_NS)]) begin
          idle = choice;
        end
      end
      repeat (idle) @(posedge ring_clk);
    end
    check(hits == FRAME_CYCLES, $sformatf("%s of lane %0d: byte 7 in %0d of %0d cycles of the frame",
                                          kind.name(), lane, hits, FRAME_CYCLES));
    note($sformatf("sweep %s%s: byte 7 in %0d of %0d cycles after the frame-marked pair, %0d writes",
                   kind.name(), kind <= LANE_SHIFTS ? $sformatf(" of lane %0d", lane) : "", hits,
                   FRAME_CYCLES, target.writes));
  endtask

  // Canceller frames as release 2.1's copy counts them. A ping taken at the
  // edge that samples env_valid high belongs to the new frame, and one taken
  // at the edge before it to the old one. The design is seen only at its
  // ports.
  int unsigned frame_starts [$];
  bit          frame_start_at [int unsigned];

  always @(posedge clk) begin
    if ($sampled(dut.u_reference.u_motion.env_valid) === 1'b1) begin
      frame_starts.push_back(cycle);
      frame_start_at[cycle] = 1'b1;
    end
  end

  function automatic logic [31:0] ping_word(int lane, int offset);
    return {19'd0, 11'(offset), 2'(lane)};
  endfunction

  // pings of the edges test, with the edge that took each
  int unsigned edge_taken [$];
  logic [31:0] edge_word [$];

  // Offers a ping from just after the edge before cycle at, so that it can
  // be taken at that edge, and holds it until it is taken. Called at a
  // rising edge.
  task automatic offer_at(int unsigned at, logic [31:0] data, output int unsigned waited);
    while (cycle + 1 < at) @(posedge clk);
    ping_valid <= #(PING_DELAY_NS) 1'b1;
    ping_data  <= #(PING_DELAY_NS) data;
    waited = 0;
    @(posedge clk);
    while (ping_ready !== 1'b1) begin
      waited++;
      @(posedge clk);
    end
    edge_taken.push_back(cycle);
    edge_word.push_back(data);
    pings_taken++;
    ping_valid <= #(PING_DELAY_NS) 1'b0;
    ping_data  <= #(PING_DELAY_NS) $urandom;
  endtask

  task automatic test_edges();
    localparam int LINE_STEP = EDGE_LINE_FRAMES + LINE_GAP_FRAMES;
    int unsigned start;
    int unsigned waited;
    int unsigned longest_wait;
    int unsigned words_before;
    int unsigned first_cycle [4];
    int unsigned last_cycle [4];
    note({"test edges: pings taken in the last and in the first cycle of canceller frames, ",
          "and pings offered to a full queue"});
    start_up(EDGE_LINE_FRAMES);
    repeat (FILL_FRAMES * FRAME_CYCLES) @(posedge clk);
    check(frame_starts.size() >= 3, $sformatf("%0d canceller frames before the pings", frame_starts.size()));
    check(frame_starts[$] - frame_starts[$ - 1] == FRAME_CYCLES,
          $sformatf("canceller frames %0d cycles apart", frame_starts[$] - frame_starts[$ - 1]));
    words_before = range_words;

    // Each round offers four pings, one a lane, at two frame starts two
    // frames ahead: one taken in the last cycle before each start, one in
    // the cycle of the start. The lanes take turns over four rounds, and a
    // round waits until its lines have been sent.
    for (int round = 0; round < 4; round++) begin
      start = frame_starts[$] + 2 * FRAME_CYCLES;
      for (int boundary = 0; boundary < 2; boundary++) begin
        offer_at(start + boundary * FRAME_CYCLES - 1, ping_word((round + 2 * boundary) % 4, 0), waited);
        offer_at(start + boundary * FRAME_CYCLES, ping_word((round + 2 * boundary + 1) % 4, 0), waited);
      end
      repeat (LINE_STEP * FRAME_CYCLES) @(posedge clk);
    end

    // Three events in every queue and a fourth in lane 0's fill it, so
    // ping_ready falls. The fourth events of lanes 1 to 3 are offered at
    // once and wait for a free entry, which comes with a head event that
    // passes its last bin. Motion offsets start each line once the one
    // before has ended.
    for (int depth = 0; depth < 3; depth++) begin
      for (int lane = 0; lane < 4; lane++) begin
        offer_at(cycle + 1, ping_word(lane, -depth * LINE_STEP), waited);
      end
    end
    offer_at(cycle + 1, ping_word(0, -3 * LINE_STEP), waited);
    longest_wait = 0;
    for (int lane = 1; lane < 4; lane++) begin
      offer_at(cycle + 1, ping_word(lane, -2 * LINE_STEP), waited);
      if (waited > longest_wait) begin
        longest_wait = waited;
      end
    end
    check(longest_wait > 0, "no ping waited for a full queue");
    note($sformatf("edges: the longest wait for a full queue was %0d cycles", longest_wait));
    repeat (5 * LINE_STEP * FRAME_CYCLES) @(posedge clk);

    // where each ping was taken in its frame
    first_cycle = '{default: 0};
    last_cycle = '{default: 0};
    foreach (edge_taken[index]) begin
      int unsigned taken;
      int unsigned frame_start;
      int          lane;
      taken = edge_taken[index];
      lane = edge_word[index][1:0];
      frame_start = 0;
      foreach (frame_starts[number]) begin
        if (frame_starts[number] <= taken) begin
          frame_start = frame_starts[number];
        end
      end
      first_cycle[lane] += frame_start_at.exists(taken);
      last_cycle[lane] += frame_start_at.exists(taken + 1);
      note($sformatf("edges ping %0d, lane %0d, offset %0d: taken at cycle %0d, cycle %0d of the frame from %0d",
                     index, lane, $signed(edge_word[index][12:2]), taken, taken - frame_start, frame_start));
    end
    for (int lane = 0; lane < 4; lane++) begin
      check(first_cycle[lane] >= 2 && last_cycle[lane] >= 2,
            $sformatf("lane %0d: %0d pings taken in the first cycle of a frame and %0d in the last",
                      lane, first_cycle[lane], last_cycle[lane]));
      note($sformatf("edges lane %0d: %0d pings taken in the first cycle of a frame, %0d in the last", lane,
                     first_cycle[lane], last_cycle[lane]));
    end
    check(range_words > words_before, "no range word after the pings");
    close_down();
  endtask

  // resets, replicas, kernels and registers, then the converter
  task automatic start_up(int line_frames);
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    rx_converter_feed_pkg::checking = 1'b1;
    @(posedge clk);
    note($sformatf("clk period %0.3f ns", period_ns));
    range_ready <= #(PING_DELAY_NS) 1'b1;
    repeat (CLEAR_CYCLES) @(posedge clk);
    @(posedge ring_clk);

    // replicas and kernels while lanes and canceller are stopped
    for (int lane = 0; lane < 4; lane++) begin
      for (int word = 0; word < REPLICA_WORDS; word++) begin
        write_register(lane_node(lane), LANE_REPLICA + 16'(word), {8'd0, 24'($urandom)});
      end
      write_register(lane_node(lane), LANE_TAPS, 32'(2 * REPLICA_WORDS));
      write_register(lane_node(lane), LANE_SHIFT, 32'h0000_0312);
      write_register(lane_node(lane), LANE_NCO, $urandom);
    end
    for (int pair = 0; pair < 12; pair++) begin
      for (int lag = -1; lag <= 1; lag++) begin
        write_register(NODE_CENTRE, CENTRE_KERNEL + 16'(33 * pair + lag + 16),
                       {16'($signed(12'($urandom))), 16'($signed(12'($urandom)))});
      end
    end
    for (int pair = 0; pair < 12; pair++) begin
      write_register(NODE_CENTRE, leak_address(pair), 32'($urandom % 4096));
    end
    for (int lane = 0; lane < 4; lane++) begin
      write_register(NODE_CENTRE, CENTRE_TH + 16'(lane), 32'h0001_0000);
      write_register(NODE_CENTRE, CENTRE_DELAY + 16'(lane), 32'h0);
    end
    write_register(NODE_CENTRE, CENTRE_ENV_SHIFT, 32'd9);
    write_register(NODE_CENTRE, CENTRE_LINE_LEN, 32'(line_frames));
    write_register(NODE_CENTRE, CENTRE_CTRL, 32'h1);
    for (int lane = 0; lane < 4; lane++) begin
      write_register(lane_node(lane), LANE_CTRL, 32'h1);
    end

    // The enable comes after the start delay, so the first pair that the
    // converter presents is pair 0 with its frame mark.
    for (int index = 0; index < rx_converter_feed_pkg::MAX_PAIRS; index++) begin
      rx_converter_feed_pkg::pairs[index] = $urandom;
    end
    rx_converter_feed_pkg::pointer = 0;
    rx_converter_feed_pkg::fill = rx_converter_feed_pkg::MAX_PAIRS;
    write_register(NODE_CONVERTER, CONV_CTRL, 32'h1);
    wait (rx_converter_feed_pkg::pointer == 1);
    mark_time = rx_converter_feed_pkg::pair_time;
    note($sformatf("pair 0 at the converter pins at %0.3f ns", mark_time));
  endtask

  task automatic close_down();
    check(expected_q.size() == 0, $sformatf("%0d ring responses missing", expected_q.size()));
    check(rx_converter_feed_pkg::pointer < rx_converter_feed_pkg::fill, "the converter ran out of pairs");
    check(rx_converter_feed_pkg::control_faults == 0,
          $sformatf("%0d changes of the converter's en or gain next to a rising clock edge",
                    rx_converter_feed_pkg::control_faults));
    note($sformatf("%0d ring responses, %0d range words (%0d nonzero), %0d pings taken, %0d refused",
                   responses, range_words, range_nonzero, pings_taken, pings_refused));
    finish_bench();
  endtask

  task automatic test_sweep();
    int unsigned words_before;
    note({"test sweep: ring writes to every lane register that loads at a frame mark, the centre's ",
          "registers and the converter's gain, in every cycle of the frame"});
    start_up(LINE_FRAMES);
    pinging = 1'b1;
    repeat (FILL_FRAMES * FRAME_CYCLES) @(posedge clk);
    check(range_words > 0, "no range word before the sweep");

    words_before = range_words;
    for (int lane = 0; lane < 4; lane++) begin
      sweep(LANE_FREQUENCY, lane);
      sweep(LANE_SHIFTS, lane);
      sweep(LANE_TAP_COUNT, lane);
      sweep(LANE_RUN, lane);
      write_register(lane_node(lane), LANE_CTRL, 32'h1);
    end
    sweep(ENVELOPE_SHIFT, 0);
    sweep(THRESHOLD, 0);
    sweep(LEAKAGE, 0);
    sweep(LINE_LENGTH, 0);
    sweep(LANE_DELAY, 0);
    sweep(CONVERTER_GAIN, 0);
    sweep(CENTRE_RUN, 0);

    repeat (4 * FRAME_CYCLES) @(posedge clk);
    check(range_words > words_before, "no range word during the sweep");
    close_down();
  endtask

  initial begin
    string test;
    test = "sweep";
    void'($value$plusargs("test=%s", test));
    test_name = test;
    case (test)
      "sweep": test_sweep();
      "edges": test_edges();
      default: abort_bench($sformatf("no test %s", test));
    endcase
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > 3000000) begin
      abort_bench($sformatf("watchdog: no end by cycle %0d", cycle));
    end
  end

endmodule
