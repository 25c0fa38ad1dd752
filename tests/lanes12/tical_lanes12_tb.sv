`timescale 1ns/1ps

module tical_lanes12_tb;
  import tical_tb_pkg::*;

  localparam int LANES = 12;
  localparam int T = 48 / LANES;
  // LANES/2 tap macros of 512 words (specification, Interpolator; interface description, Register map)
  localparam int MACROS = LANES / 2;
  localparam int DEPTH = 512;

  logic         clk_core = 1'b0;
  logic         clk_ref = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_ref_n = 1'b1;
  logic         rst_reg_n = 1'b1;
  logic [111:0] adc_data;
  logic         adc_frame;
  logic [23:0]  ref_data;
  logic         ref_frame;
  logic [55:0]  trim_skew;
  logic [39:0]  trim_bw;
  logic [127:0] cor_data;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;
  longint       cycle;
  longint       ref_index = 0;

  tical #(.LANES(LANES)) dut (
    .clk_core  (clk_core),
    .clk_ref   (clk_ref),
    .clk_reg   (clk_reg),
    .rst_core_n(rst_core_n),
    .rst_ref_n (rst_ref_n),
    .rst_reg_n (rst_reg_n),
    .adc_data  (adc_data),
    .adc_frame (adc_frame),
    .ref_data  (ref_data),
    .ref_frame (ref_frame),
    .trim_skew (trim_skew),
    .trim_bw   (trim_bw),
    .cor_data  (cor_data),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  tical_adc_model adc (
    .clk_core (clk_core),
    .trim_skew(trim_skew),
    .trim_bw  (trim_bw),
    .adc_data (adc_data),
    .adc_frame(adc_frame),
    .cycle    (cycle)
  );

  tical_ref_model reference (
    .clk_ref  (clk_ref),
    .rst_ref_n(rst_ref_n),
    .index    (ref_index),
    .ref_data (ref_data),
    .ref_frame(ref_frame)
  );

  tical_reg_host host (
    .clk_reg  (clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req  (reg_req),
    .reg_write(reg_write),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata)
  );

  real core_period = 9.523;
  real reg_period = 5.0;
  real ref_offset = 6.5;
  real core_start = 50.0;
  int errors = 0;
  int checks = 0;
  int ref_checks = 0;
  longint core_base_frame = 0;

  // clocks, placed from absolute frame times as in the top-level testbench
  function automatic real core_edge_time(longint k);
    return core_start + real'(k) * core_period;
  endfunction

  function automatic real ref_edge_time(longint e);
    return core_edge_time(32 * (e / 23)) + ref_offset * core_period + real'(e % 23) * 32.0 * core_period / 23.0;
  endfunction

  initial begin
    for (longint k = 0; ; k++) begin
      #(core_edge_time(k) - $realtime);
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    forever begin
      #(ref_edge_time(ref_index) - $realtime);
      clk_ref = 1'b1;
      #(16.0 * core_period / 23.0);
      clk_ref = 1'b0;
      ref_index = ref_index + 1;
    end
  end

  initial begin
    #1.234;
    forever begin
      #(reg_period / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  function automatic void fail(string message);
    $display("ERROR %0.1f ns: %s", $realtime, message);
    errors++;
  endfunction

  function automatic void expect_equal(string what, longint actual, longint wanted);
    checks++;
    if (actual != wanted)
      fail($sformatf("%s: expected %0d (%h), read %0d (%h)", what, wanted, wanted, actual, actual));
  endfunction

  task automatic wait_cycles(longint count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic next_core_edge();
    @(posedge clk_core);
    #(0.001);
  endtask

  function automatic longint design_cycle();
    return cycle - 32 * core_base_frame;
  endfunction

  task automatic check_register(string name, logic [15:0] address, logic [31:0] wanted);
    logic [31:0] data;
    host.read(address, data);
    expect_equal(name, data, wanted);
  endtask

  // tap words at 12 lanes
  function automatic logic [15:0] tap_address(int m, int a);
    return 16'(32'h1000 + DEPTH * m + a);
  endfunction

  function automatic logic [31:0] tap_pattern(int m, int a);
    return {7'(11 * m + 3), 9'(a), ~7'(11 * m + 3), ~9'(a)};
  endfunction

  // every tap of phase p is 1024 + 37 p, which makes r independent of the order of taps within a phase
  function automatic logic [15:0] phase_tap(int p);
    return 16'(1024 + 37 * p);
  endfunction

  task automatic check_tap_words();
    logic [31:0] data;
    int wrong;
    for (int m = 0; m < MACROS; m++)
      for (int a = 0; a < DEPTH; a++)
        host.write(tap_address(m, a), tap_pattern(m, a));
    for (int m = 0; m < MACROS; m++) begin
      wrong = 0;
      for (int a = 0; a < DEPTH; a++) begin
        host.read(tap_address(m, a), data);
        checks++;
        if (data !== tap_pattern(m, a)) begin
          if (wrong == 0)
            $display("  TAP_%0d[%0d] at %h reads %h, written %h", m, a, tap_address(m, a), data, tap_pattern(m, a));
          wrong++;
        end
      end
      if (wrong > 0)
        fail($sformatf("TAP_%0d: %0d of %0d words read back wrong", m, wrong, DEPTH));
    end
  endtask

  // the package's interpolation reads its tap table in the 24-lane order, which uniform phases make equal
  task automatic load_phase_taps();
    for (int p = 0; p < 128; p++) begin
      for (int m = 0; m < MACROS; m++)
        for (int h = 0; h < T; h++)
          host.write(tap_address(m, T * p + h), {phase_tap(p), phase_tap(p)});
      for (int m = 0; m < 12; m++)
        for (int h = 0; h < 2; h++)
          taps[256 * m + 2 * p + h] = {phase_tap(p), phase_tap(p)};
    end
  endtask

  // terms held by the frozen loop
  int written [8][4];

  task automatic write_terms();
    for (int k = 0; k < 8; k++) begin
      written[k][TERM_OFFSET] = 40 * k - 150;
      written[k][TERM_GAIN] = 13000 + 900 * k;
      written[k][TERM_SKEW] = 96 * k - 400;
      written[k][TERM_BW] = 64 * k - 224;
      for (int t = 0; t < 4; t++)
        host.write(term_address(k, t), 32'(written[k][t]));
    end
  endtask

  task automatic check_terms(string when);
    logic [31:0] data;
    int value;
    for (int k = 0; k < 8; k++)
      for (int t = 0; t < 4; t++) begin
        host.read(term_address(k, t), data);
        case (t)
          TERM_OFFSET: value = int'($signed(data[15:0]));
          TERM_GAIN: value = int'(data[15:0]);
          TERM_SKEW: value = int'($signed(data[11:0]));
          default: value = int'($signed(data[9:0]));
        endcase
        expect_equal($sformatf("%s: term %0d of sub-channel %0d", when, t, k), value, written[k][t]);
      end
    for (int k = 0; k < 8; k++) begin
      expect_equal($sformatf("trim_skew of sub-channel %0d", k), int'($signed(trim_skew[7 * k +: 7])), written[k][TERM_SKEW] >>> 5);
      expect_equal($sformatf("trim_bw of sub-channel %0d", k), int'($signed(trim_bw[5 * k +: 5])), written[k][TERM_BW] >>> 5);
    end
  endtask

  // pick schedule at T = 4
  function automatic void pick_place(longint j, output longint pick_cycle, output int sub);
    longint period;
    int slot;
    int block;
    period = j / (64 * T);
    slot = int'(j % (64 * T));
    block = slot / 8;
    pick_cycle = 64 * T * T * period + T * slot + block / 8;
    sub = (slot % 8 + block) % 8;
  endfunction

  function automatic longint full_pick(int pick, longint at_cycle);
    longint now = at_cycle / T;
    return now - ((now - longint'(pick)) & 64'hFFFF);
  endfunction

  function automatic void pick_window(longint j, output longint base, output int phase, output int sub);
    longint pick_cycle;
    longint absolute;
    int weighted;
    pick_place(j, pick_cycle, sub);
    absolute = pick_cycle + 32 * core_base_frame;
    weighted = 23 * (8 * int'(absolute % 32) + sub);
    base = 46 * (absolute / 32) + floor_div(weighted, 128) - 23;
    phase = weighted - 128 * floor_div(weighted, 128);
  endfunction

  // snapshots
  longint snap_cycles;
  longint snap_comparisons;
  int snap_pick;
  int snap_ref;
  longint snap_design_cycle;
  bit sub_checked [8];
  int off_schedule = 0;

  task automatic snapshot();
    logic [31:0] data;
    host.write(ADDR_SNAP, 32'h0);
    snap_design_cycle = design_cycle();
    host.read(ADDR_SNAP_CYCLES, data);
    snap_cycles = data;
    host.read(ADDR_SNAP_COMPARISONS, data);
    snap_comparisons = data;
    host.read(ADDR_SNAP_LAST_PICK, data);
    snap_pick = int'(data[15:0]);
    host.read(ADDR_SNAP_LAST_REF, data);
    snap_ref = int'(data);
    if (data[31:17] !== {15{data[17]}})
      fail($sformatf("SNAP_LAST_REF reads %h, not a sign-extended 18-bit value", data));
  endtask

  task automatic check_snapshot();
    logic [31:0] data;
    longint j;
    longint base;
    int phase;
    int sub;
    int wanted;
    if (snap_comparisons == 0) begin
      fail("no valid comparison since RUN rose");
      return;
    end
    // a comparison is counted some 100 cycles after its pick, so a pick far from the cycle count is off the schedule
    j = full_pick(snap_pick, snap_design_cycle);
    checks++;
    if (j < 0 || snap_design_cycle / T - j > 128) begin
      off_schedule++;
      if (off_schedule <= 3)
        fail($sformatf("SNAP_LAST_PICK %0d in design cycle %0d: picks run ahead of one every %0d cycles", snap_pick,
                       snap_design_cycle, T));
      return;
    end
    pick_window(j, base, phase, sub);
    ref_checks++;
    sub_checked[sub] = 1'b1;
    if (!interpolate(base, phase, wanted))
      fail($sformatf("pick %0d was compared on reference samples %0d to %0d, not delivered in one stretch", j, base, base + 47));
    else if (wanted != snap_ref)
      fail($sformatf("r of pick %0d (sub-channel %0d, phase %0d, base %0d): expected %0d, read %0d", j, sub, phase, base,
                     wanted, snap_ref));
    host.read(ADDR_FIRST_PICK, data);
    expect_equal($sformatf("SNAP_COMPARISONS against SNAP_LAST_PICK %0d - FIRST_PICK %0d + 1", snap_pick, data[15:0]),
                 snap_comparisons, ((snap_pick - int'(data[15:0])) & 16'hFFFF) + 1);
  endtask

  // exact correction with the written terms, at 6 cycles
  longint history_x [256][8];
  longint history_y [256][8];

  task automatic check_correction(int count);
    longint start;
    int wrong = 0;
    int wanted;
    adc.mode = ADC_RANDOM;
    wait_cycles(16);
    next_core_edge();
    start = cycle + 1;
    for (int i = 0; i < count + 8; i++) begin
      next_core_edge();
      for (int k = 0; k < 8; k++) begin
        history_x[int'(cycle % 256)][k] = int'($signed(adc_data[14 * k +: 14]));
        history_y[int'(cycle % 256)][k] = int'($signed(cor_data[16 * k +: 16]));
      end
    end
    for (longint m = start; m < start + count; m++)
      for (int k = 0; k < 8; k++) begin
        wanted = correct(int'(history_x[int'(m % 256)][k]), written[k][TERM_OFFSET], written[k][TERM_GAIN]);
        if (history_y[int'((m + 6) % 256)][k] != wanted) begin
          if (wrong == 0)
            $display("  sub-channel %0d: x %0d, expected %0d, cor_data six cycles later %0d", k,
                     history_x[int'(m % 256)][k], wanted, history_y[int'((m + 6) % 256)][k]);
          wrong++;
        end
      end
    expect_equal("cor_data samples off the correction formula at 6 cycles", wrong, 0);
    adc.mode = ADC_SIGNAL;
  endtask

  task automatic finish_bench();
    errors += host.errors;
    $display("lanes12: %0d checks, %0d r comparisons, %0d register accesses, %0d errors, %0.1f us",
             checks, ref_checks, host.accesses, errors, $realtime / 1000.0);
    if (errors == 0)
      $display("lanes12: PASS");
    else
      $display("lanes12: FAIL");
    $finish;
  endtask

  int limit_us = 10000;

  initial begin
    void'($value$plusargs("limit_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    fail($sformatf("watchdog: no end in %0d us", limit_us));
    finish_bench();
  end

  initial begin
    logic [31:0] data;
    longint cycles_before;
    longint comparisons_before;
    longint cycles_spanned;
    longint comparisons_spanned;
    int subs;
    real phase;
    adc.period_ns = core_period;
    reference.period_ns = core_period;
    ring_clear();

    // workload input, no mismatch
    tone_count = 4;
    tone_amplitude = '{2800.0, 2300.0, 1700.0, 900.0, 0.0, 0.0, 0.0, 0.0};
    tone_frequency = '{0.0137, 0.0313, 0.0479, 0.0581, 0.0, 0.0, 0.0, 0.0};
    tone_phase = '{0.3, 1.9, 4.1, 2.6, 0.0, 0.0, 0.0, 0.0};
    adc.mode = ADC_SIGNAL;
    reference.mode = REF_SIGNAL;

    // power-up reset of all three domains, released away from a clk_core edge
    #(0.5);
    rst_core_n = 1'b0;
    rst_ref_n = 1'b0;
    rst_reg_n = 1'b0;
    #(34.0 * core_period + 0.5);
    phase = $realtime - core_start;
    phase = phase - core_period * $floor(phase / core_period);
    if (phase < 0.3 || phase > core_period - 0.3)
      #(0.6);
    rst_core_n = 1'b1;
    rst_ref_n = 1'b1;
    rst_reg_n = 1'b1;
    wait_cycles(4);

    check_register("ID at 12 lanes", ADDR_ID, 32'h5443_000C);

    // every tap word at the 12-lane addresses
    check_tap_words();

    // frozen loop on uniform taps
    load_phase_taps();
    write_terms();
    host.write(ADDR_CTRL, 32'h0);

    // the time base starts at the strobe after a mid-frame start, and the reference frames follow it
    while (cycle % 32 != 16)
      next_core_edge();
    core_base_frame = cycle / 32 + 1;
    adc.frames_on = 1'b1;
    while (cycle < 32 * core_base_frame)
      next_core_edge();
    reference.restart();
    reference.frames_on = 1'b1;
    wait_cycles(96);

    host.write(ADDR_CTRL, 32'h1);
    check_register("CTRL with RUN and no step enabled", ADDR_CTRL, 32'h1);

    // r and the counts at varied pick positions
    for (int i = 0; i < 40; i++) begin
      wait_cycles(150 + (97 * i) % 211);
      snapshot();
      check_snapshot();
      if (i > 0 && snap_comparisons == comparisons_before)
        fail("no valid comparison between two snapshots");
      comparisons_before = snap_comparisons;
    end
    if (off_schedule > 3)
      fail($sformatf("%0d snapshots in all with picks off the schedule", off_schedule));
    subs = 0;
    foreach (sub_checked[k])
      subs += sub_checked[k];
    $display("  r checked on picks of %0d sub-channels", subs);
    expect_equal("sub-channels among the r checks", subs, 8);

    // comparison interval over two snapshots 8,000 cycles apart
    cycles_before = snap_cycles;
    comparisons_before = snap_comparisons;
    wait_cycles(8000);
    snapshot();
    check_snapshot();
    cycles_spanned = snap_cycles - cycles_before;
    comparisons_spanned = snap_comparisons - comparisons_before;
    checks++;
    if (comparisons_spanned < 1000)
      fail($sformatf("only %0d comparisons in %0d cycles", comparisons_spanned, cycles_spanned));
    else begin
      $display("FIGURE comparison_interval_cycles %0.3f", real'(cycles_spanned) / real'(comparisons_spanned));
      if (cycles_spanned - T * comparisons_spanned > T - 1 || cycles_spanned - T * comparisons_spanned < -(T - 1))
        fail($sformatf("%0d comparisons in %0d cycles, not one every %0d cycles", comparisons_spanned, cycles_spanned, T));
    end

    // status and a refused tap access while running
    check_register("STATUS while running", ADDR_STATUS, STATUS_WINDOW_VALID);
    host.write(tap_address(3, 300), 32'h0BAD_0BAD);
    host.read(ADDR_STATUS, data);
    expect_equal("TAP_REFUSED after a tap write with RUN at 1", data & ~STATUS_WINDOW_VALID, STATUS_TAP_REFUSED);
    host.write(ADDR_STATUS, STATUS_TAP_REFUSED);
    check_register("tap read with RUN at 1", tap_address(3, 300), 32'h0);
    host.read(ADDR_STATUS, data);
    expect_equal("TAP_REFUSED after a tap read with RUN at 1", data & ~STATUS_WINDOW_VALID, STATUS_TAP_REFUSED);
    host.write(ADDR_STATUS, STATUS_TAP_REFUSED);

    // the terms stand still with every step disabled
    check_terms("with RUN at 1");
    host.write(ADDR_CTRL, 32'h0);
    check_register("tap word after the refused write", tap_address(3, 300), {phase_tap(75), phase_tap(75)});
    check_correction(200);
    finish_bench();
  end

endmodule
