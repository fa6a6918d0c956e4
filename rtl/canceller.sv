module canceller (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [79:0]  rese_data,
  input  logic         rese_valid,
  input  logic [79:0]  resw_data,
  input  logic         resw_valid,
  input  logic         cfg_run,
  input  logic [3:0]   cfg_env_shift,
  input  logic [83:0]  cfg_threshold,
  input  logic [255:0] cfg_leak,
  input  logic         kern_request,
  input  logic         kern_write,
  input  logic [8:0]   kern_address,
  input  logic [31:0]  kern_write_data,
  output logic         kern_done,
  output logic         kern_refused,
  output logic [31:0]  kern_read_data,
  output logic         env_valid,
  output logic [63:0]  env_data
);

  // frame schedule, in steps from the first busy cycle
  localparam logic [8:0] READ_LAST = 9'd7;
  localparam logic [8:0] THRESHOLD_INIT = 9'd1;
  localparam logic [8:0] THRESHOLD_FIRST = 9'd2;
  localparam logic [8:0] THRESHOLD_LAST = 9'd25;
  localparam logic [8:0] CORRECTION_FIRST = 9'd8;
  localparam logic [8:0] CORRECTION_LAST = 9'd18;
  localparam logic [8:0] LOOP_FIRST = 9'd21;
  localparam logic [8:0] PASS_FIRST = 9'd25;
  localparam logic [8:0] PASS_LAST = 9'd420;
  localparam logic [8:0] FRAME_LAST = 9'd427;

  logic         engine_clk;
  logic         busy;
  logic [8:0]   step;
  logic         step_early;
  logic [4:0]   slot;
  logic         frame_start;

  logic         clearing;
  logic         east_second;
  logic         west_second;
  logic         east_ready;
  logic         west_ready;
  logic [79:0]  input_word [4];
  logic [3:0]   input_capture;
  logic [3:0]   input_clk;

  logic         kernel_enable;
  logic         kernel_write_enable;
  logic         kernel_read_enable;
  logic [8:0]   kernel_address;
  logic [31:0]  kernel_write_value;
  logic [31:0]  kernel_read_value;
  logic         kernel_enable_next;
  logic         kernel_write_enable_next;
  logic         kernel_read_enable_next;
  logic [8:0]   kernel_address_next;
  logic [31:0]  kernel_write_value_next;
  logic         engine_kernel_read;
  logic [8:0]   engine_kernel_address;
  logic         ring_accept;
  logic [2:0]   ring_valid;
  logic [2:0]   ring_refused;
  logic [2:0]   ring_read;

  logic         residual_read_enable;
  logic [7:0]   residual_read_address;
  logic [31:0]  residual_read_i;
  logic [31:0]  residual_read_q;
  logic [39:0]  residual_read;
  logic         residual_write_enable;
  logic [7:0]   residual_write_address;
  logic [19:0]  residual_write_i;
  logic [19:0]  residual_write_q;

  logic         copy_clk;
  logic         run_copy;
  logic [3:0]   env_shift_copy;
  logic [191:0] leak_packed;
  logic [191:0] leak_copy;
  logic [255:0] leak_view;

  logic [1:0]   input_select;
  logic [79:0]  input_selected;
  logic [39:0]  new_port;
  logic [39:0]  new_starboard;
  logic [20:0]  envelope_port;
  logic [20:0]  envelope_starboard;
  logic [20:0]  envelope_read;
  logic [20:0]  window [8];
  logic [1:0]   window_lane;
  logic         window_update;
  logic         window_restart;
  logic [2:0]   peak_stream;
  logic [20:0]  peak_next;
  logic [20:0]  peak [2:7];
  logic [167:0] window_packed;
  logic [167:0] peak_packed;
  logic [175:0] threshold;
  logic [87:0]  threshold_port;
  logic [87:0]  threshold_starboard;

  logic [1:0]   evaluate_lane;
  logic         evaluate_forced;
  logic [2:0]   evaluate_outcome;
  logic [1:0]   read_lane;
  logic [1:0]   commit_lane;
  logic         commit;
  logic [2:0]   operand_select;
  logic [39:0]  operand_port;
  logic [39:0]  operand_starboard;
  logic [43:0]  product_port;
  logic [43:0]  product_starboard;

  logic         pass_active;
  logic         source_detected;
  logic [3:0]   amplitude_set_port;
  logic [3:0]   amplitude_set_starboard;
  logic [1:0]   pass_index;
  logic [5:0]   pass_lag;
  logic [1:0]   pass_target;
  logic [1:0]   pass_source;
  logic [3:0]   pass_pair;
  logic         token_valid [1:7];
  logic [1:0]   token_index [1:7];
  logic [1:0]   token_target [1:7];
  logic [5:0]   token_lag [1:7];
  logic [4:0]   read_slot;
  logic [4:0]   write_slot_port;
  logic [4:0]   write_slot_starboard;
  logic         word_port;
  logic         word_starboard;
  logic [1:0]   token_source;
  logic [39:0]  held_port;
  logic [39:0]  current_port;
  logic [39:0]  current_starboard;
  logic [47:0]  running_port;
  logic [47:0]  running_starboard;
  logic [47:0]  minuend_port;
  logic [47:0]  minuend_starboard;
  logic [23:0]  update_port_i;
  logic [23:0]  update_port_q;
  logic [23:0]  update_starboard_i;
  logic [23:0]  update_starboard_q;
  logic [39:0]  updated_port;
  logic [39:0]  updated_starboard;
  logic [20:0]  shifted_port;
  logic [20:0]  shifted_starboard;

  // clock gate of the frame engine
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // arrival of the four results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_second <= 1'b0;
      west_second <= 1'b0;
      east_ready <= 1'b0;
      west_ready <= 1'b0;
    end else begin
      if (frame_start) begin
        east_ready <= 1'b0;
        west_ready <= 1'b0;
      end
      if (rese_valid && !clearing) begin
        east_second <= ~east_second;
        if (east_second) begin
          east_ready <= 1'b1;
        end
      end
      if (resw_valid && !clearing) begin
        west_second <= ~west_second;
        if (west_second) begin
          west_ready <= 1'b1;
        end
      end
    end
  end

  assign input_capture[0] = rese_valid & ~clearing & east_second;
  assign input_capture[1] = rese_valid & ~clearing & ~east_second;
  assign input_capture[2] = resw_valid & ~clearing & ~west_second;
  assign input_capture[3] = resw_valid & ~clearing & west_second;

  for (genvar lane = 0; lane < 4; lane++) begin : g_input
    logic [79:0] stored;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (input_capture[lane] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (input_clk[lane])
    );

    always_ff @(posedge input_clk[lane]) begin
      stored <= (lane < 2) ? rese_data : resw_data;
    end

    assign input_word[lane] = stored;
  end

  // frame sequencing
  assign frame_start = east_ready & west_ready & ~busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      slot <= '0;
      env_valid <= 1'b0;
    end else begin
      env_valid <= 1'b0;
      if (frame_start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 9'd1;
        if (step == FRAME_LAST) begin
          busy <= 1'b0;
          slot <= slot + 5'd1;
          env_valid <= 1'b1;
        end
      end
    end
  end

  // step_early is step <= 3, decoded a cycle ahead for the input select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_early <= 1'b1;
    end else if (frame_start) begin
      step_early <= 1'b1;
    end else if (busy) begin
      step_early <= step <= 9'd2;
    end
  end

  // working copies
  for (genvar source = 0; source < 4; source++) begin : g_leak_source
    for (genvar target = 0; target < 4; target++) begin : g_leak_target
      if (source == target) begin : g_diagonal
        assign leak_view[16*(4*source+target) +: 16] = 16'd0;
      end else begin : g_pair
        localparam int PAIR = 3*source + ((target < source) ? target : target - 1);
        assign leak_packed[16*PAIR +: 16] = cfg_leak[16*(4*source+target) +: 16];
        assign leak_view[16*(4*source+target) +: 16] = leak_copy[16*PAIR +: 16];
      end
    end
  end

  // TH needs no copy, because it goes straight into the threshold registers at step 1
  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      ((busy & (step == 9'd0)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      run_copy <= 1'b0;
      env_shift_copy <= '0;
      leak_copy <= '0;
    end else begin
      run_copy <= cfg_run;
      env_shift_copy <= cfg_env_shift;
      leak_copy <= leak_packed;
    end
  end

  // clearing after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
    end else if (kernel_address == 9'd511) begin
      clearing <= 1'b0;
    end
  end

  // kernel memory port
  assign ring_accept = kern_request & ~clearing & ~cfg_run & ~run_copy;
  // A pass product with a source amplitude of zero on both sides is zero
  // whatever the kernel, so that kernel word is not read.
  assign source_detected = amplitude_set_port[pass_source] | amplitude_set_starboard[pass_source];
  assign engine_kernel_read = busy & run_copy & (((step >= 9'd3) & (step <= 9'd13)) | (pass_active & source_detected));

  // lag-0 kernels of the candidates, then the pass
  always_comb begin
    if (pass_active) begin
      engine_kernel_address = {pass_pair, 5'd0} + {5'd0, pass_pair} + {3'd0, pass_lag};
    end else begin
      case (step[3:0])
        4'd3:    engine_kernel_address = 9'd16;
        4'd4:    engine_kernel_address = 9'd49;
        4'd5:    engine_kernel_address = 9'd82;
        4'd6:    engine_kernel_address = 9'd148;
        4'd7:    engine_kernel_address = 9'd181;
        4'd8:    engine_kernel_address = 9'd148;
        4'd9:    engine_kernel_address = 9'd181;
        default: engine_kernel_address = 9'd280;
      endcase
    end
  end

  always_comb begin
    kernel_enable_next = 1'b0;
    kernel_write_enable_next = 1'b0;
    kernel_read_enable_next = 1'b0;
    kernel_address_next = kernel_address;
    kernel_write_value_next = kernel_write_value;
    if (clearing && kernel_address != 9'd511) begin
      kernel_enable_next = 1'b1;
      kernel_write_enable_next = 1'b1;
      kernel_address_next = kernel_address + 9'd1;
      kernel_write_value_next = '0;
    end else if (engine_kernel_read) begin
      kernel_enable_next = 1'b1;
      kernel_read_enable_next = 1'b1;
      kernel_address_next = engine_kernel_address;
    end else if (ring_accept) begin
      kernel_enable_next = 1'b1;
      kernel_write_enable_next = kern_write;
      kernel_read_enable_next = ~kern_write;
      kernel_address_next = kern_address;
      kernel_write_value_next = kern_write_data;
    end
  end

  // the clearing writes start from the reset values, so word 0 is written at the first edge after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kernel_enable <= 1'b1;
      kernel_write_enable <= 1'b1;
      kernel_read_enable <= 1'b0;
      kernel_address <= '0;
      kernel_write_value <= '0;
    end else begin
      kernel_enable <= kernel_enable_next;
      kernel_write_enable <= kernel_write_enable_next;
      kernel_read_enable <= kernel_read_enable_next;
      kernel_address <= kernel_address_next;
      kernel_write_value <= kernel_write_value_next;
    end
  end

  sram_sp_512x32 u_kernel_memory (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (kernel_enable),
    .write      (kernel_write_enable),
    .read       (kernel_read_enable),
    .address    (kernel_address),
    .write_data (kernel_write_value),
    .write_mask ({32{1'b1}}),
    .read_data  (kernel_read_value)
  );

  // ring access answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_valid <= '0;
      ring_refused <= '0;
      ring_read <= '0;
      kern_done <= 1'b0;
      kern_refused <= 1'b0;
    end else begin
      ring_valid <= {ring_valid[1:0], kern_request};
      ring_refused <= {ring_refused[1:0], ~ring_accept};
      ring_read <= {ring_read[1:0], ~kern_write};
      kern_done <= ring_valid[2];
      kern_refused <= ring_valid[2] & ring_refused[2];
    end
  end

  // The answer register is cleared in the cycle after an answer, so it
  // needs a clock only then and with the answer.
  logic answer_clk;

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (ring_valid[2] | kern_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (ring_valid[2] && !ring_refused[2] && ring_read[2]) begin
      kern_read_data <= kernel_read_value;
    end else begin
      kern_read_data <= '0;
    end
  end

  // residual memories, I and Q
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residual_read_enable <= 1'b0;
      residual_read_address <= '0;
    end else if (busy && step <= READ_LAST) begin
      residual_read_enable <= 1'b1;
      residual_read_address <= {step[2:0], slot ^ 5'd16};
    end else if (token_valid[1] && token_index[1] != 2'd2) begin
      residual_read_enable <= 1'b1;
      residual_read_address <= {token_target[1], token_index[1][0], read_slot};
    end else begin
      residual_read_enable <= 1'b0;
    end
  end

  assign read_slot = slot + token_lag[1][4:0];
  assign write_slot_port = slot + token_lag[6][4:0];
  assign write_slot_starboard = slot + token_lag[7][4:0];
  assign word_port = token_valid[6] & (token_index[6] == 2'd2);
  assign word_starboard = token_valid[7] & (token_index[7] == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residual_write_enable <= 1'b1;
      residual_write_address <= '0;
      residual_write_i <= '0;
      residual_write_q <= '0;
    end else if (clearing && kernel_address != 9'd511) begin
      residual_write_enable <= 1'b1;
      residual_write_address <= kernel_address_next[7:0];
      residual_write_i <= '0;
      residual_write_q <= '0;
    end else if (word_port) begin
      residual_write_enable <= 1'b1;
      residual_write_address <= {token_target[6], 1'b0, write_slot_port};
      residual_write_i <= new_port[19:0];
      residual_write_q <= new_port[39:20];
    end else if (word_starboard) begin
      residual_write_enable <= 1'b1;
      residual_write_address <= {token_target[7], 1'b1, write_slot_starboard};
      residual_write_i <= new_starboard[19:0];
      residual_write_q <= new_starboard[39:20];
    end else begin
      residual_write_enable <= 1'b0;
    end
  end

  sram_dp_256x32 u_residual_i (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (residual_read_enable),
    .read_address  (residual_read_address),
    .read_data     (residual_read_i),
    .write_enable  (residual_write_enable),
    .write_address (residual_write_address),
    .write_data    ({12'd0, residual_write_i}),
    .write_mask    ({32{1'b1}})
  );

  sram_dp_256x32 u_residual_q (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (residual_read_enable),
    .read_address  (residual_read_address),
    .read_data     (residual_read_q),
    .write_enable  (residual_write_enable),
    .write_address (residual_write_address),
    .write_data    ({12'd0, residual_write_q}),
    .write_mask    ({32{1'b1}})
  );

  assign residual_read = {residual_read_q[19:0], residual_read_i[19:0]};

  // window maxima and peaks
  assign input_select = step_early ? step[1:0] : token_target[5];
  assign input_selected = input_word[input_select];

  canc_envelope u_envelope_port (
    .value    (new_port),
    .envelope (envelope_port)
  );

  canc_envelope u_envelope_starboard (
    .value    (new_starboard),
    .envelope (envelope_starboard)
  );

  canc_envelope u_envelope_read (
    .value    (residual_read),
    .envelope (envelope_read)
  );

  // the window takes the new sample at the frame start and is collected again as the pass writes lags +2 to +16
  assign window_lane = (step <= 9'd4) ? step[1:0] - 2'd1 : token_target[6];
  assign window_update = (step >= 9'd1 && step <= 9'd4) || (word_port && token_lag[6] >= 6'd18);
  assign window_restart = word_port && token_lag[6] == 6'd18;

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      for (int stream = 0; stream < 8; stream++) begin
        window[stream] <= '0;
      end
    end else if (window_update) begin
      if (window_restart || envelope_port > window[{window_lane, 1'b0}]) begin
        window[{window_lane, 1'b0}] <= envelope_port;
      end
      if (window_restart || envelope_starboard > window[{window_lane, 1'b1}]) begin
        window[{window_lane, 1'b1}] <= envelope_starboard;
      end
    end
  end

  assign peak_stream = 3'(step - 9'd3);
  assign peak_next = (envelope_read > window[peak_stream]) ? envelope_read : window[peak_stream];

  for (genvar stream = 2; stream < 8; stream++) begin : g_peak_register
    logic [20:0] stored;
    logic        peak_clk;

    clock_gate u_clock_gate (
      .clk         (engine_clk),
      .enable      ((step == 9'(stream + 3)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (peak_clk)
    );

    always_ff @(posedge peak_clk) begin
      stored <= peak_next;
    end

    assign peak[stream] = stored;
  end

  for (genvar stream = 0; stream < 8; stream++) begin : g_window
    assign window_packed[21*stream +: 21] = window[stream];
  end

  assign peak_packed[41:0] = '0;

  for (genvar stream = 2; stream < 8; stream++) begin : g_peak
    assign peak_packed[21*stream +: 21] = peak[stream];
  end

  // thresholds
  canc_threshold u_threshold (
    .clk           (engine_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (step == THRESHOLD_INIT),
    .product_valid (step >= THRESHOLD_FIRST && step <= THRESHOLD_LAST),
    .product_index (5'(step - THRESHOLD_FIRST)),
    .base          (cfg_threshold),
    .leak          (leak_view),
    .window        (window_packed),
    .peak          (peak_packed),
    .threshold     (threshold)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_threshold
    assign threshold_port[22*lane +: 22] = threshold[44*lane +: 22];
    assign threshold_starboard[22*lane +: 22] = threshold[44*lane+22 +: 22];
  end

  // decisions: candidates of lanes 1 and 2 first, then the loop at two steps a lane
  assign read_lane = 2'((step - 9'd3) >> 1);
  assign commit_lane = 2'((step - LOOP_FIRST - 9'd1) >> 1);
  assign commit = (step >= LOOP_FIRST + 9'd1) && (step <= LOOP_FIRST + 9'd7) && !step[0];

  always_comb begin
    evaluate_forced = 1'b1;
    case (step)
      9'd9, 9'd10: begin
        evaluate_lane = 2'd1;
        evaluate_outcome = 3'b001;
      end
      9'd12: begin
        evaluate_lane = 2'd2;
        evaluate_outcome = 3'b001;
      end
      9'd13: begin
        evaluate_lane = 2'd2;
        evaluate_outcome = 3'b010;
      end
      9'd14: begin
        evaluate_lane = 2'd2;
        evaluate_outcome = 3'b011;
      end
      default: begin
        evaluate_forced = 1'b0;
        evaluate_lane = 2'((step - LOOP_FIRST) >> 1);
        evaluate_outcome = 3'b000;
      end
    endcase
  end

  // multiplier operand: r0, r1, rho1 after a lane 0 detection, r2, the three other rho2, then amplitudes
  assign token_source = (token_index[2] < token_target[2]) ? token_index[2] : token_index[2] + 2'd1;

  always_comb begin
    if (token_valid[2]) begin
      operand_select = {1'b0, token_source};
    end else begin
      case (step)
        9'd8, 9'd9:                 operand_select = 3'd1;
        9'd10, 9'd11:               operand_select = 3'd4;
        9'd12:                      operand_select = 3'd2;
        9'd13, 9'd14, 9'd15:        operand_select = 3'd4;
        default:                    operand_select = 3'd0;
      endcase
    end
  end

  canc_decide u_decide_port (
    .clk              (engine_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .run              (run_copy),
    .residual_load    (step >= 9'd3 && step <= 9'd10 && step[0]),
    .residual_lane    (read_lane),
    .residual_value   (residual_read),
    .correction_load  (step >= CORRECTION_FIRST && step <= CORRECTION_LAST),
    .correction_index (4'(step - CORRECTION_FIRST)),
    .correction_value (product_port),
    .evaluate_lane    (evaluate_lane),
    .evaluate_forced  (evaluate_forced),
    .evaluate_outcome (evaluate_outcome),
    .commit           (commit),
    .commit_lane      (commit_lane),
    .threshold        (threshold_port),
    .operand_select   (operand_select),
    .operand          (operand_port),
    .amplitude_set    (amplitude_set_port)
  );

  canc_decide u_decide_starboard (
    .clk              (engine_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .run              (run_copy),
    .residual_load    (step >= 9'd3 && step <= 9'd10 && !step[0]),
    .residual_lane    (read_lane),
    .residual_value   (residual_read),
    .correction_load  (step >= CORRECTION_FIRST && step <= CORRECTION_LAST),
    .correction_index (4'(step - CORRECTION_FIRST)),
    .correction_value (product_starboard),
    .evaluate_lane    (evaluate_lane),
    .evaluate_forced  (evaluate_forced),
    .evaluate_outcome (evaluate_outcome),
    .commit           (commit),
    .commit_lane      (commit_lane),
    .threshold        (threshold_starboard),
    .operand_select   (operand_select),
    .operand          (operand_starboard),
    .amplitude_set    (amplitude_set_starboard)
  );

  canc_cmul u_cmul_port (
    .clk          (engine_clk),
    .active       (run_copy),
    .kernel       (kernel_read_value),
    .operand_next (operand_port),
    .product      (product_port)
  );

  canc_cmul u_cmul_starboard (
    .clk          (engine_clk),
    .active       (run_copy),
    .kernel       (kernel_read_value),
    .operand_next (operand_starboard),
    .product      (product_starboard)
  );

  // cancellation pass: target, lag, then the three source lanes
  assign pass_active = (step >= PASS_FIRST) && (step <= PASS_LAST);
  assign pass_source = (pass_index < pass_target) ? pass_index : pass_index + 2'd1;
  assign pass_pair = {pass_source, 2'd0} - {2'd0, pass_source} + ((pass_target < pass_source) ? {2'd0, pass_target} : {2'd0, pass_target} - 4'd1);

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      pass_index <= '0;
      pass_lag <= '0;
      pass_target <= '0;
    end else if (pass_active) begin
      if (pass_index != 2'd2) begin
        pass_index <= pass_index + 2'd1;
      end else begin
        pass_index <= '0;
        if (pass_lag != 6'd32) begin
          pass_lag <= pass_lag + 6'd1;
        end else begin
          pass_lag <= '0;
          pass_target <= pass_target + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 7; stage++) begin
        token_valid[stage] <= 1'b0;
        token_index[stage] <= '0;
        token_target[stage] <= '0;
        token_lag[stage] <= '0;
      end
    end else begin
      token_valid[1] <= pass_active;
      token_index[1] <= pass_index;
      token_target[1] <= pass_target;
      token_lag[1] <= pass_lag;
      for (int stage = 2; stage <= 7; stage++) begin
        token_valid[stage] <= token_valid[stage-1];
        token_index[stage] <= token_index[stage-1];
        token_target[stage] <= token_target[stage-1];
        token_lag[stage] <= token_lag[stage-1];
      end
    end
  end

  // a word starts from its residual, or from the input register at lag +16, and takes one product a cycle
  assign current_port = (token_lag[5] == 6'd32) ? input_selected[39:0] : held_port;
  assign current_starboard = (token_lag[5] == 6'd32) ? input_selected[79:40] : residual_read;

  always_comb begin
    if (token_index[5] == 2'd0) begin
      minuend_port = {{4{current_port[39]}}, current_port[39:20], {4{current_port[19]}}, current_port[19:0]};
      minuend_starboard = {{4{current_starboard[39]}}, current_starboard[39:20], {4{current_starboard[19]}}, current_starboard[19:0]};
    end else begin
      minuend_port = running_port;
      minuend_starboard = running_starboard;
    end
  end

  assign update_port_i = minuend_port[23:0] - {{2{product_port[21]}}, product_port[21:0]};
  assign update_port_q = minuend_port[47:24] - {{2{product_port[43]}}, product_port[43:22]};
  assign update_starboard_i = minuend_starboard[23:0] - {{2{product_starboard[21]}}, product_starboard[21:0]};
  assign update_starboard_q = minuend_starboard[47:24] - {{2{product_starboard[43]}}, product_starboard[43:22]};

  canc_saturate u_saturate_port_i (
    .value     (update_port_i),
    .saturated (updated_port[19:0])
  );

  canc_saturate u_saturate_port_q (
    .value     (update_port_q),
    .saturated (updated_port[39:20])
  );

  canc_saturate u_saturate_starboard_i (
    .value     (update_starboard_i),
    .saturated (updated_starboard[19:0])
  );

  canc_saturate u_saturate_starboard_q (
    .value     (update_starboard_q),
    .saturated (updated_starboard[39:20])
  );

  always_ff @(posedge engine_clk) begin
    if (token_valid[4] && token_index[4] == 2'd0) begin
      held_port <= residual_read;
    end
    if (token_valid[5] && token_index[5] != 2'd2) begin
      running_port <= {update_port_q, update_port_i};
      running_starboard <= {update_starboard_q, update_starboard_i};
    end
  end

  always_ff @(posedge engine_clk) begin
    if (step_early) begin
      new_port <= input_selected[39:0];
      new_starboard <= input_selected[79:40];
    end else if (token_valid[5] && token_index[5] == 2'd2) begin
      new_port <= updated_port;
      new_starboard <= updated_starboard;
    end
  end

  // output bytes of index n-32, taken as the pass finishes lag -16
  assign shifted_port = envelope_port >> env_shift_copy;
  assign shifted_starboard = envelope_starboard >> env_shift_copy;

  // one decoded enable per lane, not a part-select write at a variable offset
  always_ff @(posedge engine_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (word_port && token_lag[6] == 6'd0 && token_target[6] == 2'(lane)) begin
        env_data[16*lane +: 8] <= (|shifted_port[20:8]) ? 8'd255 : shifted_port[7:0];
        env_data[16*lane+8 +: 8] <= (|shifted_starboard[20:8]) ? 8'd255 : shifted_starboard[7:0];
      end
    end
  end

endmodule
