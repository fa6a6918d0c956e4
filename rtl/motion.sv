module motion (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        env_valid,
  input  logic [63:0] env_data,
  input  logic [31:0] ping_data,
  input  logic        ping_valid,
  output logic        ping_ready,
  output logic [63:0] range_data,
  output logic        range_valid,
  input  logic        range_ready,
  input  logic [9:0]  line_len,
  input  logic [43:0] delay,
  output logic [15:0] dropped_lines,
  output logic [15:0] frame_index
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] FILL = 2'd1;
  localparam logic [1:0] SEND = 2'd2;

  localparam logic [1:0] STEP_HEAD = 2'd0;
  localparam logic [1:0] STEP_BIN  = 2'd1;
  localparam logic [1:0] STEP_OPEN = 2'd2;
  localparam logic [1:0] STEP_ACT  = 2'd3;

  logic        stage_clk;
  logic        stage_enable;

  // ping capture, on the free clock
  logic        ping_take;
  logic        hold_valid;
  logic [1:0]  hold_lane;
  logic [10:0] hold_offset;
  logic [3:0]  lane_room;

  // frames and lane visits
  logic [15:0] frame_count;
  logic [15:0] frame_process;
  logic [63:0] env_hold;
  logic [3:0]  head_mask;
  logic        visit_active;
  logic [1:0]  visit_lane;
  logic [1:0]  visit_step;
  logic        visit_event;
  logic [15:0] head_base;
  logic [15:0] elapsed;
  logic [10:0] lane_delay;
  logic [17:0] bin;

  // queues
  logic [15:0] queue_base [4][4];
  logic [1:0]  queue_head [4];
  logic [2:0]  queue_count [4];
  logic [1:0]  push_slot;

  // lines, table of dropped lines and buffers
  logic [3:0]  line_number [4];
  logic [3:0]  lane_open;
  logic [3:0]  lane_write;
  logic [9:0]  lane_length [4];
  logic [7:0]  table_dropped;
  logic [9:0]  table_length [8];
  logic [3:0]  table_passed [8];
  logic [1:0]  buffer_state [2];
  logic [3:0]  buffer_line [2];
  logic [9:0]  buffer_length [2];
  logic [3:0]  buffer_passed [2];
  logic [15:0] dropped_count;
  logic [9:0]  length_now;

  logic [3:0]  visit_line;
  logic        visit_buffer;
  logic [2:0]  visit_entry;
  logic [3:0]  visit_bit;
  logic        do_open;
  logic        open_join;
  logic        open_dropped;
  logic        open_fill;
  logic [9:0]  open_length;
  logic        act_in_range;
  logic        act_last;
  logic        dropped_pulse;
  logic        do_act;
  logic        act_write;
  logic        act_pass;
  logic [3:0]  pass_buffer_mask;
  logic [3:0]  pass_table_mask;

  // sender
  logic        send_busy;
  logic        send_buffer;
  logic        send_older;
  logic        send_clear_phase;
  logic [8:0]  send_address;
  logic        send_pause;
  logic        send_start;
  logic        send_read;
  logic        send_clear;
  logic        send_finish;
  logic [2:0]  read_pipe;
  logic [2:0]  read_pipe_buffer;
  logic [1:0]  occupancy;
  logic        credit;

  // range buffers
  logic        clearing;
  logic [8:0]  clear_address;
  logic [1:0]  ram_enable;
  logic [1:0]  ram_write;
  logic [1:0]  ram_read;
  logic [8:0]  ram_address [2];
  logic [15:0] ram_data [2];
  logic [3:0]  ram_mask [2];
  logic [63:0] ram_read_data [2];

  // output stage
  logic [63:0] skid_data [2];
  logic        skid_head;
  logic [1:0]  skid_count;
  logic        incoming;
  logic [63:0] incoming_data;
  logic        out_free;

  // clock gate of the idle stage
  assign stage_enable = !rst_n | clearing | env_valid | visit_active | hold_valid | send_busy
                      | (buffer_state[0] == SEND) | (buffer_state[1] == SEND) | (|read_pipe)
                      | range_valid | (skid_count != '0) | (|ram_enable) | dropped_pulse;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // ping events
  // Ready ignores a pop in the same cycle, so it can rise one cycle late but never early.
  assign ping_take = ping_valid & ping_ready;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_room[lane] = (queue_count[lane]
                        + 3'(hold_valid && hold_lane == 2'(lane))
                        + 3'(ping_take && ping_data[1:0] == 2'(lane))) <= 3'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ping_ready <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      ping_ready <= !clearing & (&lane_room);
      hold_valid <= ping_take;
    end
  end

  always_ff @(posedge clk) begin
    if (ping_take) begin
      hold_lane   <= ping_data[1:0];
      hold_offset <= ping_data[12:2];
    end
  end

  // frame index and lane visits
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      frame_count  <= '0;
      head_mask    <= '0;
      visit_active <= 1'b0;
      visit_lane   <= '0;
      visit_step   <= STEP_HEAD;
    end else if (env_valid) begin
      frame_count  <= frame_count + 1'b1;
      visit_active <= 1'b1;
      visit_lane   <= '0;
      visit_step   <= STEP_HEAD;
      for (int lane = 0; lane < 4; lane++) begin
        head_mask[lane] <= (queue_count[lane] != '0) || (hold_valid && hold_lane == 2'(lane));
      end
    end else if (visit_active) begin
      visit_step <= visit_step + 1'b1;
      if (visit_step == STEP_ACT) begin
        visit_lane   <= visit_lane + 1'b1;
        visit_active <= visit_lane != 2'd3;
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    if (env_valid) begin
      frame_process <= frame_count;
      env_hold      <= env_data;
    end
  end

  // bin of the head event
  assign visit_event = visit_active & head_mask[visit_lane];
  assign head_base   = queue_base[visit_lane][queue_head[visit_lane]];
  assign lane_delay  = delay[11*visit_lane +: 11];

  always_ff @(posedge stage_clk) begin
    if (visit_active && visit_step == STEP_HEAD) begin
      elapsed <= frame_process - head_base;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (visit_active && visit_step == STEP_BIN) begin
      bin <= {{2{elapsed[15]}}, elapsed} - {7'd0, lane_delay};
    end
  end

  // queues
  assign push_slot = queue_head[hold_lane] + 2'(queue_count[hold_lane]);

  always_ff @(posedge stage_clk) begin
    if (hold_valid) begin
      queue_base[hold_lane][push_slot] <= frame_count - {{5{hold_offset[10]}}, hold_offset};
    end
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        queue_head[lane]  <= '0;
        queue_count[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (act_pass && visit_lane == 2'(lane)) begin
          queue_head[lane] <= queue_head[lane] + 1'b1;
        end
        queue_count[lane] <= queue_count[lane]
                           + 3'(hold_valid && hold_lane == 2'(lane))
                           - 3'(act_pass && visit_lane == 2'(lane));
      end
    end
  end

  // line decisions
  assign length_now   = (line_len == '0 || line_len > 10'd512) ? 10'd512 : line_len;
  assign visit_line   = line_number[visit_lane];
  assign visit_buffer = visit_line[0];
  assign visit_entry  = visit_line[2:0];
  assign visit_bit    = 4'b0001 << visit_lane;

  assign do_open      = visit_event & (visit_step == STEP_OPEN) & !lane_open[visit_lane] & !bin[17];
  assign open_join    = buffer_state[visit_buffer] == FILL && buffer_line[visit_buffer] == visit_line;
  assign open_dropped = !open_join & table_dropped[visit_entry];
  assign open_fill    = !open_join & !open_dropped & (buffer_state[visit_buffer] == IDLE);

  always_comb begin
    open_length = lane_length[visit_lane];
    if (do_open && open_join) begin
      open_length = buffer_length[visit_buffer];
    end else if (do_open && open_dropped) begin
      open_length = table_length[visit_entry];
    end else if (do_open) begin
      open_length = length_now;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (visit_active && visit_step == STEP_OPEN) begin
      act_in_range <= !bin[17] && bin[16:0] < 17'(open_length);
      act_last     <= !bin[17] && (bin[16:0] + 1'b1) >= 17'(open_length);
    end
  end

  assign do_act    = visit_event & (visit_step == STEP_ACT) & lane_open[visit_lane];
  assign act_write = do_act & lane_write[visit_lane] & act_in_range;
  assign act_pass  = do_act & act_last;

  assign pass_buffer_mask = buffer_passed[visit_buffer] | visit_bit;
  assign pass_table_mask  = table_passed[visit_entry] | visit_bit;

  // sender
  assign occupancy = 2'(range_valid) + skid_count;
  assign credit    = (3'(occupancy) + 3'(read_pipe[0]) + 3'(read_pipe[1]) + 3'(read_pipe[2])) < 3'd3;

  // The sender pauses while a frame is processed, so every lane of a frame sees the buffers in
  // the same state and a line completed in the frame cannot be reused before the frame ends.
  assign send_pause  = env_valid | visit_active;
  assign send_start  = !send_busy & !send_pause & (buffer_state[send_older] == SEND);
  assign send_read   = send_busy & !send_pause & !send_clear_phase & credit;
  assign send_clear  = send_busy & !send_pause & send_clear_phase;
  assign send_finish = send_clear & (10'(send_address) == buffer_length[send_buffer] - 1'b1);

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      send_busy        <= 1'b0;
      send_buffer      <= 1'b0;
      send_clear_phase <= 1'b0;
      send_address     <= '0;
    end else if (send_start) begin
      send_busy        <= 1'b1;
      send_buffer      <= send_older;
      send_clear_phase <= 1'b0;
      send_address     <= '0;
    end else if (send_read) begin
      send_clear_phase <= 1'b1;
    end else if (send_clear) begin
      send_clear_phase <= 1'b0;
      send_address     <= send_address + 1'b1;
      send_busy        <= !send_finish;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        line_number[lane] <= '0;
        lane_length[lane] <= '0;
      end
      lane_open     <= '0;
      lane_write    <= '0;
      table_dropped <= '0;
      for (int entry = 0; entry < 8; entry++) begin
        table_length[entry] <= '0;
        table_passed[entry] <= '0;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        buffer_state[buffer]  <= IDLE;
        buffer_line[buffer]   <= '0;
        buffer_length[buffer] <= '0;
        buffer_passed[buffer] <= '0;
      end
      send_older    <= 1'b0;
      dropped_pulse <= 1'b0;
    end else begin
      dropped_pulse <= 1'b0;

      // opening a line
      if (do_open) begin
        lane_open[visit_lane]   <= 1'b1;
        lane_length[visit_lane] <= open_length;
        if (open_join) begin
          lane_write[visit_lane] <= 1'b1;
        end else if (open_dropped) begin
          lane_write[visit_lane] <= 1'b0;
        end else if (open_fill) begin
          lane_write[visit_lane]      <= 1'b1;
          buffer_state[visit_buffer]  <= FILL;
          buffer_line[visit_buffer]   <= visit_line;
          buffer_length[visit_buffer] <= length_now;
          buffer_passed[visit_buffer] <= '0;
        end else begin
          lane_write[visit_lane]     <= 1'b0;
          table_dropped[visit_entry] <= 1'b1;
          table_length[visit_entry]  <= length_now;
          table_passed[visit_entry]  <= '0;
        end
      end

      // passing the last bin
      if (act_pass) begin
        line_number[visit_lane] <= visit_line + 1'b1;
        lane_open[visit_lane]   <= 1'b0;
        lane_write[visit_lane]  <= 1'b0;
        if (lane_write[visit_lane]) begin
          buffer_passed[visit_buffer] <= pass_buffer_mask;
          if (pass_buffer_mask == 4'hF) begin
            buffer_state[visit_buffer] <= SEND;
            if (buffer_state[!visit_buffer] != SEND) begin
              send_older <= visit_buffer;
            end
          end
        end else if (pass_table_mask == 4'hF) begin
          table_dropped[visit_entry] <= 1'b0;
          table_passed[visit_entry]  <= '0;
          dropped_pulse              <= 1'b1;
        end else begin
          table_passed[visit_entry] <= pass_table_mask;
        end
      end

      // line sent
      if (send_finish) begin
        buffer_state[send_buffer] <= IDLE;
        send_older                <= !send_buffer;
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else if (dropped_pulse && dropped_count != 16'hFFFF) begin
      dropped_count <= dropped_count + 1'b1;
    end
  end

  // clearing after reset
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 1'b1;
      clearing      <= clear_address != 9'd511;
    end
  end

  // range buffer ports
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      ram_enable <= '0;
      ram_write  <= '0;
      ram_read   <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        ram_enable[buffer] <= 1'b0;
        ram_write[buffer]  <= 1'b0;
        ram_read[buffer]   <= 1'b0;
        if (clearing) begin
          ram_enable[buffer]  <= 1'b1;
          ram_write[buffer]   <= 1'b1;
          ram_address[buffer] <= clear_address;
          ram_data[buffer]    <= '0;
          ram_mask[buffer]    <= 4'hF;
        end else if ((send_read || send_clear) && send_buffer == 1'(buffer)) begin
          ram_enable[buffer]  <= 1'b1;
          ram_write[buffer]   <= send_clear;
          ram_read[buffer]    <= send_read;
          ram_address[buffer] <= send_address;
          ram_data[buffer]    <= '0;
          ram_mask[buffer]    <= 4'hF;
        end else if (act_write && visit_buffer == 1'(buffer)) begin
          ram_enable[buffer]  <= 1'b1;
          ram_write[buffer]   <= 1'b1;
          ram_address[buffer] <= bin[8:0];
          ram_data[buffer]    <= env_hold[16*visit_lane +: 16];
          ram_mask[buffer]    <= visit_bit;
        end
      end
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    sram_sp_512x64 u_ram (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .enable     (ram_enable[buffer]),
      .write      (ram_write[buffer]),
      .read       (ram_read[buffer]),
      .address    (ram_address[buffer]),
      .write_data ({4{ram_data[buffer]}}),
      .write_mask ({{16{ram_mask[buffer][3]}}, {16{ram_mask[buffer][2]}},
                    {16{ram_mask[buffer][1]}}, {16{ram_mask[buffer][0]}}}),
      .read_data  (ram_read_data[buffer])
    );
  end

  // output stage
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0], send_read};
    end
  end

  always_ff @(posedge stage_clk) begin
    read_pipe_buffer <= {read_pipe_buffer[1:0], send_buffer};
  end

  assign incoming      = read_pipe[2];
  assign incoming_data = ram_read_data[read_pipe_buffer[2]];
  assign out_free      = !range_valid | range_ready;

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
      skid_head   <= 1'b0;
      skid_count  <= '0;
    end else if (out_free && skid_count != '0) begin
      range_valid <= 1'b1;
      skid_head   <= !skid_head;
      skid_count  <= skid_count - 1'b1 + 2'(incoming);
    end else if (out_free) begin
      range_valid <= incoming;
    end else begin
      skid_count <= skid_count + 2'(incoming);
    end
  end

  always_ff @(posedge stage_clk) begin
    if (out_free && skid_count != '0) begin
      range_data <= skid_data[skid_head];
    end else if (out_free && incoming) begin
      range_data <= incoming_data;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (incoming && !(out_free && skid_count == '0)) begin
      skid_data[skid_head + 1'(skid_count)] <= incoming_data;
    end
  end

  assign dropped_lines = dropped_count;
  assign frame_index   = frame_count;

endmodule
