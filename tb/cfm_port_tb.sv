// ----------------------------------------------------------------
// cfm_port_tb.sv
// Self-checking testbench of the port partition
// ----------------------------------------------------------------

`timescale 1ns/1fs

`ifndef CFM_VC_COUNT
`include "cfm_defs.vh"
`endif

module cfm_port_tb;

  import cfm_ref::*;

  // ----------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------
  localparam int  VC       = `CFM_VC_COUNT;
  localparam real RCK_NOM  = 1.28;
  localparam real RCK_FAST = 1.279744;
  localparam real RCK_SLOW = 1.280256;

  localparam bit [5:0] C_CTRL     = 6'h00;
  localparam bit [5:0] C_STALL    = 6'h01;
  localparam bit [5:0] C_CREDITS  = 6'h10;
  localparam bit [5:0] C_INFLIGHT = 6'h20;
  localparam bit [5:0] C_NEWEST   = 6'h30;

  // The model is written for the top, so the partition stands as its port 0
  // and a configuration write as the register write that the top forwards.
  localparam bit [11:0] M_ENABLE = 12'h001;
  localparam bit [11:0] M_STALL  = 12'h004;
  localparam bit [11:0] M_PORT   = 12'h100;

  // ----------------------------------------------------------------
  // Run control
  // ----------------------------------------------------------------
  string    test_name;
  int       seed;
  int       errors          = 0;
  int       checks          = 0;
  int       records_checked = 0;
  int       status_checked  = 0;
  real      core_period     = 1.0;
  real      watchdog_ns     = 60000.0;
  bit       run_started     = 1'b0;
  cfm_model model;

  function automatic void error(string text);
    errors++;
    if (errors <= 20) $error("%.3f ns  %s", $realtime, text);
  endfunction

  // Every process that draws seeds its own generator from +seed and a
  // fixed index, so the stimulus does not follow the simulator's seed.
  // A seeded $urandom is used because process::self() inside a task fails
  // to compile in the simulator.
  task automatic seed_process(int index);
    void'($urandom(seed * 16 + index));
  endtask

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------
  logic          clk_core;
  logic          rst_core_n;
  logic          rst_tx_n;
  logic          rst_rx_n;
  logic          rec_sample;
  wire           rec_valid;
  wire  [79:0]   rec_data;
  wire  [VC-1:0] vc_stall;
  logic          cfg_valid;
  logic [5:0]    cfg_addr;
  logic [15:0]   cfg_data;
  wire  [31:0]   sts_words_tx;
  wire  [31:0]   sts_words_rx;
  wire  [4:0]    sts_skew;
  wire  [7:0]    sts_flags;
  wire  [5:0]    scan_out;

  // index 0 is tx, 1 is rx
  logic          rck_line  [2];
  logic          mir_valid [2];
  logic [71:0]   mir_data  [2];

  cfm_port dut (
    .rck_tx       (rck_line[TX]),
    .rck_rx       (rck_line[RX]),
    .rst_tx_n     (rst_tx_n),
    .rst_rx_n     (rst_rx_n),
    .mir_tx_valid (mir_valid[TX]),
    .mir_tx_data  (mir_data[TX]),
    .mir_rx_valid (mir_valid[RX]),
    .mir_rx_data  (mir_data[RX]),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .rec_sample   (rec_sample),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .vc_stall     (vc_stall),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .sts_words_tx (sts_words_tx),
    .sts_words_rx (sts_words_rx),
    .sts_skew     (sts_skew),
    .sts_flags    (sts_flags),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (6'd0),
    .scan_out     (scan_out)
  );

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  bit  clocks_go = 1'b0;
  real rck_period [2];
  real rck_duty   [2];
  real rck_start  [2];
  real cur_period [2];
  real cur_duty   [2];
  real rise_time  [2];

  // Edges are scheduled from their planned times, so rounding to the time
  // precision never accumulates into a drift against the model's edge times.
  initial begin : core_clock
    real next_rise;
    clk_core = 1'b0;
    wait (clocks_go);
    next_rise = $realtime + core_period / 2.0;
    forever begin
      #(next_rise - $realtime);
      clk_core = 1'b1;
      #(next_rise + core_period / 2.0 - $realtime);
      clk_core = 1'b0;
      next_rise += core_period;
    end
  end

  // ----------------------------------------------------------------
  // Mirror streams
  // ----------------------------------------------------------------
  typedef struct {
    bit [71:0] data;
    real       cap_min;
    real       cap_max;
    bit        pair;
    bit        hidden;
  } item_t;

  item_t  stream_q     [2][$];
  bit     fill_idle    [2];
  real    last_capture [2];
  longint captured     [2];

  function automatic bit [71:0] idle_word(int dir);
    int        pick    = $urandom_range(0, 99);
    bit [3:0]  kind;
    bit [27:0] payload = $urandom;
    if (pick < 70) kind = KIND_IDLE;
    else if (pick < 82) kind = 4'($urandom_range(6, 15));
    else if (dir == TX) kind = 4'($urandom_range(2, 4));
    else kind = KIND_FRAME;
    return make_word(kind, $urandom_range(0, VC - 1), $urandom, $urandom, $urandom, payload);
  endfunction

  // A hidden word is shown to the model as an idle word, so that it is
  // counted but changes no state there.
  function automatic void next_word(int dir, output bit valid, output bit [71:0] data);
    bit  pair      = 1'b0;
    bit  hidden    = 1'b0;
    real t_capture = rise_time[dir] + cur_period[dir] * cur_duty[dir];
    real t_write   = rise_time[dir] + cur_period[dir];
    if (stream_q[dir].size() != 0 && stream_q[dir][0].cap_min <= t_capture) begin
      item_t item = stream_q[dir].pop_front();
      last_capture[dir] = t_capture;
      captured[dir]++;
      if (t_capture > item.cap_max)
        error($sformatf("bench: %s word %h offered late (%.3f > %.3f)", dir == TX ? "tx" : "rx",
                        item.data, t_capture, item.cap_max));
      valid = 1'b1;
      data   = item.data;
      pair   = item.pair;
      hidden = item.hidden;
    end else if (fill_idle[dir]) begin
      valid = 1'b1;
      data  = idle_word(dir);
    end else begin
      valid = 1'b0;
      data  = {$urandom, $urandom, $urandom};
    end
    if (valid) model.offer(0, dir, hidden ? {KIND_IDLE, data[67:0]} : data, t_capture, t_write, pair);
  endfunction

  for (genvar dir = 0; dir < 2; dir++) begin : g_stream
    bit seeded = 1'b0;

    initial begin
      real next_rise;
      rck_line[dir]  = 1'b0;
      mir_valid[dir] = 1'b0;
      mir_data[dir]  = '0;
      wait (clocks_go);
      next_rise = $realtime + rck_start[dir];
      forever begin
        #(next_rise - $realtime);
        cur_period[dir] = rck_period[dir];
        cur_duty[dir]   = rck_duty[dir];
        rise_time[dir]  = next_rise;
        rck_line[dir]   = 1'b1;
        #(next_rise + cur_period[dir] * cur_duty[dir] - $realtime);
        rck_line[dir]   = 1'b0;
        next_rise += cur_period[dir];
      end
    end

    // Words change on the rising edge and are captured on the falling one.
    always @(posedge rck_line[dir]) begin
      bit        valid;
      bit [71:0] data;
      if (!seeded) begin
        seed_process(1 + dir);
        seeded = 1'b1;
      end
      next_word(dir, valid, data);
      mir_valid[dir] = valid;
      mir_data[dir]  = data;
    end
  end

  // ----------------------------------------------------------------
  // Core-side model and expectations
  // ----------------------------------------------------------------
  longint    cycle         = 0;
  longint    r_edge        = 0;
  bit        core_low_seen = 1'b0;
  real       dir_release_at [2];

  longint    rec_edge      = -1;
  bit        rec_due       = 1'b0;
  record_t   rec_expect;
  bit [79:0] rec_held      = '0;
  longint    no_record_edges [$];
  longint    met_samples     [$];

  longint    words_lo      [2];
  longint    words_hi      [2];
  longint    words_lo_next [2];
  longint    words_hi_next [2];
  int        quiet_run     = 0;
  longint    skew_settle   = 0;
  longint    words_settle  = 0;
  int        last_d_lo     = 0;
  int        last_d_hi     = 0;
  int        last_matches  = 0;
  longint    status_hold_until = 0;
  real       core_rise     = 0.0;

  // While the bench checks the port itself, the model is not compared.
  bit        hand_check    = 1'b0;

  function automatic int slot_offset(longint e);
    longint d = e - r_edge - 2;
    return int'(((d % 32) + 32) % 32);
  endfunction

  function automatic bit listed(longint e, longint edges[$]);
    foreach (edges[i]) if (edges[i] == e) return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk_core) begin
    cycle     = cycle + 1;
    core_rise = $realtime;
    if (cycle == 1) model.edge_base = $realtime - core_period;
    if (rst_core_n !== 1'b1) begin
      if (!core_low_seen) model.core_reset_assert(cycle);
      core_low_seen = 1'b1;
    end else if (core_low_seen) begin
      core_low_seen = 1'b0;
      r_edge        = cycle;
      model.core_reset_release(cycle, $realtime);
      rec_held      = '0;
      rec_edge      = -1;
      for (int dir = 0; dir < 2; dir++)
        if (dir_release_at[dir] + 4.0 * RCK_SLOW + RELEASE_MARGIN > model.unsure_cap_until[0][dir])
          model.unsure_cap_until[0][dir] = dir_release_at[dir] + 4.0 * RCK_SLOW + RELEASE_MARGIN;
    end
    model.step(cycle, 1'b1);
    if (!model.core_in_reset) note_edge();
  end

  function automatic void note_edge();
    // record due after the next edge
    if (cycle >= r_edge + 2 && slot_offset(cycle) == 0) begin
      rec_edge   = cycle + 1;
      rec_due    = model.snap_valid[0] && !listed(cycle, no_record_edges);
      rec_expect = model.snap[0];
    end

    // word counts after the next edge, which counts the pops up to this one
    for (int dir = 0; dir < 2; dir++) begin
      words_lo[dir]      = words_lo_next[dir];
      words_hi[dir]      = words_hi_next[dir];
      words_lo_next[dir] = model.words_sure[0][dir];
      words_hi_next[dir] = model.words_sure[0][dir] + model.words_maybe[0][dir];
      for (int i = 0; i < model.flight[0][dir].size(); i++)
        if (model.flight[0][dir][i].pop_min <= cycle) words_hi_next[dir]++;
    end

    // quiet edges before a status compare
    quiet_run = model.port_quiet(0, cycle) ? quiet_run + 1 : 0;

    // Skew settles a few edges after a marker pops. Words already in flight
    // then pop up to |d| cycles away from the model's bounds, so the word
    // counts are left alone until they have drained.
    if (model.d_lo[0] != last_d_lo || model.d_hi[0] != last_d_hi ||
        model.match_count[0] != last_matches || model.pend_marker_min[0] <= cycle + 3) begin
      skew_settle  = cycle + 6;
      words_settle = cycle + 30;
    end
    last_d_lo    = model.d_lo[0];
    last_d_hi    = model.d_hi[0];
    last_matches = model.match_count[0];
  endfunction

  // ----------------------------------------------------------------
  // Output checks
  // ----------------------------------------------------------------
  function automatic bit record_matches(record_t r, bit [79:0] data);
    entry_t e;
    e.known = 1'b1;
    e.frame = 0;
    e.rec   = r;
    return entry_matches(e, 0, {24'd0, data[79:40]}) && entry_matches(e, 1, {24'd0, data[39:0]});
  endfunction

  function automatic string record_text(record_t r);
    entry_t e;
    e.known = 1'b1;
    e.frame = 0;
    e.rec   = r;
    return {entry_text(e, 0), ", ", entry_text(e, 1)};
  endfunction

  function automatic bit port_unsure();
    return cycle >= model.port_unsure_from[0] && cycle <= model.port_unsure_until[0];
  endfunction

  function automatic void check_stall();
    for (int v = 0; v < VC; v++) begin
      int want = model.core_in_reset ? 0 : model.stall_over(0, v, cycle + 1 - STALL_LAG, cycle + 1);
      if (want != UNKNOWN && vc_stall[v] !== want[0])
        error($sformatf("vc_stall[%0d] is %b, expected %0d", v, vc_stall[v], want));
    end
  endfunction

  function automatic void check_record();
    if (cycle == rec_edge) begin
      if (rec_valid !== rec_due)
        error($sformatf("rec_valid %b after the sample at edge %0d, expected %b", rec_valid,
                        rec_edge - 1, rec_due));
      else if (rec_due) begin
        if (!record_matches(rec_expect, rec_data))
          error($sformatf("rec_data %h, expected %s", rec_data, record_text(rec_expect)));
        records_checked++;
      end
    end else if (rec_valid !== 1'b0)
      error("rec_valid high outside its cycle");
    if (rec_valid === 1'b1) rec_held = rec_data;
    else if (rec_data !== rec_held)
      error($sformatf("rec_data %h between pulses, the last record was %h", rec_data, rec_held));
  endfunction

  function automatic void check_status();
    bit [7:0] want = '0;
    bit       any_stall = 1'b0;
    bit       any_unknown = 1'b0;
    int       skew = signed5(sts_skew);
    if (cycle < r_edge + 2) return;

    // word counters
    if (!port_unsure() && cycle > words_settle) begin
      if (longint'(sts_words_tx) < words_lo[TX] || longint'(sts_words_tx) > words_hi[TX])
        error($sformatf("sts_words_tx %0d, expected %0d..%0d", sts_words_tx, words_lo[TX], words_hi[TX]));
      if (longint'(sts_words_rx) < words_lo[RX] || longint'(sts_words_rx) > words_hi[RX])
        error($sformatf("sts_words_rx %0d, expected %0d..%0d", sts_words_rx, words_lo[RX], words_hi[RX]));
    end

    // skew
    if (cycle > skew_settle && !port_unsure() && (skew < model.d_lo[0] || skew > model.d_hi[0]))
      error($sformatf("sts_skew %0d, expected %0d..%0d", skew, model.d_lo[0], model.d_hi[0]));

    // tracking and sticky bits
    if (quiet_run >= 8 && cycle > status_hold_until) begin
      want[0] = model.tracking[0];
      want[1] = model.ovf[0][TX];
      want[2] = model.ovf[0][RX];
      want[3] = model.skew_error[0];
      want[4] = model.underflow[0];
      want[5] = model.seq_error[0];
      want[6] = model.bad_vc[0];
      status_checked++;
      if (sts_flags[6:0] !== want[6:0])
        error($sformatf("sts_flags[6:0] %b, expected %b", sts_flags[6:0], want[6:0]));
    end

    // stall_any, one cycle behind the flags
    for (int v = 0; v < VC; v++) begin
      int s = model.stall_over(0, v, cycle - STALL_LAG, cycle);
      if (s == 1) any_stall = 1'b1;
      if (s == UNKNOWN) any_unknown = 1'b1;
    end
    if ((any_stall || !any_unknown) && sts_flags[7] !== any_stall)
      error($sformatf("sts_flags[7] %b, expected %b", sts_flags[7], any_stall));
  endfunction

  // Outputs are compared half a cycle after each edge, once reset has acted.
  always @(negedge clk_core) begin
    longint next_edge;
    next_edge = cycle + 1;
    if (cycle > 0 && !(model.core_in_reset && cycle < model.core_reset_edge + 4)) begin
      checks++;
      if ($isunknown({rec_valid, vc_stall}))
        error($sformatf("unknown control output: rec_valid %b vc_stall %b", rec_valid, vc_stall));
      if (!hand_check) check_stall();
      if (model.core_in_reset) begin
        if (rec_valid !== 1'b0) error("rec_valid high during a core reset");
      end else if (hand_check) begin
        if (rec_valid === 1'b1) rec_held = rec_data;
      end else begin
        check_record();
        check_status();
      end
    end

    // The top holds the strobe of port 0 high until its slot counter runs.
    if (rst_core_n !== 1'b1 || model.core_in_reset || next_edge <= r_edge + 2) rec_sample = 1'b1;
    else rec_sample = (slot_offset(next_edge) == 0);
  end

  // ----------------------------------------------------------------
  // Configuration bus
  // ----------------------------------------------------------------
  function automatic void model_write(bit [5:0] addr, bit [15:0] data, longint t);
    if (addr == C_CTRL) begin
      if (data[0]) model.reg_write(M_ENABLE, 32'd1, t);
      if (data[1]) model.reg_write(M_PORT, 32'h7E, t);
    end else if (addr == C_STALL)
      model.reg_write(M_STALL, {16'd0, data}, t);
    else if (addr >= C_CREDITS)
      model.reg_write(M_PORT + 12'(addr), {16'd0, data}, t);
  endfunction

  // Driven from a falling edge and sampled at the next rising one.
  task automatic cfg_drive(bit [5:0] addr, bit [15:0] data);
    cfg_valid = 1'b1;
    cfg_addr  = addr;
    cfg_data  = data;
    model_write(addr, data, cycle + 1);
    @(negedge clk_core);
    cfg_valid = 1'b0;
    cfg_addr  = 6'($urandom);
    cfg_data  = 16'($urandom);
  endtask

  task automatic cfg_write(bit [5:0] addr, bit [15:0] data);
    @(negedge clk_core);
    cfg_drive(addr, data);
  endtask

  // Sampled at an edge whose slot offset from the port's sample lies in lo..hi.
  task automatic cfg_write_slot(bit [5:0] addr, bit [15:0] data, int lo, int hi);
    do @(negedge clk_core);
    while (slot_offset(cycle + 1) < lo || slot_offset(cycle + 1) > hi);
    cfg_drive(addr, data);
  endtask

  task automatic cfg_write_at(bit [5:0] addr, bit [15:0] data, longint t);
    if (cycle + 1 >= t) error($sformatf("bench: edge %0d for a write has passed", t));
    do @(negedge clk_core);
    while (cycle + 1 < t);
    cfg_drive(addr, data);
  endtask

  task automatic set_start(int v, int credits, int inflight, int newest);
    cfg_write(C_CREDITS + 6'(v), {4'($urandom), 12'(credits)});
    cfg_write(C_INFLIGHT + 6'(v), {4'($urandom), 12'(inflight)});
    cfg_write(C_NEWEST + 6'(v), {4'($urandom), 12'(newest)});
  endtask

  task automatic enable_port();
    wait_quiet();
    cfg_write_slot(C_CTRL, 16'h0001, 4, 20);
    wait_quiet();
  endtask

  task automatic clear_status();
    wait_quiet();
    cfg_write_slot(C_CTRL, 16'h0002, 4, 20);
    wait_quiet();
  endtask

  // An enable whose tracking edge (port not tracking) or load edge (port
  // tracking) samples rec_sample. That sample gives no record.
  task automatic enable_at_sample();
    longint e;
    longint t;
    wait_quiet();
    e = next_sample_after(cycle + 8);
    t = model.tracking[0] ? e - 2 : e - 1;
    if (model.tracking[0]) no_record_edges.push_back(e);
    met_samples.push_back(e);
    cfg_write_at(C_CTRL, 16'h0001, t);
    wait_quiet();
  endtask

  // ----------------------------------------------------------------
  // Reset pins
  // ----------------------------------------------------------------
  task automatic core_reset_pulse(int length);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (length) @(negedge clk_core);
    rst_core_n = 1'b1;
    while (model.core_in_reset) @(negedge clk_core);
  endtask

  // Asserted a quarter period after a rising edge, held for length cycles.
  task automatic dir_reset_pulse(int dir, int length);
    real t_assert;
    #(rise_time[dir] + cur_period[dir] * 1.25 - $realtime);
    t_assert = $realtime;
    if (dir == TX) rst_tx_n = 1'b0;
    else rst_rx_n = 1'b0;
    model.dir_reset(0, dir, t_assert, t_assert + rck_period[dir] * length, rck_period[dir]);
    #(rck_period[dir] * length);
    if (dir == TX) rst_tx_n = 1'b1;
    else rst_rx_n = 1'b1;
  endtask

  // Waits until a direction reset asserted now keeps clear of the samples.
  task automatic wait_reset_slot(int dir);
    int span = $rtoi($ceil((3.0 * rck_period[dir] + 8.0) / core_period));
    bit ok;
    do begin
      @(negedge clk_core);
      ok = 1'b1;
      for (longint e = cycle - 2; e <= cycle + span + 4; e++)
        if (slot_offset(e) >= 26 || slot_offset(e) <= 2) ok = 1'b0;
    end while (!ok);
  endtask

  // ----------------------------------------------------------------
  // Start of a run
  // ----------------------------------------------------------------
  task automatic set_clock(int dir, real period, real duty, real start);
    rck_period[dir] = period;
    rck_duty[dir]   = duty;
    rck_start[dir]  = start;
  endtask

  // The core clock starts at time 0. A release that falls within a fifth of
  // a cycle of a core edge is moved 0.4 cycles later, so that the pin and
  // the edge that samples it never tie at some core period.
  function automatic real clear_of_core_edge(real t);
    real offset = t - core_period / 2.0;
    offset -= core_period * $floor(offset / core_period);
    if (offset < 0.2 * core_period || offset > 0.8 * core_period) return t + 0.4 * core_period;
    return t;
  endfunction

  // Holds every reset past its minimum length and releases them, in a
  // random order and at random times with random_start.
  task automatic power_up(bit random_start);
    real when [3];
    rst_core_n = 1'b0;
    rst_tx_n   = 1'b0;
    rst_rx_n   = 1'b0;
    cfg_valid  = 1'b0;
    cfg_addr   = 6'($urandom);
    cfg_data   = 16'($urandom);
    rec_sample = 1'b1;
    if (random_start) begin
      fill_idle[TX] = 1'b1;
      fill_idle[RX] = 1'b1;
    end
    for (int i = 0; i < 3; i++) when[i] = 100.0 + (random_start ? $urandom_range(0, 40) : 0) + 0.1 * i;
    when[2] = clear_of_core_edge(when[2]);
    dir_release_at[TX] = when[0];
    dir_release_at[RX] = when[1];
    clocks_go = 1'b1;
    for (int step = 0; step < 3; step++) begin
      int first = -1;
      for (int i = 0; i < 3; i++)
        if (when[i] >= 0.0 && (first < 0 || when[i] < when[first])) first = i;
      #(when[first] - $realtime);
      if (first == 0) rst_tx_n = 1'b1;
      else if (first == 1) rst_rx_n = 1'b1;
      else rst_core_n = 1'b1;
      when[first] = -1.0;
    end
    while (model.core_in_reset) @(negedge clk_core);
    repeat (40) @(negedge clk_core);
  endtask

  // ----------------------------------------------------------------
  // Words and windows
  // ----------------------------------------------------------------
  function automatic bit [71:0] w_frame(int vc, int seq);
    return make_word(KIND_FRAME, vc, seq, $urandom, $urandom, $urandom);
  endfunction

  function automatic bit [71:0] w_credit(int vc, int count);
    return make_word(KIND_CREDIT, vc, $urandom, count, $urandom, $urandom);
  endfunction

  function automatic bit [71:0] w_ack(int vc, int seq);
    return make_word(KIND_ACK, vc, seq, $urandom, $urandom, $urandom);
  endfunction

  function automatic bit [71:0] w_nak(int vc, int seq);
    return make_word(KIND_NAK, vc, seq, $urandom, $urandom, $urandom);
  endfunction

  function automatic bit [71:0] w_marker(int id);
    return make_word(KIND_MARKER, 0, $urandom, $urandom, id, $urandom);
  endfunction

  function automatic longint next_sample_after(longint e);
    longint n = 0;
    if (e >= r_edge) n = (e - r_edge) / 32;
    while (model.sample_edge(0, n) <= e) n++;
    return model.sample_edge(0, n);
  endfunction

  // Earliest frame whose capture windows on both directions start after t.
  function automatic longint next_window(real t);
    longint n = model.frame_of_edge(model.edge_ceil(t));
    forever begin
      if (model.capture_lo(0, TX, n) > t && model.capture_lo(0, RX, n) > t) return n;
      n++;
    end
  endfunction

  function automatic int window_room(int dir, longint n);
    real lo = model.capture_lo(0, dir, n);
    real hi = model.capture_hi(0, dir, n);
    return $rtoi((hi - lo) / rck_period[dir]) - 1;
  endfunction

  // Queues the words for capture inside the window of frame n.
  task automatic place_words(longint n, bit [71:0] tx[$], bit [71:0] rx[$]);
    bit [71:0] words[$];
    for (int dir = 0; dir < 2; dir++) begin
      real lo = model.capture_lo(0, dir, n);
      real hi = model.capture_hi(0, dir, n);
      words = (dir == TX) ? tx : rx;
      if (words.size() > window_room(dir, n))
        error($sformatf("bench: %0d words do not fit the window", words.size()));
      foreach (words[i]) begin
        item_t item;
        item.data    = words[i];
        item.cap_min = lo;
        item.cap_max = hi;
        item.pair    = 1'b0;
        stream_q[dir].push_back(item);
      end
    end
  endtask

  task automatic send(bit [71:0] tx[$], bit [71:0] rx[$], output longint n);
    while (stream_q[TX].size() != 0 || stream_q[RX].size() != 0) @(negedge clk_core);
    n = next_window($realtime + 2.0 * RCK_SLOW + 1.0);
    place_words(n, tx, rx);
  endtask

  task automatic send_wait(bit [71:0] tx[$], bit [71:0] rx[$]);
    longint n;
    send(tx, rx, n);
    wait_edge(model.sample_edge(0, n) + 1);
  endtask

  task automatic wait_edge(longint e);
    while (cycle < e) @(negedge clk_core);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic wait_quiet();
    while (model.pending[0].size() != 0 || stream_q[TX].size() != 0 || stream_q[RX].size() != 0 ||
           cycle <= model.port_unsure_until[0] + 2 || cycle <= model.track_unsure_until[0] + 2)
      @(negedge clk_core);
    wait_cycles(12);
  endtask

  task automatic wait_next_sample(int v);
    longint seen  = model.last_sample_edge[0][v];
    int     limit = 0;
    while (model.last_sample_edge[0][v] == seen) begin
      @(negedge clk_core);
      limit++;
      if (limit > 40 * 32 * VC) begin
        error($sformatf("no record of vc %0d", v));
        return;
      end
    end
  endtask

  // Every VC once more in the records.
  task automatic wait_rotation();
    wait_quiet();
    wait_cycles(32 * VC + 40);
  endtask

  // Sends first on one direction and second on the other, captured gap ns later.
  task automatic send_pair(int first_dir, bit [71:0] first, bit [71:0] second, real gap,
                           output longint n);
    int     d1 = first_dir;
    int     d2 = 1 - first_dir;
    real    lo1, hi1, lo2, hi2;
    longint seen_before;
    item_t  item;
    while (stream_q[TX].size() != 0 || stream_q[RX].size() != 0) @(negedge clk_core);
    n   = next_window($realtime + 2.0 * RCK_SLOW + 1.0);
    lo1 = model.capture_lo(0, d1, n);
    hi1 = model.capture_hi(0, d1, n);
    lo2 = model.capture_lo(0, d2, n);
    hi2 = model.capture_hi(0, d2, n);
    if (lo2 - gap > lo1) lo1 = lo2 - gap;
    item.data    = first;
    item.cap_min = lo1;
    item.cap_max = hi1;
    item.pair    = 1'b0;
    seen_before  = captured[d1];
    stream_q[d1].push_back(item);
    item.data    = second;
    item.cap_max = hi2;
    if (gap < 2.5) begin
      item.cap_min = lo1 + gap - 0.005;
      stream_q[d2].push_back(item);
    end else begin
      while (captured[d1] == seen_before) @(negedge clk_core);
      item.cap_min = last_capture[d1] + gap - 0.005;
      stream_q[d2].push_back(item);
    end
  endtask

  // Markers with the receive copy captured delta ns after the transmit copy.
  task automatic align(int id, real delta);
    longint n;
    if (delta >= 0.0) send_pair(TX, w_marker(id), w_marker(id), delta, n);
    else send_pair(RX, w_marker(id), w_marker(id), -delta, n);
    wait_edge(model.sample_edge(0, n) + 1);
    wait_quiet();
  endtask

  task automatic expect_skew(int lo, int hi);
    if (model.d_lo[0] < lo || model.d_hi[0] > hi)
      error($sformatf("bench: skew came out %0d..%0d, meant %0d..%0d", model.d_lo[0],
                      model.d_hi[0], lo, hi));
  endtask

  // Tracking and skew_error at the pins, against the values given.
  task automatic expect_port(bit tracking, bit skew_error);
    wait_quiet();
    if (sts_flags[0] !== tracking || sts_flags[3] !== skew_error)
      error($sformatf("sts_flags %b, expected tracking %b skew_error %b", sts_flags, tracking,
                      skew_error));
  endtask

  // An out-of-range pair, which must leave the error clear and d as it was.
  task automatic forgiven_pair(int id, real delta, bit tracking);
    bit [4:0] skew_before;
    wait_quiet();
    skew_before = sts_skew;
    align(id, delta);
    expect_port(tracking, 1'b0);
    if (sts_skew !== skew_before)
      error($sformatf("sts_skew %0d after an out-of-range pair, %0d before it", signed5(sts_skew),
                      signed5(skew_before)));
  endtask

  // ----------------------------------------------------------------
  // Widest legal skew
  // ----------------------------------------------------------------
  // Six words at 1.28 ns plus the differences of Gray-bus delay (0.80 ns)
  // and of recovered-clock insertion (0.35 ns). Simulation has neither
  // difference, so the bench puts them between the two recovered clocks.
  localparam real SKEW_WIDEST = 8.83;
  localparam real WIDEST_TOL  = 0.005;
  localparam int  PHASES      = 8;

  // Receive clock offset at which a receive word trails a transmit word
  // some whole words earlier by exactly the widest skew
  function automatic real widest_lag(real period);
    return SKEW_WIDEST - period * $floor(SKEW_WIDEST / period);
  endfunction

  // Smallest gap between the copies of a pair that lies a cycle and a
  // quarter beyond the bound at the present core period
  function automatic real beyond_ns();
    return (real'(SKEW_BOUND) + 1.25) * core_period;
  endfunction

  // Runs a recovered clock slower or faster, inside its range, for whole
  // cycles until its edges lie delay (modulo one cycle) later against the
  // other clock. It goes the way in which the range leaves more room.
  task automatic slip_clock(int dir, real delay);
    real base = rck_period[dir];
    real step;
    int  count;
    delay -= base * $floor(delay / base);
    if (RCK_SLOW - base >= base - RCK_FAST) begin
      count = $rtoi($ceil(delay / (RCK_SLOW - base) - 1.0e-9));
      step  = delay / real'(count);
    end else begin
      count = $rtoi($ceil((base - delay) / (base - RCK_FAST) - 1.0e-9));
      step  = -(base - delay) / real'(count);
    end
    wait_rise(dir);
    rck_period[dir] = base + step;
    repeat (count) wait_rise(dir);
    rck_period[dir] = base;
  endtask

  // Markers id on both directions, the second captured gap_lo to gap_hi ns
  // after the first and both inside the capture windows of one frame. Of
  // the next eight frames, the pair whose second capture lies nearest to
  // phase (a fraction of a core cycle after an edge) is taken.
  task automatic place_pair(int first, real gap_lo, real gap_hi, real phase, int id,
                            output bit found, output longint n, output real gap, output real at);
    int     second = 1 - first;
    longint start;
    real    best_miss = 1.0;
    real    best_first;
    real    best_second;
    item_t  item;
    found = 1'b0;
    while (stream_q[TX].size() != 0 || stream_q[RX].size() != 0) @(negedge clk_core);
    start = next_window($realtime + 2.0 * RCK_SLOW + 1.0);
    for (longint k = start; k < start + 8; k++) begin
      real f1 = next_fall(first, model.capture_lo(0, first, k));
      while (f1 <= model.capture_hi(0, first, k)) begin
        real f2     = next_fall(second, f1 + gap_lo - 1.0e-6);
        real offset = (f2 - model.edge_time(model.edge_floor(f2))) / core_period;
        real miss   = offset - phase;
        miss -= $floor(miss + 0.5);
        if (miss < 0.0) miss = -miss;
        if (f2 - f1 <= gap_hi && f2 >= model.capture_lo(0, second, k) &&
            f2 <= model.capture_hi(0, second, k) && miss < best_miss) begin
          found       = 1'b1;
          best_miss   = miss;
          best_first  = f1;
          best_second = f2;
          n           = k;
        end
        f1 += rck_period[first];
      end
    end
    if (!found) return;
    gap          = best_second - best_first;
    at           = best_second;
    item.data    = w_marker(id);
    item.cap_min = best_first - 0.3;
    item.cap_max = best_first + 0.3;
    item.pair    = 1'b0;
    item.hidden  = 1'b0;
    stream_q[first].push_back(item);
    item.cap_min = best_second - 0.3;
    item.cap_max = best_second + 0.3;
    stream_q[second].push_back(item);
  endtask

  // The widest legal skew with first ahead. It must be taken into d, with
  // no skew error, whatever the phase of the captures.
  task automatic widest_pair(int first, real phase, int id);
    bit     found;
    longint n;
    real    gap;
    real    at;
    real    offset;
    int     lo;
    int     hi;
    bit     tracking = sts_flags[0];
    place_pair(first, SKEW_WIDEST, SKEW_WIDEST + WIDEST_TOL, phase, id, found, n, gap, at);
    if (!found) begin
      error($sformatf("bench: no pair %.2f ns apart fits a window", SKEW_WIDEST));
      return;
    end
    wait_edge(model.sample_edge(0, n) + 1);
    wait_quiet();
    lo = $rtoi($floor(gap / core_period));
    hi = $rtoi($ceil(gap / core_period));
    if (first == TX) expect_skew(lo, hi);
    else expect_skew(-hi, -lo);
    expect_port(tracking, 1'b0);
    offset = (at - model.edge_time(model.edge_floor(at))) / core_period;
    $display("widest: %s ahead by %.3f ns, second copy %.2f of a cycle after an edge, d %0d",
             first == TX ? "tx" : "rx", gap, offset, signed5(sts_skew));
  endtask

  // A pair less than half a core cycle apart, which brings d to 0 or 1
  // towards the later copy.
  task automatic near_pair(int id);
    bit     found;
    longint n;
    real    gap;
    real    at;
    place_pair(TX, 0.0, 0.5 * core_period, 0.5, id, found, n, gap, at);
    if (found) begin
      wait_edge(model.sample_edge(0, n) + 1);
      wait_quiet();
      expect_skew(0, 1);
      return;
    end
    place_pair(RX, 0.0, 0.5 * core_period, 0.5, id, found, n, gap, at);
    if (!found) begin
      error("bench: no pair less than half a core cycle apart fits a window");
      return;
    end
    wait_edge(model.sample_edge(0, n) + 1);
    wait_quiet();
    expect_skew(-1, 0);
  endtask

  // The widest skew at PHASES phases of the second capture across a core
  // cycle. Each pair starts from d near 0, so the whole skew is judged
  // against the bound.
  task automatic widest_sweep(int first, int id);
    for (int phase = 0; phase < PHASES; phase++) begin
      widest_pair(first, (real'(phase) + 0.5) / real'(PHASES), id + 2 * phase);
      near_pair(id + 2 * phase + 1);
    end
  endtask

  // Out-of-range pairs, with one disarm between them each time.
  task automatic pending_cases();
    real      out = beyond_ns();
    bit [4:0] skew_before;

    // one pair: tracking goes on and records follow
    enable_port();
    tx_frame_once(9, 1);
    forgiven_pair(50, out, 1'b1);
    wait_rotation();

    // a pair inside the range that moves d, then one with |r| of 1 or less
    align(51, 3.0 * RCK_NOM);
    forgiven_pair(52, -out, 1'b1);
    skew_before = sts_skew;
    align(53, 3.0 * RCK_NOM);
    if (sts_skew !== skew_before) error("bench: the repeated pair moved the skew");
    forgiven_pair(54, out, 1'b1);
    align(55, 0.0);
    forgiven_pair(56, -out, 1'b1);

    // CLEAR alone, then an enable alone
    clear_status();
    forgiven_pair(57, out, 1'b1);
    enable_port();
    forgiven_pair(58, -out, 1'b1);

    // a core reset
    core_reset_pulse(80);
    wait_cycles(100);
    forgiven_pair(59, out, 1'b0);
    core_reset_pulse(80);
    wait_cycles(100);
    enable_port();
    forgiven_pair(60, -out, 1'b1);

    // a transmit reset, then a receive reset
    wait_reset_slot(TX);
    dir_reset_pulse(TX, 16);
    wait_quiet();
    forgiven_pair(61, out, 1'b0);
    wait_reset_slot(RX);
    dir_reset_pulse(RX, 16);
    wait_quiet();
    forgiven_pair(62, -out, 1'b0);

    // two pairs in a row on a port that is not tracking
    align(63, out);
    expect_port(1'b0, 1'b1);
    wait_rotation();
    clear_status();

    // and again while tracking, which stops it
    enable_port();
    forgiven_pair(64, out, 1'b1);
    align(65, -out);
    expect_port(1'b0, 1'b1);
    wait_rotation();
    clear_status();
  endtask

  task automatic tx_frame_once(int v, int seq);
    bit [71:0] tx[$];
    bit [71:0] rx[$];
    tx = {w_frame(v, seq)};
    rx = {};
    send_wait(tx, rx);
  endtask

  // A frame start and its return, the return gap ns behind in link time.
  task automatic skewed_exchange(int v, int seq, real gap);
    bit [71:0] tx[$];
    bit [71:0] rx[$];
    longint    n;
    real       lead_ns = real'(model.d_lo[0]) * core_period;
    wait_next_sample(v);
    if (lead_ns + gap >= 0.0) send_pair(TX, w_frame(v, seq), w_credit(v, 1), lead_ns + gap, n);
    else send_pair(RX, w_credit(v, 1), w_frame(v, seq), -(lead_ns + gap), n);
    wait_edge(model.sample_edge(0, n) + 1);
    tx = {};
    rx = {w_ack(v, seq)};
    send_wait(tx, rx);
    wait_next_sample(v);
  endtask

  // ----------------------------------------------------------------
  // Link traffic
  // ----------------------------------------------------------------
  // Frames go out on tx, the partner answers on rx only for frames of
  // earlier windows, and a nak is followed by retransmissions.
  int link_newest    [16];
  int link_acked     [16];
  int link_owed      [16];
  int link_replay    [16];
  int link_replay_to [16];
  int link_marker         = 100;
  bit link_stop           = 1'b0;
  int link_active         = 0;
  int link_marker_every   = 0;
  int link_nak_percent    = 5;
  int link_return_percent = 45;

  task automatic link_init(int base_seq);
    for (int v = 0; v < 16; v++) begin
      link_newest[v]    = (v < 4) ? ((base_seq + 37 * v) & 4095) : 0;
      link_acked[v]     = link_newest[v];
      link_owed[v]      = 0;
      link_replay[v]    = -1;
      link_replay_to[v] = 0;
    end
  endtask

  task automatic link_load_start();
    for (int v = 0; v < VC; v++)
      if (link_newest[v] != 0) cfg_write(C_NEWEST + 6'(v), 16'(link_newest[v]));
  endtask

  task automatic link_window(int index, output longint n_used);
    bit [71:0] tx[$];
    bit [71:0] rx[$];
    int        prev_newest [16];
    int        prev_owed   [16];
    int        ntx = $urandom_range(1, 6);
    int        nrx = $urandom_range(1, 6);
    for (int v = 0; v < VC; v++) begin
      prev_newest[v] = link_newest[v];
      prev_owed[v]   = link_owed[v];
      if (link_replay[v] == -2) link_replay[v] = -1;
    end
    if (link_marker_every != 0 && index % link_marker_every == 0) begin
      link_marker++;
      tx.push_back(w_marker(link_marker));
      rx.push_back(w_marker(link_marker));
    end
    for (int i = 0; i < ntx; i++) begin
      int v = $urandom_range(0, VC - 1);
      if (link_replay[v] >= 0) begin
        tx.push_back(w_frame(v, link_replay[v]));
        if (link_replay[v] == link_replay_to[v]) link_replay[v] = -2;
        else link_replay[v] = (link_replay[v] + 1) & 4095;
      end else if ($urandom_range(0, 9) < 8) begin
        link_newest[v] = (link_newest[v] + 1) & 4095;
        link_owed[v]++;
        tx.push_back(w_frame(v, link_newest[v]));
      end else
        tx.push_back(idle_word(TX));
    end
    for (int i = 0; i < nrx; i++) begin
      int v    = $urandom_range(0, VC - 1);
      int pick = $urandom_range(0, 99);
      int span = (prev_newest[v] - link_acked[v]) & 4095;
      if (pick < link_return_percent && prev_owed[v] > 0) begin
        int count = $urandom_range(1, (prev_owed[v] < 4) ? prev_owed[v] : 4);
        prev_owed[v] -= count;
        link_owed[v] -= count;
        rx.push_back(w_credit(v, count));
      end else if (pick < 80 && span > 0 && link_replay[v] == -1) begin
        int seq = (link_acked[v] + $urandom_range(1, span)) & 4095;
        link_acked[v] = seq;
        rx.push_back(w_ack(v, seq));
      end else if (pick < 80 + link_nak_percent && span > 0 && link_replay[v] == -1) begin
        int seq = (link_acked[v] + $urandom_range(1, span)) & 4095;
        link_acked[v]     = (seq - 1) & 4095;
        link_replay[v]    = seq;
        link_replay_to[v] = prev_newest[v];
        rx.push_back(w_nak(v, seq));
      end else
        rx.push_back(idle_word(RX));
    end
    send(tx, rx, n_used);
  endtask

  task automatic link_run(int windows);
    longint n;
    link_active++;
    for (int i = 0; i < windows && !link_stop; i++) begin
      link_window(i, n);
      wait_edge(model.sample_edge(0, n) - 20);
    end
    link_active--;
  endtask

  task automatic link_restart(int base_seq);
    while (link_active != 0) @(negedge clk_core);
    link_stop = 1'b0;
    link_init(base_seq);
    link_load_start();
    enable_port();
  endtask

  // ----------------------------------------------------------------
  // Configuration, sequence and credit rules, records
  // ----------------------------------------------------------------
  task automatic test_protocol();
    bit [71:0] tx[$];
    bit [71:0] rx[$];
    power_up(1'b0);
    fill_idle[TX] = 1'b1;
    fill_idle[RX] = 1'b1;

    // writes that change nothing
    for (int a = 2; a < 16; a++) cfg_write(6'(a), 16'hFFFF);
    cfg_write(C_STALL, 16'hF000);
    cfg_write_slot(C_CTRL, 16'h0000, 4, 20);
    wait_rotation();

    // start values near the sequence wrap and at their limits
    set_start(0, 5, 2, 4094);
    set_start(1, 0, 0, 4095);
    set_start(2, 3, 1, 0);
    set_start(VC - 1, 4095, 4095, 4095);
    enable_port();
    wait_rotation();

    // frames across the wrap, an ack, a nak and its retransmission
    tx = {w_frame(0, 4095), w_frame(0, 0), w_frame(1, 0), w_frame(2, 1)};
    rx = {};
    send_wait(tx, rx);
    tx = {w_frame(0, 4095)};
    rx = {w_ack(0, 4094)};
    send_wait(tx, rx);
    tx = {};
    rx = {w_ack(0, 0), w_nak(2, 1)};
    send_wait(tx, rx);
    tx = {w_frame(2, 1)};
    rx = {};
    send_wait(tx, rx);
    tx = {};
    rx = {w_ack(2, 1), w_credit(0, 7), w_ack(1, 0), w_credit(1, 1), w_credit(2, 4)};
    send_wait(tx, rx);

    // frames, returns and acks from zero
    tx = {w_frame(3, 1), w_frame(3, 2), w_frame(3, 3), w_frame(4, 1), w_frame(5, 1)};
    rx = {};
    send_wait(tx, rx);
    tx = {};
    rx = {w_credit(3, 2), w_ack(3, 2), w_ack(4, 1), w_ack(3, 2), w_nak(3, 3)};
    send_wait(tx, rx);
    tx = {w_frame(3, 3)};
    rx = {};
    send_wait(tx, rx);
    tx = {};
    rx = {w_ack(3, 3), w_credit(3, 1), w_credit(4, 1), w_ack(5, 1), w_credit(5, 1)};
    send_wait(tx, rx);
    wait_rotation();

    // unexpected ack, then CLEAR alone
    rx = {w_ack(4, 7)};
    send_wait(tx, rx);
    wait_rotation();
    clear_status();

    // credit underflow saturates at zero
    tx = {w_frame(6, 1)};
    rx = {};
    send_wait(tx, rx);
    tx = {};
    rx = {w_credit(6, 4)};
    send_wait(tx, rx);
    wait_next_sample(6);
    clear_status();

    // nak of a frame not in flight, out-of-order start
    rx = {w_nak(7, 9)};
    send_wait(tx, rx);
    tx = {w_frame(8, 1), w_frame(8, 9)};
    rx = {};
    send_wait(tx, rx);
    wait_rotation();
    clear_status();

    // nak with progress, go-back retransmission, nak of an acknowledged frame
    tx = {w_frame(9, 1), w_frame(9, 2), w_frame(9, 3), w_frame(9, 4)};
    rx = {};
    send_wait(tx, rx);
    tx = {};
    rx = {w_nak(9, 3)};
    send_wait(tx, rx);
    tx = {w_frame(9, 3), w_frame(9, 4)};
    rx = {};
    send_wait(tx, rx);
    tx = {};
    rx = {w_ack(9, 4), w_credit(9, 4)};
    send_wait(tx, rx);
    rx = {w_nak(9, 4)};
    send_wait(tx, rx);
    tx = {w_frame(9, 5), w_frame(9, 4), w_frame(9, 2)};
    rx = {};
    send_wait(tx, rx);
    wait_rotation();

    // stall flags at a threshold of two units
    cfg_write(C_STALL, 16'h5002);
    tx = {w_frame(10, 1), w_frame(11, 1)};
    rx = {};
    send_wait(tx, rx);
    wait_cycles(100);
    tx = {};
    rx = {w_ack(10, 1)};
    send_wait(tx, rx);
    wait_cycles(60);
    rx = {w_credit(10, 1), w_credit(11, 1), w_ack(11, 1)};
    send_wait(tx, rx);
    wait_rotation();
    cfg_write(C_STALL, 16'h0000);
    wait_cycles(40);

    // enable while tracking reloads the start values and keeps the counts
    set_start(3, 9, 4, 100);
    cfg_write(C_NEWEST + 6'(VC - 1), 16'd7);
    enable_port();
    tx = {w_frame(3, 101), w_frame(VC - 1, 8)};
    rx = {w_ack(3, 97)};
    send_wait(tx, rx);
    wait_rotation();

    // ENABLE and CLEAR in one write, after an underflow
    rx = {w_ack(3, 200)};
    tx = {};
    send_wait(tx, rx);
    wait_quiet();
    cfg_write_slot(C_CTRL, 16'h0003, 4, 20);
    wait_rotation();

    // load edge on a sample, which gives no record
    enable_at_sample();
    wait_rotation();

    // core reset at its minimum length, after which rec_data is 0
    tx = {w_frame(4, 2), w_frame(4, 3)};
    rx = {};
    send_wait(tx, rx);
    wait_cycles(20);
    if (rec_held == '0) error("bench: no record held before the core reset");
    core_reset_pulse(80);
    wait_cycles(100);
    enable_port();
    tx = {w_frame(0, 1)};
    rx = {};
    send_wait(tx, rx);
    wait_rotation();
  endtask

  // ----------------------------------------------------------------
  // Skew, direction resets and overflow
  // ----------------------------------------------------------------
  task automatic test_skew();
    real       t0  = 0.313;
    real       lag = widest_lag(RCK_FAST);
    bit [71:0] tx[$];
    bit [71:0] rx[$];
    set_clock(TX, RCK_FAST, 0.5, t0);
    set_clock(RX, RCK_FAST, 0.5, t0 + lag);
    power_up(1'b0);
    fill_idle[TX] = 1'b1;
    fill_idle[RX] = 1'b1;

    // widest legal skew with the receive copy behind, on a tracking port
    enable_port();
    widest_sweep(TX, 200);
    widest_pair(TX, 0.5, 1);
    skewed_exchange(2, 1, 3.0);

    // The receive clock slips until rx leads by the widest skew, and the
    // next pair swings d from one end of the range to the other.
    slip_clock(RX, RCK_FAST - 2.0 * lag);
    widest_pair(RX, 0.5, 7);
    skewed_exchange(3, 1, 3.0);
    fill_idle[RX] = 1'b0;
    skewed_exchange(4, 1, 4.0);
    fill_idle[RX] = 1'b1;
    near_pair(8);
    widest_sweep(RX, 220);

    // Out of range twice on a tracking port. The first pair is forgiven
    // and the second sets the error.
    tx = {w_frame(5, 1)};
    rx = {};
    send_wait(tx, rx);
    forgiven_pair(3, beyond_ns(), 1'b1);
    wait_next_sample(5);
    align(40, beyond_ns());
    expect_port(1'b0, 1'b1);
    wait_rotation();
    clear_status();

    // widest skew the other way, with a frame outstanding
    widest_pair(RX, 0.25, 4);
    enable_port();
    skewed_exchange(6, 1, 4.0);
    tx = {w_frame(7, 1), w_frame(7, 2)};
    rx = {};
    send_wait(tx, rx);

    // receive reset at its minimum length with credits outstanding
    wait_quiet();
    wait_reset_slot(RX);
    dir_reset_pulse(RX, 16);
    wait_quiet();
    wait_rotation();

    // enable on the tracking edge of a sample, which gives no record
    near_pair(5);
    enable_at_sample();
    tx = {w_frame(7, 3)};
    rx = {w_credit(7, 1)};
    send_wait(tx, rx);
    wait_rotation();

    // transmit reset at its minimum length
    wait_reset_slot(TX);
    dir_reset_pulse(TX, 16);
    wait_quiet();
    wait_rotation();
    enable_port();
    tx = {w_frame(1, 1), w_frame(1, 2)};
    rx = {};
    send_wait(tx, rx);
    tx = {};
    rx = {w_ack(1, 2), w_credit(1, 2)};
    send_wait(tx, rx);
    wait_rotation();

    // out of range twice the other way on a tracking port
    tx = {w_frame(2, 1)};
    rx = {};
    send_wait(tx, rx);
    forgiven_pair(6, beyond_ns(), 1'b1);
    align(41, -beyond_ns());
    expect_port(1'b0, 1'b1);
    wait_rotation();
    clear_status();

    // each disarm alone between two out-of-range pairs, then CLEAR and
    // enable at the edge of a pair's judgement
    pending_cases();
    exact_cfg_cases();

    // receive overflow from a clock far above its range
    begin
      real t_from = $realtime;
      real period = rck_period[RX];
      status_hold_until = cycle + 400;
      model.expect_overflow(0, RX, t_from, t_from + 400.0);
      rck_period[RX] = 0.5;
      wait_cycles(120);
      rck_period[RX] = period;
      wait_cycles(300);
      wait_rotation();
      clear_status();
    end
    enable_port();
    tx = {w_frame(2, 1)};
    rx = {};
    send_wait(tx, rx);
    wait_rotation();
  endtask

  // ----------------------------------------------------------------
  // Random start, resets in mid-traffic, drifting clocks
  // ----------------------------------------------------------------
  task automatic test_reset();
    for (int dir = 0; dir < 2; dir++)
      set_clock(dir, (dir == TX) ? RCK_FAST : RCK_SLOW,
                0.45 + 0.1 * ($urandom_range(0, 100) / 100.0), 0.05 + 0.37 * dir);
    power_up(1'b1);
    model.set_skew_hint(0, -3, 3);
    cfg_write(C_STALL, 16'd3);
    link_nak_percent  = 10;
    link_marker_every = 4;
    link_restart(4000);
    link_run(60);

    // core reset in mid-traffic
    link_marker_every = 0;
    fork
      begin
        seed_process(3);
        link_run(1000);
      end
      begin
        seed_process(4);
        wait_cycles(600 + $urandom_range(0, 31));
        core_reset_pulse(80);
        link_stop = 1'b1;
      end
    join
    wait_quiet();
    wait_cycles(100);
    cfg_write(C_STALL, 16'd2);
    link_marker_every = 4;
    link_restart(100);
    link_run(40);

    // transmit reset in mid-traffic, then enables at the sample
    link_marker_every = 0;
    wait_quiet();
    wait_reset_slot(TX);
    fork
      begin
        seed_process(5);
        link_run(8);
      end
      dir_reset_pulse(TX, 16);
    join
    wait_quiet();
    link_init(500);
    link_load_start();
    enable_at_sample();
    link_run(20);
    wait_quiet();
    link_init(900);
    link_load_start();
    enable_at_sample();
    link_marker_every = 4;
    link_run(40);
    wait_rotation();

    // resets at the edge of a pair's judgement
    exact_reset_cases();
  endtask

  // ----------------------------------------------------------------
  // Marker pairs at exact core edges
  // ----------------------------------------------------------------
  // Both recovered clocks are locked to a period within 150 ppm of 1.28 ns
  // at which lock_words of their cycles last exactly lock_cycles core
  // cycles (25 and 32 at 1.0 ns), so that a word captured one lock frame
  // later pops exactly lock_cycles edges later. A pair is judged at the pop
  // of its second marker, and the bench finds that edge from the change of
  // d on an in-range pair whose second marker uses the same capture phase.
  // Pairs that must not meet are spaced by whole lock frames of at least
  // 32 ns.
  localparam real LOCK_PPM   = 150.0;
  localparam int  LOCK_LIMIT = 512;

  // Leads of a pair in recovered cycles, for results of 0 to 3, 3 to 5 and
  // 7 to 10 core cycles. The lead of an out-of-range pair is worked out
  // from the bound.
  localparam int  AHEAD_DOWN = 1;
  localparam int  AHEAD_NEAR = 3;
  localparam int  AHEAD_FAR  = 6;

  real    lock_period;
  int     lock_words;
  int     lock_cycles;
  real    lock_frame;
  real    lock_grid;
  int     space_cycles;
  real    space_ns;
  int     ahead_out;

  int     hand_faults = 0;
  int     marker_id   = 1000;
  int     exact_cases = 0;
  real    saved_period [2];
  real    saved_duty   [2];
  real    cal_fall     [2][$];
  longint cal_edge     [2][$];

  // Smallest lock frame for the core period, and the lead that puts a
  // pair more than a cycle and a quarter beyond the bound.
  function automatic void choose_lock();
    real words;
    lock_words = 0;
    for (int n = 1; n <= LOCK_LIMIT && lock_words == 0; n++) begin
      int  m      = $rtoi(real'(n) * RCK_NOM / core_period + 0.5);
      real period = real'(m) * core_period / real'(n);
      if (period > RCK_NOM * (1.0 - LOCK_PPM * 1.0e-6) && period < RCK_NOM * (1.0 + LOCK_PPM * 1.0e-6)) begin
        lock_words  = n;
        lock_cycles = m;
        lock_period = period;
      end
    end
    if (lock_words == 0) begin
      error($sformatf("bench: no recovered period locks to a core period of %.4f ns", core_period));
      lock_words  = 25;
      lock_cycles = 32;
      lock_period = RCK_NOM;
    end
    lock_frame   = real'(lock_cycles) * core_period;
    lock_grid    = core_period / real'(lock_words);
    space_cycles = lock_cycles * $rtoi($ceil(32.0 / lock_frame - 1.0e-9));
    space_ns     = real'(space_cycles) * core_period;
    words        = (real'(SKEW_BOUND) + 1.25) * core_period / lock_period + 0.5;
    ahead_out    = $rtoi($ceil(words));
    $display("lock: %0d recovered cycles of %.6f ns in %0d core cycles, out-of-range lead %0d words",
             lock_words, lock_period, lock_cycles, ahead_out);
  endfunction

  // Distance of t from the nearest edge of a locked recovered clock
  function automatic real own_distance(int dir, real t);
    real offset = t - rise_time[dir];
    real half   = 0.5 * lock_period;
    offset -= half * $floor(offset / half);
    return (offset < half - offset) ? offset : half - offset;
  endfunction

  // Distance of t from the nearest point of the lock grid, which holds
  // every core edge.
  function automatic real grid_distance(real t);
    real offset = t - core_rise;
    offset -= lock_grid * $floor(offset / lock_grid);
    return (offset < lock_grid - offset) ? offset : lock_grid - offset;
  endfunction

  task automatic wait_rise(int dir);
    if (dir == TX) @(posedge rck_line[TX]);
    else @(posedge rck_line[RX]);
  endtask

  // Moves a recovered clock to the lock period with its rising and falling
  // edges as far from the grid of core edges as they can both be, within an
  // eighth of the grid step. Falls lie half a grid step off the rises when
  // lock_cycles is odd. While it searches, the clock runs slightly off the
  // lock period, inside its range, so that its edges drift across the grid
  // by less than the width of the target.
  task automatic lock_clock(int dir);
    real next_rise;
    real half;
    real target;
    real offset;
    real drift;
    int  tries = 0;
    half   = 0.5 * lock_period - lock_grid * $floor(0.5 * lock_period / lock_grid + 1.0e-6);
    target = 0.5 * (lock_grid - half);
    if (RCK_SLOW - lock_period >= lock_period - RCK_FAST) drift = 0.9 * (RCK_SLOW - lock_period);
    else drift = -0.9 * (lock_period - RCK_FAST);
    if (drift > 0.1 * lock_grid) drift = 0.1 * lock_grid;
    if (drift < -0.1 * lock_grid) drift = -0.1 * lock_grid;
    rck_period[dir] = lock_period + drift;
    forever begin
      wait_rise(dir);
      next_rise = rise_time[dir] + cur_period[dir];
      offset    = next_rise - core_rise;
      offset    = offset - lock_grid * $floor(offset / lock_grid);
      if (offset > target - 0.125 * lock_grid && offset < target + 0.125 * lock_grid) break;
      tries++;
      if (tries > 1000) begin
        error("bench: no recovered edge fell between the core edges");
        break;
      end
    end
    rck_period[dir] = lock_period;
    rck_duty[dir]   = 0.5;
    repeat (2) wait_rise(dir);
  endtask

  // First fall at or after t, with the clock's present settings
  function automatic real next_fall(int dir, real t);
    real fall = rise_time[dir] + cur_duty[dir] * cur_period[dir];
    if (fall >= t - 1.0e-6) return fall;
    fall = rise_time[dir] + cur_period[dir] + rck_duty[dir] * rck_period[dir];
    if (fall < t) fall += rck_period[dir] * $ceil((t - fall) / rck_period[dir] - 1.0e-6);
    return fall;
  endfunction

  function automatic real edge_at(longint e);
    return core_rise + real'(e - cycle) * core_period;
  endfunction

  // Skew d seen from the side of the second marker, positive when that
  // direction leads and its words never wait.
  function automatic int lead(int second);
    return (second == RX) ? signed5(sts_skew) : -signed5(sts_skew);
  endfunction

  task automatic queue_marker(int dir, int id, real fall);
    item_t item;
    if (fall - 0.5 * lock_period < $realtime + 0.05)
      error($sformatf("bench: marker capture at %.3f ns has passed", fall));
    item.data    = w_marker(id);
    item.cap_min = fall - 0.3;
    item.cap_max = fall + 0.3;
    item.pair    = 1'b0;
    item.hidden  = 1'b1;
    stream_q[dir].push_back(item);
  endtask

  // The second marker is captured on dir second at fall, and the first
  // leads it on the other direction by ahead recovered cycles, within half
  // a cycle.
  task automatic queue_pair(int second, real fall, int ahead);
    int first = 1 - second;
    marker_id++;
    queue_marker(first, marker_id, next_fall(first, fall - (real'(ahead) + 0.5) * lock_period));
    queue_marker(second, marker_id, fall);
  endtask

  // A pair is judged when its later marker pops. The first marker waits
  // d cycles, so the second marker is the later one only while it leads
  // by more than d. A pair with a lead of one cycle first brings d to 0
  // to 2, and a far pair then moves it and is judged at the pop of its
  // second marker, which never waits.
  task automatic pair_edge(int second, real fall, output longint at);
    bit [4:0] skew_was;
    queue_pair(second, fall - space_ns, AHEAD_DOWN);
    queue_pair(second, fall, AHEAD_FAR);
    while ($realtime < fall - 12.0) @(negedge clk_core);
    skew_was = sts_skew;
    at = -1;
    while (at < 0) begin
      @(negedge clk_core);
      if (sts_skew !== skew_was) at = cycle;
      else if ($realtime > fall + 24.0) begin
        error($sformatf("bench: the pair captured at %.3f ns left d at %0d", fall, signed5(skew_was)));
        at = cycle;
      end
    end
    wait_cycles(2);
  endtask

  function automatic longint table_edge(int second, real fall);
    foreach (cal_fall[second][i]) begin
      real    frames = (fall - cal_fall[second][i]) / lock_frame;
      longint n      = longint'($floor(frames + 0.5));
      if (frames - real'(n) < 1.0e-4 && real'(n) - frames < 1.0e-4)
        return cal_edge[second][i] + lock_cycles * n;
    end
    return -1;
  endfunction

  // Judgement edges of all lock_words capture phases of the second marker.
  // The step between phases is prime to lock_words, so it visits them all.
  task automatic calibrate(int second);
    real fall = next_fall(second, $realtime + space_ns + 8.0);
    int  step = 14;
    while (greatest_divisor(step, lock_words) != 1) step++;
    cal_fall[second].delete();
    cal_edge[second].delete();
    for (int i = 0; i < lock_words; i++) begin
      longint at;
      pair_edge(second, fall, at);
      cal_fall[second].push_back(fall);
      cal_edge[second].push_back(at);
      fall += real'(step) * lock_period;
      while (fall - space_ns - 3.0 * lock_period < $realtime + 2.0) fall += lock_frame;
    end
  endtask

  function automatic int greatest_divisor(int a, int b);
    while (b != 0) begin
      int r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  // An in-range pair that disarms the pending condition and leaves d at 3
  // to 5 towards the second marker, so that a reset is seen to clear it
  // and the first marker of a later pair waits little.
  task automatic small_skew(int second);
    real fall = next_fall(second, $realtime + 16.0);
    queue_pair(second, fall, AHEAD_NEAR);
    while ($realtime < fall + 24.0) @(negedge clk_core);
    if (lead(second) < 3 || lead(second) > 5)
      error($sformatf("bench: d %0d after a near pair", signed5(sts_skew)));
  endtask

  function automatic real fall_for_edge(int second, longint x, real not_before);
    real fall = next_fall(second, edge_at(x) - 40.0);
    while (fall < edge_at(x)) begin
      if (fall >= not_before && table_edge(second, fall) == x) return fall;
      fall += lock_period;
    end
    return -1.0;
  endfunction

  function automatic bit reachable(int second, longint x);
    foreach (cal_edge[second][i])
      if (((cal_edge[second][i] - x) % lock_cycles + lock_cycles) % lock_cycles == 0) return 1'b1;
    return 1'b0;
  endfunction

  // CLEAR and enable with their edges checked: sticky bits clear at T+1
  // and tracking rises at T+1.
  task automatic clear_exact();
    longint t = cycle + 3;
    cfg_write_at(C_CTRL, 16'h0002, t);
    if (sts_flags[6:1] === 6'd0) error("bench: CLEAR with no sticky bit set");
    @(negedge clk_core);
    if (sts_flags[6:1] !== 6'd0)
      error($sformatf("sts_flags %b after the CLEAR edge %0d", sts_flags, cycle));
  endtask

  task automatic enable_exact();
    longint t = cycle + 3;
    cfg_write_at(C_CTRL, 16'h0001, t);
    if (sts_flags[0] !== 1'b0) error("tracking before the enable's tracking edge");
    @(negedge clk_core);
    if (sts_flags[0] !== 1'b1) error($sformatf("tracking 0 after the enable's edge %0d", cycle));
  endtask

  // Both recovered clocks at 0 ppm and d towards the second marker
  task automatic hand_begin(int second);
    wait_quiet();
    hand_check  = 1'b1;
    hand_faults = model.faults.size();
    for (int dir = 0; dir < 2; dir++) begin
      saved_period[dir] = rck_period[dir];
      saved_duty[dir]   = rck_duty[dir];
      lock_clock(dir);
    end
    queue_pair(second, next_fall(second, $realtime + 16.0), AHEAD_NEAR);
    wait_cycles(40);
  endtask

  // The model takes the port's state as the pins show it, and its
  // placement faults while it was not compared are dropped.
  task automatic hand_end();
    if (sts_flags[6:1] !== 6'd0) clear_exact();
    else cfg_write(C_CTRL, 16'h0002);
    for (int dir = 0; dir < 2; dir++) begin
      rck_period[dir] = saved_period[dir];
      rck_duty[dir]   = saved_duty[dir];
    end
    wait_quiet();
    model.set_skew(0, signed5(sts_skew));
    model.skew_pending[0] = 1'b0;
    if (sts_flags[0] !== 1'b1 && model.tracking[0]) model.clear_port(0);
    wait_cycles(40);
    while (model.faults.size() > hand_faults) void'(model.faults.pop_back());
    words_settle = cycle + 40;
    skew_settle  = cycle + 6;
    hand_check   = 1'b0;
    $display("%0d exact-edge cases", exact_cases);
  endtask

  function automatic string placement(int delta);
    return (delta < 0) ? "one edge before" : (delta == 0) ? "at" : "one edge after";
  endfunction

  // First edge after which skew_error reads 1, up to edge last
  task automatic watch_error(longint last, output longint rise);
    rise = -1;
    while (cycle < last) begin
      @(negedge clk_core);
      if (rise < 0 && sts_flags[3] === 1'b1) rise = cycle;
    end
  endtask

  // After an outcome without an error, a further out-of-range pair tells
  // whether the condition is armed. It also arms it.
  task automatic probe_pending(int second, bit armed_expected, string name, output bit armed_seen);
    real    fall = next_fall(second, $realtime + 20.0);
    longint x;
    longint rise;
    for (int k = 0; k < lock_words && table_edge(second, fall) < 0; k++) fall += lock_period;
    x = table_edge(second, fall);
    if (x < 0) error("bench: no calibrated capture phase");
    queue_pair(second, fall, ahead_out);
    watch_error(x + 4, rise);
    armed_seen = (rise >= 0);
    if (armed_expected && rise != x + 1)
      error($sformatf("%s: condition not armed after the pair (skew_error rose at %0d, expected %0d)",
                      name, rise, x + 1));
    if (!armed_expected && rise >= 0)
      error($sformatf("%s: condition armed after the pair (skew_error rose at %0d)", name, rise));
  endtask

  // An out-of-range pair judged delta edges after a CLEAR (load 0) or
  // the load edge of an enable (load 1) takes effect.
  task automatic exact_cfg_case(bit load, bit armed, int delta);
    string    name = {load ? "enable" : "CLEAR", armed ? " armed" : " not armed", ", pair ",
                      placement(delta), " the edge"};
    bit       error_expected   = armed && delta <= 0;
    bit       pending_expected = delta > 0;
    bit       tracking_before;
    bit       tracking_expected;
    bit [4:0] skew_before;
    real      fall;
    longint   found;
    longint   judged;
    longint   event_edge;
    longint   t;
    longint   rise;
    bit [7:0] flags_after;
    bit       armed_after;

    if (sts_flags[6:1] !== 6'd0) clear_exact();
    if (!load && sts_flags[0] !== 1'b1) enable_exact();
    tracking_before   = sts_flags[0];
    tracking_expected = (load || tracking_before) && !error_expected;

    // the same capture phase two spacings apart
    fall = next_fall(RX, $realtime + space_ns + 8.0);
    pair_edge(RX, fall, found);
    cal_fall[RX].push_back(fall);
    cal_edge[RX].push_back(found);
    skew_before = sts_skew;
    if (armed) queue_pair(RX, fall + space_ns, ahead_out);
    queue_pair(RX, fall + 2.0 * space_ns, ahead_out);
    judged     = found + 2 * space_cycles;
    event_edge = judged - delta;
    t          = load ? event_edge - 2 : event_edge - 1;
    cfg_write_at(C_CTRL, load ? 16'h0001 : 16'h0002, t);
    if (sts_flags[3] !== 1'b0) error($sformatf("%s: skew_error before the pair", name));
    if (load && !tracking_before) begin
      @(negedge clk_core);
      if (sts_flags[0] !== 1'b1) error($sformatf("%s: tracking 0 after edge %0d", name, cycle));
    end
    watch_error(judged + 8, rise);

    if (error_expected && rise != judged + 1)
      error($sformatf("%s: skew_error rose at edge %0d, expected %0d", name, rise, judged + 1));
    if (!error_expected && rise >= 0)
      error($sformatf("%s: skew_error rose at edge %0d, expected none", name, rise));
    if (sts_flags[0] !== tracking_expected)
      error($sformatf("%s: tracking %b, expected %b", name, sts_flags[0], tracking_expected));
    if (sts_skew !== skew_before)
      error($sformatf("%s: d %0d, expected %0d", name, signed5(sts_skew), signed5(skew_before)));
    flags_after = sts_flags;
    if (!error_expected) probe_pending(RX, pending_expected, name, armed_after);
    $display("exact: %s: judged at %0d (in range at %0d), %s at %0d, skew_error %b tracking %b armed %s",
             name, judged, found, load ? "load" : "CLEAR", event_edge, flags_after[3], flags_after[0],
             error_expected ? "-" : armed_after ? "1" : "0");
    exact_cases++;
  endtask

  task automatic exact_cfg_cases();
    hand_begin(RX);
    for (int load = 0; load < 2; load++)
      for (int armed = 1; armed >= 0; armed--)
        for (int delta = -1; delta <= 1; delta++)
          exact_cfg_case(load[0], armed[0], delta);
    hand_end();
  endtask

  // ----------------------------------------------------------------
  // Resets at exact core edges
  // ----------------------------------------------------------------
  bit dir_reset_busy = 1'b0;

  task automatic dir_reset_at(int dir, real t_assert, int length);
    #(t_assert - $realtime);
    if (dir == TX) rst_tx_n = 1'b0;
    else rst_rx_n = 1'b0;
    model.dir_reset(0, dir, t_assert, t_assert + lock_period * length, lock_period);
    #(lock_period * length);
    if (dir == TX) rst_tx_n = 1'b1;
    else rst_rx_n = 1'b1;
    dir_reset_busy = 1'b0;
  endtask

  // Edge after which d reads 0, with d not 0 before it.
  task automatic watch_clear(longint last, output longint cleared, output longint rise);
    cleared = -1;
    rise    = -1;
    if (sts_skew === 5'd0) error("bench: d is 0 before the reset");
    while (cycle < last) begin
      @(negedge clk_core);
      if (cleared < 0 && sts_skew === 5'd0) cleared = cycle;
      if (rise < 0 && sts_flags[3] === 1'b1) rise = cycle;
    end
  endtask

  task automatic dir_reset_probe(int dir, real t_assert, output longint cleared);
    longint words_edge = -1;
    dir_reset_busy = 1'b1;
    fork
      dir_reset_at(dir, t_assert, 16);
    join_none
    cleared = -1;
    while ($realtime < t_assert + 30.0) begin
      @(negedge clk_core);
      if (words_edge < 0 && (dir == TX ? sts_words_tx : sts_words_rx) === 32'd0) words_edge = cycle;
      if (cleared < 0 && sts_skew === 5'd0) cleared = cycle;
      if (cleared >= 0 && sts_flags[0] !== 1'b0) error("tracking after the reset cleared d");
    end
    if (cleared < 0) error("bench: the reset did not clear d");
    $display("exact: %s reset asserted at %.3f ns: d cleared at edge %0d, word counter at %0d",
             dir == TX ? "transmit" : "receive", t_assert, cleared, words_edge);
    while (dir_reset_busy) @(negedge clk_core);
    wait_cycles(60);
  endtask

  // An out-of-range pair judged delta edges after the edge at which the
  // core first sees a direction reset.
  task automatic exact_dir_reset(int dir, real t_probe, longint z_probe, int delta, bit armed);
    int     second = 1 - dir;
    string  name   = {dir == TX ? "transmit" : "receive", " reset", armed ? " armed" : " not armed",
                        ", pair ", placement(delta), " the edge"};
    bit     error_expected = armed && delta < 0;
    longint m;
    real    t_assert;
    longint z_plan;
    longint judged;
    real    fall;
    longint cleared;
    longint rise;
    bit     armed_after;

    if (sts_flags[6:1] !== 6'd0) clear_exact();
    small_skew(second);
    if (sts_flags[0] !== 1'b1) enable_exact();
    m        = longint'($ceil(($realtime + space_ns + 48.0 - t_probe) / lock_frame));
    t_assert = t_probe + lock_frame * m;
    z_plan   = z_probe + lock_cycles * m;
    judged   = z_plan + delta;
    fall     = fall_for_edge(second, judged, $realtime + space_ns + 16.0);
    if (fall < 0.0) begin
      error($sformatf("bench: %s: no capture phase is judged at edge %0d", name, judged));
      return;
    end
    if (armed) queue_pair(second, fall - space_ns, ahead_out);
    queue_pair(second, fall, ahead_out);
    dir_reset_busy = 1'b1;
    fork
      dir_reset_at(dir, t_assert, 16);
    join_none
    watch_clear(judged + 8, cleared, rise);
    while (dir_reset_busy) @(negedge clk_core);
    wait_cycles(60);

    if (cleared != z_plan)
      error($sformatf("bench: %s: reset seen at edge %0d, planned %0d", name, cleared, z_plan));
    if (error_expected && rise != judged + 1)
      error($sformatf("%s: skew_error rose at edge %0d, expected %0d", name, rise, judged + 1));
    if (!error_expected && rise >= 0)
      error($sformatf("%s: skew_error rose at edge %0d, expected none", name, rise));
    if (sts_flags[3] !== error_expected || sts_flags[0] !== 1'b0 || sts_skew !== 5'd0)
      error($sformatf("%s: sts_flags %b, d %0d after the reset, expected skew_error %b, untracked, d 0",
                      name, sts_flags, signed5(sts_skew), error_expected));
    $display("exact: %s: judged at %0d, reset at %0d, skew_error %b tracking %b d %0d", name, judged,
             cleared, sts_flags[3], sts_flags[0], signed5(sts_skew));
    if (error_expected) clear_exact();
    else probe_pending(second, 1'b0, name, armed_after);
    exact_cases++;
  endtask

  task automatic exact_dir_reset_cases(int dir);
    int     second = 1 - dir;
    real    base;
    real    t_probe;
    longint z_probe;
    bit     found = 1'b0;

    // A reset phase whose edge Z has Z-1, Z and Z+1 among the judgement
    // edges. The first try asserts the reset a quarter cycle after a rising
    // edge and each later one a core cycle later in the frame, a step finer
    // than a recovered cycle, so the tries meet every rising edge of the
    // lock frame. An instant within a fifth of a cycle of its own clock's
    // edges is moved a quarter cycle, and one within a quarter grid step of
    // a core edge half a step, so that the pin never ties with either clock.
    t_probe = $realtime;
    base    = next_fall(dir, $realtime + 4.0) - 0.25 * lock_period;
    for (int shift = 0; shift < 2 * lock_cycles && !found; shift++) begin
      small_skew(second);
      t_probe = base + lock_frame * $ceil(($realtime + 4.0 - base) / lock_frame) + shift * core_period;
      if (own_distance(dir, t_probe) < 0.2 * lock_period) t_probe += 0.25 * lock_period;
      if (grid_distance(t_probe) < 0.25 * lock_grid) t_probe += 0.5 * lock_grid;
      dir_reset_probe(dir, t_probe, z_probe);
      found = reachable(second, z_probe - 1) && reachable(second, z_probe) &&
              reachable(second, z_probe + 1);
    end
    if (!found) error("bench: no reset phase reaches the judgement edges");
    for (int delta = -1; delta <= 1; delta++) exact_dir_reset(dir, t_probe, z_probe, delta, 1'b1);
    exact_dir_reset(dir, t_probe, z_probe, 0, 1'b0);
  endtask

  // rst_core_n falls after edge assert_edge and is held 80 cycles.
  task automatic core_reset_at(longint assert_edge, output longint cleared, output longint rise);
    cleared = -1;
    rise    = -1;
    if (sts_skew === 5'd0) error("bench: d is 0 before the reset");
    while (cycle < assert_edge) @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (80) begin
      @(negedge clk_core);
      if (cleared < 0 && sts_skew === 5'd0) cleared = cycle;
      if (rise < 0 && sts_flags[3] === 1'b1) rise = cycle;
    end
    rst_core_n = 1'b1;
    while (model.core_in_reset) begin
      @(negedge clk_core);
      if (rise < 0 && sts_flags[3] === 1'b1) rise = cycle;
    end
    wait_cycles(100);
  endtask

  task automatic exact_core_reset(int latency, int delta, bit armed);
    string  name = {"core reset", armed ? " armed" : " not armed", ", pair ", placement(delta),
                    " the edge"};
    real    fall;
    longint judged;
    longint cleared;
    longint rise;
    bit     armed_after;

    small_skew(RX);
    fall = next_fall(RX, $realtime + space_ns + 24.0);
    for (int k = 0; k < lock_words && table_edge(RX, fall) < 0; k++) fall += lock_period;
    judged = table_edge(RX, fall);
    if (armed) queue_pair(RX, fall - space_ns, ahead_out);
    queue_pair(RX, fall, ahead_out);
    core_reset_at(judged - delta - latency, cleared, rise);

    if (cleared != judged - delta)
      error($sformatf("bench: %s: reset seen at edge %0d, planned %0d", name, cleared, judged - delta));
    if (rise >= 0) error($sformatf("%s: skew_error rose at edge %0d, expected none", name, rise));
    if (sts_flags[6:0] !== 7'd0 || sts_skew !== 5'd0)
      error($sformatf("%s: sts_flags %b, d %0d after the reset", name, sts_flags, signed5(sts_skew)));
    $display("exact: %s: judged at %0d, reset at %0d, skew_error %b tracking %b d %0d", name, judged,
             cleared, sts_flags[3], sts_flags[0], signed5(sts_skew));
    probe_pending(RX, 1'b0, name, armed_after);
    exact_cases++;
  endtask

  task automatic exact_reset_cases();
    longint cleared;
    longint rise;
    longint assert_edge;
    int     latency;

    hand_begin(RX);
    calibrate(RX);
    exact_dir_reset_cases(TX);
    queue_pair(TX, next_fall(TX, $realtime + 16.0), AHEAD_NEAR);
    wait_cycles(40);
    calibrate(TX);
    exact_dir_reset_cases(RX);

    // core reset: its edge from the pins, then the pair around it
    small_skew(RX);
    assert_edge = cycle + 2;
    core_reset_at(assert_edge, cleared, rise);
    latency = int'(cleared - assert_edge);
    if (rise >= 0) error("core reset: skew_error rose with no pair");
    $display("exact: core reset asserted after edge %0d: d cleared at edge %0d", assert_edge, cleared);
    for (int delta = -1; delta <= 1; delta++) exact_core_reset(latency, delta, 1'b1);
    exact_core_reset(latency, 0, 1'b0);
    error_at_sample();
    hand_end();
  endtask

  // ----------------------------------------------------------------
  // Tracking that falls at a sample edge
  // ----------------------------------------------------------------
  // A skew error stops tracking at the sample edge E, so the record taken
  // at E leaves with rec_valid at 0, and rec_data must still hold the last
  // record. The error is set at judged + 1, so the pair is judged at E - 1.
  // Where no calibrated phase is judged one edge before a sample, a core
  // reset one cycle longer moves the samples against the judgement edges.
  task automatic error_at_sample();
    longint e;
    longint rise;
    real    fall = -1.0;
    bit [79:0] held;

    for (int tries = 0; tries < 4 && fall < 0.0; tries++) begin
      if (tries > 0) begin
        core_reset_pulse(80 + tries);
        wait_cycles(100);
      end
      if (sts_flags[6:1] !== 6'd0) clear_exact();
      if (sts_flags[0] !== 1'b1) enable_exact();
      wait_cycles(40);
      e = next_sample_after(cycle + space_cycles + 40);
      for (int k = 0; k < lock_cycles && fall < 0.0; k++) begin
        fall = fall_for_edge(RX, e - 1, $realtime + space_ns + 16.0);
        if (fall < 0.0) e += 32;
      end
    end
    if (fall < 0.0) begin
      error("bench: no calibrated phase is judged one edge before a sample");
      return;
    end
    if (rec_held === 80'd0) error("bench: no record held before the error at a sample");

    queue_pair(RX, fall - space_ns, ahead_out);
    queue_pair(RX, fall, ahead_out);
    watch_error(e - 1, rise);
    held = rec_held;
    if (sts_flags[3] !== 1'b0 || sts_flags[0] !== 1'b1)
      error($sformatf("bench: sts_flags %b before the error at the sample edge %0d", sts_flags, e));
    @(negedge clk_core);
    if (sts_flags[3] !== 1'b1 || sts_flags[0] !== 1'b0)
      error($sformatf("bench: sts_flags %b after edge %0d, planned the skew error there", sts_flags, e));
    @(negedge clk_core);
    if (rec_valid !== 1'b0)
      error($sformatf("rec_valid %b after the sample at edge %0d, where tracking fell", rec_valid, e));
    if (rec_data !== held)
      error($sformatf("rec_data %h after the sample at edge %0d, where tracking fell, the last record was %h",
                      rec_data, e, held));
    $display("exact: skew error at the sample edge %0d: rec_valid %b, rec_data %0s", e, rec_valid,
             rec_data === held ? "held" : "changed");
    rec_held = rec_data;
    wait_cycles(40);
    clear_exact();
    exact_cases++;
  endtask

  // ----------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------
  initial begin
    real period_arg;
    if (!$value$plusargs("test=%s", test_name)) test_name = "protocol";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", period_arg)) core_period = period_arg;
    seed_process(0);
    model = new(VC, core_period);
    choose_lock();
    // calibration grows with the lock frame
    watchdog_ns += 4.0 * real'(lock_words) * (space_ns + 24.0);
    model.trace = $test$plusargs("trace_model");
    for (int dir = 0; dir < 2; dir++) begin
      set_clock(dir, RCK_NOM, 0.5, 0.11 + 0.23 * dir);
      fill_idle[dir]      = 1'b0;
      captured[dir]       = 0;
      last_capture[dir]   = 0.0;
      dir_release_at[dir] = 0.0;
      words_lo[dir]       = 0;
      words_hi[dir]       = 0;
      words_lo_next[dir]  = 0;
      words_hi_next[dir]  = 0;
    end
    $display("test %s seed %0d core period %.4f ns vc_count %0d", test_name, seed, core_period, VC);
    run_started = 1'b1;
    case (test_name)
      "protocol": test_protocol();
      "skew":     test_skew();
      "reset":    test_reset();
      default:    error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin : watchdog
    wait (run_started);
    #(watchdog_ns);
    error($sformatf("watchdog after %.0f ns", watchdog_ns));
    finish_run();
  end

  // Samples met on purpose by an enable are left out of the placement faults.
  task automatic finish_run();
    foreach (model.faults[i]) begin
      bit meant = 1'b0;
      foreach (met_samples[j])
        if (model.faults[i] == $sformatf("edge %0d: port 0 tracking or status change near the sample at edge %0d",
                                         met_samples[j] - 4, met_samples[j]))
          meant = 1'b1;
      if (!meant) error($sformatf("bench placement: %s", model.faults[i]));
    end
    $display("%0d output checks, %0d records, %0d status compares", checks, records_checked,
             status_checked);
    if (records_checked < 50 || status_checked < 1000) error("bench: too few records or status compares");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
