module tical #(
  parameter int LANES = 24
) (
  input  logic         clk_core,
  input  logic         clk_ref,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_ref_n,
  input  logic         rst_reg_n,
  input  logic [111:0] adc_data,
  input  logic         adc_frame,
  input  logic [23:0]  ref_data,
  input  logic         ref_frame,
  output logic [55:0]  trim_skew,
  output logic [39:0]  trim_bw,
  output logic [127:0] cor_data,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int TAP_BITS = $clog2(128 * 48 / LANES);

  logic               core_rst_n;
  logic               ref_rst_n;
  logic               reg_rst_n;

  logic [111:0]       cap_x;
  logic               cap_frame;
  logic [8*13-1:0]    oper_offset;
  logic [8*16-1:0]    oper_gain;

  logic [4:0]         tb_c;
  logic [15:0]        tb_f;
  logic               tb_run;
  logic               pk_valid;
  logic [15:0]        pk_j;
  logic [2:0]         pk_k;
  logic [6:0]         pk_phase;
  logic [15:0]        pk_base;
  logic signed [13:0] pk_x;
  logic               pk_slope_neg;
  logic               pk_curv_neg;
  logic               pk_over;
  logic               pk_settled;

  logic               hist_rd_en;
  logic [7:0]         hist_rd_addr;
  logic [31:0]        hist_rd_data;
  logic [15:0]        hist_head;
  logic [15:0]        hist_fresh;
  logic               hist_fresh_ok;
  logic               hist_restart;
  logic               ref_lost;
  logic               frame_err_set;

  logic               sum_valid;
  logic signed [33:0] sum;
  logic               sum_win_ok;
  logic               sum_win_over;
  logic [15:0]        first_pick;
  logic               window_valid;

  logic               comp_inc;
  logic [15:0]        comp_j;
  logic signed [17:0] comp_r;

  logic               run;
  logic [3:0]         cfg_en;
  logic [15:0]        cfg_step;
  logic signed [13:0] cfg_align;
  logic [7:0]         cfg_lag;
  logic [15:0]        cfg_timeout;
  logic [7:0]         cfg_settle;
  logic               term_wr;
  logic [4:0]         term_sel;
  logic [31:0]        term_wdata;
  logic [4:0]         term_rd_sel;
  logic [31:0]        term_rdata;
  logic               tap_req;
  logic               tap_write;
  logic [3:0]         tap_macro;
  logic [TAP_BITS-1:0] tap_addr;
  logic [31:0]        tap_wdata;
  logic               tap_ack;
  logic [31:0]        tap_rdata;

  logic               req_level;
  logic               req_write;
  logic [15:0]        req_addr;
  logic [31:0]        req_wdata;
  logic               ack_level;
  logic [31:0]        ack_rdata;

  // reset synchronizers
  tical_reset_sync u_rst_core_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  tical_reset_sync u_rst_ref_sync (
    .clk       (clk_ref),
    .rst_n_in  (rst_ref_n),
    .scan_mode (scan_mode),
    .rst_n_out (ref_rst_n)
  );

  tical_reset_sync u_rst_reg_sync (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_rst_n)
  );

  // correction path
  tical_corr u_corr (
    .clk            (clk_core),
    .adc_data       (adc_data),
    .adc_frame      (adc_frame),
    .cap_x          (cap_x),
    .cap_frame      (cap_frame),
    .oper_offset_in (oper_offset),
    .oper_gain_in   (oper_gain),
    .cor_data       (cor_data)
  );

  // reference front end
  tical_reffe u_reffe (
    .clk_ref         (clk_ref),
    .clk_core        (clk_core),
    .rst_ref_n       (rst_ref_n),
    .rst_core_n      (rst_core_n),
    .rst_ref_sync_n  (ref_rst_n),
    .rst_core_sync_n (core_rst_n),
    .scan_mode       (scan_mode),
    .ref_data        (ref_data),
    .ref_frame       (ref_frame),
    .tb_c            (tb_c),
    .tb_f            (tb_f),
    .tb_run          (tb_run),
    .cfg_timeout     (cfg_timeout),
    .hist_rd_en      (hist_rd_en),
    .hist_rd_addr    (hist_rd_addr),
    .hist_rd_data    (hist_rd_data),
    .hist_head       (hist_head),
    .hist_fresh      (hist_fresh),
    .hist_fresh_ok   (hist_fresh_ok),
    .hist_restart    (hist_restart),
    .ref_lost        (ref_lost),
    .frame_err_set   (frame_err_set)
  );

  // selector and time base
  tical_sel #(.LANES(LANES)) u_sel (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .cap_x        (cap_x),
    .cap_frame    (cap_frame),
    .cor_data     (cor_data),
    .trim_skew    (trim_skew),
    .trim_bw      (trim_bw),
    .cfg_settle   (cfg_settle),
    .cfg_lag      (cfg_lag),
    .cfg_align    (cfg_align),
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

  // interpolator
  tical_interp #(.LANES(LANES)) u_interp (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .run           (run),
    .pk_valid      (pk_valid),
    .pk_j          (pk_j),
    .pk_phase      (pk_phase),
    .pk_base       (pk_base),
    .hist_head     (hist_head),
    .hist_fresh    (hist_fresh),
    .hist_fresh_ok (hist_fresh_ok),
    .hist_restart  (hist_restart),
    .ref_lost      (ref_lost),
    .hist_rd_en    (hist_rd_en),
    .hist_rd_addr  (hist_rd_addr),
    .hist_rd_data  (hist_rd_data),
    .tap_req       (tap_req),
    .tap_write     (tap_write),
    .tap_macro     (tap_macro),
    .tap_addr      (tap_addr),
    .tap_wdata     (tap_wdata),
    .tap_ack       (tap_ack),
    .tap_rdata     (tap_rdata),
    .sum_valid     (sum_valid),
    .sum           (sum),
    .sum_win_ok    (sum_win_ok),
    .sum_win_over  (sum_win_over),
    .first_pick    (first_pick),
    .window_valid  (window_valid)
  );

  // lms
  tical_lms u_lms (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .run          (run),
    .cfg_en       (cfg_en),
    .cfg_step     (cfg_step),
    .pk_valid     (pk_valid),
    .pk_j         (pk_j),
    .pk_k         (pk_k),
    .pk_x         (pk_x),
    .pk_slope_neg (pk_slope_neg),
    .pk_curv_neg  (pk_curv_neg),
    .pk_over      (pk_over),
    .pk_settled   (pk_settled),
    .sum_valid    (sum_valid),
    .sum          (sum),
    .sum_win_ok   (sum_win_ok),
    .sum_win_over (sum_win_over),
    .term_wr      (term_wr),
    .term_sel     (term_sel),
    .term_wdata   (term_wdata),
    .term_rd_sel  (term_rd_sel),
    .term_rdata   (term_rdata),
    .oper_offset  (oper_offset),
    .oper_gain    (oper_gain),
    .trim_skew    (trim_skew),
    .trim_bw      (trim_bw),
    .comp_inc     (comp_inc),
    .comp_j       (comp_j),
    .comp_r       (comp_r)
  );

  // register port
  tical_regs_port u_regs_port (
    .clk       (clk_reg),
    .rst_n     (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .req_level (req_level),
    .req_write (req_write),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .ack_level (ack_level),
    .ack_rdata (ack_rdata)
  );

  tical_regs #(.LANES(LANES)) u_regs (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .req_level     (req_level),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack_level     (ack_level),
    .ack_rdata     (ack_rdata),
    .run           (run),
    .cfg_en        (cfg_en),
    .cfg_step      (cfg_step),
    .cfg_align     (cfg_align),
    .cfg_lag       (cfg_lag),
    .cfg_timeout   (cfg_timeout),
    .cfg_settle    (cfg_settle),
    .term_wr       (term_wr),
    .term_sel      (term_sel),
    .term_wdata    (term_wdata),
    .term_rd_sel   (term_rd_sel),
    .term_rdata    (term_rdata),
    .tap_req       (tap_req),
    .tap_write     (tap_write),
    .tap_macro     (tap_macro),
    .tap_addr      (tap_addr),
    .tap_wdata     (tap_wdata),
    .tap_ack       (tap_ack),
    .tap_rdata     (tap_rdata),
    .ref_lost      (ref_lost),
    .frame_err_set (frame_err_set),
    .window_valid  (window_valid),
    .first_pick    (first_pick),
    .comp_inc      (comp_inc),
    .comp_j        (comp_j),
    .comp_r        (comp_r)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
