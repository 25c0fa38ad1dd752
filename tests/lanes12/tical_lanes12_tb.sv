`timescale 1ns/1ps

module tical_lanes12_tb;
  import tical_tb_pkg::*;

  localparam int LANES = 12;
  localparam int T = 48 / LANES;
  localparam int MACROS = LANES / 2;
  localparam int DEPTH = 512;
  localparam int SCHEDULE = 64 * T * T;
  localparam int PICKS = 65536;
  localparam int FRAMES = 4096;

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
  int align = 0;
  int lag = 24;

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

  // a converter moved earlier loses the words whose edges have passed
  initial begin
    forever begin
      while (ref_edge_time(ref_index) < $realtime + 1.0)
        ref_index = ref_index + 1;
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

  task automatic check_register(string name, logic [15:0] address, logic [31:0] wanted);
    logic [31:0] data;
    host.read(address, data);
    expect_equal(name, data, wanted);
  endtask

  // time base and pick schedule of the specification, followed from adc_frame at the port
  bit     base_started = 1'b0;
  longint base_f = 0;
  int     base_c = 0;
  longint frame_start = 0;
  longint pick_count = 0;
  longint written_count = 0;
  longint pick_cycle [PICKS];
  longint pick_frame [PICKS];
  int     pick_position [PICKS];
  longint pick_write [PICKS];

  always @(posedge clk_core) begin
    longint t;
    int slot;
    int block;
    if (!rst_core_n) begin
      base_started = 1'b0;
      pick_count = 0;
      written_count = 0;
    end else if (cycle >= 0) begin
      if (adc_frame === 1'b1) begin
        base_f = base_started ? base_f + 1 : 0;
        base_c = 0;
        frame_start = cycle;
        base_started = 1'b1;
      end else if (base_started) begin
        base_c++;
        if (base_c == 32) begin
          base_c = 0;
          base_f++;
          frame_start = cycle;
        end
      end
      if (base_started) begin
        t = (32 * base_f + base_c) % SCHEDULE;
        slot = int'(t / T);
        block = slot / 8;
        if (t % T == block / 8) begin
          pick_cycle[pick_count % PICKS] = cycle;
          pick_frame[pick_count % PICKS] = base_f;
          pick_position[pick_count % PICKS] = 8 * base_c + (slot % 8 + block) % 8;
          pick_count++;
        end
        if (t % T == 0)
          while (written_count < pick_count && pick_cycle[written_count % PICKS] + 9 <= cycle) begin
            pick_write[written_count % PICKS] = cycle;
            written_count++;
          end
      end
    end
  end

  // reference frames as the front end numbers them, and the restarts of the history
  longint frame_source [FRAMES];
  longint frame_tag [FRAMES];
  bit     ref_pushing = 1'b0;
  bit     ref_broken = 1'b1;
  longint ref_last_word = -1;
  longint ref_last_frame = -1;
  real    ref_arrival = 0.0;
  int     restarts = 0;
  longint restart_cycle [256];
  longint restart_base [256];
  real    restart_time [256];

  initial
    for (int i = 0; i < FRAMES; i++)
      frame_tag[i] = -1;

  always @(posedge clk_ref) begin
    longint fr;
    if (!rst_ref_n || !rst_core_n) begin
      ref_pushing = 1'b0;
      ref_broken = 1'b1;
    end else begin
      if (ref_frame)
        ref_pushing = 1'b1;
      if (ref_pushing && base_started) begin
        if (ref_index != ref_last_word + 1)
          ref_broken = 1'b1;
        if (ref_index % 23 == 0) begin
          fr = base_f;
          ref_arrival = ($realtime - core_edge_time(frame_start)) / core_period;
          frame_source[fr % FRAMES] = ref_index / 23;
          frame_tag[fr % FRAMES] = fr;
          if (ref_broken || fr != ref_last_frame + 1) begin
            restart_cycle[restarts % 256] = cycle;
            restart_base[restarts % 256] = 46 * fr;
            restart_time[restarts % 256] = $realtime;
            restarts++;
          end
          ref_broken = 1'b0;
          ref_last_frame = fr;
        end
      end else begin
        ref_broken = 1'b1;
      end
      ref_last_word = ref_index;
    end
  end

  // reference sample of a history index, through the frame that the front end numbered
  function automatic bit history_sample(longint index, output int value);
    longint fr;
    longint absolute;
    int slot;
    value = 0;
    if (index < 0)
      return 0;
    fr = index / 46;
    if (frame_tag[fr % FRAMES] != fr)
      return 0;
    absolute = 46 * frame_source[fr % FRAMES] + index - 46 * fr;
    slot = int'(absolute % RING);
    if (ref_tag[slot] != absolute)
      return 0;
    value = ref_value[slot];
    return 1;
  endfunction

  function automatic bit interpolate_history(longint base, int phase, output int r);
    longint sum = 0;
    longint rounded;
    int value;
    r = 0;
    for (int i = 0; i < 48; i++) begin
      if (!history_sample(base + i, value))
        return 0;
      sum += longint'(tap(i, phase)) * longint'(value);
    end
    rounded = (sum + 512) >>> 10;
    if (rounded > 131071) rounded = 131071;
    if (rounded < -131072) rounded = -131072;
    r = int'(rounded);
    return 1;
  endfunction

  function automatic void pick_window(longint j, output longint base, output int phase, output int sub);
    int weighted;
    weighted = 23 * pick_position[j % PICKS] + align;
    base = 46 * pick_frame[j % PICKS] + floor_div(weighted, 128) - 23;
    phase = weighted - 128 * floor_div(weighted, 128);
    sub = pick_position[j % PICKS] % 8;
  endfunction

  // pick j is read back in the cycle after pick j + LAG is written, and its window counts some cycles later
  function automatic longint compare_cycle(longint j);
    if (j + lag >= written_count)
      return -1;
    return pick_write[(j + lag) % PICKS] + 8;
  endfunction

  // F0 in force at a comparison, or -1 when a restart lies too close to tell
  function automatic longint fresh_base(longint compared);
    for (int n = restarts - 1; n >= 0 && n >= restarts - 256; n--) begin
      if (compared > restart_cycle[n % 256] + 24)
        return restart_base[n % 256];
      if (compared > restart_cycle[n % 256] - 24)
        return -1;
    end
    return -1;
  endfunction

  function automatic longint full_pick(int pick);
    return pick_count - ((pick_count - longint'(pick)) & 64'hFFFF);
  endfunction

  // taps
  function automatic logic [15:0] tap_address(int m, int a);
    return 16'(32'h1000 + DEPTH * m + a);
  endfunction

  function automatic logic [31:0] tap_pattern(int m, int a);
    return {7'(11 * m + 3), 9'(a), ~7'(11 * m + 3), ~9'(a)};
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

  // word T p + h of macro m holds taps 2 T m + h (15:0) and 2 T m + T + h (31:16) of phase p
  function automatic logic [31:0] lane_word(int m, int a);
    int phase = a / T;
    int h = a % T;
    return {16'(tap(2 * T * m + T + h, phase)), 16'(tap(2 * T * m + h, phase))};
  endfunction

  // the interpolating taps of the top-level testbench, in the 12-lane layout
  task automatic load_interpolating_taps();
    int file;
    file = $fopen("tests/cases/taps.hex", "r");
    if (file == 0) begin
      fail("tests/cases/taps.hex cannot be read");
      for (int a = 0; a < TAP_WORDS; a++)
        taps[a] = 32'h0;
    end else begin
      $fclose(file);
      $readmemh("tests/cases/taps.hex", taps);
    end
    for (int m = 0; m < MACROS; m++)
      for (int a = 0; a < DEPTH; a++)
        host.write(tap_address(m, a), lane_word(m, a));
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

  // snapshots
  longint snap_cycles;
  longint snap_comparisons;
  int snap_pick;
  int snap_ref;
  int first_pick;
  bit sub_checked [8];
  int off_schedule = 0;

  task automatic snapshot();
    logic [31:0] data;
    host.write(ADDR_SNAP, 32'h0);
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
    host.read(ADDR_FIRST_PICK, data);
    first_pick = int'(data[15:0]);
  endtask

  // the last valid comparison against the bench's interpolation of the samples it delivered
  longint last_pick;
  longint last_base;
  int wrong_ref = 0;

  // a wrong r that belongs to a pick nearby on the schedule
  int pick_offset = 0;

  function automatic string neighbour_match(longint j);
    longint base;
    int phase;
    int sub;
    int wanted;
    for (int d = -16; d <= 16; d++)
      if (d != 0 && j + d >= 0 && j + d < pick_count) begin
        pick_window(j + d, base, phase, sub);
        if (interpolate_history(base, phase, wanted) && wanted == snap_ref) begin
          pick_offset = d;
          return $sformatf(", the r of pick %0d", j + d);
        end
      end
    pick_offset = 99;
    return "";
  endfunction

  task automatic check_last_comparison(string label, output bit right);
    longint j;
    longint base;
    longint compared;
    longint fresh;
    int phase;
    int sub;
    int wanted;
    right = 1'b0;
    pick_offset = 99;
    j = full_pick(snap_pick);
    last_pick = j;
    checks++;
    if (j < 0 || pick_count - j > lag + 128) begin
      off_schedule++;
      if (off_schedule <= 3)
        fail($sformatf("%s: SNAP_LAST_PICK %0d after %0d picks of the schedule, not a recent pick", label, snap_pick,
                       pick_count));
      return;
    end
    pick_window(j, base, phase, sub);
    last_base = base;
    ref_checks++;
    sub_checked[sub] = 1'b1;
    compared = compare_cycle(j);
    fresh = fresh_base(compared);
    if (fresh >= 0 && base < fresh) begin
      fail($sformatf("%s: pick %0d, compared near cycle %0d, is valid with window %0d to %0d below F0 %0d", label, j,
                     compared, base, base + 47, fresh));
      wrong_ref++;
      return;
    end
    if (!interpolate_history(base, phase, wanted)) begin
      fail($sformatf("%s: pick %0d is valid with window %0d to %0d, which holds samples never written", label, j, base,
                     base + 47));
      wrong_ref++;
      return;
    end
    if (wanted != snap_ref) begin
      fail($sformatf("%s: r of pick %0d (sub-channel %0d, phase %0d, base %0d): expected %0d, read %0d%s", label, j, sub,
                     phase, base, wanted, snap_ref, neighbour_match(j)));
      wrong_ref++;
      return;
    end
    right = 1'b1;
    pick_offset = 0;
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

  // settings
  task automatic set_run(logic [31:0] control);
    host.write(ADDR_CTRL, control);
  endtask

  task automatic set_align(int value);
    align = value;
    reference.align = value;
    host.write(ADDR_ALIGN, 32'(value));
  endtask

  task automatic set_lag(int value);
    lag = value;
    host.write(ADDR_LAG, 32'(value));
  endtask

  // core cycles in which the time base starts its frames lie at this phase of the absolute frame
  function automatic int frame_phase();
    return int'(((-adc.skipped) % 32 + 32) % 32);
  endfunction

  // move the converter's word 0 to the given cycle of the core frame, later only, across a reference reset
  task automatic move_reference(real arrival);
    real wanted;
    wait_frame_cycle(16);
    rst_ref_n = 1'b0;
    wanted = real'(frame_phase()) + arrival;
    while (wanted < ref_offset + 0.5)
      wanted += 32.0;
    ref_offset = wanted;
    wait_cycles(34);
    wait_frame_cycle(16);
    rst_ref_n = 1'b1;
  endtask

  task automatic wait_frame_cycle(int position);
    next_core_edge();
    while (!base_started || base_c != position)
      next_core_edge();
  endtask

  // one LAG, ALIGN and arrival
  task automatic lag_run(int new_lag, int new_align, real arrival, int snapshots, bit must_compare);
    string label;
    longint seen = 0;
    int valid = 0;
    int right_count = 0;
    bit right;
    logic [31:0] data;
    label = $sformatf("LAG %0d, ALIGN %0d, arrival %0.1f", new_lag, new_align, arrival);
    set_run(32'h0);
    set_lag(new_lag);
    set_align(new_align);
    if (ref_arrival < arrival - 0.25 || ref_arrival > arrival + 0.25)
      move_reference(arrival);
    wait_cycles(200);
    host.write(ADDR_STATUS, STATUS_FRAME_ERR);
    set_run(32'h1);
    wait_cycles(T * new_lag + 300);
    for (int i = 0; i < snapshots; i++) begin
      wait_cycles(60 + (53 * i) % 170);
      snapshot();
      if (snap_comparisons > seen) begin
        seen = snap_comparisons;
        valid++;
        check_last_comparison(label, right);
        right_count += right;
      end
    end
    host.read(ADDR_STATUS, data);
    expect_equal($sformatf("%s: FRAME_ERR", label), data & STATUS_FRAME_ERR, 0);
    checks++;
    if (valid == 0 && must_compare)
      fail($sformatf("%s: no valid comparison in %0d snapshots", label, snapshots));
    else if (valid == 0)
      $display("  %s: no valid comparison in %0d snapshots, r unchecked", label, snapshots);
    else
      $display("  %s: %0d of %0d snapshots with a new valid comparison, %0d with the right r, %0d valid comparisons in %0d cycles",
               label, valid, snapshots, right_count, snap_comparisons, snap_cycles);
  endtask

  // an adc_frame strobe moved to the given cycle of the current core frame, 8 to 40
  task automatic move_strobe(int position);
    if (position < 32) begin
      while (base_c != position - 2)
        next_core_edge();
      adc.skipped = adc.skipped + 32 - position;
    end else begin
      while (base_c != 20)
        next_core_edge();
      adc.skipped = adc.skipped - (position - 32);
    end
  endtask

  // early strobes while running
  int strobe_gap [16] = '{30, 19, 31, 11, 26, 29, 25, 13, 28, 21, 9, 17, 24, 25, 29, 13};
  int strobe_frame [16] = '{12, 20, 9, 14, 27, 2, 5, 0, 31, 3, 6, 1, 31, 4, 0, 6};

  task automatic early_strobes();
    bit right;
    int successive = 0;
    int moved = 0;
    int offset = 0;
    int last_pick_position;
    int gap;
    longint rise;
    longint first;
    set_run(32'h0);
    set_lag(24);
    set_align(0);
    set_run(32'h1);
    foreach (strobe_gap[i]) begin
      if (strobe_gap[i] < ref_arrival + 6 || ref_arrival + 32 - strobe_gap[i] > 27) begin
        move_reference(4.0);
        wait_cycles(T * lag + 400);
      end
      while (!(base_c == 0 && base_f % 32 == strobe_frame[i]))
        next_core_edge();
      // cycles between the last pick before the strobe and the first in the new frame
      last_pick_position = strobe_gap[i] - 1 - (strobe_gap[i] - 1 - strobe_frame[i] / 8) % T;
      gap = strobe_gap[i] - last_pick_position + ((strobe_frame[i] + 1) % 32) / 8;
      successive += (gap == 1);
      move_strobe(strobe_gap[i]);
      wait_cycles(T * lag + 300);
      snapshot();
      check_last_comparison($sformatf("strobe %0d cycles after the last", strobe_gap[i]), right);
      if (pick_offset != offset)
        moved++;
      offset = pick_offset;
      set_run(32'h0);
      rise = cycle;
      set_run(32'h1);
      wait_cycles(T * lag + 200);
      snapshot();
      check_last_comparison($sformatf("strobe %0d cycles after the last, reloaded", strobe_gap[i]), right);
      first = full_pick(first_pick);
      expect_equal($sformatf("SNAP_COMPARISONS against SNAP_LAST_PICK %0d - FIRST_PICK %0d + 1", snap_pick, first_pick),
                   snap_comparisons, last_pick - first + 1);
      checks++;
      if (compare_cycle(first) < rise)
        fail($sformatf("FIRST_PICK %0d names a pick compared near cycle %0d, before RUN rose in cycle %0d", first_pick,
                       compare_cycle(first), rise));
    end
    $display("  %0d strobes 8 to 31 cycles after the last, %0d with picks in successive cycles, %0d moved the block's pick numbers",
             $size(strobe_gap), successive, moved);
  endtask

  // early strobes at the corner of the LAG range, 1 to 7 cycles after the last
  int corner_gap [8] = '{3, 1, 7, 2, 4, 5, 6, 3};
  int corner_frame [8] = '{0, 0, 0, 0, 0, 0, 0, 8};

  task automatic corner_strobes();
    set_run(32'h0);
    set_lag(76);
    set_align(-8192);
    move_reference(2.7);
    set_run(32'h1);
    wait_cycles(T * lag + 300);
    every_pick_compared("before the early strobes");
    foreach (corner_gap[i]) begin
      strobe_after(corner_gap[i], corner_frame[i]);

      // word 0 then comes too late in the new frame, so the converter is moved back across a reference reset
      move_reference(2.7);
      wait_cycles(T * lag + 300);
      every_pick_compared($sformatf("adc_frame %0d cycles after the last, frame %0d of 32", corner_gap[i], corner_frame[i]));
    end
  endtask

  // adc_frame comes gap cycles after the last, in a frame of the given number modulo 32
  task automatic strobe_after(int gap, int frame);
    next_core_edge();
    while (!(base_c == (gap + 30) % 32 && (base_f + (gap == 1)) % 32 == frame))
      next_core_edge();
    adc.skipped = adc.skipped + 32 - gap;
  endtask

  // every pick between the first snapshot and each of six later ones, 500 cycles apart, is compared
  task automatic every_pick_compared(string label);
    longint start;
    longint start_cycle;
    longint comparisons;
    longint pick;
    bit right;
    snapshot();
    check_last_comparison(label, right);
    start = snap_comparisons;
    start_cycle = snap_cycles;
    comparisons = snap_comparisons;
    pick = last_pick;
    for (int i = 0; i < 6; i++) begin
      wait_cycles(500);
      snapshot();
      check_last_comparison(label, right);
      expect_equal($sformatf("%s: comparisons up to SNAP_LAST_PICK %0d", label, snap_pick), snap_comparisons - comparisons,
                   last_pick - pick);
      checks++;
      if (snap_comparisons == comparisons)
        fail($sformatf("%s: no valid comparison in the 500 cycles before the snapshot", label));
      comparisons = snap_comparisons;
      pick = last_pick;
    end
    $display("  %s: %0d comparisons in %0d cycles", label, snap_comparisons - start, snap_cycles - start_cycle);
  endtask

  // late or early strobe that numbers the next word 0 two above the last
  task automatic frame_jump(int new_align, int position, int delay);
    bit right;
    int first_before;
    int restarts_before;
    int valid = 0;
    longint seen;
    longint first;
    longint event_cycle;
    longint fresh;
    longint base;
    int phase;
    int sub;
    string label;
    label = $sformatf("adc_frame at cycle %0d of its frame, ALIGN %0d", position, new_align);
    set_run(32'h0);
    set_align(new_align);
    set_lag(24);
    if (ref_arrival < 11.75 || ref_arrival > 12.25)
      move_reference(12.0);
    wait_cycles(T * lag + 300);
    set_run(32'h0F1);
    wait_cycles(T * lag + 300);
    snapshot();
    first_before = first_pick;
    seen = snap_comparisons;
    if (snap_comparisons == 0)
      fail($sformatf("%s: no valid comparison before the strobe", label));

    // away from the frames of the schedule that put two picks in successive cycles
    while (!(base_c == 0 && base_f % 32 >= 10 && base_f % 32 < 20))
      next_core_edge();
    restarts_before = restarts;
    event_cycle = frame_start;
    move_strobe(position);
    wait_cycles(delay - (cycle - event_cycle));
    for (int i = 0; i < 10; i++) begin
      snapshot();
      if (snap_comparisons > seen) begin
        seen = snap_comparisons;
        valid++;
        check_last_comparison(label, right);
      end
      wait_cycles(100 + 37 * i);
    end
    checks++;
    if (restarts == restarts_before) begin
      fail($sformatf("%s: the bench saw no jump of the frame number", label));
      return;
    end
    fresh = restart_base[(restarts - 1) % 256];
    $display("  %s: word 0 numbered %0d at the port %0.1f cycles after the frame start, F0 %0d, FIRST_PICK %0d before and %0d after",
             label, fresh / 46, (restart_time[(restarts - 1) % 256] - core_edge_time(event_cycle)) / core_period, fresh,
             first_before, first_pick);
    if (valid == 0)
      fail($sformatf("%s: no valid comparison after the strobe", label));
    checks++;
    if (first_pick == first_before)
      fail($sformatf("%s: FIRST_PICK stays at %0d, so no reload followed the restart", label, first_pick));
    first = full_pick(first_pick);
    pick_window(first, base, phase, sub);
    checks++;
    if (base < fresh)
      fail($sformatf("%s: FIRST_PICK %0d has window %0d to %0d below F0 %0d", label, first, base, base + 47, fresh));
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
    bit right;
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

    // frozen loop on interpolating taps
    load_interpolating_taps();
    write_terms();
    host.write(ADDR_CTRL, 32'h0);

    // the time base starts at the strobe after a mid-frame start, and the reference frames follow it
    while (cycle % 32 != 16)
      next_core_edge();
    adc.frames_on = 1'b1;
    while (cycle % 32 != 0)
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
      if (snap_comparisons == 0) begin
        fail("no valid comparison since RUN rose");
        continue;
      end
      check_last_comparison("running", right);
      expect_equal($sformatf("SNAP_COMPARISONS against SNAP_LAST_PICK %0d - FIRST_PICK %0d + 1", snap_pick, first_pick),
                   snap_comparisons, ((snap_pick - first_pick) & 16'hFFFF) + 1);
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
    check_last_comparison("running", right);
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
    check_register("tap word after the refused write", tap_address(3, 300), lane_word(3, 300));
    check_correction(200);

    // reference history age: every LAG up to 160 at the earliest arrival, then the corner of the range
    $display("  LAG runs");
    lag_run(160, 0, 4.0, 25, 1'b0);
    lag_run(120, 0, 4.0, 25, 1'b0);
    lag_run(100, 0, 4.0, 25, 1'b0);
    lag_run(80, 0, 4.0, 25, 1'b0);
    lag_run(76, -8192, 2.0, 25, 1'b1);
    lag_run(8, 0, 4.0, 25, 1'b1);
    lag_run(12, 4096, 4.0, 25, 1'b1);

    // adc_frame late, or early before word 0, while running with the steps enabled
    $display("  frame number jumps");
    frame_jump(-3000, 34, 120);
    frame_jump(0, 37, 140);
    frame_jump(2500, 40, 160);
    frame_jump(1500, 8, 130);

    // adc_frame early while running
    $display("  early strobes");
    early_strobes();

    // early strobes at LAG 76, ALIGN -8192 and the earliest arrival
    $display("  early strobes at the corner of the LAG range");
    corner_strobes();
    finish_bench();
  end

endmodule
