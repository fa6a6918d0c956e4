module lane_cfg #(
  parameter int MACS_PER_SIDE = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  lane_id,
  input  logic [7:0]  cfgw_in_data,
  input  logic        cfgw_in_valid,
  input  logic        cfgw_in_sof,
  output logic [7:0]  cfgw_out_data,
  output logic        cfgw_out_valid,
  output logic        cfgw_out_sof,
  input  logic        running,
  input  logic        clear_done,
  input  logic [31:0] replica_read_data,
  output logic        ring_request,
  output logic        ring_write,
  output logic [8:0]  ring_address,
  output logic [31:0] ring_data,
  output logic        ctrl_run,
  output logic [10:0] taps,
  output logic [31:0] nco_freq,
  output logic [4:0]  shift_ddc,
  output logic [3:0]  shift_corr
);

  localparam logic [10:0] TAP_LIMIT = 11'(500 * MACS_PER_SIDE);

  localparam logic [15:0] ADDRESS_CTRL     = 16'h0000;
  localparam logic [15:0] ADDRESS_TAPS     = 16'h0001;
  localparam logic [15:0] ADDRESS_NCO_FREQ = 16'h0002;
  localparam logic [15:0] ADDRESS_SHIFT    = 16'h0003;
  localparam logic [15:0] ADDRESS_COUNTS   = 16'h0004;
  localparam logic [15:0] ADDRESS_INFO     = 16'h0005;

  // input register
  logic [7:0] byte_data;
  logic       byte_valid;
  logic       byte_sof;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_data  <= '0;
      byte_valid <= 1'b0;
      byte_sof   <= 1'b0;
    end else begin
      byte_data  <= cfgw_in_data;
      byte_valid <= cfgw_in_valid;
      byte_sof   <= cfgw_in_sof;
    end
  end

  // register clocks: the frame decode runs only on ring bytes, the
  // registers and counters only on a frame's status byte
  logic frame_clk;
  logic register_clk;
  logic count_clk;

  // frame position
  logic       in_frame;
  logic [2:0] next_index;
  logic [2:0] byte_index;
  logic       framed;

  assign byte_index = byte_sof ? 3'd0 : next_index;
  assign framed     = byte_valid && (byte_sof || in_frame);

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      in_frame   <= 1'b0;
      next_index <= '0;
    end else if (framed) begin
      in_frame   <= byte_index != 3'd7;
      next_index <= byte_index + 3'd1;
    end
  end

  // command and address
  logic        frame_write;
  logic        frame_mine;
  logic [7:0]  address_high;
  logic [7:0]  address_low;
  logic [15:0] address;
  logic [15:0] request_address;
  logic        at_address;
  logic        at_data;
  logic        at_status;

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      frame_write  <= 1'b0;
      frame_mine   <= 1'b0;
      address_high <= '0;
      address_low  <= '0;
    end else if (framed) begin
      if (byte_index == 3'd0) begin
        frame_write <= byte_data[7];
        frame_mine  <= byte_data[2:0] == {1'b1, lane_id};
      end
      if (byte_index == 3'd1)
        address_high <= byte_data;
      if (byte_index == 3'd2)
        address_low <= byte_data;
    end
  end

  assign address         = {address_high, address_low};
  assign request_address = {address_high, byte_data};
  assign at_address      = framed && frame_mine && byte_index == 3'd2;
  assign at_data         = framed && byte_index >= 3'd3 && byte_index <= 3'd6;
  assign at_status       = framed && frame_mine && byte_index == 3'd7;

  // address decode
  logic replica_hit;
  logic register_hit;
  logic stopped;

  assign replica_hit  = address[15:9] == 7'b0001_000;
  assign register_hit = address <= ADDRESS_INFO;
  assign stopped      = !ctrl_run && !running && clear_done;

  // a replica read starts at the low address byte, and the data is captured three cycles later,
  // before byte 3 can arrive
  logic       read_refused;
  logic [3:1] capture_stage;
  logic       replica_read_start;
  logic       replica_write_commit;

  assign replica_read_start   = at_address && !frame_write && request_address[15:9] == 7'b0001_000;
  assign replica_write_commit = at_status && frame_write && replica_hit && stopped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_refused  <= 1'b0;
      capture_stage <= '0;
    end else begin
      capture_stage <= {capture_stage[2:1], at_address && !frame_write};
      if (at_address)
        read_refused <= replica_read_start && !stopped;
    end
  end

  assign ring_request = (replica_read_start && stopped) || replica_write_commit;
  assign ring_write   = at_status;
  assign ring_address = at_status ? address[8:0] : request_address[8:0];

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (framed || capture_stage[3] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  clock_gate u_register_gate (
    .clk         (clk),
    .enable      ((at_status && frame_write) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (at_status || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // register values
  logic        shift_high;
  logic [15:0] refused_count;
  logic [15:0] clamp_count;
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (replica_hit) begin
      if (!read_refused)
        read_value = replica_read_data;
    end else begin
      case (address)
        ADDRESS_CTRL:     read_value = {31'd0, ctrl_run};
        ADDRESS_TAPS:     read_value = {21'd0, taps};
        ADDRESS_NCO_FREQ: read_value = nco_freq;
        ADDRESS_SHIFT:    read_value = {19'd0, shift_high, shift_corr, 3'd0, shift_ddc};
        ADDRESS_COUNTS:   read_value = {clamp_count, refused_count};
        ADDRESS_INFO:     read_value = {26'd0, 2'(MACS_PER_SIDE), 2'd0, lane_id};
        default:          read_value = '0;
      endcase
    end
  end

  // data bytes shift through the word, read data replaces them
  logic [31:0] word;

  always_ff @(posedge frame_clk) begin
    if (!rst_n)
      word <= '0;
    else if (capture_stage[3])
      word <= read_value;
    else if (at_data)
      word <= {byte_data, word[31:8]};
  end

  assign ring_data = word;

  // status and write commit
  logic       status_acted;
  logic       status_refused;
  logic       writable;
  logic       tap_clamped;
  logic       count_refused;

  assign writable      = address <= ADDRESS_SHIFT;
  assign tap_clamped   = word[10:0] > TAP_LIMIT;
  assign count_refused = at_status && (frame_write ? replica_hit && !stopped : read_refused);

  always_comb begin
    status_acted   = 1'b0;
    status_refused = 1'b0;
    if (frame_write) begin
      if (replica_hit) begin
        status_acted   = stopped;
        status_refused = !stopped;
      end else begin
        status_acted = writable;
      end
    end else begin
      status_acted   = (replica_hit || register_hit) && !read_refused;
      status_refused = read_refused;
    end
  end

  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      ctrl_run   <= 1'b0;
      taps       <= '0;
      nco_freq   <= '0;
      shift_ddc  <= '0;
      shift_corr <= '0;
      shift_high <= 1'b0;
    end else if (at_status && frame_write) begin
      case (address)
        ADDRESS_CTRL:
          ctrl_run <= word[0];
        ADDRESS_TAPS:
          taps <= tap_clamped ? TAP_LIMIT : word[10:0];
        ADDRESS_NCO_FREQ:
          nco_freq <= word;
        ADDRESS_SHIFT: begin
          shift_ddc  <= word[4:0];
          shift_corr <= word[11:8];
          shift_high <= word[12];
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      refused_count <= '0;
      clamp_count   <= '0;
    end else begin
      if (count_refused && refused_count != 16'hffff)
        refused_count <= refused_count + 16'd1;
      if (at_status && frame_write && address == ADDRESS_TAPS && tap_clamped && clamp_count != 16'hffff)
        clamp_count <= clamp_count + 16'd1;
    end
  end

  // output register
  logic [7:0] out_byte;

  always_comb begin
    out_byte = byte_data;
    if (framed && frame_mine && !frame_write && at_data)
      out_byte = word[7:0];
    if (at_status)
      out_byte = byte_data | {6'd0, status_refused, status_acted};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfgw_out_data  <= '0;
      cfgw_out_valid <= 1'b0;
      cfgw_out_sof   <= 1'b0;
    end else begin
      cfgw_out_data  <= out_byte;
      cfgw_out_valid <= byte_valid;
      cfgw_out_sof   <= byte_sof;
    end
  end

endmodule
