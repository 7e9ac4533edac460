// 16QAM symbol words through a slowly turning Jones matrix
package cpr_stimulus;

  import cpr_pkg::*;

  localparam real PI = 3.14159265358979;

  class symbol_source;

    // inner level of the 16QAM grid; the outer one is three times it
    real level = 20.0;

    // Jones matrix exp(j psi) [[cos t exp(j p), -sin t], [sin t, cos t exp(-j p)]]
    real angle = 0.0;
    real angle_rate = 0.0;
    real polarization_phase = 0.0;
    real common_phase = 0.0;
    real phase_rate = 0.0;

    // standard deviation of the noise on each component, in LSB
    real noise = 0.0;

    int clipped;

    function real gaussian();
      real total;
      total = 0.0;
      for (int i = 0; i < 12; i++)
        total += real'($urandom) / 4294967296.0;
      return total - 6.0;
    endfunction

    function int to_byte(real x);
      longint value;
      value = longint'(x);
      if (value > 127) begin
        clipped++;
        return 127;
      end
      if (value < -127) begin
        clipped++;
        return -127;
      end
      return int'(value);
    endfunction

    // one word of two symbols; ideal holds the sent decisions (-3, -1, 1, 3) in the same byte fields
    function logic [WORD_WIDTH-1:0] next_word(output logic [WORD_WIDTH-1:0] ideal);
      logic [WORD_WIDTH-1:0] word;
      int d[4];
      real sx_re, sx_im, sy_re, sy_im;
      real a_re, a_im, b;
      real rx_re, rx_im, ry_re, ry_im;
      real cp, sp;
      real out[4];

      a_re = $cos(angle) * $cos(polarization_phase);
      a_im = $cos(angle) * $sin(polarization_phase);
      b = $sin(angle);
      cp = $cos(common_phase);
      sp = $sin(common_phase);

      for (int symbol = 0; symbol < 2; symbol++) begin
        for (int field = 0; field < 4; field++) begin
          d[field] = 2 * int'($urandom_range(3, 0)) - 3;
          ideal[SYMBOL_WIDTH*symbol + 8*field +: 8] = 8'(d[field]);
        end
        sx_re = level * d[0];
        sx_im = level * d[1];
        sy_re = level * d[2];
        sy_im = level * d[3];

        // X = a sx - b sy, Y = b sx + conj(a) sy
        rx_re = a_re * sx_re - a_im * sx_im - b * sy_re;
        rx_im = a_re * sx_im + a_im * sx_re - b * sy_im;
        ry_re = b * sx_re + a_re * sy_re + a_im * sy_im;
        ry_im = b * sx_im + a_re * sy_im - a_im * sy_re;

        out[0] = cp * rx_re - sp * rx_im;
        out[1] = cp * rx_im + sp * rx_re;
        out[2] = cp * ry_re - sp * ry_im;
        out[3] = cp * ry_im + sp * ry_re;

        for (int field = 0; field < 4; field++) begin
          if (noise > 0.0)
            out[field] += noise * gaussian();
          word[SYMBOL_WIDTH*symbol + 8*field +: 8] = 8'(to_byte(out[field]));
        end
      end
      return word;
    endfunction

    // the channel turns once per word time, the same for every subcarrier
    function void advance_time();
      angle += angle_rate;
      common_phase += phase_rate;
    endfunction

  endclass

endpackage
