module conv_if (
  input  logic        clk,
  input  logic        rst_n,
  output logic        rst_out_n,
  input  logic [15:0] dout_port,
  input  logic [15:0] dout_stbd,
  input  logic        dvalid,
  input  logic        scan_mode,
  output logic        conv_clk,
  output logic        conv_en_pin,
  output logic [1:0]  conv_gain,
  output logic [31:0] smp_data,
  output logic        smp_valid,
  output logic        smp_frame,
  input  logic [7:0]  cfg_in_data,
  input  logic        cfg_in_valid,
  input  logic        cfg_in_sof,
  output logic [7:0]  cfg_out_data,
  output logic        cfg_out_valid,
  output logic        cfg_out_sof
);

  localparam logic [9:0] START_DELAY = 10'd640;

  logic       rst_sync_n;
  logic       conv_en;
  logic       conv_phase;
  logic [9:0] start_count;
  logic       started;
  logic       settling;
  logic       pair_take;
  logic [4:0] pair_count;

  logic       ctrl_en;
  logic [1:0] ctrl_gain;
  logic       node_active;
  logic [2:0] node_index;
  logic [2:0] byte_index;
  logic       byte_in_frame;
  logic       frame_write;
  logic       frame_hit;
  logic [7:0] address_high;
  logic       address_known;
  logic [2:0] write_bits;
  logic       read_reply;
  logic       commit;
  logic [7:0] read_byte;

  // reset relay
  reset_sync u_reset (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    rst_out_n <= rst_sync_n;
  end

  // converter clock
  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      conv_phase <= 1'b0;
    end else begin
      conv_phase <= !conv_phase;
    end
  end

  clock_buffer u_conv_clock (
    .clk_in  (conv_phase),
    .clk_out (conv_clk)
  );

  // converter controls change on the edge that lowers conv_clk, half a
  // converter period away from either rising edge, for the macro's 0.5 ns hold
  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      conv_en   <= 1'b0;
      conv_gain <= 2'd0;
    end else if (conv_phase) begin
      conv_en   <= ctrl_en;
      conv_gain <= ctrl_gain;
    end
  end

  // The pin register is on a scan chain, so the converter would follow
  // pattern data in test. scan_mode holds it off instead.
  assign conv_en_pin = conv_en & !scan_mode;

  // start delay
  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      start_count <= '0;
      started     <= 1'b0;
    end else if (!started) begin
      start_count <= start_count + 1'b1;
      started     <= start_count == START_DELAY - 1'b1;
    end
  end

  // The first pair after each rise of en comes from a settling
  // sample-and-hold and is dropped. settling has no reset: en is low through
  // reset and clk runs, so it is set before the release.
  always_ff @(posedge clk) begin
    settling <= !conv_en_pin || (settling && !dvalid);
  end

  // capture register, head of the sample bus
  assign pair_take = conv_phase & dvalid & !settling;

  always_ff @(posedge clk) begin
    if (pair_take) begin
      smp_data <= {dout_stbd, dout_port};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      smp_valid  <= 1'b0;
      smp_frame  <= 1'b0;
      pair_count <= '0;
    end else begin
      smp_valid <= pair_take & started;
      smp_frame <= pair_take & started & (pair_count == '0);
      if (pair_take && started) begin
        pair_count <= pair_count + 1'b1;
      end
    end
  end

  // converter node
  assign byte_index    = cfg_in_sof ? 3'd0 : node_index;
  assign byte_in_frame = cfg_in_valid & (cfg_in_sof | node_active);
  assign read_reply    = byte_in_frame & frame_hit & !frame_write;
  assign commit        = byte_in_frame & (byte_index == 3'd7) & frame_hit & frame_write & address_known;

  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      node_active <= 1'b0;
      node_index  <= '0;
    end else if (cfg_in_valid) begin
      if (cfg_in_sof) begin
        node_active <= 1'b1;
        node_index  <= 3'd1;
      end else if (node_active) begin
        node_active <= node_index != 3'd7;
        node_index  <= node_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      frame_write   <= 1'b0;
      frame_hit     <= 1'b0;
      address_high  <= '0;
      address_known <= 1'b0;
      write_bits    <= '0;
    end else if (byte_in_frame) begin
      case (byte_index)
        3'd0: begin
          frame_write <= cfg_in_data[7];
          frame_hit   <= cfg_in_data[2:0] == 3'd1;
        end
        3'd1: address_high <= cfg_in_data;
        3'd2: address_known <= {address_high, cfg_in_data} == 16'h0000;
        3'd3: write_bits <= cfg_in_data[2:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      ctrl_en   <= 1'b0;
      ctrl_gain <= 2'd0;
    end else if (commit) begin
      ctrl_en   <= write_bits[0];
      ctrl_gain <= write_bits[2:1];
    end
  end

  always_comb begin
    read_byte = cfg_in_data;
    if (read_reply && byte_index == 3'd3) begin
      read_byte = address_known ? {5'd0, ctrl_gain, ctrl_en} : 8'd0;
    end else if (read_reply && byte_index >= 3'd4 && byte_index <= 3'd6) begin
      read_byte = 8'd0;
    end else if (byte_in_frame && byte_index == 3'd7 && frame_hit && address_known) begin
      read_byte = cfg_in_data | 8'h01;
    end
  end

  // turn onto the east leg
  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      cfg_out_valid <= 1'b0;
      cfg_out_sof   <= 1'b0;
      cfg_out_data  <= '0;
    end else begin
      cfg_out_valid <= cfg_in_valid;
      cfg_out_sof   <= cfg_in_valid & cfg_in_sof;
      cfg_out_data  <= read_byte;
    end
  end

endmodule
