`timescale 1ns/1ps

module compare_sweep_lane_tb;

  import aphid_bench_pkg::*;

  localparam int RESET_CYCLES = 32;
  localparam int CLEAR_CYCLES = 640;
  localparam int PAIR_CYCLES = 16;
  localparam int FRAME_PAIRS = 32;
  localparam int FRAME_CYCLES = PAIR_CYCLES * FRAME_PAIRS;
  localparam int BYTE_CYCLES = 4;
  localparam int REPLICA_WORDS = 16;

  // Writes start 33 cycles apart. 33 is prime to the frame of 512 cycles, so
  // 512 writes to one register put its byte 7 in every cycle of the frame.
  localparam int WRITE_CYCLES = 33;

  localparam real INPUT_DELAY_NS = 1.0;

  logic       clk = 1'b0;
  logic       rst_in_n = 1'b0;
  logic [3:0] scan_in = '0;
  logic       scan_en = 1'b0;
  logic       scan_mode = 1'b0;

  `include "tests/harness/aphid_lane_harness.svh"

  // clock
  real         period_ns = 8.695;
  int unsigned cycle = 0;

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

  // Offsets count from the cycle in which the frame-marked pair is on
  // smp_in to the cycle in which byte 7 of a write is on cfgw_in. Both are
  // driven just after the edge that the cycle count names.
  bit          feeding = 1'b0;
  int unsigned pair_index = 0;
  int unsigned feed_phase = 0;
  int unsigned first_mark_cycle = 0;

  always @(posedge clk) begin
    smp_in_valid <= #(INPUT_DELAY_NS) 1'b0;
    smp_in_frame <= #(INPUT_DELAY_NS) 1'b0;
    if (feeding) begin
      if (feed_phase == 0) begin
        smp_in_data  <= #(INPUT_DELAY_NS) $urandom;
        smp_in_valid <= #(INPUT_DELAY_NS) 1'b1;
        smp_in_frame <= #(INPUT_DELAY_NS) (pair_index % FRAME_PAIRS == 0);
        if (pair_index == 0) begin
          first_mark_cycle = cycle;
        end
        pair_index++;
      end
      feed_phase = (feed_phase + 1) % PAIR_CYCLES;
    end
  end

  // ring frames on the west leg, one byte every four cycles
  logic [63:0] expected_q [$];
  int unsigned responses = 0;

  task automatic send_frame(logic [63:0] frame, logic [63:0] expect_frame,
                            output int unsigned last_cycle);
    expected_q.push_back(expect_frame);
    for (int index = 0; index < 8; index++) begin
      @(posedge clk);
      cfgw_in_valid <= #(INPUT_DELAY_NS) 1'b1;
      cfgw_in_sof   <= #(INPUT_DELAY_NS) (index == 0);
      cfgw_in_data  <= #(INPUT_DELAY_NS) frame_byte(frame, index);
      if (index == 7) begin
        last_cycle = cycle;
      end
      for (int gap = 1; gap < BYTE_CYCLES; gap++) begin
        @(posedge clk);
        cfgw_in_valid <= #(INPUT_DELAY_NS) 1'b0;
        cfgw_in_sof   <= #(INPUT_DELAY_NS) 1'b0;
        cfgw_in_data  <= #(INPUT_DELAY_NS) 8'($urandom);
      end
    end
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    logic [63:0] frame;
    int unsigned last_cycle;
    frame = ring_frame(1'b1, lane_node(lane_id), address, value);
    send_frame(frame, acted(frame, 0, 1'b0), last_cycle);
  endtask

  // responses on the west leg, each against the frame expected back
  logic [63:0] rx_frame = '0;
  int unsigned rx_count = 0;

  always @(negedge clk) begin
    if (rst_out_n === 1'b1 && cfgw_out_valid === 1'b1) begin
      if (cfgw_out_sof === 1'b1) begin
        rx_count = 0;
      end
      rx_frame = {rx_frame[55:0], cfgw_out_data};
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
    end
  end

  // own results, one a frame
  int unsigned results = 0;

  always @(negedge clk) begin
    if (rst_out_n === 1'b1 && (lane_id < 2 ? rese_out_valid : resw_out_valid) === 1'b1) begin
      results++;
    end
  end

  // sweep of one register over every cycle of the frame
  typedef enum int {CTRL, TAPS, NCO, SHIFT} target_t;

  function automatic logic [15:0] address_of(target_t target);
    case (target)
      CTRL:    return LANE_CTRL;
      TAPS:    return LANE_TAPS;
      NCO:     return LANE_NCO;
      default: return LANE_SHIFT;
    endcase
  endfunction

  // The values keep the correlation inside 20 bits, and each differs from
  // the one before, so a write taken in another frame changes a result.
  function automatic logic [31:0] next_value(target_t target, logic [31:0] previous, int index);
    logic [31:0] value;
    do begin
      case (target)
        CTRL:    value = 32'(index % 2);
        TAPS:    value = 32'(1 + $urandom % (2 * REPLICA_WORDS));
        NCO:     value = $urandom;
        default: value = {19'd0, 1'b0, 4'($urandom % 8), 3'd0, 5'(16 + $urandom % 4)};
      endcase
    end while (value == previous && target != CTRL);
    return value;
  endfunction

  int unsigned covered [4][FRAME_CYCLES];

  task automatic sweep(target_t target);
    int unsigned start_cycle;
    int unsigned last_cycle;
    int unsigned hits;
    logic [31:0] value;
    logic [63:0] frame;
    value = '1;
    @(posedge clk);
    start_cycle = cycle + 1;
    for (int index = 0; index < FRAME_CYCLES; index++) begin
      wait (cycle == start_cycle + index * WRITE_CYCLES - 1);
      value = next_value(target, value, index);
      frame = ring_frame(1'b1, lane_node(lane_id), address_of(target), value);
      send_frame(frame, acted(frame, 0, 1'b0), last_cycle);
      covered[target][(last_cycle - first_mark_cycle) % FRAME_CYCLES]++;
    end
    hits = 0;
    for (int offset = 0; offset < FRAME_CYCLES; offset++) begin
      hits += covered[target][offset] > 0;
    end
    check(hits == FRAME_CYCLES, $sformatf("%s writes in %0d of %0d cycles of the frame", target.name(),
                                          hits, FRAME_CYCLES));
    note($sformatf("sweep %s: byte 7 in %0d of %0d cycles after the frame-marked pair", target.name(),
                   hits, FRAME_CYCLES));
  endtask

  initial begin
    int id;
    int unsigned frames_before;
    test_name = "sweep";
    id = 0;
    void'($value$plusargs("lane_id=%d", id));
    lane_id = 2'(id);
    // each lane_id draws its own register values
    process::self().srandom(32'(id + 1));
    note($sformatf("test sweep, lane_id %0d: ring writes to CTRL, TAPS, NCO_FREQ and SHIFT in every cycle of the frame",
                   id));

    repeat (RESET_CYCLES) @(posedge clk);
    note($sformatf("clk period %0.3f ns", period_ns));
    rst_in_n <= #(INPUT_DELAY_NS) 1'b1;
    repeat (CLEAR_CYCLES) @(posedge clk);

    // replica and registers while the lane is stopped
    for (int word = 0; word < REPLICA_WORDS; word++) begin
      write_register(LANE_REPLICA + 16'(word), {8'd0, 24'($urandom)});
    end
    write_register(LANE_TAPS, 32'(2 * REPLICA_WORDS));
    write_register(LANE_SHIFT, 32'h0000_0312);
    write_register(LANE_NCO, $urandom);
    write_register(LANE_CTRL, 32'h1);

    feeding = 1'b1;
    repeat (3 * FRAME_CYCLES) @(posedge clk);

    sweep(NCO);
    sweep(SHIFT);
    sweep(TAPS);
    sweep(CTRL);

    frames_before = pair_index / FRAME_PAIRS;
    repeat (3 * FRAME_CYCLES) @(posedge clk);
    check(expected_q.size() == 0, $sformatf("%0d ring responses missing", expected_q.size()));
    check(results + 4 >= frames_before, $sformatf("%0d results for %0d frames", results, frames_before));
    note($sformatf("%0d ring responses and %0d results seen", responses, results));
    finish_bench();
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > 100000) begin
      abort_bench($sformatf("watchdog: no end by cycle %0d", cycle));
    end
  end

endmodule
