`timescale 1ns/1ps

// Self-checking testbench of sarnen_cpr at its ports
module sarnen_cpr_tb;

  import cpr_pkg::*;
  import cpr_reference::*;
  import cpr_stimulus::*;
  import cpr_checker::*;

  localparam int DESKEW_DEPTH = 128;
  localparam int FIFO_DEPTH = 8;

  // clocks
  real period_ns = 1.111;
  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  always #5.0 scan_clk = ~scan_clk;

  // ports
  logic [3:0] cfg_id = 4'd0;
  logic cfg_in_valid = 1'b0;
  logic [31:0] cfg_in_data = 32'd0;
  logic cfg_in_ready;
  logic cfg_out_valid;
  logic [31:0] cfg_out_data;
  logic cfg_out_ready = 1'b0;
  logic eq_valid[SUBCARRIERS];
  logic [WORD_WIDTH-1:0] eq_data[SUBCARRIERS];
  logic eq_ready[SUBCARRIERS];
  logic dm_valid[SUBCARRIERS];
  logic [WORD_WIDTH-1:0] dm_data[SUBCARRIERS];
  logic dm_ready[SUBCARRIERS];
  logic [39:0] scan_out;

  sarnen_cpr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (40'd0),
    .scan_out      (scan_out),
    .cfg_id        (cfg_id),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_ready (cfg_out_ready),
    .eq0_valid     (eq_valid[0]),
    .eq0_data      (eq_data[0]),
    .eq0_ready     (eq_ready[0]),
    .eq1_valid     (eq_valid[1]),
    .eq1_data      (eq_data[1]),
    .eq1_ready     (eq_ready[1]),
    .eq2_valid     (eq_valid[2]),
    .eq2_data      (eq_data[2]),
    .eq2_ready     (eq_ready[2]),
    .eq3_valid     (eq_valid[3]),
    .eq3_data      (eq_data[3]),
    .eq3_ready     (eq_ready[3]),
    .dm0_valid     (dm_valid[0]),
    .dm0_data      (dm_data[0]),
    .dm0_ready     (dm_ready[0]),
    .dm1_valid     (dm_valid[1]),
    .dm1_data      (dm_data[1]),
    .dm1_ready     (dm_ready[1]),
    .dm2_valid     (dm_valid[2]),
    .dm2_data      (dm_data[2]),
    .dm2_ready     (dm_ready[2]),
    .dm3_valid     (dm_valid[3]),
    .dm3_data      (dm_data[3]),
    .dm3_ready     (dm_ready[3])
  );

  string test_name = "workload";
  config_stream configuration = new();
  epoch_record epoch = new();
  symbol_source source = new();

  function automatic void fail(string message);
    failure_log::report(message);
  endfunction

  // cycle count and watchdog
  longint cycle = 0;
  longint watchdog_cycles = 200000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, cycle);
      $finish;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  // Edges are numbered from the change of rst_n: the first edge after it is edge 1. The cycle
  // count changes only after each edge, so every block sees the same numbers.
  longint assert_cycle = -1;
  longint release_cycle = -1;

  function automatic bit reset_seen();
    return assert_cycle >= 0;
  endfunction

  // The level resets follow rst_n through the synchronizer and one distribution stage, so the
  // ports are closed from the third edge of a reset to the fourth edge after its release.
  function automatic bit ports_closed();
    if (!reset_seen())
      return 1'b0;
    if (!rst_n)
      return cycle - assert_cycle + 1 >= 3;
    return cycle - release_cycle + 1 <= 4;
  endfunction

  function automatic string reset_edge();
    if (!rst_n)
      return $sformatf("edge %0d after rst_n fell", cycle - assert_cycle + 1);
    return $sformatf("edge %0d after rst_n rose", cycle - release_cycle + 1);
  endfunction

  // ENABLE as the block has accepted it
  bit enable_accepted = 1'b0;
  int enable_off_edges = 0;

  always @(posedge clk) begin
    if (ports_closed()) begin
      if (cfg_in_ready)
        fail($sformatf("reset: cfg_in_ready is 1 at %s", reset_edge()));
      if (cfg_out_valid)
        fail($sformatf("reset: cfg_out_valid is 1 at %s", reset_edge()));
      for (int k = 0; k < SUBCARRIERS; k++) begin
        if (eq_ready[k])
          fail($sformatf("reset: eq%0d_ready is 1 at %s", k, reset_edge()));
        if (dm_valid[k])
          fail($sformatf("reset: dm%0d_valid is 1 at %s", k, reset_edge()));
      end
    end else if (reset_seen() && rst_n && !enable_accepted && enable_off_edges >= 6) begin
      // the write path and the registered ready get a few edges
      for (int k = 0; k < SUBCARRIERS; k++)
        if (eq_ready[k])
          fail($sformatf("link: eq%0d_ready is 1 while CTRL.ENABLE is 0", k));
    end
    if (!enable_accepted && enable_off_edges < 1000)
      enable_off_edges++;
  end

  // equalizer side
  logic [WORD_WIDTH-1:0] send_queue[SUBCARRIERS][$];
  logic [WORD_WIDTH-1:0] send_ideal[SUBCARRIERS][$];
  logic [WORD_WIDTH-1:0] held_ideal[SUBCARRIERS];
  int send_gap_percent[SUBCARRIERS];
  bit send_hold[SUBCARRIERS];
  logic next_eq_valid[SUBCARRIERS];
  logic [WORD_WIDTH-1:0] next_eq_data[SUBCARRIERS];
  logic [WORD_WIDTH-1:0] next_ideal[SUBCARRIERS];

  initial begin
    for (int k = 0; k < SUBCARRIERS; k++) begin
      eq_valid[k] = 1'b0;
      eq_data[k] = '0;
      held_ideal[k] = '0;
      next_eq_valid[k] = 1'b0;
      next_eq_data[k] = '0;
      next_ideal[k] = '0;
      send_gap_percent[k] = 0;
      send_hold[k] = 1'b0;
    end
  end

  always @(posedge clk) begin
    for (int k = 0; k < SUBCARRIERS; k++) begin
      if (eq_valid[k] && eq_ready[k]) begin
        epoch.accepted[k].push_back(eq_data[k]);
        epoch.accepted_ideal[k].push_back(held_ideal[k]);
      end
      if (!eq_valid[k] || eq_ready[k]) begin
        if (send_queue[k].size() > 0 && !send_hold[k] &&
            (send_gap_percent[k] == 0 || $urandom_range(99, 0) >= send_gap_percent[k])) begin
          next_eq_valid[k] = 1'b1;
          next_eq_data[k] = send_queue[k].pop_front();
          next_ideal[k] = send_ideal[k].pop_front();
        end else begin
          next_eq_valid[k] = 1'b0;
        end
      end
    end
  end

  // demapper side
  int ready_percent[SUBCARRIERS];
  bit ready_block[SUBCARRIERS];
  bit dm_waiting[SUBCARRIERS];
  logic [WORD_WIDTH-1:0] dm_waiting_data[SUBCARRIERS];
  logic next_dm_ready[SUBCARRIERS];

  initial begin
    for (int k = 0; k < SUBCARRIERS; k++) begin
      dm_ready[k] = 1'b0;
      next_dm_ready[k] = 1'b0;
      ready_percent[k] = 100;
      ready_block[k] = 1'b0;
      dm_waiting[k] = 1'b0;
      dm_waiting_data[k] = '0;
    end
  end

  always @(posedge clk) begin
    for (int k = 0; k < SUBCARRIERS; k++) begin
      if (dm_waiting[k] && rst_n && !(dm_valid[k] && dm_data[k] === dm_waiting_data[k]))
        fail($sformatf("link: dm%0d withdrew or changed word %h before it was taken", k, dm_waiting_data[k]));
      if (reset_seen() && !ports_closed() && dm_valid[k] && dm_ready[k])
        epoch.received[k].push_back(dm_data[k]);
      dm_waiting[k] = reset_seen() && rst_n && dm_valid[k] && !dm_ready[k];
      dm_waiting_data[k] = dm_data[k];
      next_dm_ready[k] = !ready_block[k] && (ready_percent[k] >= 100 || $urandom_range(99, 0) < ready_percent[k]);
    end
  end

  // configuration link, sender
  int cfg_gap_percent = 0;
  int cfg_out_ready_percent = 100;
  logic next_cfg_in_valid = 1'b0;
  logic [31:0] next_cfg_in_data = '0;
  logic next_cfg_out_ready = 1'b0;

  always @(posedge clk) begin
    if (!cfg_in_valid || cfg_in_ready) begin
      if (configuration.send.size() > 0 && (cfg_gap_percent == 0 || $urandom_range(99, 0) >= cfg_gap_percent)) begin
        next_cfg_in_valid = 1'b1;
        next_cfg_in_data = configuration.send.pop_front();
      end else begin
        next_cfg_in_valid = 1'b0;
      end
    end
    next_cfg_out_ready = cfg_out_ready_percent >= 100 || $urandom_range(99, 0) < cfg_out_ready_percent;
  end

  // Inputs change on the falling edge, so that a zero-delay netlist with a buffered
  // clock tree still samples the values from before the rising edge.
  always @(negedge clk) begin
    for (int k = 0; k < SUBCARRIERS; k++) begin
      eq_valid[k] = next_eq_valid[k];
      eq_data[k] = next_eq_data[k];
      held_ideal[k] = next_ideal[k];
      dm_ready[k] = next_dm_ready[k];
    end
    cfg_in_valid = next_cfg_in_valid;
    cfg_in_data = next_cfg_in_data;
    cfg_out_ready = next_cfg_out_ready;
  end

  // configuration link, packets as the block accepts them
  int in_remaining = 0;
  int in_address = 0;
  bit in_claimed_write = 1'b0;
  longint header_accept_edge = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_remaining = 0;
      enable_accepted = 1'b0;
    end else if (cfg_in_valid && cfg_in_ready) begin
      if (in_remaining == 0) begin
        if (header_accept_edge < 0 && release_cycle >= 0)
          header_accept_edge = cycle - release_cycle + 1;
        in_claimed_write = cfg_in_data[31:28] == cfg_id && cfg_in_data[27:26] == 2'(TYPE_WRITE);
        in_remaining = cfg_in_data[27:26] == 2'(TYPE_READ) ? 0 : int'(cfg_in_data[23:16]);
        in_address = int'(cfg_in_data[7:0]);
      end else begin
        if (in_claimed_write && in_address == CTRL) begin
          enable_accepted = cfg_in_data[0];
          if (!cfg_in_data[0])
            enable_off_edges = 0;
        end
        in_address = (in_address + 1) % 256;
        in_remaining--;
      end
    end
  end

  // configuration link, receiver
  bit cfg_out_waiting = 1'b0;
  logic [31:0] cfg_out_waiting_data = '0;

  always @(posedge clk) begin
    if (reset_seen() && rst_n) begin
      if (cfg_out_waiting && !(cfg_out_valid && cfg_out_data === cfg_out_waiting_data))
        fail($sformatf("config: cfg_out withdrew or changed word %h before it was taken", cfg_out_waiting_data));
      // the block holds its input while it sends a reply
      if (cfg_out_valid && configuration.next_in_reply() && cfg_in_ready)
        fail($sformatf("config: cfg_in_ready is 1 while reply word %0d of the stream is on cfg_out", configuration.got.size()));
      if (!ports_closed() && cfg_out_valid && cfg_out_ready)
        configuration.take(cfg_out_data);
    end
    cfg_out_waiting = reset_seen() && rst_n && cfg_out_valid && !cfg_out_ready;
    cfg_out_waiting_data = cfg_out_data;
  end

  // register access
  task automatic cfg_write(int address, int data[$]);
    void'(configuration.packet(int'(cfg_id), TYPE_WRITE, address, data.size(), data));
  endtask

  task automatic cfg_write_one(int address, int value);
    int data[$];

    data.push_back(value);
    cfg_write(address, data);
  endtask

  task automatic cfg_read(int address, int count, output logic [31:0] values[$]);
    int start;
    int none[$];
    int waited;

    start = configuration.packet(int'(cfg_id), TYPE_READ, address, count, none);
    waited = 0;
    while (configuration.got.size() < start + 1 + count && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    values.delete();
    for (int i = 0; i < count; i++)
      values.push_back(configuration.got.size() > start + 1 + i ? configuration.got[start + 1 + i] : '0);
    if (configuration.got.size() < start + 1 + count)
      fail($sformatf("config: no reply to the read of %0d registers at 0x%02h within %0d cycles", count, address, waited));
  endtask

  task automatic read_register(int address, output logic [31:0] value);
    logic [31:0] values[$];

    cfg_read(address, 1, values);
    value = values[0];
  endtask

  task automatic wait_cfg_idle();
    int waited;

    waited = 0;
    while ((configuration.got.size() < configuration.expect_word.size() || configuration.send.size() > 0 || cfg_in_valid) &&
           waited < 50000) begin
      @(posedge clk);
      waited++;
    end
    if (configuration.got.size() != configuration.expect_word.size())
      fail($sformatf("config: %0d of %0d expected words left cfg_out", configuration.got.size(), configuration.expect_word.size()));
  endtask

  // traffic setup
  function automatic void queue_words(int count);
    logic [WORD_WIDTH-1:0] ideal;

    for (int i = 0; i < count; i++) begin
      for (int k = 0; k < SUBCARRIERS; k++) begin
        send_queue[k].push_back(source.next_word(ideal));
        send_ideal[k].push_back(ideal);
      end
      source.advance_time();
    end
  endfunction

  // words while the common phase and the polarization angle turn at a steady rate
  function automatic void queue_turn(int count, real phase_deg, real angle);
    source.phase_rate = phase_deg * PI / 180.0 / real'(count);
    source.angle_rate = angle / real'(count);
    queue_words(count);
    source.phase_rate = 0.0;
    source.angle_rate = 0.0;
  endfunction

  function automatic void queue_junk(int k, int count);
    for (int i = 0; i < count; i++) begin
      send_queue[k].push_back({$urandom, $urandom});
      send_ideal[k].push_back('0);
    end
  endfunction

  function automatic bit senders_idle();
    for (int k = 0; k < SUBCARRIERS; k++)
      if (send_queue[k].size() > 0 || eq_valid[k])
        return 1'b0;
    return 1'b1;
  endfunction

  // 16QAM through a Jones matrix, the same for every lane
  function automatic void new_source(real angle, real angle_rate, real polarization_deg, real phase_deg, real noise);
    source = new();
    source.angle = angle;
    source.angle_rate = angle_rate;
    source.polarization_phase = polarization_deg * PI / 180.0;
    source.common_phase = phase_deg * PI / 180.0;
    source.noise = noise;
  endfunction

  task automatic set_settings(int code, int level, int step);
    int data[$];

    data.push_back(code);
    data.push_back(level);
    data.push_back(step);
    cfg_write(WINDOW, data);
  endtask

  task automatic set_discards(int discards[SUBCARRIERS]);
    int data[$];

    for (int k = 0; k < SUBCARRIERS; k++)
      data.push_back(discards[k]);
    cfg_write(DISCARD0, data);
  endtask

  // ENABLE and RESTART in one write, as software starts traffic; no word is accepted before it
  task automatic start_traffic(int code, int level, int step, int discards[SUBCARRIERS]);
    set_settings(code, level, step);
    set_discards(discards);
    epoch.start_segment(discards);
    cfg_write_one(CTRL, 3);
    configuration.quiet = 1'b0;
  endtask

  task automatic request_restart();
    cfg_write_one(CTRL, 3);
  endtask

  // STATUS, ACTIVE, GAIN, ADV_COUNT, RESTART_ADV in one read
  task automatic read_state(output logic [31:0] state[$]);
    cfg_read(STATUS, 5, state);
  endtask

  // while the core stands still, a request must stay pending
  task automatic request_restart_stalled(int advances);
    logic [31:0] state[$];

    request_restart();
    read_state(state);
    if (!state[0][1])
      fail("restart: STATUS[1] is 0 while the core is stalled; the restart was lost or applied without an advance");
    if (int'(state[3]) != advances)
      fail($sformatf("restart: ADV_COUNT moved from %0d to %0d during the stall", advances, state[3]));
  endtask

  // wait for the pending restart and note the advance that applied it
  task automatic confirm_restart(int expected_advance = 0);
    logic [31:0] state[$];
    int tries;
    int code;

    if (!configuration.restart_requested) begin
      fail("bench: a restart was confirmed without a request");
      return;
    end
    tries = 0;
    do begin
      read_state(state);
      tries++;
      if (state[0][1])
        wait_cycles(16);
    end while (state[0][1] && tries < 200);
    if (state[0][1]) begin
      fail($sformatf("restart: still pending after %0d reads of STATUS, ADV_COUNT %0d", tries, state[3]));
      return;
    end

    code = configuration.pending_code;
    configuration.restart_requested = 1'b0;
    configuration.restart_pending = 1'b0;
    if (epoch.restart_at.size() > 0 && int'(state[4]) <= epoch.restart_at[$])
      fail($sformatf("restart: RESTART_ADV %0d does not follow the previous restart at %0d", state[4], epoch.restart_at[$]));
    if (expected_advance > 0 && int'(state[4]) != expected_advance)
      fail($sformatf("restart: applied at advance %0d, expected the first advance after the request, %0d", state[4], expected_advance));
    if (state[1] !== {8'd0, 8'(configuration.pending_step), 8'(configuration.pending_level), 8'(code)})
      fail($sformatf("restart: ACTIVE reads %h after the restart at %0d, expected window code %0d, level %0d, step %0d",
                     state[1], state[4], code, configuration.pending_level, configuration.pending_step));
    // the gain loop cannot move G before the new window is full and ten more advances have passed
    if (int'(state[3]) - int'(state[4]) < window_symbols(code) / 2 + 18 && int'(state[2]) != initial_gain(code))
      fail($sformatf("restart: GAIN reads %0d at advance %0d, after the restart at %0d, expected G0 = %0d",
                     state[2], state[3], state[4], initial_gain(code)));
    epoch.add_restart(state[4], code, configuration.pending_level, configuration.pending_step);
    $display("restart: applied at advance %0d, window %0d, slicer %0d, step %0d, GAIN %0d at advance %0d", state[4],
             window_symbols(code), configuration.pending_level, configuration.pending_step, state[2], state[3]);
  endtask

  // ADV_COUNT once it has stopped moving
  task automatic wait_stalled(output int advances);
    logic [31:0] first;
    logic [31:0] second;
    int tries;

    tries = 0;
    read_register(ADV_COUNT, first);
    do begin
      wait_cycles(24);
      second = first;
      read_register(ADV_COUNT, first);
      tries++;
    end while (first != second && tries < 400);
    if (first != second)
      fail($sformatf("advance: ADV_COUNT still moving after %0d reads (%0d)", tries, first));
    advances = first;
  endtask

  // register state at a stall, judged against the reference at the end of the epoch
  task automatic take_snapshot(int advances);
    logic [31:0] state[$];

    read_state(state);
    if (int'(state[3]) != advances) begin
      fail($sformatf("advance: ADV_COUNT moved from %0d to %0d during a stall", advances, state[3]));
      return;
    end
    epoch.add_snapshot(advances, state[0], state[1], state[2]);
    if (state[0][0] !== configuration.shadow[CTRL][0])
      fail($sformatf("status: STATUS[0] reads %0d with CTRL.ENABLE %0d", state[0][0], configuration.shadow[CTRL][0]));
    if (state[0][1] !== configuration.restart_requested)
      fail($sformatf("status: STATUS[1] reads %0d with a restart %s", state[0][1],
                     configuration.restart_requested ? "pending" : "not pending"));
  endtask

  task automatic wait_senders_idle(int limit);
    int waited;

    waited = 0;
    while (!senders_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!senders_idle())
      fail($sformatf("link: equalizer words still waiting after %0d cycles (lane 0 has %0d queued, eq0_ready %0d)",
                     limit, send_queue[0].size(), eq_ready[0]));
  endtask

  task automatic wait_output_quiet();
    int quiet;
    int waited;

    quiet = 0;
    waited = 0;
    while (quiet < 24 && waited < 5000) begin
      @(posedge clk);
      waited++;
      quiet = (dm_valid[0] || dm_valid[1] || dm_valid[2] || dm_valid[3]) ? 0 : quiet + 1;
    end
    if (quiet < 24)
      fail("link: dm_valid still high after the input stopped and every dm_ready was 1");
  endtask

  task automatic wait_links_open();
    int waited;

    waited = 0;
    while (!(eq_ready[0] && eq_ready[1] && eq_ready[2] && eq_ready[3]) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 200)
      fail("link: the equalizer links did not open within 200 cycles of CTRL.ENABLE");
  endtask

  // let each held lane start after its own delay
  task automatic release_lanes(int offsets[SUBCARRIERS], bit check_ready);
    int last;

    last = 0;
    for (int k = 0; k < SUBCARRIERS; k++)
      if (offsets[k] > last)
        last = offsets[k];
    for (int t = 0; t <= last; t++) begin
      for (int k = 0; k < SUBCARRIERS; k++)
        if (offsets[k] == t)
          send_hold[k] = 1'b0;
      @(posedge clk);
      if (check_ready)
        for (int k = 0; k < SUBCARRIERS; k++)
          if (eq_valid[k] && !eq_ready[k])
            fail($sformatf("deskew: eq%0d_ready fell %0d cycles into a skew of at most 100 cycles", k, t));
    end
  endtask

  // stop the input until the core stands still
  task automatic hold_input(output int advances);
    for (int k = 0; k < SUBCARRIERS; k++)
      send_hold[k] = 1'b1;
    wait_cycles(30);
    wait_stalled(advances);
  endtask

  task automatic release_input();
    for (int k = 0; k < SUBCARRIERS; k++)
      send_hold[k] = 1'b0;
  endtask

  // the same word on every lane, in place of what was still queued
  task automatic replace_input(int count, logic [WORD_WIDTH-1:0] word);
    for (int k = 0; k < SUBCARRIERS; k++) begin
      send_queue[k].delete();
      send_ideal[k].delete();
      for (int i = 0; i < count; i++) begin
        send_queue[k].push_back(word);
        send_ideal[k].push_back('0);
      end
    end
  endtask

  // a restart requested at a stall of the input is applied by the next advance
  task automatic restart_at_stall(int code, int level, int step);
    int advances;

    hold_input(advances);
    take_snapshot(advances);
    set_settings(code, level, step);
    request_restart_stalled(advances);
    release_input();
    confirm_restart(advances + 1);
  endtask

  // stop the input, drain the block and check the whole epoch
  task automatic finish_epoch();
    int advances;

    for (int k = 0; k < SUBCARRIERS; k++) begin
      send_hold[k] = 1'b0;
      send_gap_percent[k] = 0;
      ready_percent[k] = 100;
      ready_block[k] = 1'b0;
    end
    wait_senders_idle(20000);
    wait_stalled(advances);
    wait_output_quiet();
    if (advances < epoch.shortest() - 2)
      fail($sformatf("advance: the block stopped at advance %0d with %0d words per lane; a lane holding 3 words allows one more advance",
                     advances, epoch.shortest()));
    take_snapshot(advances);
    epoch.check(1'b1, advances);
  endtask

  // reset: asserted and released in the low phase of the clock, after the inputs have changed
  task automatic apply_reset(int length, bit cut_epoch, bit access, output int reply_start);
    int none[$];

    #(period_ns * ($urandom_range(90, 60) / 100.0));
    rst_n = 1'b0;
    assert_cycle = cycle;
    cfg_in_valid = 1'b0;
    next_cfg_in_valid = 1'b0;
    configuration.reset();
    reply_start = -1;

    // The controller presents a header once the block is in reset. Before the third
    // edge the configuration unit may still take it and lose it in the reset.
    wait_cycles(2);
    if (access)
      reply_start = configuration.packet(int'(cfg_id), TYPE_READ, STATUS, REVISION - STATUS + 1, none);

    // the last words before the level resets still count for the old epoch
    wait_cycles(1);
    if (cut_epoch)
      epoch.check(1'b0, 0);
    epoch.clear();
    wait_cycles(length - 3);
    #(period_ns * ($urandom_range(90, 60) / 100.0));
    header_accept_edge = -1;
    enable_off_edges = 0;
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic await_reset_release();
    while (cycle - release_cycle < 6)
      @(posedge clk);
  endtask

  // rst_n alone at its minimum length, with a read waiting at its end
  task automatic reset_with_access(bit cut_epoch);
    int start;

    apply_reset(16, cut_epoch, 1'b1, start);
    await_reset_release();
    wait_cfg_idle();
    $display("reset: the first header was accepted at edge %0d after rst_n rose", header_accept_edge);
    if (header_accept_edge < 0 || header_accept_edge > 6)
      fail($sformatf("reset: the header waiting at the end of reset was accepted at edge %0d after rst_n rose, not in the first cycle after the release",
                     header_accept_edge));
    if (configuration.got.size() < start + REVISION - STATUS + 2)
      fail("reset: no reply to the read issued at the end of reset");
  endtask

  // sustained traffic, every link open; gives the throughput and the activity for power
  task automatic test_workload(int words);
    int no_discards[SUBCARRIERS] = '{0, 0, 0, 0};
    longint window_start;
    longint delivered_start;
    real window_start_ns;

    // common phase turned to 45 degrees within the first 300 word times
    new_source(0.1, 0.001, 5.0, 0.0, 0.5);
    source.phase_rate = (45.0 * PI / 180.0) / 300.0;
    queue_words(300);
    source.phase_rate = 0.0;
    queue_words(words - 300);

    start_traffic(3, 64, 4, no_discards);
    confirm_restart(1);

    // steady window, away from the start and the end
    wait_cycles(words / 4);
    window_start = cycle;
    window_start_ns = $realtime;
    delivered_start = epoch.received[0].size() + epoch.received[1].size() + epoch.received[2].size() + epoch.received[3].size();
    wait_cycles(words / 2);
    $display("FIGURE symbols_per_cycle %0.3f", 2.0 * real'(epoch.received[0].size() + epoch.received[1].size() +
             epoch.received[2].size() + epoch.received[3].size() - delivered_start) / real'(cycle - window_start));
    $display("FIGURE steady_start_ns %0.1f", window_start_ns);
    $display("FIGURE steady_end_ns %0.1f", $realtime);

    finish_epoch();
    if (source.clipped > 0)
      fail($sformatf("stimulus: %0d input components clipped", source.clipped));
    epoch.judge_acquisition("workload", 400, words, 1'b0);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // the deskew occupancy that a stall leaves, from what the block accepted and took
  task automatic check_stall_levels(int stalled_lane, int advances);
    for (int k = 0; k < SUBCARRIERS; k++) begin
      int occupancy;

      occupancy = epoch.stream_length(k) - advances;
      if (occupancy < DESKEW_DEPTH - 3 || occupancy > DESKEW_DEPTH)
        fail($sformatf("deskew: lane %0d holds %0d words at a stall with eq%0d_valid high; eq%0d_ready may fall only below 4 free of 128",
                       k, occupancy, k, k));
      if (eq_ready[k])
        fail($sformatf("deskew: eq%0d_ready is 1 with %0d of 128 entries in use", k, occupancy));
    end
    for (int k = 0; k < SUBCARRIERS; k++) begin
      int held;

      if (k == stalled_lane)
        continue;
      held = epoch.received[k].size() - epoch.received[stalled_lane].size();
      if (held < FIFO_DEPTH - 3 || held > FIFO_DEPTH)
        fail($sformatf("fifo: with dm%0d_ready low, lane %0d delivered %0d words more; the output FIFO must stop the core with 5 to 8 words",
                       stalled_lane, k, held));
    end
  endtask

  // backpressure on each demapper link alone, then on the equalizer side
  task automatic test_backpressure(int words);
    int no_discards[SUBCARRIERS] = '{0, 0, 0, 0};
    int phase;
    int advances;

    new_source(0.05, 0.0005, 3.0, 5.0, 0.5);
    queue_words(words);
    start_traffic(2, 64, 4, no_discards);
    confirm_restart(1);
    phase = words / 12;

    for (int lane = 0; lane < SUBCARRIERS; lane++) begin
      ready_percent[lane] = 40 + 15 * lane;
      wait_cycles(phase);
      ready_percent[lane] = 100;

      // one link held low until everything stops
      ready_block[lane] = 1'b1;
      wait_cycles(200);
      wait_stalled(advances);
      check_stall_levels(lane, advances);
      take_snapshot(advances);
      ready_block[lane] = 1'b0;
      wait_cycles(phase / 4);
    end

    // equalizer side alone, then both sides
    for (int k = 0; k < SUBCARRIERS; k++)
      send_gap_percent[k] = 10 + 20 * k;
    wait_cycles(phase);
    for (int k = 0; k < SUBCARRIERS; k++)
      ready_percent[k] = 70 + 5 * k;
    wait_cycles(phase);
    finish_epoch();
  endtask

  // 100 cycles of skew between the lanes and leading words dropped by DISCARDk
  task automatic test_skew(int words);
    int discards[SUBCARRIERS] = '{5, 0, 17, 2};
    int offsets[SUBCARRIERS] = '{0, 37, 100, 64};
    int later_discards[SUBCARRIERS] = '{0, 9, 0, 30};
    int later_offsets[SUBCARRIERS] = '{0, 160, 20, 90};
    int advances;

    new_source(0.05, 0.0005, 3.0, 5.0, 0.5);
    for (int k = 0; k < SUBCARRIERS; k++) begin
      queue_junk(k, discards[k]);
      send_hold[k] = 1'b1;
    end
    queue_words(words / 2);
    start_traffic(3, 64, 4, discards);
    wait_cfg_idle();
    wait_links_open();

    // a skew of up to 100 cycles must not stall an equalizer
    release_lanes(offsets, 1'b1);
    for (int t = 0; t < words / 4; t++) begin
      @(posedge clk);
      for (int k = 0; k < SUBCARRIERS; k++)
        if (eq_valid[k] && !eq_ready[k])
          fail($sformatf("deskew: eq%0d_ready fell after all lanes started, with a skew of at most 100 cycles", k));
    end
    confirm_restart(1);

    // clear ENABLE in flight, then resynchronize with new discards and a skew beyond the buffer
    cfg_write_one(CTRL, 0);
    for (int k = 0; k < SUBCARRIERS; k++)
      send_hold[k] = 1'b1;
    wait_cycles(40);
    wait_stalled(advances);
    for (int k = 0; k < SUBCARRIERS; k++)
      if (eq_ready[k])
        fail($sformatf("deskew: eq%0d_ready is 1 after CTRL.ENABLE was cleared", k));
    epoch.commit(advances);
    for (int k = 0; k < SUBCARRIERS; k++) begin
      send_queue[k].delete();
      send_ideal[k].delete();
      queue_junk(k, later_discards[k]);
    end
    queue_words(words / 2);
    epoch.start_segment(later_discards);
    set_discards(later_discards);
    cfg_write_one(CTRL, 3);
    wait_cfg_idle();
    wait_links_open();
    release_lanes(later_offsets, 1'b0);
    confirm_restart(advances + 1);
    finish_epoch();
  endtask

  // configuration traffic for this block and others
  task automatic test_config(int packets);
    logic [31:0] values[$];
    int data[$];
    int none[$];

    // every address after reset
    cfg_read(0, 255, values);
    cfg_read(255, 1, values);
    wait_cfg_idle();

    // 0x0F written, then read alone, across its neighbours and at the end of a packet, with the
    // link forwarding and answering in between
    cfg_write_one(REVISION, 32'hffffffff);
    void'(configuration.packet(int'(cfg_id), TYPE_READ, REVISION, 1, none));
    void'(configuration.packet((int'(cfg_id) + 1) % 16, TYPE_READ, REVISION, 1, none));
    data.delete();
    for (int i = 0; i < 3; i++)
      data.push_back($urandom & 32'hfffffffe);
    void'(configuration.packet(int'(cfg_id), TYPE_WRITE, WIDTH, 3, data));
    void'(configuration.packet(int'(cfg_id), TYPE_READ, WIDTH, 4, none));
    void'(data.pop_front());
    void'(configuration.packet((int'(cfg_id) + 2) % 16, TYPE_WRITE, REVISION, 2, data));
    void'(configuration.packet(int'(cfg_id), TYPE_READ, STATUS, REVISION - STATUS + 1, none));
    void'(configuration.packet(int'(cfg_id), TYPE_READ, WINDOW, 3, none));
    wait_cfg_idle();

    // writes, readback, unused addresses and the wrap at 255
    cfg_gap_percent = 25;
    cfg_out_ready_percent = 60;
    for (int address = 0; address < 16; address++) begin
      data.delete();
      data.push_back(address == CTRL ? 32'(1) : $urandom);
      void'(configuration.packet(int'(cfg_id), TYPE_WRITE, address, 1, data));
    end
    data.delete();
    for (int i = 0; i < 4; i++)
      data.push_back($urandom & 32'hfffffffd);
    void'(configuration.packet(int'(cfg_id), TYPE_WRITE, 254, 4, data));
    void'(configuration.packet(int'(cfg_id), TYPE_READ, 250, 20, none));
    void'(configuration.packet(int'(cfg_id), TYPE_READ, 0, 0, none));
    wait_cfg_idle();

    // a restart request without traffic stays pending
    cfg_write_one(CTRL, 3);
    void'(configuration.packet(int'(cfg_id), TYPE_READ, STATUS, 6, none));
    wait_cfg_idle();

    // mixed packets, with reply order and forwarding checked word by word
    for (int p = 0; p < packets; p++) begin
      int id;
      int kind;
      int count;

      id = $urandom_range(9, 0) < 4 ? int'(cfg_id) : (int'(cfg_id) + int'($urandom_range(15, 1))) % 16;
      kind = $urandom_range(3, 0);
      if (id == cfg_id && kind == TYPE_WRITE) begin
        // own writes leave CTRL alone, so ENABLE stays and no restart is added
        count = $urandom_range(6, 0);
        data.delete();
        for (int i = 0; i < count; i++)
          data.push_back($urandom);
        void'(configuration.packet(id, kind, $urandom_range(20, 1), count, data));
        continue;
      end
      count = $urandom_range(9, 0) == 0 ? $urandom_range(255, 40) : $urandom_range(12, 0);
      data.delete();
      for (int i = 0; i < count; i++)
        data.push_back($urandom);
      void'(configuration.packet(id, kind, $urandom_range(255, 0), count, data));
      if ($urandom_range(3, 0) == 0)
        wait_cycles($urandom_range(30, 0));
      if ($urandom_range(7, 0) == 0)
        cfg_out_ready_percent = $urandom_range(100, 20);
    end
    wait_cfg_idle();

    // cfg_out stopped for long: the input must stall and nothing may be lost
    cfg_out_ready_percent = 0;
    for (int p = 0; p < 6; p++) begin
      data.delete();
      for (int i = 0; i < 10; i++)
        data.push_back($urandom);
      void'(configuration.packet((int'(cfg_id) + 1 + p) % 16, TYPE_WRITE, p, 10, data));
      void'(configuration.packet(int'(cfg_id), TYPE_READ, p, 3, none));
    end
    wait_cycles(300);
    cfg_out_ready_percent = 100;
    wait_cfg_idle();
    $display("config: %0d words on cfg_out checked, block ID %0d", configuration.got.size(), cfg_id);
  endtask

  // restarts in mid-traffic and during stalls
  task automatic test_restart(int words);
    int no_discards[SUBCARRIERS] = '{0, 0, 0, 0};
    int advances;

    new_source(0.08, 0.0008, 4.0, 6.0, 0.5);
    queue_words(words);
    start_traffic(7, 64, 4, no_discards);
    confirm_restart(1);
    wait_cycles(words / 5);

    // W = 128 to 16 in mid-traffic
    set_settings(0, 64, 8);
    request_restart();
    confirm_restart();
    wait_cycles(words / 8);

    // a restart requested while dm2_ready holds the core is applied at the next advance
    ready_block[2] = 1'b1;
    wait_cycles(60);
    wait_stalled(advances);
    take_snapshot(advances);
    set_settings(7, 72, 2);
    request_restart_stalled(advances);
    wait_cycles(50);
    // a second request while one is pending merges with it
    request_restart_stalled(advances);
    ready_block[2] = 1'b0;
    confirm_restart(advances + 1);
    wait_cycles(words / 8);

    // a restart at a stall of the input alone
    restart_at_stall(1, 60, 6);
    wait_cycles(words / 8);

    // Gain limits: silence leaves E at zero, so G climbs by the step to 4095. Full-scale
    // corners on every lane keep the energy high even at a small gain, so G falls to 1.
    hold_input(advances);
    replace_input(700, '0);
    restart_at_stall(0, 64, 255);
    wait_senders_idle(5000);
    hold_input(advances);
    take_snapshot(advances);
    if (epoch.snapshot_gain[$] != 4095)
      fail($sformatf("gain: GAIN reads %0d after 700 silent words at step 255, expected the limit 4095", epoch.snapshot_gain[$]));

    // source words at the gain limit
    // Silent words give zero outputs whatever the estimate, so estimates made at a high gain reach the outputs only here.
    for (int k = 0; k < SUBCARRIERS; k++) begin
      send_queue[k].delete();
      send_ideal[k].delete();
    end
    queue_words(48);
    release_input();
    wait_senders_idle(5000);
    hold_input(advances);

    replace_input(300, {8{8'h7f}});
    restart_at_stall(7, 64, 200);
    wait_senders_idle(5000);
    hold_input(advances);
    take_snapshot(advances);
    if (epoch.snapshot_gain[$] != 1)
      fail($sformatf("gain: GAIN reads %0d after 300 full-scale words at step 200, expected the limit 1", epoch.snapshot_gain[$]));

    for (int k = 0; k < SUBCARRIERS; k++) begin
      send_queue[k].delete();
      send_ideal[k].delete();
    end
    queue_words(words / 4);
    restart_at_stall(7, 64, 4);
    finish_epoch();
  endtask

  // rst_n alone in mid-traffic and during backpressure
  task automatic test_reset(int words);
    int no_discards[SUBCARRIERS] = '{0, 0, 0, 0};
    int advances;

    new_source(0.05, 0.0005, 3.0, 5.0, 0.5);
    queue_words(words);
    start_traffic(3, 64, 4, no_discards);
    confirm_restart(1);
    wait_cycles(words / 4);

    // in mid-traffic, every link busy
    for (int k = 0; k < SUBCARRIERS; k++)
      ready_percent[k] = 85;
    reset_with_access(1'b1);

    // links stay closed until ENABLE, and no stale word leaves
    wait_cycles(80);
    for (int k = 0; k < SUBCARRIERS; k++)
      if (epoch.received[k].size() > 0)
        fail($sformatf("reset: lane %0d delivered %0d words after reset before ENABLE", k, epoch.received[k].size()));
    start_traffic(3, 64, 4, no_discards);
    confirm_restart(1);
    wait_cycles(words / 4);

    // during backpressure, with the deskew full and the core stopped
    ready_block[1] = 1'b1;
    wait_cycles(250);
    wait_stalled(advances);
    check_stall_levels(1, advances);
    reset_with_access(1'b1);
    ready_block[1] = 1'b0;
    wait_cycles(80);
    for (int k = 0; k < SUBCARRIERS; k++)
      if (epoch.received[k].size() > 0)
        fail($sformatf("reset: lane %0d delivered %0d stale words after a reset during backpressure", k, epoch.received[k].size()));
    new_source(0.05, 0.0005, 3.0, 5.0, 0.5);
    for (int k = 0; k < SUBCARRIERS; k++) begin
      send_queue[k].delete();
      send_ideal[k].delete();
    end
    queue_words(words / 2);
    start_traffic(1, 64, 4, no_discards);
    confirm_restart(1);
    finish_epoch();
  endtask

  // traffic on ENABLE alone after reset, so both levels run on their reset settings
  task automatic test_reset_settings(int words);
    int no_discards[SUBCARRIERS] = '{0, 0, 0, 0};
    int advances;
    logic [31:0] state[$];

    // A weak signal keeps the gain climbing by the step, and rotation with noise spreads the
    // tentative components over every slicer threshold, so a wrong reset setting shows.
    new_source(0.12, 0.0003, 6.0, 7.0, 6.0);
    source.level = 17.0;
    queue_words(words);
    epoch.start_segment(no_discards);
    cfg_write_one(CTRL, 1);
    configuration.quiet = 1'b0;

    // gain, ACTIVE and STATUS at stalls along the way
    for (int i = 0; i < 3; i++) begin
      wait_cycles(words / 4);
      hold_input(advances);
      take_snapshot(advances);
      release_input();
    end
    read_state(state);
    if (state[0][1] !== 1'b0 || state[4] !== 32'd0)
      fail($sformatf("restart: STATUS reads %h and RESTART_ADV %0d after traffic started on ENABLE alone", state[0], state[4]));

    // the first restart leaves the reset settings
    restart_at_stall(5, 56, 8);
    finish_epoch();
  endtask

  localparam string COEFFICIENT_NAME[COEFFS] = '{"E11 re", "E11 im", "E12 re", "E12 im", "E21 re", "E21 im", "E22 re", "E22 im"};

  // acquisition from reset and from a restart, with rotated Jones matrices, then tracking far out
  task automatic test_acquire(int words);
    int no_discards[SUBCARRIERS] = '{0, 0, 0, 0};
    int advances;
    int first_restart;
    int tracking_restart;
    int tracking_first;
    int step_first;
    int clipped;
    int saturated_low;
    int saturated_high;

    // 10 degrees of polarization rotation and 8 degrees of common phase, well inside the acquisition range
    new_source(0.17, 0.0, 5.0, 8.0, 0.3);
    queue_words(words / 2);
    start_traffic(3, 64, 4, no_discards);
    confirm_restart(1);

    // another rotation, picked up again from the seed after a restart
    wait_senders_idle(words * 4);
    wait_stalled(advances);
    take_snapshot(advances);
    first_restart = advances + 1;
    set_settings(5, 64, 4);
    request_restart_stalled(advances);
    clipped = source.clipped;
    new_source(-0.15, 0.0, -4.0, -9.0, 0.3);
    queue_words(words / 2);
    confirm_restart(first_restart);

    // The common phase turns slowly to 165 degrees at the nominal level, and the level then rises
    // by 35% in one step. E overshoots the 8-bit range, and a gain step of 1 keeps it there while
    // the phase turns on through 310 degrees, so both parts of E11 and E22 reach -127 and 127. The
    // polarization then turns to 87 degrees at the nominal level, and a second step and a turn of
    // 380 degrees do the same for E12 and E21.
    wait_senders_idle(words * 4);
    wait_stalled(advances);
    take_snapshot(advances);
    tracking_restart = advances + 1;
    tracking_first = epoch.stream_length(0);
    set_settings(3, 64, 1);
    request_restart_stalled(advances);
    clipped += source.clipped;
    new_source(0.05, 0.0, 4.0, 6.0, 0.3);
    queue_words(words / 16);
    queue_turn(words / 2, 159.0, 0.0);
    queue_words(words / 12);
    step_first = tracking_first + words / 16 + words / 2 + words / 12;
    source.level = 27.0;
    queue_words(words / 8);
    queue_turn(words, 310.0, 0.0);
    source.level = 20.0;
    queue_turn(words / 2, 0.0, 1.47);
    queue_words(words / 12);
    source.level = 27.0;
    queue_turn(words * 5 / 4, 380.0, 0.0);
    queue_words(words / 12);
    confirm_restart(tracking_restart);
    finish_epoch();
    clipped += source.clipped;

    // The overshoot lifts the inner levels past the slicer thresholds, so decisions are judged
    // only before the step. The reference still checks every output word.
    epoch.judge_acquisition("reset", 400, first_restart - 2 - 40, 1'b1);
    epoch.judge_acquisition("restart", first_restart - 1 + 300, tracking_first - 1, 1'b1);
    epoch.judge_acquisition("tracking", tracking_first + words / 16, step_first - 1, 1'b1);
    if (clipped > 0)
      fail($sformatf("stimulus: %0d input components clipped", clipped));

    // saturation of the 6-bit coefficient cut
    saturated_low = 0;
    saturated_high = 0;
    for (int c = 0; c < COEFFS; c++) begin
      saturated_low += epoch.saturated_low[c];
      saturated_high += epoch.saturated_high[c];
      if (epoch.saturated_low[c] == 0 || epoch.saturated_high[c] == 0)
        fail($sformatf("acquire: the 6-bit cut of %s saturated at %0d advances low and %0d high; the level steps must reach both limits",
                       COEFFICIENT_NAME[c], epoch.saturated_low[c], epoch.saturated_high[c]));
    end
    $display("FIGURE c6_saturated_low %0d", saturated_low);
    $display("FIGURE c6_saturated_high %0d", saturated_high);
  endtask

  // the Python model's vector files, word for word
  // No model word can hold this: every byte is -128, which the block never sends.
  localparam logic [WORD_WIDTH-1:0] UNREAD = {8{8'h80}};
  logic [WORD_WIDTH-1:0] vector_buffer[0:4095];
  logic [31:0] vector_settings[0:63];

  task automatic read_vector_file(string name, int k, bit outputs, int count, output logic [WORD_WIDTH-1:0] words[$]);
    string path;

    if (outputs)
      path = $sformatf("tests/cases/%s_out%0d.hex", name, k);
    else
      path = $sformatf("tests/cases/%s_in%0d.hex", name, k);
    for (int i = 0; i < 4096; i++)
      vector_buffer[i] = UNREAD;
    $readmemh(path, vector_buffer);
    words.delete();
    for (int i = 0; i < count; i++)
      words.push_back(vector_buffer[i]);
    if (count > 0 && words[count - 1] === UNREAD)
      fail($sformatf("vectors: %s is shorter than its settings say", path));
  endtask

  task automatic feed(logic [WORD_WIDTH-1:0] inputs[SUBCARRIERS][$], int first, int last);
    for (int i = first; i < last; i++)
      for (int k = 0; k < SUBCARRIERS; k++) begin
        send_queue[k].push_back(inputs[k][i]);
        send_ideal[k].push_back('0);
      end
  endtask

  task automatic run_vectors(string name);
    logic [WORD_WIDTH-1:0] inputs[SUBCARRIERS][$];
    logic [WORD_WIDTH-1:0] outputs[SUBCARRIERS][$];
    int no_discards[SUBCARRIERS] = '{0, 0, 0, 0};
    int words;
    int expected;
    int restarts;
    int fed;
    int mismatches;
    int advances;

    for (int i = 0; i < 64; i++)
      vector_settings[i] = '0;
    $readmemh({"tests/cases/", name, "_settings.hex"}, vector_settings);
    words = vector_settings[1];
    expected = vector_settings[2];
    restarts = vector_settings[6];
    if (vector_settings[0] != JONES_WIDTH || words < 100 || words > 4096 || expected > words) begin
      fail($sformatf("vectors: %s settings unreadable or for JONES_WIDTH %0d", name, vector_settings[0]));
      return;
    end
    for (int k = 0; k < SUBCARRIERS; k++) begin
      read_vector_file(name, k, 1'b0, words, inputs[k]);
      read_vector_file(name, k, 1'b1, expected, outputs[k]);
    end

    // the SV reference against the files
    epoch.model.clear();
    for (int k = 0; k < SUBCARRIERS; k++)
      epoch.model.advance_word[k] = inputs[k];
    epoch.model.add_restart(1, vector_settings[3], vector_settings[4], vector_settings[5]);
    for (int r = 0; r < restarts; r++)
      epoch.model.add_restart(vector_settings[7 + 4 * r], vector_settings[8 + 4 * r], vector_settings[9 + 4 * r],
                              vector_settings[10 + 4 * r]);
    epoch.model.run(words);
    mismatches = 0;
    for (int k = 0; k < SUBCARRIERS; k++) begin
      if (epoch.model.expected_word[k].size() != expected)
        fail($sformatf("vectors: the SV reference gives %0d words on lane %0d of %s, the Python model %0d",
                       epoch.model.expected_word[k].size(), k, name, expected));
      for (int i = 0; i < expected && i < epoch.model.expected_word[k].size(); i++)
        if (epoch.model.expected_word[k][i] !== outputs[k][i]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("vectors: SV reference and Python model differ on %s lane %0d word %0d: %h against %h",
                           name, k, i, epoch.model.expected_word[k][i], outputs[k][i]));
        end
    end

    // the block, with each restart placed at its advance by stopping the input before it
    start_traffic(vector_settings[3], vector_settings[4], vector_settings[5], no_discards);
    fed = 0;
    for (int r = 0; r < restarts; r++) begin
      int target;

      // an advance takes a word, so the block cannot pass advance target - 1 on target - 1 words
      target = vector_settings[7 + 4 * r];
      feed(inputs, fed, target - 1);
      fed = target - 1;
      wait_senders_idle(words * 4);
      if (r == 0)
        confirm_restart(1);
      wait_stalled(advances);
      while (advances < target - 1) begin
        feed(inputs, fed, fed + 1);
        fed++;
        wait_senders_idle(1000);
        wait_stalled(advances);
      end
      if (advances != target - 1) begin
        fail($sformatf("vectors: could not stop the block at advance %0d for the restart (stopped at %0d)", target - 1, advances));
        return;
      end
      set_settings(vector_settings[8 + 4 * r], vector_settings[9 + 4 * r], vector_settings[10 + 4 * r]);
      request_restart_stalled(advances);
      feed(inputs, fed, fed + 4);
      fed += 4;
      confirm_restart(target);
    end
    feed(inputs, fed, words);
    if (restarts == 0) begin
      wait_cycles(20);
      confirm_restart(1);
    end
    finish_epoch();

    // the block against the files
    mismatches = 0;
    for (int k = 0; k < SUBCARRIERS; k++)
      for (int i = 0; i < epoch.received[k].size() && i < expected; i++)
        if (epoch.received[k][i] !== outputs[k][i]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("vectors: %s lane %0d word %0d: the Python model has %h, the block gave %h",
                           name, k, i, outputs[k][i], epoch.received[k][i]));
        end
    $display("vectors: %s, %0d words per lane compared with the Python model", name, epoch.received[0].size());
  endtask

  task automatic test_vectors();
    string cases[2] = '{"model_workload", "model_restart"};

    foreach (cases[i]) begin
      if (i > 0)
        reset_with_access(1'b0);
      run_vectors(cases[i]);
    end
  endtask

  // run
  initial begin
    int seed;
    int words;
    int reply_start;

    seed = 1;
    words = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("words=%d", words));
    void'($urandom(seed));
    cfg_id = 4'($urandom_range(15, 0));
    configuration.block_id = int'(cfg_id);
    configuration.reset();
    epoch.clear();
    $display("bench: test %s, seed %0d, block ID %0d, clock %0.3f ns", test_name, seed, cfg_id, period_ns);

    // some cycles from the random start state, then the first reset
    wait_cycles($urandom_range(6, 2));
    apply_reset(16 + $urandom_range(8, 0), 1'b0, 1'b0, reply_start);
    await_reset_release();

    case (test_name)
      "workload": test_workload(words > 0 ? words : 3000);
      "backpressure": test_backpressure(words > 0 ? words : 3000);
      "skew": test_skew(words > 0 ? words : 1600);
      "config": test_config(words > 0 ? words : 120);
      "restart": test_restart(words > 0 ? words : 2400);
      "reset": test_reset(words > 0 ? words : 1600);
      "acquire": test_acquire(words > 0 ? words : 2400);
      "vectors": test_vectors();
      "reset_settings": test_reset_settings(words > 0 ? words : 2000);
      default: fail($sformatf("bench: unknown test %s", test_name));
    endcase

    if (failure_log::count > 0)
      $display("BENCH FAIL %0d checks failed in test %s", failure_log::count, test_name);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
