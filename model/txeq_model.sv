package txeq_model;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_TAPS = 4;
  localparam int BUFFER_WORDS = 128;
  localparam int FEEDBACK_SAMPLES = 1024;
  localparam int PATH_SAMPLES = 512;

  typedef logic [63:0] buffer_t [BUFFER_WORDS];
  typedef longint gradient_t [2][MAX_TAPS];

  // every calculation is a static method, so that a simulator builds each once
  class reference;

    // saturation

    static function longint saturate(longint value, int bits);
      longint high;
      longint low;
      high = (longint'(1) <<< (bits - 1)) - 1;
      low = -(longint'(1) <<< (bits - 1));
      if (value > high)
        return high;
      if (value < low)
        return low;
      return value;
    endfunction

    static function longint sign_extend(longint value, int bits);
      longint shift;
      shift = 64 - bits;
      return (value <<< shift) >>> shift;
    endfunction

    // radix-16 booth recoding

    static function logic [4:0] booth_digit_code(int digit);
      logic [4:0] code;
      code[4] = digit < 0;
      code[3:0] = 4'((digit < 0) ? -digit : digit);
      return code;
    endfunction

    static function int booth_digit_value(logic [4:0] code);
      int magnitude;
      magnitude = int'(code[3:0]);
      return code[4] ? -magnitude : magnitude;
    endfunction

    static function logic [14:0] booth_recode(logic [11:0] tap);
      logic [12:0] bits;
      logic [14:0] code;
      int digit;
      bits = {tap, 1'b0};
      for (int j = 0; j < 3; j++) begin
        digit = -8 * int'(bits[4 * j + 4]) + 4 * int'(bits[4 * j + 3]) + 2 * int'(bits[4 * j + 2])
                + int'(bits[4 * j + 1]) + int'(bits[4 * j]);
        code[5 * j +: 5] = booth_digit_code(digit);
      end
      return code;
    endfunction

    static function int booth_decode(logic [14:0] code);
      return booth_digit_value(code[4:0]) + 16 * booth_digit_value(code[9:5])
             + 256 * booth_digit_value(code[14:10]);
    endfunction

    // profile rows

    static function logic [59:0] recode_path(logic [47:0] raw);
      logic [59:0] codes;
      for (int t = 0; t < MAX_TAPS; t++)
        codes[15 * t +: 15] = booth_recode(raw[12 * t +: 12]);
      return codes;
    endfunction

    static function logic [47:0] decode_path(logic [59:0] codes);
      logic [47:0] raw;
      for (int t = 0; t < MAX_TAPS; t++)
        raw[12 * t +: 12] = 12'(booth_decode(codes[15 * t +: 15]));
      return raw;
    endfunction

    static function logic [63:0] macro_row(logic [47:0] raw);
      return {4'b0000, recode_path(raw)};
    endfunction

    static function int raw_tap(logic [95:0] raw, int path, int tap);
      return int'(signed'(raw[48 * path + 12 * tap +: 12]));
    endfunction

    static function logic [95:0] unity_row();
      logic [95:0] raw;
      raw = '0;
      raw[11:0] = 12'd1024;
      raw[59:48] = 12'd1024;
      return raw;
    endfunction

    // prefilter

    static function int word_sample(logic [127:0] word, int index);
      return int'(signed'(word[16 * index +: 16]));
    endfunction

    static function logic [63:0] prefilter_a(logic [127:0] word);
      logic [63:0] path;
      for (int l = 0; l < 4; l++)
        path[16 * l +: 16] = word[32 * l +: 16];
      return path;
    endfunction

    static function logic [63:0] prefilter_b(logic [127:0] previous, logic [127:0] word,
                                             logic [127:0] next);
      logic [63:0] path;
      int earlier;
      int later;
      longint sum;
      for (int l = 0; l < 4; l++) begin
        earlier = (l == 0) ? word_sample(previous, 7) : word_sample(word, 2 * l - 1);
        later = (l == 3) ? word_sample(next, 0) : word_sample(word, 2 * l + 2);
        sum = -longint'(earlier) + 9 * longint'(word_sample(word, 2 * l))
              + 9 * longint'(word_sample(word, 2 * l + 1)) - longint'(later) + 8;
        sum = sum >>> 4;
        path[16 * l +: 16] = 16'(saturate(sum, 16));
      end
      return path;
    endfunction

    // equalizer

    static function int path_sample(logic [63:0] samples, int lane);
      return int'(signed'(samples[16 * lane +: 16]));
    endfunction

    static function logic [119:0] equalize(logic [63:0] previous, logic [63:0] samples,
                                           logic [59:0] codes, int taps);
      logic [119:0] acc;
      longint sum;
      int index;
      int sample;
      for (int l = 0; l < 4; l++) begin
        sum = 0;
        for (int t = 0; t < taps; t++) begin
          index = l - t;
          sample = (index >= 0) ? path_sample(samples, index) : path_sample(previous, 4 + index);
          sum += longint'(booth_decode(codes[15 * t +: 15])) * longint'(sample);
        end
        acc[30 * l +: 30] = 30'(sum);
      end
      return acc;
    endfunction

    // formatter

    static function logic [47:0] format_path(logic [119:0] acc, logic [1:0] mode, logic [11:0] dc);
      logic [47:0] data;
      longint value;
      for (int l = 0; l < 4; l++) begin
        value = sign_extend(longint'(acc[30 * l +: 30]), 30);
        value = ((value + 8192) >>> 14) + longint'(signed'(dc));
        value = saturate(value, 12);
        if (mode == 2'd3 || (mode == 2'd2 && l % 2 == 1))
          value = saturate(-value, 12);
        data[12 * l +: 12] = 12'(value);
      end
      return data;
    endfunction

    // one DAC word of a path from the words around it

    static function logic [47:0] dac_word(logic [127:0] older, logic [127:0] previous,
                                          logic [127:0] word, logic [127:0] next, int path,
                                          logic [59:0] codes, int taps, logic [1:0] mode,
                                          logic [11:0] dc);
      logic [63:0] samples_previous;
      logic [63:0] samples;
      if (path == 0) begin
        samples_previous = prefilter_a(previous);
        samples = prefilter_a(word);
      end else begin
        samples_previous = prefilter_b(older, previous, word);
        samples = prefilter_b(previous, word, next);
      end
      return format_path(equalize(samples_previous, samples, codes, taps), mode, dc);
    endfunction

    // pair mapping: feedback sample k meets path A or B at lag L

    static function int pair_path(int k, int lag, int taps, output int m);
      int s;
      int phase;
      s = 3 * k - 2 * lag;
      phase = ((s % 4) + 4) % 4;
      m = (s - phase) / 4;
      if (phase > 1)
        return -1;
      if (m < taps - 1 || m > PATH_SAMPLES - 1)
        return -1;
      return phase;
    endfunction

    static function int buffer_sample(buffer_t buffer, int m);
      return int'(signed'(buffer[m / 4][16 * (m % 4) +: 16]));
    endfunction

    static function int feedback_sample(buffer_t low, buffer_t high, int k);
      int word;
      int sample;
      word = k / 8;
      sample = k % 8;
      if (sample < 4)
        return int'(signed'(low[word][16 * sample +: 16]));
      return int'(signed'(high[word][16 * (sample - 4) +: 16]));
    endfunction

    // one LMS pass over the four buffers, accumulating into gradient

    static function void lms_pass(buffer_t ref_a, buffer_t ref_b, buffer_t fb_low,
                                  buffer_t fb_high, int lag, int taps,
                                  inout gradient_t gradient, output int pairs [2]);
      int path;
      int m;
      longint error;
      longint sample;
      pairs[0] = 0;
      pairs[1] = 0;
      for (int k = 0; k < FEEDBACK_SAMPLES; k++) begin
        path = pair_path(k, lag, taps, m);
        if (path >= 0) begin
          sample = (path == 0) ? buffer_sample(ref_a, m) : buffer_sample(ref_b, m);
          error = sample - longint'(feedback_sample(fb_low, fb_high, k));
          error = sign_extend(error, 17);
          pairs[path]++;
          for (int t = 0; t < taps; t++) begin
            sample = (path == 0) ? buffer_sample(ref_a, m - t) : buffer_sample(ref_b, m - t);
            gradient[path][t] = sign_extend(gradient[path][t] + error * sample, 44);
          end
        end
      end
    endfunction

    static function int pair_count(int lag, int taps, int path);
      int m;
      int count;
      count = 0;
      for (int k = 0; k < FEEDBACK_SAMPLES; k++)
        if (pair_path(k, lag, taps, m) == (path == 0 ? 0 : 1))
          count++;
      return count;
    endfunction

    // tap update after the last pass

    static function logic [11:0] tap_update(logic [11:0] tap, longint gradient, int mu);
      longint step;
      step = sign_extend(gradient, 44) >>> mu;
      return 12'(saturate(longint'(signed'(tap)) + step, 12));
    endfunction

    static function logic [95:0] row_update(logic [95:0] raw, gradient_t gradient, int mu,
                                            int taps);
      logic [95:0] updated;
      updated = raw;
      for (int path = 0; path < 2; path++)
        for (int t = 0; t < taps; t++)
          updated[48 * path + 12 * t +: 12] = tap_update(raw[48 * path + 12 * t +: 12],
                                                           gradient[path][t], mu);
      return updated;
    endfunction

  endclass

endpackage
