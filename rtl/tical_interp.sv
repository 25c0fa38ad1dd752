module tical_interp #(
  parameter int LANES = 24
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                scan_mode,
  input  logic                                run,
  input  logic                                pk_valid,
  input  logic [15:0]                         pk_j,
  input  logic [6:0]                          pk_phase,
  input  logic [15:0]                         pk_base,
  input  logic [15:0]                         hist_head,
  input  logic [15:0]                         hist_fresh,
  input  logic                                hist_fresh_ok,
  input  logic                                hist_restart,
  input  logic                                ref_lost,
  output logic                                hist_rd_en,
  output logic [7:0]                          hist_rd_addr,
  input  logic [31:0]                         hist_rd_data,
  input  logic                                tap_req,
  input  logic                                tap_write,
  input  logic [3:0]                          tap_macro,
  input  logic [$clog2(128*48/LANES)-1:0]     tap_addr,
  input  logic [31:0]                         tap_wdata,
  output logic                                tap_ack,
  output logic [31:0]                         tap_rdata,
  output logic                                sum_valid,
  output logic signed [33:0]                  sum,
  output logic                                sum_win_ok,
  output logic                                sum_win_over,
  output logic [15:0]                         first_pick,
  output logic                                window_valid
);

  localparam int T = 48 / LANES;
  localparam int MACROS = LANES / 2;
  localparam int SELECT_BITS = $clog2(MACROS);
  localparam int TAP_DEPTH = (128 * T > 256) ? 512 : 256;
  localparam int TAP_BITS = $clog2(TAP_DEPTH);
  localparam int STEP_BITS = $clog2(T);
  localparam int MOVE_MAX = 2 * T;
  localparam int MOVE_BITS = $clog2(MOVE_MAX + 1);
  localparam int STAGE_DEPTH = 16;
  localparam int COUNT_BITS = $clog2(STAGE_DEPTH + 1);
  localparam int LANE_WIDTH = 28 + $clog2(T);
  localparam int TREE_LEVELS = 7 - T;
  localparam int RESULT_DEPTH = 9;

  logic                        run_hold;
  logic                        run_clock_en;
  logic                        tap_clock_en;
  logic                        pipe_clk;
  logic                        staging_clk;
  logic                        tap_clk;

  logic                        compare4;
  logic                        compare5;
  logic                        compare6;
  logic                        compare7;
  logic [15:0]                 base4;
  logic [15:0]                 base5;
  logic [15:0]                 pick4;
  logic [15:0]                 pick5;
  logic [15:0]                 pick6;
  logic [15:0]                 pick7;
  logic [15:0]                 last_base;
  logic [15:0]                 advance;
  logic signed [15:0]          fresh_gap;
  logic                        fresh4;
  logic                        fresh5;
  logic                        fresh6;
  logic                        fresh7;
  logic signed [9:0]           advance5;
  logic                        stale_seen;
  logic [15:0]                 stale_next;
  logic signed [15:0]          stale_gap;
  logic                        stale_clear;
  logic                        intact5;
  logic                        intact6;
  logic                        intact7;
  logic                        far5;

  logic                        tap_enable;
  logic                        tap_write_stage;
  logic                        tap_access;
  logic [STEP_BITS-1:0]        tap_step;
  logic [TAP_BITS-1:0]         tap_address;
  logic [3:0]                  tap_select;
  logic [31:0]                 tap_data;
  logic [3:0]                  tap_busy;
  logic [31:0]                 tap_word [2**SELECT_BITS];

  logic [STEP_BITS-1:0]        lane_step;
  logic [LANES*LANE_WIDTH-1:0] lane_sum;

  logic                        window_reload;
  logic                        window_flush;
  logic [MOVE_BITS-1:0]        window_move;
  logic                        window_pending;
  logic                        window_full;
  logic                        window_aligned;
  logic [48*12-1:0]            window_samples;
  logic                        window_over;
  logic [COUNT_BITS-1:0]       stage_count_next;
  logic [MOVE_MAX*13-1:0]      stage_head;

  logic                        window_ok;
  logic                        first_armed;
  logic [15:0]                 first_candidate;
  logic [RESULT_DEPTH-1:0]     result_valid;
  logic [RESULT_DEPTH-1:0]     result_ok;
  logic [RESULT_DEPTH-1:0]     result_first;
  logic [RESULT_DEPTH-2:0]     result_over;

  // clock gates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_hold <= 1'b0;
    end else begin
      run_hold <= run;
    end
  end

  // the run gates pass one more edge after run falls, and valid bits clear on it
  // the gates also open in reset, so that reset values are clocked in even where no reset edge is seen
  assign run_clock_en = run || run_hold || !rst_n;
  assign tap_clock_en = run || tap_req || (|tap_busy) || tap_ack || !rst_n;

  tical_clock_gate u_pipe_gate (
    .clk     (clk),
    .en      (run_clock_en),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  tical_clock_gate u_staging_gate (
    .clk     (clk),
    .en      (run_clock_en),
    .test_en (scan_en),
    .gclk    (staging_clk)
  );

  tical_clock_gate u_tap_gate (
    .clk     (clk),
    .en      (tap_clock_en),
    .test_en (scan_en),
    .gclk    (tap_clk)
  );

  // pick pipeline, R+4 to R+7
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare4 <= 1'b0;
      compare5 <= 1'b0;
      compare6 <= 1'b0;
      compare7 <= 1'b0;
    end else if (!run) begin
      compare4 <= 1'b0;
      compare5 <= 1'b0;
      compare6 <= 1'b0;
      compare7 <= 1'b0;
    end else begin
      compare4 <= pk_valid;
      compare5 <= compare4;
      compare6 <= compare5;
      compare7 <= compare6;
    end
  end

  assign advance = base4 - last_base;
  assign fresh_gap = base4 - hist_fresh;
  assign fresh4 = hist_fresh_ok && !hist_restart && (fresh_gap >= 0);

  always_ff @(posedge pipe_clk) begin
    base4 <= pk_base;
    pick4 <= pk_j;
    if (compare4) begin
      last_base <= base4;
    end
    base5 <= base4;
    pick5 <= pick4;
    advance5 <= advance[9:0];
    far5 <= (advance[15:9] != 7'h00) && (advance[15:9] != 7'h7F);
    fresh5 <= fresh4;
    pick6 <= pick5;
    fresh6 <= fresh5;
    intact6 <= intact5;
    pick7 <= pick6;
    fresh7 <= fresh6;
    intact7 <= intact6;
  end

  // the window at B holds no sample of a word read too late, once B has passed the last such word
  assign stale_gap = base5 - stale_next;
  assign intact5 = !stale_seen || (stale_gap >= 0);
  assign stale_clear = compare5 && stale_seen && (stale_gap >= 0);

  // tap transport, first stage at R+4
  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_enable <= 1'b0;
      tap_write_stage <= 1'b0;
      tap_access <= 1'b0;
      tap_step <= '0;
    end else if (tap_req) begin
      tap_enable <= 1'b1;
      tap_write_stage <= tap_write;
      tap_access <= 1'b1;
    end else if (pk_valid && run) begin
      tap_enable <= 1'b1;
      tap_write_stage <= 1'b0;
      tap_access <= 1'b0;
      tap_step <= '0;
    end else if (tap_enable && !tap_access && (tap_step != STEP_BITS'(T - 1))) begin
      tap_step <= tap_step + 1'b1;
    end else begin
      tap_enable <= 1'b0;
      tap_write_stage <= 1'b0;
      tap_access <= 1'b0;
    end
  end

  always_ff @(posedge tap_clk) begin
    if (tap_req) begin
      tap_address <= tap_addr;
      tap_select <= tap_macro;
      tap_data <= tap_wdata;
    end else if (pk_valid) begin
      tap_address <= TAP_BITS'(pk_phase * T);
    end else begin
      tap_address <= tap_address + 1'b1;
    end
  end

  // register access handshake
  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_busy <= '0;
      tap_ack <= 1'b0;
    end else begin
      tap_busy <= {tap_busy[2:0], tap_req};
      tap_ack <= tap_busy[3];
    end
  end

  always_ff @(posedge tap_clk) begin
    if (tap_busy[3]) begin
      tap_rdata <= tap_word[tap_select[SELECT_BITS-1:0]];
    end
  end

  // tap macros, each with its address, write and read registers
  for (genvar m = 0; m < MACROS; m++) begin : gen_tap
    logic                macro_clk;
    logic                enable;
    logic                write;
    logic [TAP_BITS-1:0] address;
    logic [31:0]         data;
    logic [31:0]         read_data;
    logic [31:0]         word;

    logic                access_rst_n;

    tical_clock_gate u_tap_gate (
      .clk     (clk),
      .en      (tap_clock_en),
      .test_en (scan_en),
      .gclk    (macro_clk)
    );

    // each macro's access registers take the core reset through a register stage of their own beside the
    // macro, on the free-running clock, so that the shared reset's recovery paths across the strip end on
    // these twelve stages; they release a cycle after the rest of the core, and no access reaches them
    // before a register request has crossed into the core and been decoded, or RUN has been written
    tical_reset_sync #(
      .STAGES (1)
    ) u_rst_stage (
      .clk       (clk),
      .rst_n_in  (rst_n),
      .scan_mode (scan_mode),
      .rst_n_out (access_rst_n)
    );

    always_ff @(posedge macro_clk or negedge access_rst_n) begin
      if (!access_rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
      end else begin
        enable <= tap_enable && (!tap_access || (tap_select == 4'(m)));
        write <= tap_write_stage && (tap_select == 4'(m));
      end
    end

    always_ff @(posedge macro_clk) begin
      address <= tap_address;
      data <= tap_data;
    end

    tical_ram_sp #(
      .DEPTH (TAP_DEPTH)
    ) u_tap_ram (
      .clk   (macro_clk),
      .en    (enable),
      .we    (write),
      .addr  (address),
      .wdata (data),
      .rdata (read_data)
    );

    always_ff @(posedge macro_clk) begin
      word <= read_data;
    end

    assign tap_word[m] = word;
  end

  for (genvar m = MACROS; m < 2**SELECT_BITS; m++) begin : gen_no_tap
    assign tap_word[m] = '0;
  end

  // lanes step through the taps of one comparison from R+7
  always_ff @(posedge pipe_clk) begin
    if (compare5 || (lane_step == STEP_BITS'(T - 1))) begin
      lane_step <= '0;
    end else begin
      lane_step <= lane_step + 1'b1;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic lane_clk;

    tical_clock_gate u_lane_gate (
      .clk     (clk),
      .en      (run_clock_en),
      .test_en (scan_en),
      .gclk    (lane_clk)
    );

    tical_lane #(
      .TAPS (T)
    ) u_lane (
      .clk       (lane_clk),
      .step_next (lane_step),
      .tap       (tap_word[l/2][(l%2)*16 +: 16]),
      .samples   (window_samples[l*T*12 +: T*12]),
      .sum       (lane_sum[l*LANE_WIDTH +: LANE_WIDTH])
    );
  end

  // window and staging
  tical_window #(
    .TAPS        (T),
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_window (
    .clk              (clk),
    .clock_en         (run_clock_en),
    .test_en          (scan_en),
    .rst_n            (rst_n),
    .run              (run),
    .restart          (hist_restart),
    .compare          (compare5),
    .compare_advance  (advance5),
    .compare_far      (far5),
    .compare_fresh    (fresh5),
    .stage_count_next (stage_count_next),
    .stage_head       (stage_head),
    .reload           (window_reload),
    .flush            (window_flush),
    .move             (window_move),
    .pending          (window_pending),
    .full             (window_full),
    .aligned          (window_aligned),
    .samples          (window_samples),
    .over_any         (window_over)
  );

  tical_staging #(
    .HEADS (MOVE_MAX),
    .DEPTH (STAGE_DEPTH)
  ) u_staging (
    .clk          (staging_clk),
    .rst_n        (rst_n),
    .reload       (window_reload),
    .flush        (window_flush),
    .reload_base  (base5),
    .move         (window_move),
    .hist_head    (hist_head),
    .hist_rd_en   (hist_rd_en),
    .hist_rd_addr (hist_rd_addr),
    .hist_rd_data (hist_rd_data),
    .stale_clear  (stale_clear),
    .stale_seen   (stale_seen),
    .stale_next   (stale_next),
    .count_next   (stage_count_next),
    .head         (stage_head)
  );

  // adder tree, sum in R+16
  tical_adder_tree #(
    .INPUTS    (LANES),
    .IN_WIDTH  (LANE_WIDTH),
    .LEVELS    (TREE_LEVELS),
    .OUT_WIDTH (34)
  ) u_tree (
    .clk      (clk),
    .clock_en (run_clock_en),
    .test_en  (scan_en),
    .operands (lane_sum),
    .sum      (sum)
  );

  // comparison validity in R+7, carried to the sum
  assign window_ok = compare7 && window_full && window_aligned && fresh7 && intact7 && run && !ref_lost;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_armed <= 1'b1;
      result_valid <= '0;
      result_ok <= '0;
      result_first <= '0;
    end else if (!run) begin
      first_armed <= 1'b1;
      result_valid <= '0;
      result_ok <= '0;
      result_first <= '0;
    end else begin
      if (window_reload || window_flush) begin
        first_armed <= 1'b1;
      end else if (window_ok) begin
        first_armed <= 1'b0;
      end
      result_valid <= {result_valid[RESULT_DEPTH-2:0], compare7};
      result_ok <= {result_ok[RESULT_DEPTH-2:0], window_ok};
      result_first <= {result_first[RESULT_DEPTH-2:0], window_ok && first_armed};
    end
  end

  always_ff @(posedge pipe_clk) begin
    result_over <= {result_over[RESULT_DEPTH-3:0], window_over};
    if (window_ok && first_armed) begin
      first_candidate <= pick7;
    end
  end

  assign sum_valid = result_valid[RESULT_DEPTH-1];
  assign sum_win_ok = result_ok[RESULT_DEPTH-1];
  assign sum_win_over = result_over[RESULT_DEPTH-2];

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pick <= '0;
      window_valid <= 1'b0;
    end else begin
      if (sum_valid && result_first[RESULT_DEPTH-1]) begin
        first_pick <= first_candidate;
      end
      if (!run) begin
        window_valid <= 1'b0;
      end else if (sum_valid) begin
        window_valid <= sum_win_ok;
      end
    end
  end

  // tap access only while stopped
  assert property (@(posedge clk) disable iff (!rst_n)
    tap_req |-> !run);

  // a settled comparison takes the pick T cycles after the one before it, 2 to 8 T + 2 sub-ADC samples later on
  // the schedule, and a sample moves the reference position (128 base + phase) by 23. So the advance with the
  // phase, less the change of ALIGN between the two picks, lies in 23 * [2, 8 T + 2]. ALIGN reaches advance5
  // four cycles after its register (base_now, pk_base, base4, advance5), and the phase stands on pk_phase two
  // cycles before it. A settled window reloads only on its own advance, which only a fall of ALIGN explains,
  // and a flush for RUN or a reference restart leaves the advance as the schedule made it, so neither is exempt.
  // The bound holds only for two picks written one after the other on an unbroken schedule. A LAG write moves the
  // read index, so the two picks must be successive writes. An adc_frame strobe off the frame end restarts the
  // time base within its frame, which the specification allows, and the pick written after it jumps by the
  // skipped slots. So the time base must have run without a jump since the older pick was written, at most
  // 256 picks of T cycles and the pipeline before, which its position (32 f + c) shows by having moved by exactly
  // that many cycles.
  // ALIGN and the time base are read from the top by upward names, which leaves the ports as they are
  localparam int STEP_MIN = 23 * 2;
  localparam int STEP_MAX = 23 * (8 * T + 2);
  localparam int PICK_AGE = 256 * T + 32;

  settled_window_advance: assert property (@(posedge clk) disable iff (!rst_n)
    compare5 && !window_pending && window_full && window_aligned && pick5 == $past(pick5, T) + 16'd1
    && tical.tb_run && 21'({tical.tb_f, tical.tb_c} - $past({tical.tb_f, tical.tb_c}, PICK_AGE)) == 21'(PICK_AGE) |->
    !far5 && ((128 * int'(advance5) + int'($past(pk_phase, 2)) - int'($past(pk_phase, 2 + T))
    - int'($past(tical.cfg_align, 4)) + int'($past(tical.cfg_align, 4 + T))) inside {[STEP_MIN:STEP_MAX]}));

  // a comparison counts only on a full window at its base
  assert property (@(posedge clk) disable iff (!rst_n)
    sum_valid && sum_win_ok |-> $past(compare7 && window_full && window_aligned, RESULT_DEPTH));

endmodule
