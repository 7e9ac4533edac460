// Advance-level reference of the tracker core, for the testbench
package cpr_reference;

  import cpr_pkg::*;

  localparam int LANES = SUBCARRIERS;
  localparam longint SEED_COEFF = SEED;
  localparam longint TARGET = ENERGY_TARGET;
  localparam longint TARGET_MARGIN = TARGET / 32;

  // reset values of the settings
  localparam int RESET_WINDOW_CODE = 3;
  localparam int RESET_SLICER_LEVEL = 64;
  localparam int RESET_GAIN_STEP = 4;

  function automatic longint rnd(longint x, int shift);
    return (x + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint x, int bits);
    longint limit;
    limit = (longint'(1) <<< (bits - 1)) - 1;
    if (x > limit)
      return limit;
    if (x < -limit)
      return -limit;
    return x;
  endfunction

  function automatic int window_symbols(int code);
    return 16 * (code + 1);
  endfunction

  function automatic int initial_gain(int code);
    case (code)
      0: return 2097;
      1: return 1049;
      2: return 699;
      3: return 524;
      4: return 419;
      5: return 350;
      6: return 300;
      default: return 262;
    endcase
  endfunction

  // signed field of a link word: symbol 0 or 1, field XI, XQ, YI, YQ
  function automatic int component(logic [WORD_WIDTH-1:0] word, int symbol, int field);
    logic signed [7:0] value;
    value = word[SYMBOL_WIDTH*symbol + 8*field +: 8];
    return int'(value);
  endfunction

  // E^H r on one symbol, components XI, XQ, YI, YQ
  function automatic void derotate(input longint coeff[COEFFS], input longint x[4], output longint v[4]);
    v[0] = coeff[0] * x[0] + coeff[1] * x[1] + coeff[4] * x[2] + coeff[5] * x[3];
    v[1] = coeff[0] * x[1] - coeff[1] * x[0] + coeff[4] * x[3] - coeff[5] * x[2];
    v[2] = coeff[2] * x[0] + coeff[3] * x[1] + coeff[6] * x[2] + coeff[7] * x[3];
    v[3] = coeff[2] * x[1] - coeff[3] * x[0] + coeff[6] * x[3] - coeff[7] * x[2];
  endfunction

  function automatic int slice(longint v, longint threshold);
    if (v >= threshold)
      return 3;
    if (v >= 0)
      return 1;
    if (v >= -threshold)
      return -1;
    return -3;
  endfunction

  class tracker_model;

    // word taken by advance a is advance_word[lane][a-1]
    logic [WORD_WIDTH-1:0] advance_word[LANES][$];

    // restarts in advance order; the reset settings hold before the first
    int restart_advance[$];
    int restart_code[$];
    int restart_level[$];
    int restart_step[$];

    // expected output words per lane, in order
    logic [WORD_WIDTH-1:0] expected_word[LANES][$];
    int expected_entry[LANES][$];
    int expected_source[LANES][$];

    // state after each advance, index a (0 is the reset state)
    int advances;
    longint estimate[];
    int gain[];
    int gain_booth[];
    bit live[];
    int code_in_use[];
    int level_in_use[];
    int step_in_use[];
    bit stage_valid[];
    int missing_words;

    // advances at which the 6-bit cut of each coefficient saturates, below and above
    int saturated_low[COEFFS];
    int saturated_high[COEFFS];

    function void clear();
      for (int lane = 0; lane < LANES; lane++) begin
        advance_word[lane].delete();
        expected_word[lane].delete();
        expected_entry[lane].delete();
        expected_source[lane].delete();
      end
      restart_advance.delete();
      restart_code.delete();
      restart_level.delete();
      restart_step.delete();
      advances = 0;
    endfunction

    function void add_restart(int advance, int code, int level, int step);
      restart_advance.push_back(advance);
      restart_code.push_back(code);
      restart_level.push_back(level);
      restart_step.push_back(step);
    endfunction

    function longint coefficient(int advance, int c);
      return estimate[advance * COEFFS + c];
    endfunction

    // products of both symbols of one word with its tentative decisions
    function void word_products(logic [WORD_WIDTH-1:0] word, int advance, int level, output longint products[COEFFS]);
      longint coeff6[COEFFS];
      longint raw[4];
      longint cut[4];
      longint v[4];
      int d[4];

      for (int c = 0; c < COEFFS; c++)
        coeff6[c] = sat(rnd(coefficient(advance - 1, c), JONES_WIDTH - 6), 6);
      for (int c = 0; c < COEFFS; c++)
        products[c] = 0;

      for (int symbol = 0; symbol < 2; symbol++) begin
        for (int field = 0; field < 4; field++) begin
          raw[field] = longint'(component(word, symbol, field));
          cut[field] = sat(rnd(raw[field], 2), 6);
        end
        derotate(coeff6, cut, v);
        for (int field = 0; field < 4; field++)
          d[field] = slice(v[field], 4 * level);

        products[0] += raw[0] * d[0] + raw[1] * d[1];
        products[1] += raw[1] * d[0] - raw[0] * d[1];
        products[2] += raw[0] * d[2] + raw[1] * d[3];
        products[3] += raw[1] * d[2] - raw[0] * d[3];
        products[4] += raw[2] * d[0] + raw[3] * d[1];
        products[5] += raw[3] * d[0] - raw[2] * d[1];
        products[6] += raw[2] * d[2] + raw[3] * d[3];
        products[7] += raw[3] * d[2] - raw[2] * d[3];
      end
    endfunction

    // output word of r(a) with the estimate e(a + W/4 + 9)
    function logic [WORD_WIDTH-1:0] output_word(logic [WORD_WIDTH-1:0] word, int estimate_advance);
      longint coeff[COEFFS];
      longint raw[4];
      longint y[4];
      logic [WORD_WIDTH-1:0] result;

      for (int c = 0; c < COEFFS; c++)
        coeff[c] = coefficient(estimate_advance, c);
      for (int symbol = 0; symbol < 2; symbol++) begin
        for (int field = 0; field < 4; field++)
          raw[field] = longint'(component(word, symbol, field));
        derotate(coeff, raw, y);
        for (int field = 0; field < 4; field++)
          result[SYMBOL_WIDTH*symbol + 8*field +: 8] = 8'(sat(rnd(y[field], JONES_WIDTH - 2), 8));
      end
      return result;
    endfunction

    function void run(int total);
      longint products[];
      longint word_sum[COEFFS];
      longint sums[LANES][COEFFS];
      longint pair7[COEFFS];
      longint total8[COEFFS];
      bit full7;
      bit full8;
      int gain8;
      int fill;
      bit full;
      int code;
      int level;
      int step;
      int next_restart;
      int last_restart;
      int gain_count;
      longint energy;
      int gain_now;
      int booth_now;
      bit live_now;

      advances = total;
      estimate = new[(total + 1) * COEFFS];
      gain = new[total + 1];
      gain_booth = new[total + 1];
      live = new[total + 1];
      code_in_use = new[total + 1];
      level_in_use = new[total + 1];
      step_in_use = new[total + 1];
      stage_valid = new[total + 1];
      products = new[(total + 1) * LANES * COEFFS];
      missing_words = 0;
      for (int c = 0; c < COEFFS; c++) begin
        saturated_low[c] = 0;
        saturated_high[c] = 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        expected_word[lane].delete();
        expected_entry[lane].delete();
        expected_source[lane].delete();
      end

      // reset state
      code = RESET_WINDOW_CODE;
      level = RESET_SLICER_LEVEL;
      step = RESET_GAIN_STEP;
      for (int c = 0; c < COEFFS; c++) begin
        estimate[c] = (c == 0 || c == 6) ? SEED_COEFF : 0;
        pair7[c] = 0;
        total8[c] = 0;
        for (int lane = 0; lane < LANES; lane++)
          sums[lane][c] = 0;
      end
      full7 = 0;
      full8 = 0;
      gain8 = 0;
      fill = 0;
      full = 0;
      gain_now = initial_gain(code);
      booth_now = gain_now;
      live_now = 0;
      gain_count = 0;
      energy = 0;
      next_restart = 0;
      last_restart = 0;
      gain[0] = gain_now;
      gain_booth[0] = booth_now;
      live[0] = 0;
      code_in_use[0] = code;
      level_in_use[0] = level;
      step_in_use[0] = step;
      stage_valid[0] = 0;

      for (int a = 1; a <= total; a++) begin
        bit restart_now;
        bit computed;
        int half;

        restart_now = 0;
        while (next_restart < restart_advance.size() && restart_advance[next_restart] <= a) begin
          if (restart_advance[next_restart] == a) begin
            restart_now = 1;
            code = restart_code[next_restart];
            level = restart_level[next_restart];
            step = restart_step[next_restart];
          end
          next_restart++;
        end
        if (restart_now)
          last_restart = a;
        half = window_symbols(code) / 2;
        code_in_use[a] = code;
        level_in_use[a] = level;
        step_in_use[a] = step;

        // stage 1: r(a) = u(a-1) with e(a) = E(a-1)
        stage_valid[a] = (a >= 2) && !restart_now;
        if (stage_valid[a]) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (a - 2 < advance_word[lane].size()) begin
              word_products(advance_word[lane][a - 2], a, level, word_sum);
            end else begin
              missing_words++;
              for (int c = 0; c < COEFFS; c++)
                word_sum[c] = 0;
            end
            for (int c = 0; c < COEFFS; c++)
              products[(a * LANES + lane) * COEFFS + c] = word_sum[c];
          end
          if (a - 2 < advance_word[0].size())
            for (int c = 0; c < COEFFS; c++) begin
              longint cut;

              cut = rnd(coefficient(a - 1, c), JONES_WIDTH - 6);
              if (cut < -31)
                saturated_low[c]++;
              if (cut > 31)
                saturated_high[c]++;
            end
        end

        // stage 9 from stage 8, stage 8 from stage 7, stage 7 from the sums before this advance
        computed = full8 && !restart_now;
        for (int c = 0; c < COEFFS; c++) begin
          if (computed)
            estimate[a * COEFFS + c] = sat(rnd(total8[c] * gain8, GAIN_SHIFT), JONES_WIDTH);
          else
            estimate[a * COEFFS + c] = (c == 0 || c == 6) ? SEED_COEFF : 0;
        end
        for (int c = 0; c < COEFFS; c++)
          total8[c] = pair7[c];
        full8 = full7 && !restart_now;
        gain8 = booth_now;
        for (int c = 0; c < COEFFS; c++)
          pair7[c] = sums[0][c] + sums[1][c] + sums[2][c] + sums[3][c];
        full7 = full && !restart_now;

        // stage 6: window sums take r(a-5)
        if (restart_now) begin
          fill = 0;
          for (int lane = 0; lane < LANES; lane++)
            for (int c = 0; c < COEFFS; c++)
              sums[lane][c] = 0;
        end else if (a - 5 >= 2 && stage_valid[a - 5] && last_restart < a - 5) begin
          for (int lane = 0; lane < LANES; lane++) begin
            for (int c = 0; c < COEFFS; c++) begin
              sums[lane][c] += products[((a - 5) * LANES + lane) * COEFFS + c];
              if (fill >= half)
                sums[lane][c] -= products[((a - 5 - half) * LANES + lane) * COEFFS + c];
            end
          end
          if (fill < half)
            fill++;
        end
        full = (fill == half);

        // gain loop
        if (restart_now) begin
          gain_now = initial_gain(code);
          booth_now = gain_now;
          gain_count = 0;
          live_now = 0;
        end else if (live_now) begin
          if (gain_count == 0) begin
            energy = 0;
            for (int c = 0; c < COEFFS; c++)
              energy += coefficient(a - 1, c) * coefficient(a - 1, c);
          end
          if (gain_count == 9) begin
            if (energy > TARGET + TARGET_MARGIN)
              gain_now = (gain_now - step < 1) ? 1 : gain_now - step;
            else if (energy < TARGET - TARGET_MARGIN)
              gain_now = (gain_now + step > 4095) ? 4095 : gain_now + step;
          end
          if (gain_count == 15)
            booth_now = gain_now;
          gain_count = (gain_count + 1) % 64;
        end
        live_now = live_now || computed;
        gain[a] = gain_now;
        gain_booth[a] = booth_now;
        live[a] = live_now;
      end

      // outputs in word order, dropping the words that a restart caught in flight
      for (int a = 2; a <= total; a++) begin
        int quarter;
        int entry;
        bit dropped;

        if (!stage_valid[a])
          continue;
        quarter = window_symbols(code_in_use[a]) / 4;
        entry = a + quarter + 12;
        if (entry > total)
          continue;
        dropped = 0;
        foreach (restart_advance[i])
          if (restart_advance[i] > a && restart_advance[i] < entry)
            dropped = 1;
        if (dropped)
          continue;
        for (int lane = 0; lane < LANES; lane++) begin
          if (a - 2 >= advance_word[lane].size())
            continue;
          expected_word[lane].push_back(output_word(advance_word[lane][a - 2], a + quarter + 8));
          expected_entry[lane].push_back(entry);
          expected_source[lane].push_back(a - 2);
        end
      end
    endfunction

  endclass

endpackage
