`timescale 1ns/1ps

module rx_converter (
  input  logic        ain_port_p,
  input  logic        ain_port_n,
  input  logic        ain_stbd_p,
  input  logic        ain_stbd_n,
  input  logic        clk,
  input  logic        en,
  input  logic [1:0]  gain,
  output logic [15:0] dout_port,
  output logic [15:0] dout_stbd,
  output logic        dvalid
);

  import rx_converter_feed_pkg::*;

  int unsigned count = 0;
  bit          settling = 1'b1;

  initial begin
    dout_port = '0;
    dout_stbd = '0;
    dvalid = 1'b0;
  end

  // en and gain need 2.0 ns of setup and 0.5 ns of hold to the rising clock edge
  localparam realtime SETUP_NS = 2.0;
  localparam realtime HOLD_NS = 0.5;

  realtime rise_time = -1.0e6;
  realtime control_time = -1.0e6;

  always @(posedge clk) begin
    rise_time = $realtime;
    clock_rises++;
    clock_rise_time = rise_time;
    if (checking && rise_time - control_time < SETUP_NS) begin
      control_faults++;
      $display("[%0t] converter: en or gain changed %0.3f ns before the clock rose", $time,
               rise_time - control_time);
    end
  end

  always @(en or gain) begin
    control_time = $realtime;
    if (checking && control_time - rise_time < HOLD_NS) begin
      control_faults++;
      $display("[%0t] converter: en or gain changed %0.3f ns after the clock rose", $time,
               control_time - rise_time);
    end
  end

  always_comb en_pin = en;

  always @(posedge en) begin
    en_rise_time = $realtime;
  end

  // The analog inputs carry no samples here. The bench drives them with a
  // count, so a pin that is cut or swapped on its way to the macro is seen.
  always @(posedge clk) begin
    if (checking && {ain_port_p, ain_port_n, ain_stbd_p, ain_stbd_n} !== analog_expected) begin
      analog_faults++;
      if (analog_faults <= 4) begin
        $display("[%0t] converter: analog pins %b, the bench drives %b", $time,
                 {ain_port_p, ain_port_n, ain_stbd_p, ain_stbd_n}, analog_expected);
      end
    end
  end

  always @(posedge clk) begin
    if (align) begin
      count = 0;
      align = 1'b0;
    end
    if (en === 1'b1) begin
      if (count == 0) begin
        if (settling) begin
          dout_port <= SETTLING_WORD[15:0];
          dout_stbd <= SETTLING_WORD[31:16];
          settling = 1'b0;
          settling_pairs++;
          settling_time = $realtime;
        end else if (pointer < fill) begin
          dout_port <= pairs[pointer][15:0];
          dout_stbd <= pairs[pointer][31:16];
          pointer++;
          pair_time = $realtime;
        end else begin
          dout_port <= '0;
          dout_stbd <= '0;
        end
        dvalid <= 1'b1;
      end else begin
        dvalid <= 1'b0;
      end
      count = (count + 1) % 8;
    end else begin
      dvalid <= 1'b0;
      count = 0;
      settling = 1'b1;
    end
  end

endmodule
