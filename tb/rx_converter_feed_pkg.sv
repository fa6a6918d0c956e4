`timescale 1ns/1ps

package rx_converter_feed_pkg;

  localparam int MAX_PAIRS = 65536;

  // the converter presents pairs[pointer] as {stbd, port} while pointer is below fill
  logic [31:0] pairs [MAX_PAIRS];
  int unsigned fill = 0;
  int unsigned pointer = 0;

  // set by the bench to restart the converter's count of eight at its next clock edge
  bit align = 1'b0;

  // time of the latest pair taken from the feed
  realtime pair_time = 0.0;

  // After each rise of en the macro delivers one settling pair before its feed, and takes no
  // word from the feed for it. Port is at +full scale and starboard at -32,767, a word that the
  // bench finds in no case's feed when it loads the case.
  localparam logic [31:0] SETTLING_WORD = {16'h8001, 16'h7FFF};
  int unsigned settling_pairs = 0;
  realtime     settling_time = 0.0;

  // rising edges of the macro's clock, and the time of the latest
  int unsigned clock_rises = 0;
  realtime     clock_rise_time = 0.0;

  // the macro's en pin as the model sees it, and the time of its last rise
  logic    en_pin;
  realtime en_rise_time = 0.0;

  // control pin changes too close to a rising clock edge, counted once the bench sets checking
  bit          checking = 1'b0;
  int unsigned control_faults = 0;

  // levels that the bench drives on {ain_port_p, ain_port_n, ain_stbd_p, ain_stbd_n}; clock
  // edges at which the macro's pins differ are counted once the bench sets checking
  logic [3:0]  analog_expected = '0;
  int unsigned analog_faults = 0;

endpackage
