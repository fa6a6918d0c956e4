// The bench declares clk, rst_in_n, scan_in, scan_en and scan_mode ahead of
// this file, because their start values and drivers differ between benches.

logic [1:0]  lane_id = 2'd0;
logic [31:0] smp_in_data = '0;
logic        smp_in_valid = 1'b0;
logic        smp_in_frame = 1'b0;
logic [7:0]  cfgw_in_data = '0;
logic        cfgw_in_valid = 1'b0;
logic        cfgw_in_sof = 1'b0;
logic [7:0]  cfge_in_data = '0;
logic        cfge_in_valid = 1'b0;
logic        cfge_in_sof = 1'b0;
logic [79:0] rese_in_data = '0;
logic        rese_in_valid = 1'b0;
logic [79:0] resw_in_data = '0;
logic        resw_in_valid = 1'b0;

logic        clk_thru_out;
logic        rst_out_n;
logic [31:0] smp_out_data;
logic        smp_out_valid;
logic        smp_out_frame;
logic [7:0]  cfgw_out_data;
logic        cfgw_out_valid;
logic        cfgw_out_sof;
logic [7:0]  cfge_out_data;
logic        cfge_out_valid;
logic        cfge_out_sof;
logic [79:0] rese_out_data;
logic        rese_out_valid;
logic [79:0] resw_out_data;
logic        resw_out_valid;
logic [3:0]  scan_out;
logic        scan_en_out;
logic        scan_mode_out;

aphid_lane dut (
  .clk            (clk),
  .clk_thru_in    (clk),
  .clk_thru_out   (clk_thru_out),
  .rst_in_n       (rst_in_n),
  .rst_out_n      (rst_out_n),
  .lane_id        (lane_id),
  .smp_in_data    (smp_in_data),
  .smp_in_valid   (smp_in_valid),
  .smp_in_frame   (smp_in_frame),
  .smp_out_data   (smp_out_data),
  .smp_out_valid  (smp_out_valid),
  .smp_out_frame  (smp_out_frame),
  .cfgw_in_data   (cfgw_in_data),
  .cfgw_in_valid  (cfgw_in_valid),
  .cfgw_in_sof    (cfgw_in_sof),
  .cfgw_out_data  (cfgw_out_data),
  .cfgw_out_valid (cfgw_out_valid),
  .cfgw_out_sof   (cfgw_out_sof),
  .cfge_in_data   (cfge_in_data),
  .cfge_in_valid  (cfge_in_valid),
  .cfge_in_sof    (cfge_in_sof),
  .cfge_out_data  (cfge_out_data),
  .cfge_out_valid (cfge_out_valid),
  .cfge_out_sof   (cfge_out_sof),
  .rese_in_data   (rese_in_data),
  .rese_in_valid  (rese_in_valid),
  .rese_out_data  (rese_out_data),
  .rese_out_valid (rese_out_valid),
  .resw_in_data   (resw_in_data),
  .resw_in_valid  (resw_in_valid),
  .resw_out_data  (resw_out_data),
  .resw_out_valid (resw_out_valid),
  .scan_in        (scan_in),
  .scan_en_in     (scan_en),
  .scan_mode_in   (scan_mode),
  .scan_out       (scan_out),
  .scan_en_out    (scan_en_out),
  .scan_mode_out  (scan_mode_out)
);
