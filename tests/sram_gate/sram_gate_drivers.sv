`timescale 1ns/1ps

module sram_gate_single_port_driver #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 512
) (
  input  logic                     clk,
  output logic                     enable,
  output logic                     write,
  output logic                     read,
  output logic [$clog2(DEPTH)-1:0] address,
  output logic [WIDTH-1:0]         write_data,
  output logic [WIDTH-1:0]         write_mask,
  output logic                     macro_read,
  output logic [WIDTH-1:0]         macro_word
);

  typedef enum int {IDLE, READ, WRITE, WRITE_THROUGH, ENABLE_ONLY, READ_DISABLED} operation_t;

  localparam int OPERATIONS = 6;

  logic [WIDTH-1:0] memory [DEPTH];
  int unsigned      filled = 0;
  int unsigned      counts [OPERATIONS] = '{default: 0};

  initial begin
    enable = 1'b0;
    write = 1'b0;
    read = 1'b0;
    address = '0;
    write_data = '0;
    write_mask = '0;
    macro_read = 1'b0;
    macro_word = 'x;
  end

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] value;
    for (int index = 0; index < WIDTH; index += 32) begin
      value[index +: 32] = $urandom;
    end
    return value;
  endfunction

  // called by the top at each falling edge of clk
  task automatic step(input bit quiet);
    operation_t  operation;
    int unsigned pick;
    bit          filling;

    filling = !quiet && filled < DEPTH;
    pick = $urandom_range(99);
    if (quiet) begin
      operation = IDLE;
    end else if (filling) begin
      operation = WRITE;
    end else begin
      operation = pick < 30 ? IDLE :
                  pick < 55 ? READ :
                  pick < 75 ? WRITE :
                  pick < 85 ? WRITE_THROUGH :
                  pick < 90 ? ENABLE_ONLY : READ_DISABLED;
    end
    counts[operation]++;

    enable = operation inside {READ, WRITE, WRITE_THROUGH, ENABLE_ONLY};
    write = operation inside {WRITE, WRITE_THROUGH};
    read = operation inside {READ, WRITE_THROUGH, READ_DISABLED};
    address = filling ? filled : $urandom_range(DEPTH - 1);
    write_data = random_word();
    write_mask = filling || $urandom_range(1) ? '1 : random_word();
    if (filling) begin
      filled++;
    end

    // a read with the write is the macro's write-through
    macro_read = enable && read;
    macro_word = write ? (memory[address] & ~write_mask) | (write_data & write_mask) : memory[address];
  endtask

  function automatic bit covered();
    foreach (counts[operation]) begin
      if (counts[operation] == 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (enable && write) begin
      memory[address] <= (memory[address] & ~write_mask) | (write_data & write_mask);
    end
  end

endmodule

module sram_gate_dual_port_driver #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 256
) (
  input  logic                     clk,
  output logic                     read_enable,
  output logic [$clog2(DEPTH)-1:0] read_address,
  output logic                     write_enable,
  output logic [$clog2(DEPTH)-1:0] write_address,
  output logic [WIDTH-1:0]         write_data,
  output logic [WIDTH-1:0]         write_mask,
  output logic                     macro_read,
  output logic [WIDTH-1:0]         macro_word
);

  logic [WIDTH-1:0] memory [DEPTH];
  int unsigned      filled = 0;

  // idle, read alone, write alone, both
  int unsigned      counts [4] = '{default: 0};

  initial begin
    read_enable = 1'b0;
    read_address = '0;
    write_enable = 1'b0;
    write_address = '0;
    write_data = '0;
    write_mask = '0;
    macro_read = 1'b0;
    macro_word = 'x;
  end

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] value;
    for (int index = 0; index < WIDTH; index += 32) begin
      value[index +: 32] = $urandom;
    end
    return value;
  endfunction

  // called by the top at each falling edge of clk
  task automatic step(input bit quiet);
    bit filling;

    filling = !quiet && filled < DEPTH;
    read_enable = !quiet && !filling && $urandom_range(99) < 45;
    write_enable = filling || (!quiet && $urandom_range(99) < 45);
    counts[{read_enable, write_enable}]++;

    read_address = $urandom_range(DEPTH - 1);
    write_address = filling ? filled : $urandom_range(DEPTH - 1);
    write_data = random_word();
    write_mask = filling || $urandom_range(1) ? '1 : random_word();
    if (filling) begin
      filled++;
    end

    // Keep the ports off a common address, so that the check does not rest on the model's
    // choice of word for a read beside a write.
    if (read_enable && write_enable && read_address == write_address) begin
      write_address++;
    end

    macro_read = read_enable;
    macro_word = memory[read_address];
  endtask

  function automatic bit covered();
    foreach (counts[kind]) begin
      if (counts[kind] == 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (write_enable) begin
      memory[write_address] <= (memory[write_address] & ~write_mask) | (write_data & write_mask);
    end
  end

endmodule
