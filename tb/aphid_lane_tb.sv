`timescale 1ns/1ps

module aphid_lane_tb;

  import aphid_bench_pkg::*;

  localparam int MAX_PAIRS   = 32768;
  localparam int MAX_RESULTS = 2048;
  localparam int RESET_CYCLES = 32;
  localparam int START_CYCLES = 640;
  localparam int RING_BYTE_CYCLES = 4;

  // from the pair with p mod 32 = 31 on smp_in to the lane's own result on its chain output
  localparam int RESULT_CYCLES = 526;

  // inputs change this long after the clock edge, never on it
  localparam real INPUT_DELAY_NS = 1.0;

  logic        clk = 1'b0;
  logic        clk_thru_in = 1'b0;
  logic        clk_thru_out;
  logic        rst_in_n = 1'b0;
  logic        rst_out_n;
  logic [1:0]  lane_id = 2'd0;
  logic [31:0] smp_in_data = '0;
  logic        smp_in_valid = 1'b0;
  logic        smp_in_frame = 1'b0;
  logic [31:0] smp_out_data;
  logic        smp_out_valid;
  logic        smp_out_frame;
  logic [7:0]  cfgw_in_data = '0;
  logic        cfgw_in_valid = 1'b0;
  logic        cfgw_in_sof = 1'b0;
  logic [7:0]  cfgw_out_data;
  logic        cfgw_out_valid;
  logic        cfgw_out_sof;
  logic [7:0]  cfge_in_data = '0;
  logic        cfge_in_valid = 1'b0;
  logic        cfge_in_sof = 1'b0;
  logic [7:0]  cfge_out_data;
  logic        cfge_out_valid;
  logic        cfge_out_sof;
  logic [79:0] rese_in_data = '0;
  logic        rese_in_valid = 1'b0;
  logic [79:0] rese_out_data;
  logic        rese_out_valid;
  logic [79:0] resw_in_data = '0;
  logic        resw_in_valid = 1'b0;
  logic [79:0] resw_out_data;
  logic        resw_out_valid;
  logic [3:0]  scan_in = '0;
  logic        scan_en_in = 1'b0;
  logic        scan_mode_in = 1'b0;
  logic [3:0]  scan_out;
  logic        scan_en_out;
  logic        scan_mode_out;

  aphid_lane dut (
    .clk            (clk),
    .clk_thru_in    (clk_thru_in),
    .clk_thru_out   (clk_thru_out),
    .rst_in_n       (rst_in_n),
    .rst_out_n      (rst_out_n),
    .lane_id        (lane_id),
    .smp_in_data    (smp_in_data),
    .smp_in_valid   (smp_in_valid),
    .smp_in_frame   (smp_in_frame),
    .smp_out_data   (smp_out_data),
    .smp_out_valid  (smp_out_valid),
    .smp_out_frame  (smp_out_frame),
    .cfgw_in_data   (cfgw_in_data),
    .cfgw_in_valid  (cfgw_in_valid),
    .cfgw_in_sof    (cfgw_in_sof),
    .cfgw_out_data  (cfgw_out_data),
    .cfgw_out_valid (cfgw_out_valid),
    .cfgw_out_sof   (cfgw_out_sof),
    .cfge_in_data   (cfge_in_data),
    .cfge_in_valid  (cfge_in_valid),
    .cfge_in_sof    (cfge_in_sof),
    .cfge_out_data  (cfge_out_data),
    .cfge_out_valid (cfge_out_valid),
    .cfge_out_sof   (cfge_out_sof),
    .rese_in_data   (rese_in_data),
    .rese_in_valid  (rese_in_valid),
    .rese_out_data  (rese_out_data),
    .rese_out_valid (rese_out_valid),
    .resw_in_data   (resw_in_data),
    .resw_in_valid  (resw_in_valid),
    .resw_out_data  (resw_out_data),
    .resw_out_valid (resw_out_valid),
    .scan_in        (scan_in),
    .scan_en_in     (scan_en_in),
    .scan_mode_in   (scan_mode_in),
    .scan_out       (scan_out),
    .scan_en_out    (scan_en_out),
    .scan_mode_out  (scan_mode_out)
  );

  // clocks
  real period_ns = 8.695;
  int unsigned cycle = 0;

  // cycle counts rising edges and is updated before any process sees the edge
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    // both halves fall on the 1 ps grid and add up to the exact period
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      cycle++;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // the spine passes through the lane untouched, so it gets a clock of its own
  always @(posedge clk) begin
    if (cycle % 3 == 0) begin
      #1 clk_thru_in = ~clk_thru_in;
    end
  end

  // case data
  int unsigned watchdog_cycle = 20000;
  logic [31:0] pairs [MAX_PAIRS];
  op_t         ops [MAX_OPS];
  logic [79:0] results [MAX_RESULTS];
  int unsigned pair_count = 0;
  int unsigned result_count = 0;
  int unsigned op_count = 0;

  task automatic load_case(string name);
    string path;
    for (int index = 0; index < MAX_PAIRS; index++) begin
      pairs[index] = '0;
    end
    for (int index = 0; index < MAX_OPS; index++) begin
      ops[index] = '0;
    end
    for (int index = 0; index < MAX_RESULTS; index++) begin
      results[index] = '0;
    end
    path = {"tests/cases/lane_", name};
    $readmemh({path, ".pairs.hex"}, pairs);
    $readmemh({path, ".ops.hex"}, ops);
    $readmemh({path, ".results.hex"}, results);
    op_count = 0;
    while (op_count < MAX_OPS && op_kind(ops[op_count]) != KIND_END) begin
      op_count++;
    end
    if (op_count == MAX_OPS) begin
      abort_bench({"no end in the ops of case ", name});
    end
    pair_count = op_pair(ops[op_count]);
    result_count = op_word(ops[op_count]);
    watchdog_cycle = cycle + 16 * pair_count + 20000;
    note($sformatf("case %s: %0d pairs, %0d ring frames, %0d results", name, pair_count, op_count,
                   result_count));
  endtask

  // sample pairs, one every 16 cycles, frame mark on every 32nd
  bit          feeding = 1'b0;
  int unsigned pair_index = 0;
  int unsigned feed_phase = 0;
  int unsigned frame_end_cycle [MAX_RESULTS];

  always @(posedge clk) begin
    smp_in_valid <= #(INPUT_DELAY_NS) 1'b0;
    smp_in_frame <= #(INPUT_DELAY_NS) 1'b0;
    if (feeding && pair_index < pair_count) begin
      if (feed_phase == 0) begin
        smp_in_data  <= #(INPUT_DELAY_NS) pairs[pair_index];
        smp_in_valid <= #(INPUT_DELAY_NS) 1'b1;
        smp_in_frame <= #(INPUT_DELAY_NS) (pair_index % 32 == 0);
        if (pair_index % 32 == 31) begin
          frame_end_cycle[pair_index / 32] = cycle;
        end
        pair_index++;
      end else begin
        smp_in_data <= #(INPUT_DELAY_NS) $urandom;
      end
      feed_phase = (feed_phase + 1) % 16;
    end
  end

  // configuration ring, west leg
  typedef struct {
    logic [63:0] frame;
    bit          check;
  } expectation_t;

  expectation_t expected_q [$];
  logic [63:0]  response_log [$];
  int unsigned  frames_sent = 0;
  int unsigned  partial_frames = 0;
  logic [63:0]  rx_frame = '0;
  int unsigned  rx_count = 0;
  bit           rx_started = 1'b0;
  int unsigned  byte_gap = RING_BYTE_CYCLES - 1;

  // the task ends on its last idle cycle, to fit a frame at the smallest gap into two pairs
  task automatic send_bytes(logic [63:0] frame, int count);
    for (int index = 0; index < count; index++) begin
      @(posedge clk);
      cfgw_in_valid <= #(INPUT_DELAY_NS) 1'b1;
      cfgw_in_sof   <= #(INPUT_DELAY_NS) (index == 0);
      cfgw_in_data  <= #(INPUT_DELAY_NS) frame_byte(frame, index);
      for (int gap = 0; gap < byte_gap; gap++) begin
        @(posedge clk);
        cfgw_in_valid <= #(INPUT_DELAY_NS) 1'b0;
        cfgw_in_sof   <= #(INPUT_DELAY_NS) 1'b0;
        cfgw_in_data  <= #(INPUT_DELAY_NS) 8'($urandom);
      end
    end
  endtask

  // ring pacing of the stimulus
  int unsigned last_byte_cycle = 0;
  bit          byte_seen = 1'b0;

  always @(negedge clk) begin
    if (cfgw_in_valid === 1'b1) begin
      check(!byte_seen || cycle - last_byte_cycle >= RING_BYTE_CYCLES,
            $sformatf("ring bytes sent %0d cycles apart", cycle - last_byte_cycle));
      byte_seen = 1'b1;
      last_byte_cycle = cycle;
    end
  end

  task automatic send_frame(logic [63:0] frame, logic [63:0] expect_frame, bit check_it);
    expected_q.push_back('{expect_frame, check_it});
    frames_sent++;
    send_bytes(frame, 8);
  endtask

  task automatic ring_access(logic [63:0] frame, output logic [63:0] response);
    int unsigned index;
    int unsigned waited;
    index = frames_sent;
    send_frame(frame, '0, 1'b0);
    waited = 0;
    while (response_log.size() <= index && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (response_log.size() <= index) begin
      check(1'b0, $sformatf("no ring response to %h", frame));
      response = '0;
    end else begin
      response = response_log[index];
    end
  endtask

  task automatic expect_access(logic [63:0] frame, logic [63:0] expect_frame, string what);
    logic [63:0] response;
    ring_access(frame, response);
    check(response === expect_frame, $sformatf("%s: ring frame %h returned %h, expected %h", what,
                                               frame, response, expect_frame));
  endtask

  function automatic logic [63:0] lane_read(logic [15:0] address, logic [31:0] data);
    return acted(ring_frame(1'b0, lane_node(lane_id), address, 32'h0), data, 1'b1);
  endfunction

  // While scan_en_in is high a scanned netlist shifts its chains, so the
  // relay, the ring output and the result chains carry chain data until two
  // cycles after it falls; the RTL ignores scan_en_in.
  int unsigned cycles_since_shift = 0;

  always @(posedge clk) begin
    if (scan_en_in !== 1'b0)
      cycles_since_shift <= 0;
    else if (cycles_since_shift < 1000)
      cycles_since_shift <= cycles_since_shift + 1;
  end

  always @(negedge clk) begin
    if (!rst_out_n || cycles_since_shift < 2) begin
      rx_count   = 0;
      rx_started = 1'b0;
    end else if (cfgw_out_valid === 1'b1) begin
      if (cfgw_out_sof) begin
        if (rx_count != 0) begin
          partial_frames++;
        end
        rx_count   = 0;
        rx_started = 1'b1;
      end
      if (!rx_started) begin
        check(1'b0, "ring byte without a start of frame");
      end else begin
        rx_frame = {rx_frame[55:0], cfgw_out_data};
        rx_count++;
        if (rx_count == 8) begin
          response_log.push_back(rx_frame);
          rx_count   = 0;
          rx_started = 1'b0;
        end
      end
    end
  end

  int unsigned responses_checked = 0;

  always @(negedge clk) begin
    while (responses_checked < response_log.size()) begin
      if (expected_q.size() == 0) begin
        check(1'b0, $sformatf("ring frame %h returned that was never sent",
                              response_log[responses_checked]));
      end else begin
        expectation_t expectation;
        expectation = expected_q.pop_front();
        if (expectation.check) begin
          check(response_log[responses_checked] === expectation.frame,
                $sformatf("ring response %0d is %h, expected %h", responses_checked,
                          response_log[responses_checked], expectation.frame));
        end
      end
      responses_checked++;
    end
  end

  // scheduled ring frames of a case
  bit ops_done = 1'b0;

  task automatic run_ops();
    ops_done = 1'b0;
    for (int index = 0; index < op_count; index++) begin
      op_t op;
      op = ops[index];
      wait (pair_index > op_pair(op));
      if (pair_index > op_pair(op) + 1) begin
        check(1'b0, $sformatf("ring frame of pair %0d started late, at pair %0d", op_pair(op),
                              pair_index - 1));
      end
      if (op_kind(op) == KIND_RING) begin
        send_frame(op_frame(op), op_expect(op), (op_flags(op) & FLAG_CHECK) != 0);
      end
    end
    ops_done = 1'b1;
  endtask

  // result chains
  bit own_east;
  logic [80:0] own_in_history [2];
  logic [80:0] other_in_history [2];
  logic [9:0]  cfge_history [2];
  bit          chain_traffic = 1'b0;
  bit          forward_results = 1'b0;
  int unsigned own_results = 0;
  int unsigned first_result_cycle = 0;
  int          result_offset = -1;
  int          lane_offset = -1;
  int unsigned forwarded = 0;
  logic [79:0] forward_queue [$];

  assign own_east = (lane_id < 2);

  function automatic logic [79:0] random_word();
    return {16'($urandom), $urandom, $urandom};
  endfunction

  // own chain traffic stays clear of the cycles around the lane's own result
  function automatic bit quiet_window();
    int unsigned position;
    if (own_results == 0) begin
      return 1'b1;
    end
    position = (cycle - first_result_cycle) % 512;
    return position > 500 || position < 8;
  endfunction

  always @(posedge clk) begin
    logic        own_valid;
    logic [79:0] own_data;
    logic        other_valid;
    logic [79:0] other_data;

    own_in_history[1] <= own_in_history[0];
    own_in_history[0] <= own_east ? {rese_in_valid, rese_in_data} : {resw_in_valid, resw_in_data};
    other_in_history[1] <= other_in_history[0];
    other_in_history[0] <= own_east ? {resw_in_valid, resw_in_data} : {rese_in_valid, rese_in_data};
    cfge_history[1] <= cfge_history[0];
    cfge_history[0] <= {cfge_in_valid, cfge_in_sof, cfge_in_data};

    other_valid = chain_traffic && ($urandom % 4 == 0);
    other_data = random_word();
    own_valid = 1'b0;
    own_data = random_word();
    if (forward_results && own_results > 0 && (cycle - first_result_cycle) % 512 == 0) begin
      own_valid = 1'b1;
      forward_queue.push_back(own_data);
    end else if (forward_results && !quiet_window() && $urandom % 4 == 0) begin
      own_valid = 1'b1;
    end
    if (own_east) begin
      rese_in_valid <= #(INPUT_DELAY_NS) own_valid;
      rese_in_data  <= #(INPUT_DELAY_NS) own_data;
      resw_in_valid <= #(INPUT_DELAY_NS) other_valid;
      resw_in_data  <= #(INPUT_DELAY_NS) other_data;
    end else begin
      resw_in_valid <= #(INPUT_DELAY_NS) own_valid;
      resw_in_data  <= #(INPUT_DELAY_NS) own_data;
      rese_in_valid <= #(INPUT_DELAY_NS) other_valid;
      rese_in_data  <= #(INPUT_DELAY_NS) other_data;
    end

    cfge_in_valid <= #(INPUT_DELAY_NS) chain_traffic && ($urandom % 3 == 0);
    cfge_in_sof   <= #(INPUT_DELAY_NS) 1'($urandom);
    cfge_in_data  <= #(INPUT_DELAY_NS) 8'($urandom);
  end

  bit passthrough_checks = 1'b0;


  always @(negedge clk) begin
    logic        own_valid;
    logic [79:0] own_data;
    logic        other_valid;
    logic [79:0] other_data;
    logic [80:0] through;

    own_valid   = own_east ? rese_out_valid : resw_out_valid;
    own_data    = own_east ? rese_out_data : resw_out_data;
    other_valid = own_east ? resw_out_valid : rese_out_valid;
    other_data  = own_east ? resw_out_data : rese_out_data;

    if (passthrough_checks) begin
      through = other_in_history[1];
      check(other_valid === through[80] && (!through[80] || other_data === through[79:0]),
            $sformatf("passing result chain gave %b %h, expected %b %h", other_valid, other_data,
                      through[80], through[79:0]));
      check(cfge_out_valid === cfge_history[1][9] && (!cfge_history[1][9] ||
            {cfge_out_sof, cfge_out_data} === cfge_history[1][8:0]),
            $sformatf("east leg gave %b %b %h, expected %b %b %h", cfge_out_valid, cfge_out_sof,
                      cfge_out_data, cfge_history[1][9], cfge_history[1][8], cfge_history[1][7:0]));
    end

    through = own_in_history[1];
    if (passthrough_checks && through[80] === 1'b1) begin
      logic [79:0] expected_word;
      if (forward_queue.size() > 0 && through[79:0] === forward_queue[0]) begin
        expected_word = forward_queue.pop_front();
        forwarded++;
        check(cycle == first_result_cycle + 512 * (own_results - 1) + 2,
              $sformatf("forwarded result left in cycle %0d, not two after the lane's own", cycle));
      end else begin
        expected_word = through[79:0];
      end
      check(own_valid === 1'b1 && own_data === expected_word,
            $sformatf("own result chain gave %b %h, expected the passing word %h", own_valid,
                      own_data, expected_word));
    end else if (rst_out_n === 1'b1 && own_valid === 1'b1 && cycles_since_shift >= 2) begin
      int offset;
      if (own_results >= result_count) begin
        check(1'b0, $sformatf("result %0d beyond the %0d of the case", own_results, result_count));
      end else begin
        check(own_data === results[own_results],
              $sformatf("result of frame %0d is %h, expected %h", own_results, own_data,
                        results[own_results]));
        offset = int'(cycle) - int'(frame_end_cycle[own_results]);
        if (result_offset < 0) begin
          result_offset = offset;
          first_result_cycle = cycle;
          note($sformatf("results leave %0d cycles after the last pair of their frame", offset));
          if (lane_offset >= 0) begin
            check(offset == lane_offset, "result timing changed across the reset");
          end
          lane_offset = offset;
        end
        check(offset == RESULT_CYCLES,
              $sformatf("result of frame %0d left %0d cycles after its last pair, not %0d",
                        own_results, offset, RESULT_CYCLES));
      end
      own_results++;
    end
  end

  // feedthroughs and the reset relay
  logic rst_in_sampled = 1'b0;
  bit   relay_checks = 1'b0;

  always @(posedge clk) begin
    rst_in_sampled <= rst_in_n;
  end


  always @(negedge clk) begin
    if (relay_checks) begin
      if (cycles_since_shift >= 2)
        check(rst_out_n === rst_in_sampled, "rst_out_n is not rst_in_n one cycle later");
      check(smp_out_data === smp_in_data && smp_out_valid === smp_in_valid &&
            smp_out_frame === smp_in_frame, "sample bus feedthrough differs from its input");
      check(clk_thru_out === clk_thru_in, "clock spine feedthrough differs from its input");
      check(scan_en_out === scan_en_in && scan_mode_out === scan_mode_in,
            "scan enable or mode feedthrough differs from its input");
    end
  end

  // sequences
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apply_reset(int length);
    @(posedge clk);
    rst_in_n <= #(INPUT_DELAY_NS) 1'b0;
    wait_cycles(length);
    rst_in_n <= #(INPUT_DELAY_NS) 1'b1;
    @(posedge clk);
  endtask

  task automatic power_up();
    relay_checks = 1'b0;
    rst_in_n = 1'b0;
    scan_en_in = 1'b1;
    scan_mode_in = 1'b1;
    wait_cycles(3);
    relay_checks = 1'b1;
    wait_cycles(3);
    scan_en_in <= #(INPUT_DELAY_NS) 1'b0;
    wait_cycles(2);
    scan_mode_in <= #(INPUT_DELAY_NS) 1'b0;
    wait_cycles(RESET_CYCLES - 8);
    rst_in_n <= #(INPUT_DELAY_NS) 1'b1;
    @(posedge clk);
  endtask

  task automatic run_case(string name, bit whole);
    int unsigned waited;
    load_case(name);
    pair_index = 0;
    feed_phase = 0;
    own_results = 0;
    result_offset = -1;
    feeding = 1'b1;
    fork
      run_ops();
    join_none
    wait (pair_index >= pair_count);
    if (!whole) begin
      return;
    end
    waited = 0;
    while ((own_results < result_count || !ops_done || expected_q.size() != 0) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    feeding = 1'b0;
    check(own_results == result_count, $sformatf("%0d results of the %0d expected", own_results,
                                                 result_count));
    check(ops_done && expected_q.size() == 0, $sformatf("%0d ring responses missing",
                                                       expected_q.size()));
    note($sformatf("case %s: %0d results and %0d ring responses compared", name, own_results,
                   responses_checked));
  endtask

  task automatic test_case(string name);
    note({"checks: results and ring responses against the reference model, result timing, ",
          "passing chains, feedthroughs and the reset relay"});
    power_up();
    chain_traffic = 1'b1;
    passthrough_checks = 1'b1;
    wait_cycles(START_CYCLES);
    run_case(name, 1'b1);
  endtask

  task automatic test_chain();
    note({"checks: one result per frame at a fixed cycle for tap counts 0 to 1000 and stopped ",
          "frames, forwarding of the outer lane's result two cycles after the lane's own"});
    power_up();
    chain_traffic = 1'b1;
    passthrough_checks = 1'b1;
    forward_results = 1'b1;
    wait_cycles(START_CYCLES);
    run_case($sformatf("chain%0d", lane_id), 1'b1);
    check(forwarded >= result_count - 2, $sformatf("%0d results forwarded", forwarded));
    note($sformatf("%0d outer results forwarded", forwarded));
  endtask

  int byte_gap_values [3] = '{3, 4, 6};

  task automatic test_ring();
    logic [63:0] frame;
    logic [63:0] response;
    int unsigned partial_before;
    logic [2:0]  node;

    note({"checks: a frame cut after three bytes and one cut before its status byte are ",
          "abandoned at the next start of frame, bytes with gaps, frames to other nodes"});
    power_up();
    passthrough_checks = 1'b1;
    wait_cycles(START_CYCLES);
    node = lane_node(lane_id);

    foreach (byte_gap_values[index]) begin
      byte_gap = byte_gap_values[index];
      expect_access(ring_frame(1'b1, node, LANE_TAPS, 32'd17),
                    acted(ring_frame(1'b1, node, LANE_TAPS, 32'd17), 0, 1'b0), "write TAPS");
      expect_access(ring_frame(1'b0, node, LANE_TAPS, 32'h0), lane_read(LANE_TAPS, 32'd17),
                    "read TAPS");

      partial_before = partial_frames;
      send_bytes(ring_frame(1'b1, node, LANE_TAPS, 32'd77), 3);
      wait_cycles(4);
      frame = ring_frame(1'b1, node, LANE_SHIFT, 32'h0000_0305 + index);
      expect_access(frame, acted(frame, 0, 1'b0), "write SHIFT after a cut frame");
      check(partial_frames == partial_before + 1, "the cut frame did not pass as three bytes");
      expect_access(ring_frame(1'b0, node, LANE_TAPS, 32'h0), lane_read(LANE_TAPS, 32'd17),
                    "TAPS after a cut write");
      expect_access(ring_frame(1'b0, node, LANE_SHIFT, 32'h0),
                    lane_read(LANE_SHIFT, 32'h0000_0305 + index), "SHIFT after the full frame");

      send_bytes(ring_frame(1'b1, node, LANE_TAPS, 32'd99), 7);
      expect_access(ring_frame(1'b0, node, LANE_TAPS, 32'h0), lane_read(LANE_TAPS, 32'd17),
                    "TAPS after a write cut before its status byte");
    end
    byte_gap = RING_BYTE_CYCLES - 1;

    for (int other = 0; other < 8; other++) begin
      if (other != node) begin
        frame = ring_frame(other[0], 3'(other), LANE_TAPS, 32'h1234_5678);
        expect_access(frame, frame, $sformatf("frame to node %0d", other));
      end
    end
    expect_access(ring_frame(1'b0, node, LANE_TAPS, 32'h0), lane_read(LANE_TAPS, 32'd17),
                  "TAPS after frames to other nodes");
  endtask

  task automatic test_reset();
    logic [63:0] frame;
    logic [63:0] response;
    logic [2:0]  node;
    int unsigned held;

    note({"checks: reset in mid-traffic with a ring frame in flight, outputs quiet in reset, ",
          "an access in the first cycle after reset, minimum reset length, cleared delay line ",
          "read by a 1,000-tap replica"});
    power_up();
    chain_traffic = 1'b1;
    passthrough_checks = 1'b1;
    wait_cycles(START_CYCLES);
    node = lane_node(lane_id);

    run_case($sformatf("prereset%0d", lane_id), 1'b0);
    check(own_results + 2 >= result_count, $sformatf("%0d results before the reset", own_results));
    wait (expected_q.size() == 0);

    fork
      send_bytes(ring_frame(1'b1, node, LANE_TAPS, 32'd5), 8);
    join_none
    wait_cycles(4);
    rst_in_n <= #(INPUT_DELAY_NS) 1'b0;
    feeding = 1'b0;
    passthrough_checks = 1'b0;
    expected_q.delete();
    held = 0;
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      held++;
      if (held > 2) begin
        check(cfgw_out_valid === 1'b0 && rese_out_valid === 1'b0 && resw_out_valid === 1'b0 &&
              cfge_out_valid === 1'b0, "an output is valid in reset");
      end
    end
    @(posedge clk);
    rst_in_n <= #(INPUT_DELAY_NS) 1'b1;
    responses_checked = response_log.size();
    frames_sent = response_log.size();

    frame = ring_frame(1'b1, node, LANE_TAPS, 32'd9);
    expect_access(frame, acted(frame, 0, 1'b0), "write in the first cycle after reset");
    expect_access(ring_frame(1'b0, node, LANE_TAPS, 32'h0), lane_read(LANE_TAPS, 32'd9),
                  "TAPS after the first write");
    expect_access(ring_frame(1'b0, node, LANE_CTRL, 32'h0), lane_read(LANE_CTRL, 32'd0),
                  "CTRL after reset");
    expect_access(ring_frame(1'b0, node, LANE_NCO, 32'h0), lane_read(LANE_NCO, 32'd0),
                  "NCO_FREQ after reset");
    expect_access(ring_frame(1'b0, node, LANE_SHIFT, 32'h0), lane_read(LANE_SHIFT, 32'd0),
                  "SHIFT after reset");
    expect_access(ring_frame(1'b0, node, LANE_COUNTS, 32'h0), lane_read(LANE_COUNTS, 32'd0),
                  "COUNTS after reset");
    ring_access(ring_frame(1'b1, node, LANE_REPLICA + 16'h1F0, 32'h0BAD_F00D), response);
    check(frame_status(response) === 8'h02, $sformatf(
          "replica write while the memory clears returned status %h, expected refused",
          frame_status(response)));

    wait_cycles(START_CYCLES);
    expect_access(ring_frame(1'b0, node, LANE_REPLICA + 16'h1F0, 32'h0),
                  lane_read(LANE_REPLICA + 16'h1F0, 32'h0), "replica word refused while clearing");
    passthrough_checks = 1'b1;
    wait_cycles(16);
    run_case($sformatf("postreset%0d", lane_id), 1'b1);
  endtask

  // watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycle) begin
      abort_bench($sformatf("watchdog: no progress by cycle %0d", cycle));
    end
  end

  initial begin
    string test;
    int    id;
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    test_name = test;
    id = 0;
    void'($value$plusargs("lane_id=%d", id));
    lane_id = 2'(id);
    note($sformatf("test %s, lane_id %0d, clk period %0.3f ns", test, id, period_ns));

    case (test)
      "basic", "full", "midframe", "registers": test_case($sformatf("%s%0d", test, id));
      "chain": test_chain();
      "ring": test_ring();
      "reset": test_reset();
      default: abort_bench({"unknown test ", test});
    endcase
    wait_cycles(4);
    finish_bench();
  end

endmodule
