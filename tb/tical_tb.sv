`timescale 1ns/1ps

module tical_tb;
  import tical_tb_pkg::*;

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

  tical dut (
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

  string test = "workload";
  real core_period = 9.523;
  real reg_period = 40.0;
  real ref_offset = 6.5;
  real core_start = 50.0;
  bit ref_running = 1'b1;
  int errors = 0;
  int checks = 0;

  int align = 0;
  int lag = 24;
  int step_skew = 2;
  longint core_base_frame = 0;
  longint core_release_cycle = 1 << 40;

  int terms [8][4];
  int expected [8][4];
  int tolerance [4];

  // clocks: both data clocks are placed from absolute frame times, so they never drift apart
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
    real wait_time;
    forever begin
      wait (ref_running);
      wait_time = ref_edge_time(ref_index) - $realtime;
      if (wait_time < 1.0)
        wait_time = 1.0;
      #(wait_time);
      if (ref_running) begin
        clk_ref = 1'b1;
        #(16.0 * core_period / 23.0);
        clk_ref = 1'b0;
        ref_index = ref_index + 1;
      end
    end
  end

  initial begin
    #1.234;
    forever begin
      #(reg_period / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  // most runs clock the register port at 5 ns to save simulated time; +reg_period_ns keeps another period,
  // such as the 40 ns of the specification for the power workload
  function automatic void fast_register_port();
    real period;
    if ($value$plusargs("reg_period_ns=%f", period))
      reg_period = period;
    else
      reg_period = 5.0;
  endfunction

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

  // simulators differ in whether a process woken by a clock edge sees the values that the edge assigns, so the
  // bench reads cycle and the block's outputs a picosecond after the edge
  task automatic next_core_edge();
    @(posedge clk_core);
    #(0.001);
  endtask

  task automatic wait_frame_cycle(int position);
    next_core_edge();
    while ((cycle + adc.skipped) % 32 != position)
      next_core_edge();
  endtask

  // the time base follows the words at the port, which a slip of adc_frame moves ahead of the cycle count
  function automatic longint design_cycle();
    return cycle + adc.skipped - 32 * core_base_frame;
  endfunction

  function automatic real reset_length();
    real length = 34.0 * core_period;
    if (8.0 * reg_period > length)
      length = 8.0 * reg_period;
    return length + 0.5;
  endfunction

  // register access
  task automatic write_register(logic [15:0] address, logic [31:0] data);
    host.write(address, data);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    host.read(address, data);
  endtask

  task automatic check_register(string name, logic [15:0] address, logic [31:0] wanted);
    logic [31:0] data;
    host.read(address, data);
    expect_equal(name, data, wanted);
  endtask

  function automatic logic [15:0] tap_address(int word);
    return ADDR_TAPS + 16'(word);
  endfunction

  task automatic load_taps();
    for (int a = 0; a < TAP_WORDS; a++)
      host.write(tap_address(a), taps[a]);
  endtask

  task automatic read_taps_back();
    logic [31:0] data;
    int mismatches = 0;
    for (int a = 0; a < TAP_WORDS; a++) begin
      host.read(tap_address(a), data);
      checks++;
      if (data !== taps[a]) begin
        if (mismatches < 8)
          fail($sformatf("TAP_%0d[%0d] reads %h, written %h", a / 256, a % 256, data, taps[a]));
        mismatches++;
      end
    end
    if (mismatches > 8)
      fail($sformatf("%0d tap words read back wrong in all", mismatches));
  endtask

  task automatic read_terms(output int values [8][4]);
    logic [31:0] data;
    for (int k = 0; k < 8; k++)
      for (int t = 0; t < 4; t++) begin
        host.read(term_address(k, t), data);
        checks++;
        case (t)
          TERM_OFFSET: begin
            values[k][t] = int'($signed(data[15:0]));
            if (data[31:16] !== {16{data[15]}})
              fail($sformatf("OFFSET_%0d reads %h, not sign-extended", k, data));
          end
          TERM_GAIN: begin
            values[k][t] = int'(data[15:0]);
            if (data[31:16] !== 16'h0 || data[15:0] < 12288 || data[15:0] > 20480)
              fail($sformatf("GAIN_%0d reads %h, outside 12288 to 20480", k, data));
          end
          TERM_SKEW: begin
            values[k][t] = int'($signed(data[11:0]));
            if (data[31:12] !== {20{data[11]}})
              fail($sformatf("SKEW_%0d reads %h, not sign-extended", k, data));
          end
          default: begin
            values[k][t] = int'($signed(data[9:0]));
            if (data[31:10] !== {22{data[9]}})
              fail($sformatf("BW_%0d reads %h, not sign-extended", k, data));
          end
        endcase
      end
  endtask

  // trims are the top bits of the skew and bandwidth terms
  task automatic check_trims(int values [8][4]);
    for (int k = 0; k < 8; k++) begin
      expect_equal($sformatf("trim_skew of sub-channel %0d", k), int'($signed(trim_skew[7 * k +: 7])), values[k][TERM_SKEW] >>> 5);
      expect_equal($sformatf("trim_bw of sub-channel %0d", k), int'($signed(trim_bw[5 * k +: 5])), values[k][TERM_BW] >>> 5);
    end
  endtask

  // snapshots
  longint snap_cycles;
  longint snap_comparisons;
  int snap_pick;
  int snap_ref;
  int first_pick;
  longint snap_design_cycle;
  int ref_checks = 0;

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
    if (data[31:16] !== 16'h0)
      fail($sformatf("SNAP_LAST_PICK reads %h", data));
    host.read(ADDR_SNAP_LAST_REF, data);
    snap_ref = int'(data);
    if (data[31:17] !== {15{data[17]}})
      fail($sformatf("SNAP_LAST_REF reads %h, not a sign-extended 18-bit value", data));
  endtask

  function automatic longint full_pick(int pick, longint at_cycle);
    longint now = at_cycle / 2;
    return now - ((now - longint'(pick)) & 64'hFFFF);
  endfunction

  // picks that the schedule skipped at each slip of adc_frame, from the first pick after it on
  int slips = 0;
  longint slip_pick [16];
  longint slip_skipped [16];
  longint slip_strobe [16];
  int slip_words [16];

  function automatic longint scheduled_pick(longint j);
    longint result = j;
    for (int i = 0; i < slips; i++)
      if (j >= slip_pick[i])
        result += slip_skipped[i];
    return result;
  endfunction

  function automatic void pick_window(longint j, output longint base, output int phase, output longint compare_cycle);
    longint pick_cycle;
    longint absolute;
    int sub;
    int position;
    int weighted;
    pick_place(scheduled_pick(j), pick_cycle, sub);
    absolute = pick_cycle + 32 * core_base_frame;
    position = 8 * int'(absolute % 32) + sub;
    weighted = 23 * position + align;
    base = 46 * (absolute / 32) + floor_div(weighted, 128) - 23;
    phase = weighted - 128 * floor_div(weighted, 128);
    compare_cycle = pick_cycle + 8 + (pick_cycle % 2) + 2 * lag + 1;

    // a strobe between the pick and its read-back moves the time base on by the words it skipped
    for (int i = 0; i < slips; i++)
      if (pick_cycle < slip_strobe[i] - slip_words[i] && compare_cycle >= slip_strobe[i] - slip_words[i])
        compare_cycle += slip_words[i];
  endfunction

  // the last valid comparison against the bench's own interpolation of the samples it delivered
  longint restart_cycle = -(64'd1 << 40);
  int restart_epoch = 0;

  // fresh base F0 of the last restart at a renumbered word 0, as an absolute reference index
  longint fresh_cycle = -(64'd1 << 40);
  longint fresh_base = -(64'd1 << 40);

  task automatic check_snapshot_ref();
    longint j;
    longint base;
    longint compare_cycle;
    int phase;
    int wanted;
    if (snap_comparisons == 0)
      return;
    j = full_pick(snap_pick, snap_design_cycle);
    pick_window(j, base, phase, compare_cycle);
    checks++;
    ref_checks++;
    if (compare_cycle > fresh_cycle + 8 && base < fresh_base)
      fail($sformatf("pick %0d, compared in cycle %0d, has its window at %0d, below F0 %0d of the restart in cycle %0d", j,
                     compare_cycle, base, fresh_base, fresh_cycle));
    if (!interpolate(base, phase, wanted)) begin
      fail($sformatf("pick %0d was compared on reference samples %0d to %0d, not delivered in one stretch", j, base, base + 47));
      return;
    end
    if (compare_cycle > restart_cycle + 8 && ref_epoch[int'(base % RING)] < restart_epoch)
      fail($sformatf("pick %0d, compared in cycle %0d, used history from before the restart in cycle %0d", j, compare_cycle, restart_cycle));
    if (wanted != snap_ref)
      fail($sformatf("r of pick %0d (phase %0d, base %0d): expected %0d, read %0d", j, phase, base, wanted, snap_ref));
  endtask

  task automatic check_counts();
    logic [31:0] data;
    if (snap_comparisons == 0) begin
      fail("no valid comparison since RUN rose");
      return;
    end
    host.read(ADDR_FIRST_PICK, data);
    first_pick = int'(data[15:0]);
    expect_equal($sformatf("SNAP_COMPARISONS against SNAP_LAST_PICK %0d - FIRST_PICK %0d + 1", snap_pick, first_pick),
                 snap_comparisons, ((snap_pick - first_pick) & 16'hFFFF) + 1);
  endtask

  // exact correction while the terms stand still, and the latency that gives it
  longint history_x [1024][8];
  longint history_y [1024][8];
  int correction_latency = -1;

  task automatic check_correction(int values [8][4], int count);
    longint start;
    int matched;
    int found = -1;
    int previous_mode = adc.mode;
    adc.mode = ADC_RANDOM;
    wait_cycles(16);
    next_core_edge();
    start = cycle + 1;
    for (int i = 0; i < count + 16; i++) begin
      next_core_edge();
      for (int k = 0; k < 8; k++) begin
        history_x[int'(cycle % 1024)][k] = int'($signed(adc_data[14 * k +: 14]));
        history_y[int'(cycle % 1024)][k] = int'($signed(cor_data[16 * k +: 16]));
      end
    end
    for (int latency = 1; latency <= 12; latency++) begin
      matched = 0;
      for (longint m = start; m < start + count; m++)
        for (int k = 0; k < 8; k++)
          if (history_y[int'((m + latency) % 1024)][k] == correct(int'(history_x[int'(m % 1024)][k]), values[k][TERM_OFFSET], values[k][TERM_GAIN]))
            matched++;
      if (matched == 8 * count && found < 0)
        found = latency;
    end
    checks++;
    if (found < 0) begin
      for (int k = 0; k < 8; k++)
        $display("  sub-channel %0d: x %0d, offset %0d, gain %0d, expected %0d, cor_data six cycles later %0d", k,
                 history_x[int'(start % 1024)][k], values[k][TERM_OFFSET], values[k][TERM_GAIN],
                 correct(int'(history_x[int'(start % 1024)][k]), values[k][TERM_OFFSET], values[k][TERM_GAIN]),
                 history_y[int'((start + 6) % 1024)][k]);
      fail("cor_data matches the correction of adc_data at no latency from 1 to 12 cycles");
    end else begin
      correction_latency = found;
      expect_equal("correction latency in core cycles", found, 6);
    end
    adc.mode = previous_mode;
  endtask

  // observers
  bit watch_trims = 1'b0;
  longint trim_changed [8];
  logic [55:0] trim_skew_before;
  logic [39:0] trim_bw_before;
  int trim_changes = 0;

  // outputs are read in mid-cycle, away from the edge that changes them
  always @(negedge clk_core) begin
    if (rst_core_n && cycle > core_release_cycle + 3) begin
      if ($isunknown(trim_skew) || $isunknown(trim_bw))
        fail("trim outputs unknown out of reset");
      if (cycle > core_release_cycle + 12 && $isunknown(cor_data))
        fail("cor_data unknown more than six words after reset");
    end
    if (watch_trims && rst_core_n) begin
      for (int k = 0; k < 8; k++) begin
        if (trim_skew[7 * k +: 7] != trim_skew_before[7 * k +: 7] || trim_bw[5 * k +: 5] != trim_bw_before[5 * k +: 5]) begin
          trim_changes++;
          if (cycle - trim_changed[k] < 13)
            fail($sformatf("trims of sub-channel %0d changed twice within 13 cycles", k));
          if (step_skew <= 5 && (int'($signed(trim_skew[7 * k +: 7])) - int'($signed(trim_skew_before[7 * k +: 7])) > 1 ||
                                 int'($signed(trim_skew[7 * k +: 7])) - int'($signed(trim_skew_before[7 * k +: 7])) < -1))
            fail($sformatf("trim_skew of sub-channel %0d moved by more than one code", k));
          trim_changed[k] = cycle;
        end
      end
    end
    trim_skew_before <= trim_skew;
    trim_bw_before <= trim_bw;
  end

  // setups
  task automatic use_workload_signal();
    tone_count = 4;
    tone_amplitude[0] = 2800.0;
    tone_frequency[0] = 0.0137;
    tone_phase[0] = 0.3;
    tone_amplitude[1] = 2300.0;
    tone_frequency[1] = 0.0313;
    tone_phase[1] = 1.9;
    tone_amplitude[2] = 1700.0;
    tone_frequency[2] = 0.0479;
    tone_phase[2] = 4.1;
    tone_amplitude[3] = 900.0;
    tone_frequency[3] = 0.0581;
    tone_phase[3] = 2.6;
    signal_scale = 1.0;
  endtask

  task automatic inject_workload_mismatch();
    real offsets [8] = '{12.0, -9.0, 17.0, -4.0, 6.0, -15.0, 3.0, 10.0};
    real gains [8] = '{0.008, -0.006, 0.003, -0.009, 0.005, -0.002, 0.007, -0.004};
    int skews [8] = '{2, -3, 1, 4, -2, 0, -4, 3};
    int widths [8] = '{1, -2, 3, 0, -3, 2, -1, 4};
    for (int k = 0; k < 8; k++) begin
      adc.offset_lsb[k] = offsets[k];
      adc.gain_error[k] = gains[k];
      adc.skew_ns[k] = skews[k] * SKEW_LSB_NS;
      adc.bw_ns2[k] = widths[k] * BW_LSB_NS2;
    end
  endtask

  // terms that cancel the injected mismatch
  task automatic expect_cancelling_terms(real tap_gain);
    for (int k = 0; k < 8; k++) begin
      expected[k][TERM_OFFSET] = $rtoi(adc.offset_lsb[k] * 16.0 + (adc.offset_lsb[k] < 0 ? -0.5 : 0.5));
      expected[k][TERM_GAIN] = $rtoi(16384.0 * tap_gain / (1.0 + adc.gain_error[k]) + 0.5);
      expected[k][TERM_SKEW] = $rtoi(adc.skew_ns[k] / SKEW_LSB_NS + (adc.skew_ns[k] < 0 ? -0.5 : 0.5));
      expected[k][TERM_BW] = $rtoi(adc.bw_ns2[k] / BW_LSB_NS2 + (adc.bw_ns2[k] < 0 ? -0.5 : 0.5));
    end
    tolerance[TERM_OFFSET] = 32;
    tolerance[TERM_GAIN] = 82;
    tolerance[TERM_SKEW] = 2;
    tolerance[TERM_BW] = 2;
  endtask

  task automatic check_convergence(string when, bit offset_gain, bit skew_bw);
    check_mean_convergence(when, offset_gain, skew_bw, 1, 0);
  endtask

  // sign-sign steps leave each term dithering about its converged value, so a run may judge the mean of several reads
  task automatic check_mean_convergence(string when, bit offset_gain, bit skew_bw, int reads, int spacing);
    string names [4] = '{"offset", "gain", "skew trim", "bandwidth trim"};
    real mean [8][4];
    for (int k = 0; k < 8; k++)
      for (int t = 0; t < 4; t++)
        mean[k][t] = 0.0;
    for (int i = 0; i < reads; i++) begin
      if (i > 0)
        wait_cycles(spacing);
      read_terms(terms);
      for (int k = 0; k < 8; k++)
        for (int t = 0; t < 4; t++)
          mean[k][t] += real'(t < 2 ? terms[k][t] : (terms[k][t] >>> 5)) / real'(reads);
    end
    for (int k = 0; k < 8; k++) begin
      $display("  %s: sub-channel %0d offset %0.1f (%0d) gain %0.1f (%0d) skew trim %0.2f (%0d) bw trim %0.2f (%0d)", when, k,
               mean[k][0], expected[k][0], mean[k][1], expected[k][1], mean[k][2], expected[k][2], mean[k][3], expected[k][3]);
      for (int t = 0; t < 4; t++) begin
        if ((t < 2 && !offset_gain) || (t >= 2 && !skew_bw))
          continue;
        checks++;
        if (mean[k][t] > expected[k][t] + tolerance[t] || mean[k][t] < expected[k][t] - tolerance[t])
          fail($sformatf("%s: %s of sub-channel %0d is %0.2f, expected %0d within %0d", when, names[t], k, mean[k][t],
                         expected[k][t], tolerance[t]));
      end
    end
  endtask

  task automatic load_tap_file();
    int file;
    file = $fopen("tests/cases/taps.hex", "r");
    if (file == 0) begin
      fail("tests/cases/taps.hex cannot be read");
      for (int a = 0; a < TAP_WORDS; a++)
        taps[a] = 32'h0;
      return;
    end
    $fclose(file);
    $readmemh("tests/cases/taps.hex", taps);
  endtask

  // resets

  // a release within a few ps of a clk_core edge leaves open which edge is the first after it, so it waits
  task automatic leave_core_edges();
    real phase = $realtime - core_start;
    phase = phase - core_period * $floor(phase / core_period);
    if (phase < 0.3 || phase > core_period - 0.3)
      #(0.6);
  endtask

  // between two clk_core edges cycle is the word at the port, whose period ends at the first edge after a
  // release; the first strobe of a later period counts, so the time base starts at frame cycle / 32 + 1
  task automatic hold_resets(bit core, bit ref_domain, bit reg_domain, real length);
    longint asserted = design_cycle();
    if (core) rst_core_n = 1'b0;
    if (ref_domain) rst_ref_n = 1'b0;
    if (reg_domain) rst_reg_n = 1'b0;
    #(length);
    if (core)
      leave_core_edges();
    if (core) begin
      rst_core_n = 1'b1;
      core_release_cycle = cycle;
      core_base_frame = cycle / 32 + 1;
    end
    if (ref_domain) rst_ref_n = 1'b1;
    if (reg_domain) rst_reg_n = 1'b1;
    if (core || ref_domain) begin
      reference.restart();
      restart_epoch = reference.epoch;
      restart_cycle = core ? -16 : asserted;
    end
  endtask

  // asserts the resets at frame position 12 so that each release falls mid-frame
  task automatic reset_domains(bit core, bit ref_domain, bit reg_domain, real phase);
    wait_frame_cycle(12);
    #(phase);
    hold_resets(core, ref_domain, reg_domain, reset_length());
  endtask

  // the time base starts after the tap load, so that the run meets the reference index wrap late
  task automatic start_frames();
    start_core_frames();
    start_reference_frames();
    wait_cycles(96);
  endtask

  // frames_on changes in mid-frame and between edges, so the model's next strobe is the one at the base
  task automatic start_core_frames();
    wait_mid_frame();
    core_base_frame = cycle / 32 + 1;
    adc.frames_on = 1'b1;
  endtask

  task automatic wait_mid_frame();
    wait_frame_cycle(16);
    #(core_period / 4.0);
  endtask

  // the first reference frame follows the adc_frame that starts the time base, never precedes it
  task automatic start_reference_frames();
    while (cycle < 32 * core_base_frame)
      next_core_edge();
    reference.restart();
    restart_epoch = reference.epoch;
    reference.frames_on = 1'b1;
  endtask

  task automatic start_closed_loop();
    use_workload_signal();
    inject_workload_mismatch();
    expect_cancelling_terms(1.0);
    load_tap_file();
    adc.mode = ADC_SIGNAL;
    reference.mode = REF_SIGNAL;
    reference.align = align;
    adc.frames_on = 1'b0;
    reference.frames_on = 1'b0;
    wait_cycles(40);
    reset_domains(1, 1, 1, 0.7);
    wait_cycles(4);
    load_taps();
    write_register(ADDR_CTRL, 32'hF0);
    start_frames();
  endtask

  task automatic set_run(bit run);
    write_register(ADDR_CTRL, run ? 32'hF1 : 32'hF0);
  endtask

  task automatic run_with_snapshots(longint count, int interval, bit counts);
    longint stop = cycle + count;
    longint previous = -1;
    while (cycle < stop) begin
      wait_cycles(interval);
      snapshot();
      check_snapshot_ref();
      if (counts) begin
        check_counts();
        if (snap_comparisons == previous)
          fail($sformatf("no valid comparison in the %0d cycles before the snapshot, SNAP_LAST_PICK %0d", interval, snap_pick));
        previous = snap_comparisons;
      end
    end
  endtask

  // every phase of every sub-channel among the picks compared since the last reload
  task automatic check_phase_coverage(longint from_pick, longint to_pick);
    bit seen [8][128];
    int phases;
    int total = 0;
    longint base;
    longint compare_cycle;
    int phase;
    longint pick_cycle;
    int sub;
    for (int k = 0; k < 8; k++)
      for (int p = 0; p < 128; p++)
        seen[k][p] = 0;
    for (longint j = from_pick; j <= to_pick; j++) begin
      pick_place(j, pick_cycle, sub);
      pick_window(j, base, phase, compare_cycle);
      seen[sub][phase] = 1;
    end
    for (int k = 0; k < 8; k++) begin
      phases = 0;
      for (int p = 0; p < 128; p++)
        phases += seen[k][p];
      total += phases;
      expect_equal($sformatf("phases met by sub-channel %0d", k), phases, 16);
    end
    expect_equal("phases met by all sub-channels", total, 128);
  endtask

  // update loop, from the stated cycle of the sum to the first corrected word that uses the stepped term
  localparam int LOOP_LIMIT = 7;
  localparam int LOOP_SEARCH = 40;
  localparam int LOOP_RECORD = 2048;
  localparam int LOOP_EVENTS = 128;
  localparam logic [15:0] STEP_RESET = 16'h3322;

  int loop_x [LOOP_RECORD][8];
  int loop_y [LOOP_RECORD][8];
  longint loop_start;
  longint loop_end;
  int loop_frozen [8][2];
  int loop_events [8];
  longint loop_sum [8][LOOP_EVENTS];
  int loop_offset [8][LOOP_EVENTS];
  int loop_gain [8][LOOP_EVENTS];
  int update_loop = -1;

  task automatic record_loop();
    longint index;
    do begin
      next_core_edge();
      index = cycle - loop_start;
      if (index >= 0 && index < LOOP_RECORD)
        for (int k = 0; k < 8; k++) begin
          loop_x[index][k] = int'($signed(adc_data[14 * k +: 14]));
          loop_y[index][k] = int'($signed(cor_data[16 * k +: 16]));
        end
    end while (cycle < adc.clip_to + 2 * lag + 400);
    loop_end = cycle;
  endtask

  function automatic int loop_sample(longint m, int k);
    return loop_x[int'(m - loop_start)][k];
  endfunction

  function automatic bit end_code(int x);
    return x == 8191 || x == -8192;
  endfunction

  function automatic int saturate(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // the steps that the comparisons after the frozen stretch must make, each at the stated cycle of its sum
  function automatic bit predict_steps();
    longint frame_base = 32 * core_base_frame;
    longint pick_cycle;
    longint m;
    longint sum_cycle;
    longint base;
    longint ignored;
    int sub;
    int phase;
    int r;
    int x;
    int y;
    int offset_now [8];
    int gain_now [8];
    bit over;
    bit negative;
    for (int k = 0; k < 8; k++) begin
      loop_events[k] = 0;
      offset_now[k] = loop_frozen[k][0];
      gain_now[k] = loop_frozen[k][1];
    end
    for (longint j = (loop_start - frame_base) / 2 - 2; j <= (loop_end - frame_base) / 2 + 2; j++) begin
      pick_place(j, pick_cycle, sub);
      m = pick_cycle + frame_base;
      sum_cycle = pick_cycle + (pick_cycle % 2 == 0 ? 10 : 9) + 2 * lag + 1 + 16 + frame_base;
      if (m <= loop_start || m >= loop_end || sum_cycle > loop_end)
        continue;
      x = loop_sample(m, sub);
      over = end_code(x) || end_code(sub == 0 ? loop_sample(m - 1, 7) : loop_sample(m, sub - 1)) ||
             end_code(sub == 7 ? loop_sample(m + 1, 0) : loop_sample(m, sub + 1));
      pick_window(j, base, phase, ignored);
      if (!interpolate(base, phase, r)) begin
        fail($sformatf("pick %0d of the loop measurement lies on reference samples %0d to %0d, not delivered", j, base, base + 47));
        return 0;
      end
      for (int i = 0; i < 48; i++)
        over |= ref_value[int'((base + i) % RING)] == 2047 || ref_value[int'((base + i) % RING)] == -2048;
      y = correct(x, offset_now[sub], gain_now[sub]);
      if (over || y == r)
        continue;
      if (loop_events[sub] == LOOP_EVENTS) begin
        fail("too many steps in the loop measurement");
        return 0;
      end
      negative = y < r;
      offset_now[sub] = saturate(offset_now[sub] + (negative ? -1 : 1) * (1 << STEP_RESET[3:0]), -32768, 32767);
      gain_now[sub] = saturate(gain_now[sub] + (negative == (x < 0) ? -1 : 1) * (1 << STEP_RESET[7:4]), 12288, 20480);
      loop_sum[sub][loop_events[sub]] = sum_cycle;
      loop_offset[sub][loop_events[sub]] = offset_now[sub];
      loop_gain[sub][loop_events[sub]] = gain_now[sub];
      loop_events[sub]++;
    end
    return 1;
  endfunction

  // word m takes the offset operand of cycle m + 1 and the gain operand of cycle m + 2, and leaves in m + 6;
  // returns the words that match before the first that does not
  function automatic longint loop_match(int offset_loop, int gain_loop, longint first_word, longint last_word);
    int offset;
    int gain;
    int offset_index;
    int gain_index;
    longint matched = 0;
    for (int k = 0; k < 8; k++) begin
      offset = loop_frozen[k][0];
      gain = loop_frozen[k][1];
      offset_index = 0;
      gain_index = 0;
      for (longint m = first_word; m <= last_word; m++) begin
        while (offset_index < loop_events[k] && loop_sum[k][offset_index] + offset_loop <= m + 1)
          offset = loop_offset[k][offset_index++];
        while (gain_index < loop_events[k] && loop_sum[k][gain_index] + gain_loop <= m + 2)
          gain = loop_gain[k][gain_index++];
        if (loop_y[int'(m + 6 - loop_start)][k] != correct(loop_sample(m, k), offset, gain))
          return matched;
        matched++;
      end
    end
    return matched;
  endfunction

  task automatic measure_update_loop();
    logic [31:0] data;
    longint first_word;
    longint last_word;
    longint words;
    longint matched;
    longint best = -1;
    int best_offset = 0;
    int best_gain = 0;
    int offset_loop;
    int gain_loop;
    int fits = 0;
    int fit_offset = -1;
    int fit_gain = -1;
    int steps = 0;

    // over-range picks cannot step, so the terms stand still and are read exactly
    next_core_edge();
    loop_start = cycle + 2;
    adc.clip_to = longint'(1) << 40;
    adc.clip_from = loop_start;
    fork
      record_loop();
      begin
        wait_cycles(2 * lag + 60);
        for (int k = 0; k < 8; k++) begin
          read_register(term_address(k, TERM_OFFSET), data);
          loop_frozen[k][0] = int'($signed(data[15:0]));
          read_register(term_address(k, TERM_GAIN), data);
          loop_frozen[k][1] = int'(data[15:0]);
        end
        next_core_edge();
        adc.clip_to = cycle + 4;
      end
    join
    adc.clip_from = longint'(1) << 40;
    checks++;
    if (loop_end - loop_start >= LOOP_RECORD) begin
      fail($sformatf("loop measurement took %0d cycles, more than its record holds", loop_end - loop_start));
      return;
    end
    if (!predict_steps())
      return;
    for (int k = 0; k < 8; k++)
      steps += loop_events[k];

    // every pair of loop lengths against cor_data, from before the first step to the end of the record
    first_word = adc.clip_to - 8;
    last_word = loop_end - 6;
    words = 8 * (last_word - first_word + 1);
    for (int pair = 0; pair < (LOOP_SEARCH + 1) * (LOOP_SEARCH + 1); pair++) begin
      offset_loop = pair / (LOOP_SEARCH + 1);
      gain_loop = pair % (LOOP_SEARCH + 1);
      matched = loop_match(offset_loop, gain_loop, first_word, last_word);
      if (matched == words) begin
        fits++;
        fit_offset = offset_loop;
        fit_gain = gain_loop;
      end
      if (matched > best) begin
        best = matched;
        best_offset = offset_loop;
        best_gain = gain_loop;
      end
    end
    $display("  update loop: %0d steps predicted, %0d words of cor_data, %0d fits, offset %0d and gain %0d cycles",
             steps, words, fits, fit_offset, fit_gain);
    if (fits == 0) begin
      fail($sformatf("cor_data fits no update loop of 0 to %0d cycles (best: offset %0d, gain %0d, %0d of %0d words)",
                     LOOP_SEARCH, best_offset, best_gain, best, words));
      return;
    end
    if (fits > 1) begin
      fail($sformatf("cor_data fits %0d update loops, so the loop is not determined", fits));
      return;
    end
    update_loop = fit_offset > fit_gain ? fit_offset : fit_gain;
    $display("FIGURE update_loop_cycles %0d", update_loop);
    if (update_loop > LOOP_LIMIT)
      fail($sformatf("update loop of %0d cycles from the interpolator sum to the correction operands, above %0d",
                     update_loop, LOOP_LIMIT));
  endtask

  // run 1: sustained workload
  task automatic test_workload();
    longint cycles_before;
    longint comparisons_before;
    longint cycles_after;
    longint comparisons_after;
    longint first;
    fast_register_port();
    start_closed_loop();
    watch_trims = 1'b1;
    set_run(1);
    run_with_snapshots(40000, 2000, 1);
    snapshot();
    check_snapshot_ref();
    check_counts();
    cycles_before = snap_cycles;
    comparisons_before = snap_comparisons;
    run_with_snapshots(20200, 4000, 1);
    snapshot();
    check_snapshot_ref();
    check_counts();
    cycles_after = snap_cycles;
    comparisons_after = snap_comparisons;
    checks++;
    if (comparisons_after - comparisons_before < 10000)
      fail($sformatf("only %0d comparisons between the snapshots", comparisons_after - comparisons_before));
    else
      $display("FIGURE comparison_interval_cycles %0.3f", real'(cycles_after - cycles_before) / real'(comparisons_after - comparisons_before));
    first = full_pick(first_pick, snap_design_cycle);
    check_phase_coverage(first, full_pick(snap_pick, snap_design_cycle));
    check_convergence("workload", 1, 1);
    measure_update_loop();
    watch_trims = 1'b0;
    set_run(0);
    wait_cycles(64);
    read_terms(terms);
    check_trims(terms);
    check_correction(terms, 256);
    if (correction_latency > 0)
      $display("FIGURE correction_latency_cycles %0d", correction_latency);
  endtask

  // an odd constant reference code times a tap sum of 1024 n + 512 puts S + 512 on a multiple of 1024, so a sum
  // that is 4 low anywhere changes r. Taps 32 to 39 sum to 4 and taps 40 to 47 to 0 modulo 8, which sets bit 2
  // in the partial sums of the upper window half. Only taps 0, 32 and 40 change (word 2p of macros 0, 8 and 10).
  localparam int BOUNDARY_LEVEL = 1235;
  localparam int BOUNDARY_MACROS [3] = '{0, 8, 10};

  function automatic int modulo(int value, int base);
    return ((value % base) + base) % base;
  endfunction

  function automatic void set_low_tap(int macro, int phase, int value);
    taps[256 * macro + 2 * phase][15:0] = 16'(value);
  endfunction

  task automatic boundary_taps();
    int lower;
    int upper;
    int total;
    for (int p = 0; p < 128; p++) begin
      lower = 0;
      upper = 0;
      for (int i = 32; i < 40; i++)
        lower += tap(i, p);
      for (int i = 40; i < 48; i++)
        upper += tap(i, p);
      set_low_tap(8, p, tap(32, p) + 4 - modulo(lower, 8));
      set_low_tap(10, p, tap(40, p) - modulo(upper, 8));
      total = 0;
      for (int i = 0; i < 48; i++)
        total += tap(i, p);
      set_low_tap(0, p, tap(0, p) + modulo(512 - total + 512, 1024) - 512);
      total = 0;
      for (int i = 0; i < 48; i++)
        total += tap(i, p);
      if (modulo(total, 1024) != 512)
        fail($sformatf("boundary taps of phase %0d sum to %0d", p, total));
      foreach (BOUNDARY_MACROS[m])
        host.write(tap_address(256 * BOUNDARY_MACROS[m] + 2 * p), taps[256 * BOUNDARY_MACROS[m] + 2 * p]);
    end
  endtask

  // run 2: taps through the register port
  task automatic test_taps();
    logic [31:0] data;
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_5555, 32'h5555_AAAA};
    fast_register_port();
    load_tap_file();
    use_workload_signal();
    inject_workload_mismatch();
    expect_cancelling_terms(1.0);
    adc.frames_on = 1'b1;
    reference.frames_on = 1'b1;
    wait_cycles(40);
    reset_domains(1, 1, 1, 2.1);
    for (int m = 0; m < 12; m++)
      for (int i = 0; i < 4; i++) begin
        host.write(tap_address(256 * m + 37 * i + 5), patterns[i]);
        host.read(tap_address(256 * m + 37 * i + 5), data);
        expect_equal($sformatf("TAP_%0d[%0d] pattern", m, 37 * i + 5), data, patterns[i]);
      end
    load_taps();
    read_taps_back();
    write_register(ADDR_CTRL, 32'hF0);
    set_run(1);
    run_with_snapshots(8000, 400, 1);

    check_register("STATUS while running", ADDR_STATUS, STATUS_WINDOW_VALID);
    host.write(tap_address(3 * 256 + 17), ~taps[3 * 256 + 17]);
    read_register(ADDR_STATUS, data);
    expect_equal("TAP_REFUSED after a refused tap write", data & ~STATUS_WINDOW_VALID, STATUS_TAP_REFUSED);
    write_register(ADDR_STATUS, STATUS_TAP_REFUSED);
    read_register(ADDR_STATUS, data);
    expect_equal("TAP_REFUSED after clearing it", data & ~STATUS_WINDOW_VALID, 0);
    check_register("refused tap read", tap_address(7 * 256 + 200), 32'h0);
    read_register(ADDR_STATUS, data);
    expect_equal("TAP_REFUSED after a refused tap read", data & ~STATUS_WINDOW_VALID, STATUS_TAP_REFUSED);
    run_with_snapshots(1000, 250, 1);
    set_run(0);
    check_register("tap word after the refused write", tap_address(3 * 256 + 17), taps[3 * 256 + 17]);
    check_register("tap word after the refused read", tap_address(7 * 256 + 200), taps[7 * 256 + 200]);

    // constant input on a rounding boundary of r
    tone_count = 1;
    tone_amplitude[0] = 4.0 * BOUNDARY_LEVEL;
    tone_frequency[0] = 0.0;
    tone_phase[0] = 1.5707963267948966;
    boundary_taps();
    wait_cycles(128);
    write_register(ADDR_CTRL, 32'h1);
    run_with_snapshots(1200, 300, 1);
    set_run(0);
  endtask

  // run 3: open loop against the model's cases
  logic [31:0] open_config [10];
  logic [31:0] open_pick_ref [65536];
  logic [31:0] open_terms [32768];

  task automatic test_open();
    int file;
    longint frames;
    longint run_cycle;
    int low;
    int count;
    int candidate;
    longint end_cycle;
    logic [31:0] data;
    fast_register_port();
    file = $fopen("tests/cases/open_config.hex", "r");
    if (file == 0) begin
      fail("tests/cases/open_config.hex cannot be read");
      return;
    end
    $fclose(file);
    $readmemh("tests/cases/open_config.hex", open_config);
    frames = open_config[0];
    align = int'($signed(open_config[2][13:0]));
    lag = int'(open_config[4][7:0]);
    step_skew = int'(open_config[3][11:8]);
    run_cycle = open_config[7];
    low = int'(open_config[8]);
    count = int'(open_config[9]);
    if (frames < 4 || 32 * frames > 65536 || count < 1 || 32 * count > 32768) begin
      fail("open_config.hex holds sizes outside the bench's arrays");
      return;
    end
    $readmemh("tests/cases/open_pick_ref.hex", open_pick_ref, 0, int'(16 * frames) - 1);
    $readmemh("tests/cases/open_terms.hex", open_terms, 0, 32 * count - 1);
    load_tap_file();

    adc.frames_on = 1'b0;
    reference.frames_on = 1'b0;
    adc.mode = ADC_FILE;
    reference.mode = REF_FILE;
    wait_cycles(40);
    reset_domains(1, 1, 1, 3.3);
    wait_cycles(4);
    load_taps();
    read_taps_back();
    write_register(ADDR_ALIGN, open_config[2]);
    write_register(ADDR_STEP, open_config[3]);
    write_register(ADDR_LAG, open_config[4]);
    write_register(ADDR_TIMEOUT, open_config[5]);
    write_register(ADDR_SETTLE, open_config[6]);
    write_register(ADDR_CTRL, open_config[1] & ~32'h1);

    // both streams start at the next frame edge, which becomes cycle 0
    wait_mid_frame();
    core_base_frame = cycle / 32 + 1;
    adc.load("tests/cases/open_adc.hex", 32 * core_base_frame, 32 * frames);
    reference.load("tests/cases/open_ref.hex", 23 * core_base_frame, 23 * frames);
    adc.frames_on = 1'b1;
    start_reference_frames();

    while (design_cycle() < run_cycle)
      next_core_edge();
    @(posedge clk_reg);
    host.present(1'b1, ADDR_CTRL, open_config[1]);
    host.raise();
    @(posedge clk_reg);
    host.finish(data);

    end_cycle = 32 * frames + 4 * lag + 256;
    while (design_cycle() < 32 * frames) begin
      wait_cycles(300);
      snapshot();
      if (snap_comparisons == 0)
        continue;
      if (snap_pick < 16 * frames && open_pick_ref[snap_pick] != 32'h8000_0000) begin
        ref_checks++;
        expect_equal($sformatf("r of pick %0d", snap_pick), snap_ref, int'(open_pick_ref[snap_pick]));
      end
      check_counts();
    end
    while (design_cycle() < end_cycle)
      next_core_edge();

    read_register(ADDR_FIRST_PICK, data);
    candidate = int'(data[15:0]) - low;
    $display("  FIRST_PICK %0d, candidate %0d of %0d", data[15:0], candidate, count);
    read_terms(terms);
    checks++;
    if (candidate < 0 || candidate >= count)
      fail($sformatf("FIRST_PICK %0d lies outside the model's candidates %0d to %0d", data[15:0], low, low + count - 1));
    else
      for (int k = 0; k < 8; k++)
        for (int t = 0; t < 4; t++)
          expect_equal($sformatf("term %0d of sub-channel %0d after the open-loop run", t, k), terms[k][t],
                       int'(open_terms[32 * candidate + 4 * k + t]));
    check_trims(terms);
    check_correction(terms, 1000);
  endtask

  // run 4: registers and colliding requests
  task automatic test_registers();
    logic [31:0] data;
    int gain_patterns [6] = '{16'h3AAA, 16'h4555, 16'h3333, 16'h4CCC, 16'h3FFF, 16'h4E39};
    logic [15:0] unlisted [8] = '{16'h0020, 16'h0024, 16'h002C, 16'h0044, 16'h00FC, 16'h0180, 16'h4000, 16'hFFFC};
    int first_value;
    int values [4] = '{8000, -8000, 0, 1};
    reg_period = 40.0;
    use_workload_signal();
    inject_workload_mismatch();
    adc.frames_on = 1'b1;
    reference.frames_on = 1'b1;
    wait_cycles(40);
    reset_domains(1, 1, 1, 1.9);

    check_register("ID", ADDR_ID, 32'h5443_0018);
    check_register("CTRL after reset", ADDR_CTRL, 32'h0000_00F0);
    read_register(ADDR_STATUS, data);
    expect_equal("STATUS sticky bits after reset", data & 32'hFFFF_FFFE, 0);
    check_register("ALIGN after reset", ADDR_ALIGN, 0);
    check_register("STEP after reset", ADDR_STEP, 32'h3322);
    check_register("LAG after reset", ADDR_LAG, 24);
    check_register("TIMEOUT after reset", ADDR_TIMEOUT, 256);
    check_register("SETTLE after reset", ADDR_SETTLE, 24);
    check_register("SNAP_CYCLES after reset", ADDR_SNAP_CYCLES, 0);
    check_register("SNAP_COMPARISONS after reset", ADDR_SNAP_COMPARISONS, 0);
    check_register("SNAP_LAST_PICK after reset", ADDR_SNAP_LAST_PICK, 0);
    check_register("SNAP_LAST_REF after reset", ADDR_SNAP_LAST_REF, 0);
    check_register("FIRST_PICK after reset", ADDR_FIRST_PICK, 0);
    for (int k = 0; k < 8; k++) begin
      check_register($sformatf("OFFSET_%0d after reset", k), term_address(k, TERM_OFFSET), 0);
      check_register($sformatf("GAIN_%0d after reset", k), term_address(k, TERM_GAIN), 16384);
      check_register($sformatf("SKEW_%0d after reset", k), term_address(k, TERM_SKEW), 0);
      check_register($sformatf("BW_%0d after reset", k), term_address(k, TERM_BW), 0);
    end
    expect_equal("trim_skew after reset", trim_skew, 0);
    expect_equal("trim_bw after reset", trim_bw, 0);

    // unlisted addresses
    for (int i = 0; i < 8; i++) begin
      write_register(unlisted[i], 32'hFFFF_FFFF);
      check_register($sformatf("unlisted address %h", unlisted[i]), unlisted[i], 0);
    end
    check_register("CTRL after writes to unlisted addresses", ADDR_CTRL, 32'hF0);
    check_register("STEP after writes to unlisted addresses", ADDR_STEP, 32'h3322);
    check_register("GAIN_0 after writes to unlisted addresses", term_address(0, TERM_GAIN), 16384);

    // fields
    write_register(ADDR_CTRL, 32'hFFFF_FFFE);
    check_register("CTRL fields", ADDR_CTRL, 32'hF0);
    write_register(ADDR_CTRL, 32'h0);
    check_register("CTRL cleared", ADDR_CTRL, 32'h0);
    write_register(ADDR_ALIGN, 32'h0000_2000);
    check_register("ALIGN -8192", ADDR_ALIGN, 32'hFFFF_E000);
    write_register(ADDR_ALIGN, 32'hFFFF_1FFF);
    check_register("ALIGN 8191", ADDR_ALIGN, 32'h0000_1FFF);
    write_register(ADDR_ALIGN, 32'h0);
    write_register(ADDR_STEP, 32'hFFFF_FFFF);
    check_register("STEP fields", ADDR_STEP, 32'h0000_FFFF);
    write_register(ADDR_STEP, 32'h3322);
    write_register(ADDR_LAG, 32'hFFFF_FF08);
    check_register("LAG 8", ADDR_LAG, 8);
    write_register(ADDR_LAG, 200);
    check_register("LAG 200", ADDR_LAG, 200);
    write_register(ADDR_LAG, 24);
    write_register(ADDR_TIMEOUT, 32'hFFFF_ABCD);
    check_register("TIMEOUT fields", ADDR_TIMEOUT, 32'h0000_ABCD);
    write_register(ADDR_TIMEOUT, 256);
    write_register(ADDR_SETTLE, 32'hFFFF_FFC3);
    check_register("SETTLE fields", ADDR_SETTLE, 32'hC3);
    write_register(ADDR_SETTLE, 24);
    write_register(ADDR_SNAP_CYCLES, 32'h1234);
    check_register("SNAP_CYCLES is read-only", ADDR_SNAP_CYCLES, 0);
    write_register(ADDR_ID, 0);
    check_register("ID is read-only", ADDR_ID, 32'h5443_0018);

    // terms and their saturation
    for (int k = 0; k < 8; k++) begin
      write_register(term_address(k, TERM_OFFSET), 32'h0000_7FFF);
      check_register($sformatf("OFFSET_%0d 32767", k), term_address(k, TERM_OFFSET), 32'h0000_7FFF);
      write_register(term_address(k, TERM_OFFSET), 32'hFFFF_8000);
      check_register($sformatf("OFFSET_%0d -32768", k), term_address(k, TERM_OFFSET), 32'hFFFF_8000);
      write_register(term_address(k, TERM_GAIN), 32'h0000_0000);
      check_register($sformatf("GAIN_%0d written 0", k), term_address(k, TERM_GAIN), 12288);
      write_register(term_address(k, TERM_GAIN), 32'h0000_FFFF);
      check_register($sformatf("GAIN_%0d written 65535", k), term_address(k, TERM_GAIN), 20480);
      write_register(term_address(k, TERM_GAIN), 20480 - k);
      check_register($sformatf("GAIN_%0d in range", k), term_address(k, TERM_GAIN), 20480 - k);
      write_register(term_address(k, TERM_SKEW), 32'hFFFF_F800);
      check_register($sformatf("SKEW_%0d -2048", k), term_address(k, TERM_SKEW), 32'hFFFF_F800);
      expect_equal($sformatf("trim_skew %0d at -2048", k), int'($signed(trim_skew[7 * k +: 7])), -64);
      write_register(term_address(k, TERM_SKEW), 32'h0000_07FF);
      check_register($sformatf("SKEW_%0d 2047", k), term_address(k, TERM_SKEW), 32'h0000_07FF);
      expect_equal($sformatf("trim_skew %0d at 2047", k), int'($signed(trim_skew[7 * k +: 7])), 63);
      write_register(term_address(k, TERM_BW), 32'hFFFF_FE00);
      check_register($sformatf("BW_%0d -512", k), term_address(k, TERM_BW), 32'hFFFF_FE00);
      expect_equal($sformatf("trim_bw %0d at -512", k), int'($signed(trim_bw[5 * k +: 5])), -16);
      write_register(term_address(k, TERM_BW), 32'h0000_01FF);
      check_register($sformatf("BW_%0d 511", k), term_address(k, TERM_BW), 32'h0000_01FF);
      expect_equal($sformatf("trim_bw %0d at 511", k), int'($signed(trim_bw[5 * k +: 5])), 15);
    end

    // written terms reach the correction path
    for (int k = 0; k < 8; k++) begin
      write_register(term_address(k, TERM_OFFSET), 32'(-37 * k + 131));
      write_register(term_address(k, TERM_GAIN), 13000 + 900 * k);
      write_register(term_address(k, TERM_SKEW), 32'(100 * k - 400));
      write_register(term_address(k, TERM_BW), 32'(50 * k - 200));
    end
    read_terms(terms);
    for (int k = 0; k < 8; k++) begin
      expect_equal($sformatf("OFFSET_%0d written", k), terms[k][TERM_OFFSET], -37 * k + 131);
      expect_equal($sformatf("GAIN_%0d written", k), terms[k][TERM_GAIN], 13000 + 900 * k);
    end
    check_trims(terms);
    check_correction(terms, 200);
    for (int k = 0; k < 8; k++) begin
      write_register(term_address(k, TERM_OFFSET), 32'h7FFF);
      write_register(term_address(k, TERM_GAIN), 12288);
    end
    read_terms(terms);
    check_correction(terms, 100);
    for (int k = 0; k < 8; k++) begin
      write_register(term_address(k, TERM_OFFSET), 32'hFFFF_8000);
      write_register(term_address(k, TERM_GAIN), 20480);
    end
    read_terms(terms);
    check_correction(terms, 100);

    // gains whose bit pairs take every radix-4 digit in every sub-channel's multiplier
    foreach (gain_patterns[i]) begin
      for (int k = 0; k < 8; k++) begin
        terms[k][TERM_OFFSET] = 40 * k - 150 + 7 * i;
        terms[k][TERM_GAIN] = gain_patterns[(i + k) % $size(gain_patterns)];
        write_register(term_address(k, TERM_OFFSET), 32'(terms[k][TERM_OFFSET]));
        write_register(term_address(k, TERM_GAIN), 32'(terms[k][TERM_GAIN]));
      end
      check_correction(terms, 64);
    end

    for (int k = 0; k < 8; k++) begin
      write_register(term_address(k, TERM_OFFSET), 0);
      write_register(term_address(k, TERM_GAIN), 16384);
      write_register(term_address(k, TERM_SKEW), 0);
      write_register(term_address(k, TERM_BW), 0);
    end

    // counters follow RUN
    fast_register_port();
    load_tap_file();
    load_taps();
    expect_cancelling_terms(1.0);
    write_register(ADDR_CTRL, 32'hF1);
    wait_cycles(600);
    snapshot();
    checks++;
    if (snap_cycles < 560 || snap_cycles > 700)
      fail($sformatf("SNAP_CYCLES %0d some 600 cycles after RUN rose", snap_cycles));
    set_run(0);
    snapshot();
    first_value = int'(snap_cycles);
    checks++;
    if (snap_cycles < 600 || snap_cycles > 1000)
      fail($sformatf("SNAP_CYCLES %0d once RUN fell some 700 cycles after it rose", snap_cycles));
    wait_cycles(200);
    snapshot();
    expect_equal("SNAP_CYCLES with RUN at 0", snap_cycles, first_value);
    set_run(1);
    snapshot();
    checks++;
    if (snap_cycles > 100)
      fail($sformatf("SNAP_CYCLES %0d just after RUN rose again", snap_cycles));

    // a snapshot taken in the cycle in which a comparison is counted holds the counts before it
    wait_cycles(300);
    for (int i = 0; i < 60; i++) begin
      wait_cycles($urandom_range(1, 23));
      snapshot();
      check_counts();
      check_snapshot_ref();
    end

    // a term write that meets an LMS step keeps the written value
    for (int i = 0; i < 48; i++) begin
      int k = i % 8;
      write_register(term_address(k, TERM_OFFSET), 32'(values[i % 2]));
      read_register(term_address(k, TERM_OFFSET), data);
      checks++;
      if (int'($signed(data[15:0])) - values[i % 2] > 64 || int'($signed(data[15:0])) - values[i % 2] < -64)
        fail($sformatf("OFFSET_%0d written %0d while running reads %0d", k, values[i % 2], int'($signed(data[15:0]))));
      write_register(term_address(k, TERM_GAIN), (i % 2) ? 20480 : 12288);
      read_register(term_address(k, TERM_GAIN), data);
      checks++;
      if (int'(data) - ((i % 2) ? 20480 : 12288) > 128 || int'(data) - ((i % 2) ? 20480 : 12288) < -128)
        fail($sformatf("GAIN_%0d written while running reads %0d", k, data));
    end

    // tap access while running
    host.write(tap_address(5), 32'h1234_5678);
    read_register(ADDR_STATUS, data);
    expect_equal("TAP_REFUSED after a tap write while running", data & STATUS_TAP_REFUSED, STATUS_TAP_REFUSED);
    write_register(ADDR_STATUS, ~STATUS_TAP_REFUSED);
    read_register(ADDR_STATUS, data);
    expect_equal("TAP_REFUSED kept by a write of the other bits", data & STATUS_TAP_REFUSED, STATUS_TAP_REFUSED);
    write_register(ADDR_STATUS, STATUS_TAP_REFUSED);
    read_register(ADDR_STATUS, data);
    expect_equal("TAP_REFUSED cleared", data & STATUS_TAP_REFUSED, 0);
    set_run(0);
    check_register("tap word after a refused write", tap_address(5), taps[5]);
  endtask

  // run 5: each reset alone in mid-traffic
  task automatic test_resets();
    logic [31:0] data;
    real phases [3] = '{0.4, 3.7, 7.9};
    int earlier [8][4];
    fast_register_port();
    start_closed_loop();
    set_run(1);
    run_with_snapshots(24000, 3000, 1);
    check_convergence("before the resets", 1, 0);
    reg_period = 40.0;

    for (int i = 0; i < 3; i++) begin
      // register domain: a write in flight, then an access in the first cycle after release
      read_terms(earlier);
      wait_cycles(37 * i + 11);
      @(posedge clk_reg);
      host.present(1'b1, ADDR_SETTLE, 30 + i);
      host.raise();
      repeat (i) @(posedge clk_reg);
      #(phases[i]);
      fork
        hold_resets(0, 0, 1, reset_length());
        host.finish(data);
      join
      host.present(1'b0, ADDR_SETTLE, 0);
      @(posedge clk_reg);
      host.raise();
      host.finish(data);
      checks++;
      if (data != 24 && data != 30 + i)
        fail($sformatf("SETTLE reads %0d after a register reset during its write", data));
      write_register(ADDR_SETTLE, 24);
      check_register("CTRL after a register reset", ADDR_CTRL, 32'hF1);
      expect_equal("reg_ack low after the register reset", reg_ack, 0);
      read_terms(terms);
      for (int k = 0; k < 8; k++) begin
        checks++;
        if (terms[k][TERM_GAIN] - earlier[k][TERM_GAIN] > 200 || terms[k][TERM_GAIN] - earlier[k][TERM_GAIN] < -200 ||
            terms[k][TERM_OFFSET] - earlier[k][TERM_OFFSET] > 200 || terms[k][TERM_OFFSET] - earlier[k][TERM_OFFSET] < -200)
          fail($sformatf("terms of sub-channel %0d lost across a register reset", k));
      end
    end

    for (int i = 0; i < 3; i++) begin
      // reference domain
      wait_frame_cycle(9 + 5 * i);
      #(phases[i]);
      hold_resets(0, 1, 0, reset_length());
      @(posedge clk_reg);
      host.present(1'b0, ADDR_CTRL, 0);
      host.raise();
      host.finish(data);
      expect_equal("CTRL in the first access after a reference reset", data, 32'hF1);
      run_with_snapshots(3000, 150, 0);
    end
    check_convergence("after the reference resets", 1, 0);

    fast_register_port();
    for (int i = 0; i < 2; i++) begin
      // core domain, with a request pending across the release
      // the releases fall in the cycle of a strobe and in the cycle before it, where the synchronizer decides
      // whether that strobe starts the time base
      wait_frame_cycle(30 - i);
      #(phases[i]);
      fork
        hold_resets(1, 0, 0, reset_length());
        begin
          #(reset_length() / 2.0);
          expect_equal("trim_skew in core reset", trim_skew, 0);
          expect_equal("trim_bw in core reset", trim_bw, 0);
          @(posedge clk_reg);
          host.present(1'b1, ADDR_CTRL, 32'hF1);
          host.raise();
          host.finish(data);
        end
      join
      check_register("CTRL written while the core was in reset", ADDR_CTRL, 32'hF1);
      check_register("GAIN_0 after core reset", term_address(0, TERM_GAIN), 16384);
      run_with_snapshots(i == 0 ? 6000 : 24000, 300, 1);
    end
    check_convergence("after the core resets", 1, 0);
  endtask

  // run 6: resets at their minimum length, from a random start
  task automatic test_reset_min();
    logic [31:0] data;
    reg_period = 40.0;
    adc.mode = ADC_RANDOM;
    reference.mode = REF_SIGNAL;
    use_workload_signal();
    adc.frames_on = 1'b1;
    reference.frames_on = 1'b1;
    hold_resets(1, 1, 1, reset_length());
    @(posedge clk_reg);
    host.present(1'b0, ADDR_ID, 0);
    host.raise();
    host.finish(data);
    expect_equal("ID in the first cycle after all resets", data, 32'h5443_0018);
    check_register("CTRL after all resets", ADDR_CTRL, 32'hF0);
    expect_equal("trims after all resets", {trim_skew, trim_bw}, 0);
    expect_equal("reg_ack after all resets", reg_ack, 0);

    for (int domain = 0; domain < 3; domain++) begin
      write_register(ADDR_TIMEOUT, 300 + domain);
      write_register(term_address(domain, TERM_GAIN), 15000 + domain);
      reset_domains(domain == 0, domain == 1, domain == 2, 2.2 + domain);
      @(posedge clk_reg);
      host.present(1'b0, ADDR_TIMEOUT, 0);
      host.raise();
      host.finish(data);
      expect_equal($sformatf("TIMEOUT after reset of domain %0d alone", domain), data, domain == 0 ? 256 : 300 + domain);
      check_register($sformatf("GAIN_%0d after reset of domain %0d alone", domain, domain), term_address(domain, TERM_GAIN),
                     domain == 0 ? 16384 : 15000 + domain);
    end

    // a reset in each core cycle of a register transfer
    for (int domain = 0; domain < 3; domain++)
      for (int offset = 0; offset < (domain == 1 ? 6 : 40); offset++) begin
        write_register(ADDR_SETTLE, 100 + offset);
        @(posedge clk_reg);
        host.present(1'b1, ADDR_SETTLE, 40 + offset);
        @(posedge clk_reg);
        host.raise();
        #(real'(offset) * core_period + 1.3 + 0.7 * domain);
        fork
          hold_resets(domain == 0, domain == 1, domain == 2, reset_length());
          host.finish(data);
        join
        host.present(1'b0, ADDR_SETTLE, 0);
        @(posedge clk_reg);
        host.raise();
        host.finish(data);
        checks++;
        case (domain)
          0: if (data != 40 + offset && !(offset > 0 && data == 24))
               fail($sformatf("SETTLE reads %0d after a core reset in cycle %0d of its write", data, offset));
          1: if (data != 40 + offset)
               fail($sformatf("SETTLE reads %0d after a reference reset in cycle %0d of its write", data, offset));
          default: if (data != 40 + offset && data != 100 + offset)
               fail($sformatf("SETTLE reads %0d after a register reset in cycle %0d of its write", data, offset));
        endcase
        check_register("ID after a reset in a transfer", ADDR_ID, 32'h5443_0018);
      end

    // all three together at the minimum length, from mid-traffic
    reset_domains(1, 1, 1, 0.3);
    check_register("ID after all resets again", ADDR_ID, 32'h5443_0018);
    check_register("SETTLE after all resets again", ADDR_SETTLE, 24);
    host.write(tap_address(1000), 32'hC0DE_F00D);
    check_register("tap word after the resets", tap_address(1000), 32'hC0DE_F00D);
  endtask

  // run 7: the reference clock stops and restarts
  task automatic test_refstop();
    logic [31:0] data;
    int held [8][4];
    longint comparisons;
    longint stop_index;
    longint stop_cycle;
    fast_register_port();
    start_closed_loop();
    set_run(1);
    run_with_snapshots(20000, 2500, 1);
    watch_trims = 1'b1;

    wait (ref_index % 23 == 11);
    ref_running = 1'b0;
    wait_cycles(120);
    read_terms(held);
    wait_cycles(300);
    check_register("STATUS after the reference stopped", ADDR_STATUS, STATUS_REF_LOST);
    snapshot();
    comparisons = snap_comparisons;
    trim_changes = 0;
    wait_cycles(600);
    snapshot();
    expect_equal("comparisons while the reference is lost", snap_comparisons, comparisons);
    expect_equal("trim changes while the reference is lost", trim_changes, 0);
    read_terms(terms);
    for (int k = 0; k < 8; k++)
      for (int t = 0; t < 4; t++)
        expect_equal($sformatf("term %0d of sub-channel %0d held while the reference is lost", t, k), terms[k][t], held[k][t]);

    reference.restart();
    restart_epoch = reference.epoch;
    restart_cycle = design_cycle();
    ref_index = 23 * ((cycle + 40) / 32 + 1);
    ref_running = 1'b1;
    wait_cycles(100);
    read_register(ADDR_STATUS, data);
    expect_equal("REF_LOST after the reference restarted", data & STATUS_REF_LOST, 0);
    run_with_snapshots(16000, 200, 0);
    read_register(ADDR_FIRST_PICK, data);
    checks++;
    if (full_pick(int'(data[15:0]), design_cycle()) * 2 < restart_cycle)
      fail($sformatf("FIRST_PICK %0d is not after the realignment", data[15:0]));
    check_convergence("after the reference restarted", 1, 0);

    // a second stop resumes on the next word of the same frame position, so the word count runs on unbroken,
    // and after the timeout the words up to the next word 0 must still be dropped
    wait (ref_index % 23 == 11);
    stop_index = ref_index;
    stop_cycle = cycle;
    ref_running = 1'b0;
    wait_cycles(300);
    check_register("STATUS after the second stop", ADDR_STATUS, STATUS_REF_LOST);
    snapshot();
    comparisons = snap_comparisons;
    reference.restart();
    restart_epoch = reference.epoch;
    restart_cycle = design_cycle();
    ref_index = stop_index + 23 * ((cycle - stop_cycle + 40) / 32 + 1);
    ref_running = 1'b1;
    run_with_snapshots(2400, 200, 0);
    checks++;
    if (snap_comparisons == comparisons)
      fail("no valid comparison after the reference resumed within a frame");
    read_register(ADDR_FIRST_PICK, data);
    checks++;
    if (full_pick(int'(data[15:0]), design_cycle()) * 2 < restart_cycle)
      fail($sformatf("FIRST_PICK %0d is not after the second restart", data[15:0]));
  endtask

  // one snapshot after each rise of RUN, aimed at the first six comparisons, whose window was filled by a move in
  // every cycle; the wait follows SNAP_COMPARISONS, because the refill time varies with the pick schedule and the period
  task automatic refill_snapshots(int trials);
    bit seen [1:6] = '{default: 1'b0};
    int wait_length = 90;
    int target = 1;
    int t;
    for (t = 0; t < trials && target <= 6; t++) begin
      set_run(0);
      wait_cycles(20);
      set_run(1);
      wait_cycles(wait_length);
      snapshot();
      check_snapshot_ref();
      if (snap_comparisons == 0) begin
        wait_length += 6;
        continue;
      end
      check_counts();
      if (snap_comparisons <= 6)
        seen[snap_comparisons] = 1'b1;
      while (target <= 6 && seen[target])
        target++;
      wait_length += 2 * (target - int'(snap_comparisons));
      if (wait_length < 0)
        wait_length = 0;
    end
    checks++;
    if (target <= 6)
      fail($sformatf("no snapshot on comparison %0d after a rise of RUN in %0d tries", target, trials));
    $display("  refill: comparisons 1 to 6 after a rise of RUN met in %0d tries", t);
  endtask

  // run 8: RUN cleared, taps reloaded, RUN set again
  task automatic test_rerun();
    logic [31:0] data;
    int pick_before;
    fast_register_port();
    start_closed_loop();
    set_run(1);
    run_with_snapshots(16000, 2000, 1);
    refill_snapshots(32);
    set_run(0);
    for (int a = 0; a < TAP_WORDS; a++)
      taps[a] = {16'($signed(taps[a][31:16]) - ($signed(taps[a][31:16]) >>> 3)),
                 16'($signed(taps[a][15:0]) - ($signed(taps[a][15:0]) >>> 3))};
    load_taps();
    set_run(1);
    run_with_snapshots(24000, 300, 1);
    expect_cancelling_terms(0.875);
    check_convergence("after the tap reload", 1, 0);

    // ALIGN lowered by 64 reference samples while running puts every window base below the window, which reloads
    snapshot();
    pick_before = snap_pick;
    align = -8192;
    write_register(ADDR_ALIGN, 32'(align));
    wait_cycles(4 * lag + 64);
    read_register(ADDR_FIRST_PICK, data);
    checks++;
    if (((data[15:0] - pick_before) & 16'hFFFF) == 0 || ((data[15:0] - pick_before) & 16'hFFFF) > 2 * lag + 100)
      fail($sformatf("FIRST_PICK %0d after ALIGN fell, with SNAP_LAST_PICK %0d before", data[15:0], pick_before));
    run_with_snapshots(3000, 150, 0);
    checks++;
    if (((snap_pick - pick_before) & 16'hFFFF) < 1000)
      fail($sformatf("SNAP_LAST_PICK moved from %0d to %0d in 3000 cycles after ALIGN fell", pick_before, snap_pick));

  endtask

  // run 9: overload leaves offset and gain in place
  task automatic test_overload();
    int earlier [8][4];
    real fraction;
    fast_register_port();
    start_closed_loop();
    set_run(1);
    run_with_snapshots(24000, 3000, 1);
    check_convergence("before the overload", 1, 0);
    read_terms(earlier);
    signal_scale = 6.0;
    adc.samples = 0;
    adc.clipped = 0;
    run_with_snapshots(12000, 1000, 1);
    fraction = real'(adc.clipped) / real'(adc.samples);
    $display("  clipped fraction %0.3f", fraction);
    checks++;
    if (fraction < 0.6 || fraction > 0.75)
      fail($sformatf("the overload clips %0.3f of the samples", fraction));
    read_terms(terms);
    for (int k = 0; k < 8; k++) begin
      checks++;
      if (terms[k][TERM_OFFSET] - earlier[k][TERM_OFFSET] > 16 || terms[k][TERM_OFFSET] - earlier[k][TERM_OFFSET] < -16 ||
          terms[k][TERM_GAIN] - earlier[k][TERM_GAIN] > 32 || terms[k][TERM_GAIN] - earlier[k][TERM_GAIN] < -32)
        fail($sformatf("overload moved sub-channel %0d from offset %0d gain %0d to offset %0d gain %0d", k,
                       earlier[k][TERM_OFFSET], earlier[k][TERM_GAIN], terms[k][TERM_OFFSET], terms[k][TERM_GAIN]));
    end
  endtask

  // run 10: bandwidth beside alternating offsets
  // the 50 MHz tone moves a sample by 0.39 LSB per bandwidth code, well above the reference's resolution, and the
  // offsets of 40 LSB would fix the sign of a curvature taken from raw neighbours
  task automatic test_curvature();
    int widths [8] = '{3, -4, 2, -3, 4, -2, 1, -4};
    fast_register_port();
    load_tap_file();
    tone_count = 2;
    tone_amplitude[0] = 6800.0;
    tone_frequency[0] = 0.005;
    tone_phase[0] = 0.0;
    tone_amplitude[1] = 1000.0;
    tone_frequency[1] = 0.050;
    tone_phase[1] = 1.0;
    signal_scale = 1.0;
    for (int k = 0; k < 8; k++) begin
      adc.offset_lsb[k] = (k % 2) ? -40.0 : 40.0;
      adc.gain_error[k] = 0.0;
      adc.skew_ns[k] = 0.0;
      adc.bw_ns2[k] = widths[k] * BW_LSB_NS2;
    end
    expect_cancelling_terms(1.0);
    adc.mode = ADC_SIGNAL;
    reference.mode = REF_SIGNAL;
    adc.frames_on = 1'b1;
    reference.frames_on = 1'b1;
    wait_cycles(40);
    reset_domains(1, 1, 1, 5.1);
    load_taps();
    set_run(1);
    run_with_snapshots(40000, 5000, 1);
    check_mean_convergence("bandwidth", 1, 1, 16, 1000);

    // with SETTLE at its maximum every trim change holds off that sub-channel's next steps for 255 cycles, and the
    // skew trims must still follow a step of 4 codes. Steps of 2 units keep the picks in flight within one code.
    write_register(ADDR_SETTLE, 255);
    write_register(ADDR_STEP, 32'h1122);
    for (int k = 0; k < 8; k++)
      adc.skew_ns[k] = ((k % 2) ? -4.0 : 4.0) * SKEW_LSB_NS;
    expect_cancelling_terms(1.0);
    run_with_snapshots(10000, 2000, 1);
    check_mean_convergence("skew step", 0, 1, 8, 250);
  endtask

  // run 11: frame errors, a reference reset just after word 0, and the reference frames moved while running
  task automatic test_frames();
    // cycles after the last strobe, and the core frame modulo 8 that puts a pick in the cycle before the strobe
    int pair_strobes [7] = '{13, 15, 17, 9, 21, 14, 27};
    int pair_frames [7] = '{1, 1, 1, 0, 2, 7, 2};
    logic [31:0] data;
    bit flagged [16];
    int set_count = 0;
    int first_set = -1;
    int last_set = -1;
    int held [8][4];
    longint pick_before;
    fast_register_port();
    start_closed_loop();

    // move the reference frames earlier one core cycle at a time
    for (int shift = 0; shift < 16; shift++) begin
      ref_offset = 6.5 - shift;
      wait_cycles(96);
      write_register(ADDR_STATUS, STATUS_FRAME_ERR);
      wait_cycles(128);
      read_register(ADDR_STATUS, data);
      flagged[shift] = data[2];
      if (data[2]) begin
        set_count++;
        last_set = shift;
        if (first_set < 0)
          first_set = shift;
      end
    end
    $display("  FRAME_ERR over reference offsets 6.5 down to -8.5 core cycles: %p", flagged);
    expect_equal("FRAME_ERR at the nominal reference offset", flagged[0], 0);
    checks++;
    if (set_count < 3 || set_count > 5 || last_set - first_set + 1 != set_count)
      fail($sformatf("FRAME_ERR set at %0d offsets (%0d to %0d), not at one run of 3 to 5", set_count, first_set, last_set));
    ref_offset = 6.5;
    wait_cycles(96);
    write_register(ADDR_STATUS, STATUS_FRAME_ERR);
    check_register("STATUS cleared at the nominal offset", ADDR_STATUS, 0);

    // a reference reset just after word 0 of a frame
    reset_domains(1, 1, 1, 0.9);
    set_run(1);
    run_with_snapshots(20000, 2500, 1);
    snapshot();
    pick_before = full_pick(snap_pick, snap_design_cycle);
    wait (ref_index % 23 == 1);
    #(1.0);
    hold_resets(0, 1, 0, reset_length());
    read_terms(held);
    for (int i = 0; i < 12; i++) begin
      wait_cycles(20);
      snapshot();
      check_snapshot_ref();
    end
    run_with_snapshots(6000, 200, 0);
    check_convergence("after the reference reset", 1, 0);

    // word 0 of every reference frame arrives later while running, 19 cycles into its core frame and then 30,
    // outside the window; the run realign slips adc_frame
    watch_trims = 1'b1;
    slip_while_running(12, 0, 0);
    slip_while_running(11, 1, 0);
    watch_trims = 1'b0;

    // early strobes that put picks in successive cycles, then strobes that number a reference frame two above the last
    foreach (pair_strobes[i])
      early_strobe(pair_strobes[i], pair_frames[i]);
    frame_jump(34, 2);
    frame_jump(8, 1);
  endtask

  // word 0 of a reference frame at the port, in core cycles after the start of its core frame
  function automatic real reference_arrival();
    return ref_offset + real'(adc.skipped) - 32.0 * real'(reference.frame_shift);
  endfunction

  // the reference moves earlier one core cycle at a time, which the FIFO absorbs, and later at once
  task automatic move_reference(real arrival);
    while (reference_arrival() > arrival + 0.5) begin
      ref_offset -= 1.0;
      wait_cycles(8);
    end
    ref_offset += arrival - reference_arrival();
    wait_cycles(64);
  endtask

  // word 0 of the reference comes 5.5 cycles before the strobe and 26.5 after it, so each reference frame keeps the
  // number of the core frame it started in
  task automatic early_strobe(int after, int frame_mod);
    logic [31:0] data;
    int first;
    longint uncompared;
    longint missed;
    longint comparisons;
    move_reference(real'(after) - 5.5);
    snapshot();
    check_snapshot_ref();
    read_register(ADDR_FIRST_PICK, data);
    first = int'(data[15:0]);
    uncompared = ((snap_pick - first) & 16'hFFFF) + 1 - snap_comparisons;

    slip_adc_frame(32 - after, frame_mod);
    wait_cycles(4 * lag + 64);
    snapshot();
    check_snapshot_ref();
    read_register(ADDR_FIRST_PICK, data);
    expect_equal($sformatf("FIRST_PICK after adc_frame %0d cycles after the last", after), data[15:0], first);
    missed = ((snap_pick - first) & 16'hFFFF) + 1 - snap_comparisons - uncompared;
    checks++;
    if (missed < 0 || missed > 2 * lag + 100)
      fail($sformatf("%0d picks not compared after adc_frame %0d cycles after the last", missed, after));

    comparisons = snap_comparisons;
    for (int i = 0; i < 3; i++) begin
      wait_cycles(100);
      snapshot();
      check_snapshot_ref();
      expect_equal($sformatf("SNAP_COMPARISONS against SNAP_LAST_PICK %0d after adc_frame %0d cycles after the last",
                             snap_pick, after), snap_comparisons, ((snap_pick - first) & 16'hFFFF) + 1 - uncompared - missed);
      checks++;
      if (snap_comparisons == comparisons)
        fail($sformatf("no valid comparison in the 100 cycles before the snapshot, SNAP_LAST_PICK %0d", snap_pick));
      comparisons = snap_comparisons;
    end
  endtask

  // adc_frame 34 cycles after the last, or 8 cycles after it before word 0 of the reference: the time base gains a frame
  // on the reference, whose next word 0 is numbered two above the last frame and restarts the history. The first
  // snapshot lands among the comparisons whose windows hold the indices that were never written.
  task automatic frame_jump(int after, int frame_mod);
    logic [31:0] data;
    int first;
    longint strobe;
    longint arrival;
    longint first_fresh;
    longint first_above;
    longint base;
    longint compare_cycle;
    longint previous_pick;
    longint comparisons;
    int phase;
    move_reference(12.5);
    snapshot();
    check_snapshot_ref();
    read_register(ADDR_FIRST_PICK, data);
    first = int'(data[15:0]);

    slip_adc_frame((64 - after) % 32, frame_mod);
    strobe = slip_strobe[slips - 1];
    reference.renumber_at = 23 * ((ref_index + 22) / 23);
    arrival = longint'($floor(reference_arrival())) - 32;
    restart_epoch = reference.epoch + 1;
    restart_cycle = strobe + arrival;
    fresh_cycle = restart_cycle;
    fresh_base = 46 * (strobe / 32 + core_base_frame);
    $display("  adc_frame %0d cycles after the last: reference word 0 %0d cycles into the frame, F0 %0d", after, arrival,
             fresh_base);
    wait_cycles(45);
    snapshot();
    check_snapshot_ref();
    wait_cycles(4 * lag + 64);
    snapshot();
    check_snapshot_ref();

    // FIRST_PICK moves to a pick whose window starts at or above F0
    read_register(ADDR_FIRST_PICK, data);
    checks++;
    if (data[15:0] == first) begin
      fail($sformatf("FIRST_PICK %0d kept after adc_frame %0d cycles after the last, so the history did not restart", first,
                     after));
    end else begin
      first_fresh = full_pick(int'(data[15:0]), design_cycle());
      pick_window(first_fresh, base, phase, compare_cycle);
      checks++;
      if (base < fresh_base || compare_cycle <= fresh_cycle)
        fail($sformatf("FIRST_PICK %0d has its window at %0d and is compared in cycle %0d, not at or above F0 %0d after the restart in cycle %0d",
                       first_fresh, base, compare_cycle, fresh_base, fresh_cycle));

      // window bases rise with the pick number, so the picks before FIRST_PICK down to the first at F0 are uncompared
      first_above = first_fresh;
      do begin
        pick_window(first_above - 1, base, phase, compare_cycle);
        if (base >= fresh_base)
          first_above--;
      end while (base >= fresh_base && first_fresh - first_above <= 2 * lag + 100);
      $display("  FIRST_PICK %0d, %0d picks after the first whose window starts at F0", first_fresh, first_fresh - first_above);
      checks++;
      if (first_fresh - first_above > 2 * lag + 100)
        fail($sformatf("FIRST_PICK %0d lies more than %0d picks after the first whose window starts at F0", first_fresh,
                       2 * lag + 100));
    end

    // every pick from FIRST_PICK on is compared
    previous_pick = full_pick(snap_pick, snap_design_cycle);
    comparisons = snap_comparisons;
    for (int i = 0; i < 3; i++) begin
      wait_cycles(150);
      snapshot();
      check_snapshot_ref();
      expect_equal($sformatf("comparisons up to SNAP_LAST_PICK %0d after adc_frame %0d cycles after the last", snap_pick,
                             after), snap_comparisons - comparisons, full_pick(snap_pick, snap_design_cycle) - previous_pick);
      previous_pick = full_pick(snap_pick, snap_design_cycle);
      comparisons = snap_comparisons;
    end
  endtask

  // adc_frame and its words come early, in a core frame of the given number modulo 8 if one is given, so the time
  // base jumps ahead and the schedule skips the picks of the dropped words
  task automatic slip_adc_frame(int words, int frame_mod = -1);
    longint strobe;
    longint pick_cycle;
    longint first = -1;
    longint earlier = 0;
    int sub;
    int count = 0;
    do
      wait_frame_cycle(31 - words);
    while (frame_mod >= 0 && (design_cycle() / 32) % 8 != frame_mod);
    strobe = design_cycle() + 1 + words;
    adc.skipped += words;
    for (int i = 0; i < slips; i++)
      earlier += slip_skipped[i];
    for (longint j = (strobe - words) / 2 - 4; j <= strobe / 2 + 4; j++) begin
      pick_place(j, pick_cycle, sub);
      if (pick_cycle >= strobe - words && pick_cycle < strobe)
        count++;
      if (pick_cycle >= strobe && first < 0)
        first = j;
    end
    slip_pick[slips] = first - earlier - count;
    slip_skipped[slips] = count;
    slip_strobe[slips] = strobe;
    slip_words[slips] = words;
    slips++;
    $display("  adc_frame %0d words early at design cycle %0d: %0d picks skipped, pick %0d follows", words, strobe, count,
             slip_pick[slips - 1]);
  endtask

  // the reference frames keep their numbers, so the history runs on. A later reference needs no catch-up, since LAG
  // leaves time for the whole window; an earlier adc_frame moves every window base ahead, and the window catches up.
  task automatic slip_while_running(int cycles, bit outside, bit adc_side);
    logic [31:0] data;
    int first;
    longint uncompared;
    longint missed;
    longint comparisons;
    write_register(ADDR_STATUS, STATUS_FRAME_ERR);
    snapshot();
    check_snapshot_ref();
    read_register(ADDR_FIRST_PICK, data);
    first = int'(data[15:0]);
    uncompared = ((snap_pick - first) & 16'hFFFF) + 1 - snap_comparisons;

    if (adc_side) begin
      slip_adc_frame(cycles);
    end else begin
      ref_offset += cycles;
      $display("  reference frames %0d cycles later, word 0 at the port %0.1f cycles after adc_frame", cycles, ref_offset);
    end
    wait_cycles(4 * lag + 64);
    snapshot();
    check_snapshot_ref();
    read_register(ADDR_FIRST_PICK, data);
    expect_equal($sformatf("FIRST_PICK after a slip of %0d cycles", cycles), data[15:0], first);
    missed = ((snap_pick - first) & 16'hFFFF) + 1 - snap_comparisons - uncompared;
    $display("  %0d picks not compared after the slip", missed);
    checks++;
    if (adc_side ? (missed < 1 || missed > 2 * lag + 100) : (missed != 0))
      fail($sformatf("%0d picks not compared after a slip of %0d cycles", missed, cycles));

    comparisons = snap_comparisons;
    for (int i = 0; i < 10; i++) begin
      wait_cycles(200);
      snapshot();
      check_snapshot_ref();
      expect_equal($sformatf("SNAP_COMPARISONS against SNAP_LAST_PICK %0d after the slip", snap_pick),
                   snap_comparisons, ((snap_pick - first) & 16'hFFFF) + 1 - uncompared - missed);
      checks++;
      if (snap_comparisons == comparisons)
        fail($sformatf("no valid comparison in the 200 cycles before the snapshot, SNAP_LAST_PICK %0d", snap_pick));
      comparisons = snap_comparisons;
    end
    read_register(ADDR_STATUS, data);
    expect_equal($sformatf("FRAME_ERR after a slip of %0d cycles", cycles), data[2], outside);
    expect_equal($sformatf("REF_LOST after a slip of %0d cycles", cycles), data[0], 0);
    check_convergence($sformatf("after a slip of %0d cycles", cycles), 1, 0);

    // the sticky bit clears on a write of one between two arrivals, and the next arrival outside sets it again
    if (outside) begin
      wait (ref_index % 23 == 1);
      wait_cycles(6);
      write_register(ADDR_STATUS, STATUS_FRAME_ERR);
      read_register(ADDR_STATUS, data);
      expect_equal("FRAME_ERR written with one before the next arrival", data[2], 0);
      wait_cycles(64);
      read_register(ADDR_STATUS, data);
      expect_equal("FRAME_ERR after the next arrivals outside the window", data[2], 1);
    end
  endtask

  // run 12: ALIGN raised while running, lowered again while the window catches up, then over its whole span, and
  // adc_frame early at the top of the LAG range
  task automatic test_realign();
    logic [31:0] data;
    int first_before;
    int missed;
    longint comparisons;
    longint raised;
    longint lowered;
    fast_register_port();
    align = -8192;
    start_closed_loop();
    write_register(ADDR_ALIGN, 32'(align));
    set_run(1);
    run_with_snapshots(20000, 2500, 1);
    check_convergence("before the realignment", 1, 0);
    first_before = first_pick;

    // the raise leaves the window 64 samples behind its base, and the fall must land while it is still more than
    // 8 behind, or it reloads. The window gains its 16 staged samples and then about half a sample a cycle, so
    // 40 cycles leave it over 20 behind. The reference converter moves with the second write, so the terms hold.
    align = 0;
    write_register(ADDR_ALIGN, 32'(align));
    raised = cycle;
    align = -1024;
    reference.align = align;
    write_register(ADDR_ALIGN, 32'(align));
    lowered = cycle;
    checks++;
    if (lowered - raised > 40)
      fail($sformatf("ALIGN fell %0d cycles after it rose, too late for the catch-up", lowered - raised));

    // the picks skipped in the catch-up stay out of the count, and FIRST_PICK stays
    wait_cycles(4 * lag + 64);
    snapshot();
    check_snapshot_ref();
    read_register(ADDR_FIRST_PICK, data);
    expect_equal("FIRST_PICK after ALIGN rose and fell", data[15:0], first_before);
    missed = ((snap_pick - first_before) & 16'hFFFF) + 1 - int'(snap_comparisons);
    $display("  %0d picks not compared while the window caught up", missed);
    checks++;
    if (missed < 1 || missed > 2 * lag + 100)
      fail($sformatf("%0d picks not compared while the window caught up", missed));

    comparisons = snap_comparisons;
    for (int i = 0; i < 30; i++) begin
      wait_cycles(200);
      snapshot();
      check_snapshot_ref();
      expect_equal($sformatf("SNAP_COMPARISONS against SNAP_LAST_PICK %0d less %0d skipped", snap_pick, missed),
                   snap_comparisons, ((snap_pick - first_before) & 16'hFFFF) + 1 - missed);
      checks++;
      if (snap_comparisons == comparisons)
        fail($sformatf("no valid comparison in the 200 cycles before the snapshot, SNAP_LAST_PICK %0d", snap_pick));
      comparisons = snap_comparisons;
    end
    read_register(ADDR_FIRST_PICK, data);
    expect_equal("FIRST_PICK at the new alignment", data[15:0], first_before);
    check_convergence("at the new alignment", 1, 0);

    // ALIGN over its whole span while running, the converter moving with every write. At 8191 a window ends 88
    // reference samples after the pick's instant, and those arrive too late for LAG at 24, where a trial had no valid
    // comparison at all, so LAG is raised to 48 with RUN at 0 first.
    set_run(0);
    lag = 48;
    write_register(ADDR_LAG, 32'(lag));
    align = -8192;
    reference.align = align;
    write_register(ADDR_ALIGN, 32'(align));
    set_run(1);
    watch_trims = 1'b1;
    run_with_snapshots(1500, 250, 1);
    first_before = first_pick;
    missed = 0;
    realign_running(8191, first_before, missed);
    realign_running(-8192, first_before, missed);
    watch_trims = 1'b0;

    // the outputs at the end of the span, with the steps disabled and RUN still 1
    write_register(ADDR_CTRL, 32'h01);
    wait_cycles(2 * lag + 40);
    read_terms(terms);
    check_trims(terms);
    check_correction(terms, 256);
    check_register("STATUS after the span of ALIGN", ADDR_STATUS, STATUS_WINDOW_VALID);

    // adc_frame and its words 12 words early while running, twice: word 0 of the reference then arrives 19 cycles
    // into its core frame, inside the window, and then 31, outside it
    watch_trims = 1'b1;
    slip_while_running(12, 0, 1);
    slip_while_running(12, 1, 1);
    watch_trims = 1'b0;

    // the top of the LAG range with the earliest reference arrival and ALIGN at -8192, where the window's words are the
    // oldest in the history when they are fetched; comparisons must still be valid there
    set_run(0);
    lag = 160;
    write_register(ADDR_LAG, 32'(lag));
    move_reference(4.0);
    set_run(1);
    wait_cycles(4 * lag + 200);
    run_with_snapshots(1200, 150, 1);
    $display("  LAG %0d, ALIGN %0d, word 0 4 cycles into the frame: %0d comparisons", lag, align, snap_comparisons);

    // early strobes there, each followed by the catch-up and 3,000 cycles in which every pick must be compared
    corner_strobes();
  endtask

  // a rise keeps FIRST_PICK and leaves picks uncompared while the window catches up, and a fall reloads, which moves
  // FIRST_PICK past the write; missed counts the picks left uncompared since run_first, the first after RUN rose
  task automatic realign_running(int target, int run_first, inout int missed);
    logic [31:0] data;
    int first;
    longint last_before;
    longint comparisons;
    int skipped;
    bit rise = target > align;
    snapshot();
    check_snapshot_ref();
    read_register(ADDR_FIRST_PICK, data);
    first = int'(data[15:0]);
    last_before = full_pick(snap_pick, snap_design_cycle);

    align = target;
    reference.align = align;
    write_register(ADDR_ALIGN, 32'(align));
    wait_cycles(4 * lag + 300);
    snapshot();
    check_snapshot_ref();
    read_register(ADDR_FIRST_PICK, data);
    if (rise) begin
      expect_equal($sformatf("FIRST_PICK after ALIGN rose to %0d", target), data[15:0], first);
    end else begin
      checks++;
      if (((data[15:0] - last_before) & 16'hFFFF) == 0 || ((data[15:0] - last_before) & 16'hFFFF) > 2 * lag + 150)
        fail($sformatf("FIRST_PICK %0d after ALIGN fell to %0d, with SNAP_LAST_PICK %0d before", data[15:0], target,
                       last_before));
    end
    skipped = ((snap_pick - run_first) & 16'hFFFF) + 1 - int'(snap_comparisons) - missed;
    missed += skipped;
    $display("  ALIGN %0d: %0d picks not compared, FIRST_PICK %0d", target, skipped, data[15:0]);
    checks++;
    if (skipped < 1 || skipped > 2 * lag + 150)
      fail($sformatf("%0d picks not compared after ALIGN moved to %0d", skipped, target));

    comparisons = snap_comparisons;
    for (int i = 0; i < 8; i++) begin
      wait_cycles(200);
      snapshot();
      check_snapshot_ref();
      expect_equal($sformatf("SNAP_COMPARISONS against SNAP_LAST_PICK %0d at ALIGN %0d", snap_pick, target),
                   snap_comparisons, ((snap_pick - run_first) & 16'hFFFF) + 1 - missed);
      checks++;
      if (snap_comparisons == comparisons)
        fail($sformatf("no valid comparison in the 200 cycles before the snapshot, SNAP_LAST_PICK %0d", snap_pick));
      comparisons = snap_comparisons;
    end
    check_convergence($sformatf("at ALIGN %0d", target), 1, 0);
  endtask

  // adc_frame 1 to 7 cycles after the last at the top of the LAG range, with ALIGN at -8192 and word 0 of the reference at
  // the start of its window, so that the window's words are the oldest in the history when they are fetched

  // 0.1 cycles inside the start of the arrival window
  localparam real EARLIEST_ARRIVAL = 2.7;

  task automatic corner_strobes();
    int strobe_after [10] = '{3, 1, 7, 2, 4, 5, 6, 3, 6, 2};
    int strobe_frames [10] = '{0, 0, 0, 0, 0, 0, 0, 4, 7, 3};
    move_reference(EARLIEST_ARRIVAL);
    wait_cycles(4 * lag + 64);
    run_with_snapshots(1500, 250, 1);
    $display("  LAG %0d, ALIGN %0d, word 0 %0.1f cycles into the frame: %0d comparisons, all valid", lag, align,
             EARLIEST_ARRIVAL, snap_comparisons);

    foreach (strobe_after[i])
      strobe_at_lag_limit(strobe_after[i], strobe_frames[i]);
  endtask

  // word 0 of the reference must be popped in the frame before the strobe and in the one it starts, so it is moved to
  // after - 1.8 cycles first, which leaves it 30.2 cycles into the new frame. It then moves back one cycle at a time.
  task automatic strobe_at_lag_limit(int after, int frame_mod);
    logic [31:0] data;
    int first;
    longint uncompared;
    longint missed;
    longint comparisons;
    snapshot();
    check_snapshot_ref();
    read_register(ADDR_FIRST_PICK, data);
    first = int'(data[15:0]);
    uncompared = ((snap_pick - first) & 16'hFFFF) + 1 - snap_comparisons;

    // keep the early position short
    do
      wait_frame_cycle(16);
    while ((design_cycle() / 32) % 8 != (frame_mod + 4) % 8);
    move_reference(real'(after) - 1.8);
    slip_adc_frame(32 - after, frame_mod);
    move_reference(EARLIEST_ARRIVAL);

    wait_cycles(4 * lag + 64);
    snapshot();
    check_snapshot_ref();
    read_register(ADDR_FIRST_PICK, data);
    expect_equal($sformatf("FIRST_PICK after adc_frame %0d cycles after the last", after), data[15:0], first);
    missed = ((snap_pick - first) & 16'hFFFF) + 1 - snap_comparisons - uncompared;
    $display("  %0d picks not compared after adc_frame %0d cycles after the last, in a frame of %0d modulo 8", missed,
             after, frame_mod);
    checks++;
    if (missed < 0 || missed > 2 * lag + 100)
      fail($sformatf("%0d picks not compared after adc_frame %0d cycles after the last", missed, after));

    comparisons = snap_comparisons;
    for (int i = 0; i < 6; i++) begin
      wait_cycles(500);
      snapshot();
      check_snapshot_ref();
      expect_equal($sformatf("SNAP_COMPARISONS against SNAP_LAST_PICK %0d after adc_frame %0d cycles after the last",
                             snap_pick, after), snap_comparisons, ((snap_pick - first) & 16'hFFFF) + 1 - uncompared - missed);
      checks++;
      if (snap_comparisons == comparisons)
        fail($sformatf("no valid comparison in the 500 cycles before the snapshot, SNAP_LAST_PICK %0d", snap_pick));
      comparisons = snap_comparisons;
    end
  endtask

  task automatic finish_bench();
    errors += host.errors;
    $display("test %s: %0d checks, %0d r comparisons, %0d register accesses, %0d errors, %0.1f us",
             test, checks, ref_checks, host.accesses, errors, $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  int limit_us = 30000;

  initial begin
    void'($value$plusargs("limit_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    fail($sformatf("watchdog: test %s did not finish in %0d us", test, limit_us));
    finish_bench();
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", core_period));
    adc.period_ns = core_period;
    reference.period_ns = core_period;
    ring_clear();

    // power-up reset: each reset falls once, as asynchronous resets need an edge to act
    #(0.5);
    rst_core_n = 1'b0;
    rst_ref_n = 1'b0;
    rst_reg_n = 1'b0;

    case (test)
      "workload": test_workload();
      "taps": test_taps();
      "open": test_open();
      "registers": test_registers();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "refstop": test_refstop();
      "rerun": test_rerun();
      "overload": test_overload();
      "curvature": test_curvature();
      "frames": test_frames();
      "realign": test_realign();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_bench();
  end

endmodule
