`timescale 1ns/1ps

module dropped_lines_tb;

  localparam int RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 4;
  localparam int LINE_LEN = 4;

  // clk cycles after the release of rst_n
  localparam int LINE_A_CYCLE = 8000;
  localparam int LINE_B_CYCLE = LINE_A_CYCLE + 7 * 512;
  localparam int LINE_C_CYCLE = LINE_B_CYCLE + 7 * 512;
  localparam int READY_CYCLE = LINE_C_CYCLE + 5 * 512;
  localparam int LANE3_C_CYCLE = LINE_C_CYCLE + 15 * 512;
  localparam int READ_OFFSET_CYCLES = 20000;

  // The converter is switched off after the pairs of the frame in which lane
  // 3 passes line C's last bin are in, and before those of the next frame.
  localparam int DISABLE_CYCLE = LANE3_C_CYCLE + 1430;

  // frames that run up to the one of lane 3's last bin of line C
  localparam int LAST_FRAME = 45;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        range_ready = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;

  // scan off
  logic [3:0]  scan_in = '0;
  logic        scan_in_ring = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;

  `include "tests/harness/aphid_ssp_harness.svh"
  `include "tests/harness/aphid_ssp_ring.svh"

  // range words taken
  int unsigned range_words = 0;

  always @(negedge clk) begin
    if (range_valid === 1'b1 && range_ready === 1'b1) begin
      range_words++;
    end
  end

  // pings of offset 1 to the lanes of a mask, each from the given clk cycle on
  task automatic pings_at(int unsigned at_cycle, logic [3:0] lanes);
    wait (cycle >= at_cycle);
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        @(negedge clk);
        ping_valid = 1'b1;
        ping_data  = {19'd0, 11'd1, 2'(lane)};
        @(posedge clk);
        while (ping_ready !== 1'b1) begin
          @(posedge clk);
        end
        @(negedge clk);
        ping_valid = 1'b0;
        ping_data  = '0;
      end
    end
  endtask

  int unsigned release_cycle = 0;
  logic [63:0] answer;
  logic [63:0] counts;
  logic [63:0] frames;
  logic [15:0] dropped;
  logic [15:0] last_frame;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    fork
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        release_cycle = cycle;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (60) @(negedge ring_clk);

    // LINE_LEN, DELAY of each lane, then the converter on
    transfer(ring_frame(1'b1, 3'd0, 16'h0002, LINE_LEN), answer);
    for (int lane = 0; lane < 4; lane++) begin
      transfer(ring_frame(1'b1, 3'd0, 16'h0014 + 16'(lane), 32'd2), answer);
    end
    transfer(ring_frame(1'b1, 3'd1, 16'h0000, 32'd1), answer);

    pings_at(release_cycle + LINE_A_CYCLE, 4'hF);
    pings_at(release_cycle + LINE_B_CYCLE, 4'hF);
    pings_at(release_cycle + LINE_C_CYCLE, 4'h7);
    wait (cycle >= release_cycle + READY_CYCLE);
    @(negedge clk);
    range_ready = 1'b1;
    pings_at(release_cycle + LANE3_C_CYCLE, 4'h8);

    // the converter off once the frame of lane 3's last bin has its pairs
    wait (cycle >= release_cycle + DISABLE_CYCLE);
    transfer(ring_frame(1'b1, 3'd1, 16'h0000, 32'd0), answer);
    wait (cycle >= release_cycle + DISABLE_CYCLE + READ_OFFSET_CYCLES);
    transfer(ring_frame(1'b0, 3'd0, 16'h0004, 32'd0), counts);
    transfer(ring_frame(1'b0, 3'd0, 16'h0005, 32'd0), frames);
    $display("[%t] COUNTS %h and FRAME %h read at clk cycle %0d", $realtime, counts, frames,
             cycle - release_cycle);

    // Lines A and B leave, C is dropped, and lane 3 passes C's last bin in
    // the last frame that runs.
    dropped = {counts[31:24], counts[39:32]};
    last_frame = {frames[31:24], frames[39:32]};
    $display("dropped-lines aphid_ssp: %0d range words, %0d frames, %0d dropped lines at %0.3f ns",
             range_words, last_frame, dropped, period_ns);
    if (range_words != 2 * LINE_LEN || last_frame != LAST_FRAME) begin
      $error("dropped-lines aphid_ssp: %0d range words and %0d frames, %0d and %0d expected",
             range_words, last_frame, 2 * LINE_LEN, LAST_FRAME);
    end else if (dropped != 1) begin
      $error("dropped-lines aphid_ssp: DROPPED count %0d after the last lane passed line C, 1 expected",
             dropped);
    end else begin
      $display("dropped-lines aphid_ssp: PASS");
    end
    $finish;
  end

endmodule
