// The bench declares clk, ring_clk, rst_n, ring_rst_n, range_ready, scan_en,
// scan_mode, scan_in and scan_in_ring ahead of this file, because their start
// values and drivers differ between benches. The converter's analogue inputs
// are tied low.

logic [31:0] ping_data = '0;
logic        ping_valid = 1'b0;
logic [7:0]  ring_in_data = '0;
logic        ring_in_valid = 1'b0;

logic        ping_ready;
logic [63:0] range_data;
logic        range_valid;
logic [7:0]  ring_out_data;
logic        ring_out_valid;
logic [3:0]  scan_out;
logic        scan_out_ring;

aphid_ssp dut (
  .clk            (clk),
  .rst_n          (rst_n),
  .ain_port_p     (1'b0),
  .ain_port_n     (1'b0),
  .ain_stbd_p     (1'b0),
  .ain_stbd_n     (1'b0),
  .ping_data      (ping_data),
  .ping_valid     (ping_valid),
  .ping_ready     (ping_ready),
  .range_data     (range_data),
  .range_valid    (range_valid),
  .range_ready    (range_ready),
  .ring_clk       (ring_clk),
  .ring_rst_n     (ring_rst_n),
  .ring_in_data   (ring_in_data),
  .ring_in_valid  (ring_in_valid),
  .ring_out_data  (ring_out_data),
  .ring_out_valid (ring_out_valid),
  .scan_en        (scan_en),
  .scan_mode      (scan_mode),
  .scan_in        (scan_in),
  .scan_out       (scan_out),
  .scan_in_ring   (scan_in_ring),
  .scan_out_ring  (scan_out_ring)
);
