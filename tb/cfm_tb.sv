// ----------------------------------------------------------------
// cfm_tb.sv
// Self-checking testbench of the monitor top
// ----------------------------------------------------------------

`timescale 1ns/1fs

`ifndef CFM_VC_COUNT
`include "cfm_defs.vh"
`endif

module cfm_tb;

  import cfm_ref::*;

  // ----------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------
  localparam int  VC         = `CFM_VC_COUNT;
  localparam int  STREAMS    = 8;
  localparam real RCK_NOM    = 1.2797;
  localparam real RCK_FAST   = 1.279744;
  localparam real RCK_SLOW   = 1.280256;
  localparam real REG_PERIOD = 10.0;
  localparam real REG_OFFSET = 0.25;
  localparam real REG_GUARD  = 0.1;
  // six words at 1.28 ns, Gray-bus and insertion differences (ns)
  localparam real LEGAL_SKEW = 6.0 * 1.28 + 0.80 + 0.35;

  localparam bit [11:0] A_ID           = 12'h000;
  localparam bit [11:0] A_ENABLE       = 12'h001;
  localparam bit [11:0] A_FREEZE       = 12'h002;
  localparam bit [11:0] A_WINDOW       = 12'h003;
  localparam bit [11:0] A_STALL        = 12'h004;
  localparam bit [11:0] A_LEAK         = 12'h005;
  localparam bit [11:0] A_STORM        = 12'h006;
  localparam bit [11:0] A_EVENT_STATUS = 12'h007;
  localparam bit [11:0] A_EVENT_ENABLE = 12'h008;
  localparam bit [11:0] A_FRAME        = 12'h009;
  localparam bit [11:0] A_TL_SELECT    = 12'h010;
  localparam bit [11:0] A_TL_LO        = 12'h011;
  localparam bit [11:0] A_TL_HI        = 12'h012;

  localparam bit [31:0] ID_VALUE = {16'hCF40, 8'(VC), 8'h02};

  localparam int O_STATUS   = 6'h00;
  localparam int O_WORDS_TX = 6'h01;
  localparam int O_WORDS_RX = 6'h02;
  localparam int O_RING     = 6'h03;
  localparam int O_CREDITS  = 6'h10;
  localparam int O_INFLIGHT = 6'h20;
  localparam int O_NEWEST   = 6'h30;

  localparam int PLACE_ANY  = 0;
  localparam int PLACE_PART = 1;
  localparam int PLACE_TOP  = 2;
  localparam int PLACE_AT   = 3;
  localparam int PLACE_SLOT = 4;
  localparam int PLACE_Q    = 5;

  // start values of an enable load at this edge after its Q
  localparam int ENABLE_LOAD_Q = 6;

  function automatic bit [11:0] port_addr(int p, int offset);
    return 12'h100 + 12'h040 * p[1:0] + offset[5:0];
  endfunction

  // ----------------------------------------------------------------
  // Run control
  // ----------------------------------------------------------------
  string     test_name;
  int        seed;
  int        errors        = 0;
  int        checks        = 0;
  int        reads_checked = 0;
  real       core_period;
  real       watchdog_ns;
  bit        output_checks = 1'b0;
  bit        run_started   = 1'b0;
  bit        trace_registers = 1'b0;
  bit        trace_words     = 1'b0;
  bit        model_trace     = 1'b0;
  cfm_model  model;

  // Each process that draws seeds its own generator from +seed and a fixed
  // index. A four-state simulator otherwise seeds every initial process from
  // its own seed, and +seed would reach the main process alone.
  localparam int PROCESS_MAIN   = 0;
  localparam int PROCESS_TEST   = 1;
  localparam int PROCESS_READY  = 2;
  localparam int PROCESS_STREAM = 8;

  function automatic void seed_process(int index);
    process self = process::self();
    self.srandom(seed * 64 + index);
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= 40) $display("%.1f ns  mismatch: %s", $realtime, text);
  endfunction

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------
  logic            clk_core;
  logic            clk_reg;
  logic            rst_core_n;
  logic            rst_reg_n;
  logic            reg_req;
  logic            reg_write;
  logic [11:0]     reg_addr;
  logic [31:0]     reg_wdata;
  wire             reg_ack;
  wire  [31:0]     reg_rdata;
  logic [3:0]      rst_tx_n;
  logic [3:0]      rst_rx_n;
  wire  [63:0]     evt_tdata;
  wire             evt_tvalid;
  logic            evt_tready;
  wire  [4*VC-1:0] vc_stall;
  wire  [28:0]     scan_out;

  // stream s = 2 * port + direction
  logic            rck_line  [STREAMS];
  logic            mir_valid [STREAMS];
  logic [71:0]     mir_data  [STREAMS];

  cfm_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .rck_tx        ({rck_line[6], rck_line[4], rck_line[2], rck_line[0]}),
    .rck_rx        ({rck_line[7], rck_line[5], rck_line[3], rck_line[1]}),
    .rst_tx_n      (rst_tx_n),
    .rst_rx_n      (rst_rx_n),
    .mir0_tx_valid (mir_valid[0]),
    .mir0_tx_data  (mir_data[0]),
    .mir0_rx_valid (mir_valid[1]),
    .mir0_rx_data  (mir_data[1]),
    .mir1_tx_valid (mir_valid[2]),
    .mir1_tx_data  (mir_data[2]),
    .mir1_rx_valid (mir_valid[3]),
    .mir1_rx_data  (mir_data[3]),
    .mir2_tx_valid (mir_valid[4]),
    .mir2_tx_data  (mir_data[4]),
    .mir2_rx_valid (mir_valid[5]),
    .mir2_rx_data  (mir_data[5]),
    .mir3_tx_valid (mir_valid[6]),
    .mir3_tx_data  (mir_data[6]),
    .mir3_rx_valid (mir_valid[7]),
    .mir3_rx_data  (mir_data[7]),
    .evt_tdata     (evt_tdata),
    .evt_tvalid    (evt_tvalid),
    .evt_tready    (evt_tready),
    .vc_stall      (vc_stall),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (29'd0),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  bit  clocks_go = 1'b0;
  real rck_period [STREAMS];
  real rck_duty   [STREAMS];
  real rck_start  [STREAMS];
  real rck_extra  [STREAMS];
  bit  rck_stop   [STREAMS] = '{default: 1'b0};
  real cur_period [STREAMS];
  real cur_duty   [STREAMS];
  real cur_extra  [STREAMS];
  real rise_time  [STREAMS];

  initial begin : core_clock
    clk_core = 1'b0;
    wait (clocks_go);
    core_origin = $realtime + core_period / 2.0;
    #(core_period / 2.0);
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  // clk_reg first rises REG_OFFSET after a clk_core edge. Only at a core period
  // that divides REG_PERIOD does that phase stay put, so a rising edge that
  // would come within REG_GUARD of a core edge is delayed to REG_GUARD after
  // it. The 50 ps band of the register crossing then never holds a clk_reg
  // edge, at any core period. reg_step lengthens one low phase, which moves
  // the phase in steps.
  real core_origin;
  real reg_step      = 0.0;
  real reg_next_rise = 0.0;

  function automatic real reg_clear(real t);
    real since = t - core_origin;
    real phase = since - $floor(since / core_period) * core_period;
    if (phase < REG_GUARD) return t + REG_GUARD - phase;
    if (phase > core_period - REG_GUARD) return t + core_period - phase + REG_GUARD;
    return t;
  endfunction

  initial begin : reg_clock
    real rise;
    clk_reg = 1'b0;
    wait (clocks_go);
    rise          = $realtime + core_period / 2.0 + REG_OFFSET;
    reg_next_rise = rise;
    #(rise - $realtime);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      rise          = reg_clear(rise + REG_PERIOD + reg_step);
      reg_step      = 0.0;
      reg_next_rise = rise;
      clk_reg       = 1'b0;
      #(rise - $realtime);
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
  } item_t;

  item_t   stream_q      [STREAMS][$];
  bit      fill_idle     [STREAMS];
  bit      junk_payload;
  longint  offered       [STREAMS];
  longint  offered_total [STREAMS];
  real     last_capture  [STREAMS];
  longint  captured      [STREAMS] = '{default: 0};

  function automatic bit [71:0] idle_word(int dir);
    int        pick = $urandom_range(0, 99);
    bit [3:0]  kind;
    bit [27:0] payload = $urandom;
    if (pick < 70) kind = KIND_IDLE;
    else if (pick < 82) kind = 4'($urandom_range(6, 15));
    else if (dir == TX) kind = 4'($urandom_range(2, 4));
    else kind = KIND_FRAME;
    return make_word(kind, $urandom_range(0, VC - 1), $urandom, $urandom, $urandom, payload);
  endfunction

  function automatic void next_word(int s, output bit valid, output bit [71:0] data);
    bit  pair      = 1'b0;
    int  p         = s / 2;
    int  dir       = s % 2;
    real t_capture = $realtime + cur_period[s] * cur_duty[s];
    real t_write   = $realtime + cur_period[s] + cur_extra[s];
    if (stream_q[s].size() != 0 && stream_q[s][0].cap_min <= t_capture) begin
      item_t item = stream_q[s].pop_front();
      last_capture[s] = t_capture;
      captured[s]++;
      if (t_capture > item.cap_max)
        error($sformatf("stream %0d word %h offered late (%.3f > %.3f)", s, item.data,
                        t_capture, item.cap_max));
      valid = 1'b1;
      data  = item.data;
      pair  = item.pair;
    end else if (fill_idle[s]) begin
      valid = 1'b1;
      data  = idle_word(dir);
    end else begin
      valid = 1'b0;
      data  = {$urandom, $urandom, $urandom};
    end
    if (valid) begin
      if (trace_words)
        $display("trace word port %0d %s %0d ps %h", p, (dir == TX) ? "tx" : "rx",
                 $rtoi(t_capture * 1000.0 + 0.5), data);
      offered[s]++;
      offered_total[s]++;
      model.offer(p, dir, data, t_capture, t_write, pair);
    end
  endfunction

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    // A stopped clock holds its level, and its next edge comes when it runs again.
    initial begin
      rck_line[s]  = 1'b0;
      mir_valid[s] = 1'b0;
      mir_data[s]  = '0;
      wait (clocks_go);
      #(rck_start[s]);
      forever begin
        cur_period[s] = rck_period[s];
        cur_duty[s]   = rck_duty[s];
        cur_extra[s]  = rck_extra[s];
        rck_extra[s]  = 0.0;
        rise_time[s]  = $realtime;
        rck_line[s]   = 1'b1;
        #(cur_period[s] * cur_duty[s]);
        if (rck_stop[s]) wait (!rck_stop[s]);
        rck_line[s]   = 1'b0;
        #(cur_period[s] * (1.0 - cur_duty[s]) + cur_extra[s]);
        if (rck_stop[s]) wait (!rck_stop[s]);
      end
    end

    // Words change on the rising edge and are captured on the falling one.
    initial begin
      bit        valid;
      bit [71:0] data;
      wait (run_started);
      seed_process(PROCESS_STREAM + s);
      forever begin
        @(posedge rck_line[s]);
        next_word(s, valid, data);
        mir_valid[s] = valid;
        mir_data[s]  = data;
      end
    end
  end

  // ----------------------------------------------------------------
  // Core-side monitor
  // ----------------------------------------------------------------
  longint cycle;
  longint r_edge;
  bit     core_low_seen;
  int     tready_mode;
  int     tready_percent;
  longint events_seen = 0;
  longint event_rise_edge;
  int     latency_seen [4];
  bit     prev_tvalid = 1'b0;

  localparam int TREADY_HIGH   = 0;
  localparam int TREADY_LOW    = 1;
  localparam int TREADY_RANDOM = 2;

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (cycle == 1) model.edge_base = $realtime - core_period;
    if (rst_core_n !== 1'b1) begin
      if (!core_low_seen) model.core_reset_assert(cycle);
      core_low_seen = 1'b1;
    end else if (core_low_seen) begin
      core_low_seen = 1'b0;
      r_edge = cycle;
      model.core_reset_release(cycle, $realtime);
    end
    if (evt_tvalid === 1'b1 && evt_tready === 1'b1) events_seen++;
    model.step(cycle, evt_tready);
  end

  // Outputs are compared half a cycle after each edge.
  initial begin : output_side
    wait (run_started);
    seed_process(PROCESS_READY);
    forever begin
      @(negedge clk_core);
      if (output_checks && cycle > 2) check_outputs();
      case (tready_mode)
        TREADY_HIGH:   evt_tready = 1'b1;
        TREADY_LOW:    evt_tready = 1'b0;
        default:       evt_tready = ($urandom_range(0, 99) < tready_percent);
      endcase
    end
  end

  function automatic void check_outputs();
    bit judge = !model.core_in_reset || (cycle >= model.core_reset_edge + 4);
    if (!judge) return;
    checks++;
    if ($isunknown(evt_tvalid) || $isunknown(vc_stall))
      error($sformatf("unknown control output: evt_tvalid %b vc_stall %b", evt_tvalid, vc_stall));
    if (evt_tvalid !== model.out_valid)
      error($sformatf("evt_tvalid %b, expected %b", evt_tvalid, model.out_valid));
    else if (evt_tvalid && evt_tdata !== model.out_data)
      error($sformatf("evt_tdata %h, expected %h (%s)", evt_tdata, model.out_data,
                      event_text(model.out_data)));
    if (evt_tvalid === 1'b1 && prev_tvalid !== 1'b1) note_latency(evt_tdata);
    prev_tvalid = evt_tvalid;
    for (int p = 0; p < 4; p++)
      for (int v = 0; v < VC; v++) begin
        int expect_bit = model.stall_expect(p, v);
        if (expect_bit != UNKNOWN && vc_stall[p * VC + v] !== expect_bit[0])
          error($sformatf("vc_stall port %0d vc %0d is %b, expected %0d", p, v,
                          vc_stall[p * VC + v], expect_bit));
      end
  endfunction

  // Latency from the elastic-buffer read of the last word in the sample.
  function automatic void note_latency(bit [63:0] data);
    int     p     = data[60:59];
    longint frame = data[14:0];
    longint e;
    longint base  = (cycle - r_edge - 1) / 32;
    frame = (base & ~longint'(16'h7FFF)) | frame;
    if (frame > base) frame -= 32768;
    e = r_edge + 32 * frame + 8 * p + 2;
    if (cycle - e == 7 && latency_seen[p] == 0) latency_seen[p] = int'(cycle - (e - 4));
  endfunction

  function automatic string event_text(bit [63:0] e);
    return $sformatf("storm %0d leak %0d stall %0d port %0d vc %0d credits %0d growth %0d retx %0d frame %0d",
                     e[63], e[62], e[61], e[60:59], e[58:55], e[54:43], e[42:31], e[30:15], e[14:0]);
  endfunction

  // ----------------------------------------------------------------
  // Register master
  // ----------------------------------------------------------------
  int  cal_lo;
  int  cal_hi;
  bit  calibrated = 1'b0;
  int  place_lo;
  int  place_hi;
  longint place_target_lo;
  longint place_target_hi;
  int  place_slot_lo;
  int  place_slot_hi;
  int  place_q_slot;
  bit  reg_abort  = 1'b0;
  int   requests_raised = 0;
  longint request_edge;
  longint request_q;
  bit        rq_pending = 1'b0;
  int        rq_asked   = 0;
  int        rq_served  = 0;
  bit        rq_write;
  bit [11:0] rq_addr;
  bit [31:0] rq_wdata;
  bit [31:0] rq_rdata;
  int        rq_place;
  int        rq_port;
  bit        rq_check;
  bit        rq_loose;

  function automatic int slot_offset(longint e, int p);
    longint d = e - r_edge - 8 * p - 2;
    return int'(((d % 32) + 32) % 32);
  endfunction

  // Edge Q of a request that clk_reg samples at its next rising edge K: the
  // first core edge more than 50 ps after K+1. Called at a falling edge of
  // clk_reg, with no phase step under way.
  function automatic longint next_request_q();
    real    t_level = reg_clear(reg_next_rise + REG_PERIOD);
    longint q       = model.edge_floor(t_level + 0.05) + 1;
    if (model.edge_time(q - 1) > t_level - 0.05)
      error($sformatf("bench: core edge %0d lies within 50 ps of clk_reg edge K+1", q - 1));
    return q;
  endfunction

  // True when an access seen by the core at edge x, and first sampled there
  // at edge q, suits the placement.
  function automatic bit placement_ok(longint x, longint q, int place, int p);
    longint first, last;
    case (place)
      PLACE_PART: begin
        first = x - PART_WRITE_LO - 1;
        last  = x + (cal_hi - cal_lo) + PART_WRITE_HI + 1;
        for (longint e = first; e <= last; e++) begin
          int o = slot_offset(e, p);
          if (o >= 26 || o <= 2) return 1'b0;
        end
      end
      PLACE_TOP: begin
        first = x - TOP_WRITE_LO - 1;
        last  = x + (cal_hi - cal_lo) + TOP_WRITE_HI + 1;
        for (longint e = first; e <= last; e++) begin
          int o = slot_offset(e, p);
          if (o >= 30 || o <= 10) return 1'b0;
        end
      end
      PLACE_AT: return x >= place_target_lo && x <= place_target_hi;
      PLACE_SLOT: return slot_offset(x, p) >= place_slot_lo && slot_offset(x, p) <= place_slot_hi;
      PLACE_Q: return slot_offset(q, p) % 8 == place_q_slot;
      default: ;
    endcase
    return 1'b1;
  endfunction

  // True when a request raised at one of the next few clk_reg edges suits
  // the placement.
  function automatic bit placement_ahead(int place, int p, int edges);
    for (int ahead = 1; ahead <= edges; ahead++) begin
      longint q = request_q_ahead(ahead);
      if (placement_ok(q + cal_lo, q, place, p)) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic wait_reg_ack(bit level, int limit, output bit ok);
    int n = 0;
    ok = 1'b1;
    while (reg_ack !== level) begin
      @(negedge clk_reg);
      n++;
      if (reg_abort) begin
        ok = 1'b0;
        return;
      end
      if (n > limit || (n > 20 && rst_reg_n !== 1'b1 && limit < 1000)) begin
        if (rst_reg_n === 1'b1) error($sformatf("register handshake: reg_ack stuck at %b", reg_ack));
        ok = 1'b0;
        return;
      end
    end
  endtask

  // One four-phase access, served by the register master below. With check
  // set, a read is compared with the model and a write is passed to it.
  task automatic reg_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, input int place = PLACE_ANY,
                            input int place_port = 0, input bit check = 1'b1,
                            input bit loose = 1'b0);
    int ticket;
    while (rq_pending) @(posedge clk_core);
    rq_pending = 1'b1;
    rq_write   = write;
    rq_addr    = addr;
    rq_wdata   = wdata;
    rq_place   = place;
    rq_port    = place_port;
    rq_check   = check;
    rq_loose   = loose;
    rq_asked++;
    ticket = rq_asked;
    while (rq_served != ticket) @(posedge clk_core);
    rdata      = rq_rdata;
    rq_pending = 1'b0;
  endtask

  initial begin : register_master
    longint    x;
    longint    q;
    read_check rc;
    bit        ok;
    int        tries;
    int        steps;
    string     text;
    forever begin
      wait (rq_asked != rq_served);
      rq_rdata = 32'd0;
      tries    = 0;
      steps    = 0;
      @(negedge clk_reg);
      wait_reg_ack(1'b0, 400, ok);
      if (ok) begin
        forever begin
          q = next_request_q();
          x = q + cal_lo;
          if (!calibrated || placement_ok(x, q, rq_place, rq_port)) break;
          tries++;
          if (tries > 64 || steps > 32) begin
            error($sformatf("no clk_reg edge suits placement %0d of port %0d", rq_place, rq_port));
            break;
          end

          // Q visits only a few slots at some core periods (three at
          // 0.9375 ns). When no edge left in the search suits, clk_reg is
          // moved one core period against the core and the search restarts.
          if (!placement_ahead(rq_place, rq_port, 65 - tries)) begin
            tries = 0;
            steps++;
            @(posedge clk_reg);
            reg_step = core_period;
          end
          @(negedge clk_reg);
        end
        reg_write = rq_write;
        reg_addr  = rq_addr;
        reg_wdata = rq_wdata;
        reg_req   = 1'b1;
        request_edge = x;
        request_q    = q;
        requests_raised++;
        rc = null;

        // A lost-count clear placed by its edge Q is predicted at its own edge.
        if (rq_check && calibrated) begin
          if (rq_write && rq_addr == A_EVENT_STATUS && rq_place == PLACE_Q)
            model.lost_clear_after(q);
          else if (rq_write) model.reg_write(rq_addr, rq_wdata, x);
          else rc = model.read_open(rq_addr, x, rq_loose);
        end
        wait_reg_ack(1'b1, model.core_in_reset ? 4000 : 400, ok);
        if (!ok && !reg_abort && rst_core_n !== 1'b1) wait_reg_ack(1'b1, 4000, ok);
        rq_rdata = reg_rdata;
        reg_req  = 1'b0;
        if (trace_registers)
          $display("%.1f ns  %s %h data %h ack %0d x %0d", $realtime, rq_write ? "write" : "read ",
                   rq_addr, rq_write ? rq_wdata : rq_rdata, ok, x);
        if (trace_words)
          $display("trace register %0d ps %s %h data %h", $rtoi($realtime * 1000.0 + 0.5),
                   rq_write ? "write" : "read", rq_addr, rq_write ? rq_wdata : rq_rdata);
        if (!ok) begin
          if (!reg_abort) error($sformatf("access to %h never acknowledged", rq_addr));
        end else begin
          if (!rq_write && ^reg_rdata === 1'bx)
            error($sformatf("read of %h returned unknown bits %h", rq_addr, reg_rdata));
          if (rc != null) begin
            while (model.now <= rc.to_edge) @(posedge clk_core);
            text = model.read_verify(rc, rq_rdata);
            reads_checked++;
            if (text != "") error(text);
          end
          wait_reg_ack(1'b0, 400, ok);
        end
      end
      rq_served = rq_asked;
    end
  end

  task automatic wait_request();
    int seen = requests_raised;
    while (requests_raised == seen) @(negedge clk_reg);
  endtask

  task automatic reg_wr(bit [11:0] addr, bit [31:0] data, int place = PLACE_ANY, int port = 0);
    bit [31:0] unused;
    reg_access(1'b1, addr, data, unused, place, port);
  endtask

  task automatic reg_rd(bit [11:0] addr, output bit [31:0] data, input bit loose = 1'b0);
    reg_access(1'b0, addr, 32'd0, data, PLACE_ANY, 0, 1'b1, loose);
  endtask

  task automatic reg_check(bit [11:0] addr);
    bit [31:0] unused;
    reg_access(1'b0, addr, 32'd0, unused);
  endtask

  // The core acts on a request a fixed number of edges after its edge Q, which
  // the bench knows from its own clocks. Each FRAME read is started where a
  // frame boundary lies inside the remaining candidates lo..hi, at their
  // middle or one edge below, so a few reads pin that number down to at most
  // two edges.
  function automatic bit frame_splits(longint q, int lo, int hi);
    int mid = (lo + hi + 1) / 2;
    for (int b = mid - 1; b <= mid; b++)
      if (b > lo && b <= hi && (((q + b - r_edge - 1) % 32) + 32) % 32 == 0) return 1'b1;
    return 1'b0;
  endfunction

  // At 0.9375 ns three clk_reg periods last exactly one frame, so Q visits
  // only three slots of it. When no clk_reg edge within the search splits,
  // clk_reg is moved one core period against the core.
  task automatic frame_read(int lo, int hi, output longint q, output bit [31:0] value);
    bit ok;
    bit reachable;
    int steps = 0;
    @(negedge clk_reg);
    wait_reg_ack(1'b0, 400, ok);
    forever begin
      q = next_request_q();
      if (hi <= lo || frame_splits(q, lo, hi)) break;
      reachable = 1'b0;
      for (int ahead = 1; ahead <= 48 && !reachable; ahead++)
        reachable = frame_splits(request_q_ahead(ahead), lo, hi);
      if (!reachable) begin
        if (steps == 32) break;
        steps++;
        @(posedge clk_reg);
        reg_step = core_period;
      end
      @(negedge clk_reg);
    end

    reg_write = 1'b0;
    reg_addr  = A_FRAME;
    reg_wdata = 32'd0;
    reg_req   = 1'b1;
    wait_reg_ack(1'b1, 400, ok);
    value   = reg_rdata;
    reg_req = 1'b0;
    wait_reg_ack(1'b0, 400, ok);
  endtask

  task automatic calibrate();
    int         lo = 0;
    int         hi = 40;
    bit [31:0]  value;
    longint     q;
    calibrated = 1'b0;
    while (rq_pending) @(posedge clk_core);
    rq_pending = 1'b1;
    frame_read(lo, lo, q, value);
    for (int c = lo; c <= hi; c++) begin
      if (model.frame_of_edge(q + c) != value[23:0]) begin
        if (c == lo) lo++;
      end
    end
    for (int i = 0; i < 24 && hi - lo > 1; i++) begin
      frame_read(lo, hi, q, value);
      for (int c = hi; c >= lo; c--)
        if (model.frame_of_edge(q + c) != value[23:0]) begin
          if (c == hi) hi--;
        end
      for (int c = lo; c <= hi; c++)
        if (model.frame_of_edge(q + c) != value[23:0]) begin
          if (c == lo) lo++;
        end
    end
    rq_pending = 1'b0;
    cal_lo = lo;
    cal_hi = hi;
    if (hi < lo || hi - lo > 1) begin
      error($sformatf("FRAME reads fit no fixed access latency (%0d..%0d)", lo, hi));
      cal_lo = 4;
      cal_hi = 4;
    end
    calibrated = 1'b1;
    $display("%.1f ns  register access reaches the core %0d..%0d edges after its edge Q",
             $realtime, cal_lo, cal_hi);
  endtask

  // ----------------------------------------------------------------
  // Reset pins
  // ----------------------------------------------------------------
  task automatic core_reset_pulse(int length);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (length) @(negedge clk_core);
    rst_core_n = 1'b1;
    @(posedge clk_core);
    @(posedge clk_core);
  endtask

  // Asserted a quarter period after a rising edge, held for length cycles.
  task automatic dir_reset_pulse(int p, int dir, int length);
    int  s = 2 * p + dir;
    real t_assert;
    #(rise_time[s] + cur_period[s] * 1.25 - $realtime);
    t_assert = $realtime;
    if (dir == TX) rst_tx_n[p] = 1'b0;
    else rst_rx_n[p] = 1'b0;
    model.dir_reset(p, dir, t_assert, t_assert + rck_period[s] * length, rck_period[s]);
    #(rck_period[s] * length);
    if (dir == TX) rst_tx_n[p] = 1'b1;
    else rst_rx_n[p] = 1'b1;
  endtask

  task automatic reg_reset_pulse(int length);
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    reg_abort = 1'b1;
    reg_req   = 1'b0;
    repeat (length) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_abort = 1'b0;
  endtask

  // ----------------------------------------------------------------
  // Start of a run
  // ----------------------------------------------------------------
  task automatic set_clock(int s, real period, real duty, real start);
    rck_period[s] = period;
    rck_duty[s]   = duty;
    rck_start[s]  = start;
    rck_extra[s]  = 0.0;
  endtask

  task automatic power_up(bit random_start);
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    rst_tx_n   = 4'h0;
    rst_rx_n   = 4'h0;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = 12'd0;
    reg_wdata  = 32'd0;
    evt_tready = 1'b1;
    if (random_start) begin
      reg_req   = 1'b1;
      reg_addr  = A_ID;
      for (int s = 0; s < STREAMS; s++) fill_idle[s] = 1'b1;
    end
    clocks_go = 1'b1;
    output_checks = 1'b1;
    #(100.0 + $urandom_range(0, 50));
    if (random_start) begin
      int order = $urandom_range(0, 2);
      for (int step = 0; step < 3; step++) begin
        int which = (order + step) % 3;
        #($urandom_range(0, 30));
        if (which == 0) begin
          rst_tx_n = 4'hF;
          rst_rx_n = 4'hF;
        end else if (which == 1) begin
          @(negedge clk_reg);
          rst_reg_n = 1'b1;
        end else begin
          @(negedge clk_core);
          rst_core_n = 1'b1;
        end
      end
    end else begin
      rst_tx_n = 4'hF;
      rst_rx_n = 4'hF;
      @(negedge clk_reg);
      rst_reg_n = 1'b1;
      @(negedge clk_core);
      rst_core_n = 1'b1;
    end
    while (model.core_in_reset) @(posedge clk_core);
    repeat (40) @(posedge clk_core);
    if (random_start) begin
      bit ok;
      wait_reg_ack(1'b1, 400, ok);
      if (!ok) error("request held across the power-up resets never completed");
      else if (reg_rdata !== ID_VALUE)
        error($sformatf("request held across the power-up resets read %h", reg_rdata));
      reg_req = 1'b0;
      wait_reg_ack(1'b0, 400, ok);
    end
    calibrate();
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

  // Earliest frame whose capture windows on both directions start after t.
  function automatic longint next_window(int p, real t);
    longint n = model.frame_of_edge(model.edge_ceil(t)) ;
    forever begin
      if (model.capture_lo(p, TX, n) > t && model.capture_lo(p, RX, n) > t) return n;
      n++;
    end
  endfunction

  function automatic int window_room(int p, int dir, longint n);
    real lo = model.capture_lo(p, dir, n);
    real hi = model.capture_hi(p, dir, n);
    return $rtoi((hi - lo) / rck_period[2 * p + dir]) - 1;
  endfunction

  // Queues the words for capture inside the window of frame n of port p.
  task automatic place_words(int p, longint n, bit [71:0] tx[$], bit [71:0] rx[$]);
    bit [71:0] words[$];
    for (int dir = 0; dir < 2; dir++) begin
      int  s  = 2 * p + dir;
      real lo = model.capture_lo(p, dir, n);
      real hi = model.capture_hi(p, dir, n);
      words = (dir == TX) ? tx : rx;
      if (words.size() > window_room(p, dir, n))
        error($sformatf("bench: %0d words do not fit the window of port %0d", words.size(), p));
      foreach (words[i]) begin
        item_t item;
        item.data    = words[i];
        item.cap_min = lo;
        item.cap_max = hi;
        item.pair    = 1'b0;
        stream_q[s].push_back(item);
      end
    end
  endtask

  // Sends one burst in the next free window of port p and returns its frame.
  task automatic send(int p, bit [71:0] tx[$], bit [71:0] rx[$], output longint n);
    while (stream_q[2 * p].size() != 0 || stream_q[2 * p + 1].size() != 0) @(posedge clk_core);
    n = next_window(p, $realtime + 2.0 * RCK_SLOW + 1.0);
    place_words(p, n, tx, rx);
  endtask

  // Sends a burst and waits for the sample that includes it.
  task automatic send_wait(int p, bit [71:0] tx[$], bit [71:0] rx[$]);
    longint n;
    send(p, tx, rx, n);
    wait_edge(model.sample_edge(p, n) + 1);
  endtask

  task automatic wait_edge(longint e);
    while (cycle < e) @(posedge clk_core);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_quiet(int p);
    while (model.pending[p].size() != 0 || stream_q[2 * p].size() != 0 ||
           stream_q[2 * p + 1].size() != 0 || cycle <= model.port_unsure_until[p] + 2 ||
           cycle <= model.track_unsure_until[p] + 2)
      @(posedge clk_core);
    wait_cycles(12);
  endtask

  // ----------------------------------------------------------------
  // Register helpers
  // ----------------------------------------------------------------
  task automatic enable_port(int p);
    reg_wr(A_ENABLE, 32'(1) << p, PLACE_PART, p);
  endtask

  task automatic set_start(int p, int v, int credits, int inflight, int newest);
    reg_wr(port_addr(p, O_CREDITS + v), credits);
    reg_wr(port_addr(p, O_INFLIGHT + v), inflight);
    reg_wr(port_addr(p, O_NEWEST + v), newest);
  endtask

  task automatic clear_status(int p);
    reg_wr(port_addr(p, O_STATUS), 32'h7E, PLACE_PART, p);
  endtask

  task automatic set_freeze(int p, bit on);
    int value = 0;
    for (int q = 0; q < 4; q++) value[q] = model.freeze[q];
    value[p] = on;
    reg_wr(A_FREEZE, value, PLACE_TOP, p);
  endtask

  task automatic check_status(int p);
    wait_quiet(p);
    reg_check(port_addr(p, O_STATUS));
  endtask

  function automatic int status_bits(int p);
    int value = 0;
    value[0] = model.tracking[p];
    value[1] = model.ovf[p][0];
    value[2] = model.ovf[p][1];
    value[3] = model.skew_error[p];
    value[4] = model.underflow[p];
    value[5] = model.seq_error[p];
    value[6] = model.bad_vc[p];
    return value;
  endfunction

  // Reads both rings' copies of one entry through the indirect window.
  task automatic read_entry(int p, int ring_sel, int entry);
    bit [31:0] unused;
    reg_wr(A_TL_SELECT, (entry << 8) | (ring_sel << 4) | p);
    reg_access(1'b0, A_TL_LO, 32'd0, unused);
    reg_access(1'b0, A_TL_HI, 32'd0, unused);
  endtask

  // Waits for the next sample of VC v on port p and reads it back.
  task automatic check_sample(int p, int v);
    longint seen = model.last_sample_edge[p][v];
    int     limit = 0;
    while (model.last_sample_edge[p][v] == seen) begin
      @(posedge clk_core);
      limit++;
      if (limit > 40 * 32 * VC) begin
        error($sformatf("no sample of port %0d vc %0d", p, v));
        return;
      end
    end
    read_entry(p, 0, model.last_sample_entry[p][v]);
    read_entry(p, 1, model.last_sample_entry[p][v]);
  endtask

  task automatic configure(int window_k, int stall, int leak, int storm, int event_enable);
    reg_wr(A_WINDOW, window_k);
    reg_wr(A_STALL, stall);
    reg_wr(A_LEAK, leak);
    reg_wr(A_STORM, storm);
    reg_wr(A_EVENT_ENABLE, event_enable);
  endtask

  // ----------------------------------------------------------------
  // Link traffic
  // ----------------------------------------------------------------
  // Each port runs a small link: frames go out on tx, the partner answers
  // on rx only for frames of earlier windows, and a nak is followed by
  // retransmissions in later windows.
  int  link_newest   [4][16];
  int  link_acked    [4][16];
  int  link_owed     [4][16];
  int  link_replay   [4][16];
  int  link_replay_to[4][16];
  int  link_marker   [4];
  bit  link_stop     [4];
  int  link_active   [4];
  int  link_marker_every;
  int  link_rx_delay [4];
  int  link_nak_percent;
  int  link_return_percent;
  int  link_tx_words;
  int  link_rx_words;

  // VCs below four start at base_seq, so a live link can be loaded with few writes.
  task automatic link_init(int p, int base_seq);
    for (int v = 0; v < 16; v++) begin
      link_newest[p][v]    = (v < 4) ? ((base_seq + 37 * v) & 4095) : 0;
      link_acked[p][v]     = link_newest[p][v];
      link_owed[p][v]      = 0;
      link_replay[p][v]    = -1;
      link_replay_to[p][v] = 0;
    end
  endtask

  task automatic link_load_start(int p);
    for (int v = 0; v < VC; v++)
      if (link_newest[p][v] != 0) reg_wr(port_addr(p, O_NEWEST + v), link_newest[p][v]);
  endtask

  task automatic link_window(int p, int index, output longint n_used);
    bit [71:0] tx[$];
    bit [71:0] rx[$];
    int        prev_newest [16];
    int        prev_owed   [16];
    int        ntx = $urandom_range(1, link_tx_words);
    int        nrx = $urandom_range(1, link_rx_words);
    // A replay finished in an earlier window may be answered from now on.
    for (int v = 0; v < VC; v++) begin
      prev_newest[v] = link_newest[p][v];
      prev_owed[v]   = link_owed[p][v];
      if (link_replay[p][v] == -2) link_replay[p][v] = -1;
    end
    if (link_marker_every != 0 && index % link_marker_every == 0) begin
      link_marker[p]++;
      tx.push_back(w_marker(link_marker[p]));
      for (int i = 0; i < link_rx_delay[p]; i++) rx.push_back(idle_word(RX));
      rx.push_back(w_marker(link_marker[p]));
    end
    for (int i = 0; i < ntx; i++) begin
      int v = $urandom_range(0, VC - 1);
      if (link_replay[p][v] >= 0) begin
        tx.push_back(w_frame(v, link_replay[p][v]));
        if (link_replay[p][v] == link_replay_to[p][v]) link_replay[p][v] = -2;
        else link_replay[p][v] = (link_replay[p][v] + 1) & 4095;
      end else if ($urandom_range(0, 9) < 8) begin
        link_newest[p][v] = (link_newest[p][v] + 1) & 4095;
        link_owed[p][v]++;
        tx.push_back(w_frame(v, link_newest[p][v]));
      end else
        tx.push_back(idle_word(TX));
    end
    for (int i = 0; i < nrx; i++) begin
      int v    = $urandom_range(0, VC - 1);
      int pick = $urandom_range(0, 99);
      int span = (prev_newest[v] - link_acked[p][v]) & 4095;
      if (pick < link_return_percent && prev_owed[v] > 0) begin
        int count = $urandom_range(1, (prev_owed[v] < 4) ? prev_owed[v] : 4);
        prev_owed[v]    -= count;
        link_owed[p][v] -= count;
        rx.push_back(w_credit(v, count));
      end else if (pick < 80 && span > 0 && link_replay[p][v] == -1) begin
        int seq = (link_acked[p][v] + $urandom_range(1, span)) & 4095;
        link_acked[p][v] = seq;
        rx.push_back(w_ack(v, seq));
      end else if (pick < 80 + link_nak_percent && span > 0 && link_replay[p][v] == -1) begin
        int seq = (link_acked[p][v] + $urandom_range(1, span)) & 4095;
        link_acked[p][v]     = (seq - 1) & 4095;
        link_replay[p][v]    = seq;
        link_replay_to[p][v] = prev_newest[v];
        rx.push_back(w_nak(v, seq));
      end else
        rx.push_back(idle_word(RX));
    end
    send(p, tx, rx, n_used);
  endtask

  task automatic link_run(int p, int windows);
    longint n;
    link_active[p]++;
    for (int i = 0; i < windows && !link_stop[p]; i++) begin
      link_window(p, i, n);
      wait_edge(model.sample_edge(p, n) - 20);
    end
    link_active[p]--;
  endtask

  // ----------------------------------------------------------------
  // Common test steps
  // ----------------------------------------------------------------
  task automatic all_fill(bit on);
    for (int s = 0; s < STREAMS; s++) fill_idle[s] = on;
  endtask

  task automatic wait_next_sample(int p, int v);
    longint seen  = model.last_sample_edge[p][v];
    int     limit = 0;
    while (model.last_sample_edge[p][v] == seen) begin
      @(posedge clk_core);
      limit++;
      if (limit > 40 * 32 * VC) begin
        error($sformatf("no sample of port %0d vc %0d", p, v));
        return;
      end
    end
  endtask

  // First capture of stream s at or after t, from its running clock.
  function automatic real next_capture(int s, real t);
    int k = 0;
    while (rise_time[s] + rck_period[s] * (real'(k) + rck_duty[s]) < t) k++;
    return rise_time[s] + rck_period[s] * (real'(k) + rck_duty[s]);
  endfunction

  // Sends first on one direction and second on the other, captured gap ns later.
  task automatic send_pair(int p, int first_dir, bit [71:0] first, bit [71:0] second,
                           real gap, output longint n, input bit pair = 1'b0);
    int     s1 = 2 * p + first_dir;
    int     s2 = 2 * p + 1 - first_dir;
    real    lo1, hi1, lo2, hi2;
    longint seen_before;
    item_t  item;
    while (stream_q[2 * p].size() != 0 || stream_q[2 * p + 1].size() != 0) @(posedge clk_core);
    n   = next_window(p, $realtime + 2.0 * RCK_SLOW + 1.0);
    lo1 = model.capture_lo(p, first_dir, n);
    hi1 = model.capture_hi(p, first_dir, n);
    lo2 = model.capture_lo(p, 1 - first_dir, n);
    hi2 = model.capture_hi(p, 1 - first_dir, n);
    if (lo2 - gap > lo1) lo1 = lo2 - gap;
    item.data    = first;
    item.cap_min = lo1;
    item.cap_max = hi1;
    item.pair    = pair;
    seen_before = captured[s1];
    stream_q[s1].push_back(item);
    item.data    = second;
    item.cap_max = hi2;
    if (pair) begin
      item.cap_min = lo1;
      stream_q[s2].push_back(item);
    end else if (gap < 2.5) begin
      // Counted from the first word's own capture rather than from lo1.
      // Otherwise a first capture less than 5 ps before lo1 slips a word
      // while the second does not, and the pair lands the wrong way round.
      item.cap_min = next_capture(s1, lo1) + gap - 0.005;
      stream_q[s2].push_back(item);
    end else begin
      while (captured[s1] == seen_before) @(posedge clk_core);
      item.cap_min = last_capture[s1] + gap - 0.005;
      stream_q[s2].push_back(item);
    end
  endtask

  // Markers with the receive copy captured delta ns after the transmit copy.
  task automatic align(int p, int id, real delta);
    longint n;
    if (delta >= 0.0) send_pair(p, TX, w_marker(id), w_marker(id), delta, n);
    else send_pair(p, RX, w_marker(id), w_marker(id), -delta, n);
    wait_edge(model.sample_edge(p, n) + 1);
    wait_quiet(p);
  endtask

  function automatic longint next_sample_after(int p, longint e);
    longint n = 0;
    if (e >= r_edge) n = (e - r_edge) / 32;
    while (model.sample_edge(p, n) <= e) n++;
    return model.sample_edge(p, n);
  endfunction

  task automatic expect_skew(int p, int lo, int hi);
    if (model.d_lo[p] < lo || model.d_hi[p] > hi)
      error($sformatf("bench: port %0d skew came out %0d..%0d, meant %0d..%0d", p,
                      model.d_lo[p], model.d_hi[p], lo, hi));
  endtask

  // A pair delta ns apart leaves d at delta in core cycles, rounded either way.
  task automatic expect_skew_ns(int p, real delta);
    real cycles = delta / core_period;
    int  lo     = $rtoi($floor(cycles + 1.0e-6));
    int  hi     = $rtoi($ceil(cycles - 1.0e-6));
    expect_skew(p, lo, hi);
  endtask

  // ----------------------------------------------------------------
  // Register map, sequence and credit rules
  // ----------------------------------------------------------------
  task automatic test_protocol();
    bit [71:0] tx[$];
    bit [71:0] rx[$];
    bit [11:0] unmapped[$];
    bit [31:0] value;
    int        a = 1;
    int        b = 3;
    power_up(1'b0);
    all_fill(1'b1);

    // register map
    reg_check(A_ID);
    reg_rd(A_ID, value);
    if (value !== ID_VALUE) error($sformatf("ID reads %h, not %h", value, ID_VALUE));
    reg_check(A_EVENT_ENABLE);
    reg_check(A_EVENT_STATUS);
    reg_check(A_FRAME);
    reg_check(A_ENABLE);
    reg_check(A_WINDOW);
    reg_wr(A_STALL, 32'hFFFF_FFFF);
    reg_check(A_STALL);
    reg_wr(A_LEAK, 32'hFFFF_FFFF);
    reg_check(A_LEAK);
    reg_wr(A_STORM, 32'hFFFF_FFFF);
    reg_check(A_STORM);
    reg_wr(A_WINDOW, 32'hFFFF_FFFF);
    reg_check(A_WINDOW);
    reg_wr(A_WINDOW, 32'h0000_0105);
    reg_check(A_WINDOW);
    reg_wr(A_EVENT_ENABLE, 32'hFFFF_FFF5);
    reg_check(A_EVENT_ENABLE);
    reg_wr(A_FREEZE, 32'hFFFF_FFFA);
    reg_check(A_FREEZE);
    reg_wr(A_FREEZE, 32'h0);
    reg_check(A_FREEZE);
    reg_wr(A_TL_SELECT, 32'hFFFF_FFFF);
    reg_check(A_TL_SELECT);
    reg_wr(A_TL_SELECT, 32'h0000_A512);
    reg_check(A_TL_SELECT);
    reg_wr(A_ID, 32'h1234_5678);
    reg_check(A_ID);
    reg_wr(A_FRAME, 32'hFFFF_FFFF);
    reg_check(A_FRAME);
    // a write clears the lost count, which is still 0 here
    reg_wr(A_EVENT_STATUS, 32'hFFFF_FFFF);
    reg_check(A_EVENT_STATUS);
    unmapped = {12'h00A, 12'h00F, 12'h013, 12'h0FF, 12'h104, 12'h13F, 12'h1C8, 12'h200, 12'hFFF};
    foreach (unmapped[i]) begin
      reg_wr(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i]);
    end
    for (int p = 0; p < 4; p++) begin
      reg_check(port_addr(p, O_STATUS));
      reg_check(port_addr(p, O_RING));
      reg_check(port_addr(p, O_WORDS_TX));
      reg_check(port_addr(p, O_WORDS_RX));
      reg_check(port_addr(p, O_CREDITS + p));
      reg_check(port_addr(p, O_INFLIGHT + 2 * p));
      reg_check(port_addr(p, O_NEWEST + VC - 1 - p));
    end
    configure(1, 0, 0, 0, 4'hF);

    // live link near the sequence wrap
    set_start(b, 0, 5, 2, 4094);
    set_start(b, 1, 0, 0, 4095);
    set_start(b, 2, 3, 1, 0);
    reg_check(port_addr(b, O_NEWEST));
    enable_port(a);
    enable_port(b);
    wait_quiet(a);
    wait_quiet(b);
    reg_check(A_ENABLE);

    // frames, returns, acks, a nak and its retransmission
    tx = {w_frame(0, 1), w_frame(0, 2), w_frame(0, 3), w_frame(1, 1), w_frame(2, 1)};
    rx = {};
    send_wait(a, tx, rx);
    tx = {};
    rx = {w_credit(0, 2), w_ack(0, 2), w_ack(1, 1)};
    send_wait(a, tx, rx);
    rx = {w_ack(0, 2), w_nak(0, 3)};
    send_wait(a, tx, rx);
    tx = {w_frame(0, 3)};
    rx = {};
    send_wait(a, tx, rx);
    check_sample(a, 0);
    tx = {};
    rx = {w_ack(0, 3), w_credit(0, 1), w_credit(1, 1), w_ack(2, 1), w_credit(2, 1)};
    send_wait(a, tx, rx);
    check_sample(a, 0);
    check_sample(a, 1);
    check_status(a);

    // unexpected ack; only bits 1..6 clear the sticky status
    rx = {w_ack(1, 7)};
    send_wait(a, tx, rx);
    check_status(a);
    reg_wr(port_addr(a, O_STATUS), 32'hFFFF_FF81, PLACE_PART, a);
    check_status(a);
    reg_wr(port_addr(a, O_STATUS), 32'h0000_0010, PLACE_PART, a);
    check_status(a);

    // credit underflow saturates at zero
    tx = {w_frame(3, 1)};
    rx = {};
    send_wait(a, tx, rx);
    tx = {};
    rx = {w_credit(3, 4)};
    send_wait(a, tx, rx);
    check_sample(a, 3);
    check_status(a);
    reg_wr(port_addr(a, O_STATUS), 32'h0000_0002, PLACE_PART, a);
    check_status(a);

    // nak of a frame not in flight
    rx = {w_nak(4, 9)};
    send_wait(a, tx, rx);
    check_status(a);
    clear_status(a);

    // out-of-order start
    tx = {w_frame(5, 1), w_frame(5, 9)};
    rx = {};
    send_wait(a, tx, rx);
    check_sample(a, 5);
    check_status(a);
    reg_wr(port_addr(a, O_STATUS), 32'h0000_0040, PLACE_PART, a);
    check_status(a);

    // VC numbers beyond VC_COUNT
    if (VC < 16) begin
      tx = {w_frame(VC, 1)};
      rx = {w_credit(15, 1)};
      send_wait(a, tx, rx);
      check_status(a);
      clear_status(a);
      check_status(a);
    end

    // nak with progress, go-back retransmission, nak of an acknowledged frame
    tx = {w_frame(6, 1), w_frame(6, 2), w_frame(6, 3), w_frame(6, 4)};
    rx = {};
    send_wait(a, tx, rx);
    tx = {};
    rx = {w_nak(6, 3)};
    send_wait(a, tx, rx);
    tx = {w_frame(6, 3), w_frame(6, 4)};
    rx = {};
    send_wait(a, tx, rx);
    check_sample(a, 6);
    tx = {};
    rx = {w_ack(6, 4), w_credit(6, 4)};
    send_wait(a, tx, rx);
    rx = {w_nak(6, 4)};
    send_wait(a, tx, rx);
    check_sample(a, 6);
    check_status(a);
    clear_status(a);

    // live link across the wrap
    check_sample(b, 0);
    tx = {w_frame(0, 4095), w_frame(0, 0), w_frame(1, 0), w_frame(2, 1)};
    rx = {};
    send_wait(b, tx, rx);
    tx = {w_frame(0, 4095)};
    rx = {w_ack(0, 4094)};
    send_wait(b, tx, rx);
    check_sample(b, 0);
    tx = {};
    rx = {w_ack(0, 0), w_nak(2, 1)};
    send_wait(b, tx, rx);
    tx = {w_frame(2, 1)};
    rx = {};
    send_wait(b, tx, rx);
    tx = {};
    rx = {w_ack(2, 1), w_credit(0, 7), w_ack(1, 0), w_credit(1, 1), w_credit(2, 4)};
    send_wait(b, tx, rx);
    check_sample(b, 0);
    check_sample(b, 1);
    check_sample(b, 2);
    check_status(b);
    check_status(a);
    for (int p = 0; p < 4; p++) begin
      reg_check(port_addr(p, O_WORDS_TX));
      reg_check(port_addr(p, O_WORDS_RX));
      reg_check(port_addr(p, O_RING));
    end
  endtask

  // ----------------------------------------------------------------
  // Stall, credit leak and replay storm against their thresholds
  // ----------------------------------------------------------------
  task automatic detect_port(int p);
    bit [71:0] tx[$];
    bit [71:0] rx[$];
    int        sv = 1;
    int        lv = (2 + 2 * (p % 2)) % VC;
    int        rv = (3 + 2 * (p / 2)) % VC;

    // stall: one frame that is never answered
    wait_next_sample(p, sv);
    tx = {w_frame(sv, 1)};
    rx = {};
    send_wait(p, tx, rx);
    wait_cycles(80);
    check_status(p);

    // leak: growth of 3, then of 4, between samples of the VC
    wait_next_sample(p, lv);
    tx = {w_frame(lv, 1), w_frame(lv, 2), w_frame(lv, 3)};
    rx = {};
    send_wait(p, tx, rx);
    tx = {};
    rx = {w_ack(lv, 3)};
    send_wait(p, tx, rx);
    wait_next_sample(p, lv);
    tx = {w_frame(lv, 4), w_frame(lv, 5), w_frame(lv, 6), w_frame(lv, 7)};
    rx = {};
    send_wait(p, tx, rx);
    tx = {};
    rx = {w_ack(lv, 7)};
    send_wait(p, tx, rx);

    // storm: two retransmissions, then two more inside one window
    wait_next_sample(p, rv);
    tx = {w_frame(rv, 1), w_frame(rv, 2), w_frame(rv, 3), w_frame(rv, 4)};
    rx = {};
    send_wait(p, tx, rx);
    tx = {};
    rx = {w_nak(rv, 1)};
    send_wait(p, tx, rx);
    tx = {w_frame(rv, 1), w_frame(rv, 2)};
    rx = {};
    send_wait(p, tx, rx);
    wait_cycles(40);
    tx = {w_frame(rv, 3), w_frame(rv, 4)};
    send_wait(p, tx, rx);
    wait_cycles(32 * VC * 2);

    // answers end each stall
    wait_next_sample(p, rv);
    tx = {};
    rx = {w_ack(rv, 4), w_credit(rv, 4)};
    send_wait(p, tx, rx);
    wait_next_sample(p, sv);
    rx = {w_ack(sv, 1), w_credit(sv, 1)};
    send_wait(p, tx, rx);
    wait_next_sample(p, lv);
    rx = {w_credit(lv, 7)};
    send_wait(p, tx, rx);
    wait_cycles(32 * VC * 2);
  endtask

  task automatic test_detect();
    power_up(1'b0);
    all_fill(1'b1);
    configure(1, 2, 4, 3, 4'hF);
    for (int p = 0; p < 4; p++) enable_port(p);
    fork
      detect_port(0);
      detect_port(1);
      detect_port(2);
      detect_port(3);
    join
    wait_cycles(64);
    for (int p = 0; p < 4; p++) begin
      $display("event latency of port %0d: %0d core cycles from the elastic-buffer read",
               p, latency_seen[p]);
      if (latency_seen[p] != 11)
        error($sformatf("event latency of port %0d is %0d, the specification gives 11",
                        p, latency_seen[p]));
    end
    for (int p = 0; p < 4; p++) check_status(p);
    reg_check(A_EVENT_STATUS);
  endtask

  // ----------------------------------------------------------------
  // Event queue under backpressure
  // ----------------------------------------------------------------
  task automatic stall_all(int p, int seq);
    bit [71:0] tx[$];
    bit [71:0] rx[$];
    rx = {};
    for (int v = 0; v < VC; v++) begin
      wait_next_sample(p, v);
      tx = {w_frame(v, seq)};
      send_wait(p, tx, rx);
    end
  endtask

  task automatic answer_all(int p, int seq);
    bit [71:0] tx[$];
    bit [71:0] rx[$];
    tx = {};
    for (int v = 0; v < VC; v++) begin
      wait_next_sample(p, v);
      rx = {w_ack(v, seq), w_credit(v, 1)};
      send_wait(p, tx, rx);
    end
  endtask

  // Core reset whose release edge R has the given parity, which sets the
  // phase of clk_reg to the event slots.
  task automatic core_reset_parity(int parity);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (80) @(negedge clk_core);
    if (((cycle + 1) % 2) != parity) @(negedge clk_core);
    rst_core_n = 1'b1;
    @(posedge clk_core);
    @(posedge clk_core);
  endtask

  // Every VC of every port stalls, so each sample raises an event.
  task automatic stall_every_port(int seq, bit enable);
    if (enable) begin
      configure(1, 1, 0, 0, 4'hF);
      for (int p = 0; p < 4; p++) enable_port(p);
    end
    fork
      stall_all(0, seq);
      stall_all(1, seq);
      stall_all(2, seq);
      stall_all(3, seq);
    join
  endtask

  task automatic wait_losses(int count);
    int first = model.lost;
    while (model.lost < first + count && model.lost < 65535) @(posedge clk_core);
  endtask

  // An EVENT_STATUS write placed in slots lo..hi of port 0, with the queue
  // drained from just after the clear, so that only the one loss that may
  // meet the clearing edge is in doubt. Returns that loss's edge less X, or
  // NO_LOSS, and whether the read after the write counted it.
  localparam int NO_LOSS = 99;

  task automatic clear_lost_at(int lo, int hi, output int rel, output int counted);
    bit [31:0] value;
    int        seen = requests_raised;
    longint    q;
    longint    loss;
    place_slot_lo = lo;
    place_slot_hi = hi;
    rel = NO_LOSS;
    fork
      reg_wr(A_EVENT_STATUS, $urandom, PLACE_SLOT, 0);
      begin
        while (requests_raised == seen) @(posedge clk_core);
        q = request_q;
        wait_edge(request_edge + LOST_CLEAR_HI);

        // The model cannot take a head at the edge at which an event is
        // written into a full queue, so tready rises away from those edges.
        @(negedge clk_core);
        if ((cycle + 1 - r_edge) % 8 == 0) @(negedge clk_core);
        tready_mode = TREADY_HIGH;
        evt_tready  = 1'b1;
        foreach (model.loss_edges[i])
          if (model.loss_edges[i] >= request_edge - LOST_CLEAR_LO &&
              model.loss_edges[i] < request_edge + LOST_CLEAR_HI)
            rel = int'(model.loss_edges[i] - request_edge);
        loss = request_edge + rel;
      end
    join
    reg_rd(A_EVENT_STATUS, value);
    counted = int'(value[15:0]) - model.lost;

    // exact side of the clearing edge
    if (rel != NO_LOSS && counted != int'(loss >= q + LOST_CLEAR_Q))
      error($sformatf("lost count after a clear at Q+%0d with a loss at Q+%0d is off by %0d",
                      LOST_CLEAR_Q, loss - q, counted - int'(loss >= q + LOST_CLEAR_Q)));
  endtask

  // Clears swept over the slots of port 0 while an event is lost every 8
  // cycles. The count after each clear must not fall as the loss moves later
  // against the clear, and the sweep must see the loss both before and after.
  task automatic sweep_lost_clear(inout int rel_seen[$], inout int counted_seen[$],
                                  inout int slot_seen[$], inout int parity_seen[$]);
    int rel;
    int counted;
    for (int slot = 0; slot < 8; slot++) begin
      tready_mode = TREADY_LOW;
      while (model.fifo.size() < QUEUE_DEPTH) @(posedge clk_core);
      wait_losses(2);
      clear_lost_at(slot, slot + 1, rel, counted);
      if (rel != NO_LOSS) begin
        rel_seen.push_back(rel);
        counted_seen.push_back(counted);
        slot_seen.push_back(slot);
        parity_seen.push_back(int'(r_edge % 2));
      end
    end
  endtask

  // Moves clk_reg one core period later against the core, between accesses.
  task automatic step_reg_phase();
    while (rq_pending) @(posedge clk_core);
    rq_pending = 1'b1;
    @(posedge clk_reg);
    reg_step = core_period;
    @(posedge clk_reg);
    rq_pending = 1'b0;
  endtask

  // Edge Q of a request that clk_reg samples ahead cycles after its next
  // rising edge. Called at a falling edge of clk_reg, with no phase step
  // under way.
  function automatic longint request_q_ahead(int ahead);
    real rise = reg_next_rise;
    for (int i = 0; i < ahead; i++) rise = reg_clear(rise + REG_PERIOD);
    return model.edge_floor(reg_clear(rise + REG_PERIOD) + 0.05) + 1;
  endfunction

  // Steps clk_reg against the core until the register master's search will
  // meet an edge Q at slot offset q_slot of port p. At some core periods Q
  // visits few slots otherwise (three at 0.9375 ns, one parity at 1.0 ns).
  task automatic reach_q_slot(int p, int q_slot);
    for (int step = 0; step < 32; step++) begin
      while (rq_pending) @(posedge clk_core);
      @(negedge clk_reg);
      for (int ahead = 1; ahead <= 48; ahead++)
        if (slot_offset(request_q_ahead(ahead), p) == q_slot) return;
      step_reg_phase();
    end
    error($sformatf("bench: no clk_reg phase gives edge Q at slot offset %0d of port %0d", q_slot, p));
  endtask

  // An EVENT_STATUS write with its clearing edge Q+4 placed so that an event
  // is lost at Q+offset, and the count read back afterwards. Port 0 queues
  // its events at slot 6, and the other ports 8, 16 and 24 slots later.
  task automatic clear_edge_trial(int offset);
    bit [31:0] value;
    int        seen = requests_raised;
    int        slot = (6 - offset + 8) % 8;
    int        expected = 0;
    longint    q;
    longint    loss;

    // full queue, an event lost every 8 cycles
    tready_mode = TREADY_LOW;
    while (model.fifo.size() < QUEUE_DEPTH) @(posedge clk_core);
    wait_losses(2);

    // Where a clk_reg period holds an even number of core periods (10 at
    // 1.0 ns), Q keeps its parity from one clk_reg edge to the next, so a
    // slot of the other parity needs a phase step first.
    while (rq_pending) @(posedge clk_core);
    @(negedge clk_reg);
    if ((slot_offset(next_request_q(), 0) - slot) % 2 != 0) step_reg_phase();

    place_q_slot = slot;
    fork
      reg_wr(A_EVENT_STATUS, $urandom, PLACE_Q, 0);
      begin
        while (requests_raised == seen) @(posedge clk_core);
        q    = request_q;
        loss = q + offset;

        // tready rises after the loss, so that no later event is lost
        while (cycle < loss) @(negedge clk_core);
        tready_mode = TREADY_HIGH;
        evt_tready  = 1'b1;
      end
    join
    if (!(loss inside {model.loss_edges}))
      error($sformatf("bench: no event lost at Q+%0d", offset));
    foreach (model.loss_edges[i])
      if (model.loss_edges[i] >= q + LOST_CLEAR_Q) expected++;

    reg_rd(A_EVENT_STATUS, value);
    $display("%.1f ns  lost-count clear at Q+%0d with an event lost at Q+%0d: count %0d, expected %0d",
             $realtime, LOST_CLEAR_Q, offset, value[15:0], expected);
    if (value[15:0] != expected)
      error($sformatf("EVENT_STATUS counts %0d after a clear with an event lost at Q+%0d, expected %0d",
                      value[15:0], offset, expected));
  endtask

  task automatic test_backpressure();
    bit [71:0] tx[$];
    bit [71:0] rx[$];
    bit [31:0] first;
    bit [31:0] again;
    int        rel_seen[$];
    int        counted_seen[$];
    int        slot_seen[$];
    int        parity_seen[$];
    int        hit_parity = -1;
    int        hit_slot = -1;
    int        hit_rel  = NO_LOSS;
    int        rel;
    int        counted;
    power_up(1'b0);
    all_fill(1'b1);
    configure(1, 1, 0, 0, 4'hF);
    reg_wr(A_FREEZE, 32'hF);
    for (int p = 0; p < 4; p++) enable_port(p);
    tready_mode = TREADY_LOW;
    fork
      begin
        // Half the VCs a window, because 16 words fill more than a window
        // at 0.909 ns.
        for (int p = 0; p < 4; p++)
          for (int half = 0; half < 2; half++) begin
            tx = {};
            for (int v = half * VC / 2; v < (half + 1) * VC / 2; v++) tx.push_back(w_frame(v, 1));
            rx = {};
            send_wait(p, tx, rx);
          end
      end
    join
    wait_cycles(100);
    for (int p = 0; p < 4; p++) set_freeze(p, 1'b0);
    while (model.lost < 12) @(posedge clk_core);
    reg_check(A_EVENT_STATUS);
    reg_check(port_addr(2, O_STATUS));
    fork
      answer_all(0, 1);
      answer_all(1, 1);
      answer_all(2, 1);
      answer_all(3, 1);
    join
    wait_cycles(32 * VC + 64);
    reg_check(A_EVENT_STATUS);
    $display("%.1f ns  queue holds %0d events behind the output register, %0d lost", $realtime,
             model.fifo.size(), model.lost);
    if (model.fifo.size() != QUEUE_DEPTH || !model.out_valid)
      error("bench: the queue did not fill");
    tready_mode = TREADY_HIGH;
    wait_cycles(40);
    reg_check(A_EVENT_STATUS);

    // random backpressure
    tready_mode    = TREADY_RANDOM;
    tready_percent = 55;
    fork
      stall_all(0, 2);
      stall_all(1, 2);
      stall_all(2, 2);
      stall_all(3, 2);
    join
    wait_cycles(32 * VC * 2);
    fork
      answer_all(0, 2);
      answer_all(1, 2);
      answer_all(2, 2);
      answer_all(3, 2);
    join
    wait_cycles(32 * VC + 64);
    tready_mode = TREADY_HIGH;
    wait_cycles(40);
    reg_check(A_EVENT_STATUS);

    // core reset with an event waiting in the output register
    tready_mode = TREADY_LOW;
    stall_all(0, 3);
    while (!model.out_valid) @(posedge clk_core);
    wait_cycles(5);
    core_reset_pulse(80);
    wait_cycles(40);
    reg_check(A_EVENT_STATUS);

    // losses counted, then stopped with the queue full
    tready_mode = TREADY_LOW;
    stall_every_port(1, 1'b1);
    wait_losses(20);
    reg_check(A_EVENT_STATUS);
    fork
      answer_all(0, 1);
      answer_all(1, 1);
      answer_all(2, 1);
      answer_all(3, 1);
    join
    wait_cycles(32 * VC + 64);

    // reads leave the count, a write of any value clears it and not the level
    reg_rd(A_EVENT_STATUS, first);
    reg_rd(A_EVENT_STATUS, again);
    if (first[15:0] == 0 || again !== first)
      error($sformatf("EVENT_STATUS read %h then %h, a read must not clear it", first, again));
    if (first[20:16] != 5'd16)
      error($sformatf("EVENT_STATUS level %0d with the queue full", first[20:16]));
    reg_wr(A_EVENT_STATUS, 32'd0);
    reg_rd(A_EVENT_STATUS, again);
    if (again !== {11'd0, 5'd16, 16'd0})
      error($sformatf("EVENT_STATUS read %h after its clear, expected %h", again,
                      {11'd0, 5'd16, 16'd0}));
    reg_wr(A_EVENT_STATUS, 32'hFFFF_FFFF);
    reg_check(A_EVENT_STATUS);

    // clears placed against a loss, at both phases of clk_reg to the slots
    stall_every_port(2, 1'b0);
    sweep_lost_clear(rel_seen, counted_seen, slot_seen, parity_seen);
    core_reset_parity(1 - r_edge % 2);
    wait_cycles(40);
    tready_mode = TREADY_LOW;
    stall_every_port(1, 1'b1);
    sweep_lost_clear(rel_seen, counted_seen, slot_seen, parity_seen);
    foreach (rel_seen[i]) begin
      $display("lost-count clear with a loss %0d edges from X (slot %0d): counted %0d", rel_seen[i],
               slot_seen[i], counted_seen[i]);
      if (counted_seen[i] != 0 && counted_seen[i] != 1)
        error($sformatf("lost count after a clear with one loss in doubt is off by %0d",
                        counted_seen[i]));
      if (counted_seen[i] == 1 && rel_seen[i] < hit_rel) begin
        hit_rel    = rel_seen[i];
        hit_slot   = slot_seen[i];
        hit_parity = parity_seen[i];
      end
      foreach (rel_seen[j])
        if (rel_seen[j] > rel_seen[i] && counted_seen[j] < counted_seen[i])
          error($sformatf("loss %0d edges from X counted but loss %0d edges from X not",
                          rel_seen[i], rel_seen[j]));
    end
    if (!(0 inside {counted_seen}) || !(1 inside {counted_seen}))
      error("bench: the clears never straddled a loss");

    // a clear at the top of the count, and reads there
    if (hit_parity >= 0 && hit_parity != r_edge % 2) begin
      core_reset_parity(hit_parity);
      wait_cycles(40);
      stall_every_port(1, 1'b1);
    end
    // The recovered clocks run slow and offer nothing while the count climbs,
    // which only saves simulation time.
    tready_mode = TREADY_LOW;
    all_fill(1'b0);
    for (int s = 0; s < STREAMS; s++) rck_period[s] = 100.0;
    while (model.lost < 65535) @(posedge clk_core);
    for (int s = 0; s < STREAMS; s++) rck_period[s] = RCK_NOM;
    wait_cycles(200);
    wait_losses(1);
    all_fill(1'b1);
    reg_rd(A_EVENT_STATUS, first);
    reg_rd(A_EVENT_STATUS, again);
    if (first[15:0] != 16'hFFFF || again[15:0] != 16'hFFFF)
      error($sformatf("EVENT_STATUS read %h then %h at the top of the count", first, again));
    if (hit_slot < 0) hit_slot = 0;
    clear_lost_at(hit_slot, hit_slot + 1, rel, counted);
    $display("lost-count clear at 65535 with a loss %0d edges from X: counted %0d", rel, counted);
    reg_check(A_EVENT_STATUS);

    // a loss one edge before, at and one edge after the clearing edge
    clear_edge_trial(3);
    clear_edge_trial(4);
    clear_edge_trial(5);
    reg_check(A_EVENT_STATUS);
  endtask

  // ----------------------------------------------------------------
  // Timelines: frozen reads, write-slot reads, freeze release, core reset
  // ----------------------------------------------------------------
  task automatic read_frozen_ring(int p);
    int first = (model.wp[p] - model.fill[p]) & 255;
    int count = model.fill[p];
    reg_check(port_addr(p, O_RING));
    for (int i = 0; i < count; i++) begin
      read_entry(p, 0, (first + i) & 255);
      read_entry(p, 1, (first + i) & 255);
    end
    reg_check(port_addr(p, O_RING));
  endtask

  // Core edges that Q may move by from one clk_reg edge to the next.
  function automatic int reg_edges();
    return $rtoi($ceil(REG_PERIOD / core_period - 1.0e-6));
  endfunction

  // Reads the entry that port p is about to write, with the access landing
  // offset edges from that write.
  task automatic read_write_slot(int p, int ring_sel, int offset);
    bit [31:0] unused;
    longint    e_first = next_sample_after(p, cycle + 200);
    longint    e_next  = next_sample_after(p, cycle);
    int        entry   = (model.wp[p] + int'((e_first - e_next) / 32)) & 255;
    int        old_frame = model.ring[p][ring_sel][entry].frame;
    if (!model.ring[p][ring_sel][entry].known)
      error($sformatf("bench: entry %0d of port %0d holds nothing known before the write-slot read",
                      entry, p));
    reg_wr(A_TL_SELECT, (entry << 8) | (ring_sel << 4) | p);
    place_target_lo = e_first + offset;
    place_target_hi = e_first + offset + reg_edges() - 1;
    reg_access(1'b0, A_TL_LO, 32'd0, unused, PLACE_AT, p);
    reg_access(1'b0, A_TL_HI, 32'd0, unused);
    if (model.holding.size() == 1)
      $display("%.1f ns  write-slot read of entry %0d at offset %0d returned the %s word", $realtime,
               entry, offset, (model.holding[0].frame == old_frame) ? "old" : "new");
  endtask

  task automatic test_timeline();
    power_up(1'b0);
    all_fill(1'b1);
    configure(1, 0, 0, 10, 4'hF);
    link_init(1, 0);
    link_nak_percent = 15;
    enable_port(1);
    enable_port(2);
    link_init(2, 0);
    fork
      link_run(1, 14);
      link_run(2, 14);
    join

    // frozen timeline, read whole while retransmissions go on
    set_freeze(1, 1'b1);
    wait_cycles(64);
    link_nak_percent = 40;
    fork
      read_frozen_ring(1);
      link_run(1, 12);
    join

    // release: compares resume only after W new samples
    set_freeze(1, 1'b0);
    reg_check(port_addr(1, O_RING));
    link_nak_percent = 0;
    fork
      link_run(1, 16);
      link_run(2, 16);
    join
    reg_check(port_addr(1, O_RING));
    reg_check(A_EVENT_STATUS);

    // core reset mid-traffic, then no compare against the old ring
    link_nak_percent = 20;
    fork
      link_run(1, 1000);
      begin
        wait_cycles(2400);
        core_reset_pulse(80);
        link_stop[1] = 1'b1;
      end
    join
    reg_check(A_ID);
    wait_cycles(200);
    reg_check(port_addr(1, O_RING));
    configure(1, 0, 0, 10, 4'hF);
    link_stop[1] = 1'b0;
    link_init(1, 0);
    link_nak_percent = 10;
    enable_port(1);
    fork
      link_run(1, 40);
      begin
        wait_cycles(100);
        for (int i = 0; i < 8; i++) read_write_slot(1, i % 2, -12 + 3 * i);
      end
    join
    reg_check(A_EVENT_STATUS);
    check_status(1);
  endtask

  // ----------------------------------------------------------------
  // Skew between the directions
  // ----------------------------------------------------------------
  // A frame start and its answer with the answer gap ns behind in link time.
  task automatic skewed_exchange(int p, int v, int seq, real gap);
    bit [71:0] tx[$];
    bit [71:0] rx[$];
    longint    n;
    real       lead_ns = real'(model.d_lo[p]) * core_period;
    wait_next_sample(p, v);
    if (lead_ns + gap >= 0.0)
      send_pair(p, TX, w_frame(v, seq), w_credit(v, 1), lead_ns + gap, n);
    else
      send_pair(p, RX, w_credit(v, 1), w_frame(v, seq), -(lead_ns + gap), n);
    wait_edge(model.sample_edge(p, n) + 1);
    tx = {};
    rx = {w_ack(v, seq)};
    send_wait(p, tx, rx);
    check_sample(p, v);
  endtask

  // Tracking and skew_error of port p read back, against the values given.
  task automatic expect_tracking(int p, bit tracking, bit skew_error);
    bit [31:0] value;
    wait_quiet(p);
    reg_rd(port_addr(p, O_STATUS), value);
    if (value[0] !== tracking || value[3] !== skew_error)
      error($sformatf("port %0d PORT_STATUS %h, expected tracking %b skew_error %b", p, value,
                      tracking, skew_error));
  endtask

  // An out-of-range pair of ten words, with the skew read before and after.
  task automatic forgiven_pair(int p, int id, bit tracking);
    bit [31:0] earlier;
    bit [31:0] later;
    real       phase = rck_start[2 * p + 1] - rck_start[2 * p];
    wait_quiet(p);
    reg_rd(port_addr(p, O_STATUS), earlier);

    // The gap carries the receive clock's phase against the transmit clock, so
    // the second marker meets an edge of its stream ten words on. Without it the
    // marker can slip to the eleventh word and miss the receive window that a
    // skew of -9 leaves.
    align(p, id, ((id % 2) ? -10.0 : 10.0) * RCK_NOM + phase);
    reg_rd(port_addr(p, O_STATUS), later);
    if (later[3] !== 1'b0 || later[0] !== tracking || later[12:8] !== earlier[12:8])
      error($sformatf("port %0d PORT_STATUS %h after an out-of-range pair, %h before it", p, later,
                      earlier));
  endtask

  task automatic pending_cases(int p);
    // out, in range, out
    enable_port(p);
    forgiven_pair(p, 20, 1'b1);
    align(p, 21, 3.0 * RCK_NOM);
    forgiven_pair(p, 22, 1'b1);
    align(p, 23, 0.0);
    forgiven_pair(p, 24, 1'b1);
    align(p, 25, 0.3);
    forgiven_pair(p, 26, 1'b1);

    // out, CLEAR, out
    clear_status(p);
    forgiven_pair(p, 27, 1'b1);

    // out, enable, out
    enable_port(p);
    wait_quiet(p);
    forgiven_pair(p, 28, 1'b1);

    // out, receive reset, out on a port that is not tracking
    wait_reset_slot(p, RX);
    dir_reset_pulse(p, RX, 16);
    wait_quiet(p);
    forgiven_pair(p, 29, 1'b0);
    check_status(p);

    // the second of two successive pairs sets the error while not tracking
    align(p, 30, 10.0 * RCK_NOM);
    expect_tracking(p, 1'b0, 1'b1);
    clear_status(p);
    check_status(p);
  endtask

  // Credit returns on a paused receive stream, so that each one reaches an
  // empty buffer and waits there on the skew. Each credit is answer_gap ns
  // behind its frame start in link time and must pop after it.
  task automatic waiting_credits(int p, int v, int count, real answer_gap);
    longint n;
    longint seen;
    real    lead_ns;
    item_t  item;
    fill_idle[2 * p + 1] = 1'b0;
    for (int i = 0; i < count; i++) begin
      lead_ns = real'(model.d_lo[p]) * core_period;
      if (lead_ns + answer_gap >= 0.0)
        error($sformatf("bench: port %0d skew %0d does not let rx lead", p, model.d_lo[p]));
      seen = captured[2 * p + 1];
      send_pair(p, RX, w_credit(v, 1), w_frame(v, i + 1), -(lead_ns + answer_gap), n);
      while (captured[2 * p + 1] == seen) @(posedge clk_core);

      // Two idle words trail each credit by 5 and 10 ns. Over the turns of
      // the buffer pointer the credits then take every entry, and each entry
      // that a credit takes was last written by a trailing word.
      for (int k = 1; k <= 2; k++) begin
        item.data    = make_word(KIND_IDLE, 0, 0, 0, 0, $urandom);
        item.cap_min = last_capture[2 * p + 1] + 5.0 * k;
        item.cap_max = model.capture_hi(p, RX, n);
        item.pair    = 1'b0;
        stream_q[2 * p + 1].push_back(item);
      end
    end
    wait_edge(model.sample_edge(p, n) + 1);
    fill_idle[2 * p + 1] = 1'b1;
    check_status(p);
    check_sample(p, v);
  endtask

  // Receive clock of port p against its transmit clock, in ns.
  function automatic real rx_lag(int p);
    return rck_start[2 * p + 1] - rck_start[2 * p];
  endfunction

  // The smallest pair of whole words plus the port's lag that lies more than
  // one core cycle beyond the bound, so every crossing phase judges it out of
  // range.
  function automatic real beyond_bound(int p);
    real delta = rx_lag(p);
    while (delta <= real'(SKEW_BOUND + 1) * core_period + 0.01) delta += RCK_NOM;
    return delta;
  endfunction

  // Capture time of the first word of stream s in lo..hi whose write edge
  // lies in part `part` of `parts` of a core cycle, or -1.
  function automatic real capture_in_phase(int s, real lo, real hi, int part, int parts);
    real period = rck_period[s];
    int  k      = 1;
    forever begin
      real t_capture = rise_time[s] + period * (real'(k) + rck_duty[s]);
      real since     = rise_time[s] + period * real'(k + 1) - core_origin;
      real phase     = since / core_period - $floor(since / core_period);
      if (t_capture > hi) return -1.0;
      if (t_capture >= lo && phase >= real'(part) / parts && phase < real'(part + 1) / parts)
        return t_capture;
      k++;
    end
  endfunction

  // Markers delta ns apart, the first written in the given part of a core
  // cycle. The lag of the port's clocks makes the second land exactly.
  task automatic phased_pair(int p, int id, real delta, int part, int parts);
    int     first_dir = (delta >= 0.0) ? TX : RX;
    int     s1        = 2 * p + first_dir;
    int     s2        = 2 * p + 1 - first_dir;
    real    gap       = (delta >= 0.0) ? delta : -delta;
    real    t1;
    longint n;
    longint seen;
    item_t  item;
    while (stream_q[2 * p].size() != 0 || stream_q[2 * p + 1].size() != 0) @(posedge clk_core);
    n = next_window(p, $realtime + 2.0 * RCK_SLOW + 1.0);
    forever begin
      real lo = model.capture_lo(p, first_dir, n);
      real hi = model.capture_hi(p, first_dir, n);
      if (model.capture_lo(p, 1 - first_dir, n) - gap > lo) lo = model.capture_lo(p, 1 - first_dir, n) - gap;
      if (model.capture_hi(p, 1 - first_dir, n) - gap < hi) hi = model.capture_hi(p, 1 - first_dir, n) - gap;
      t1 = capture_in_phase(s1, lo, hi, part, parts);
      if (t1 > 0.0) break;
      n++;
    end
    seen         = captured[s2];
    item.data    = w_marker(id);
    item.cap_min = t1 - 0.005;
    item.cap_max = model.capture_hi(p, first_dir, n);
    item.pair    = 1'b0;
    stream_q[s1].push_back(item);
    item.cap_min = t1 + gap - 0.005;
    item.cap_max = model.capture_hi(p, 1 - first_dir, n);
    stream_q[s2].push_back(item);
    while (captured[s2] == seen) @(posedge clk_core);
    if (last_capture[s2] - last_capture[s1] > gap + 0.001 || last_capture[s2] - last_capture[s1] < gap - 0.001)
      error($sformatf("bench: port %0d markers %0d captured %.4f ns apart, meant %.4f", p, id,
                      last_capture[s2] - last_capture[s1], gap));
    wait_edge(model.sample_edge(p, n) + 1);
    wait_quiet(p);
  endtask

  // The largest legal skew, six words and the Gray-bus and insertion
  // differences, with both pairs of each step written in one part of a core
  // cycle. No pair may arm the pending condition, so the second never sets
  // skew_error, and d must land at the skew in cycles.
  task automatic legal_skew_sweep(int p, int first_id, real delta, int parts);
    for (int part = 0; part < parts; part++) begin
      int id = first_id + 3 * part;
      align(p, id, rx_lag(p));
      expect_skew_ns(p, rx_lag(p));
      for (int i = 1; i <= 2; i++) begin
        phased_pair(p, id + i, delta, part, parts);
        expect_skew_ns(p, delta);
        reg_check(port_addr(p, O_STATUS));
      end
      $display("%.1f ns  port %0d: two pairs %.2f ns apart in part %0d of %0d of a core cycle, d %0d..%0d",
               $realtime, p, delta, part, parts, model.d_lo[p], model.d_hi[p]);
      expect_tracking(p, 1'b0, 1'b0);
    end
  endtask

  task automatic test_skew();
    real t0  = 0.313;
    real lag = LEGAL_SKEW - 7.0 * RCK_NOM;
    bit [71:0] tx[$];
    bit [71:0] rx[$];
    longint    n;

    // Port 0's receive clock and port 1's transmit clock lag by the legal skew
    // less seven words, so a pair of that skew lands exactly.
    set_clock(0, RCK_NOM, 0.5, t0);
    set_clock(1, RCK_NOM, 0.5, t0 + lag);
    set_clock(2, RCK_NOM, 0.5, t0 + 0.5 + lag);
    set_clock(3, RCK_NOM, 0.5, t0 + 0.5);
    set_clock(4, RCK_NOM, 0.5, t0 + 0.21);
    set_clock(5, RCK_NOM, 0.5, t0 + 0.21);
    set_clock(6, RCK_NOM, 0.5, t0 + 0.77);
    set_clock(7, RCK_NOM, 0.5, t0 + 0.77);
    power_up(1'b0);
    all_fill(1'b1);
    configure(1, 0, 0, 0, 4'hF);

    // the largest legal skew either way, at four parts of a core cycle
    fork
      legal_skew_sweep(0, 100, LEGAL_SKEW, 4);
      legal_skew_sweep(1, 100, -LEGAL_SKEW, 4);
    join
    check_status(0);
    check_status(1);
    enable_port(0);
    enable_port(1);
    skewed_exchange(0, 2, 1, 3.0);
    skewed_exchange(1, 2, 1, 3.0);

    // Back to zero, then a pair more than one cycle beyond the bound on port
    // 0. The first such pair is forgiven and the second sets the error.
    align(0, 2, rx_lag(0));
    expect_skew_ns(0, rx_lag(0));
    align(0, 3, beyond_bound(0));
    check_status(0);
    expect_tracking(0, 1'b1, 1'b0);
    align(0, 4, beyond_bound(0));
    check_status(0);
    expect_tracking(0, 1'b0, 1'b1);
    clear_status(0);
    check_status(0);

    // six words either way on port 2, a paused stream and a direction reset
    align(2, 1, 6.0 * RCK_NOM);
    expect_skew_ns(2, 6.0 * RCK_NOM);
    check_status(2);
    enable_port(2);
    fill_idle[4] = 1'b0;
    skewed_exchange(2, 3, 1, 4.0);
    skewed_exchange(2, 4, 1, 5.0);
    fill_idle[4] = 1'b1;
    check_status(2);
    align(2, 2, -6.0 * RCK_NOM);
    expect_skew_ns(2, -6.0 * RCK_NOM);
    check_status(2);
    skewed_exchange(2, 3, 2, 4.0);
    wait_reset_slot(2, RX);
    dir_reset_pulse(2, RX, 16);
    reg_check(port_addr(2, O_STATUS));
    wait_quiet(2);
    check_status(2);
    align(2, 2, -6.0 * RCK_NOM);
    expect_skew_ns(2, -6.0 * RCK_NOM);
    check_status(2);
    enable_port(2);
    fill_idle[5] = 1'b0;
    skewed_exchange(2, 5, 1, 4.0);
    fill_idle[5] = 1'b1;
    check_status(2);

    // ten words twice on a tracking port
    enable_port(3);
    tx = {w_frame(1, 1)};
    rx = {};
    send_wait(3, tx, rx);
    align(3, 1, 10.0 * RCK_NOM);
    check_status(3);
    expect_tracking(3, 1'b1, 1'b0);
    check_sample(3, 1);
    align(3, 2, -10.0 * RCK_NOM);
    check_status(3);
    expect_tracking(3, 1'b0, 1'b1);
    clear_status(3);

    // Each disarm alone between two out-of-range pairs on port 1. The port
    // returns to zero first, because a ten-word pair against a skew of -10
    // does not fit one frame window at 0.909 ns.
    align(1, 19, rx_lag(1));
    expect_skew_ns(1, rx_lag(1));
    pending_cases(1);

    // overflow of the receive buffer of port 3 from a clock far above its range
    begin
      real t_from = $realtime;
      model.expect_overflow(3, RX, t_from, t_from + 400.0);
      rck_period[7] = 0.5;
      wait_cycles(120);
      rck_period[7] = RCK_NOM;
      wait_cycles(200);
      check_status(3);
      reg_check(port_addr(3, O_WORDS_RX));
      clear_status(3);
      check_status(3);
    end
    enable_port(3);
    tx = {w_frame(2, 1)};
    rx = {};
    send_wait(3, tx, rx);
    check_sample(3, 2);

    // credits waiting on the skew, rx leading
    align(0, 5, -6.0 * RCK_NOM + rx_lag(0));
    expect_skew_ns(0, -6.0 * RCK_NOM + rx_lag(0));
    enable_port(0);
    waiting_credits(0, 7, 12, 4.0);
    for (int p = 0; p < 4; p++) check_status(p);
  endtask

  // ----------------------------------------------------------------
  // Sustained workload at +200 and -200 ppm
  // ----------------------------------------------------------------
  task automatic drift_port0(int windows);
    longint n;
    for (int i = 0; i < windows; i++) begin
      int phase = (i / 16) % 8;
      link_rx_delay[0] = (phase < 4) ? phase : 8 - phase;
      link_window(0, i, n);
      wait_edge(model.sample_edge(0, n) - 20);
    end
  endtask

  task automatic test_workload();
    real  ratio;
    real  lowest = 1.0e9;
    bit [31:0] words;
    set_clock(0, RCK_FAST, 0.5, 0.31);
    set_clock(1, RCK_SLOW, 0.5, 0.77);
    set_clock(2, RCK_SLOW, 0.5, 0.12);
    set_clock(3, RCK_FAST, 0.5, 0.95);
    set_clock(4, RCK_FAST, 0.5, 0.44);
    set_clock(5, RCK_FAST, 0.5, 0.58);
    set_clock(6, RCK_SLOW, 0.5, 0.26);
    set_clock(7, RCK_SLOW, 0.5, 1.03);
    power_up(1'b0);
    all_fill(1'b1);
    for (int p = 1; p < 4; p++) model.set_skew_hint(p, -3, 3);
    model.set_skew_hint(0, -3, 10);
    configure(1, 0, 6, 8, 4'hD);
    for (int p = 0; p < 4; p++) begin
      link_init(p, 4000 + 17 * p);
      link_load_start(p);
      enable_port(p);
    end
    link_marker_every   = 4;
    link_nak_percent    = 4;
    link_return_percent = 40;
    link_tx_words       = 6;
    link_rx_words       = 6;
    tready_mode    = TREADY_RANDOM;
    tready_percent = 85;
    for (int s = 0; s < STREAMS; s++) offered[s] = 0;
    fork
      drift_port0(300);
      link_run(1, 300);
      link_run(2, 300);
      link_run(3, 300);
    join

    // stop offering and drain
    all_fill(1'b0);
    wait_cycles(200);
    tready_mode = TREADY_HIGH;
    for (int p = 0; p < 4; p++) begin
      for (int dir = 0; dir < 2; dir++) begin
        int s = 2 * p + dir;
        reg_rd(port_addr(p, dir == TX ? O_WORDS_TX : O_WORDS_RX), words);
        ratio = real'(words) / real'(offered_total[s]);
        $display("stream %0d: %0d words offered, %0d counted", s, offered_total[s], words);
        if (ratio < lowest) lowest = ratio;
      end
      check_status(p);
    end
    reg_check(A_EVENT_STATUS);
    $display("FIGURE accepted_words_per_cycle %.4f", lowest);
    $display("FIGURE cycles %0d", cycle);
    if (lowest < 1.0) error($sformatf("accepted words per offered cycle %.4f is below 1.0", lowest));
  endtask

  // ----------------------------------------------------------------
  // Each reset alone, at its minimum length, in mid-traffic
  // ----------------------------------------------------------------
  // Waits until a reset asserted now keeps clear of the samples of port p.
  task automatic wait_reset_slot(int p, int dir);
    real span = 3.0 * rck_period[2 * p + dir] + 8.0;
    forever begin
      @(posedge clk_core);
      begin
        bit ok = 1'b1;
        for (longint e = cycle - 2; e <= cycle + $rtoi(span / core_period) + 4; e++) begin
          int o = slot_offset(e, p);
          if (o >= 26 || o <= 2) ok = 1'b0;
        end
        if (ok) return;
      end
    end
  endtask

  task automatic owe_credits(int p, int v, int count);
    bit [71:0] tx[$];
    bit [71:0] rx[$];
    rx = {};
    for (int i = 0; i < count; i += 8) begin
      tx = {};
      for (int j = i; j < i + 8 && j < count; j++) tx.push_back(w_frame(v, j + 1));
      send_wait(p, tx, rx);
    end
  endtask

  task automatic return_credits(int p, int v, int count);
    bit [71:0] tx[$];
    bit [71:0] rx[$];
    tx = {};
    rx = {};
    for (int i = 0; i < count; i += 4) rx.push_back(w_credit(v, (count - i < 4) ? count - i : 4));
    rx.push_back(w_ack(v, count));
    send_wait(p, tx, rx);
  endtask

  task automatic test_reset_alone();
    bit [31:0] value;
    bit [71:0] tx[$];
    bit [71:0] rx[$];
    real duty = 0.45 + 0.1 * ($urandom_range(0, 100) / 100.0);
    for (int s = 0; s < STREAMS; s++) set_clock(s, RCK_NOM, duty, 0.1 + 0.173 * (s / 2));
    power_up(1'b0);
    all_fill(1'b1);
    configure(1, 0, 5, 6, 4'hF);
    for (int p = 0; p < 4; p++) begin
      link_init(p, 0);
      enable_port(p);
    end
    fork
      link_run(0, 1000);
      link_run(2, 1000);
      begin

        // transmit reset of port 1 with 24 credits outstanding and a replay
        owe_credits(1, 3, 24);
        tx = {};
        rx = {w_nak(3, 23)};
        send_wait(1, tx, rx);
        tx = {w_frame(3, 23), w_frame(3, 24)};
        rx = {};
        send_wait(1, tx, rx);
        check_sample(1, 3);
        wait_quiet(1);
        wait_reset_slot(1, TX);
        dir_reset_pulse(1, TX, 16);
        reg_check(port_addr(1, O_STATUS));
        check_status(1);
        enable_port(1);
        return_credits(1, 3, 24);
        check_sample(1, 3);
        check_status(1);
        clear_status(1);

        // receive reset of port 3 with 16 credits outstanding
        owe_credits(3, 5, 16);
        wait_quiet(3);
        wait_reset_slot(3, RX);
        dir_reset_pulse(3, RX, 16);
        reg_check(port_addr(3, O_STATUS));
        reg_check(port_addr(3, O_WORDS_RX));
        check_status(3);
        enable_port(3);
        return_credits(3, 5, 16);
        check_sample(3, 5);
        check_status(3);
        reg_check(port_addr(3, O_WORDS_RX));

        // register reset during a read; the core runs on
        fork
          begin
            bit [31:0] unused;
            reg_access(1'b0, A_LEAK, 32'd0, unused, PLACE_ANY, 0, 1'b0);
          end
          begin
            wait_request();
            repeat (2) @(negedge clk_reg);
            reg_reset_pulse(8);
          end
        join
        reg_check(A_LEAK);
        reg_check(A_ID);

        // core reset with credits outstanding on port 1
        link_nak_percent = 0;
        owe_credits(1, 3, 40);
        fork
          begin
            core_reset_pulse(80);
          end
          begin
            while (rst_core_n !== 1'b0) @(posedge clk_core);
            while (rst_core_n !== 1'b1) @(posedge clk_core);
            reg_check(A_ID);
          end
        join
        link_stop[0] = 1'b1;
        link_stop[2] = 1'b1;
      end
    join
    wait_cycles(100);
    for (int p = 0; p < 4; p++) begin
      check_status(p);
      reg_check(port_addr(p, O_WORDS_TX));
      reg_check(port_addr(p, O_WORDS_RX));
    end
    reg_check(A_STORM);
    configure(1, 2, 5, 6, 4'hF);
    enable_port(1);
    return_credits(1, 3, 40);
    check_sample(1, 3);
    check_status(1);
    wait_cycles(32 * VC * 2);
    tx = {w_frame(3, 41)};
    rx = {};
    wait_next_sample(1, 3);
    send_wait(1, tx, rx);
    wait_cycles(32 * VC * 2);
    tx = {};
    rx = {w_ack(3, 41), w_credit(3, 1)};
    wait_next_sample(1, 3);
    send_wait(1, tx, rx);
    check_sample(1, 3);
    check_status(1);

    // transmit clock of port 0 stopped across a core reset
    stopped_clock_case(0.0, 1'b1, 1'b1);
    stopped_clock_case(50.0, 1'b0, 1'b1);
    stopped_clock_case(0.0, 1'b0, 1'b0);
    stopped_clock_case(50.0, 1'b1, 1'b0);
  endtask

  // ----------------------------------------------------------------
  // Recovered clock stopped across a core reset
  // ----------------------------------------------------------------
  task automatic expect_read(bit [11:0] addr, bit [31:0] mask, bit [31:0] expected, string step);
    bit [31:0] value;
    reg_rd(addr, value);
    if ((value & mask) !== expected)
      error($sformatf("%s: read of %h returned %h, expected %h in bits %h", step, addr, value,
                      expected, mask));
  endtask

  // Credits and frames in flight of VC v in the next record of port p.
  task automatic expect_record(int p, int v, int credits, int inflight, string step);
    bit [31:0] low;
    bit [31:0] high;
    wait_next_sample(p, v);
    reg_wr(A_TL_SELECT, (model.last_sample_entry[p][v] << 8) | p);
    reg_rd(A_TL_LO, low);
    reg_rd(A_TL_HI, high);
    if ({high[2:0], low[31:23]} != credits || low[22:11] != inflight)
      error($sformatf("%s: record of port %0d vc %0d holds %0d credits and %0d in flight, expected %0d and %0d",
                      step, p, v, {high[2:0], low[31:23]}, low[22:11], credits, inflight));
  endtask

  // Waits a quarter period into the next phase of stream s at the level.
  task automatic wait_level(int s, bit level);
    if (level) @(posedge rck_line[s]);
    else @(negedge rck_line[s]);
    #(0.25 * rck_period[s]);
  endtask

  // New frames 1 to 20 on VC 0 of port 0, one per transmit clock cycle from t.
  task automatic frame_burst(real t);
    item_t item;
    for (int i = 1; i <= 20; i++) begin
      item.data    = w_frame(0, i);
      item.cap_min = t;
      item.cap_max = t + 24.0 * RCK_SLOW;
      item.pair    = 1'b0;
      stream_q[0].push_back(item);
    end
    while (stream_q[0].size() != 0) @(posedge clk_core);
    wait_quiet(0);
    wait_cycles(20);
  endtask

  // The transmit clock of port 0 stops at the given level, delay ns into a
  // core reset, and an enable written while it is stopped must be refused.
  // With enable_again the port is enabled once the handshake has ended and
  // must track and count a burst. Otherwise the burst starts with the clock
  // and the port must stay untracked.
  task automatic stopped_clock_case(real delay, bit level, bit enable_again);
    string     name = $sformatf("clock stopped %0.f ns into the core reset", delay);
    bit [31:0] value;
    real       t_fall;
    real       t_release;
    real       t_run;

    // port 0 transmit idle, no access under way
    fill_idle[0] = 1'b0;
    wait_quiet(0);
    while (rq_pending) @(posedge clk_core);

    // core reset of 100 ns or more, the clock stopped at its level
    if (delay == 0.0) begin
      wait_level(0, level);
      rst_core_n = 1'b0;
      rck_stop[0] = 1'b1;
      model.clock_stopped(0);
      t_fall = $realtime;
    end else begin
      @(negedge clk_core);
      rst_core_n = 1'b0;
      t_fall = $realtime;
      #(delay);
      wait_level(0, level);
      rck_stop[0] = 1'b1;
      model.clock_stopped(0);
    end
    #((t_fall + 100.0 > $realtime + 50.0) ? t_fall + 100.0 - $realtime : 50.0);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    t_release  = $realtime;
    while (model.core_in_reset) @(posedge clk_core);

    // clear and enable 300 ns after the release, refused
    reg_wr(A_STALL, 2);
    #(t_release + 300.0 - $realtime);
    clear_status(0);
    enable_port(0);
    expect_read(A_ENABLE, 32'h1, 32'h0, {name, ", enable while stopped"});
    expect_read(port_addr(0, O_STATUS), 32'hFF, 32'h0, {name, ", enable while stopped"});
    reg_check(port_addr(0, O_RING));

    // the clock runs again 500 ns later
    #(500.0);
    rck_stop[0] = 1'b0;
    t_run = $realtime;
    model.clock_restarted(0, TX, t_run, rck_period[0]);

    if (enable_again) begin
      wait_edge(model.handshake_until[0] + 1);
      enable_port(0);
      expect_read(A_ENABLE, 32'h1, 32'h1, {name, ", enable after the restart"});

      // The burst straddles one or two records, which must not sample VC 0.
      while (model.vc_ptr[0] == 0 || model.vc_ptr[0] == VC - 1) @(posedge clk_core);
      frame_burst($realtime);
      expect_read(A_ENABLE, 32'h1, 32'h1, {name, ", after the burst"});
      expect_read(port_addr(0, O_STATUS), 32'h7F, 32'h01, {name, ", after the burst"});
      expect_read(port_addr(0, O_WORDS_TX), 32'hFFFF_FFFF, 32'd20, {name, ", after the burst"});
      expect_record(0, 0, 20, 20, {name, ", after the burst"});
    end else begin
      frame_burst(t_run);
      expect_read(A_ENABLE, 32'h1, 32'h0, {name, ", burst from the restart"});
      expect_read(port_addr(0, O_STATUS), 32'hFF, 32'h00, {name, ", burst from the restart"});
      reg_rd(port_addr(0, O_WORDS_TX), value);
      $display("%.1f ns  %s: %0d of 20 words from the restart counted, port untracked",
               $realtime, name, value);
    end
  endtask

  // ----------------------------------------------------------------
  // Resets from a random start and across clock-crossing transfers
  // ----------------------------------------------------------------
  task automatic restart_link(int p);
    while (link_active[p] != 0) @(posedge clk_core);
    link_stop[p] = 1'b0;
    link_init(p, 0);
    enable_port(p);
  endtask

  task automatic test_reset_phase();
    bit [31:0] value;
    for (int s = 0; s < STREAMS; s++)
      set_clock(s, (s / 2 == 0) ? RCK_FAST : ((s / 2 == 1) ? RCK_SLOW : RCK_NOM),
                0.45 + 0.1 * ($urandom_range(0, 100) / 100.0), 0.05 + 0.211 * (s / 2));
    power_up(1'b1);
    configure(1, 0, 5, 6, 4'hF);
    for (int p = 0; p < 4; p++) restart_link(p);
    fork
      link_run(0, 2000);
      link_run(1, 2000);
      link_run(2, 2000);
      link_run(3, 2000);
      begin

        // register reset in each clk_reg cycle of a handshake
        for (int i = 0; i < 8; i++) begin
          fork
            begin
              bit [31:0] unused;
              reg_access(1'b0, A_STORM, 32'd0, unused, PLACE_ANY, 0, 1'b0);
            end
            begin
              wait_request();
              repeat (i) @(negedge clk_reg);
              reg_reset_pulse(8);
            end
          join
          reg_check(A_ID);
          reg_check(A_STORM);
        end

        // direction resets at stepped phases against the words in flight
        for (int i = 0; i < 8; i++) begin
          int p   = i % 4;
          int dir = (i / 4) % 2;
          link_stop[p] = 1'b1;
          wait_quiet(p);
          wait_reset_slot(p, dir);
          #(0.37 * real'(i));
          dir_reset_pulse(p, dir, 16);
          reg_check(port_addr(p, O_STATUS));
          reg_check(port_addr(p, dir == TX ? O_WORDS_TX : O_WORDS_RX));
          restart_link(p);
          fork
            automatic int q = p;
            link_run(q, 2000);
          join_none
        end
        for (int p = 0; p < 4; p++) link_stop[p] = 1'b1;
      end
    join
    for (int p = 0; p < 4; p++) wait_quiet(p);

    // core reset in each phase of a register write
    for (int i = 0; i < 10; i++) begin
      int k = 1 + i % 3;
      fork
        begin
          bit [31:0] unused;
          reg_access(1'b1, A_WINDOW, k, unused, PLACE_ANY, 0, 1'b0);
        end
        begin
          wait_request();
          repeat (2 + 5 * i) @(negedge clk_core);
          core_reset_pulse(80);
        end
      join
      reg_access(1'b0, A_WINDOW, 32'd0, value, PLACE_ANY, 0, 1'b0);
      if (value != 0 && value != k)
        error($sformatf("WINDOW after a core reset during its write reads %0d, not 0 or %0d", value, k));
      model.reg_write(A_WINDOW, value, cycle);
      reg_check(A_ID);
      reg_check(A_WINDOW);
      reg_check(port_addr(i % 4, O_WORDS_TX));
      reg_check(port_addr(i % 4, O_WORDS_RX));
    end

    // register reset as the core leaves reset with a write waiting
    for (int i = 0; i < 2; i++) begin
      bit [31:0] data = 32'h0A50 + i;
      fork
        begin
          bit [31:0] unused;
          reg_access(1'b1, A_STORM, data, unused, PLACE_ANY, 0, 1'b0);
        end
        begin
          wait_request();
          rst_core_n = 1'b0;
          repeat (84) @(negedge clk_core);
          @(negedge clk_reg);

          // The master may change the payload once reg_req is low, so the
          // waiting write must still land on the address it was raised with.
          rst_reg_n = 1'b0;
          reg_abort = 1'b1;
          reg_req   = 1'b0;
          reg_addr  = A_LEAK;
          reg_wdata = 32'h0000_0C33;
          repeat (8 + 8 * i) @(negedge clk_core);
          rst_core_n = 1'b1;
          repeat (8) @(negedge clk_reg);
          rst_reg_n = 1'b1;
          reg_abort = 1'b0;
        end
      join
      reg_access(1'b0, A_STORM, 32'd0, value, PLACE_ANY, 0, 1'b0);
      if (value != 0 && value != data)
        error($sformatf("STORM after a write held across both resets reads %h, not 0 or %h", value, data));
      model.reg_write(A_STORM, value, cycle);
      reg_check(A_LEAK);
      reg_check(A_STORM);
    end

    // Enables of untracked port 0 with the load edge one edge before, on and
    // one edge after its sample. Each is placed by its exact edge Q, since a
    // range of slots lands on other edges when Q moves 11 edges per clk_reg
    // cycle (0.909 ns) rather than 10. The model is left out of them,
    // because it only knows the enable's edge to a few cycles, and the RING
    // register is checked directly instead.
    for (int lead = -1; lead <= 1; lead++) begin
      int        load_slot = (32 + lead) % 32;
      int        q_slot    = (load_slot - ENABLE_LOAD_Q + 32) % 32;
      bit [31:0] ring_old;
      bit [31:0] ring_new;
      bit [31:0] unused;
      reg_access(1'b0, port_addr(0, O_RING), 32'd0, ring_old, PLACE_ANY, 0, 1'b0);

      reach_q_slot(0, q_slot);
      place_slot_lo = (q_slot + cal_lo) % 32;
      place_slot_hi = place_slot_lo;
      reg_access(1'b1, A_ENABLE, 32'h1, unused, PLACE_SLOT, 0, 1'b0);
      if (slot_offset(request_q, 0) != q_slot)
        error($sformatf("bench: enable placed with Q at slot offset %0d, not %0d",
                        slot_offset(request_q, 0), q_slot));
      wait_cycles(3 * 32);
      reg_access(1'b0, port_addr(0, O_RING), 32'd0, ring_new, PLACE_ANY, 0, 1'b0);

      // A fresh rotation starts at VC 0 and never breaks, so the fill
      // count equals the records written since the enable.
      if (ring_old[16:8] != 0 || ring_new[16:8] != 9'((ring_new[7:0] - ring_old[7:0]) & 8'hFF) ||
          ring_new[16:8] == 0)
        error($sformatf("enable with its load edge at slot offset %0d: RING %h before and %h after, fill and write pointer disagree",
                        load_slot, ring_old, ring_new));
      wait_reset_slot(0, TX);
      dir_reset_pulse(0, TX, 16);
      wait_cycles(40);
    end

    // enable after a core reset that cleared the start values
    for (int v = 0; v < VC; v++) set_start(0, v, 4095, 4095, 4095);
    core_reset_pulse(80);
    configure(1, 0, 5, 6, 4'hF);
    enable_port(0);

    // A first frame and a nak of it on every VC. A VC left at 4095 frames
    // in flight would take the nak as outside its window.
    for (int half = 0; half <= (VC + 7) / 8; half++) begin
      bit [71:0] tx[$];
      bit [71:0] rx[$];
      for (int v = 8 * half; v < 8 * half + 8 && v < VC; v++) tx.push_back(w_frame(v, 1));
      for (int v = 8 * half - 8; v < 8 * half && v < VC; v++)
        if (v >= 0) rx.push_back(w_nak(v, 1));
      send_wait(0, tx, rx);
    end
    check_status(0);

    // every reset together in mid-traffic
    for (int p = 0; p < 4; p++) restart_link(p);
    fork
      link_run(0, 40);
      link_run(1, 40);
      link_run(2, 40);
      link_run(3, 40);
      begin
        wait_cycles(400 + $urandom_range(0, 31));
        fork
          begin
            bit [31:0] unused;
            reg_access(1'b0, A_LEAK, 32'd0, unused, PLACE_ANY, 0, 1'b0);
          end
          begin
            wait_request();
            #(real'($urandom_range(0, 8)) + 0.1);
            rst_core_n = 1'b0;
            rst_reg_n  = 1'b0;
            reg_abort  = 1'b1;
            reg_req    = 1'b0;
            for (int p = 0; p < 4; p++) begin
              model.dir_reset(p, TX, $realtime, $realtime + 16.0 * rck_period[2 * p], rck_period[2 * p]);
              model.dir_reset(p, RX, $realtime, $realtime + 16.0 * rck_period[2 * p + 1], rck_period[2 * p + 1]);
            end
            rst_tx_n = 4'h0;
            rst_rx_n = 4'h0;
            #(16.0 * RCK_SLOW + 0.01);
            rst_tx_n = 4'hF;
            rst_rx_n = 4'hF;
            @(negedge clk_reg);
            @(negedge clk_reg);
            repeat (7) @(negedge clk_reg);
            rst_reg_n = 1'b1;
            reg_abort = 1'b0;
            @(negedge clk_core);
            rst_core_n = 1'b1;
          end
        join
        for (int p = 0; p < 4; p++) link_stop[p] = 1'b1;
      end
    join
    reg_check(A_ID);
    for (int p = 0; p < 4; p++) begin
      wait_quiet(p);
      check_status(p);
    end
    configure(1, 0, 5, 6, 4'hF);
    for (int p = 0; p < 4; p++) restart_link(p);
    fork
      link_run(0, 24);
      link_run(1, 24);
      link_run(2, 24);
      link_run(3, 24);
    join
    for (int p = 0; p < 4; p++) check_status(p);
  endtask

  // ----------------------------------------------------------------
  // Cases found by the protocol models
  // ----------------------------------------------------------------
  // A frame start and an rx message of one VC, captured on one edge of the
  // port's two clocks, which the bench runs in phase.
  task automatic send_paired(int p, bit [71:0] tx_word, bit [71:0] rx_word);
    longint n;
    send_pair(p, TX, tx_word, rx_word, 0.0, n, 1'b1);
    wait_edge(model.sample_edge(p, n) + 1);
  endtask

  // Frame starts that are new to the old tables and behind the loaded
  // acked point, captured from lead ns around the core edge of the enable.
  task automatic enable_burst(int p, int v, int credits, int newest, real lead);
    int     first = (model.newest[p][v] + 1) & 4095;
    int     seen;
    item_t  item;
    set_start(p, v, credits, 0, newest);
    wait_quiet(p);
    model.allow_retx_slack(p, 10);
    place_slot_lo = 4;
    place_slot_hi = 8;
    seen = requests_raised;
    fork
      reg_wr(A_ENABLE, 32'(1) << p, PLACE_SLOT, p);
      begin
        while (requests_raised == seen) @(posedge clk_core);
        for (int i = 0; i < 10; i++) begin
          item.data    = w_frame(v, first + i);
          item.cap_min = model.edge_time(request_edge) + lead;
          item.cap_max = item.cap_min + 40.0;
          item.pair    = 1'b0;
          stream_q[2 * p].push_back(item);
        end
      end
    join
    wait_quiet(p);
    check_sample(p, v);
  endtask

  task automatic test_rules();
    bit [71:0] tx[$];
    bit [71:0] rx[$];
    bit [71:0] none[$];
    longint    n;
    power_up(1'b0);
    all_fill(1'b1);
    configure(1, 0, 0, 0, 4'hF);
    enable_port(0);

    // nak of newest+1 after a replayed copy, and the window's far edge
    tx = {w_frame(1, 1)};
    rx = {};
    send_wait(0, tx, rx);
    send_wait(0, tx, rx);
    tx = {};
    rx = {w_nak(1, 2)};
    send_wait(0, tx, rx);
    check_sample(0, 1);
    check_status(0);
    rx = {w_nak(1, 3)};
    send_wait(0, tx, rx);
    check_sample(0, 1);
    check_status(0);
    clear_status(0);

    // retransmissions at and behind the acked point
    tx = {w_frame(2, 1), w_frame(2, 2), w_frame(2, 3)};
    rx = {};
    send_wait(0, tx, rx);
    tx = {};
    rx = {w_ack(2, 2)};
    send_wait(0, tx, rx);
    send_pair(0, RX, w_ack(2, 3), w_frame(2, 3), 1.3, n);
    wait_edge(model.sample_edge(0, n) + 1);
    tx = {w_frame(2, 2), w_frame(2, (3 - 2047) & 4095)};
    rx = {};
    send_wait(0, tx, rx);
    check_sample(0, 2);
    check_status(0);
    tx = {w_frame(2, (3 - 2048) & 4095)};
    send_wait(0, tx, rx);
    check_sample(0, 2);
    check_status(0);
    clear_status(0);
    for (int first = 3; first < VC; first += 6) begin
      int last = (first + 5 < VC - 1) ? first + 5 : VC - 1;
      tx = {};
      rx = {};
      for (int v = first; v <= last; v++) begin
        tx.push_back(w_frame(v, 1));
        tx.push_back(w_frame(v, 2));
        rx.push_back(w_ack(v, 2));
      end
      send_wait(0, tx, none);
      send_wait(0, none, rx);
      tx = {};
      for (int v = first; v <= last; v++) tx.push_back(w_frame(v, 1));
      send_wait(0, tx, none);
    end
    check_status(0);

    // start values read, a return and an ack slip in, the procedure redone
    tx = {w_frame(0, 1), w_frame(0, 2), w_frame(0, 3), w_frame(0, 4), w_frame(0, 5)};
    rx = {};
    send_wait(1, tx, rx);
    set_start(1, 0, 5, 5, 5);
    tx = {};
    rx = {w_credit(0, 2), w_ack(0, 2)};
    send_wait(1, tx, rx);
    enable_port(1);
    wait_quiet(1);
    tx = {w_frame(0, 3)};
    rx = {w_ack(0, 9)};
    send_wait(1, tx, rx);
    check_sample(1, 0);
    check_status(1);
    set_start(1, 0, 3, 3, 5);
    enable_port(1);
    wait_quiet(1);
    check_sample(1, 0);
    check_status(1);
    reg_check(port_addr(1, O_RING));
    tx = {};
    rx = {w_credit(0, 3), w_ack(0, 5)};
    send_wait(1, tx, rx);
    check_sample(1, 0);
    check_status(1);
    clear_status(1);

    // enable with no start values while a credit is outstanding
    tx = {w_frame(3, 1)};
    rx = {};
    send_wait(2, tx, rx);
    enable_port(2);
    wait_quiet(2);
    tx = {};
    rx = {w_credit(3, 1)};
    send_wait(2, tx, rx);
    check_status(2);
    tx = {w_frame(3, 2)};
    rx = {};
    send_wait(2, tx, rx);
    check_status(2);
    clear_status(2);

    // frame start and rx message of one VC in one cycle
    set_start(3, 4, 4095, 1, 10);
    enable_port(3);
    wait_quiet(3);
    send_paired(3, w_frame(4, 11), w_credit(4, 1));
    send_paired(3, w_frame(5, 1), w_credit(5, 1));
    send_paired(3, w_frame(6, 1), w_ack(6, 1));
    send_paired(3, w_frame(7, 1), w_nak(7, 2));
    send_paired(3, w_frame(4, 12), w_credit(4, 0));
    check_sample(3, 4);
    check_sample(3, 5);
    check_sample(3, 6);
    check_sample(3, 7);
    check_status(3);
    send_paired(3, w_frame(8, 1), w_credit(8, 2));
    send_paired(3, w_frame(9, 1), w_ack(9, 2));
    check_sample(3, 8);
    check_status(3);
    clear_status(3);
    send_paired(3, w_frame(9, 2), w_nak(9, 3));
    for (int v = 10; v < VC; v++) send_paired(3, w_frame(v, 1), w_nak(v, 2));
    check_sample(3, 9);
    check_status(3);

    // enable with frame starts in the pipeline
    enable_burst(2, 9, 7, 1000, -4.0);
    enable_burst(2, 10, 6, 1500, -3.4);
    enable_burst(2, 11, 5, 2000, -2.8);
    check_status(2);
    for (int v = 0; v < 4; v++) begin
      tx = {w_frame(v, 1), w_frame(v, 2), w_frame(v, 3)};
      rx = {};
      send_wait(2, tx, rx);
      tx = {};
      rx = {w_ack(v, 1)};
      send_wait(2, tx, rx);
      wait_cycles(400);
      rx = {w_nak(v, 2)};
      send_wait(2, tx, rx);
      check_sample(2, v);
    end
    check_status(2);

    // Tracking lost with an underflowing return or a bad ack just ahead. A
    // first out-of-range pair arms the skew error for the pair that stops it.
    align(1, 5, 10.0 * RCK_NOM);
    check_status(1);
    tx = {w_marker(7)};
    rx = {};
    for (int i = 0; i < 9; i++) rx.push_back(idle_word(RX));
    rx.push_back(w_credit(2, 5));
    rx.push_back(idle_word(RX));
    rx.push_back(w_marker(7));
    send_wait(1, tx, rx);
    check_status(1);
    if (model.tracking[1] || !model.underflow[1]) error("bench: port 1 kept tracking");
    clear_status(1);
    enable_port(1);
    wait_quiet(1);
    align(1, 6, 10.0 * RCK_NOM);
    tx = {w_marker(8)};
    rx = {};
    for (int i = 0; i < 10; i++) rx.push_back(idle_word(RX));
    rx.push_back(w_ack(3, 9));
    rx.push_back(w_marker(8));
    send_wait(1, tx, rx);
    check_status(1);
    clear_status(1);
    for (int p = 0; p < 4; p++) check_status(p);
  endtask

  // ----------------------------------------------------------------
  // Wide values: skew at six words, long windows, idle at its limit
  // ----------------------------------------------------------------
  task automatic hold_skew(int p, int first, real delta);
    for (int i = 0; i < 48; i++) begin
      align(p, first + i, delta);
      reg_check(port_addr(p, O_STATUS));
    end
    expect_skew_ns(p, delta);
  endtask

  task automatic test_ranges();
    bit [71:0] tx[$];
    bit [71:0] rx[$];
    bit [71:0] none[$];
    power_up(1'b0);
    all_fill(1'b1);
    configure(0, 4095, 0, 0, 4'hF);

    // markers pass every buffer entry while either direction waits
    fork
      hold_skew(0, 0, -6.0 * RCK_NOM);
      hold_skew(3, 0, 6.0 * RCK_NOM);
    join
    check_status(0);
    check_status(3);
    fork
      hold_skew(0, 48, 6.0 * RCK_NOM);
      hold_skew(3, 48, -6.0 * RCK_NOM);
    join
    align(0, 96, 0.0);
    align(3, 96, 0.0);
    check_status(0);
    check_status(3);

    // frames in flight and credits far above one byte on every VC
    for (int v = 0; v < VC; v++) begin
      set_start(0, v, 300 + 7 * v, 300 + v, 300 + v);
      set_start(3, v, 3000 + 7 * v, 2400 + v, 2400 + v);
    end
    enable_port(0);
    enable_port(3);
    wait_quiet(0);
    wait_quiet(3);
    for (int half = 0; half < 2; half++) begin
      tx = {};
      rx = {};
      for (int v = 8 * half; v < 8 * half + 8; v++) rx.push_back(w_ack(v, 280 + v));
      send_wait(0, tx, rx);
      for (int v = 8 * half; v < 8 * half + 8; v++) tx.push_back(w_frame(v, 2401 + v));
      send_wait(3, tx, none);
      tx = {};
      rx = {};
      for (int v = 8 * half; v < 8 * half + 8; v++) rx.push_back(w_ack(v, 2380 + v));
      send_wait(3, tx, rx);
    end
    check_sample(0, 13);
    check_sample(3, 13);
    check_status(0);
    check_status(3);

    // no progress until idle saturates and the stall flags rise at the top threshold
    wait_cycles(16 * 4096 + 600);
    check_sample(0, 10);
    check_sample(3, 10);
    check_sample(3, 2);
    tx = {};
    rx = {w_credit(10, 255), w_ack(10, 2400 + 10)};
    send_wait(3, tx, rx);
    check_sample(3, 10);
    for (int p = 0; p < 4; p++) check_status(p);
  endtask

  // ----------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------
  initial begin
    real period_arg;
    errors        = 0;
    checks        = 0;
    cycle         = 0;
    core_period   = 1.0;
    core_low_seen = 1'b0;
    tready_mode   = TREADY_HIGH;
    tready_percent = 100;
    if (!$value$plusargs("test=%s", test_name)) test_name = "protocol";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace_registers = $test$plusargs("trace_registers");
    trace_words     = $test$plusargs("trace") && !trace_registers && !$test$plusargs("trace_model");
    model_trace     = $test$plusargs("trace_model");
    watchdog_ns = (test_name == "ranges") ? 160000.0 : 80000.0;
    if (test_name == "backpressure") watchdog_ns = 800000.0;
    if ($value$plusargs("period_ns=%f", period_arg)) core_period = period_arg;
    void'($urandom(seed));
    seed_process(PROCESS_MAIN);
    model = new(VC, core_period);
    model.trace = model_trace;
    for (int s = 0; s < STREAMS; s++) begin
      set_clock(s, RCK_NOM, 0.5, 0.11);
      fill_idle[s]     = 1'b0;
      offered[s]       = 0;
      offered_total[s] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      latency_seen[p]  = 0;
      link_marker[p]   = -1;
      link_stop[p]     = 0;
      link_active[p]   = 0;
      link_rx_delay[p] = 0;
    end
    link_marker_every   = 0;
    link_nak_percent    = 5;
    link_return_percent = 45;
    link_tx_words       = 6;
    link_rx_words       = 6;
    $display("test %s seed %0d core period %.4f ns vc_count %0d", test_name, seed, core_period, VC);
    run_started = 1'b1;
    if (!(test_name inside {"protocol", "rules", "ranges", "detect", "backpressure", "timeline", "skew",
                            "workload", "reset_alone", "reset_phase"})) begin
      error($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // Each test has its own process, which keeps the simulator's coroutines small.
  initial begin : run_protocol
    wait (run_started);
    seed_process(PROCESS_TEST);
    if (test_name == "protocol") begin
      test_protocol();
      finish_run();
    end
  end

  initial begin : run_rules
    wait (run_started);
    seed_process(PROCESS_TEST);
    if (test_name == "rules") begin
      test_rules();
      finish_run();
    end
  end

  initial begin : run_ranges
    wait (run_started);
    seed_process(PROCESS_TEST);
    if (test_name == "ranges") begin
      test_ranges();
      finish_run();
    end
  end

  initial begin : run_detect
    wait (run_started);
    seed_process(PROCESS_TEST);
    if (test_name == "detect") begin
      test_detect();
      finish_run();
    end
  end

  initial begin : run_backpressure
    wait (run_started);
    seed_process(PROCESS_TEST);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin : run_timeline
    wait (run_started);
    seed_process(PROCESS_TEST);
    if (test_name == "timeline") begin
      test_timeline();
      finish_run();
    end
  end

  initial begin : run_skew
    wait (run_started);
    seed_process(PROCESS_TEST);
    if (test_name == "skew") begin
      test_skew();
      finish_run();
    end
  end

  initial begin : run_workload
    wait (run_started);
    seed_process(PROCESS_TEST);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin : run_reset_alone
    wait (run_started);
    seed_process(PROCESS_TEST);
    if (test_name == "reset_alone") begin
      test_reset_alone();
      finish_run();
    end
  end

  initial begin : run_reset_phase
    wait (run_started);
    seed_process(PROCESS_TEST);
    if (test_name == "reset_phase") begin
      test_reset_phase();
      finish_run();
    end
  end

  initial begin : watchdog
    wait (run_started);
    #(watchdog_ns);
    error($sformatf("watchdog after %.0f ns", watchdog_ns));
    finish_run();
  end

  task automatic finish_run();
    foreach (model.faults[i])
      error($sformatf("bench placement: %s", model.faults[i]));
    $display("%0d output checks, %0d register reads checked, %0d events taken, %0d compares",
             checks, reads_checked, events_seen, model.compares);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
