// ==============================================================================
// bmc_tb_reference.sv    Bit-accurate reference of the bench
// ==============================================================================

package bmc_tb_reference;

  localparam int PAIRS   = 96;
  localparam int BINS    = 32;
  localparam int POINTS  = 256;
  localparam int WORDS   = 99;
  localparam real PI     = 3.141592653589793;

  localparam logic [31:0] COEF_ONE = 32'h4000_0000;

  typedef logic [47:0] stream_t [WORDS];

  // ============================================================================
  // Integer helpers
  // ============================================================================

  function automatic longint sat16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic int bitrev8(input int n);
    int result;
    result = 0;
    for (int b = 0; b < 8; b++)
      if (n[b])
        result[7 - b] = 1'b1;
    return result;
  endfunction

  function automatic int coef_re(input logic [31:0] word);
    return int'(signed'(word[31:16]));
  endfunction

  function automatic int coef_im(input logic [31:0] word);
    return int'(signed'(word[15:0]));
  endfunction

  function automatic logic [31:0] coef_pack(input longint re, input longint im);
    logic [15:0] high;
    logic [15:0] low;
    high = re[15:0];
    low  = im[15:0];
    return {high, low};
  endfunction

  // ============================================================================
  // Delay fit of one region
  // ============================================================================

  function automatic int cordic_angle(input longint x_in, input longint y_in);
    int angles [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};
    longint x;
    longint y;
    longint x_next;
    longint z;
    x = x_in;
    y = y_in;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int j = 0; j < 14; j++) begin
      x_next = (y >= 0) ? x + (y >>> j) : x - (y >>> j);
      if (y >= 0) begin
        y = y - (x >>> j);
        z = z + angles[j];
      end else begin
        y = y + (x >>> j);
        z = z - angles[j];
      end
      x = x_next;
    end
    return int'(z);
  endfunction

  // coefficients holds the 32 words of the region
  function automatic logic [15:0] region_delay(input logic [31:0] coefficients [BINS]);
    longint d_re;
    longint d_im;
    longint a_re;
    longint a_im;
    longint b_re;
    longint b_im;
    int     z;
    logic [31:0] negated;
    d_re = 0;
    d_im = 0;
    for (int i = 1; i < BINS; i++) begin
      a_re = coef_re(coefficients[i]);
      a_im = coef_im(coefficients[i]);
      b_re = coef_re(coefficients[i - 1]);
      b_im = coef_im(coefficients[i - 1]);
      d_re += (a_re * b_re + a_im * b_im) >>> 16;
      d_im += (a_im * b_re - a_re * b_im) >>> 16;
    end
    z = cordic_angle(d_re, d_im);
    negated = -z;
    return negated[15:0];
  endfunction

  function automatic logic [47:0] coefficient_word(input int p, input bit held, input int epoch,
                                                   input logic [31:0] coefficient);
    logic [6:0] pair;
    logic [6:0] number;
    pair   = p[6:0];
    number = epoch[6:0];
    return {1'b0, pair, held, number, coefficient};
  endfunction

  function automatic logic [47:0] delay_word(input int region, input int epoch, input logic [15:0] delay);
    logic [6:0] index;
    logic [6:0] number;
    index  = region[6:0];
    number = epoch[6:0];
    return {1'b1, index, 1'b0, number, delay, 16'h0000};
  endfunction

  // delay words of a stream whose coefficient words are given
  function automatic logic [15:0] stream_delay(input stream_t words, input int region);
    logic [31:0] coefficients [BINS];
    for (int i = 0; i < BINS; i++)
      coefficients[i] = words[BINS * region + i][31:0];
    return region_delay(coefficients);
  endfunction

  // ============================================================================
  // Block state
  // ============================================================================

  class bmc_reference;

    // tables
    int hann       [POINTS];
    int twiddle_re [128];
    int twiddle_im [128];

    // bins of the current set, per pair
    int lower_re [PAIRS];
    int lower_im [PAIRS];
    int upper_re [PAIRS];
    int upper_im [PAIRS];

    // core state
    logic [31:0] coef           [PAIRS];
    int          acc_power      [PAIRS];
    int          acc_re         [PAIRS];
    int          acc_im         [PAIRS];
    int          residual_re    [PAIRS];
    int          residual_im    [PAIRS];
    int          residual_power [PAIRS];
    int          sets_in_epoch;
    int          completed_sets;
    int          completed_epochs;

    // registers and the active set
    logic [31:0] control;
    logic [31:0] step;
    logic [31:0] epoch_length;
    logic [31:0] power_floor;
    logic [31:0] mask [3];
    bit          active_freeze;
    int          active_step;
    int          active_length;
    logic [31:0] active_floor;
    logic [95:0] active_mask;

    // last epoch's stream
    stream_t     words;

    // saved state for trial sets
    logic [31:0] saved_coef [PAIRS];
    int          saved_sets_in_epoch;
    int          saved_completed_sets;
    int          saved_completed_epochs;
    int          saved_acc  [3][PAIRS];
    int          saved_residual [3][PAIRS];

    function new();
      real angle;
      for (int n = 0; n < POINTS; n++) begin
        angle = 2.0 * PI * n / 256.0;
        case (n)
          0:       hann[n] = 0;
          64, 192: hann[n] = 16384;
          128:     hann[n] = 32767;
          default: hann[n] = int'($floor(32767.0 * (1.0 - $cos(angle)) / 2.0 + 0.5));
        endcase
      end
      for (int t = 0; t < 128; t++) begin
        angle = 2.0 * PI * t / 256.0;
        case (t)
          0: begin
            twiddle_re[t] = 16384;
            twiddle_im[t] = 0;
          end
          64: begin
            twiddle_re[t] = 0;
            twiddle_im[t] = -16384;
          end
          default: begin
            twiddle_re[t] = int'($floor(16384.0 * $cos(angle) + 0.5));
            twiddle_im[t] = int'($floor(-16384.0 * $sin(angle) + 0.5));
          end
        endcase
      end
      reset_core();
    endfunction

    function void reset_core();
      for (int p = 0; p < PAIRS; p++) begin
        coef[p]           = COEF_ONE;
        acc_power[p]      = 0;
        acc_re[p]         = 0;
        acc_im[p]         = 0;
        residual_re[p]    = 0;
        residual_im[p]    = 0;
        residual_power[p] = 0;
      end
      sets_in_epoch    = 0;
      completed_sets   = 0;
      completed_epochs = 0;
      control          = 0;
      step             = 1;
      epoch_length     = 7;
      power_floor      = 64;
      mask             = '{0, 0, 0};
    endfunction

    // band reset seen by the core
    function void abandon_epoch();
      sets_in_epoch = 0;
    endfunction

    // ==========================================================================
    // Registers
    // ==========================================================================

    function void write(input int address, input logic [31:0] value);
      case (address)
        1:       control      = value & 32'h0000_0001;
        2:       step         = value & 32'h0000_000F;
        3:       epoch_length = value & 32'h0000_00FF;
        4:       power_floor  = value;
        5, 6, 7: mask[address - 5] = value;
        default: ;
      endcase
    endfunction

    function logic [31:0] read(input int address);
      int p;
      p = address & 8'hFF;
      case (address)
        0: return 32'h424D_4301;
        1: return control;
        2: return step;
        3: return epoch_length;
        4: return power_floor;
        5, 6, 7: return mask[address - 5];
        8: return {completed_sets[15:0], completed_epochs[7:0], 6'b0, sets_in_epoch > 0, 1'b1};
        default: ;
      endcase
      if (p >= PAIRS)
        return 0;
      case (address >> 8)
        1: return coef[p];
        2: return residual_re[p];
        3: return residual_im[p];
        4: return residual_power[p];
        default: return 0;
      endcase
    endfunction

    // ==========================================================================
    // Window and FFT
    // ==========================================================================

    // frame: sample words of one band, bins out in natural order
    function void transform(input logic [23:0] frame [POINTS], output int bin_re [POINTS],
                            output int bin_im [POINTS]);
      int     x_re [POINTS];
      int     x_im [POINTS];
      int     span;
      int     bottom;
      int     t;
      longint d_re;
      longint d_im;
      longint s_re;
      longint s_im;
      for (int n = 0; n < POINTS; n++) begin
        x_re[n] = (int'(signed'(frame[n][23:12])) * hann[n]) >>> 11;
        x_im[n] = (int'(signed'(frame[n][11:0])) * hann[n]) >>> 11;
      end
      for (int q = 1; q <= 8; q++) begin
        span = 1 << (8 - q);
        for (int top = 0; top < POINTS; top++) begin
          if ((top & span) == 0) begin
            bottom = top + span;
            t      = (top % span) << (q - 1);
            s_re   = longint'(x_re[top]) + x_re[bottom];
            s_im   = longint'(x_im[top]) + x_im[bottom];
            d_re   = longint'(x_re[top]) - x_re[bottom];
            d_im   = longint'(x_im[top]) - x_im[bottom];
            x_re[top]    = int'(s_re >>> 1);
            x_im[top]    = int'(s_im >>> 1);
            x_re[bottom] = int'(sat16((d_re * twiddle_re[t] - d_im * twiddle_im[t]) >>> 15));
            x_im[bottom] = int'(sat16((d_re * twiddle_im[t] + d_im * twiddle_re[t]) >>> 15));
          end
        end
      end
      for (int k = 0; k < POINTS; k++) begin
        bin_re[k] = x_re[bitrev8(k)];
        bin_im[k] = x_im[bitrev8(k)];
      end
    endfunction

    // set: {band3, band2, band1, band0} words, fills the pair bins
    function void load_set(input logic [95:0] set [POINTS]);
      logic [23:0] frame  [POINTS];
      int          bin_re [POINTS];
      int          bin_im [POINTS];
      for (int band = 0; band < 4; band++) begin
        for (int n = 0; n < POINTS; n++)
          frame[n] = set[n][24 * band +: 24];
        transform(frame, bin_re, bin_im);
        for (int i = 0; i < BINS; i++) begin
          if (band < 3) begin
            lower_re[BINS * band + i] = bin_re[96 + i];
            lower_im[BINS * band + i] = bin_im[96 + i];
          end
          if (band > 0) begin
            upper_re[BINS * (band - 1) + i] = bin_re[128 + i];
            upper_im[BINS * (band - 1) + i] = bin_im[128 + i];
          end
        end
      end
    endfunction

    // ==========================================================================
    // Lane
    // ==========================================================================

    function void copy_configuration();
      active_freeze = control[0];
      active_step   = int'(step[3:0]);
      active_length = int'(epoch_length[7:0]) + 1;
      active_floor  = power_floor;
      active_mask   = {mask[2], mask[1], mask[0]};
    endfunction

    // accumulates the loaded bins; returns 1 when the set closes the epoch
    function bit run_loaded_set();
      longint l_re;
      longint l_im;
      longint u_re;
      longint u_im;
      longint c_re;
      longint c_im;
      longint cu_re;
      longint cu_im;
      longint e_re;
      longint e_im;
      int     g_re;
      int     g_im;
      int     g_power;
      bit     first;
      first = (sets_in_epoch == 0);
      if (first)
        copy_configuration();
      for (int p = 0; p < PAIRS; p++) begin
        l_re    = lower_re[p];
        l_im    = lower_im[p];
        u_re    = upper_re[p];
        u_im    = upper_im[p];
        c_re    = coef_re(coef[p]);
        c_im    = coef_im(coef[p]);
        cu_re   = (c_re * u_re - c_im * u_im) >>> 14;
        cu_im   = (c_re * u_im + c_im * u_re) >>> 14;
        e_re    = sat16(l_re - cu_re);
        e_im    = sat16(l_im - cu_im);
        g_re    = int'((e_re * u_re + e_im * u_im) >>> 9);
        g_im    = int'((e_im * u_re - e_re * u_im) >>> 9);
        g_power = int'((u_re * u_re + u_im * u_im) >>> 9);
        acc_power[p] = first ? g_power : acc_power[p] + g_power;
        acc_re[p]    = first ? g_re    : acc_re[p] + g_re;
        acc_im[p]    = first ? g_im    : acc_im[p] + g_im;
      end
      sets_in_epoch++;
      completed_sets++;
      if (sets_in_epoch < active_length)
        return 0;
      update();
      return 1;
    endfunction

    function bit run_set(input logic [95:0] set [POINTS]);
      load_set(set);
      return run_loaded_set();
    endfunction

    // ==========================================================================
    // Updater
    // ==========================================================================

    function void update();
      longint power;
      longint r;
      longint k;
      longint mantissa;
      longint reciprocal;
      longint shift;
      longint step_re;
      longint step_im;
      bit     held;
      logic [31:0] region_coef [BINS];
      for (int p = 0; p < PAIRS; p++) begin
        residual_re[p]    = acc_re[p];
        residual_im[p]    = acc_im[p];
        residual_power[p] = acc_power[p];
        power = longint'(unsigned'(acc_power[p]));
        held  = active_freeze || active_mask[p] || power == 0 || power < longint'(active_floor);
        if (!held) begin
          k = 0;
          for (int b = 0; b < 32; b++)
            if (power >= (longint'(1) << b))
              k = b;
          mantissa   = (k <= 8) ? power << (8 - k) : power >> (k - 8);
          reciprocal = (longint'(1) << 24) / mantissa;
          shift      = k + 2 + active_step;
          r          = acc_re[p];
          step_re    = (r * reciprocal) >>> shift;
          r          = acc_im[p];
          step_im    = (r * reciprocal) >>> shift;
          coef[p]    = coef_pack(sat16(coef_re(coef[p]) + step_re), sat16(coef_im(coef[p]) + step_im));
        end
        words[p] = coefficient_word(p, held, completed_epochs, coef[p]);
      end
      for (int region = 0; region < 3; region++) begin
        for (int i = 0; i < BINS; i++)
          region_coef[i] = coef[BINS * region + i];
        words[PAIRS + region] = delay_word(region, completed_epochs, region_delay(region_coef));
      end
      sets_in_epoch = 0;
      completed_epochs++;
    endfunction

    // ==========================================================================
    // Trial sets
    // ==========================================================================

    function void save();
      saved_coef             = coef;
      saved_sets_in_epoch    = sets_in_epoch;
      saved_completed_sets   = completed_sets;
      saved_completed_epochs = completed_epochs;
      saved_acc[0]           = acc_power;
      saved_acc[1]           = acc_re;
      saved_acc[2]           = acc_im;
      saved_residual[0]      = residual_power;
      saved_residual[1]      = residual_re;
      saved_residual[2]      = residual_im;
    endfunction

    function void restore();
      coef             = saved_coef;
      sets_in_epoch    = saved_sets_in_epoch;
      completed_sets   = saved_completed_sets;
      completed_epochs = saved_completed_epochs;
      acc_power        = saved_acc[0];
      acc_re           = saved_acc[1];
      acc_im           = saved_acc[2];
      residual_power   = saved_residual[0];
      residual_re      = saved_residual[1];
      residual_im      = saved_residual[2];
    endfunction

  endclass

  // ============================================================================
  // Set generator
  // ============================================================================

  // Kind 0 puts a tone in every overlap bin with l = gain * u, kind 1 gives
  // every band its own noise. Both add a little noise of their own.
  class set_generator;

    logic [95:0]     set [POINTS];
    longint unsigned random_state;
    int              cos_table [POINTS];
    int              sin_table [POINTS];
    real             gain_re [3];
    real             gain_im [3];

    function new(input int unsigned seed);
      random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) << 20);
      for (int k = 0; k < 8; k++)
        void'(random32());
      for (int n = 0; n < POINTS; n++) begin
        cos_table[n] = int'($floor(65536.0 * $cos(2.0 * PI * n / 256.0) + 0.5));
        sin_table[n] = int'($floor(65536.0 * $sin(2.0 * PI * n / 256.0) + 0.5));
      end
      gain_re = '{0.85, 1.05, 0.92};
      gain_im = '{0.35, -0.40, 0.60};
    endfunction

    function int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[31:0];
    endfunction

    function int random_range(input int low, input int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    function logic [11:0] clip12(input real value);
      int rounded;
      rounded = int'($floor(value + 0.5));
      if (rounded > 2047)
        rounded = 2047;
      if (rounded < -2048)
        rounded = -2048;
      return rounded[11:0];
    endfunction

    function void make(input int kind);
      real acc_re [4][POINTS];
      real acc_im [4][POINTS];
      real amp_re;
      real amp_im;
      real size;
      real lower_re;
      real lower_im;
      int  phase;
      int  index;
      int  noise;
      for (int band = 0; band < 4; band++)
        for (int n = 0; n < POINTS; n++) begin
          noise = random_range(-16, 16);
          acc_re[band][n] = noise * 0.25;
          noise = random_range(-16, 16);
          acc_im[band][n] = noise * 0.25;
        end
      if (kind == 1) begin
        size = random_range(100, 900);
        for (int band = 0; band < 4; band++)
          for (int n = 0; n < POINTS; n++) begin
            noise = random_range(-1000, 1000);
            acc_re[band][n] += noise * size / 1000.0;
            noise = random_range(-1000, 1000);
            acc_im[band][n] += noise * size / 1000.0;
          end
      end else begin
        for (int r = 0; r < 3; r++)
          for (int i = 0; i < BINS; i++) begin
            size     = random_range(30, 90);
            phase    = random_range(0, 255);
            amp_re   = size * cos_table[phase] / 65536.0;
            amp_im   = size * sin_table[phase] / 65536.0;
            lower_re = gain_re[r] * amp_re - gain_im[r] * amp_im;
            lower_im = gain_re[r] * amp_im + gain_im[r] * amp_re;
            for (int n = 0; n < POINTS; n++) begin
              index = ((96 + i) * n) % POINTS;
              acc_re[r][n] += (lower_re * cos_table[index] - lower_im * sin_table[index]) / 65536.0;
              acc_im[r][n] += (lower_re * sin_table[index] + lower_im * cos_table[index]) / 65536.0;
              index = ((128 + i) * n) % POINTS;
              acc_re[r + 1][n] += (amp_re * cos_table[index] - amp_im * sin_table[index]) / 65536.0;
              acc_im[r + 1][n] += (amp_re * sin_table[index] + amp_im * cos_table[index]) / 65536.0;
            end
          end
      end
      for (int n = 0; n < POINTS; n++)
        for (int band = 0; band < 4; band++)
          set[n][24 * band +: 24] = {clip12(acc_re[band][n]), clip12(acc_im[band][n])};
    endfunction

  endclass

endpackage
