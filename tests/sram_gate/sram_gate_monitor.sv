`timescale 1ns/1ps

module sram_gate_monitor #(
  parameter int    WIDTH = 32,
  parameter string NAME = "sram"
) (
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic             macro_read,
  input logic [WIDTH-1:0] macro_word,
  input logic             gated_clk,
  input logic [WIDTH-1:0] read_data
);

  localparam int REPORT_LIMIT = 5;

  int unsigned cycle = 0;
  int unsigned errors = 0;

  // cycles by cause
  int unsigned read_cycles = 0;
  int unsigned reset_cycles = 0;
  int unsigned scan_cycles = 0;
  int unsigned quiet_cycles = 0;

  bit               expect_pulse = 1'b0;
  bit               read_before = 1'b0;
  string            cause = "none";
  logic [WIDTH-1:0] output_word = 'x;
  logic [WIDTH-1:0] expected_data = 'x;
  int unsigned      pulses = 0;

  // the macro's output changes at the edge of its read, and the register loads it one edge later
  always @(posedge clk) begin
    cycle++;
    expect_pulse = !rst_n || scan_en || read_before;
    if (!rst_n) begin
      cause = "reset";
      reset_cycles++;
    end else if (scan_en) begin
      cause = "scan_en";
      scan_cycles++;
    end else if (read_before) begin
      cause = "read in the cycle before";
      read_cycles++;
    end else begin
      cause = "no read in the cycle before";
      quiet_cycles++;
    end
    if (expect_pulse) begin
      expected_data = output_word;
    end
    read_before = rst_n && macro_read;
    if (macro_read) begin
      output_word = macro_word;
    end
  end

  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1) begin
      pulses++;
    end
  end

  function automatic void report(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $error("sram-gate %s: %s", NAME, message);
    end
  endfunction

  always @(negedge clk) begin
    if (cycle > 0) begin
      assert (pulses == (expect_pulse ? 1 : 0)) else
        report($sformatf("%0d pulses of the gated clock in cycle %0d, expected %0d (%s)",
                         pulses, cycle, expect_pulse ? 1 : 0, cause));
      assert (read_data === expected_data) else
        report($sformatf("read_data %h in cycle %0d, expected %h", read_data, cycle, expected_data));
    end
    pulses = 0;
  end

endmodule
