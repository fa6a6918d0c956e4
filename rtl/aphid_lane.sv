module aphid_lane #(
  parameter int MACS_PER_SIDE = 2
) (
  input  logic        clk,
  input  logic        clk_thru_in,
  output logic        clk_thru_out,
  input  logic        rst_in_n,
  output logic        rst_out_n,
  input  logic [1:0]  lane_id,
  input  logic [31:0] smp_in_data,
  input  logic        smp_in_valid,
  input  logic        smp_in_frame,
  output logic [31:0] smp_out_data,
  output logic        smp_out_valid,
  output logic        smp_out_frame,
  input  logic [7:0]  cfgw_in_data,
  input  logic        cfgw_in_valid,
  input  logic        cfgw_in_sof,
  output logic [7:0]  cfgw_out_data,
  output logic        cfgw_out_valid,
  output logic        cfgw_out_sof,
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
  input  logic [3:0]  scan_in,
  input  logic        scan_en_in,
  input  logic        scan_mode_in,
  output logic [3:0]  scan_out,
  output logic        scan_en_out,
  output logic        scan_mode_out
);

  logic        rst_n;
  logic [1:0]  lane_id_strap;
  logic        sample_valid;
  logic [47:0] sample_word;
  logic        ctrl_run;
  logic [10:0] taps;
  logic [31:0] nco_freq;
  logic [4:0]  shift_ddc;
  logic [3:0]  shift_corr;
  logic        ring_request;
  logic        ring_write;
  logic [8:0]  ring_address;
  logic [31:0] ring_data;
  logic [31:0] replica_read_data;
  logic        running;
  logic        clear_done;
  logic        own_valid;
  logic [79:0] own_result;

  lane_link u_link (
    .clk            (clk),
    .clk_thru_in    (clk_thru_in),
    .clk_thru_out   (clk_thru_out),
    .rst_in_n       (rst_in_n),
    .rst_out_n      (rst_out_n),
    .rst_n          (rst_n),
    .lane_id        (lane_id),
    .lane_id_strap  (lane_id_strap),
    .smp_in_data    (smp_in_data),
    .smp_in_valid   (smp_in_valid),
    .smp_in_frame   (smp_in_frame),
    .smp_out_data   (smp_out_data),
    .smp_out_valid  (smp_out_valid),
    .smp_out_frame  (smp_out_frame),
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
    .own_valid      (own_valid),
    .own_result     (own_result),
    .scan_in        (scan_in),
    .scan_en_in     (scan_en_in),
    .scan_mode_in   (scan_mode_in),
    .scan_out       (scan_out),
    .scan_en_out    (scan_en_out),
    .scan_mode_out  (scan_mode_out)
  );

  lane_ddc u_ddc (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en_in),
    .smp_in_data  (smp_in_data),
    .smp_in_valid (smp_in_valid),
    .smp_in_frame (smp_in_frame),
    .accept       (clear_done),
    .nco_freq     (nco_freq),
    .shift_ddc    (shift_ddc),
    .sample_valid (sample_valid),
    .sample_word  (sample_word)
  );

  lane_corr #(
    .MACS_PER_SIDE (MACS_PER_SIDE)
  ) u_corr (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en_in),
    .sample_valid      (sample_valid),
    .sample_word       (sample_word),
    .ctrl_run          (ctrl_run),
    .taps              (taps),
    .shift_corr        (shift_corr),
    .ring_request      (ring_request),
    .ring_write        (ring_write),
    .ring_address      (ring_address),
    .ring_data         (ring_data),
    .replica_read_data (replica_read_data),
    .running           (running),
    .clear_done        (clear_done),
    .result_valid      (own_valid),
    .result            (own_result)
  );

  lane_cfg #(
    .MACS_PER_SIDE (MACS_PER_SIDE)
  ) u_cfg (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en_in),
    .lane_id           (lane_id_strap),
    .cfgw_in_data      (cfgw_in_data),
    .cfgw_in_valid     (cfgw_in_valid),
    .cfgw_in_sof       (cfgw_in_sof),
    .cfgw_out_data     (cfgw_out_data),
    .cfgw_out_valid    (cfgw_out_valid),
    .cfgw_out_sof      (cfgw_out_sof),
    .running           (running),
    .clear_done        (clear_done),
    .replica_read_data (replica_read_data),
    .ring_request      (ring_request),
    .ring_write        (ring_write),
    .ring_address      (ring_address),
    .ring_data         (ring_data),
    .ctrl_run          (ctrl_run),
    .taps              (taps),
    .nco_freq          (nco_freq),
    .shift_ddc         (shift_ddc),
    .shift_corr        (shift_corr)
  );

endmodule
