module tical_lms (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               run,
  input  logic [3:0]         cfg_en,
  input  logic [15:0]        cfg_step,
  input  logic               pk_valid,
  input  logic [15:0]        pk_j,
  input  logic [2:0]         pk_k,
  input  logic signed [13:0] pk_x,
  input  logic               pk_slope_neg,
  input  logic               pk_curv_neg,
  input  logic               pk_over,
  input  logic               pk_settled,
  input  logic               sum_valid,
  input  logic signed [33:0] sum,
  input  logic               sum_win_ok,
  input  logic               sum_win_over,
  input  logic               term_wr,
  input  logic [4:0]         term_sel,
  input  logic [31:0]        term_wdata,
  input  logic [4:0]         term_rd_sel,
  output logic [31:0]        term_rdata,
  output logic [8*13-1:0]    oper_offset,
  output logic [8*16-1:0]    oper_gain,
  output logic [55:0]        trim_skew,
  output logic [39:0]        trim_bw,
  output logic               comp_inc,
  output logic [15:0]        comp_j,
  output logic signed [17:0] comp_r
);

  localparam int X_DELAY = 9;
  localparam int PICK_DELAY = 13;

  typedef struct packed {
    logic [15:0] j;
    logic [2:0]  k;
    logic        x_neg;
    logic        slope_neg;
    logic        curv_neg;
    logic        over;
    logic        settled;
  } pick_t;

  logic signed [13:0] x_delay [1:X_DELAY];
  logic [2:0]         k_delay [1:X_DELAY];
  pick_t              pick_delay [1:PICK_DELAY];
  pick_t              pick_late;

  logic signed [15:0] offset_term [8];
  logic [15:0]        gain_term [8];
  logic signed [11:0] skew_term [8];
  logic signed [9:0]  bw_term [8];

  logic signed [15:0] offset_read;
  logic signed [15:0] offset_floor;
  logic signed [15:0] diff;
  logic signed [15:0] diff_r;
  logic signed [15:0] gain_r;
  logic signed [31:0] product;
  logic signed [31:0] rounded;
  logic signed [15:0] corrected;

  logic signed [24:0] error_high;
  logic               error_neg;
  logic               error_zero;
  logic signed [33:0] reference_full;
  logic signed [17:0] reference;
  logic               accept;
  logic               step_ok;

  logic               step_ok_r;
  logic               error_neg_r;
  logic               error_zero_r;
  logic [2:0]         step_k;
  logic               step_x_neg;
  logic               step_slope_neg;
  logic               step_curv_neg;
  logic               step_settled;

  logic               step_any;
  logic               offset_fire;
  logic               gain_fire;
  logic               skew_fire;
  logic               bw_fire;
  logic signed [15:0] offset_stepped;
  logic [15:0]        gain_stepped;
  logic signed [11:0] skew_stepped;
  logic signed [9:0]  bw_stepped;

  logic signed [15:0] offset_written;
  logic [15:0]        gain_written;
  logic signed [11:0] skew_written;
  logic signed [9:0]  bw_written;

  function automatic logic signed [17:0] step_term(
    input logic signed [17:0] value,
    input logic [3:0]         shift,
    input logic               down,
    input logic signed [17:0] low,
    input logic signed [17:0] high
  );
    logic signed [17:0] amount;
    logic signed [17:0] result;
    amount = 18'sd1 <<< shift;
    result = down ? value - amount : value + amount;
    if (result < low) begin
      result = low;
    end else if (result > high) begin
      result = high;
    end
    return result;
  endfunction

  function automatic logic signed [31:0] clamp_write(
    input logic signed [31:0] value,
    input logic signed [31:0] low,
    input logic signed [31:0] high
  );
    if (value < low) begin
      return low;
    end else if (value > high) begin
      return high;
    end
    return value;
  endfunction

  // pick fields, delayed from the decode to their use
  always_ff @(posedge clk) begin
    x_delay[1] <= pk_x;
    k_delay[1] <= pk_k;
    pick_delay[1] <= {pk_j, pk_k, pk_x[13], pk_slope_neg, pk_curv_neg, pk_over, pk_settled};
    for (int i = 2; i <= X_DELAY; i++) begin
      x_delay[i] <= x_delay[i-1];
      k_delay[i] <= k_delay[i-1];
    end
    for (int i = 2; i <= PICK_DELAY; i++) begin
      pick_delay[i] <= pick_delay[i-1];
    end
  end

  assign pick_late = pick_delay[PICK_DELAY];

  // stored sample correction, from the terms as they stand now
  assign offset_read = offset_term[k_delay[X_DELAY]];
  assign offset_floor = offset_read >>> 4;
  assign diff = 16'(x_delay[X_DELAY]) + ~offset_floor + 16'(!offset_read[3]);

  always_ff @(posedge clk) begin
    diff_r <= diff;
    gain_r <= gain_term[k_delay[X_DELAY]];
  end

  tical_mult #(
    .AW(16),
    .BW(16)
  ) u_mult (
    .clk(clk),
    .a(diff_r),
    .b(gain_r),
    .p(product)
  );

  assign rounded = (product + 32'sd2048) >>> 12;

  always_ff @(posedge clk) begin
    if (rounded > 32'sd32767) begin
      corrected <= 16'sd32767;
    end else if (rounded < -32'sd32768) begin
      corrected <= -16'sd32768;
    end else begin
      corrected <= rounded[15:0];
    end
  end

  // the sign of e = y - r comes from one subtraction, floor((S - 512) / 1024) - y,
  // which is 0 or more for e < 0 and -1 for e = 0. the saturation of r never
  // changes the sign, because |y| is far inside the range of r.
  assign error_high = 25'(sum >>> 10) + ~25'(corrected) + 25'(sum[9]);
  assign error_neg = !error_high[24];
  assign error_zero = &error_high;

  assign reference_full = (sum + 34'sd512) >>> 10;

  always_comb begin
    if (reference_full > 34'sd131071) begin
      reference = 18'sd131071;
    end else if (reference_full < -34'sd131072) begin
      reference = -18'sd131072;
    end else begin
      reference = reference_full[17:0];
    end
  end

  assign accept = sum_valid && run && sum_win_ok;
  assign step_ok = accept && !sum_win_over && !pick_late.over;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comp_inc <= 1'b0;
      step_ok_r <= 1'b0;
    end else begin
      comp_inc <= accept;
      step_ok_r <= step_ok;
    end
  end

  always_ff @(posedge clk) begin
    comp_j <= pick_late.j;
    comp_r <= reference;
    error_neg_r <= error_neg;
    error_zero_r <= error_zero;
    step_k <= pick_late.k;
    step_x_neg <= pick_late.x_neg;
    step_slope_neg <= pick_late.slope_neg;
    step_curv_neg <= pick_late.curv_neg;
    step_settled <= pick_late.settled;
  end

  // sign-sign steps
  assign step_any = step_ok_r && !error_zero_r;
  assign offset_fire = step_any && cfg_en[0];
  assign gain_fire = step_any && cfg_en[1];
  assign skew_fire = step_any && cfg_en[2] && step_settled;
  assign bw_fire = step_any && cfg_en[3] && step_settled;

  assign offset_stepped = 16'(step_term(18'(offset_term[step_k]), cfg_step[3:0], error_neg_r, -18'sd32768, 18'sd32767));
  assign gain_stepped = 16'(step_term(18'(gain_term[step_k]), cfg_step[7:4], error_neg_r == step_x_neg, 18'sd12288, 18'sd20480));
  assign skew_stepped = 12'(step_term(18'(skew_term[step_k]), cfg_step[11:8], error_neg_r != step_slope_neg, -18'sd2048, 18'sd2047));
  assign bw_stepped = 10'(step_term(18'(bw_term[step_k]), cfg_step[15:12], error_neg_r != step_curv_neg, -18'sd512, 18'sd511));

  // register writes, saturated to the term ranges
  assign offset_written = 16'(clamp_write(term_wdata, -32'sd32768, 32'sd32767));
  assign gain_written = 16'(clamp_write(term_wdata, 32'sd12288, 32'sd20480));
  assign skew_written = 12'(clamp_write(term_wdata, -32'sd2048, 32'sd2047));
  assign bw_written = 10'(clamp_write(term_wdata, -32'sd512, 32'sd511));

  // term groups, one clock gate per sub-channel
  for (genvar k = 0; k < 8; k++) begin : gen_term
    logic               group_step;
    logic               group_write;
    logic               term_clk;
    logic signed [15:0] offset_value;
    logic [15:0]        gain_value;
    logic signed [11:0] skew_value;
    logic signed [9:0]  bw_value;

    assign group_step = (offset_fire || gain_fire || skew_fire || bw_fire) && step_k == 3'(k);
    assign group_write = term_wr && term_sel[4:2] == 3'(k);

    // the group clock also runs in reset, so that a simulator that sees no
    // falling reset edge still loads the reset values.
    tical_clock_gate u_term_gate (
      .clk(clk),
      .en(group_step || group_write || !rst_n),
      .test_en(scan_en),
      .gclk(term_clk)
    );

    always_ff @(posedge term_clk or negedge rst_n) begin
      if (!rst_n) begin
        offset_value <= '0;
        gain_value <= 16'd16384;
        skew_value <= '0;
        bw_value <= '0;
      end else begin
        if (group_write && term_sel[1:0] == 2'd0) begin
          offset_value <= offset_written;
        end else if (offset_fire && step_k == 3'(k)) begin
          offset_value <= offset_stepped;
        end
        if (group_write && term_sel[1:0] == 2'd1) begin
          gain_value <= gain_written;
        end else if (gain_fire && step_k == 3'(k)) begin
          gain_value <= gain_stepped;
        end
        if (group_write && term_sel[1:0] == 2'd2) begin
          skew_value <= skew_written;
        end else if (skew_fire && step_k == 3'(k)) begin
          skew_value <= skew_stepped;
        end
        if (group_write && term_sel[1:0] == 2'd3) begin
          bw_value <= bw_written;
        end else if (bw_fire && step_k == 3'(k)) begin
          bw_value <= bw_stepped;
        end
      end
    end

    assign offset_term[k] = offset_value;
    assign gain_term[k] = gain_value;
    assign skew_term[k] = skew_value;
    assign bw_term[k] = bw_value;

    // transport registers
    always_ff @(posedge clk) begin
      oper_offset[13*k +: 13] <= 13'(offset_term[k] >>> 4) + 13'(offset_term[k][3]);
      oper_gain[16*k +: 16] <= gain_term[k];
    end

    // trim output registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        trim_skew[7*k +: 7] <= '0;
        trim_bw[5*k +: 5] <= '0;
      end else begin
        trim_skew[7*k +: 7] <= skew_term[k][11:5];
        trim_bw[5*k +: 5] <= bw_term[k][9:5];
      end
    end
  end

  // term read
  always_comb begin
    case (term_rd_sel[1:0])
      2'd0: term_rdata = 32'(offset_term[term_rd_sel[4:2]]);
      2'd1: term_rdata = {16'd0, gain_term[term_rd_sel[4:2]]};
      2'd2: term_rdata = 32'(skew_term[term_rd_sel[4:2]]);
      default: term_rdata = 32'(bw_term[term_rd_sel[4:2]]);
    endcase
  end

  // loop depth, sum register to transport registers in three cycles and to the
  // operand registers of the correction path in four
  assert property (@(posedge clk) disable iff (!rst_n)
    !($past(step_ok && !error_zero, 3) && $past(cfg_en[0], 2)
    && !$past(term_wr && term_sel == {step_k, 2'd0}, 2)
    && !($past(term_wr, 1) && $past(term_sel, 1) == {$past(step_k, 2), 2'd0}))
    || oper_offset[13*$past(step_k, 2) +: 13] == 13'($past(offset_stepped, 2) >>> 4) + 13'($past(offset_stepped[3], 2)));

  assert property (@(posedge clk) disable iff (!rst_n)
    !($past(step_ok && !error_zero, 3) && $past(cfg_en[1], 2)
    && !$past(term_wr && term_sel == {step_k, 2'd1}, 2)
    && !($past(term_wr, 1) && $past(term_sel, 1) == {$past(step_k, 2), 2'd1}))
    || oper_gain[16*$past(step_k, 2) +: 16] == $past(gain_stepped, 2));

  // every sum belongs to a pick decoded thirteen cycles earlier
  assert property (@(posedge clk) disable iff (!rst_n)
    !(sum_valid && run)
    || $past(pk_valid, PICK_DELAY));

endmodule
