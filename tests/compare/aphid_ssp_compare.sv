`timescale 1ns/1ps

module aphid_ssp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ain_port_p,
  input  logic        ain_port_n,
  input  logic        ain_stbd_p,
  input  logic        ain_stbd_n,
  input  logic [31:0] ping_data,
  input  logic        ping_valid,
  output logic        ping_ready,
  output logic [63:0] range_data,
  output logic        range_valid,
  input  logic        range_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        scan_in_ring,
  output logic        scan_out_ring
);

  // outputs of release 2.1
  logic        reference_ping_valid;
  logic        reference_ping_ready;
  logic [63:0] reference_range_data;
  logic        reference_range_valid;
  logic [7:0]  reference_ring_out_data;
  logic        reference_ring_out_valid;
  logic [3:0]  reference_scan_out;
  logic        reference_scan_out_ring;

  r30_aphid_ssp u_design (.*);

  r21_aphid_ssp u_reference (
    .ping_valid     (reference_ping_valid),
    .ping_ready     (reference_ping_ready),
    .range_data     (reference_range_data),
    .range_valid    (reference_range_valid),
    .ring_out_data  (reference_ring_out_data),
    .ring_out_valid (reference_ring_out_valid),
    .scan_out       (reference_scan_out),
    .scan_out_ring  (reference_scan_out_ring),
    .*
  );

  // The bench holds a ping offer until the design takes it. Release 2.1
  // sees the same offer until it has taken it once, so that a ready that
  // rises in another cycle neither repeats nor loses a ping.
  logic reference_ping_taken = 1'b0;

  assign reference_ping_valid = ping_valid & !reference_ping_taken;

  always @(posedge clk) begin
    if ($sampled(ping_valid) !== 1'b1 || $sampled(ping_valid & ping_ready) === 1'b1) begin
      reference_ping_taken <= 1'b0;
    end else if ($sampled(reference_ping_valid & reference_ping_ready) === 1'b1) begin
      reference_ping_taken <= 1'b1;
    end
  end

  // Pings and range words are compared by transfer. Where the latency table
  // moves no range word, the motion stage must keep release 2.1's cycles at
  // its ports, so both streams are timed throughout the run, stalls
  // included. A moved range output meets the bench's ready in other cycles
  // after a stall, and a stage added at the motion stage's ports need not
  // keep their cycles, so then the range is timed up to its first stall and
  // pings are compared by order and data.
  compare_pkg::transfers ping_transfers;
  compare_pkg::transfers range_transfers;

  initial begin
    bit range_moved;
    range_moved = compare_pkg::latency("range") != 0;
    ping_transfers = new("ping", !range_moved, 1'b0);
    range_transfers = new("range", 1'b1, range_moved);
  end

  // Other outputs and the converter's pins at both edges of their clock, as
  // they stood before the edge, so that a value that changes with the edge
  // itself compares without a race.
  int unsigned clk_cycles = 0;
  realtime     clk_rise = 0.0;
  realtime     clk_period = 0.0;

  always @(posedge clk or negedge clk) begin
    if (clk === 1'b1) begin
      if (clk_cycles > 0) begin
        clk_period = $realtime - clk_rise;
      end
      clk_rise = $realtime;
      clk_cycles++;
      ping_transfers.step(clk_cycles, $sampled(ping_valid & ping_ready) === 1'b1, 64'($sampled(ping_data)),
                          $sampled(reference_ping_valid & reference_ping_ready) === 1'b1,
                          64'($sampled(ping_data)), 1'b0);
      range_transfers.step(clk_cycles, $sampled(range_valid & range_ready) === 1'b1, $sampled(range_data),
                           $sampled(reference_range_valid & range_ready) === 1'b1,
                           $sampled(reference_range_data),
                           $sampled(range_ready) !== 1'b1
                           && ($sampled(range_valid) === 1'b1 || $sampled(reference_range_valid) === 1'b1));
    end
    compare_pkg::compare("scan_out", $sampled(scan_out), $sampled(reference_scan_out));
    compare_pkg::compare("u_conv.clk", $sampled(compare_pkg::design_conv_clk),
                         $sampled(compare_pkg::reference_conv_clk));
    compare_pkg::compare("u_conv.en", $sampled(compare_pkg::design_conv_en),
                         $sampled(compare_pkg::reference_conv_en));
    compare_pkg::compare("u_conv.gain", $sampled(compare_pkg::design_conv_gain),
                         $sampled(compare_pkg::reference_conv_gain));
    compare_pkg::compare("u_conv.ain", $sampled(compare_pkg::design_analog),
                         $sampled(compare_pkg::reference_analog));
  end

  int unsigned ring_cycles = 0;

  always @(posedge ring_clk or negedge ring_clk) begin
    if (ring_clk === 1'b1) begin
      ring_cycles++;
    end
    if ($sampled(ring_out_valid) === 1'b1 || $sampled(reference_ring_out_valid) === 1'b1) begin
      compare_pkg::compare("ring_out_data", $sampled(ring_out_data), $sampled(reference_ring_out_data));
    end
    compare_pkg::compare("ring_out_valid", $sampled(ring_out_valid), $sampled(reference_ring_out_valid));
    compare_pkg::compare("scan_out_ring", $sampled(scan_out_ring), $sampled(reference_scan_out_ring));
  end

  initial begin
    $display("COMPARE latency: lane_result %0d, range %0d cycles", compare_pkg::latency("lane_result"),
             compare_pkg::latency("range"));
  end

  final begin
    $display("COMPARE clk period %0.3f ns", clk_period);
    ping_transfers.finish();
    range_transfers.finish();
    $display("COMPARE aphid_ssp: %0d clk cycles, %0d ring_clk cycles, %0d mismatches", clk_cycles,
             ring_cycles, compare_pkg::mismatches);
  end

endmodule
