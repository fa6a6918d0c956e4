// Clocks, ring frames in and whole replies out for the top's RTL benches. The
// bench declares clk and ring_clk ahead of the harness, and this file after it.

localparam real RING_PERIOD_NS = 40.0;
localparam int REPLY_LIMIT_CYCLES = 4000;

real period_ns = 8.695;
int unsigned cycle = 0;
int unsigned ring_cycle = 0;

initial begin
  void'($value$plusargs("period_ns=%f", period_ns));
  forever begin
    #(period_ns / 2.0);
    clk = 1'b1;
    cycle++;
    #(period_ns / 2.0);
    clk = 1'b0;
  end
end

initial begin
  #3.1;
  forever begin
    #(RING_PERIOD_NS / 2.0);
    ring_clk = 1'b1;
    ring_cycle++;
    #(RING_PERIOD_NS / 2.0);
    ring_clk = 1'b0;
  end
end

// frames in, bytes 0 to 7 from the most significant
function automatic logic [63:0] ring_frame(bit write, logic [2:0] node, logic [15:0] address,
                                           logic [31:0] data, logic [7:0] status = '0);
  return {write, 4'd0, node, address, data[7:0], data[15:8], data[23:16], data[31:24], status};
endfunction

task automatic send_frame(logic [63:0] frame);
  for (int index = 0; index < 8; index++) begin
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = frame[63 - 8 * index -: 8];
  end
  @(negedge ring_clk);
  ring_in_valid = 1'b0;
  ring_in_data  = '0;
endtask

// Replies out. A run of valid bytes must be a whole frame; the bytes of the
// latest whole one are kept in reply.
logic [63:0] reply = '0;
logic [63:0] run_bytes = '0;
int unsigned run_length = 0;
int unsigned replies = 0;
int unsigned cut_replies = 0;

always @(negedge ring_clk) begin
  if (ring_out_valid === 1'b1) begin
    run_bytes = {run_bytes[55:0], ring_out_data};
    run_length++;
  end else begin
    if (ring_out_valid !== 1'b0) begin
      cut_replies++;
      $display("[%t] ring_out_valid is %b", $realtime, ring_out_valid);
    end
    if (run_length == 8) begin
      reply = run_bytes;
      replies++;
    end else if (run_length != 0) begin
      cut_replies++;
      $display("[%t] CUT reply of %0d bytes on ring_out: %h", $realtime, run_length, run_bytes);
    end
    run_length = 0;
  end
end

// sends a frame and waits for the next whole reply, unknown if none comes
task automatic transfer(logic [63:0] request, output logic [63:0] answer);
  int unsigned seen;
  int unsigned start;
  seen = replies;
  start = cycle;
  send_frame(request);
  wait (replies != seen || cycle >= start + REPLY_LIMIT_CYCLES);
  answer = replies != seen ? reply : 'x;
endtask
