`timescale 1ns/1ps

package compare_pkg;

  // mismatches reported in full; later ones are only counted
  localparam int unsigned REPORTED = 20;

  // longest move of a stream that the latency table may give
  localparam int unsigned LONGEST_LATENCY = 4;

  int unsigned mismatches = 0;

  // The design's converter is the bench's macro model, and the reference's
  // converter is a mirror of it, since two models would both take pairs from
  // the bench's feed. The mirror passes on the model's outputs, and the pins
  // that each copy drives are compared as outputs.
  logic [15:0] design_dout_port;
  logic [15:0] design_dout_stbd;
  logic        design_dvalid;
  logic [3:0]  design_analog;
  logic        design_conv_clk;
  logic        design_conv_en;
  logic [1:0]  design_conv_gain;
  logic [3:0]  reference_analog;
  logic        reference_conv_clk;
  logic        reference_conv_en;
  logic [1:0]  reference_conv_gain;

  function automatic void mismatch(string what);
    mismatches++;
    if (mismatches <= REPORTED) begin
      $error("[%0t] COMPARE MISMATCH %s", $time, what);
    end
  endfunction

  function automatic void compare(string port, logic [127:0] value, logic [127:0] reference_value);
    if (value !== reference_value) begin
      mismatch($sformatf("%s: rtl %0h, release 2.1 %0h", port, value, reference_value));
    end
  endfunction

  // A result chain's data is defined only with its valid (specification,
  // section Result chains), so it is compared only where either copy's valid
  // is high.
  function automatic void compare_with_valid(string port, logic valid, logic reference_valid,
                                             logic [127:0] value, logic [127:0] reference_value);
    if (valid !== 1'b0 || reference_valid !== 1'b0) begin
      compare(port, value, reference_value);
    end
  endfunction

  // cycles by which the design moves a stream, as the latency table gives them
  function automatic int unsigned latency(string stream);
    int unsigned cycles;
    if (!$value$plusargs({"latency_", stream, "=%d"}, cycles)) begin
      $fatal(1, "compare: no latency given for %s (+latency_%s)", stream, stream);
    end
    if (cycles > LONGEST_LATENCY) begin
      $fatal(1, "compare: latency of %s is %0d cycles, more than %0d", stream, cycles, LONGEST_LATENCY);
    end
    return cycles;
  endfunction

  // Transfers of one valid/ready stream in both copies, paired in order. The
  // data of each pair must be equal. While the stream is timed, both copies
  // must also transfer in the same cycles. A stream timed up to its first
  // stall stops being timed there, because from then on copies that move it
  // can meet the bench's ready in other cycles; a stream timed throughout
  // stays timed until its first mismatch.
  class transfers;
    string       name;
    bit          timed;
    bit          until_stall;
    int unsigned paired = 0;
    int unsigned moved = 0;
    int unsigned timed_pairs = 0;
    int unsigned untimed_at = 0;
    int unsigned design_cycle [$];
    logic [63:0] design_data [$];
    int unsigned reference_cycle [$];
    logic [63:0] reference_data [$];

    function new(string name, bit timed, bit until_stall);
      this.name = name;
      this.timed = timed;
      this.until_stall = until_stall;
      $display("COMPARE TIMING %s: %s", name,
               !timed ? "order and data" : until_stall ? "cycles up to the first stall" : "cycles throughout");
    endfunction

    // at each rising edge, the transfers of both copies and whether either stalled
    function void step(int unsigned cycle, bit design_take, logic [63:0] design_value,
                       bit reference_take, logic [63:0] reference_value, bit stalled);
      if (design_take) begin
        design_cycle.push_back(cycle);
        design_data.push_back(design_value);
      end
      if (reference_take) begin
        reference_cycle.push_back(cycle);
        reference_data.push_back(reference_value);
      end
      while (design_cycle.size() != 0 && reference_cycle.size() != 0) begin
        pair();
      end
      if (timed && (design_cycle.size() != 0 || reference_cycle.size() != 0)) begin
        mismatch($sformatf("%s transfer %0d at cycle %0d in %s only, while the stream is timed", name,
                           paired, cycle, design_cycle.size() != 0 ? "rtl" : "release 2.1"));
        stop_timing(cycle);
      end
      if (timed && until_stall && stalled) begin
        stop_timing(cycle);
      end
    endfunction

    function void stop_timing(int unsigned cycle);
      timed = 1'b0;
      untimed_at = cycle;
      $display("[%0t] TRANSFER %s: timed up to transfer %0d, untimed from cycle %0d", $time, name,
               paired, cycle);
    endfunction

    function void pair();
      int unsigned cycle;
      int unsigned reference_at;
      logic [63:0] value;
      logic [63:0] reference_value;
      cycle = design_cycle.pop_front();
      value = design_data.pop_front();
      reference_at = reference_cycle.pop_front();
      reference_value = reference_data.pop_front();
      $display("[%0t] TRANSFER %s %0d: rtl cycle %0d, release 2.1 cycle %0d, %h", $time, name, paired,
               cycle, reference_at, value);
      if (value !== reference_value) begin
        mismatch($sformatf("%s transfer %0d: rtl %h at cycle %0d, release 2.1 %h at cycle %0d", name, paired,
                           value, cycle, reference_value, reference_at));
      end
      moved += cycle != reference_at;
      timed_pairs += timed;
      paired++;
    endfunction

    function void finish();
      if (design_cycle.size() != 0) begin
        mismatch($sformatf("%s: %0d transfers of rtl after transfer %0d have none in release 2.1, the first at cycle %0d",
                           name, design_cycle.size(), paired, design_cycle[0]));
      end
      if (reference_cycle.size() != 0) begin
        mismatch($sformatf("%s: %0d transfers of release 2.1 after transfer %0d have none in rtl, the first at cycle %0d",
                           name, reference_cycle.size(), paired, reference_cycle[0]));
      end
      $display("COMPARE TRANSFERS %s: %0d paired, %0d timed, %0d in other cycles", name, paired, timed_pairs,
               moved);
    endfunction
  endclass

endpackage
