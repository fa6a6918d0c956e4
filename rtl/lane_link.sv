module lane_link (
  input  logic        clk,
  input  logic        clk_thru_in,
  output logic        clk_thru_out,
  input  logic        rst_in_n,
  output logic        rst_out_n,
  output logic        rst_n,
  input  logic [1:0]  lane_id,
  output logic [1:0]  lane_id_strap,
  input  logic [31:0] smp_in_data,
  input  logic        smp_in_valid,
  input  logic        smp_in_frame,
  output logic [31:0] smp_out_data,
  output logic        smp_out_valid,
  output logic        smp_out_frame,
  input  logic [7:0]  cfge_in_data,
  input  logic        cfge_in_valid,
  input  logic        cfge_in_sof,
  output logic [7:0]  cfge_out_data,
  output logic        cfge_out_valid,
  output logic        cfge_out_sof,
  input  logic [79:0] rese_in_data,
  input  logic        rese_in_valid,
  output logic [79:0] rese_out_data,
  output logic        rese_out_valid,
  input  logic [79:0] resw_in_data,
  input  logic        resw_in_valid,
  output logic [79:0] resw_out_data,
  output logic        resw_out_valid,
  input  logic        own_valid,
  input  logic [79:0] own_result,
  input  logic [3:0]  scan_in,
  input  logic        scan_en_in,
  input  logic        scan_mode_in,
  output logic [3:0]  scan_out,
  output logic        scan_en_out,
  output logic        scan_mode_out
);

  // feedthroughs
  assign clk_thru_out  = clk_thru_in;
  assign smp_out_data  = smp_in_data;
  assign smp_out_valid = smp_in_valid;
  assign smp_out_frame = smp_in_frame;
  assign scan_en_out   = scan_en_in;
  assign scan_mode_out = scan_mode_in;

  // chains are stitched after synthesis
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // reset relay
  logic reset_relay;

  always_ff @(posedge clk) begin
    reset_relay <= rst_in_n;
  end

  assign rst_n     = reset_relay;
  assign rst_out_n = reset_relay;

  // strap, sampled in every cycle so that it holds through reset
  always_ff @(posedge clk) begin
    lane_id_strap <= lane_id;
  end

  // east leg of the configuration ring
  logic [7:0] cfge_data;
  logic       cfge_valid;
  logic       cfge_sof;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfge_data      <= '0;
      cfge_valid     <= 1'b0;
      cfge_sof       <= 1'b0;
      cfge_out_data  <= '0;
      cfge_out_valid <= 1'b0;
      cfge_out_sof   <= 1'b0;
    end else begin
      cfge_data      <= cfge_in_data;
      cfge_valid     <= cfge_in_valid;
      cfge_sof       <= cfge_in_sof;
      cfge_out_data  <= cfge_data;
      cfge_out_valid <= cfge_valid;
      cfge_out_sof   <= cfge_sof;
    end
  end

  // result chains, lanes 0 and 1 add their own on the east chain
  logic [79:0] rese_data;
  logic        rese_valid;
  logic [79:0] resw_data;
  logic        resw_valid;
  logic        own_east;
  logic        own_west;

  assign own_east = own_valid && !lane_id_strap[1];
  assign own_west = own_valid && lane_id_strap[1];

  // The data registers load only with a word and hold between words, so
  // their clocks stop while a chain is idle. Data is read only with valid.
  logic rese_in_clk;
  logic resw_in_clk;
  logic rese_out_clk;
  logic resw_out_clk;

  clock_gate u_rese_in_gate (
    .clk         (clk),
    .enable      (rese_in_valid || !rst_n),
    .test_enable (scan_en_in),
    .gated_clk   (rese_in_clk)
  );

  clock_gate u_resw_in_gate (
    .clk         (clk),
    .enable      (resw_in_valid || !rst_n),
    .test_enable (scan_en_in),
    .gated_clk   (resw_in_clk)
  );

  clock_gate u_rese_out_gate (
    .clk         (clk),
    .enable      (own_east || rese_valid || !rst_n),
    .test_enable (scan_en_in),
    .gated_clk   (rese_out_clk)
  );

  clock_gate u_resw_out_gate (
    .clk         (clk),
    .enable      (own_west || resw_valid || !rst_n),
    .test_enable (scan_en_in),
    .gated_clk   (resw_out_clk)
  );

  always_ff @(posedge rese_in_clk) begin
    rese_data <= rese_in_data;
  end

  always_ff @(posedge resw_in_clk) begin
    resw_data <= resw_in_data;
  end

  always_ff @(posedge rese_out_clk) begin
    rese_out_data <= own_east ? own_result : rese_data;
  end

  always_ff @(posedge resw_out_clk) begin
    resw_out_data <= own_west ? own_result : resw_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rese_valid     <= 1'b0;
      resw_valid     <= 1'b0;
      rese_out_valid <= 1'b0;
      resw_out_valid <= 1'b0;
    end else begin
      rese_valid     <= rese_in_valid;
      resw_valid     <= resw_in_valid;
      rese_out_valid <= own_east || rese_valid;
      resw_out_valid <= own_west || resw_valid;
    end
  end

endmodule
