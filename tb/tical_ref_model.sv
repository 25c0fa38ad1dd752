module tical_ref_model
  import tical_tb_pkg::*;
(
  input  logic        clk_ref,
  input  logic        rst_ref_n,
  input  longint      index,
  output logic [23:0] ref_data,
  output logic        ref_frame
);

  real period_ns = 9.523;
  int mode = REF_SIGNAL;
  int align = 0;
  bit frames_on = 1'b0;

  logic [23:0] stimulus [65536];
  longint stimulus_start = 0;
  longint stimulus_length = 0;

  // delivery bookkeeping: samples count for comparisons from the first frame start after a restart
  int epoch = 0;
  bit accepting = 1'b0;
  int quiet_edges = 0;

  // the block numbers a reference frame after the core frame in which its word 0 arrives, so an adc_frame moved while
  // running can number the frames one up; from word renumber_at on the samples are kept one frame up, as a new stretch
  longint renumber_at = -1;
  int frame_shift = 0;

  initial begin
    ref_data = '0;
    ref_frame = 1'b0;
  end

  task automatic load(input string path, input longint start, input longint length);
    $readmemh(path, stimulus, 0, int'(length) - 1);
    stimulus_start = start;
    stimulus_length = length;
  endtask

  task automatic restart();
    epoch++;
    accepting = 1'b0;
    quiet_edges = 0;
  endtask

  // sample i lies at sub-ADC sample time (128 i - A) / 23
  function automatic int sample(longint i);
    real t;
    t = (128.0 * real'(i) - real'(align)) / 23.0 * period_ns / 8.0;
    return quantize(signal_value(t) / 4.0, -2048, 2047);
  endfunction

  function automatic logic [23:0] word(longint e);
    longint first;
    first = 46 * (e / 23) + 2 * (e % 23);
    if (mode == REF_FILE && e >= stimulus_start && e < stimulus_start + stimulus_length)
      return stimulus[int'(e - stimulus_start)];
    if (mode == REF_SIGNAL)
      return {12'(sample(first + 1)), 12'(sample(first))};
    return 24'h7FF7FF;
  endfunction

  always @(index or mode or frames_on) begin
    ref_data = word(index);
    ref_frame = frames_on && (index % 23 == 0);
  end

  always @(posedge clk_ref) begin
    longint first;
    if (!rst_ref_n) begin
      quiet_edges = 0;
    end else begin
      quiet_edges++;
      if (ref_frame && quiet_edges > 3)
        accepting = 1'b1;
      if (index == renumber_at && frames_on) begin
        frame_shift++;
        epoch++;
      end
      if (accepting && frames_on) begin
        first = 46 * (index / 23 + frame_shift) + 2 * (index % 23);
        for (int h = 0; h < 2; h++) begin
          ref_value[int'((first + h) % RING)] = int'($signed(ref_data[12 * h +: 12]));
          ref_tag[int'((first + h) % RING)] = first + h;
          ref_epoch[int'((first + h) % RING)] = epoch;
        end
      end
    end
  end

endmodule
