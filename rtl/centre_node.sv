module centre_node (
  input  logic         clk,
  input  logic         rst_in_n,
  output logic         rst_out_n,
  input  logic         scan_en,
  input  logic [7:0]   cfgw_in_data,
  input  logic         cfgw_in_valid,
  input  logic         cfgw_in_sof,
  output logic [7:0]   cfgw_out_data,
  output logic         cfgw_out_valid,
  output logic         cfgw_out_sof,
  input  logic [7:0]   cfge_in_data,
  input  logic         cfge_in_valid,
  input  logic         cfge_in_sof,
  output logic [7:0]   cfge_out_data,
  output logic         cfge_out_valid,
  output logic         cfge_out_sof,
  output logic         cfg_run,
  output logic [3:0]   cfg_env_shift,
  output logic [83:0]  cfg_threshold,
  output logic [255:0] cfg_leak,
  output logic         kern_request,
  output logic         kern_write,
  output logic [8:0]   kern_address,
  output logic [31:0]  kern_write_data,
  input  logic         kern_done,
  input  logic         kern_refused,
  input  logic [31:0]  kern_read_data,
  output logic [9:0]   line_len,
  output logic [43:0]  delay,
  input  logic [15:0]  dropped_lines,
  input  logic [15:0]  frame_index
);

  logic        bank_clk;
  logic        access_clk;
  logic        node_active;
  logic [2:0]  node_index;
  logic [2:0]  byte_index;
  logic        byte_in_frame;
  logic        frame_write;
  logic        frame_hit;
  logic [7:0]  address_high;
  logic [7:0]  address_low;
  logic        register_known;
  logic        kernel_known;
  logic [31:0] read_word;
  logic [31:0] register_value;
  logic [31:0] write_word;
  logic        waiting;
  logic        refused;
  logic [15:0] refused_count;
  logic        byte_held;
  logic        hold_valid;
  logic [7:0]  hold_data;
  logic [2:0]  hold_index;
  logic        release_hold;
  logic        commit;
  logic [7:0]  reply_data;
  logic [2:0]  reply_index;
  logic [7:0]  reply_byte;

  logic [15:0] probe_address;
  logic        probe_register;
  logic        probe_kernel;

  logic        run;
  logic [3:0]  env_shift;
  logic [9:0]  length;
  logic [20:0] threshold [4];
  logic [10:0] lane_delay [4];
  logic [15:0] leak [16];

  // reset relay
  always_ff @(posedge clk) begin
    rst_out_n <= rst_in_n;
  end

  // east leg hop
  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      cfge_out_valid <= 1'b0;
      cfge_out_sof   <= 1'b0;
      cfge_out_data  <= '0;
    end else begin
      cfge_out_valid <= cfge_in_valid;
      cfge_out_sof   <= cfge_in_valid & cfge_in_sof;
      cfge_out_data  <= cfge_in_data;
    end
  end

  // frame position
  assign byte_index    = cfgw_in_sof ? 3'd0 : node_index;
  assign byte_in_frame = cfgw_in_valid & (cfgw_in_sof | node_active);

  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      node_active <= 1'b0;
      node_index  <= '0;
    end else if (cfgw_in_valid) begin
      if (cfgw_in_sof) begin
        node_active <= 1'b1;
        node_index  <= 3'd1;
      end else if (node_active) begin
        node_active <= node_index != 3'd7;
        node_index  <= node_index + 1'b1;
      end
    end
  end

  // address decode on byte 2
  assign probe_address = {address_high, cfgw_in_data};
  assign probe_kernel  = probe_address >= 16'h1000 && probe_address <= 16'h118B;

  always_comb begin
    probe_register = 1'b0;
    register_value = '0;
    if (address_high == 8'h00) begin
      case (cfgw_in_data) inside
        8'h00: begin
          probe_register = 1'b1;
          register_value = {31'd0, run};
        end
        8'h01: begin
          probe_register = 1'b1;
          register_value = {28'd0, env_shift};
        end
        8'h02: begin
          probe_register = 1'b1;
          register_value = {22'd0, length};
        end
        8'h04: begin
          probe_register = 1'b1;
          register_value = {refused_count, dropped_lines};
        end
        8'h05: begin
          probe_register = 1'b1;
          register_value = {16'd0, frame_index};
        end
        [8'h10:8'h13]: begin
          probe_register = 1'b1;
          register_value = {11'd0, threshold[cfgw_in_data[1:0]]};
        end
        [8'h14:8'h17]: begin
          probe_register = 1'b1;
          register_value = {21'd0, lane_delay[cfgw_in_data[1:0]]};
        end
        [8'h20:8'h2F]: begin
          probe_register = 1'b1;
          register_value = {16'd0, leak[cfgw_in_data[3:0]]};
        end
        default: ;
      endcase
    end
  end

  // frame fields
  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      frame_write    <= 1'b0;
      frame_hit      <= 1'b0;
      address_high   <= '0;
      address_low    <= '0;
      register_known <= 1'b0;
      kernel_known   <= 1'b0;
    end else if (byte_in_frame) begin
      case (byte_index)
        3'd0: begin
          frame_write <= cfgw_in_data[7];
          frame_hit   <= cfgw_in_data[2:0] == 3'd0;
        end
        3'd1: address_high <= cfgw_in_data;
        3'd2: begin
          address_low    <= cfgw_in_data;
          register_known <= probe_register;
          kernel_known   <= probe_kernel;
        end
        default: ;
      endcase
    end
  end

  // The access registers load only on a frame's bytes and the canceller's
  // reply.
  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (byte_in_frame | kern_done | !rst_out_n),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  // one decoded enable per byte, not a part-select write at a variable offset
  always_ff @(posedge access_clk) begin
    for (int position = 0; position < 4; position++) begin
      if (byte_in_frame && byte_index == 3'(position + 3)) begin
        write_word[8*position +: 8] <= cfgw_in_data;
      end
    end
  end

  // kernel window
  // A kernel read starts on byte 2 and a kernel write on byte 7. A byte that needs the answer
  // waits in the hold register until the canceller replies, at most four cycles.
  assign byte_held = byte_in_frame & frame_hit & kernel_known & (byte_index >= 3'd3)
                   & (waiting | (byte_index == 3'd7 & frame_write));
  assign release_hold = hold_valid & !waiting;

  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      kern_request <= 1'b0;
      kern_write   <= 1'b0;
      waiting      <= 1'b0;
    end else begin
      kern_request <= 1'b0;
      if (byte_in_frame && byte_index == 3'd2 && frame_hit && !frame_write && probe_kernel) begin
        kern_request <= 1'b1;
        kern_write   <= 1'b0;
        waiting      <= 1'b1;
      end else if (byte_in_frame && byte_index == 3'd7 && frame_hit && frame_write && kernel_known) begin
        kern_request <= 1'b1;
        kern_write   <= 1'b1;
        waiting      <= 1'b1;
      end else if (kern_done) begin
        waiting <= 1'b0;
      end
    end
  end

  assign kern_address    = {address_high[0], address_low};
  assign kern_write_data = write_word;

  always_ff @(posedge access_clk) begin
    if (!rst_out_n) begin
      refused       <= 1'b0;
      refused_count <= '0;
    end else if (kern_done) begin
      refused <= kern_refused;
      if (kern_refused && refused_count != 16'hFFFF) begin
        refused_count <= refused_count + 1'b1;
      end
    end
  end

  always_ff @(posedge access_clk) begin
    if (!rst_out_n) begin
      read_word <= '0;
    end else if (kern_done) begin
      read_word <= kern_refused ? 32'd0 : kern_read_data;
    end else if (byte_in_frame && byte_index == 3'd2) begin
      read_word <= probe_register ? register_value : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      hold_valid <= 1'b0;
    end else if (byte_held) begin
      hold_valid <= 1'b1;
    end else if (release_hold) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge access_clk) begin
    if (byte_held) begin
      hold_data  <= cfgw_in_data;
      hold_index <= byte_index;
    end
  end

  // reply
  assign reply_data  = release_hold ? hold_data : cfgw_in_data;
  assign reply_index = release_hold ? hold_index : byte_index;

  always_comb begin
    reply_byte = reply_data;
    if (frame_hit && !frame_write && reply_index >= 3'd3 && reply_index <= 3'd6) begin
      reply_byte = read_word[8*2'(reply_index - 3'd3) +: 8];
    end else if (frame_hit && reply_index == 3'd7 && kernel_known) begin
      reply_byte = reply_data | (refused ? 8'h02 : 8'h01);
    end else if (frame_hit && reply_index == 3'd7 && register_known) begin
      reply_byte = reply_data | 8'h01;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      cfgw_out_valid <= 1'b0;
      cfgw_out_sof   <= 1'b0;
      cfgw_out_data  <= '0;
    end else if (release_hold) begin
      cfgw_out_valid <= 1'b1;
      cfgw_out_sof   <= 1'b0;
      cfgw_out_data  <= reply_byte;
    end else begin
      cfgw_out_valid <= cfgw_in_valid & !byte_held;
      cfgw_out_sof   <= cfgw_in_valid & cfgw_in_sof;
      cfgw_out_data  <= byte_in_frame ? reply_byte : cfgw_in_data;
    end
  end

  // register bank
  assign commit = byte_in_frame & (byte_index == 3'd7) & frame_hit & frame_write & register_known;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (commit | !rst_out_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!rst_out_n) begin
      run       <= 1'b0;
      env_shift <= '0;
      length    <= '0;
    end else if (commit && address_high == 8'h00) begin
      case (address_low)
        8'h00: run <= write_word[0];
        8'h01: env_shift <= write_word[3:0];
        8'h02: length <= write_word[9:0];
        default: ;
      endcase
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_registers
    logic [20:0] threshold_value;
    logic [10:0] delay_value;

    always_ff @(posedge bank_clk) begin
      if (!rst_out_n) begin
        threshold_value <= '0;
        delay_value     <= '0;
      end else if (commit && address_high == 8'h00) begin
        if (address_low == 8'h10 + 8'(lane)) begin
          threshold_value <= write_word[20:0];
        end
        if (address_low == 8'h14 + 8'(lane)) begin
          delay_value <= write_word[10:0];
        end
      end
    end

    assign threshold[lane]              = threshold_value;
    assign lane_delay[lane]             = delay_value;
    assign cfg_threshold[21*lane +: 21] = threshold_value;
    assign delay[11*lane +: 11]         = delay_value;
  end

  for (genvar pair = 0; pair < 16; pair++) begin : g_leak
    if (pair / 4 == pair % 4) begin : g_diagonal
      assign leak[pair] = '0;
    end else begin : g_sum
      logic [15:0] value;

      always_ff @(posedge bank_clk) begin
        if (!rst_out_n) begin
          value <= '0;
        end else if (commit && address_high == 8'h00 && address_low == 8'h20 + 8'(pair)) begin
          value <= write_word[15:0];
        end
      end

      assign leak[pair] = value;
    end

    assign cfg_leak[16*pair +: 16] = leak[pair];
  end

  assign cfg_run       = run;
  assign cfg_env_shift = env_shift;
  assign line_len      = length;

endmodule
