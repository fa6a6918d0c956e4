// Every input is known from time zero and every register starts unknown.

localparam int RESET_CYCLES = 32;
localparam int REPORT_LIMIT = 20;

localparam real PERIOD_NS = 8.695;

// clock
logic        clk = 1'b0;
int unsigned cycle = 0;

task automatic run_clock(ref logic clock, ref int unsigned rising_edges, input real period_ns);
  forever begin
    #(period_ns / 2.0);
    clock = 1'b1;
    rising_edges++;
    #(period_ns / 2.0);
    clock = 1'b0;
  end
endtask

initial run_clock(clk, cycle, PERIOD_NS);

// unknown values
int unsigned samples = 0;
int unsigned unknowns = 0;

// counts one sample and tells whether it is an unknown one to report
function automatic bit count_sample(bit known);
  samples++;
  if (!known) begin
    unknowns++;
  end
  return !known && unknowns <= REPORT_LIMIT;
endfunction
