`timescale 1ns / 1ps

module tical_capture_tb;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 40.0;
  localparam realtime ENABLE_DELAY = 15.0;
  localparam realtime SETTLED = 30.0;
  localparam realtime CAPTURE_DELAY = 2 * PERIOD;
  localparam realtime READ_DELAY = 5.0;

  // the flop count, written by the generator from the traced chains
  `include "capture_size.svh"

  // pins
  logic test_clock = 1'b0;
  logic reg_early = 1'b0;
  logic reference_clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [111:0] adc_data = '0;
  logic adc_frame = 1'b0;
  logic [23:0] ref_data = '0;
  logic ref_frame = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  // a clk_reg pulse half a period ahead of the capture edge merges with it into one early pulse
  wire clk_reg = test_clock | reg_early;

  tical dut (
    .clk_core   (test_clock),
    .clk_ref    (test_clock),
    .clk_reg    (clk_reg),
    .rst_core_n (1'b1),
    .rst_ref_n  (1'b1),
    .rst_reg_n  (1'b1),
    .scan_mode  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .adc_data   (adc_data),
    .adc_frame  (adc_frame),
    .ref_data   (ref_data),
    .ref_frame  (ref_frame),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (),
    .reg_rdata  (),
    .cor_data   (),
    .trim_skew  (),
    .trim_bw    ()
  );

  // the expected response: the same netlist, its flops written directly, clocked once
  tical reference (
    .clk_core   (reference_clock),
    .clk_ref    (reference_clock),
    .clk_reg    (reference_clock),
    .rst_core_n (1'b1),
    .rst_ref_n  (1'b1),
    .rst_reg_n  (1'b1),
    .scan_mode  (1'b1),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (),
    .adc_data   (adc_data),
    .adc_frame  (adc_frame),
    .ref_data   (ref_data),
    .ref_frame  (ref_frame),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (),
    .reg_rdata  (),
    .cor_data   (),
    .trim_skew  (),
    .trim_bw    ()
  );

  // pattern bits from a hash, so that every simulator draws the same pattern
  function automatic logic pattern(int seed, int stream, int index);
    logic [31:0] x;
    x = index * 32'h9E37_79B1 + (stream + 1) * 32'h85EB_CA77 + seed * 32'hC2B2_AE3D;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return x[9];
  endfunction

  int flop_chain [FLOPS];
  int flop_position [FLOPS];
  logic flop_inverted [FLOPS];
  int chain_length [CHAINS];
  int chain_flop [CHAINS][];
  int longest;

  function automatic void place(int index, int chain, int position, logic inverted);
    flop_chain[index] = chain;
    flop_position[index] = position;
    flop_inverted[index] = inverted;
  endfunction

  logic load_state [FLOPS];
  logic device_state [FLOPS];
  logic loaded [FLOPS];
  logic captured [FLOPS];
  logic expected [FLOPS];
  logic unloaded [FLOPS];

  // one shift cycle up to its rising edge: the falling edge, then scan_in, then half a period
  task automatic shift(input logic [CHAINS-1:0] bits);
    test_clock = 1'b0;
    scan_in = bits;
    #(PERIOD / 2) test_clock = 1'b1;
  endtask

  task automatic wait_for(input realtime moment);
    #(moment - $realtime);
  endtask

  initial begin
    realtime last_edge;
    int seed;
    string clock_order;
    string result;
    int handle;
    logic [CHAINS-1:0] bits;

    if (!$value$plusargs("seed=%d", seed)) $fatal(1, "capture: no +seed");
    if (!$value$plusargs("result=%s", result)) $fatal(1, "capture: no +result");
    if (!$value$plusargs("clock_order=%s", clock_order)) clock_order = "together";
    if (clock_order != "together" && clock_order != "reg_first") $fatal(1, "capture: clock order %s not known", clock_order);

    // chain map
    map_flops();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) chain_length[chain] = 0;
    for (int index = 0; index < FLOPS; index++) chain_length[flop_chain[index]]++;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] == 0) $fatal(1, "capture: chain %0d has no flops", chain);
      chain_flop[chain] = new[chain_length[chain]];
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
    for (int index = 0; index < FLOPS; index++) begin
      if (flop_position[index] >= chain_length[flop_chain[index]]) $fatal(1, "capture: flop %0d lies past its chain's end", index);
      chain_flop[flop_chain[index]][flop_position[index]] = index;
      load_state[index] = pattern(seed, flop_chain[index], flop_position[index]);
    end
    fixed_loads();

    // load: the bit for position p enters at shift cycle longest - 1 - p; shorter chains take fill first
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = longest - 1 - cycle;
        bits[chain] = position < chain_length[chain]
          ? load_state[chain_flop[chain][position]] ^ flop_inverted[chain_flop[chain][position]] : 1'b0;
      end
      if (cycle > 0) #(PERIOD / 2);
      shift(bits);
    end

    // capture, timed from the last shift edge
    last_edge = $realtime;
    wait_for(last_edge + ENABLE_DELAY);
    scan_en = 1'b0;
    for (int i = 0; i < 112; i++) adc_data[i] = pattern(seed, 100, i);
    adc_frame = pattern(seed, 101, 0);
    for (int i = 0; i < 24; i++) ref_data[i] = pattern(seed, 102, i);
    ref_frame = pattern(seed, 103, 0);
    reg_req = pattern(seed, 104, 0);
    reg_write = pattern(seed, 105, 0);
    for (int i = 0; i < 16; i++) reg_addr[i] = pattern(seed, 106, i);
    for (int i = 0; i < 32; i++) reg_wdata[i] = pattern(seed, 107, i);

    wait_for(last_edge + PERIOD / 2);
    test_clock = 1'b0;

    // the macros' read data settles 3 ns after the falling edge
    wait_for(last_edge + SETTLED);
    read_device();
    loaded = device_state;
    deposit_reference();
    copy_macro_outputs();

    if (clock_order == "reg_first") begin
      wait_for(last_edge + CAPTURE_DELAY - PERIOD / 2);
      reg_early = 1'b1;
    end

    // test_clock rises ahead of the early pulse's end, so that clk_reg shows no glitch
    wait_for(last_edge + CAPTURE_DELAY);
    test_clock = 1'b1;
    reference_clock = 1'b1;
    reg_early = 1'b0;

    wait_for(last_edge + CAPTURE_DELAY + READ_DELAY);
    read_device();
    captured = device_state;
    read_reference();

    wait_for(last_edge + CAPTURE_DELAY + ENABLE_DELAY);
    scan_en = 1'b1;
    adc_data = '0;
    adc_frame = 1'b0;
    ref_data = '0;
    ref_frame = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    wait_for(last_edge + CAPTURE_DELAY + PERIOD / 2);
    reference_clock = 1'b0;

    // unload during the next load: strobe k, 20 ns after the edge before it, shows position length - 1 - k
    for (int cycle = 0; cycle < longest; cycle++) begin
      if (cycle > 0) #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = chain_length[chain] - 1 - cycle;
        if (position >= 0) unloaded[chain_flop[chain][position]] = scan_out[chain] ^ flop_inverted[chain_flop[chain][position]];
        bits[chain] = pattern(seed + 1, chain, cycle);
      end
      shift(bits);
    end
    #(PERIOD / 2) test_clock = 1'b0;

    // one line a flop: index, pattern, loaded, captured, expected, unloaded
    handle = $fopen(result, "w");
    if (handle == 0) $fatal(1, "capture: cannot write %s", result);
    for (int index = 0; index < FLOPS; index++) begin
      $fdisplay(handle, "%0d %b %b %b %b %b", index, load_state[index], loaded[index], captured[index],
                expected[index], unloaded[index]);
    end
    $fclose(handle);
    $display("capture: simulated %0d flops on %0d chains, %0d shift cycles each way, clocks %s, seed %0d",
             FLOPS, CHAINS, longest, clock_order, seed);
    $finish;
  end

  // the chain map and the direct access to every flop and macro output, written by the generator
  `include "capture_flops.svh"

endmodule
