// adc_frame strobes off the frame end, 1 to 31 cycles after the last at each frame position modulo 8, each
// followed by 12 regular frames; after every strobe the pick words must return to the write cycles of regular
// strobes, and the reads lost to the strobe stay within the specification's bound
module tical_sel_strobe_tb;
  parameter int LANES = 24;
  localparam int T = 48 / LANES;
  localparam int LAG = 20;
  localparam int SETTLE_FRAMES = 12;
  localparam int MAX_LOST = T == 2 ? 2 : 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cap_frame = 1'b0;
  logic [4:0] tb_c;
  logic [15:0] tb_f;
  logic tb_run;
  logic pk_valid;
  logic [15:0] pk_j;
  logic [2:0] pk_k;
  logic [6:0] pk_phase;
  logic [15:0] pk_base;
  logic signed [13:0] pk_x;
  logic pk_slope_neg;
  logic pk_curv_neg;
  logic pk_over;
  logic pk_settled;

  tical_sel #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cap_x        ('0),
    .cap_frame    (cap_frame),
    .cor_data     ('0),
    .trim_skew    ('0),
    .trim_bw      ('0),
    .cfg_settle   (8'd0),
    .cfg_lag      (8'(LAG)),
    .cfg_align    (14'sd0),
    .tb_c         (tb_c),
    .tb_f         (tb_f),
    .tb_run       (tb_run),
    .pk_valid     (pk_valid),
    .pk_j         (pk_j),
    .pk_k         (pk_k),
    .pk_phase     (pk_phase),
    .pk_base      (pk_base),
    .pk_x         (pk_x),
    .pk_slope_neg (pk_slope_neg),
    .pk_curv_neg  (pk_curv_neg),
    .pk_over      (pk_over),
    .pk_settled   (pk_settled)
  );

  always #5 clk = ~clk;

  longint cycle = 0;
  longint picks = 0;
  longint pick_cycle [longint];
  int pick_place [longint];
  bit read_seen [longint];
  int regular_offset = -1000;
  longint last_strobe = -1;
  int errors = 0;
  int strobes = 0;
  int worst_lost = 0;
  int late_picks = 0;

  // schedule of each pick, by its 16-bit number: its word's cycle and its place in the slot
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && dut.pick_now) begin
      pick_cycle[picks % 65536] = cycle;
      pick_place[picks % 65536] = int'(dut.word_cycle);
      picks++;
    end
    if (rst_n && dut.port_en && !dut.port_we)
      read_seen[longint'(dut.port_j)] = 1'b1;
  end

  // write cycle against the regular one
  always @(posedge clk) begin
    if (rst_n && dut.port_we && pick_cycle.exists(longint'(dut.write_j))) begin
      longint j;
      int offset;
      j = longint'(dut.write_j);
      offset = int'(cycle - pick_cycle[j]) + pick_place[j];
      if (last_strobe < 0 && cycle > 400) begin
        if (regular_offset == -1000)
          regular_offset = offset;
        else if (offset != regular_offset) begin
          $display("ERROR: " , "pick %0d written %0d cycles off the others under regular strobes", j, offset - regular_offset);
          errors++;
        end
      end else if (last_strobe >= 0 && pick_cycle[j] >= last_strobe + 32 && offset != regular_offset) begin
        if (late_picks < 5)
          $display("ERROR: " , "pick %0d, taken %0d cycles after the strobe, written %0d cycles off its regular write cycle", j,
                 pick_cycle[j] - last_strobe, offset - regular_offset);
        late_picks++;
        errors++;
      end
    end
  end

  // cap_frame high for the cycle that starts the given count of cycles after the last high one
  task automatic strobe_after(int cycles);
    repeat (cycles - 1) @(negedge clk);
    cap_frame = 1'b1;
    @(negedge clk);
    cap_frame = 1'b0;
  endtask

  task automatic regular_frames(int count);
    repeat (count) strobe_after(32);
  endtask

  // reads not made for the picks written from one strobe to the next
  function automatic int lost_reads(longint from_pick, longint to_pick);
    int lost = 0;
    for (longint j = from_pick; j < to_pick; j++)
      if (j >= LAG && !read_seen.exists((j - LAG) % 65536))
        lost++;
    return lost;
  endfunction

  initial begin
    longint first_pick;
    int lost;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    strobe_after(1);
    regular_frames(40);

    for (int after = 1; after < 32; after++) begin
      for (int frame = 0; frame < 8; frame++) begin
        do
          regular_frames(1);
        while (tb_f % 8 != 16'(frame));
        first_pick = picks;
        last_strobe = cycle + longint'(after);
        strobe_after(after);
        strobes++;
        regular_frames(SETTLE_FRAMES);
        lost = lost_reads(first_pick - 16, picks - 3 * LAG);
        if (lost != 0)
          $display("adc_frame %0d cycles after the last in frame %0d mod 8: %0d reads not made", after, frame, lost);
        if (lost > worst_lost)
          worst_lost = lost;
        read_seen.delete();
        if (lost > MAX_LOST) begin
          $display("ERROR: " , "adc_frame %0d cycles after the last in frame %0d mod 8: %0d reads not made, over %0d", after, frame,
                 lost, MAX_LOST);
          errors++;
        end
      end
    end

    $display("selector strobes: %0d lanes, %0d strobes 1 to 31 cycles after the last, %0d picks written off their regular cycle 32 or more cycles after a strobe, at most %0d reads not made a strobe",
             LANES, strobes, late_picks, worst_lost);
    if (errors == 0 && regular_offset != -1000)
      $display("selector strobes: PASS");
    else
      $display("selector strobes: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #(50_000_000);
    $display("selector strobes: FAIL, watchdog");
    $finish;
  end
endmodule
