module lane_corr #(
  parameter int MACS_PER_SIDE = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [47:0] sample_word,
  input  logic        ctrl_run,
  input  logic [10:0] taps,
  input  logic [3:0]  shift_corr,
  input  logic        ring_request,
  input  logic        ring_write,
  input  logic [8:0]  ring_address,
  input  logic [31:0] ring_data,
  output logic [31:0] replica_read_data,
  output logic        running,
  output logic        clear_done,
  output logic        result_valid,
  output logic [79:0] result
);

  // memory clearing after reset
  logic       clearing;
  logic [8:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'd511)
        clearing <= 1'b0;
    end
  end

  assign clear_done = !clearing;

  // frame counter and working copies
  logic        framing;
  logic [8:0]  lane_cycle;
  logic [9:0]  sample_count;
  logic [9:0]  frame_sample;
  logic        run_work;
  logic [10:0] taps_work;
  logic [3:0]  shift_work;
  logic [14:0] bias_work;
  logic        frame_runs;

  // The working copies and the delay line's write data load only with a
  // sample or while the memories clear.
  logic sample_clk;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_valid || clearing || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing    <= 1'b0;
      lane_cycle <= '0;
    end else if (sample_valid) begin
      framing    <= 1'b1;
      lane_cycle <= '0;
    end else if (framing) begin
      lane_cycle <= lane_cycle + 9'd1;
      if (lane_cycle == 9'd509)
        framing <= 1'b0;
    end
  end

  always_ff @(posedge sample_clk) begin
    if (!rst_n) begin
      sample_count <= '0;
      frame_sample <= '0;
      run_work     <= 1'b0;
      taps_work    <= '0;
      shift_work   <= '0;
      bias_work    <= '0;
    end else if (sample_valid) begin
      sample_count <= sample_count + 10'd1;
      frame_sample <= sample_count;
      run_work     <= ctrl_run;
      taps_work    <= taps;
      shift_work   <= shift_corr;
      bias_work    <= shift_corr == 4'd0 ? 15'd0 : 15'd1 << (shift_corr - 4'd1);
    end
  end

  assign running    = run_work;
  assign frame_runs = run_work && taps_work != 11'd0;

  // read window
  logic [9:0]  read_last;
  logic        reading;
  logic [9:0]  read_index;
  logic        read_start;
  logic        read_more;
  logic [9:0]  read_next;

  if (MACS_PER_SIDE == 2) begin : g_two_read_last
    assign read_last = 10'((taps_work - 11'd1) >> 1);
  end else begin : g_one_read_last
    logic unused_taps_bit;

    assign read_last       = taps_work[9:0] - 10'd1;
    assign unused_taps_bit = taps_work[10];
  end

  assign read_start = framing && lane_cycle == 9'd0 && frame_runs;
  assign read_more  = reading && read_index != read_last;
  assign read_next  = read_start ? 10'd0 : read_index + 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      read_index <= '0;
    end else begin
      reading <= read_start || read_more;
      if (read_start || read_more)
        read_index <= read_next;
    end
  end

  // read addresses
  logic [8:0] read_even_address;
  logic [8:0] read_odd_address;
  logic [1:0] read_banks;
  logic [8:0] read_replica_address;

  if (MACS_PER_SIDE == 2) begin : g_two_addresses
    logic [8:0] same_address;
    logic [8:0] other_address;

    assign same_address         = frame_sample[9:1] - read_next[8:0];
    assign other_address        = 9'((frame_sample - 10'd1) >> 1) - read_next[8:0];
    assign read_even_address    = frame_sample[0] ? other_address : same_address;
    assign read_odd_address     = frame_sample[0] ? same_address : other_address;
    assign read_banks           = 2'b11;
    assign read_replica_address = read_next[8:0];
  end else begin : g_one_address
    logic [9:0] read_sample;

    assign read_sample          = frame_sample - read_next;
    assign read_even_address    = read_sample[9:1];
    assign read_odd_address     = read_sample[9:1];
    assign read_banks           = read_sample[0] ? 2'b10 : 2'b01;
    assign read_replica_address = read_next[9:1];
  end

  // delay line requests
  logic [1:0]  bank_enable;
  logic        bank_write;
  logic        bank_read;
  logic [8:0]  even_address;
  logic [8:0]  odd_address;
  logic [47:0] bank_data;
  logic [63:0] even_read_data;
  logic [63:0] odd_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable  <= '0;
      bank_write   <= 1'b0;
      bank_read    <= 1'b0;
      even_address <= '0;
      odd_address  <= '0;
    end else if (clearing) begin
      bank_enable  <= 2'b11;
      bank_write   <= 1'b1;
      bank_read    <= 1'b0;
      even_address <= clear_address;
      odd_address  <= clear_address;
    end else if (sample_valid) begin
      bank_enable  <= sample_count[0] ? 2'b10 : 2'b01;
      bank_write   <= 1'b1;
      bank_read    <= 1'b0;
      even_address <= sample_count[9:1];
      odd_address  <= sample_count[9:1];
    end else if (read_start || read_more) begin
      bank_enable  <= read_banks;
      bank_write   <= 1'b0;
      bank_read    <= 1'b1;
      even_address <= read_even_address;
      odd_address  <= read_odd_address;
    end else begin
      bank_enable <= '0;
      bank_write  <= 1'b0;
      bank_read   <= 1'b0;
    end
  end

  always_ff @(posedge sample_clk) begin
    if (clearing)
      bank_data <= '0;
    else if (sample_valid)
      bank_data <= sample_word;
  end

  sram_sp_512x64 u_even_bank (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write),
    .read       (bank_read),
    .address    (even_address),
    .write_data ({16'd0, bank_data}),
    .write_mask ({64{1'b1}}),
    .read_data  (even_read_data)
  );

  sram_sp_512x64 u_odd_bank (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write),
    .read       (bank_read),
    .address    (odd_address),
    .write_data ({16'd0, bank_data}),
    .write_mask ({64{1'b1}}),
    .read_data  (odd_read_data)
  );

  // replica requests
  logic        replica_enable;
  logic        replica_write;
  logic        replica_read;
  logic [8:0]  replica_address;
  logic [31:0] replica_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replica_enable  <= 1'b0;
      replica_write   <= 1'b0;
      replica_read    <= 1'b0;
      replica_address <= '0;
    end else if (clearing) begin
      replica_enable  <= 1'b1;
      replica_write   <= 1'b1;
      replica_read    <= 1'b0;
      replica_address <= clear_address;
    end else if (read_start || read_more) begin
      replica_enable  <= 1'b1;
      replica_write   <= 1'b0;
      replica_read    <= 1'b1;
      replica_address <= read_replica_address;
    end else if (ring_request) begin
      replica_enable  <= 1'b1;
      replica_write   <= ring_write;
      replica_read    <= !ring_write;
      replica_address <= ring_address;
    end else begin
      replica_enable <= 1'b0;
      replica_write  <= 1'b0;
      replica_read   <= 1'b0;
    end
  end

  logic replica_data_clk;

  clock_gate u_replica_data_gate (
    .clk         (clk),
    .enable      (clearing || (ring_request && ring_write) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (replica_data_clk)
  );

  always_ff @(posedge replica_data_clk) begin
    if (clearing)
      replica_data <= '0;
    else if (ring_request && ring_write)
      replica_data <= ring_data;
  end

  sram_sp_512x32 u_replica (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (replica_enable),
    .write      (replica_write),
    .read       (replica_read),
    .address    (replica_address),
    .write_data (replica_data),
    .write_mask ({32{1'b1}}),
    .read_data  (replica_read_data)
  );

  // read pipeline: macro access, read data, operands, terms, accumulate
  logic [4:1] read_stage;
  logic [4:1] first_stage;
  logic       read_first;

  assign read_first = reading && read_index == 10'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage  <= '0;
      first_stage <= '0;
    end else begin
      read_stage  <= {read_stage[3:1], reading};
      first_stage <= {first_stage[3:1], read_first};
    end
  end

  // mac clock gates
  logic operand_clk;
  logic term_clk;
  logic accumulate_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (read_stage[2] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (read_stage[3] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (read_stage[4] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  // The rounding bias of the frame is the start value of one accumulator of
  // each component, so that the finish stage adds only the accumulators.
  logic signed [29:0] bias_start;

  assign bias_start = 30'(bias_work);

  // mac units
  logic signed [29:0] sum_i [2];
  logic signed [29:0] sum_q [2];

  if (MACS_PER_SIDE == 2) begin : g_two_macs
    logic [2:1]  odd_zero_stage;
    logic [11:0] tap_even;
    logic [11:0] tap_odd;
    logic [11:0] bank_tap [2];
    logic [63:0] bank_sample [2];

    // the odd tap of the last read is tap T when T is odd
    always_ff @(posedge clk) begin
      if (!rst_n)
        odd_zero_stage <= '0;
      else
        odd_zero_stage <= {odd_zero_stage[1], reading && read_index == read_last && taps_work[0]};
    end

    assign tap_even       = replica_read_data[11:0];
    assign tap_odd        = odd_zero_stage[2] ? 12'd0 : replica_read_data[23:12];
    assign bank_tap[0]    = frame_sample[0] ? tap_odd : tap_even;
    assign bank_tap[1]    = frame_sample[0] ? tap_even : tap_odd;
    assign bank_sample[0] = even_read_data;
    assign bank_sample[1] = odd_read_data;

    // operand registers: each bank's tap and sample, after the tap select
    logic [11:0] operand_tap [2];
    logic [47:0] operand_sample [2];

    always_ff @(posedge operand_clk) begin
      for (int bank = 0; bank < 2; bank++) begin
        operand_tap[bank]    <= bank_tap[bank];
        operand_sample[bank] <= bank_sample[bank][47:0];
      end
    end

    for (genvar side = 0; side < 2; side++) begin : g_side
      logic signed [29:0] acc_i [2];
      logic signed [29:0] acc_q [2];

      for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        lane_cmac u_cmac (
          .term_clk       (term_clk),
          .accumulate_clk (accumulate_clk),
          .first          (first_stage[4]),
          .start          (bank == 0 ? bias_start : 30'sd0),
          .sample_i       (operand_sample[bank][24*side +: 12]),
          .sample_q       (operand_sample[bank][24*side+12 +: 12]),
          .tap_i          (operand_tap[bank][5:0]),
          .tap_q          (operand_tap[bank][11:6]),
          .acc_i          (acc_i[bank]),
          .acc_q          (acc_q[bank])
        );
      end

      assign sum_i[side] = acc_i[0] + acc_i[1];
      assign sum_q[side] = acc_q[0] + acc_q[1];
    end

    logic unused_read_bits;
    assign unused_read_bits = ^{even_read_data[63:48], odd_read_data[63:48], replica_read_data[31:24]};
  end else begin : g_one_mac
    logic [2:1]  parity_stage;
    logic [2:1]  half_stage;
    logic [63:0] sample;
    logic [11:0] tap;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        parity_stage <= '0;
        half_stage   <= '0;
      end else begin
        parity_stage <= {parity_stage[1], frame_sample[0] ^ read_index[0]};
        half_stage   <= {half_stage[1], read_index[0]};
      end
    end

    assign sample = parity_stage[2] ? odd_read_data : even_read_data;
    assign tap    = half_stage[2] ? replica_read_data[23:12] : replica_read_data[11:0];

    // operand registers, after the bank and tap selects
    logic [11:0] operand_tap;
    logic [47:0] operand_sample;

    always_ff @(posedge operand_clk) begin
      operand_tap    <= tap;
      operand_sample <= sample[47:0];
    end

    for (genvar side = 0; side < 2; side++) begin : g_side
      lane_cmac u_cmac (
        .term_clk       (term_clk),
        .accumulate_clk (accumulate_clk),
        .first          (first_stage[4]),
        .start          (bias_start),
        .sample_i       (operand_sample[24*side +: 12]),
        .sample_q       (operand_sample[24*side+12 +: 12]),
        .tap_i          (operand_tap[5:0]),
        .tap_q          (operand_tap[11:6]),
        .acc_i          (sum_i[side]),
        .acc_q          (sum_q[side])
      );
    end

    logic unused_read_bits;
    assign unused_read_bits = ^{sample[63:48], replica_read_data[31:24]};
  end

  // rounding and saturation, in lane cycles 506 and 507
  logic finish_window;
  logic finish_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_window <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      finish_window <= framing && (lane_cycle == 9'd505 || lane_cycle == 9'd506);
      result_valid  <= framing && lane_cycle == 9'd508;
    end
  end

  clock_gate u_finish_gate (
    .clk         (clk),
    .enable      (finish_window || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (finish_clk)
  );

  logic signed [29:0] component_sum [4];

  assign component_sum[0] = sum_i[0];
  assign component_sum[1] = sum_q[0];
  assign component_sum[2] = sum_i[1];
  assign component_sum[3] = sum_q[1];

  for (genvar component = 0; component < 4; component++) begin : g_component
    logic signed [30:0] rounded;
    logic signed [30:0] shifted;
    logic signed [19:0] saturated;
    logic signed [19:0] value;

    // the bias is already in the sum (bias_start)
    always_ff @(posedge finish_clk) begin
      rounded <= 31'(component_sum[component]);
    end

    assign shifted = rounded >>> shift_work;

    always_comb begin
      if (shifted > 31'sd524287)
        saturated = 20'sd524287;
      else if (shifted < -31'sd524288)
        saturated = -20'sd524288;
      else
        saturated = shifted[19:0];
    end

    always_ff @(posedge finish_clk) begin
      if (!rst_n)
        value <= '0;
      else if (frame_runs)
        value <= saturated;
      else
        value <= '0;
    end

    assign result[20*component +: 20] = value;
  end

endmodule
