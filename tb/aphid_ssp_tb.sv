`timescale 1ns/1ps

module aphid_ssp_tb;

  import aphid_bench_pkg::*;

  localparam int MAX_WORDS = 4096;
  localparam int RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 4;
  localparam int ALIGN_CYCLE = 105;
  localparam int ARM_CYCLE = 642;
  localparam int RELAY_CYCLES = 10;
  localparam int ENABLE_RING_CYCLES = 12;
  localparam int ENABLE_TRIES = 16;

  // inputs change this long after their clock edge, as the port budgets allow
  localparam real PING_DELAY_NS = 3.9;
  localparam real RING_DELAY_NS = 16.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] ping_data = '0;
  logic        ping_valid = 1'b0;
  logic        ping_ready;
  logic [63:0] range_data;
  logic        range_valid;
  logic        range_ready = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [3:0]  scan_out;
  logic        scan_out_ring;
  logic        scan_mode = 1'b0;

  // analog inputs: a count, stepped between rising edges, that the
  // converter's model compares with its pins
  logic [3:0]  analog = '0;

  always @(negedge clk) begin
    analog = analog + 4'd1;
    rx_converter_feed_pkg::analog_expected = analog;
  end

  aphid_ssp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ain_port_p     (analog[3]),
    .ain_port_n     (analog[2]),
    .ain_stbd_p     (analog[1]),
    .ain_stbd_n     (analog[0]),
    .ping_data      (ping_data),
    .ping_valid     (ping_valid),
    .ping_ready     (ping_ready),
    .range_data     (range_data),
    .range_valid    (range_valid),
    .range_ready    (range_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .scan_mode      (scan_mode),
    .scan_in        (4'b0),
    .scan_out       (scan_out),
    .scan_in_ring   (1'b0),
    .scan_out_ring  (scan_out_ring)
  );

  // clocks
  real         period_ns = 8.695;
  real         ring_period_ns = 40.0;
  int unsigned cycle = 0;
  int unsigned ring_cycle = 0;

  real         high_ns;
  realtime     ring_rise = 0.0;

  // time since the last clk rising edge
  function automatic real clk_phase(realtime at);
    return (at + high_ns) - period_ns * $floor((at + high_ns) / period_ns);
  endfunction

  // value of cycle just after a time that is no clk edge
  function automatic int unsigned cycle_at(realtime at);
    return int'($floor((at + high_ns) / period_ns));
  endfunction

  initial begin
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

  // The ring clock starts out of phase with clk. A rising edge that would fall within
  // RING_MOVE_NS of a clk edge is moved to that distance before or after it, at random, as a
  // synchronizer would resolve either way. No period changes by more than 1%.
  localparam real RING_MOVE_NS = 0.15;

  realtime     ring_moved [$];

  initial begin
    realtime nominal;
    realtime rise;
    real     past;
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    #0.5;
    nominal = 3.1 + ring_period_ns / 2.0;
    forever begin
      rise = nominal;
      past = clk_phase(rise);
      if (past < RING_MOVE_NS || past > period_ns - RING_MOVE_NS) begin
        rise = rise - past + (past > RING_MOVE_NS ? period_ns : 0.0);
        rise = rise + ($urandom % 2 == 0 ? -RING_MOVE_NS : RING_MOVE_NS);
        ring_moved.push_back(rise);
        while (ring_moved[0] < rise - 5000.0) void'(ring_moved.pop_front());
      end
      #(rise - $realtime);
      ring_clk = 1'b1;
      ring_rise = $realtime;
      ring_cycle++;
      #(nominal + ring_period_ns / 2.0 - $realtime);
      ring_clk = 1'b0;
      nominal = nominal + ring_period_ns;
    end
  end

  // case data
  op_t         ops [MAX_OPS];
  logic [63:0] range_words [MAX_WORDS];
  int unsigned op_count = 0;
  int unsigned pair_count = 0;
  int unsigned word_count = 0;
  string       case_name = "";

  task automatic load_case(string name);
    string path;
    for (int index = 0; index < rx_converter_feed_pkg::MAX_PAIRS; index++) begin
      rx_converter_feed_pkg::pairs[index] = '0;
    end
    for (int index = 0; index < MAX_OPS; index++) begin
      ops[index] = '0;
    end
    for (int index = 0; index < MAX_WORDS; index++) begin
      range_words[index] = '0;
    end
    path = {"build/aphid_ssp_eco2/src/tests/cases/top_", name};
    $readmemh({path, ".pairs.hex"}, rx_converter_feed_pkg::pairs);
    $readmemh({path, ".ops.hex"}, ops);
    $readmemh({path, ".range.hex"}, range_words);
    op_count = 0;
    while (op_count < MAX_OPS && op_kind(ops[op_count]) != KIND_END) begin
      op_count++;
    end
    if (op_count == MAX_OPS) begin
      abort_bench({"no end in the ops of case ", name});
    end
    pair_count = op_pair(ops[op_count]);
    word_count = op_word(ops[op_count]);
    case_name = name;
    for (int index = 0; index < pair_count; index++) begin
      if (rx_converter_feed_pkg::pairs[index] === rx_converter_feed_pkg::SETTLING_WORD) begin
        check(1'b0, $sformatf("pair %0d of case %s is the settling word", index, name));
      end
    end
    note($sformatf("case %s: %0d pairs, %0d operations, %0d range words", name, pair_count,
                   op_count, word_count));
  endtask

  // watchdog
  int unsigned watchdog_cycle = 40000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycle) begin
      abort_bench($sformatf("watchdog: no progress by cycle %0d", cycle));
    end
  end

  function automatic void allow_cycles(int unsigned count);
    watchdog_cycle = cycle + count;
  endfunction

  // resets
  int unsigned release_cycle = 0;
  int unsigned assert_cycle = 0;
  bit          clk_in_reset = 1'b1;
  bit          ring_in_reset = 1'b1;

  event clk_released;
  event ring_released;

  // A reset is held for at least its length in time and released on a
  // falling edge, so that the minimum of the specification is never undercut.
  task automatic hold_clk_reset(int length);
    realtime asserted_at;
    rst_n = 1'b0;
    clk_in_reset = 1'b1;
    assert_cycle = cycle;
    asserted_at = $realtime;
    repeat (length) @(posedge clk);
    @(negedge clk);
    if ($realtime - asserted_at < length * period_ns)
      @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle + 1;
    -> clk_released;
    @(posedge clk);
    clk_in_reset = 1'b0;
  endtask

  task automatic hold_ring_reset(int length);
    realtime asserted_at;
    ring_rst_n = 1'b0;
    ring_in_reset = 1'b1;
    asserted_at = $realtime;
    repeat (length) @(posedge ring_clk);
    @(negedge ring_clk);
    if ($realtime - asserted_at < length * ring_period_ns)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    -> ring_released;
    @(posedge ring_clk);
    ring_in_reset = 1'b0;
  endtask

  task automatic resets(bit clk_domain, bit ring_domain, int ring_length = RING_RESET_CYCLES);
    fork
      if (clk_domain) hold_clk_reset(RESET_CYCLES);
      if (ring_domain) hold_ring_reset(ring_length);
    join
  endtask

  // ports stay quiet in reset. The relayed reset reaches the centre a few cycles after rst_n
  // falls, so the check starts late.
  always @(posedge clk) begin
    if (clk_in_reset && cycle > assert_cycle + RELAY_CYCLES) begin
      check(ping_ready === 1'b0, "ping_ready is high in reset");
      check(range_valid === 1'b0, "range_valid is high in reset");
    end
  end

  always @(negedge ring_clk) begin
    if (ring_in_reset && ring_cycle > 2) begin
      check(ring_out_valid === 1'b0, "ring_out_valid is high in ring reset");
    end
  end

  // converter enable
  // From the second clk edge after rst_n falls, en stays low until the bench has sent a whole
  // frame that sets CONV_CTRL.en, and the macro then presents no pair. A fault is reported once
  // a reset. At power-up rst_n is low from time zero with no falling edge, so the synchronizer
  // clears only at the first clk edge and the check starts one edge later.
  int          edges_since_fall = -1;
  realtime     rst_fall_time = 0.0;
  bit          enable_sent = 1'b0;
  bit          enable_kept = 1'b0;
  bit          en_fault_seen = 1'b0;

  always @(negedge rst_n) begin
    edges_since_fall = 0;
    rst_fall_time = $realtime;
    enable_sent = 1'b0;
    en_fault_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (edges_since_fall < 2) begin
      edges_since_fall++;
    end
  end

  always @(negedge clk) begin
    string state;
    if (edges_since_fall >= 2 && !enable_sent && !en_fault_seen) begin
      state = rst_n === 1'b0 ? "with rst_n low" : "with CONV_CTRL.en not written since rst_n";
      check(rx_converter_feed_pkg::en_pin === 1'b0,
            $sformatf("en is %b at clk cycle %0d, %0d edges after rst_n fell, %s",
                      rx_converter_feed_pkg::en_pin, cycle, cycle - assert_cycle, state));
      en_fault_seen = rx_converter_feed_pkg::en_pin !== 1'b0;
    end
    if (enable_kept && !en_fault_seen) begin
      check(rx_converter_feed_pkg::en_pin === 1'b1,
            $sformatf("en is %b at clk cycle %0d with only ring_rst_n applied",
                      rx_converter_feed_pkg::en_pin, cycle));
      en_fault_seen = rx_converter_feed_pkg::en_pin !== 1'b1;
    end
  end

  // pairs one every 16 clk cycles, for as long as gapless is set
  bit          gapless = 1'b0;
  int unsigned gap_pointer = 0;
  realtime     gap_time = 0.0;
  int unsigned gap_pairs = 0;

  always @(posedge clk) begin
    if (!gapless) begin
      gap_pointer = 0;
    end else if (rx_converter_feed_pkg::pointer != gap_pointer) begin
      if (gap_pointer != 0) begin
        check(rx_converter_feed_pkg::pointer == gap_pointer + 1 &&
              rx_converter_feed_pkg::pair_time - gap_time > 16.0 * period_ns - 0.01 &&
              rx_converter_feed_pkg::pair_time - gap_time < 16.0 * period_ns + 0.01,
              $sformatf("pair %0d came %0.3f ns after pair %0d", rx_converter_feed_pkg::pointer - 1,
                        rx_converter_feed_pkg::pair_time - gap_time, gap_pointer - 1));
        gap_pairs++;
      end
      gap_pointer = rx_converter_feed_pkg::pointer;
      gap_time = rx_converter_feed_pkg::pair_time;
    end
  end

  // converter feed, restarted after every release of rst_n
  int unsigned feed_epoch = 0;

  task automatic start_feed();
    int unsigned epoch;
    epoch = ++feed_epoch;
    rx_converter_feed_pkg::fill = 0;
    rx_converter_feed_pkg::pointer = 0;
    wait (cycle >= release_cycle + ALIGN_CYCLE || epoch != feed_epoch);
    if (epoch != feed_epoch) return;
    // The converter presents a pair as soon as en rises. Its count restarts at the phase of
    // ALIGN_CYCLE, so that no pair falls between the end of the start delay and the arm. An
    // enable after that point needs no restart, because its first pair is the first of the case.
    wait ((rx_converter_feed_pkg::en_pin === 1'b1 && (cycle - release_cycle) % 16 == ALIGN_CYCLE % 16)
          || cycle >= release_cycle + ARM_CYCLE - 16 || epoch != feed_epoch);
    if (epoch != feed_epoch) return;
    if (cycle < release_cycle + ARM_CYCLE - 16) begin
      rx_converter_feed_pkg::align = 1'b1;
    end
    wait (cycle >= release_cycle + ARM_CYCLE || epoch != feed_epoch);
    if (epoch != feed_epoch) return;
    rx_converter_feed_pkg::pointer = 0;
    rx_converter_feed_pkg::fill = pair_count;
  endtask

  function automatic int unsigned pairs_presented();
    return rx_converter_feed_pkg::pointer;
  endfunction

  // register ring driver
  typedef struct {
    logic [63:0] frame;
    bit          check;
    int          tag;
    realtime     pair_time;
  } expectation_t;

  expectation_t expected_q [$];
  logic [63:0]  response_log [$];
  int unsigned  responses_checked = 0;
  int unsigned  frames_expected = 0;
  semaphore     ring_lock = new(1);

  // with now set, the first byte is driven at once and taken at the next ring edge
  task automatic send_bytes(logic [63:0] frame, int count, bit now = 1'b0);
    realtime last_edge;
    send_bytes_timed(frame, count, last_edge, now);
  endtask

  task automatic send_bytes_timed(logic [63:0] frame, int count, output realtime last_edge,
                                  input bit now = 1'b0);
    realtime started;
    ring_lock.get();
    started = $realtime;
    if (now) begin
      ring_in_valid = 1'b1;
      ring_in_data  = frame_byte(frame, 0);
      @(posedge ring_clk);
    end else begin
      @(posedge ring_clk);
    end
    last_edge = $realtime;
    for (int index = now ? 1 : 0; index < count; index++) begin
      ring_in_valid <= #(RING_DELAY_NS) 1'b1;
      ring_in_data  <= #(RING_DELAY_NS) index < 8 ? frame_byte(frame, index) : 8'($urandom);
      @(posedge ring_clk);
      if (index == 7) last_edge = $realtime;
    end
    ring_in_valid <= #(RING_DELAY_NS) 1'b0;
    ring_in_data  <= #(RING_DELAY_NS) 8'($urandom);
    if (count >= 8 && started > rst_fall_time && frame[63] && frame[58:56] == NODE_CONVERTER &&
        frame[55:40] == CONV_CTRL && frame[32]) begin
      enable_sent = 1'b1;
    end
    ring_lock.put();
  endtask

  // trip of each frame through the ring, kept by its response number
  typedef struct {
    logic [63:0] frame;
    realtime     last_edge;
  } trip_t;

  trip_t       trips [int unsigned];
  realtime     frame_last_edge = 0.0;

  task automatic send_frame(logic [63:0] frame, logic [63:0] expect_frame, bit check_it, int tag = 0);
    int unsigned index;
    realtime     last_edge;
    index = frames_expected;
    expected_q.push_back('{expect_frame, check_it, tag, rx_converter_feed_pkg::pair_time});
    frames_expected++;
    send_bytes_timed(frame, 8, last_edge);
    trips[index] = '{frame, last_edge};
    frame_last_edge = last_edge;
  endtask

  task automatic ring_access(logic [63:0] frame, output logic [63:0] response);
    int unsigned index;
    int unsigned waited;
    index = frames_expected;
    send_frame(frame, '0, 1'b0);
    waited = 0;
    while (response_log.size() <= index && waited < 400) begin
      @(posedge ring_clk);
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

  task automatic expect_register(logic [2:0] node, logic [15:0] address, logic [31:0] value,
                                 string what);
    logic [63:0] frame;
    frame = ring_frame(1'b0, node, address, 32'h0);
    expect_access(frame, acted(frame, value, 1'b1), what);
  endtask

  task automatic write_register(logic [2:0] node, logic [15:0] address, logic [31:0] value);
    logic [63:0] frame;
    frame = ring_frame(1'b1, node, address, value);
    expect_access(frame, acted(frame, 0, 1'b0), $sformatf("write %h of node %0d", address, node));
  endtask

  task automatic read_register(logic [2:0] node, logic [15:0] address, output logic [31:0] value);
    logic [63:0] response;
    ring_access(ring_frame(1'b0, node, address, 32'h0), response);
    value = frame_data(response);
  endtask

  // waits until every frame sent has returned, then takes whatever else came back as seen
  task automatic ring_quiet(int unsigned ring_cycles = 60);
    int unsigned waited;
    waited = 0;
    while (response_log.size() < frames_expected && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    repeat (ring_cycles) @(posedge ring_clk);
    check(response_log.size() >= frames_expected, $sformatf("%0d ring responses missing",
                                                           frames_expected - response_log.size()));
  endtask

  function automatic int unsigned ring_resync();
    int unsigned extra;
    extra = response_log.size() - frames_expected;
    expected_q.delete();
    trips.delete();
    responses_checked = response_log.size();
    frames_expected = response_log.size();
    return extra;
  endfunction

  // trips at one clock phase must take the same number of ring cycles
  // Phases are binned at 0.25 ns, less than twice the edge move, so no bin holds compared trips
  // on both sides of a ring edge meeting a clk edge. Kernel accesses wait for the canceller and a
  // response may wait behind the one before it, so those trips are left out, as are trips over
  // a moved edge.
  int unsigned trip_cycles [int];
  int unsigned trips_compared = 0;
  realtime     rx_first_edge = 0.0;
  realtime     rx_previous_edge = -1.0e6;

  function automatic void compare_trip(int unsigned index, logic [63:0] response, realtime first_edge);
    trip_t       trip;
    int          phase;
    int unsigned cycles;
    bit          moved;
    if (!trips.exists(index)) return;
    trip = trips[index];
    trips.delete(index);
    if (response[63:40] !== trip.frame[63:40]) return;
    if (trip.frame[58:56] == NODE_CENTRE && trip.frame[55:40] >= CENTRE_KERNEL) return;
    if (first_edge - rx_previous_edge < 10.5 * ring_period_ns) return;
    moved = 1'b0;
    foreach (ring_moved[position]) begin
      if (ring_moved[position] >= trip.last_edge && ring_moved[position] <= first_edge) moved = 1'b1;
    end
    if (moved) return;
    phase = int'($floor(clk_phase(trip.last_edge) * 4.0));
    cycles = int'((first_edge - trip.last_edge) / ring_period_ns + 0.5);
    if (trip_cycles.exists(phase)) begin
      check(trip_cycles[phase] == cycles,
            $sformatf("ring frame %h took %0d ring cycles, an earlier one at the same clock phase %0d",
                      trip.frame, cycles, trip_cycles[phase]));
      trips_compared++;
    end else begin
      trip_cycles[phase] = cycles;
    end
  endfunction

  // frames leave ring_out whole, eight bytes in consecutive cycles
  logic [63:0] rx_frame = '0;
  int unsigned rx_count = 0;

  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1 || ring_in_reset) begin
      rx_count = 0;
    end else if (ring_out_valid === 1'b1) begin
      rx_frame = {rx_frame[55:0], ring_out_data};
      rx_count++;
      if (rx_count == 1) begin
        rx_first_edge = ring_rise;
      end
      if (rx_count == 8) begin
        response_log.push_back(rx_frame);
        compare_trip(response_log.size() - 1, rx_frame, rx_first_edge);
        rx_previous_edge = rx_first_edge;
        rx_count = 0;
      end
    end else begin
      check(rx_count == 0, $sformatf("ring_out sent a frame of %0d bytes", rx_count));
      rx_count = 0;
    end
  end

  // responses against their expectations, in order
  int unsigned figure_taps = 0;
  logic [31:0] measure_frame [2];
  realtime     measure_time [2];
  int unsigned measures = 0;

  always @(negedge ring_clk) begin
    while (responses_checked < response_log.size() && expected_q.size() > 0) begin
      expectation_t expectation;
      logic [63:0]  response;
      expectation = expected_q.pop_front();
      response = response_log[responses_checked];
      if (expectation.check) begin
        check(response === expectation.frame,
              $sformatf("ring response %0d is %h, expected %h", responses_checked, response,
                        expectation.frame));
      end
      if (expectation.tag == 1) begin
        figure_taps += frame_data(response);
      end else if (expectation.tag == 2 && measures < 2) begin
        measure_frame[measures] = frame_data(response);
        measure_time[measures] = expectation.pair_time;
        measures++;
      end
      responses_checked++;
    end
  end

  // range lines
  int          ready_mode = READY_HIGH;
  int unsigned words_received = 0;
  bit          words_open = 1'b0;
  logic        held_valid = 1'b0;
  logic [63:0] held_data = '0;

  // before the relayed reset has acted a netlist's range port holds its
  // power-up state, so transfers count only outside reset
  always @(posedge clk) begin
    if (range_valid === 1'b1 && range_ready === 1'b1 && rst_n === 1'b1 && !clk_in_reset) begin
      if (!words_open) begin
        check(1'b0, $sformatf("range word %h outside a case", range_data));
      end else if (words_received >= word_count) begin
        check(1'b0, $sformatf("range word %h beyond the %0d of case %s", range_data, word_count,
                              case_name));
      end else begin
        check(range_data === range_words[words_received],
              $sformatf("range word %0d (line %0d, bin %0d) is %h, expected %h", words_received,
                        words_received / 32, words_received % 32, range_data,
                        range_words[words_received]));
      end
      words_received++;
    end
    if (held_valid && !clk_in_reset) begin
      check(range_valid === 1'b1 && range_data === held_data,
            "range word changed or was withdrawn before it was taken");
    end
    held_valid <= range_valid === 1'b1 && range_ready !== 1'b1 && !clk_in_reset;
    held_data  <= range_data;
    case (ready_mode)
      READY_LOW:  range_ready <= #(PING_DELAY_NS) 1'b0;
      READY_HIGH: range_ready <= #(PING_DELAY_NS) 1'b1;
      default:    range_ready <= #(PING_DELAY_NS) ($urandom % 3 == 0);
    endcase
  end

  // pings
  task automatic offer_ping(logic [31:0] data, int unsigned limit, output bit taken, input bit now = 1'b0);
    int unsigned waited;
    if (now) begin
      ping_valid = 1'b1;
      ping_data  = data;
    end else begin
      @(posedge clk);
      ping_valid <= #(PING_DELAY_NS) 1'b1;
      ping_data  <= #(PING_DELAY_NS) data;
    end
    taken = 1'b0;
    waited = 0;
    while (!taken && waited < limit) begin
      @(posedge clk);
      taken = ping_ready === 1'b1;
      waited++;
    end
    ping_valid <= #(PING_DELAY_NS) 1'b0;
    ping_data  <= #(PING_DELAY_NS) $urandom;
  endtask

  // case operations
  int unsigned case_epoch = 0;
  event        hook_event;
  int unsigned hook_number = 0;

  function automatic bit stale(int unsigned epoch);
    return epoch != case_epoch;
  endfunction

  task automatic wait_pair(int unsigned pair, int unsigned epoch);
    wait (rx_converter_feed_pkg::pointer > pair || epoch != case_epoch);
  endtask

  task automatic run_ring_ops(int unsigned epoch);
    for (int index = 0; index < op_count && !stale(epoch); index++) begin
      op_t op;
      op = ops[index];
      if (op_kind(op) == KIND_RING) begin
        int tag;
        wait_pair(op_pair(op), epoch);
        if (stale(epoch)) break;
        check(pairs_presented() <= op_pair(op) + 1,
              $sformatf("ring frame of pair %0d started late, at pair %0d", op_pair(op),
                        pairs_presented() - 1));
        tag = (op_flags(op) & FLAG_TAPS) != 0 ? 1 : (op_flags(op) & FLAG_MEASURE) != 0 ? 2 : 0;
        send_frame(op_frame(op), op_expect(op), (op_flags(op) & FLAG_CHECK) != 0, tag);
      end
    end
  endtask

  task automatic run_pings(int unsigned epoch);
    for (int index = 0; index < op_count && !stale(epoch); index++) begin
      op_t op;
      op = ops[index];
      if (op_kind(op) == KIND_PING) begin
        bit taken;
        wait_pair(op_pair(op), epoch);
        if (stale(epoch)) break;
        offer_ping(op_word(op), 16, taken);
        check(taken, $sformatf("ping of pair %0d was not taken within 16 cycles", op_pair(op)));
      end
    end
  endtask

  task automatic run_other_ops(int unsigned epoch);
    for (int index = 0; index < op_count && !stale(epoch); index++) begin
      op_t op;
      op = ops[index];
      if (op_kind(op) == KIND_READY || op_kind(op) == KIND_HOOK) begin
        wait_pair(op_pair(op), epoch);
        if (stale(epoch)) break;
        if (op_kind(op) == KIND_READY) begin
          ready_mode = op_arg(op);
        end else begin
          hook_number = op_arg(op);
          -> hook_event;
        end
      end
    end
  endtask

  // starts a case after a release of rst_n and returns at once
  task automatic begin_case(string name);
    int unsigned epoch;
    load_case(name);
    epoch = ++case_epoch;
    words_received = 0;
    words_open = 1'b1;
    ready_mode = READY_HIGH;
    allow_cycles(ARM_CYCLE + 16 * pair_count + 40000);
    fork
      start_feed();
      run_ring_ops(epoch);
      run_pings(epoch);
      run_other_ops(epoch);
    join_none
  endtask

  task automatic abandon_case();
    case_epoch++;
    feed_epoch++;
    rx_converter_feed_pkg::fill = 0;
    words_open = 1'b0;
    words_received = 0;
    ready_mode = READY_HIGH;
  endtask

  task automatic finish_case();
    int unsigned waited;
    wait (rx_converter_feed_pkg::pointer >= pair_count);
    waited = 0;
    while ((words_received < word_count || expected_q.size() != 0) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    repeat (1200) @(posedge clk);
    check(words_received == word_count, $sformatf("%0d range words of the %0d expected",
                                                  words_received, word_count));
    check(expected_q.size() == 0, $sformatf("%0d ring responses missing", expected_q.size()));
    note($sformatf("case %s: %0d range words and %0d ring responses compared", case_name,
                   words_received, responses_checked));
    words_open = 1'b0;
  endtask

  task automatic power_up(bit enable = 1'b1);
    ready_mode = READY_HIGH;
    resets(1'b1, 1'b1);
    rx_converter_feed_pkg::checking = 1'b1;
    if (enable) begin
      enable_converter(1'b0);
    end
  endtask

  // The ring drops a frame that starts in the first ring cycles after a release, so the enable
  // waits ENABLE_RING_CYCLES. A late enable comes well after the start delay, once the case has
  // begun and its pairs are armed.
  task automatic enable_converter(bit late);
    logic [31:0] seen;
    if (late) begin
      wait (cycle >= release_cycle + 2 * ARM_CYCLE);
      read_register(NODE_CENTRE, CENTRE_FRAME, seen);
      check(seen === 32'h0, $sformatf("FRAME reads %h with the converter off", seen));
      check(rx_converter_feed_pkg::pointer == 0, "pairs taken with the converter off");
    end else begin
      repeat (ENABLE_RING_CYCLES) @(posedge ring_clk);
    end
    write_register(NODE_CONVERTER, CONV_CTRL, 32'h1);
    check(rx_converter_feed_pkg::en_pin === 1'b1, "en is low after CONV_CTRL.en was written");
    note($sformatf("converter enabled at clk cycle %0d after the release", cycle - release_cycle));
  endtask

  // en rises in the last cycles of the start delay, past the point where the converter's count
  // would be restarted. Its settling pair arrives inside the delay and the case's first pair
  // right after it. A rise at ARM_CYCLE would put the settling pair after the delay.
  localparam int CLOSE_SEND_CYCLE = 574;
  localparam int CLOSE_FIRST_CYCLE = ARM_CYCLE - 16;
  localparam int CLOSE_LAST_CYCLE = ARM_CYCLE - 2;

  task automatic enable_before_start_end();
    int unsigned rise_cycle;
    int unsigned settled;
    settled = rx_converter_feed_pkg::settling_pairs;
    wait (cycle >= release_cycle + CLOSE_SEND_CYCLE);
    fork
      write_register(NODE_CONVERTER, CONV_CTRL, 32'h1);
      begin
        wait (rx_converter_feed_pkg::en_pin === 1'b1);
        rise_cycle = cycle - release_cycle;
      end
    join
    check(rise_cycle >= CLOSE_FIRST_CYCLE && rise_cycle <= CLOSE_LAST_CYCLE,
          $sformatf("en rose at clk cycle %0d after the release, outside %0d to %0d", rise_cycle,
                    CLOSE_FIRST_CYCLE, CLOSE_LAST_CYCLE));
    wait (rx_converter_feed_pkg::pointer > 0);
    check(rx_converter_feed_pkg::settling_pairs == settled + 1,
          $sformatf("%0d settling pairs before the first pair of the case",
                    rx_converter_feed_pkg::settling_pairs - settled));
    note($sformatf("converter enabled at clk cycle %0d after the release, settling pair at %0d",
                   rise_cycle, cycle_at(rx_converter_feed_pkg::settling_time) - release_cycle));
  endtask

  // rst_n alone while the converter delivers pairs, before a case whose enable comes long after
  // the start delay
  task automatic reset_in_traffic(string name);
    int unsigned traffic_pairs;
    load_case(name);
    fork
      start_feed();
    join_none
    traffic_pairs = 8 + $urandom % 24;
    wait (rx_converter_feed_pkg::pointer > traffic_pairs);
    repeat ($urandom % 16) @(posedge clk);
    check(rx_converter_feed_pkg::en_pin === 1'b1, "en is low before the reset");
    abandon_case();
    note($sformatf("rst_n in mid-traffic after %0d pairs", rx_converter_feed_pkg::pointer));
    resets(1'b1, 1'b0);
  endtask

  // The converter is disabled and enabled again in mid-traffic until the enabling write has
  // committed in both phases of conv_clk. The pin register takes ctrl_en only on the edge that
  // lowers conv_clk, so en rises one or two cycles after the commit. The crossing's latency is
  // fixed, so the two phases show as two delays from the write's last ring edge to the rise.
  localparam int PHASE_TRIES = 8;
  localparam int PAIRS_BETWEEN = 3;

  task automatic disable_enable_in_traffic();
    logic [63:0] frame;
    int unsigned delays [int unsigned];
    int unsigned round;
    int unsigned shortest;
    int unsigned longest;
    frame = ring_frame(1'b1, NODE_CONVERTER, CONV_CTRL, 32'h1);
    note($sformatf("disable and enable in mid-traffic from pair %0d", rx_converter_feed_pkg::pointer));
    for (round = 0; round < PHASE_TRIES && (round < 2 || delays.num() < 2); round++) begin
      int unsigned settled;
      int unsigned resumed;
      int unsigned rise_cycle;
      int unsigned delay;
      write_register(NODE_CONVERTER, CONV_CTRL, 32'h0);
      check(rx_converter_feed_pkg::en_pin === 1'b0, "en is high after CONV_CTRL.en was cleared");
      settled = rx_converter_feed_pkg::settling_pairs;
      resumed = rx_converter_feed_pkg::pointer;
      repeat (round) @(posedge ring_clk);
      fork
        send_frame(frame, acted(frame, 0, 1'b0), 1'b1);
        begin
          wait (rx_converter_feed_pkg::en_pin === 1'b1);
          rise_cycle = cycle;
        end
      join
      delay = rise_cycle - cycle_at(frame_last_edge);
      delays[delay] = round;
      wait (rx_converter_feed_pkg::pointer >= resumed + PAIRS_BETWEEN);
      check(rx_converter_feed_pkg::settling_pairs == settled + 1,
            $sformatf("%0d settling pairs after enable %0d", rx_converter_feed_pkg::settling_pairs - settled,
                      round));
      note($sformatf("enable %0d: en rose %0d clk cycles after the last ring edge of the write, pair %0d next",
                     round, delay, resumed));
    end
    void'(delays.first(shortest));
    void'(delays.last(longest));
    check(delays.num() == 2 && longest == shortest + 1,
          $sformatf("en rose %0d to %0d cycles after the write in %0d enables, %0d delays seen",
                    shortest, longest, round, delays.num()));
  endtask

  // A scan_mode pulse of the specified minimum, four clk cycles, with the converter running. Both
  // edges fall on the clk falling edge in the high half of conv_clk, 4.3 ns after its rising edge
  // and 13 ns before the next, clear of the macro's 0.5 ns hold and 2.0 ns setup. The fall raises
  // en while conv_clk is high, which a register write never does.
  localparam int SCAN_PULSE_CYCLES = 4;

  task automatic scan_mode_pulse();
    int unsigned rises;
    int unsigned settled;
    int unsigned resumed;
    real         after_rise [2];
    settled = rx_converter_feed_pkg::settling_pairs;
    resumed = rx_converter_feed_pkg::pointer;
    rises = rx_converter_feed_pkg::clock_rises;
    wait (rx_converter_feed_pkg::clock_rises != rises);
    @(negedge clk);
    check(rx_converter_feed_pkg::en_pin === 1'b1, "en is low before the scan_mode pulse");
    scan_mode = 1'b1;
    after_rise[0] = $realtime - rx_converter_feed_pkg::clock_rise_time;
    repeat (SCAN_PULSE_CYCLES) @(negedge clk);
    check(rx_converter_feed_pkg::en_pin === 1'b0, "en is high with scan_mode high");
    scan_mode = 1'b0;
    after_rise[1] = $realtime - rx_converter_feed_pkg::clock_rise_time;
    #1.0;
    check(rx_converter_feed_pkg::en_pin === 1'b1, "en stayed low after scan_mode fell");
    foreach (after_rise[index]) begin
      check(after_rise[index] >= 0.5 && 2.0 * period_ns - after_rise[index] >= 2.0,
            $sformatf("a scan_mode edge %0.3f ns after a rising conv_clk edge", after_rise[index]));
    end
    wait (rx_converter_feed_pkg::pointer >= resumed + 2);
    check(rx_converter_feed_pkg::settling_pairs == settled + 1,
          $sformatf("%0d settling pairs after the scan_mode pulse",
                    rx_converter_feed_pkg::settling_pairs - settled));
    note($sformatf("scan_mode pulse of %0d clk cycles before pair %0d, edges %0.3f and %0.3f ns after a rising conv_clk edge",
                   SCAN_PULSE_CYCLES, resumed, after_rise[0], after_rise[1]));
  endtask

  task automatic wait_hook(int unsigned number);
    @(hook_event);
    check(hook_number == number, $sformatf("hook %0d came where %0d was expected", hook_number, number));
  endtask

  // After each reset the enable frame starts one ring cycle later than after the one before, until
  // the ring takes it. Every reset comes at a random point of the traffic with the converter on,
  // and the case then runs from the enable that was taken.
  task automatic enable_in_first_frame(bit ring_domain, string name);
    bit          taken;
    logic [63:0] frame;
    frame = ring_frame(1'b1, NODE_CONVERTER, CONV_CTRL, 32'h1);
    taken = 1'b0;
    for (int delay = 1; delay <= ENABLE_TRIES && !taken; delay++) begin
      int unsigned extra;
      int unsigned traffic_pairs;
      logic [31:0] seen;

      // converter on, pairs flowing
      ring_quiet(20);
      void'(ring_resync());
      abandon_case();
      write_register(NODE_CONVERTER, CONV_CTRL, 32'h1);
      fork
        start_feed();
      join_none
      traffic_pairs = 2 + $urandom % 40;
      wait (rx_converter_feed_pkg::pointer > traffic_pairs);
      repeat ($urandom % 16) @(posedge clk);
      #(real'($urandom % 8000) / 1000.0);
      check(rx_converter_feed_pkg::en_pin === 1'b1, "en is low before the reset");

      abandon_case();
      fork
        resets(1'b1, ring_domain);
        begin
          @(clk_released);
          begin_case(name);
          repeat (delay - 1) @(posedge ring_clk);
          if (delay > 1) #(RING_DELAY_NS);
          send_bytes(frame, 8, 1'b1);
        end
      join
      ring_quiet(60);
      extra = ring_resync();
      check(extra <= 1, $sformatf("%0d frames returned for one enable", extra));
      if (extra == 1) begin
        check(frame_status(response_log[response_log.size() - 1]) === 8'h01,
              $sformatf("the enable returned with status %h",
                        frame_status(response_log[response_log.size() - 1])));
        check(rx_converter_feed_pkg::en_pin === 1'b1, "en is low after the enable returned");
        note($sformatf("enable taken in ring cycle %0d after the release of rst_n, en rose at clk cycle %0d",
                       delay, int'((rx_converter_feed_pkg::en_rise_time - release_cycle * period_ns)
                                   / period_ns)));
        taken = 1'b1;
      end else begin
        read_register(NODE_CONVERTER, CONV_CTRL, seen);
        check(seen === 32'h0, $sformatf("CONV_CTRL reads %h after an enable the ring dropped", seen));
        wait (cycle >= release_cycle + ARM_CYCLE + 64);
        check(rx_converter_feed_pkg::pointer == 0, "pairs taken with the converter off");
      end
    end
    check(taken, $sformatf("no enable taken within %0d ring cycles of the release", ENABLE_TRIES));
  endtask

  // With ring_rst_n alone the converter stays on, and the enable only rewrites CONV_CTRL.
  task automatic enable_after_ring_resets();
    bit          taken;
    logic [63:0] frame;
    frame = ring_frame(1'b1, NODE_CONVERTER, CONV_CTRL, 32'h1);
    taken = 1'b0;
    for (int delay = 1; delay <= ENABLE_TRIES && !taken; delay++) begin
      int unsigned extra;
      logic [31:0] seen;
      ring_quiet(20);
      void'(ring_resync());
      repeat ($urandom % 8) @(posedge ring_clk);
      #(real'($urandom % 40000) / 1000.0);
      fork
        hold_ring_reset(RING_RESET_CYCLES);
        begin
          @(ring_released);
          repeat (delay - 1) @(posedge ring_clk);
          if (delay > 1) #(RING_DELAY_NS);
          send_bytes(frame, 8, 1'b1);
        end
      join
      ring_quiet(60);
      extra = ring_resync();
      check(extra <= 1, $sformatf("%0d frames returned for one enable", extra));
      if (extra == 1) begin
        check(frame_status(response_log[response_log.size() - 1]) === 8'h01,
              $sformatf("the enable returned with status %h",
                        frame_status(response_log[response_log.size() - 1])));
        note($sformatf("enable taken in ring cycle %0d after the release of ring_rst_n", delay));
        taken = 1'b1;
      end
      read_register(NODE_CONVERTER, CONV_CTRL, seen);
      check(seen === 32'h1, $sformatf("CONV_CTRL reads %h after ring_rst_n alone", seen));
    end
    check(taken, $sformatf("no enable taken within %0d ring cycles of the release", ENABLE_TRIES));
  endtask

  // workload and figure
  task automatic report_figure();
    real elapsed_us;
    real figure;
    if (measures < 2) begin
      check(1'b0, "the frame index was not read twice");
      return;
    end
    elapsed_us = (measure_time[1] - measure_time[0]) / 1000.0;
    figure = 2.0 * figure_taps * (measure_frame[1] - measure_frame[0]) / elapsed_us;
    note($sformatf("%0d taps over four lanes, frames %0d to %0d in %0.3f us", figure_taps,
                   measure_frame[0], measure_frame[1], elapsed_us));
    check(measure_frame[1] > measure_frame[0], "the frame index did not advance");
    $display("FIGURE measure_start_ns %0.1f", measure_time[0]);
    $display("FIGURE measure_end_ns %0.1f", measure_time[1]);
    $display("FIGURE correlator_mmac_per_s %0.1f", figure);
  endtask

  task automatic test_model(string name);
    string extra;
    case (name)
      "stall": extra = {", which comes long after the start delay and after rst_n in mid-traffic, ",
                        "so that its settling pair arrives where a pair is taken"};
      "margin": extra = ", which comes in the last cycles of the start delay";
      "targets": extra = {", disables and enables in mid-traffic with live targets until the ",
                          "enabling write has committed in both phases of conv_clk"};
      "leak_lag0": extra = ", a scan_mode pulse of the minimum length on a live target";
      default: extra = "";
    endcase
    note({"checks: range lines and ring responses against the reference model, range and ring ",
          "protocols, timing of the converter's controls, en low until CONV_CTRL.en is written",
          extra});
    if (name == "stall") begin
      power_up();
      reset_in_traffic(name);
    end else begin
      power_up(name != "margin");
    end
    begin_case(name);
    if (name == "stall") begin
      note("enable long after the start delay");
      enable_converter(1'b1);
    end else if (name == "margin") begin
      enable_before_start_end();
    end
    if (name == "targets") begin
      wait_hook(2);
      disable_enable_in_traffic();
    end else if (name == "leak_lag0") begin
      wait_hook(3);
      scan_mode_pulse();
    end
    finish_case();
    if (name == "workload") begin
      report_figure();
    end
  endtask

  // register checks around resets
  task automatic check_reset_values(string when);
    logic [31:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      expect_register(lane_node(lane), LANE_CTRL, 0, {when, ": lane CTRL"});
      expect_register(lane_node(lane), LANE_TAPS, 0, {when, ": lane TAPS"});
      expect_register(lane_node(lane), LANE_NCO, 0, {when, ": lane NCO_FREQ"});
      expect_register(lane_node(lane), LANE_SHIFT, 0, {when, ": lane SHIFT"});
      expect_register(lane_node(lane), LANE_COUNTS, 0, {when, ": lane COUNTS"});
      read_register(lane_node(lane), LANE_INFO, value);
      check(value[1:0] == 2'(lane) && (value[5:4] == 2'd1 || value[5:4] == 2'd2) &&
            value[31:6] == '0 && value[3:2] == '0,
            $sformatf("%s: lane %0d INFO reads %h", when, lane, value));
    end
    expect_register(NODE_CENTRE, CENTRE_CTRL, 0, {when, ": centre CTRL"});
    expect_register(NODE_CENTRE, CENTRE_ENV_SHIFT, 0, {when, ": ENV_SHIFT"});
    expect_register(NODE_CENTRE, CENTRE_LINE_LEN, 0, {when, ": LINE_LEN"});
    expect_register(NODE_CENTRE, CENTRE_COUNTS, 0, {when, ": centre COUNTS"});
    expect_register(NODE_CENTRE, CENTRE_FRAME, 0, {when, ": FRAME"});
    for (int lane = 0; lane < 4; lane++) begin
      expect_register(NODE_CENTRE, CENTRE_TH + 16'(lane), 0, {when, ": TH"});
      expect_register(NODE_CENTRE, CENTRE_DELAY + 16'(lane), 0, {when, ": DELAY"});
    end
    expect_register(NODE_CENTRE, CENTRE_LEAK + 16'h1, 0, {when, ": LEAK"});
    expect_register(NODE_CONVERTER, CONV_CTRL, 0, {when, ": CONV_CTRL"});
  endtask

  typedef struct {
    logic [2:0]  node;
    logic [15:0] address;
  } register_t;

  logic [15:0] lane_registers [5] = '{LANE_CTRL, LANE_TAPS, LANE_NCO, LANE_SHIFT, LANE_COUNTS};
  logic [15:0] centre_registers [10] = '{CENTRE_CTRL, CENTRE_ENV_SHIFT, CENTRE_LINE_LEN,
                                         CENTRE_COUNTS, CENTRE_TH, CENTRE_TH + 16'h3,
                                         CENTRE_DELAY + 16'h2, CENTRE_LEAK + 16'h1,
                                         CENTRE_LEAK + 16'hB, CENTRE_LEAK + 16'hC};
  register_t   snapshot_list [$];

  task automatic take_snapshot(output logic [31:0] values [$]);
    logic [31:0] value;
    values.delete();
    foreach (snapshot_list[index]) begin
      read_register(snapshot_list[index].node, snapshot_list[index].address, value);
      values.push_back(value);
    end
  endtask

  function automatic void build_snapshot_list();
    snapshot_list.delete();
    for (int lane = 0; lane < 4; lane++) begin
      foreach (lane_registers[index]) begin
        snapshot_list.push_back('{lane_node(lane), lane_registers[index]});
      end
    end
    foreach (centre_registers[index]) begin
      snapshot_list.push_back('{NODE_CENTRE, centre_registers[index]});
    end
  endfunction


  // reset sweeps over a write frame
  // starts a write frame and returns the time of its first byte's edge
  task automatic start_frame(logic [63:0] frame, output realtime first_edge);
    @(posedge ring_clk);
    first_edge = $realtime + 2.0 * ring_period_ns;
    fork
      send_bytes(frame, 8);
    join_none
  endtask

  task automatic reset_at(realtime at, bit clk_domain, bit ring_domain);
    if (at > $realtime) begin
      #(at - $realtime);
    end
    resets(clk_domain, ring_domain);
  endtask

  // a cut frame never commits, so the target keeps its value
  task automatic sweep_bytes(bit clk_domain, bit ring_domain, logic [2:0] node, logic [15:0] address,
                             logic [31:0] value, logic [31:0] kept);
    realtime     first_edge;
    realtime     reset_length;
    int unsigned extra;
    logic [31:0] seen;
    reset_length = clk_domain ? RESET_CYCLES * period_ns : RING_RESET_CYCLES * ring_period_ns;
    for (int position = 0; position < 16; position++) begin
      int byte_index;
      byte_index = position % 8;
      ring_quiet(20);
      void'(ring_resync());
      @(posedge ring_clk);
      first_edge = $realtime + 10 * ring_period_ns;
      fork
        begin
          #(first_edge - $realtime - 1.5 * ring_period_ns);
          send_bytes(ring_frame(1'b1, node, address, value), 8);
        end
        if (position < 8) begin
          reset_at(first_edge + byte_index * ring_period_ns - 7.0, clk_domain, ring_domain);
        end else begin
          reset_at(first_edge + byte_index * ring_period_ns - 7.0 - reset_length, clk_domain,
                   ring_domain);
        end
      join
      ring_quiet(40);
      extra = ring_resync();
      check(extra == 0, $sformatf("a write frame cut at byte %0d returned", byte_index));
      read_register(node, address, seen);
      check(seen === kept, $sformatf("reset %s at byte %0d: register %h reads %h, expected %h",
                                     position < 8 ? "asserted" : "released", byte_index, address,
                                     seen, kept));
    end
  endtask

  // CONV_CTRL keeps en set, so only its gain bits change
  function automatic logic [31:0] next_value(logic [31:0] base, logic [31:0] kept, int step);
    logic [31:0] value;
    if (base == 32'h1) begin
      value = 32'h1 | 32'(((step + 3) % 3 + 1) << 1);
      if (value == kept) begin
        value = 32'h1 | 32'(((step + 4) % 3 + 1) << 1);
      end
    end else begin
      value = base + 32'(step + 2);
    end
    return value;
  endfunction

  // one byte crosses into clk a few cycles after its ring edge; the reset lands in each of them
  task automatic sweep_crossing(bit clk_domain, bit ring_domain, int byte_index, logic [2:0] node,
                                logic [15:0] address, logic [31:0] base, ref logic [31:0] kept);
    realtime     first_edge;
    int unsigned extra;
    logic [31:0] seen;
    logic [31:0] value;
    int unsigned commits;
    commits = 0;
    for (int step = -2; step < 18; step++) begin
      value = next_value(base, kept, step);
      ring_quiet(20);
      void'(ring_resync());
      @(posedge ring_clk);
      first_edge = $realtime + 4 * ring_period_ns;
      fork
        begin
          #(first_edge - $realtime - 1.5 * ring_period_ns);
          send_bytes(ring_frame(1'b1, node, address, value), 8);
        end
        reset_at(first_edge + byte_index * ring_period_ns + step * period_ns + 1.0, clk_domain,
                 ring_domain);
      join
      ring_quiet(40);
      extra = ring_resync();
      read_register(node, address, seen);
      if (clk_domain) begin
        check(extra == 0 && seen === 32'h0,
              $sformatf("rst_n %0d cycles into byte %0d's crossing: %0d returned, register %h",
                        step, byte_index, extra, seen));
      end else begin
        check(seen === kept || seen === value,
              $sformatf("ring reset %0d cycles into byte %0d's crossing: register %h, not %h or %h",
                        step, byte_index, seen, kept, value));
        check(extra == 0 || seen === value, "a frame returned that did not commit");
        if (seen === value) begin
          commits++;
        end
        kept = seen;
      end
    end
    note($sformatf("crossing sweep of byte %0d: %0d of 20 writes committed", byte_index, commits));
  endtask

  // frames in the first cycle after a release: whole or not at all, and the register agrees
  task automatic first_cycle_frame(logic [2:0] node, logic [15:0] address, logic [31:0] value,
                                   logic [31:0] earlier, bit allowed, string what);
    int unsigned extra;
    logic [31:0] seen;
    ring_quiet(60);
    extra = ring_resync();
    check(extra <= 1, $sformatf("%s: %0d frames returned", what, extra));
    read_register(node, address, seen);
    if (extra == 1) begin
      check(allowed && frame_status(response_log[response_log.size() - 2]) === 8'h01,
            $sformatf("%s: the frame returned with status %h", what,
                      frame_status(response_log[response_log.size() - 2])));
      check(seen === value, $sformatf("%s: returned as done, register reads %h", what, seen));
    end else begin
      check(seen === earlier, $sformatf("%s: not returned, register reads %h, expected %h", what,
                                       seen, earlier));
    end
    note($sformatf("%s: %s", what, extra == 1 ? "taken" : "not taken"));
  endtask

  task automatic mid_traffic_reset(bit clk_domain, bit ring_domain, logic [63:0] cut_frame);
    realtime first_edge;
    bit      taken;
    start_frame(cut_frame, first_edge);
    #(first_edge - $realtime + 3 * ring_period_ns + 13.0);
    if (clk_domain) begin
      abandon_case();
      ready_mode = READY_RANDOM;
    end
    fork
      resets(clk_domain, ring_domain);
      if (clk_domain) begin
        repeat (RELAY_CYCLES) @(posedge clk);
        offer_ping(32'h0000_0015, 16, taken);
        check(!taken, "a ping was taken in reset");
      end
    join
    ready_mode = READY_HIGH;
  endtask

  task automatic first_access_after_clk_reset();
    bit taken;
    @(clk_released);
    offer_ping(32'h0000_0016, 8, taken, 1'b1);
    check(!taken, "a ping was taken in the first cycles after reset");
  endtask

  // A reset returns en and gain to their reset values, which must not happen on a rising edge of
  // the converter clock. The reset is asserted in both phases of that clock.
  task automatic controls_across_reset();
    for (int phase = 0; phase < 2; phase++) begin
      write_register(NODE_CONVERTER, CONV_CTRL, 32'h7);
      check(rx_converter_feed_pkg::en_pin === 1'b1, "en is low after CONV_CTRL was written");
      @(posedge clk);
      while (cycle % 2 != phase) @(posedge clk);
      @(negedge clk);
      hold_clk_reset(RESET_CYCLES);
      ring_quiet(40);
      void'(ring_resync());
      expect_register(NODE_CONVERTER, CONV_CTRL, 32'h0,
                      $sformatf("CONV_CTRL after rst_n in phase %0d", phase));
    end
  endtask

  task automatic test_reset_clk();
    note({"checks: rst_n alone in mid-traffic at its minimum length, quiet ports in reset, ",
          "a ring frame, ping and range transfer in the first cycle after it, reset values, ",
          "the converter's controls across rst_n in both converter clock phases, rst_n ",
          "asserted and released at every byte of a write frame and in every cycle of a ",
          "byte's crossing, en low from the second clk edge after rst_n falls until CONV_CTRL.en ",
          "is written, rst_n alone from random starts with the converter on, then a full case ",
          "from the enable in the first ring cycle that the ring takes"});
    power_up();
    begin_case("reset");
    @(hook_event);
    ring_quiet();
    void'(ring_resync());
    note("rst_n asserted in mid-traffic");
    fork
      mid_traffic_reset(1'b1, 1'b0, ring_frame(1'b1, NODE_CENTRE, CENTRE_TH, 32'h0000_1234));
      first_access_after_clk_reset();
      begin
        @(clk_released);
        send_bytes(ring_frame(1'b1, lane_node(2), LANE_TAPS, 32'h55), 8, 1'b1);
      end
    join
    allow_cycles(400000);
    first_cycle_frame(lane_node(2), LANE_TAPS, 32'h55, 32'h0, 1'b1,
                      "ring frame in the first ring cycle after rst_n");
    write_register(lane_node(2), LANE_TAPS, 32'h0);
    check(words_received == 0, "range words after the reset");
    check_reset_values("after rst_n");

    note("rst_n with the converter gain set, in both phases of the converter clock");
    controls_across_reset();

    note("rst_n at every byte of a write frame");
    sweep_bytes(1'b1, 1'b0, lane_node(1), LANE_SHIFT, 32'h0000_0203, 32'h0);
    note("rst_n in every cycle of the crossing of the first byte");
    begin
      logic [31:0] kept;
      kept = 0;
      sweep_crossing(1'b1, 1'b0, 0, lane_node(1), LANE_SHIFT, 32'h0000_0300, kept);
    end
    check_reset_values("after the sweeps");

    note("rst_n alone from random starts, then a full case from the first enable that the ring takes");
    enable_in_first_frame(1'b0, "base");
    finish_case();
  endtask

  task automatic test_reset_ring();
    logic [31:0] earlier [$];
    logic [31:0] later [$];
    logic [31:0] kept;
    logic [63:0] frame;
    int unsigned settled;

    note({"checks: ring_rst_n alone in mid-traffic at its minimum length with the range lines ",
          "still exact, a ring frame in the first ring cycle after it, ring_rst_n at every byte ",
          "and in every cycle of the status byte's crossing with no other register changed, ",
          "long, short and unaddressed frames, en high, pairs without a gap and no settling pair ",
          "throughout, an enable in the first ring cycle that the ring takes after ring_rst_n"});
    power_up();
    enable_kept = 1'b1;
    begin_case("base");
    wait (rx_converter_feed_pkg::pointer > 1);
    settled = rx_converter_feed_pkg::settling_pairs;
    gapless = 1'b1;
    wait (rx_converter_feed_pkg::pointer > 32 * 40);
    ring_quiet();
    void'(ring_resync());
    build_snapshot_list();
    take_snapshot(earlier);

    note("ring_rst_n asserted in mid-traffic");
    fork
      mid_traffic_reset(1'b0, 1'b1, ring_frame(1'b1, NODE_CONVERTER, CONV_CTRL, 32'h7));
      begin
        @(ring_released);
        send_bytes(ring_frame(1'b1, NODE_CONVERTER, CONV_CTRL, 32'h3), 8, 1'b1);
      end
    join
    first_cycle_frame(NODE_CONVERTER, CONV_CTRL, 32'h3, 32'h1, 1'b1,
                      "ring frame in the first ring cycle after ring_rst_n");
    write_register(NODE_CONVERTER, CONV_CTRL, 32'h1);

    note("ring_rst_n at every byte of a write frame");
    sweep_bytes(1'b0, 1'b1, NODE_CONVERTER, CONV_CTRL, 32'h5, 32'h1);
    note("ring_rst_n in every cycle of the crossing of the status byte");
    kept = 32'h1;
    sweep_crossing(1'b0, 1'b1, 7, NODE_CONVERTER, CONV_CTRL, 32'h1, kept);
    ring_quiet();
    void'(ring_resync());
    write_register(NODE_CONVERTER, CONV_CTRL, 32'h1);

    note("ring_rst_n from random starts, each followed by an enable one ring cycle later");
    enable_after_ring_resets();

    note("a frame of ten bytes, a frame of five, and frames that no node answers");
    frame = ring_frame(1'b1, NODE_CONVERTER, CONV_CTRL, 32'h3);
    expected_q.push_back('{acted(frame, 0, 1'b0), 1'b1, 0, $realtime});
    frames_expected++;
    send_bytes(frame, 10);
    expect_register(NODE_CONVERTER, CONV_CTRL, 32'h3, "CONV_CTRL after a long frame");
    send_bytes(ring_frame(1'b1, NODE_CONVERTER, CONV_CTRL, 32'h5), 5);
    expect_register(NODE_CONVERTER, CONV_CTRL, 32'h3, "CONV_CTRL after a short frame");
    for (int node = 2; node < 4; node++) begin
      frame = ring_frame(1'(node), 3'(node), 16'h0001, 32'hA5A5_0F0F);
      expect_access(frame, frame, $sformatf("frame to node %0d", node));
    end
    expect_access(ring_frame(1'b0, NODE_CONVERTER, 16'h0005, 32'h0),
                  ring_frame(1'b0, NODE_CONVERTER, 16'h0005, 32'h0), "read of an unused address");
    expect_access(ring_frame(1'b1, NODE_CENTRE, 16'h0100, 32'h1),
                  ring_frame(1'b1, NODE_CENTRE, 16'h0100, 32'h1), "write to an unused address");
    write_register(NODE_CONVERTER, CONV_CTRL, 32'h1);

    take_snapshot(later);
    foreach (earlier[index]) begin
      check(later[index] === earlier[index],
            $sformatf("register %h of node %0d changed from %h to %h", snapshot_list[index].address,
                      snapshot_list[index].node, earlier[index], later[index]));
    end
    finish_case();
    gapless = 1'b0;
    check(gap_pairs + 2 >= pair_count, $sformatf("%0d of %0d pairs seen in cadence", gap_pairs, pair_count));
    check(rx_converter_feed_pkg::settling_pairs == settled,
          $sformatf("%0d settling pairs with only ring_rst_n applied",
                    rx_converter_feed_pkg::settling_pairs - settled));
    note($sformatf("%0d pairs in cadence across the ring resets", gap_pairs));
  endtask

  task automatic test_reset_both();
    int unsigned extra;
    logic [31:0] seen;

    note({"checks: both resets together in mid-traffic at their minimum lengths, a frame in the ",
          "first ring cycle after each release, a ping in the first cycle after rst_n, reset ",
          "values, both resets at every byte and over a crossing, en low from the second clk edge ",
          "after rst_n falls until CONV_CTRL.en is written, both resets from random starts with ",
          "the converter on, then a full case from the enable in the first ring cycle that the ring ",
          "takes"});
    power_up();
    begin_case("reset");
    @(hook_event);
    ring_quiet();
    void'(ring_resync());
    note("both resets asserted in mid-traffic");
    fork
      mid_traffic_reset(1'b1, 1'b1, ring_frame(1'b1, NODE_CENTRE, CENTRE_TH + 16'h2, 32'h99));
      first_access_after_clk_reset();
      begin
        @(ring_released);
        send_bytes(ring_frame(1'b1, lane_node(3), LANE_TAPS, 32'h66), 8, 1'b1);
      end
    join
    allow_cycles(400000);
    first_cycle_frame(lane_node(3), LANE_TAPS, 32'h66, 32'h0, 1'b0,
                      "ring frame in the first ring cycle after ring_rst_n, rst_n still low");

    note("both resets, ring_rst_n held longer, so a frame follows each release");
    fork
      resets(1'b1, 1'b1, 12);
      begin
        @(clk_released);
        send_bytes(ring_frame(1'b1, lane_node(0), LANE_TAPS, 32'h44), 8, 1'b1);
      end
      begin
        @(ring_released);
        send_bytes(ring_frame(1'b1, lane_node(1), LANE_TAPS, 32'h33), 8, 1'b1);
      end
    join
    ring_quiet(60);
    extra = ring_resync();
    read_register(lane_node(0), LANE_TAPS, seen);
    check(seen === 32'h0, $sformatf("a frame sent while the ring side was in reset wrote %h", seen));
    read_register(lane_node(1), LANE_TAPS, seen);
    check((extra == 0 && seen === 32'h0) || (extra == 1 && seen === 32'h33),
          $sformatf("frame in the first ring cycle after ring_rst_n: %0d returned, TAPS reads %h",
                    extra, seen));
    note($sformatf("frame in the first ring cycle after ring_rst_n: %s",
                   extra == 1 ? "taken" : "not taken"));
    write_register(lane_node(1), LANE_TAPS, 32'h0);
    check_reset_values("after both resets");

    note("both resets at every byte of a write frame");
    sweep_bytes(1'b1, 1'b1, lane_node(2), LANE_NCO, 32'h1234_5678, 32'h0);
    note("both resets in every cycle of the crossing of the status byte");
    begin
      logic [31:0] kept;
      kept = 0;
      sweep_crossing(1'b1, 1'b1, 7, lane_node(2), LANE_NCO, 32'h0100_0000, kept);
    end

    note("both resets from random starts, then a full case from the first enable that the ring takes");
    enable_in_first_frame(1'b1, "base");
    finish_case();
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "targets";
    end
    test_name = test;
    note($sformatf("test %s, clk period %0.3f ns, ring_clk period %0.3f ns", test, period_ns,
                   ring_period_ns));
    case (test)
      "reset_clk": test_reset_clk();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      default: test_model(test);
    endcase
    note($sformatf("%0d ring trips compared at %0d clock phases", trips_compared, trip_cycles.num()));
    check(rx_converter_feed_pkg::analog_faults == 0,
          $sformatf("%0d converter clock edges with its analog pins unlike the bench's levels",
                    rx_converter_feed_pkg::analog_faults));
    check(rx_converter_feed_pkg::control_faults == 0,
          $sformatf("%0d changes of the converter's en or gain next to a rising clock edge",
                    rx_converter_feed_pkg::control_faults));
    finish_bench();
  end

endmodule
