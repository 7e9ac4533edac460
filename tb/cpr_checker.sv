// Configuration stream, traffic epochs and their checks, for the testbench
package cpr_checker;

  import cpr_pkg::*;
  import cpr_reference::*;

  // register map
  localparam int CTRL = 'h00;
  localparam int WINDOW = 'h01;
  localparam int SLICER = 'h02;
  localparam int GAIN_STEP = 'h03;
  localparam int DISCARD0 = 'h04;
  localparam int STATUS = 'h08;
  localparam int ACTIVE = 'h09;
  localparam int GAIN = 'h0A;
  localparam int ADV_COUNT = 'h0B;
  localparam int RESTART_ADV = 'h0C;
  localparam int WIDTH = 'h0D;
  localparam int REVISION = 'h0F;

  // value read at 0x0F, which is unused on the base and the outline change
  localparam int REVISION_VALUE = 0;

  localparam int TYPE_WRITE = 0;
  localparam int TYPE_READ = 1;
  localparam int TYPE_REPLY = 2;
  localparam int TYPE_RESERVED = 3;

  class failure_log;
    static int count = 0;

    static function void report(string message);
      count++;
      if (count <= 40)
        $display("BENCH FAIL %s", message);
    endfunction
  endclass

  // words for cfg_in, and the words that they should cause on cfg_out
  class config_stream;
    int block_id;
    logic [31:0] send[$];
    logic [31:0] expect_word[$];
    bit expect_known[$];
    bit expect_in_reply[$];
    logic [31:0] got[$];
    int shadow[256];

    // Read-only values are known only while no advance has taken place since reset.
    bit quiet;
    bit restart_pending;
    bit restart_requested;
    int pending_code;
    int pending_level;
    int pending_step;

    function void reset();
      send.delete();
      expect_word.delete();
      expect_known.delete();
      expect_in_reply.delete();
      got.delete();
      for (int i = 0; i < 256; i++)
        shadow[i] = 0;
      shadow[WINDOW] = RESET_WINDOW_CODE;
      shadow[SLICER] = RESET_SLICER_LEVEL;
      shadow[GAIN_STEP] = RESET_GAIN_STEP;
      quiet = 1'b1;
      restart_pending = 1'b0;
      restart_requested = 1'b0;
    endfunction

    static function int mask(int address);
      case (address)
        CTRL: return 32'h1;
        WINDOW: return 32'h7;
        SLICER, GAIN_STEP: return 32'hff;
        DISCARD0, DISCARD0 + 1, DISCARD0 + 2, DISCARD0 + 3: return 32'h7f;
        default: return 0;
      endcase
    endfunction

    function logic [31:0] register_value(int address, output bit known);
      known = 1'b1;
      case (address)
        STATUS: begin
          known = quiet;
          return {29'd0, 1'b0, restart_pending, 1'(shadow[CTRL])};
        end
        ACTIVE: begin
          known = quiet;
          return {8'd0, 8'(RESET_GAIN_STEP), 8'(RESET_SLICER_LEVEL), 8'(RESET_WINDOW_CODE)};
        end
        GAIN: begin
          known = quiet;
          return initial_gain(RESET_WINDOW_CODE);
        end
        ADV_COUNT, RESTART_ADV: begin
          known = quiet;
          return 0;
        end
        WIDTH: return JONES_WIDTH;
        REVISION: return REVISION_VALUE;
        default: return shadow[address] & mask(address);
      endcase
    endfunction

    function void add_expected(logic [31:0] word, bit known, bit in_reply);
      expect_word.push_back(word);
      expect_known.push_back(known);
      expect_in_reply.push_back(in_reply);
    endfunction

    // queue one packet; a claimed read returns where its reply starts in the stream
    function int packet(int id, int kind, int address, int count, int data[$]);
      logic [31:0] header;
      int reply_start;

      header = {4'(id), 2'(kind), 2'b00, 8'(count), 8'h00, 8'(address)};
      send.push_back(header);
      if (kind != TYPE_READ)
        foreach (data[i])
          send.push_back(data[i]);

      // Set once and never inside a branch: Verilator 5.046 loses a value assigned in an
      // if branch before a call there, and would return the default instead.
      reply_start = (id == block_id && kind == TYPE_READ) ? expect_word.size() : -1;

      if (id == block_id && kind == TYPE_WRITE) begin
        for (int i = 0; i < count; i++) begin
          int target;

          target = (address + i) % 256;
          shadow[target] = data[i];
          if (target == CTRL && data[i][1]) begin
            restart_requested = 1'b1;
            restart_pending = 1'b1;
            pending_code = shadow[WINDOW] & 7;
            pending_level = shadow[SLICER] & 255;
            pending_step = shadow[GAIN_STEP] & 255;
          end
        end
      end else if (id == block_id && kind == TYPE_READ) begin
        add_expected({4'(block_id), 2'(TYPE_REPLY), 2'b00, 8'(count), 8'h00, 8'(address)}, 1'b1, count > 0);
        for (int i = 0; i < count; i++) begin
          bit known;
          logic [31:0] value;

          value = register_value((address + i) % 256, known);
          add_expected(value, known, i < count - 1);
        end
      end else if (!(id == block_id && kind == TYPE_RESERVED)) begin
        add_expected(header, 1'b1, 1'b0);
        if (kind != TYPE_READ)
          foreach (data[i])
            add_expected(data[i], 1'b1, 1'b0);
      end
      return reply_start;
    endfunction

    // one word taken from cfg_out
    function void take(logic [31:0] word);
      int index;

      index = got.size();
      if (index >= expect_word.size())
        failure_log::report($sformatf("config: unexpected word %h on cfg_out (word %0d of the stream)", word, index));
      else if (expect_known[index] && word !== expect_word[index])
        failure_log::report($sformatf("config: cfg_out word %0d is %h, expected %h", index, word, expect_word[index]));
      got.push_back(word);
    endfunction

    function bit next_in_reply();
      return got.size() < expect_word.size() && expect_in_reply[got.size()];
    endfunction
  endclass

  // traffic since the last reset, and what the reference makes of it
  class epoch_record;
    tracker_model model;

    // words taken by advances before the last resynchronization
    logic [WORD_WIDTH-1:0] committed[LANES][$];
    logic [WORD_WIDTH-1:0] committed_ideal[LANES][$];
    logic [WORD_WIDTH-1:0] accepted[LANES][$];
    logic [WORD_WIDTH-1:0] accepted_ideal[LANES][$];
    logic [WORD_WIDTH-1:0] received[LANES][$];
    int segment_start[LANES];
    int segment_discard[LANES];

    int restart_at[$];
    int restart_code[$];
    int restart_level[$];
    int restart_step[$];

    int snapshot_advance[$];
    logic [31:0] snapshot_status[$];
    logic [31:0] snapshot_active[$];
    logic [31:0] snapshot_gain[$];

    // saturated coefficient cuts of every checked epoch, kept across resets
    int saturated_low[COEFFS] = '{default: 0};
    int saturated_high[COEFFS] = '{default: 0};

    function new();
      model = new();
    endfunction

    function void clear();
      for (int k = 0; k < LANES; k++) begin
        committed[k].delete();
        committed_ideal[k].delete();
        accepted[k].delete();
        accepted_ideal[k].delete();
        received[k].delete();
        segment_start[k] = 0;
        segment_discard[k] = 0;
      end
      restart_at.delete();
      restart_code.delete();
      restart_level.delete();
      restart_step.delete();
      snapshot_advance.delete();
      snapshot_status.delete();
      snapshot_active.delete();
      snapshot_gain.delete();
    endfunction

    // a new ENABLE segment starts with the next accepted word
    function void start_segment(int discards[LANES]);
      for (int k = 0; k < LANES; k++) begin
        segment_start[k] = accepted[k].size();
        segment_discard[k] = discards[k];
      end
    endfunction

    // Clearing ENABLE empties the deskew, so only the words taken by advances stay.
    function void commit(int advances);
      for (int k = 0; k < LANES; k++) begin
        logic [WORD_WIDTH-1:0] words[$];
        logic [WORD_WIDTH-1:0] ideal[$];

        stream(k, words, ideal);
        if (advances < 0 || advances > words.size()) begin
          failure_log::report($sformatf("advance: ADV_COUNT %0d exceeds the %0d words of lane %0d when ENABLE was cleared", advances,
                                        words.size(), k));
          advances = advances < 0 ? 0 : words.size();
        end
        committed[k].delete();
        committed_ideal[k].delete();
        for (int i = 0; i < advances; i++) begin
          committed[k].push_back(words[i]);
          committed_ideal[k].push_back(ideal[i]);
        end
      end
    endfunction

    // words taken by advances 1, 2, 3 and so on
    function void stream(int k, output logic [WORD_WIDTH-1:0] words[$], output logic [WORD_WIDTH-1:0] ideal[$]);
      words = committed[k];
      ideal = committed_ideal[k];
      for (int i = segment_start[k] + segment_discard[k]; i < accepted[k].size(); i++) begin
        words.push_back(accepted[k][i]);
        ideal.push_back(accepted_ideal[k][i]);
      end
    endfunction

    function int stream_length(int k);
      return committed[k].size() + accepted[k].size() - segment_start[k] - segment_discard[k];
    endfunction

    function int shortest();
      int length;

      length = stream_length(0);
      for (int k = 1; k < LANES; k++)
        if (stream_length(k) < length)
          length = stream_length(k);
      return length;
    endfunction

    function void add_restart(int advance, int code, int level, int step);
      restart_at.push_back(advance);
      restart_code.push_back(code);
      restart_level.push_back(level);
      restart_step.push_back(step);
    endfunction

    function void add_snapshot(int advance, logic [31:0] status, logic [31:0] active, logic [31:0] gain);
      snapshot_advance.push_back(advance);
      snapshot_status.push_back(status);
      snapshot_active.push_back(active);
      snapshot_gain.push_back(gain);
    endfunction

    function void run_model(int advances);
      model.clear();
      for (int k = 0; k < LANES; k++) begin
        logic [WORD_WIDTH-1:0] words[$];
        logic [WORD_WIDTH-1:0] ideal[$];

        stream(k, words, ideal);
        model.advance_word[k] = words;
      end
      foreach (restart_at[i])
        model.add_restart(restart_at[i], restart_code[i], restart_level[i], restart_step[i]);
      model.run(advances);
    endfunction

    // every received word against the reference; a cut epoch need only be a prefix
    function void check(bit complete, int advances);
      int mismatches;
      int sent;

      // An ADV_COUNT past the words sent is a failure, and would also size the reference run by a garbled read.
      // Discards that the block never reached leave a negative count.
      sent = shortest() < 0 ? 0 : shortest();
      if (!complete)
        advances = sent;
      if (advances < 0 || advances > sent) begin
        failure_log::report($sformatf("advance: ADV_COUNT %0d exceeds the %0d words sent per lane", $unsigned(advances), sent));
        advances = advances < 0 ? 0 : sent;
      end
      run_model(advances);
      for (int c = 0; c < COEFFS; c++) begin
        saturated_low[c] += model.saturated_low[c];
        saturated_high[c] += model.saturated_high[c];
      end

      mismatches = 0;
      for (int k = 0; k < LANES; k++) begin
        int expected;

        expected = model.expected_word[k].size();
        for (int i = 0; i < received[k].size() && i < expected; i++) begin
          if (received[k][i] !== model.expected_word[k][i]) begin
            mismatches++;
            if (mismatches <= 8)
              failure_log::report($sformatf("data: lane %0d output word %0d (input word %0d, FIFO entry at advance %0d): expected %h, got %h",
                                            k, i, model.expected_source[k][i], model.expected_entry[k][i],
                                            model.expected_word[k][i], received[k][i]));
          end
        end
        if (received[k].size() > expected)
          failure_log::report($sformatf("data: lane %0d delivered %0d words, the reference has %0d by advance %0d; first extra word %h",
                                        k, received[k].size(), expected, advances, received[k][expected]));
        else if (complete && received[k].size() < expected)
          failure_log::report($sformatf("data: lane %0d delivered %0d words, the reference has %0d by advance %0d; input word %0d is missing",
                                        k, received[k].size(), expected, advances, model.expected_source[k][received[k].size()]));
      end
      if (mismatches > 8)
        failure_log::report($sformatf("data: %0d mismatching words in all", mismatches));

      foreach (snapshot_advance[i]) begin
        int a;
        logic [31:0] active;

        a = snapshot_advance[i];
        if (a > model.advances)
          continue;
        active = {8'd0, 8'(model.step_in_use[a]), 8'(model.level_in_use[a]), 5'd0, 3'(model.code_in_use[a])};
        if (snapshot_gain[i] !== 32'(model.gain[a]))
          failure_log::report($sformatf("gain: GAIN reads %0d at advance %0d, the reference has %0d", snapshot_gain[i], a, model.gain[a]));
        if (snapshot_status[i][2] !== model.live[a])
          failure_log::report($sformatf("status: STATUS[2] reads %0d at advance %0d, the reference has %0d",
                                        snapshot_status[i][2], a, model.live[a]));
        if (snapshot_active[i] !== active)
          failure_log::report($sformatf("status: ACTIVE reads %h at advance %0d, expected %h", snapshot_active[i], a, active));
      end
      if (complete)
        $display("epoch: %0d advances, %0d restarts, %0d words per lane checked", advances, restart_at.size(), received[0].size());
      else
        $display("epoch: %0d advances, %0d restarts, %0d words per lane checked, cut by reset", advances, restart_at.size(),
                 received[0].size());
    endfunction

    static function int decision(int value);
      if (value >= 64)
        return 3;
      if (value >= 0)
        return 1;
      if (value >= -64)
        return -1;
      return -3;
    endfunction

    // sent symbol turned by a symmetry of the constellation: a swap of the polarizations and a multiple of 90 degrees on each
    static function int mapped(logic [WORD_WIDTH-1:0] ideal, int symbol, int field, int map);
      int polarization;
      int from;
      int turns;
      int re;
      int im;

      polarization = field / 2;
      from = map >= 16 ? 1 - polarization : polarization;
      turns = polarization == 0 ? (map / 4) % 4 : map % 4;
      re = component(ideal, symbol, 2 * from);
      im = component(ideal, symbol, 2 * from + 1);
      repeat (turns) begin
        int swap;

        swap = re;
        re = -im;
        im = swap;
      end
      return field % 2 == 0 ? re : im;
    endfunction

    // Decisions of the delivered words against the sent symbols, under the best symmetry, for input
    // words first to last. Run after check(), whose reference run maps outputs to input words.
    function void judge_acquisition(string label, int first, int last, bit required);
      logic [WORD_WIDTH-1:0] ideal[LANES][$];
      int best_errors;
      longint square_error;
      int worst_error;
      int symbols;
      real rms;

      for (int k = 0; k < LANES; k++) begin
        logic [WORD_WIDTH-1:0] words[$];

        stream(k, words, ideal[k]);
      end

      best_errors = 1 << 30;
      for (int map = 0; map < 32; map++) begin
        int errors;

        errors = 0;
        for (int k = 0; k < LANES; k++)
          for (int i = 0; i < received[k].size() && i < model.expected_source[k].size(); i++) begin
            int source;

            source = model.expected_source[k][i];
            if (source < first || source > last)
              continue;
            for (int symbol = 0; symbol < 2; symbol++)
              for (int field = 0; field < 4; field++)
                if (decision(component(received[k][i], symbol, field)) != mapped(ideal[k][source], symbol, field, map)) begin
                  errors++;
                  break;
                end
          end
        if (errors < best_errors)
          best_errors = errors;
      end

      // distance of the outputs from the levels of the demapper
      square_error = 0;
      worst_error = 0;
      symbols = 0;
      for (int k = 0; k < LANES; k++)
        for (int i = 0; i < received[k].size() && i < model.expected_source[k].size(); i++) begin
          int source;

          source = model.expected_source[k][i];
          if (source < first || source > last)
            continue;
          for (int symbol = 0; symbol < 2; symbol++) begin
            symbols++;
            for (int field = 0; field < 4; field++) begin
              int value;
              int error;

              value = component(received[k][i], symbol, field);
              error = value - 32 * decision(value);
              square_error += error * error;
              if (error > worst_error || -error > worst_error)
                worst_error = error < 0 ? -error : error;
            end
          end
        end
      if (symbols == 0) begin
        failure_log::report($sformatf("acquire: %s has no output symbols to judge", label));
        return;
      end
      rms = $sqrt(real'(square_error) / (4.0 * symbols));
      $display("acquire: %s, %0d symbols, %0d decision errors, rms distance %0.2f, worst %0d", label, symbols, best_errors, rms, worst_error);
      $display("FIGURE %s_decision_errors %0d", label, best_errors);
      if (required && best_errors > 0)
        failure_log::report($sformatf("acquire: %s has %0d symbol decision errors after settling", label, best_errors));
      if (required && rms > 8.0)
        failure_log::report($sformatf("acquire: %s output levels do not settle near 32 and 96 (rms distance %0.2f)", label, rms));
    endfunction
  endclass

endpackage
