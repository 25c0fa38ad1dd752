module tical_sel #(
  parameter int LANES = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [111:0]       cap_x,
  input  logic               cap_frame,
  input  logic [127:0]       cor_data,
  input  logic [55:0]        trim_skew,
  input  logic [39:0]        trim_bw,
  input  logic [7:0]         cfg_settle,
  input  logic [7:0]         cfg_lag,
  input  logic signed [13:0] cfg_align,
  output logic [4:0]         tb_c,
  output logic [15:0]        tb_f,
  output logic               tb_run,
  output logic               pk_valid,
  output logic [15:0]        pk_j,
  output logic [2:0]         pk_k,
  output logic [6:0]         pk_phase,
  output logic [15:0]        pk_base,
  output logic signed [13:0] pk_x,
  output logic               pk_slope_neg,
  output logic               pk_curv_neg,
  output logic               pk_over,
  output logic               pk_settled
);

  localparam int T = 48 / LANES;
  localparam int SLOTS = 64 * T;
  localparam int PERIOD = SLOTS * T;
  localparam int QW = $clog2(SLOTS + 1);
  localparam int PW = $clog2(T + 1);
  localparam int FRAME_SLOTS = 32 / T;
  localparam int FRAME_REST = 32 % T;
  localparam bit FREE_CYCLE = T > 2;

  typedef struct packed {
    logic [2:0]    k;
    logic [4:0]    c;
    logic [5:0]    f6;
    logic [13:0]   x;
    logic [PW-1:0] cycle;
    logic          settled;
  } pick_t;

  logic [QW-1:0] slot;
  logic [PW-1:0] slot_cycle;
  logic [QW-1:0] frame_slot;
  logic [PW-1:0] frame_cycle;

  logic          restart;
  logic          new_frame;
  logic          word_live;
  logic [4:0]    word_c;
  logic [15:0]   word_f;
  logic [QW-1:0] word_slot;
  logic [PW-1:0] word_cycle;
  logic [PW:0]   base_cycle_sum;
  logic          base_carry;
  logic [QW-1:0] base_slot;
  logic [PW-1:0] base_cycle;
  logic          base_wrap;
  logic          pick_now;
  logic [2:0]    pick_k;

  logic [7:0]    settled_now;
  logic [7:0]    end_code;
  logic [7:0]    end_code_word;
  logic          end_code_last;

  logic [8:2]    stage_valid;
  pick_t         stage [2:8];
  logic [8:3]    stage_over;
  logic          over_now;

  logic [15:0]   cor_last;
  logic [15:0]   left_a;
  logic [15:0]   centre_a;
  logic [15:0]   right_a;
  logic [15:0]   left_b;
  logic [15:0]   centre_b;
  logic [15:0]   right_b;
  logic [15:0]   left_sel;
  logic [15:0]   centre_sel;
  logic [15:0]   right_sel;
  logic [2:0]    left_k;
  logic [2:0]    right_k;
  logic          slope_neg;
  logic          curv_neg;

  logic          port_en;
  logic          port_we;
  logic [7:0]    port_addr;
  logic [31:0]   port_wdata;
  logic [31:0]   ram_rdata;
  logic          write_phase;
  logic          write_crowded;
  logic          write_next;
  logic [31:0]   stage_word;
  logic [31:0]   queue_word [2];
  logic [1:0]    queue_count;
  logic [1:0]    queue_late;
  logic [1:0]    late_kept;
  logic          queue_push;
  logic          queue_pop;
  logic [15:0]   next_j;
  logic [15:0]   write_j;
  logic          history_deep;
  logic [PW-1:0] read_gap;
  logic          read_next;
  logic [15:0]   port_j;
  logic          read_valid1;
  logic          read_valid2;
  logic [15:0]   read_j1;
  logic [15:0]   read_j2;
  logic [31:0]   read_word;

  logic [5:0]    base_f6;
  logic [22:0]   base_now;
  logic [22:0]   base_before;
  logic [22:0]   align_term;
  logic [7:0]    read_s;
  logic [5:0]    read_f6;
  logic [22:0]   position;

  // core time base
  assign restart = !tb_run && cap_frame;
  assign new_frame = tb_run && (cap_frame || tb_c == 5'd31);
  assign word_live = tb_run || cap_frame;

  assign word_c = (restart || new_frame) ? 5'd0 : tb_c + 5'd1;
  assign word_f = restart ? 16'd0 : tb_f + 16'(new_frame);

  // frame base of the schedule as slot and cycle in slot
  assign base_cycle_sum = {1'b0, frame_cycle} + (PW + 1)'(FRAME_REST);
  assign base_carry = base_cycle_sum >= (PW + 1)'(T);
  assign base_cycle = base_carry ? PW'(base_cycle_sum - (PW + 1)'(T)) : PW'(base_cycle_sum);
  assign base_wrap = (frame_slot + QW'(FRAME_SLOTS) + QW'(base_carry) == QW'(SLOTS)) || word_f == 16'd0;
  assign base_slot = frame_slot + QW'(FRAME_SLOTS) + QW'(base_carry);

  always_comb begin
    if (restart) begin
      word_slot = '0;
      word_cycle = '0;
    end else if (new_frame) begin
      word_slot = base_wrap ? '0 : base_slot;
      word_cycle = base_wrap ? '0 : base_cycle;
    end else if (slot_cycle == PW'(T - 1)) begin
      word_slot = slot + QW'(1);
      word_cycle = '0;
    end else begin
      word_slot = slot;
      word_cycle = slot_cycle + PW'(1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tb_run <= 1'b0;
      tb_c <= '0;
      tb_f <= '0;
      slot <= '0;
      slot_cycle <= '0;
      frame_slot <= '0;
      frame_cycle <= '0;
    end else if (word_live) begin
      tb_run <= 1'b1;
      tb_c <= word_c;
      tb_f <= word_f;
      slot <= word_slot;
      slot_cycle <= word_cycle;
      if (restart || new_frame) begin
        frame_slot <= word_slot;
        frame_cycle <= word_cycle;
      end
    end
  end

  // pick schedule
  assign pick_now = word_live && (32'(word_cycle) == 32'(word_slot >> 6));
  assign pick_k = word_slot[2:0] + word_slot[5:3];

  // settle counters
  for (genvar k = 0; k < 8; k++) begin : gen_settle
    logic [6:0] skew_seen;
    logic [4:0] bw_seen;
    logic [7:0] settle_count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        skew_seen <= '0;
        bw_seen <= '0;
        settle_count <= '0;
      end else begin
        skew_seen <= trim_skew[7*k +: 7];
        bw_seen <= trim_bw[5*k +: 5];
        if (trim_skew[7*k +: 7] != skew_seen || trim_bw[5*k +: 5] != bw_seen) begin
          settle_count <= '0;
        end else if (settle_count != 8'd255) begin
          settle_count <= settle_count + 8'd1;
        end
      end
    end

    assign settled_now[k] = settle_count >= cfg_settle;
    assign end_code[k] = &(cap_x[14*k +: 13] ^ {13{cap_x[14*k+13]}});
  end

  // pick capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:2], pick_now};
    end
  end

  always_ff @(posedge clk) begin
    end_code_word <= end_code;
    end_code_last <= end_code_word[7];
  end

  // over range, from the raw neighbours
  always_comb begin
    over_now = end_code_word[stage[2].k];
    if (stage[2].k == 3'd0) begin
      over_now = over_now || end_code_last;
    end else begin
      over_now = over_now || end_code_word[stage[2].k - 3'd1];
    end
    if (stage[2].k == 3'd7) begin
      over_now = over_now || end_code[0];
    end else begin
      over_now = over_now || end_code_word[stage[2].k + 3'd1];
    end
  end

  always_ff @(posedge clk) begin
    stage[2].k <= pick_k;
    stage[2].c <= word_c;
    stage[2].f6 <= word_f[5:0];
    stage[2].x <= cap_x[14*pick_k +: 14];
    stage[2].cycle <= word_cycle;
    stage[2].settled <= settled_now[pick_k];
    for (int d = 3; d <= 8; d++) begin
      stage[d] <= stage[d-1];
    end
    stage_over <= {stage_over[7:3], over_now};
  end

  // corrected neighbours, n+1 of sub-channel 7 from the next word
  assign left_k = stage[6].k - 3'd1;
  assign right_k = stage[6].k + 3'd1;

  always_comb begin
    centre_sel = cor_data[16*stage[6].k +: 16];
    right_sel = cor_data[16*right_k +: 16];
    if (stage[6].k == 3'd0) begin
      left_sel = cor_last;
    end else begin
      left_sel = cor_data[16*left_k +: 16];
    end
  end

  always_ff @(posedge clk) begin
    cor_last <= cor_data[127:112];
    left_a <= left_sel;
    centre_a <= centre_sel;
    right_a <= right_sel;
    left_b <= left_a;
    centre_b <= centre_a;
    right_b <= (stage[7].k == 3'd7) ? cor_data[15:0] : right_a;
  end

  // regressor signs
  assign slope_neg = signed'(right_b) < signed'(left_b);
  assign curv_neg = 18'(signed'(right_b)) + 18'(signed'(left_b)) < (18'(signed'(centre_b)) <<< 1);

  // pick word write, in the cycle before each slot's write place on the time base as it stands. an
  // adc_frame off the frame end can crowd two picks into one place or take a place away. a pick that has
  // missed its place is written in the next cycle that follows no write; at T = 2 no such cycle comes while
  // picks arrive, so it takes the next cycle without a write of its own and the read of that cycle is dropped
  assign stage_word = {stage[8].settled, stage_over[8], curv_neg, slope_neg, stage[8].f6, stage[8].c, stage[8].k, stage[8].x};
  assign write_phase = 32'(word_cycle) == 6 % T;
  assign write_crowded = (queue_count == 2'd2) || (queue_count != 2'd0 && queue_late[0] && (!FREE_CYCLE || !port_we));
  assign write_next = (write_phase && (stage_valid[8] || queue_count != 2'd0)) || write_crowded;
  assign queue_pop = write_next && queue_count != 2'd0;
  assign queue_push = stage_valid[8] && !(write_next && queue_count == 2'd0);

  // read-back, LAG picks behind each write and in the cycle after it. after a
  // frame slip a read that meets a write, or comes within T cycles of the last
  // read, is dropped.
  assign read_next = port_we && !write_next && (history_deep || write_j[7:0] >= cfg_lag) && read_gap >= PW'(T - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_en <= 1'b0;
      port_we <= 1'b0;
      queue_count <= '0;
      next_j <= '0;
      history_deep <= 1'b0;
      read_gap <= PW'(T);
    end else begin
      port_en <= write_next || read_next;
      port_we <= write_next;
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      if (write_next) begin
        next_j <= next_j + 16'd1;
      end
      if (port_we && write_j[7:0] == 8'd255) begin
        history_deep <= 1'b1;
      end
      if (read_next) begin
        read_gap <= '0;
      end else if (read_gap != PW'(T)) begin
        read_gap <= read_gap + PW'(1);
      end
    end
  end

  // waiting picks past a write place
  assign late_kept = queue_pop ? {1'b0, queue_late[1]} : queue_late;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      queue_late[i] <= write_phase || (late_kept[i] && !(queue_push && 32'(queue_count - 2'(queue_pop)) == i));
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_word[0] <= queue_word[1];
    end
    if (queue_push && queue_count - 2'(queue_pop) == 2'd0) begin
      queue_word[0] <= stage_word;
    end
    if (queue_push && queue_count - 2'(queue_pop) == 2'd1) begin
      queue_word[1] <= stage_word;
    end
  end

  always_ff @(posedge clk) begin
    if (write_next) begin
      port_wdata <= (queue_count != 2'd0) ? queue_word[0] : stage_word;
    end
    if (write_next) begin
      port_addr <= next_j[7:0];
      write_j <= next_j;
    end else begin
      port_addr <= write_j[7:0] - cfg_lag;
    end
    port_j <= write_j - 16'(cfg_lag);
  end

  tical_ram_sp u_smph_ram (
    .clk(clk),
    .en(port_en),
    .we(port_we),
    .addr(port_addr),
    .wdata(port_wdata),
    .rdata(ram_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
      pk_valid <= 1'b0;
    end else begin
      read_valid1 <= port_en && !port_we;
      read_valid2 <= read_valid1;
      pk_valid <= read_valid2;
    end
  end

  always_ff @(posedge clk) begin
    read_j1 <= port_j;
    read_j2 <= read_j1;
    read_word <= ram_rdata;
  end

  // decode base terms for the current frame and for 64 frames earlier. a pick
  // is at most 63 frames old, so its six stored frame bits choose between them.
  assign align_term = 23'(cfg_align) - 23'd2944;

  always_ff @(posedge clk) begin
    base_f6 <= tb_f[5:0];
    base_now <= {10'(tb_f[15:6] * 10'd46), 13'd0} + align_term;
    base_before <= {10'((tb_f[15:6] - 10'd1) * 10'd46), 13'd0} + align_term;
  end

  // decode: 128 B + p = 5888 f + 23 s + A - 2944
  assign read_s = read_word[21:14];
  assign read_f6 = read_word[27:22];
  assign position = (read_f6 > base_f6 ? base_before : base_now) + {4'd0, 12'(read_f6 * 12'd46), 7'd0} + 23'({read_s, 4'd0}) + 23'({read_s, 3'd0}) - 23'(read_s);

  always_ff @(posedge clk) begin
    pk_j <= read_j2;
    pk_k <= read_s[2:0];
    pk_phase <= position[6:0];
    pk_base <= position[22:7];
    pk_x <= read_word[13:0];
    pk_slope_neg <= read_word[28];
    pk_curv_neg <= read_word[29];
    pk_over <= read_word[30];
    pk_settled <= read_word[31];
  end

  // recurrence, counted in slots of one pick each. the checks apply only while
  // the schedule runs without a jump.
  for (genvar d = 1; d < 7 * T; d++) begin : gen_recurrence_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(pick_now && $past(pick_now, d) && $past(tb_run, d)
      && ((32'($past(word_slot, d)) * T + 32'($past(word_cycle, d)) + d) % PERIOD == 32'(word_slot) * T + 32'(word_cycle)))
      || pick_k != $past(pick_k, d)
      || (32'(word_slot) + SLOTS - 32'($past(word_slot, d))) % SLOTS >= 7);
  end

  // successive picks advance by 2 to 18 samples
  if (T == 2) begin : gen_advance_check
    for (genvar d = 1; d <= 3; d++) begin : gen_gap
      assert property (@(posedge clk) disable iff (!rst_n)
        !(pick_now && $past(pick_now, d) && $past(tb_run, d)
        && (d < 2 || !$past(pick_now, 1)) && (d < 3 || !$past(pick_now, 2))
        && ((32'($past(word_slot, d)) * T + 32'($past(word_cycle, d)) + d) % PERIOD == 32'(word_slot) * T + 32'(word_cycle)))
        || 8 * d + 32'(pick_k) - 32'($past(pick_k, d)) inside {[2:18]});
    end

    assert property (@(posedge clk) disable iff (!rst_n)
      !(pick_now && $past(tb_run, 4)
      && ((32'($past(word_slot, 4)) * T + 32'($past(word_cycle, 4)) + 4) % PERIOD == 32'(word_slot) * T + 32'(word_cycle)))
      || $past(pick_now, 1) || $past(pick_now, 2) || $past(pick_now, 3));
  end

endmodule
