module aphid_ssp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ain_port_p,
  input  logic        ain_port_n,
  input  logic        ain_stbd_p,
  input  logic        ain_stbd_n,
  input  logic [31:0] ping_data,
  input  logic        ping_valid,
  output logic        ping_ready,
  output logic [63:0] range_data,
  output logic        range_valid,
  input  logic        range_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        scan_in_ring,
  output logic        scan_out_ring
);

  // clock spine taps, west to east
  logic clk_tap0;
  logic clk_tap1;
  logic clk_tap2;
  logic clk_tap3;
  logic clk_tap4;

  // reset relay
  logic rst_west_n;
  logic rst_lane0_n;
  logic rst_lane1_n;
  logic rst_centre_n;
  logic rst_lane2_n;
  logic rst_lane3_n;

  // converter
  logic        conv_clk;
  logic        conv_en;
  logic [1:0]  conv_gain;
  logic [15:0] conv_dout_port;
  logic [15:0] conv_dout_stbd;
  logic        conv_dvalid;

  // sample bus
  logic [31:0] smp_data [4];
  logic        smp_valid [4];
  logic        smp_frame [4];

  // configuration ring, west leg
  logic [7:0]  ring_west_data [6];
  logic        ring_west_valid [6];
  logic        ring_west_sof [6];

  // configuration ring, east leg
  logic [7:0]  ring_east_data [6];
  logic        ring_east_valid [6];
  logic        ring_east_sof [6];

  // result chains
  logic [79:0] rese_data [3];
  logic        rese_valid [3];
  logic [79:0] resw_data [3];
  logic        resw_valid [3];

  // scan feedthroughs
  logic [3:0]  scan_chain [5];
  logic        scan_en_tap [4];
  logic        scan_mode_tap [4];

  // canceller and motion
  logic         cfg_run;
  logic [3:0]   cfg_env_shift;
  logic [83:0]  cfg_threshold;
  logic [255:0] cfg_leak;
  logic         kern_request;
  logic         kern_write;
  logic [8:0]   kern_address;
  logic [31:0]  kern_write_data;
  logic         kern_done;
  logic         kern_refused;
  logic [31:0]  kern_read_data;
  logic         env_valid;
  logic [63:0]  env_data;
  logic [9:0]   line_len;
  logic [43:0]  delay;
  logic [15:0]  dropped_lines;
  logic [15:0]  frame_index;

  assign clk_tap0         = clk;
  assign scan_chain[0]    = scan_in;
  assign scan_en_tap[0]   = scan_en;
  assign scan_mode_tap[0] = scan_mode;

  // west column
  rx_converter u_conv (
    .ain_port_p (ain_port_p),
    .ain_port_n (ain_port_n),
    .ain_stbd_p (ain_stbd_p),
    .ain_stbd_n (ain_stbd_n),
    .clk        (conv_clk),
    .en         (conv_en),
    .gain       (conv_gain),
    .dout_port  (conv_dout_port),
    .dout_stbd  (conv_dout_stbd),
    .dvalid     (conv_dvalid)
  );

  conv_if u_conv_if (
    .clk           (clk_tap0),
    .rst_n         (rst_n),
    .rst_out_n     (rst_west_n),
    .scan_mode     (scan_mode),
    .dout_port     (conv_dout_port),
    .dout_stbd     (conv_dout_stbd),
    .dvalid        (conv_dvalid),
    .conv_clk      (conv_clk),
    .conv_en_pin   (conv_en),
    .conv_gain     (conv_gain),
    .smp_data      (smp_data[0]),
    .smp_valid     (smp_valid[0]),
    .smp_frame     (smp_frame[0]),
    .cfg_in_data   (ring_west_data[5]),
    .cfg_in_valid  (ring_west_valid[5]),
    .cfg_in_sof    (ring_west_sof[5]),
    .cfg_out_data  (ring_east_data[0]),
    .cfg_out_valid (ring_east_valid[0]),
    .cfg_out_sof   (ring_east_sof[0])
  );

  // west lanes
  aphid_lane u_lane0 (
    .clk            (clk_tap0),
    .clk_thru_in    (clk_tap0),
    .clk_thru_out   (clk_tap1),
    .rst_in_n       (rst_west_n),
    .rst_out_n      (rst_lane0_n),
    .lane_id        (2'd0),
    .smp_in_data    (smp_data[0]),
    .smp_in_valid   (smp_valid[0]),
    .smp_in_frame   (smp_frame[0]),
    .smp_out_data   (smp_data[1]),
    .smp_out_valid  (smp_valid[1]),
    .smp_out_frame  (smp_frame[1]),
    .cfgw_in_data   (ring_west_data[4]),
    .cfgw_in_valid  (ring_west_valid[4]),
    .cfgw_in_sof    (ring_west_sof[4]),
    .cfgw_out_data  (ring_west_data[5]),
    .cfgw_out_valid (ring_west_valid[5]),
    .cfgw_out_sof   (ring_west_sof[5]),
    .cfge_in_data   (ring_east_data[0]),
    .cfge_in_valid  (ring_east_valid[0]),
    .cfge_in_sof    (ring_east_sof[0]),
    .cfge_out_data  (ring_east_data[1]),
    .cfge_out_valid (ring_east_valid[1]),
    .cfge_out_sof   (ring_east_sof[1]),
    .rese_in_data   (80'd0),
    .rese_in_valid  (1'b0),
    .rese_out_data  (rese_data[0]),
    .rese_out_valid (rese_valid[0]),
    .resw_in_data   (80'd0),
    .resw_in_valid  (1'b0),
    .resw_out_data  (),
    .resw_out_valid (),
    .scan_in        (scan_chain[0]),
    .scan_en_in     (scan_en_tap[0]),
    .scan_mode_in   (scan_mode_tap[0]),
    .scan_out       (scan_chain[1]),
    .scan_en_out    (scan_en_tap[1]),
    .scan_mode_out  (scan_mode_tap[1])
  );

  aphid_lane u_lane1 (
    .clk            (clk_tap1),
    .clk_thru_in    (clk_tap1),
    .clk_thru_out   (clk_tap2),
    .rst_in_n       (rst_lane0_n),
    .rst_out_n      (rst_lane1_n),
    .lane_id        (2'd1),
    .smp_in_data    (smp_data[1]),
    .smp_in_valid   (smp_valid[1]),
    .smp_in_frame   (smp_frame[1]),
    .smp_out_data   (smp_data[2]),
    .smp_out_valid  (smp_valid[2]),
    .smp_out_frame  (smp_frame[2]),
    .cfgw_in_data   (ring_west_data[3]),
    .cfgw_in_valid  (ring_west_valid[3]),
    .cfgw_in_sof    (ring_west_sof[3]),
    .cfgw_out_data  (ring_west_data[4]),
    .cfgw_out_valid (ring_west_valid[4]),
    .cfgw_out_sof   (ring_west_sof[4]),
    .cfge_in_data   (ring_east_data[1]),
    .cfge_in_valid  (ring_east_valid[1]),
    .cfge_in_sof    (ring_east_sof[1]),
    .cfge_out_data  (ring_east_data[2]),
    .cfge_out_valid (ring_east_valid[2]),
    .cfge_out_sof   (ring_east_sof[2]),
    .rese_in_data   (rese_data[0]),
    .rese_in_valid  (rese_valid[0]),
    .rese_out_data  (rese_data[1]),
    .rese_out_valid (rese_valid[1]),
    .resw_in_data   (80'd0),
    .resw_in_valid  (1'b0),
    .resw_out_data  (),
    .resw_out_valid (),
    .scan_in        (scan_chain[1]),
    .scan_en_in     (scan_en_tap[1]),
    .scan_mode_in   (scan_mode_tap[1]),
    .scan_out       (scan_chain[2]),
    .scan_en_out    (scan_en_tap[2]),
    .scan_mode_out  (scan_mode_tap[2])
  );

  // centre column
  centre_node u_centre_node (
    .clk             (clk_tap2),
    .rst_in_n        (rst_lane1_n),
    .rst_out_n       (rst_centre_n),
    .scan_en         (scan_en_tap[2]),
    .cfgw_in_data    (ring_west_data[2]),
    .cfgw_in_valid   (ring_west_valid[2]),
    .cfgw_in_sof     (ring_west_sof[2]),
    .cfgw_out_data   (ring_west_data[3]),
    .cfgw_out_valid  (ring_west_valid[3]),
    .cfgw_out_sof    (ring_west_sof[3]),
    .cfge_in_data    (ring_east_data[2]),
    .cfge_in_valid   (ring_east_valid[2]),
    .cfge_in_sof     (ring_east_sof[2]),
    .cfge_out_data   (ring_east_data[3]),
    .cfge_out_valid  (ring_east_valid[3]),
    .cfge_out_sof    (ring_east_sof[3]),
    .cfg_run         (cfg_run),
    .cfg_env_shift   (cfg_env_shift),
    .cfg_threshold   (cfg_threshold),
    .cfg_leak        (cfg_leak),
    .kern_request    (kern_request),
    .kern_write      (kern_write),
    .kern_address    (kern_address),
    .kern_write_data (kern_write_data),
    .kern_done       (kern_done),
    .kern_refused    (kern_refused),
    .kern_read_data  (kern_read_data),
    .line_len        (line_len),
    .delay           (delay),
    .dropped_lines   (dropped_lines),
    .frame_index     (frame_index)
  );

  canceller u_canceller (
    .clk             (clk_tap2),
    .rst_n           (rst_centre_n),
    .scan_en         (scan_en_tap[2]),
    .rese_data       (rese_data[1]),
    .rese_valid      (rese_valid[1]),
    .resw_data       (resw_data[1]),
    .resw_valid      (resw_valid[1]),
    .cfg_run         (cfg_run),
    .cfg_env_shift   (cfg_env_shift),
    .cfg_threshold   (cfg_threshold),
    .cfg_leak        (cfg_leak),
    .kern_request    (kern_request),
    .kern_write      (kern_write),
    .kern_address    (kern_address),
    .kern_write_data (kern_write_data),
    .kern_done       (kern_done),
    .kern_refused    (kern_refused),
    .kern_read_data  (kern_read_data),
    .env_valid       (env_valid),
    .env_data        (env_data)
  );

  motion u_motion (
    .clk           (clk_tap2),
    .rst_n         (rst_centre_n),
    .scan_en       (scan_en_tap[2]),
    .env_valid     (env_valid),
    .env_data      (env_data),
    .ping_data     (ping_data),
    .ping_valid    (ping_valid),
    .ping_ready    (ping_ready),
    .range_data    (range_data),
    .range_valid   (range_valid),
    .range_ready   (range_ready),
    .line_len      (line_len),
    .delay         (delay),
    .dropped_lines (dropped_lines),
    .frame_index   (frame_index)
  );

  // east lanes
  aphid_lane u_lane2 (
    .clk            (clk_tap2),
    .clk_thru_in    (clk_tap2),
    .clk_thru_out   (clk_tap3),
    .rst_in_n       (rst_centre_n),
    .rst_out_n      (rst_lane2_n),
    .lane_id        (2'd2),
    .smp_in_data    (smp_data[2]),
    .smp_in_valid   (smp_valid[2]),
    .smp_in_frame   (smp_frame[2]),
    .smp_out_data   (smp_data[3]),
    .smp_out_valid  (smp_valid[3]),
    .smp_out_frame  (smp_frame[3]),
    .cfgw_in_data   (ring_west_data[1]),
    .cfgw_in_valid  (ring_west_valid[1]),
    .cfgw_in_sof    (ring_west_sof[1]),
    .cfgw_out_data  (ring_west_data[2]),
    .cfgw_out_valid (ring_west_valid[2]),
    .cfgw_out_sof   (ring_west_sof[2]),
    .cfge_in_data   (ring_east_data[3]),
    .cfge_in_valid  (ring_east_valid[3]),
    .cfge_in_sof    (ring_east_sof[3]),
    .cfge_out_data  (ring_east_data[4]),
    .cfge_out_valid (ring_east_valid[4]),
    .cfge_out_sof   (ring_east_sof[4]),
    .rese_in_data   (80'd0),
    .rese_in_valid  (1'b0),
    .rese_out_data  (),
    .rese_out_valid (),
    .resw_in_data   (resw_data[0]),
    .resw_in_valid  (resw_valid[0]),
    .resw_out_data  (resw_data[1]),
    .resw_out_valid (resw_valid[1]),
    .scan_in        (scan_chain[2]),
    .scan_en_in     (scan_en_tap[2]),
    .scan_mode_in   (scan_mode_tap[2]),
    .scan_out       (scan_chain[3]),
    .scan_en_out    (scan_en_tap[3]),
    .scan_mode_out  (scan_mode_tap[3])
  );

  aphid_lane u_lane3 (
    .clk            (clk_tap3),
    .clk_thru_in    (clk_tap3),
    .clk_thru_out   (clk_tap4),
    .rst_in_n       (rst_lane2_n),
    .rst_out_n      (rst_lane3_n),
    .lane_id        (2'd3),
    .smp_in_data    (smp_data[3]),
    .smp_in_valid   (smp_valid[3]),
    .smp_in_frame   (smp_frame[3]),
    .smp_out_data   (),
    .smp_out_valid  (),
    .smp_out_frame  (),
    .cfgw_in_data   (ring_west_data[0]),
    .cfgw_in_valid  (ring_west_valid[0]),
    .cfgw_in_sof    (ring_west_sof[0]),
    .cfgw_out_data  (ring_west_data[1]),
    .cfgw_out_valid (ring_west_valid[1]),
    .cfgw_out_sof   (ring_west_sof[1]),
    .cfge_in_data   (ring_east_data[4]),
    .cfge_in_valid  (ring_east_valid[4]),
    .cfge_in_sof    (ring_east_sof[4]),
    .cfge_out_data  (ring_east_data[5]),
    .cfge_out_valid (ring_east_valid[5]),
    .cfge_out_sof   (ring_east_sof[5]),
    .rese_in_data   (80'd0),
    .rese_in_valid  (1'b0),
    .rese_out_data  (),
    .rese_out_valid (),
    .resw_in_data   (80'd0),
    .resw_in_valid  (1'b0),
    .resw_out_data  (resw_data[0]),
    .resw_out_valid (resw_valid[0]),
    .scan_in        (scan_chain[3]),
    .scan_en_in     (scan_en_tap[3]),
    .scan_mode_in   (scan_mode_tap[3]),
    .scan_out       (scan_chain[4]),
    .scan_en_out    (),
    .scan_mode_out  ()
  );

  // east column
  ring_node u_ring_node (
    .clk            (clk_tap4),
    .rst_in_n       (rst_lane3_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .cfgw_data      (ring_west_data[0]),
    .cfgw_valid     (ring_west_valid[0]),
    .cfgw_sof       (ring_west_sof[0]),
    .cfge_data      (ring_east_data[5]),
    .cfge_valid     (ring_east_valid[5]),
    .cfge_sof       (ring_east_sof[5])
  );

  assign scan_out      = scan_chain[4];
  assign scan_out_ring = 1'b0;

endmodule
