module ring_node (
  input  logic       clk,
  input  logic       rst_in_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic       ring_out_valid,
  output logic [7:0] cfgw_data,
  output logic       cfgw_valid,
  output logic       cfgw_sof,
  input  logic [7:0] cfge_data,
  input  logic       cfge_valid,
  input  logic       cfge_sof
);

  logic        clk_rst_n;
  logic        clk_fifo_rst_n;
  logic        east_write_rst_n;
  logic        ring_fifo_at_clk_n;
  logic        ring_local_n;
  logic        ring_fifo_rst_n;
  logic        ring_write_rst_n;
  logic        clk_local_at_ring_n;
  logic        clk_fifo_at_ring_n;
  logic        ingress_rst_n;

  logic        in_valid;
  logic [7:0]  in_data;
  logic [3:0]  in_position;
  logic        in_take;
  logic [8:0]  west_read_data;
  logic        west_empty;
  logic        west_pop;
  logic [1:0]  west_pace;

  logic [55:0] frame_bytes;
  logic [2:0]  frame_position;
  logic        frame_active;
  logic        frame_push;
  logic [63:0] east_read_data;
  logic        east_empty;
  logic        out_active;
  logic [2:0]  out_position;
  logic        out_start;
  logic [63:0] out_frame;

  // reset relay and ring reset
  always_ff @(posedge clk) begin
    clk_rst_n <= rst_in_n;
  end

  reset_sync u_ring_reset (
    .clk    (ring_clk),
    .arst_n (ring_rst_n),
    .rst_n  (ring_local_n)
  );

  // each domain's reset into the other
  // These synchronizers have no reset of their own, so that each side keeps seeing the other
  // while its own domain is in reset and clears its write pointer only once the reader is held.
  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_clk_reset_to_ring (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (clk_rst_n),
    .q     (clk_local_at_ring_n)
  );

  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ring_fifo_reset_to_clk (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_fifo_rst_n),
    .q     (ring_fifo_at_clk_n)
  );

  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_clk_fifo_reset_to_ring (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (clk_fifo_rst_n),
    .q     (clk_fifo_at_ring_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_fifo_rst_n  <= ring_local_n & clk_local_at_ring_n;
    ring_write_rst_n <= clk_fifo_at_ring_n;
  end

  always_ff @(posedge clk) begin
    clk_fifo_rst_n   <= clk_rst_n & ring_fifo_at_clk_n;
    east_write_rst_n <= ring_fifo_at_clk_n;
  end

  // ring_in runs
  // The raw synchronized reset is used here as well so that a byte sampled after ring_rst_n falls
  // is never written.
  assign ingress_rst_n = ring_local_n & ring_fifo_rst_n & ring_write_rst_n;

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (!ingress_rst_n) begin
      in_valid    <= 1'b1;
      in_position <= 4'd8;
    end else begin
      in_valid <= ring_in_valid;
      if (!in_valid) begin
        in_position <= '0;
      end else if (in_position != 4'd8) begin
        in_position <= in_position + 1'b1;
      end
    end
  end

  assign in_take = ingress_rst_n & in_valid & (in_position != 4'd8);

  // west crossing
  ring_fifo #(
    .WIDTH        (9),
    .ADDRESS_BITS (3)
  ) u_west_fifo (
    .write_clk    (ring_clk),
    .write_rst_n  (ring_write_rst_n),
    .write_enable (in_take),
    .write_data   ({in_position == 4'd0, in_data}),
    .write_full   (),
    .read_clk     (clk),
    .read_rst_n   (clk_fifo_rst_n),
    .read_enable  (west_pop),
    .read_data    (west_read_data),
    .read_empty   (west_empty)
  );

  // The nodes need four cycles between bytes to fetch read data, so bytes
  // leave at most every fourth cycle whatever the ring clock's rate.
  assign west_pop = !west_empty && west_pace == 2'd0;

  always_ff @(posedge clk) begin
    if (!clk_fifo_rst_n) begin
      west_pace <= 2'd0;
    end else if (west_pop) begin
      west_pace <= 2'd3;
    end else if (west_pace != 2'd0) begin
      west_pace <= west_pace - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (west_pop) begin
      cfgw_data <= west_read_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!clk_fifo_rst_n) begin
      cfgw_valid <= 1'b0;
      cfgw_sof   <= 1'b0;
    end else begin
      cfgw_valid <= west_pop;
      cfgw_sof   <= west_pop & west_read_data[8];
    end
  end

  // east leg frames
  always_ff @(posedge clk) begin
    if (!clk_fifo_rst_n) begin
      frame_active   <= 1'b0;
      frame_position <= '0;
    end else if (cfge_valid) begin
      if (cfge_sof) begin
        frame_active   <= 1'b1;
        frame_position <= 3'd1;
      end else if (frame_active) begin
        frame_active   <= frame_position != 3'd7;
        frame_position <= frame_position + 1'b1;
      end
    end
  end

  // Each byte has its own decoded enable. A part-select write at a variable offset is read by
  // synthesis as a shift by a negative amount, and simulators disagree on its written netlist.
  always_ff @(posedge clk) begin
    for (int position = 0; position < 7; position++) begin
      if (cfge_valid && (cfge_sof ? position == 0 : frame_active && frame_position == 3'(position))) begin
        frame_bytes[8*position +: 8] <= cfge_data;
      end
    end
  end

  assign frame_push = clk_fifo_rst_n & cfge_valid & !cfge_sof & frame_active & (frame_position == 3'd7);

  ring_fifo #(
    .WIDTH        (64),
    .ADDRESS_BITS (1)
  ) u_east_fifo (
    .write_clk    (clk),
    .write_rst_n  (east_write_rst_n),
    .write_enable (frame_push),
    .write_data   ({cfge_data, frame_bytes}),
    .write_full   (),
    .read_clk     (ring_clk),
    .read_rst_n   (ring_fifo_rst_n),
    .read_enable  (out_start),
    .read_data    (east_read_data),
    .read_empty   (east_empty)
  );

  // ring_out frames
  // A frame is taken whole from the FIFO when it starts, and the output stage has only the ring's
  // own reset, so that a reset of clk alone never cuts a frame that is already leaving.
  assign out_start = ring_fifo_rst_n & !out_active & !east_empty;

  always_ff @(posedge ring_clk) begin
    if (out_start) begin
      out_frame <= east_read_data;
    end else if (out_active) begin
      out_frame <= out_frame >> 8;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_local_n) begin
      out_active     <= 1'b0;
      out_position   <= '0;
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (out_active) begin
      out_active     <= out_position != 3'd7;
      out_position   <= out_position + 1'b1;
      ring_out_valid <= 1'b1;
      ring_out_data  <= out_frame[7:0];
    end else begin
      out_active     <= out_start;
      out_position   <= '0;
      ring_out_valid <= 1'b0;
    end
  end

endmodule
