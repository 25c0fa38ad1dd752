package tical_tb_pkg;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_ALIGN = 16'h000C;
  localparam logic [15:0] ADDR_STEP = 16'h0010;
  localparam logic [15:0] ADDR_LAG = 16'h0014;
  localparam logic [15:0] ADDR_TIMEOUT = 16'h0018;
  localparam logic [15:0] ADDR_SETTLE = 16'h001C;
  localparam logic [15:0] ADDR_SNAP = 16'h0028;
  localparam logic [15:0] ADDR_SNAP_CYCLES = 16'h0030;
  localparam logic [15:0] ADDR_SNAP_COMPARISONS = 16'h0034;
  localparam logic [15:0] ADDR_SNAP_LAST_PICK = 16'h0038;
  localparam logic [15:0] ADDR_SNAP_LAST_REF = 16'h003C;
  localparam logic [15:0] ADDR_FIRST_PICK = 16'h0040;
  localparam logic [15:0] ADDR_TERMS = 16'h0100;
  localparam logic [15:0] ADDR_TAPS = 16'h1000;

  localparam int TERM_OFFSET = 0;
  localparam int TERM_GAIN = 1;
  localparam int TERM_SKEW = 2;
  localparam int TERM_BW = 3;

  localparam logic [31:0] STATUS_REF_LOST = 32'h1;
  localparam logic [31:0] STATUS_TAP_REFUSED = 32'h2;
  localparam logic [31:0] STATUS_FRAME_ERR = 32'h4;
  localparam logic [31:0] STATUS_WINDOW_VALID = 32'h8;

  localparam int ADC_SIGNAL = 0;
  localparam int ADC_FILE = 1;
  localparam int ADC_RANDOM = 2;
  localparam int REF_SIGNAL = 0;
  localparam int REF_FILE = 1;
  localparam int REF_OVER_RANGE = 2;

  // sub-ADC trim response
  localparam int TRIM_LATENCY = 13;
  localparam real SKEW_LSB_NS = 0.001;
  localparam real BW_LSB_NS2 = 0.0033;

  localparam int TAP_WORDS = 3072;
  localparam int RING = 65536;

  function automatic logic [15:0] term_address(int k, int term);
    return ADDR_TERMS + 16'(16 * k + 4 * term);
  endfunction

  // input signal
  int tone_count;
  real tone_amplitude [8];
  real tone_frequency [8];
  real tone_phase [8];
  real signal_scale = 1.0;

  function automatic real signal_value(real t);
    real sum = 0.0;
    for (int i = 0; i < tone_count; i++)
      sum += tone_amplitude[i] * $sin(6.283185307179586 * tone_frequency[i] * t + tone_phase[i]);
    return signal_scale * sum;
  endfunction

  function automatic real signal_curvature(real t);
    real sum = 0.0;
    real omega;
    for (int i = 0; i < tone_count; i++) begin
      omega = 6.283185307179586 * tone_frequency[i];
      sum -= tone_amplitude[i] * omega * omega * $sin(omega * t + tone_phase[i]);
    end
    return signal_scale * sum;
  endfunction

  function automatic int quantize(real value, int low, int high);
    int code;
    if (value > high) return high;
    if (value < low) return low;
    code = $rtoi(value + 0.5 + 1.0e6) - 1000000;
    if (code > high) code = high;
    if (code < low) code = low;
    return code;
  endfunction

  // correction formula
  function automatic int correct(int x, int offset, int gain);
    int offset_int;
    int difference;
    longint product;
    longint rounded;
    offset_int = (offset + 8) >>> 4;
    difference = x - offset_int;
    product = longint'(difference) * longint'(gain);
    rounded = (product + 2048) >>> 12;
    if (rounded > 32767) rounded = 32767;
    if (rounded < -32768) rounded = -32768;
    return int'(rounded);
  endfunction

  // pick schedule at 24 lanes
  function automatic void pick_place(longint j, output longint cycle, output int sub);
    longint period;
    int slot;
    int block;
    period = j / 128;
    slot = int'(j % 128);
    block = slot / 8;
    cycle = 256 * period + 2 * slot + block / 8;
    sub = (slot % 8 + block) % 8;
  endfunction

  function automatic int floor_div(int a, int b);
    int q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0))) q -= 1;
    return q;
  endfunction

  // taps, as TAP_m[a] words
  logic [31:0] taps [TAP_WORDS];

  function automatic int tap(int i, int phase);
    logic [31:0] word;
    word = taps[256 * (i / 4) + 2 * phase + i % 2];
    return ((i / 2) % 2 == 1) ? int'($signed(word[31:16])) : int'($signed(word[15:0]));
  endfunction

  // reference samples by absolute index, with the epoch in which they were delivered
  int ref_value [RING];
  longint ref_tag [RING];
  int ref_epoch [RING];

  function automatic void ring_clear();
    for (int i = 0; i < RING; i++) begin
      ref_tag[i] = -1;
      ref_epoch[i] = -1;
      ref_value[i] = 0;
    end
  endfunction

  // r at absolute window base; returns 0 when a window sample was not delivered in one epoch
  function automatic bit interpolate(longint base, int phase, output int r);
    longint sum = 0;
    longint rounded;
    int epoch;
    int slot;
    epoch = ref_epoch[int'(base % RING)];
    for (int i = 0; i < 48; i++) begin
      slot = int'((base + i) % RING);
      if (base + i < 0 || ref_tag[slot] != base + i || ref_epoch[slot] != epoch) begin
        r = 0;
        return 0;
      end
      sum += longint'(tap(i, phase)) * longint'(ref_value[slot]);
    end
    rounded = (sum + 512) >>> 10;
    if (rounded > 131071) rounded = 131071;
    if (rounded < -131072) rounded = -131072;
    r = int'(rounded);
    return 1;
  endfunction

endpackage
