`timescale 1ns/1ps

module sram_gate_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int  RUN_CYCLES = 4000;
  localparam int  FIRST_RESET_CYCLES = 4;
  localparam int  RESET_ODDS = 100;
  localparam int  SCAN_START = 3000;
  localparam int  SCAN_CYCLES = 12;

  string run_name = "rtl";

  // clock
  logic        clk = 1'b0;
  int unsigned cycle = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // reset and scan enable, changed at the falling edge
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  int unsigned reset_left = FIRST_RESET_CYCLES - 1;
  int unsigned resets = 1;

  // dual-port 256x32
  logic        dp_read_enable;
  logic [7:0]  dp_read_address;
  logic [31:0] dp_read_data;
  logic        dp_write_enable;
  logic [7:0]  dp_write_address;
  logic [31:0] dp_write_data;
  logic [31:0] dp_write_mask;
  logic        dp_macro_read;
  logic [31:0] dp_macro_word;

  sram_gate_dual_port_driver #(.WIDTH(32), .DEPTH(256)) u_dp_driver (
    .clk           (clk),
    .read_enable   (dp_read_enable),
    .read_address  (dp_read_address),
    .write_enable  (dp_write_enable),
    .write_address (dp_write_address),
    .write_data    (dp_write_data),
    .write_mask    (dp_write_mask),
    .macro_read    (dp_macro_read),
    .macro_word    (dp_macro_word)
  );

  sram_dp_256x32 u_dp_256x32 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (dp_read_enable),
    .read_address  (dp_read_address),
    .read_data     (dp_read_data),
    .write_enable  (dp_write_enable),
    .write_address (dp_write_address),
    .write_data    (dp_write_data),
    .write_mask    (dp_write_mask)
  );

  sram_gate_monitor #(.WIDTH(32), .NAME("dp_256x32")) u_dp_monitor (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .macro_read (dp_macro_read),
    .macro_word (dp_macro_word),
    .gated_clk  (u_dp_256x32.read_clk),
    .read_data  (dp_read_data)
  );

  // single-port 512x32
  logic        sp32_enable;
  logic        sp32_write;
  logic        sp32_read;
  logic [8:0]  sp32_address;
  logic [31:0] sp32_write_data;
  logic [31:0] sp32_write_mask;
  logic [31:0] sp32_read_data;
  logic        sp32_macro_read;
  logic [31:0] sp32_macro_word;

  sram_gate_single_port_driver #(.WIDTH(32), .DEPTH(512)) u_sp32_driver (
    .clk        (clk),
    .enable     (sp32_enable),
    .write      (sp32_write),
    .read       (sp32_read),
    .address    (sp32_address),
    .write_data (sp32_write_data),
    .write_mask (sp32_write_mask),
    .macro_read (sp32_macro_read),
    .macro_word (sp32_macro_word)
  );

  sram_sp_512x32 u_sp_512x32 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (sp32_enable),
    .write      (sp32_write),
    .read       (sp32_read),
    .address    (sp32_address),
    .write_data (sp32_write_data),
    .write_mask (sp32_write_mask),
    .read_data  (sp32_read_data)
  );

  sram_gate_monitor #(.WIDTH(32), .NAME("sp_512x32")) u_sp32_monitor (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .macro_read (sp32_macro_read),
    .macro_word (sp32_macro_word),
    .gated_clk  (u_sp_512x32.read_clk),
    .read_data  (sp32_read_data)
  );

  // single-port 512x64
  logic        sp64_enable;
  logic        sp64_write;
  logic        sp64_read;
  logic [8:0]  sp64_address;
  logic [63:0] sp64_write_data;
  logic [63:0] sp64_write_mask;
  logic [63:0] sp64_read_data;
  logic        sp64_macro_read;
  logic [63:0] sp64_macro_word;

  sram_gate_single_port_driver #(.WIDTH(64), .DEPTH(512)) u_sp64_driver (
    .clk        (clk),
    .enable     (sp64_enable),
    .write      (sp64_write),
    .read       (sp64_read),
    .address    (sp64_address),
    .write_data (sp64_write_data),
    .write_mask (sp64_write_mask),
    .macro_read (sp64_macro_read),
    .macro_word (sp64_macro_word)
  );

  sram_sp_512x64 u_sp_512x64 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (sp64_enable),
    .write      (sp64_write),
    .read       (sp64_read),
    .address    (sp64_address),
    .write_data (sp64_write_data),
    .write_mask (sp64_write_mask),
    .read_data  (sp64_read_data)
  );

  sram_gate_monitor #(.WIDTH(64), .NAME("sp_512x64")) u_sp64_monitor (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .macro_read (sp64_macro_read),
    .macro_word (sp64_macro_word),
    .gated_clk  (u_sp_512x64.read_clk),
    .read_data  (sp64_read_data)
  );

  // stimulus for the next rising edge
  // The memories stay idle in reset, because the wrappers clear their read flag there and drop
  // the word of a read made in reset.
  always @(negedge clk) begin
    cycle++;
    if (reset_left == 0 && $urandom_range(RESET_ODDS - 1) == 0) begin
      reset_left = $urandom_range(3, 1);
      resets++;
    end
    rst_n = reset_left == 0;
    if (reset_left > 0) begin
      reset_left--;
    end
    scan_en = cycle >= SCAN_START && cycle < SCAN_START + SCAN_CYCLES;

    u_dp_driver.step(!rst_n);
    u_sp32_driver.step(!rst_n);
    u_sp64_driver.step(!rst_n);
  end

  // summary and verdict
  function automatic bit summarize(string name, int unsigned errors, int unsigned read_cycles,
                                   int unsigned reset_cycles, int unsigned scan_cycles,
                                   int unsigned quiet_cycles, bit operations_covered);
    $display("sram-gate %s: %0d cycles after a read, %0d in reset, %0d with scan_en, %0d quiet, %0d errors",
             name, read_cycles, reset_cycles, scan_cycles, quiet_cycles, errors);
    if (read_cycles == 0 || reset_cycles == 0 || scan_cycles == 0 || quiet_cycles == 0 ||
        !operations_covered) begin
      $error("sram-gate %s: a cause of the gate or an operation was never driven", name);
      return 1'b0;
    end
    return errors == 0;
  endfunction

  initial begin
    bit passed;
    void'($value$plusargs("run=%s", run_name));
    wait (cycle == RUN_CYCLES);
    @(posedge clk);
    passed = 1'b1;
    passed &= summarize("dp_256x32", u_dp_monitor.errors, u_dp_monitor.read_cycles,
                        u_dp_monitor.reset_cycles, u_dp_monitor.scan_cycles,
                        u_dp_monitor.quiet_cycles, u_dp_driver.covered());
    passed &= summarize("sp_512x32", u_sp32_monitor.errors, u_sp32_monitor.read_cycles,
                        u_sp32_monitor.reset_cycles, u_sp32_monitor.scan_cycles,
                        u_sp32_monitor.quiet_cycles, u_sp32_driver.covered());
    passed &= summarize("sp_512x64", u_sp64_monitor.errors, u_sp64_monitor.read_cycles,
                        u_sp64_monitor.reset_cycles, u_sp64_monitor.scan_cycles,
                        u_sp64_monitor.quiet_cycles, u_sp64_driver.covered());
    $display("sram-gate %s: %0d resets in %0d cycles", run_name, resets, RUN_CYCLES);
    if (passed) begin
      $display("sram-gate %s: PASS", run_name);
    end else begin
      $error("sram-gate %s: FAIL", run_name);
    end
    $finish;
  end

endmodule
