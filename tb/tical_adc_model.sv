module tical_adc_model
  import tical_tb_pkg::*;
(
  input  logic         clk_core,
  input  logic [55:0]  trim_skew,
  input  logic [39:0]  trim_bw,
  output logic [111:0] adc_data,
  output logic         adc_frame,
  output longint       cycle
);

  real period_ns = 9.523;
  int mode = ADC_SIGNAL;
  bit frames_on = 1'b0;
  bit trims_on = 1'b1;

  // the word at the port in cycle m is word m + skipped, so raising it drops words and moves adc_frame with them
  longint skipped = 0;

  // injected mismatch of each sub-channel
  real offset_lsb [8];
  real gain_error [8];
  real skew_ns [8];
  real bw_ns2 [8];

  logic [111:0] stimulus [65536];
  longint stimulus_start = 0;
  longint stimulus_length = 0;

  logic [6:0] skew_history [8][16];
  logic [4:0] bw_history [8][16];

  longint samples = 0;
  longint clipped = 0;

  // words from clip_from up to clip_to carry 8191 on every sub-channel
  longint clip_from = longint'(1) << 40;
  longint clip_to = longint'(1) << 40;

  initial begin
    cycle = -1;
    adc_data = '0;
    adc_frame = 1'b0;
    for (int k = 0; k < 8; k++) begin
      offset_lsb[k] = 0.0;
      gain_error[k] = 0.0;
      skew_ns[k] = 0.0;
      bw_ns2[k] = 0.0;
      for (int i = 0; i < 16; i++) begin
        skew_history[k][i] = '0;
        bw_history[k][i] = '0;
      end
    end
  end

  task automatic load(input string path, input longint start, input longint length);
    $readmemh(path, stimulus, 0, int'(length) - 1);
    stimulus_start = start;
    stimulus_length = length;
  endtask

  function automatic int history_slot(longint m);
    return int'(((m % 16) + 16) % 16);
  endfunction

  function automatic int convert(longint n, int k);
    real t;
    real coefficient;
    real value;
    int skew_code;
    int bw_code;
    skew_code = trims_on ? int'($signed(skew_history[k][history_slot(n / 8 - skipped - TRIM_LATENCY)])) : 0;
    bw_code = trims_on ? int'($signed(bw_history[k][history_slot(n / 8 - skipped - TRIM_LATENCY)])) : 0;
    t = real'(n) * period_ns / 8.0 + skew_ns[k] - skew_code * SKEW_LSB_NS;
    coefficient = bw_ns2[k] - bw_code * BW_LSB_NS2;
    value = (1.0 + gain_error[k]) * (signal_value(t) + coefficient * signal_curvature(t)) + offset_lsb[k];
    return quantize(value, -8192, 8191);
  endfunction

  function automatic logic [111:0] word(longint m);
    logic [111:0] result;
    int sample;
    for (int k = 0; k < 8; k++) begin
      if (mode == ADC_FILE && m >= stimulus_start && m < stimulus_start + stimulus_length)
        sample = int'($signed(stimulus[int'(m - stimulus_start)][14 * k +: 14]));
      else if (mode == ADC_SIGNAL)
        sample = convert(8 * m + k, k);
      else
        sample = int'($signed(14'($urandom)));
      if (m >= clip_from && m < clip_to)
        sample = 8191;
      result[14 * k +: 14] = 14'(sample);
      samples++;
      if (sample == 8191 || sample == -8192)
        clipped++;
    end
    return result;
  endfunction

  // word m is converted with the trims present at the port in cycle m - TRIM_LATENCY, taken in mid-cycle
  always @(negedge clk_core) begin
    for (int k = 0; k < 8; k++) begin
      skew_history[k][history_slot(cycle)] = trim_skew[7 * k +: 7];
      bw_history[k][history_slot(cycle)] = trim_bw[5 * k +: 5];
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    adc_data <= word(cycle + 1 + skipped);
    adc_frame <= frames_on && ((cycle + 1 + skipped) % 32 == 0);
  end

endmodule
