// ----------------------------------------------------------------
// cfm_ref.sv
// Reference model of the credit-flow monitor
// ----------------------------------------------------------------

package cfm_ref;

  // ----------------------------------------------------------------
  // Sizes and encodings
  // ----------------------------------------------------------------
  localparam int PORTS       = 4;
  localparam int MAX_VC      = 16;
  localparam int RING_SIZE   = 256;
  localparam int QUEUE_DEPTH = 16;
  localparam int TX          = 0;
  localparam int RX          = 1;
  localparam int UNKNOWN     = 2;

  localparam bit [3:0] KIND_IDLE   = 4'd0;
  localparam bit [3:0] KIND_FRAME  = 4'd1;
  localparam bit [3:0] KIND_CREDIT = 4'd2;
  localparam bit [3:0] KIND_ACK    = 4'd3;
  localparam bit [3:0] KIND_NAK    = 4'd4;
  localparam bit [3:0] KIND_MARKER = 4'd5;

  // ----------------------------------------------------------------
  // Timing allowances
  // ----------------------------------------------------------------
  // The specification fixes the pipeline from the elastic-buffer read on,
  // but not the crossing itself, so a word captured at time t is taken to
  // be read at some core edge in [t + LAT_MIN, t + LAT_MAX] plus its wait.
  localparam real LAT_MIN        = 1.0;
  localparam real LAT_MAX        = 9.0;
  // Stall flags reach vc_stall through two registers after the tracker.
  localparam int  STALL_LAG      = 8;
  // Window of partition-side effects of a register write around its edge X.
  localparam int  PART_WRITE_LO  = 2;
  localparam int  PART_WRITE_HI  = 6;
  localparam int  TOP_WRITE_LO   = 2;
  localparam int  TOP_WRITE_HI   = 3;
  // Edges around X at which an EVENT_STATUS write may clear the lost count.
  localparam int  LOST_CLEAR_LO  = 2;
  localparam int  LOST_CLEAR_HI  = 4;
  // Edge after Q at which the write clears the count, for a known Q.
  localparam int  LOST_CLEAR_Q   = 4;
  // Read snapshots taken around the access edge X.
  localparam int  READ_LO        = 6;
  localparam int  READ_HI        = 4;
  localparam int  TL_READ_HI     = 16;
  // Recovery after a reset release before mirror words are surely kept, ns.
  localparam real RELEASE_MARGIN = 16.0;
  // Largest |d| in core cycles that a marker pair may leave.
  localparam int  SKEW_BOUND     = 10;
  // A buffer's reset handshake held by a stopped recovered clock ends within
  // these cycles of that clock and of the core once it runs again. Counted as
  // in Specification, section 2.3, the in-reset level and its echo, then
  // their fall, take at most 8 and 10, and the bound doubles that.
  localparam int  HANDSHAKE_RCK  = 16;
  localparam int  HANDSHAKE_CORE = 20;
  localparam longint CLOCK_STOPPED = 64'h7FFF_FFFF_FFFF_FFFF;

  // ----------------------------------------------------------------
  // Types
  // ----------------------------------------------------------------
  typedef struct {
    int vc;
    int credits;
    int inflight;
    int idle_lo;
    int idle_hi;
    int naks;
    int retx;
    int retx_slack;
    int d_lo;
    int d_hi;
    bit skew_error;
    bit underflow;
    int stall;
  } record_t;

  typedef struct {
    bit      known;
    int      frame;
    record_t rec;
  } entry_t;

  typedef struct {
    bit [71:0] data;
    int        dir;
    real       t_capture;
    real       t_write;
    longint    pop_min;
    longint    pop_max;
    real       nominal;
    bit        pair;
  } word_t;

  typedef struct {
    longint pop_min;
    longint pop_max;
    bit     uncertain;
  } flight_t;

  typedef struct {
    longint at_edge;
    bit     top;
    int     port;
    int     kind;
    int     index;
    int     value;
  } action_t;

  typedef struct {
    longint at_edge;
    bit [63:0] data;
  } event_t;

  localparam int ACT_ENABLE     = 0;
  localparam int ACT_CLEAR      = 1;
  localparam int ACT_STALL      = 2;
  localparam int ACT_FREEZE     = 3;
  localparam int ACT_WINDOW     = 4;
  localparam int ACT_LEAK       = 5;
  localparam int ACT_STORM      = 6;
  localparam int ACT_EVENT_EN   = 7;
  localparam int ACT_TL_SELECT  = 8;
  localparam int ACT_START      = 9;
  localparam int ACT_LOST_CLEAR = 10;

  // ----------------------------------------------------------------
  // Utility functions
  // ----------------------------------------------------------------
  function automatic bit [71:0] make_word(bit [3:0] kind, int vc, int seq, int count,
                                          int marker, bit [27:0] payload);
    bit [3:0]  vc_bits     = vc[3:0];
    bit [11:0] seq_bits    = seq[11:0];
    bit [7:0]  count_bits  = count[7:0];
    bit [15:0] marker_bits = marker[15:0];
    return {kind, vc_bits, seq_bits, count_bits, marker_bits, payload};
  endfunction

  function automatic int signed12(int value);
    int v = value & 4095;
    return (v >= 2048) ? v - 4096 : v;
  endfunction

  function automatic int signed5(int value);
    int v = value & 31;
    return (v >= 16) ? v - 32 : v;
  endfunction

  function automatic bit [39:0] occupancy_half(record_t r, int idle);
    bit [39:0] h;
    h[39]    = 1'b1;
    h[38:35] = r.vc[3:0];
    h[34:23] = r.credits[11:0];
    h[22:11] = r.inflight[11:0];
    h[10:0]  = idle[11:1];
    return h;
  endfunction

  function automatic bit [39:0] retry_half(record_t r, int d, int stall);
    bit [39:0] h;
    h[39:24] = r.naks[15:0];
    h[23:8]  = r.retx[15:0];
    h[7:3]   = d[4:0];
    h[2]     = r.skew_error;
    h[1]     = r.underflow;
    h[0]     = stall[0];
    return h;
  endfunction

  // A ring word matches an entry when every field lies inside its known range.
  function automatic bit entry_matches(entry_t e, int ring, bit [63:0] word);
    int idle_field;
    int d_field;
    if (!e.known) return 1'b1;
    if (word[63:40] != e.frame[23:0]) return 1'b0;
    if (ring == 0) begin
      idle_field = word[10:0];
      if (word[39] != 1'b1) return 1'b0;
      if (word[38:35] != e.rec.vc[3:0]) return 1'b0;
      if (word[34:23] != e.rec.credits[11:0]) return 1'b0;
      if (word[22:11] != e.rec.inflight[11:0]) return 1'b0;
      if (idle_field < (e.rec.idle_lo >> 1) || idle_field > (e.rec.idle_hi >> 1)) return 1'b0;
    end else begin
      d_field = signed5(word[7:3]);
      if (word[39:24] != e.rec.naks[15:0]) return 1'b0;
      if (e.rec.retx_slack == 0) begin
        if (word[23:8] != e.rec.retx[15:0]) return 1'b0;
      end else begin
        int diff = (int'(word[23:8]) - e.rec.retx) & 16'hFFFF;
        if (diff >= 32768) diff -= 65536;
        if (diff > e.rec.retx_slack || diff < -e.rec.retx_slack) return 1'b0;
      end
      if (d_field < e.rec.d_lo || d_field > e.rec.d_hi) return 1'b0;
      if (word[2] != e.rec.skew_error) return 1'b0;
      if (word[1] != e.rec.underflow) return 1'b0;
      if (e.rec.stall != UNKNOWN && word[0] != e.rec.stall[0]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string entry_text(entry_t e, int ring);
    if (!e.known) return "unknown";
    if (ring == 0)
      return $sformatf("frame %0d vc %0d credits %0d inflight %0d idle %0d..%0d",
                       e.frame, e.rec.vc, e.rec.credits, e.rec.inflight,
                       e.rec.idle_lo, e.rec.idle_hi);
    return $sformatf("frame %0d naks %0d retx %0d d %0d..%0d skew_error %0d underflow %0d stall %0d",
                     e.frame, e.rec.naks, e.rec.retx, e.rec.d_lo, e.rec.d_hi,
                     e.rec.skew_error, e.rec.underflow, e.rec.stall);
  endfunction

  // ----------------------------------------------------------------
  // Register read under check
  // ----------------------------------------------------------------
  class read_check;
    bit [11:0] addr;
    longint    x;
    longint    from_edge;
    longint    to_edge;
    bit        loose;
    bit        unsure;
    bit        closed;
    longint    lo[$];
    longint    hi[$];
    longint    mask[$];
    int        ring;
    entry_t    cands[$];
    string     note;
  endclass

  // ----------------------------------------------------------------
  // Model
  // ----------------------------------------------------------------
  class cfm_model;

    // Time base
    int      vc_count;
    real     period;
    real     edge_base;
    longint  now;
    longint  r_edge;
    bit      core_in_reset;
    longint  core_reset_edge;
    real     core_release_time;
    string   faults[$];
    bit      trace;

    // Partition state
    bit      tracking        [PORTS];
    int      vc_ptr          [PORTS];
    int      credits         [PORTS][MAX_VC];
    int      newest          [PORTS][MAX_VC];
    int      acked           [PORTS][MAX_VC];
    bit      idle_run        [PORTS][MAX_VC];
    longint  idle_from_lo    [PORTS][MAX_VC];
    longint  idle_from_hi    [PORTS][MAX_VC];
    longint  vc_unsure_from  [PORTS][MAX_VC];
    longint  vc_unsure_until [PORTS][MAX_VC];
    longint  pend_vc_min     [PORTS][MAX_VC];
    longint  pend_marker_min [PORTS];
    longint  port_unsure_from  [PORTS];
    longint  port_unsure_until [PORTS];
    longint  freeze_unsure_from  [PORTS];
    longint  freeze_unsure_until [PORTS];
    longint  track_unsure_from   [PORTS];
    longint  track_unsure_until  [PORTS];
    longint  detector_unsure_from;
    longint  detector_unsure_until;
    longint  stall_unsure_from;
    longint  stall_unsure_until;
    longint  enable_unsure_from;
    longint  enable_unsure_until;
    int      naks            [PORTS];
    int      retx            [PORTS];
    int      retx_slack      [PORTS];
    int      last_vc         [PORTS];
    bit      ovf             [PORTS][2];
    bit      skew_error      [PORTS];
    bit      underflow       [PORTS];
    bit      seq_error       [PORTS];
    bit      bad_vc          [PORTS];
    int      d_lo            [PORTS];
    int      d_hi            [PORTS];
    int      hint_lo         [PORTS];
    int      hint_hi         [PORTS];
    bit      hold_valid      [PORTS][2];
    int      hold_id         [PORTS][2];
    real     hold_time       [PORTS][2];
    int      start_credits   [PORTS][MAX_VC];
    int      start_inflight  [PORTS][MAX_VC];
    int      start_newest    [PORTS][MAX_VC];
    int      stall_thresh;
    int      marker_slack;
    int      match_count     [PORTS];
    int      skew_errors_seen[PORTS];
    bit      skew_pending    [PORTS];
    longint  handshake_until [PORTS];

    // Words
    longint  words_sure      [PORTS][2];
    longint  words_maybe     [PORTS][2];
    longint  words_offered   [PORTS][2];
    flight_t flight          [PORTS][2][$];
    real     unsure_cap_from [PORTS][2];
    real     unsure_cap_until[PORTS][2];
    word_t   pending         [PORTS][$];

    // Records
    bit      snap_valid      [PORTS];
    bit      snap_tracking   [PORTS];
    record_t snap           [PORTS];
    longint  snap_edge       [PORTS];
    int      records_taken   [PORTS];
    longint  last_sample_edge[PORTS][MAX_VC];
    int      last_sample_entry[PORTS][MAX_VC];

    // Top state
    int      wp              [PORTS];
    int      fill            [PORTS];
    bit      freeze          [PORTS];
    entry_t  ring            [PORTS][2][RING_SIZE];
    longint  ring_write_edge [PORTS];
    int      window_k;
    int      leak_thresh;
    int      storm_thresh;
    int      event_enable;
    int      tl_select;
    action_t actions[$];
    event_t  event_writes[$];
    bit [63:0] fifo[$];
    bit      out_valid;
    bit [63:0] out_data;
    int      lost;
    int      lost_extra;
    longint  loss_edges[$];
    int      events_written;
    int      compares;
    entry_t  holding[$];
    int      holding_ring;
    read_check reads[$];

    function new(int vc_count, real period);
      this.vc_count = vc_count;
      this.period   = period;
      marker_slack  = 0;
      for (int p = 0; p < PORTS; p++)
        for (int r = 0; r < 2; r++)
          for (int e = 0; e < RING_SIZE; e++)
            ring[p][r][e].known = 1'b0;
      for (int p = 0; p < PORTS; p++) handshake_until[p] = -1;
      core_in_reset = 1'b1;
      now = 0;
    endfunction

    // ----------------------------------------------------------------
    // Time conversion
    // ----------------------------------------------------------------
    function real edge_time(longint k);
      return edge_base + real'(k) * period;
    endfunction

    function longint edge_floor(real t);
      real    x = (t - edge_base) / period;
      longint k = $rtoi(x + 1.0e-6);
      return k;
    endfunction

    function longint edge_ceil(real t);
      real    x = (t - edge_base) / period;
      longint k = $rtoi(x);
      if (real'(k) < x - 1.0e-6) k++;
      return k;
    endfunction

    function longint sample_edge(int p, longint n);
      return r_edge + 32 * n + 8 * p + 2;
    endfunction

    // First frame whose sample of port p lies at or after edge k.
    function longint frame_at_or_after(int p, longint k);
      longint n;
      if (k <= r_edge + 8 * p + 2) return 0;
      n = (k - r_edge - 8 * p - 2 + 31) / 32;
      return n;
    endfunction

    function int frame_of_edge(longint k);
      if (k < r_edge + 1) return 0;
      return int'((k - r_edge - 1) / 32);
    endfunction

    function void fault(string text);
      faults.push_back($sformatf("edge %0d: %s", now, text));
    endfunction

    // ----------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------
    function void clear_port(int p);
      tracking[p] = 1'b0;
      vc_ptr[p]   = 0;
      for (int v = 0; v < MAX_VC; v++) begin
        credits[p][v]  = 0;
        newest[p][v]   = 0;
        acked[p][v]    = 0;
        idle_run[p][v] = 1'b0;
      end
      naks[p] = 0;
      retx[p] = 0;
      retx_slack[p] = 0;
      last_vc[p] = vc_count - 1;
    endfunction

    function void core_reset_assert(longint k);
      core_in_reset   = 1'b1;
      core_reset_edge = k;
      for (int p = 0; p < PORTS; p++) begin
        pending[p].delete();
        for (int d = 0; d < 2; d++) flight[p][d].delete();
      end
      fifo.delete();
      event_writes.delete();
      actions.delete();
      out_valid = 1'b0;
    endfunction

    // Called with the edge R and its time once rst_core_n is seen high.
    function void core_reset_release(longint r, real release_time);
      core_in_reset     = 1'b0;
      r_edge            = r;
      core_release_time = release_time;
      detector_unsure_from  = 0;
      detector_unsure_until = 0;
      stall_unsure_from     = 0;
      stall_unsure_until    = 0;
      enable_unsure_from    = 0;
      enable_unsure_until   = 0;
      for (int p = 0; p < PORTS; p++) begin
        clear_port(p);
        ovf[p][0] = 0; ovf[p][1] = 0;
        skew_error[p] = 0; underflow[p] = 0; seq_error[p] = 0; bad_vc[p] = 0;
        d_lo[p] = 0; d_hi[p] = 0;
        skew_pending[p] = 0;
        hint_lo[p] = 1000; hint_hi[p] = -1000;
        hold_valid[p][0] = 0; hold_valid[p][1] = 0;
        for (int v = 0; v < MAX_VC; v++) begin
          start_credits[p][v] = 0; start_inflight[p][v] = 0; start_newest[p][v] = 0;
          vc_unsure_from[p][v] = 0; vc_unsure_until[p][v] = 0;
          last_sample_edge[p][v] = -1;
        end
        port_unsure_from[p] = 0; port_unsure_until[p] = 0;
        track_unsure_from[p] = 0; track_unsure_until[p] = 0;
        freeze_unsure_from[p] = 0; freeze_unsure_until[p] = 0;
        for (int d = 0; d < 2; d++) begin
          words_sure[p][d] = 0; words_maybe[p][d] = 0;
          flight[p][d].delete();
          unsure_cap_from[p][d]  = edge_time(core_reset_edge) - LAT_MAX;
          unsure_cap_until[p][d] = release_time + RELEASE_MARGIN;
        end
        pending[p].delete();
        snap_valid[p] = 0;
        wp[p] = 0; fill[p] = 0; freeze[p] = 0;
        ring_write_edge[p] = -100;
        records_taken[p] = 0;
      end
      stall_thresh = 0;
      window_k     = 0;
      leak_thresh  = 0;
      storm_thresh = 0;
      event_enable = 4'hF;
      tl_select    = 0;
      fifo.delete();
      event_writes.delete();
      actions.delete();
      out_valid = 0;
      out_data  = 0;
      lost      = 0;
      lost_extra = 0;
      loss_edges.delete();
      holding.delete();
    endfunction

    // A reset of one direction of port p, asserted and released at these times.
    function void dir_reset(int p, int dir, real t_assert, real t_release, real rck_period);
      longint first = edge_floor(t_assert);
      longint last  = edge_ceil(t_assert + 3.0 * rck_period) + 6;
      action_t a;
      a.at_edge = last; a.top = 0; a.port = p; a.kind = -1 - dir; a.index = 0; a.value = 0;
      actions.push_back(a);
      mark_port_unsure(p, first, last + STALL_LAG);
      track_unsure_from[p]  = first;
      track_unsure_until[p] = last;
      unsure_cap_from[p][dir]  = t_assert - LAT_MAX;
      unsure_cap_until[p][dir] = t_release + 4.0 * rck_period + RELEASE_MARGIN;
    endfunction

    // A recovered clock of port p that stops during a reset of the core holds
    // its buffer's reset handshake, and the port refuses every enable until
    // the handshake has ended (Integration Notes, section 9.3). A core reset
    // leaves the hold in place.
    function void clock_stopped(int p);
      handshake_until[p] = CLOCK_STOPPED;
    endfunction

    // The clock runs again from t_run. Words captured until the handshake
    // has ended may be dropped.
    function void clock_restarted(int p, int dir, real t_run, real rck_period);
      handshake_until[p]       = edge_ceil(t_run + HANDSHAKE_RCK * rck_period) + HANDSHAKE_CORE;
      unsure_cap_from[p][dir]  = t_run - LAT_MAX;
      unsure_cap_until[p][dir] = edge_time(handshake_until[p]) + RELEASE_MARGIN;
    endfunction

    function void apply_dir_reset(int p, int dir);
      clear_port(p);
      ovf[p][dir] = 0;
      d_lo[p] = 0; d_hi[p] = 0;
      skew_pending[p] = 0;
      hold_valid[p][0] = 0; hold_valid[p][1] = 0;
      words_sure[p][dir] = 0;
      words_maybe[p][dir] = 0;
      flight[p][dir].delete();
      for (int i = pending[p].size() - 1; i >= 0; i--)
        if (pending[p][i].dir == dir) pending[p].delete(i);
    endfunction

    // An elastic-buffer overflow that the bench provoked on purpose.
    function void expect_overflow(int p, int dir, real t_from, real t_until);
      ovf[p][dir] = 1'b1;
      tracking[p] = 1'b0;
      clear_port(p);
      unsure_cap_from[p][dir]  = t_from;
      unsure_cap_until[p][dir] = t_until;
    endfunction

    function void mark_port_unsure(int p, longint from_edge, longint until_edge);
      if (port_unsure_until[p] >= from_edge && port_unsure_from[p] <= from_edge)
        port_unsure_until[p] = (until_edge > port_unsure_until[p]) ? until_edge : port_unsure_until[p];
      else begin
        port_unsure_from[p]  = from_edge;
        port_unsure_until[p] = until_edge;
      end
    endfunction

    function void mark_vc_unsure(int p, int v, longint from_edge, longint until_edge);
      if (vc_unsure_until[p][v] >= from_edge && vc_unsure_from[p][v] <= from_edge)
        vc_unsure_until[p][v] = (until_edge > vc_unsure_until[p][v]) ? until_edge : vc_unsure_until[p][v];
      else begin
        vc_unsure_from[p][v]  = from_edge;
        vc_unsure_until[p][v] = until_edge;
      end
    endfunction

    // ----------------------------------------------------------------
    // Skew estimate and word timing
    // ----------------------------------------------------------------
    function void set_skew_hint(int p, int lo, int hi);
      hint_lo[p] = lo;
      hint_hi[p] = hi;
    endfunction

    // The bench lets words meet an enable on purpose, so the count may be off.
    function void allow_retx_slack(int p, int slack);
      retx_slack[p] = slack;
    endfunction

    function void set_skew(int p, int d);
      d_lo[p] = d;
      d_hi[p] = d;
    endfunction

    function int skew_lo(int p);
      return (d_lo[p] < hint_lo[p]) ? d_lo[p] : hint_lo[p];
    endfunction

    function int skew_hi(int p);
      return (d_hi[p] > hint_hi[p]) ? d_hi[p] : hint_hi[p];
    endfunction

    function int wait_lo(int p, int dir);
      int lo = skew_lo(p);
      int hi = skew_hi(p);
      if (dir == TX) return (lo > 0) ? lo : 0;
      return (hi < 0) ? -hi : 0;
    endfunction

    function int wait_hi(int p, int dir);
      int lo = skew_lo(p);
      int hi = skew_hi(p);
      if (dir == TX) return (hi > 0) ? hi : 0;
      return (lo < 0) ? -lo : 0;
    endfunction

    // Capture window for the words of port p and one direction that the
    // sample of frame n must include and the sample of frame n-1 must not.
    function real capture_lo(int p, int dir, longint n);
      longint cut_before = sample_edge(p, n - 1) - 4;
      return edge_time(cut_before - wait_lo(p, dir)) - LAT_MIN + 0.01;
    endfunction

    function real capture_hi(int p, int dir, longint n);
      longint cut = sample_edge(p, n) - 4;
      return edge_time(cut - wait_hi(p, dir)) - LAT_MAX - 0.01;
    endfunction

    function bit changes_state(int dir, bit [71:0] data);
      bit [3:0] kind = data[71:68];
      if (kind == KIND_MARKER) return 1'b1;
      if (dir == TX && kind == KIND_FRAME) return 1'b1;
      if (dir == RX && (kind == KIND_CREDIT || kind == KIND_ACK || kind == KIND_NAK)) return 1'b1;
      return 1'b0;
    endfunction

    // A word offered on a mirror stream, captured at t_capture.
    function void offer(int p, int dir, bit [71:0] data, real t_capture, real t_write,
                       bit pair = 1'b0);
      flight_t f;
      word_t   w;
      int      i;
      longint  base_min = edge_ceil(t_capture + LAT_MIN);
      longint  base_max = edge_floor(t_capture + LAT_MAX);
      f.pop_min   = base_min + wait_lo(p, dir);
      f.pop_max   = base_max + wait_hi(p, dir);
      f.uncertain = core_in_reset ||
                    (t_capture >= unsure_cap_from[p][dir] && t_capture <= unsure_cap_until[p][dir]);
      words_offered[p][dir]++;
      if (core_in_reset) return;
      flight[p][dir].push_back(f);
      if (!changes_state(dir, data)) return;
      if (f.uncertain) begin
        if (data[71:68] == KIND_MARKER) fault($sformatf("marker on port %0d near a reset", p));
        return;
      end
      w.data      = data;
      w.dir       = dir;
      w.t_capture = t_capture;
      w.t_write   = t_write;
      w.pop_min   = f.pop_min;
      w.pop_max   = f.pop_max;
      w.pair      = pair;
      w.nominal   = t_capture + (LAT_MIN + LAT_MAX) / 2.0 +
                    period * real'(wait_lo(p, dir) + wait_hi(p, dir)) / 2.0;
      i = pending[p].size();
      while (i > 0 && pending[p][i - 1].nominal > w.nominal) i--;
      pending[p].insert(i, w);
    endfunction

    // ----------------------------------------------------------------
    // Tracker
    // ----------------------------------------------------------------
    function bit active(int p, int v);
      return credits[p][v] != 0 || ((newest[p][v] - acked[p][v]) & 4095) != 0;
    endfunction

    function bit in_window(int p, int v, int seq);
      int delta    = (seq - acked[p][v]) & 4095;
      int inflight = (newest[p][v] - acked[p][v]) & 4095;
      return delta >= 1 && delta <= inflight;
    endfunction

    // A nak may name the frame after the newest one.
    function bit in_nak_window(int p, int v, int seq);
      int delta    = (seq - acked[p][v]) & 4095;
      int inflight = (newest[p][v] - acked[p][v]) & 4095;
      return delta >= 1 && delta <= inflight + 1;
    endfunction

    function bit behind_acked(int p, int v, int seq);
      return ((acked[p][v] - seq) & 4095) <= 2047;
    endfunction

    function void apply_marker(int p, word_t w);
      int  id    = w.data[43:28];
      int  other = 1 - w.dir;
      real delta;
      int  vis_lo, vis_hi;
      int  new_lo, new_hi;
      bit  error_any, error_all, ok_any;
      if (hold_valid[p][other] && hold_id[p][other] == id) begin
        delta = (w.dir == RX) ? (w.t_write - hold_time[p][other]) : (hold_time[p][other] - w.t_write);
        delta = delta / period;
        vis_lo = (delta >= 0.0) ? $rtoi(delta) : -$rtoi(-delta);
        if (real'(vis_lo) > delta + 1.0e-6) vis_lo--;
        vis_hi = vis_lo;
        if (real'(vis_hi) < delta - 1.0e-6) vis_hi++;
        vis_lo -= marker_slack;
        vis_hi += marker_slack;
        new_lo = 1000; new_hi = -1000;
        error_any = 0; error_all = 1; ok_any = 0;
        for (int d = d_lo[p]; d <= d_hi[p]; d++)
          for (int vis = vis_lo; vis <= vis_hi; vis++) begin
            int r = vis - d;
            int result;
            if (r >= -1 && r <= 1) begin
              result = d; error_all = 0; ok_any = 1;
            end else if (vis > SKEW_BOUND || vis < -SKEW_BOUND) begin
              result = d; error_any = 1;
            end else begin
              result = vis; error_all = 0; ok_any = 1;
            end
            if (result < new_lo) new_lo = result;
            if (result > new_hi) new_hi = result;
          end
        if (error_any && !error_all)
          fault($sformatf("port %0d marker %0d: skew error depends on crossing phase", p, id));
        match_count[p]++;

        // A lone out-of-range pair only arms the pending condition, and a
        // pair inside the range disarms it.
        if (error_all && !skew_pending[p]) begin
          skew_pending[p] = 1'b1;
          error_all       = 1'b0;
        end else if (!error_any)
          skew_pending[p] = 1'b0;
        if (error_all) begin
          skew_error[p] = 1'b1;
          skew_errors_seen[p]++;
          clear_port(p);
          mark_port_unsure(p, w.pop_min, w.pop_max + STALL_LAG);
          track_unsure_from[p]  = w.pop_min;
          track_unsure_until[p] = w.pop_max + 1;
        end
        d_lo[p] = new_lo;
        d_hi[p] = new_hi;
        hold_valid[p][0] = 0;
        hold_valid[p][1] = 0;
      end else begin
        hold_valid[p][w.dir] = 1'b1;
        hold_id[p][w.dir]    = id;
        hold_time[p][w.dir]  = w.t_write;
      end
    endfunction

    // Table changes of one tracked message. The credit change is returned in
    // delta and applied once by settle, so a same-cycle pair is one net update.
    function void apply_message(int p, word_t w, inout int delta, inout bit progress);
      bit [3:0] kind  = w.data[71:68];
      int       v     = w.data[67:64];
      int       seq   = w.data[63:52];
      int       count = w.data[51:44];
      int       next_acked;
      case (kind)
        KIND_FRAME: begin
          if (seq == ((newest[p][v] + 1) & 4095)) begin
            delta++;
            newest[p][v] = seq;
          end else if (in_window(p, v, seq) || behind_acked(p, v, seq)) begin
            retx[p] = (retx[p] + 1) & 16'hFFFF;
          end else begin
            seq_error[p] = 1'b1;
            delta++;
            newest[p][v] = seq;
          end
        end
        KIND_CREDIT: begin
          delta   -= count;
          progress = progress || (count > 0);
        end
        KIND_ACK: begin
          if (in_window(p, v, seq)) begin
            acked[p][v] = seq;
            progress    = 1'b1;
          end else if (seq != acked[p][v])
            underflow[p] = 1'b1;
        end
        KIND_NAK: begin
          naks[p] = (naks[p] + 1) & 16'hFFFF;
          if (in_nak_window(p, v, seq)) begin
            next_acked  = (seq - 1) & 4095;
            progress    = progress || (next_acked != acked[p][v]);
            acked[p][v] = next_acked;
          end else
            underflow[p] = 1'b1;
        end
        default: ;
      endcase
    endfunction

    function void settle(int p, int v, int delta, bit was_active, bit progress,
                         longint pop_min, longint pop_max);
      int net = credits[p][v] + delta;
      if (net < 0) begin
        credits[p][v] = 0;
        underflow[p]  = 1'b1;
      end else
        credits[p][v] = (net > 4095) ? 4095 : net;
      if (!active(p, v))
        idle_run[p][v] = 1'b0;
      else if (progress || !was_active) begin
        idle_run[p][v]     = 1'b1;
        idle_from_lo[p][v] = pop_min + 3;
        idle_from_hi[p][v] = pop_max + 3;
      end
      mark_vc_unsure(p, v, pop_min + 1, pop_max + STALL_LAG);
    endfunction

    function bit tracked_here(int p, word_t w);
      if (w.data[71:68] == KIND_MARKER || !tracking[p]) return 1'b0;
      if (w.data[67:64] >= vc_count) begin
        bad_vc[p] = 1'b1;
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function void apply_word(int p, word_t w);
      int v     = w.data[67:64];
      int delta = 0;
      bit was_active;
      bit progress = 1'b0;
      if (trace) $display("model edge %0d: port %0d %s word %h pop %0d..%0d", now, p,
                          w.dir == TX ? "tx" : "rx", w.data[71:44], w.pop_min, w.pop_max);
      if (w.data[71:68] == KIND_MARKER) begin
        apply_marker(p, w);
        return;
      end
      if (!tracked_here(p, w)) return;
      was_active = active(p, v);
      apply_message(p, w, delta, progress);
      settle(p, v, delta, was_active, progress, w.pop_min, w.pop_max);
    endfunction

    // A frame start and an rx message that the bench lines up in one cycle.
    function void apply_pair(int p, word_t first, word_t second);
      word_t tx_word = (first.dir == TX) ? first : second;
      word_t rx_word = (first.dir == TX) ? second : first;
      int    v       = tx_word.data[67:64];
      int    delta   = 0;
      bit    was_active;
      bit    progress = 1'b0;
      if (trace) $display("model edge %0d: port %0d pair %h %h", now, p, tx_word.data[71:44],
                          rx_word.data[71:44]);
      if (tx_word.dir == rx_word.dir || rx_word.data[67:64] != v ||
          tx_word.data[71:68] != KIND_FRAME || rx_word.data[71:68] == KIND_MARKER) begin
        fault($sformatf("port %0d pair %h %h is no frame start and rx message of one VC", p,
                        first.data[71:44], second.data[71:44]));
        apply_word(p, first);
        apply_word(p, second);
        return;
      end
      if (!tracked_here(p, tx_word) || !tracked_here(p, rx_word)) return;
      was_active = active(p, v);
      apply_message(p, tx_word, delta, progress);
      apply_message(p, rx_word, delta, progress);
      settle(p, v, delta, was_active, progress, tx_word.pop_min, tx_word.pop_max);
    endfunction

    function void idle_bounds(int p, int v, longint k, output int lo, output int hi);
      longint a, b;
      if (!idle_run[p][v]) begin
        lo = 0; hi = 0;
        return;
      end
      a = k - idle_from_hi[p][v];
      b = k - idle_from_lo[p][v];
      lo = (a <= 0) ? 0 : int'(a / 16);
      hi = (b <= 0) ? 0 : int'((b + 15) / 16);
      if (lo > 4095) lo = 4095;
      if (hi > 4095) hi = 4095;
    endfunction

    // Stall flag of port p, VC v, as seen at the outputs over edges [from_edge, to_edge].
    function int stall_over(int p, int v, longint from_edge, longint to_edge);
      int lo, hi, dummy;
      if (stall_unsure_until >= from_edge && stall_unsure_from <= to_edge) return UNKNOWN;
      if (stall_thresh == 0) return 0;
      if (port_unsure_until[p] >= from_edge && port_unsure_from[p] <= to_edge) return UNKNOWN;
      if (vc_unsure_until[p][v] >= from_edge && vc_unsure_from[p][v] <= to_edge) return UNKNOWN;
      if (pend_vc_min[p][v] <= to_edge) return UNKNOWN;
      if (pend_marker_min[p] <= to_edge) return UNKNOWN;
      if (!tracking[p] || credits[p][v] == 0) return 0;
      idle_bounds(p, v, from_edge, lo, dummy);
      idle_bounds(p, v, to_edge, dummy, hi);
      if (lo >= stall_thresh) return 1;
      if (hi < stall_thresh) return 0;
      return UNKNOWN;
    endfunction

    // Expected vc_stall bit after the current edge.
    function int stall_expect(int p, int v);
      if (core_in_reset) return (now >= core_reset_edge + 4) ? 0 : UNKNOWN;
      if (now < r_edge + 4) return UNKNOWN;
      return stall_over(p, v, now - STALL_LAG, now);
    endfunction

    // ----------------------------------------------------------------
    // Records
    // ----------------------------------------------------------------
    // True when pending word i of port p is a new frame of a VC other than
    // the one the next record samples, with only new frames of that VC
    // ahead of it. Such words change nothing but that VC's credits, newest
    // and idle, so they may straddle the sample.
    function bit new_frame_elsewhere(int p, int i);
      int vc   = pending[p][i].data[67:64];
      int next = newest[p][vc];
      if (pending[p][i].dir != TX || pending[p][i].data[71:68] != KIND_FRAME || vc == vc_ptr[p])
        return 1'b0;
      for (int j = 0; j <= i; j++)
        if (pending[p][j].data[67:64] == vc && pending[p][j].data[71:68] != KIND_MARKER) begin
          if (pending[p][j].dir != TX || pending[p][j].data[71:68] != KIND_FRAME ||
              pending[p][j].data[63:52] != ((next + 1) & 4095))
            return 1'b0;
          next = pending[p][j].data[63:52];
        end
      return 1'b1;
    endfunction

    function void take_snapshot(int p, longint e);
      longint cut = e - 4;
      int     v;
      record_t r;
      for (int i = 0; i < pending[p].size(); i++)
        if (pending[p][i].pop_min <= cut && !new_frame_elsewhere(p, i) &&
            (tracking[p] || pending[p][i].data[71:68] == KIND_MARKER))
          fault($sformatf("port %0d word %h straddles the sample at edge %0d (pop %0d..%0d)",
                          p, pending[p][i].data, e, pending[p][i].pop_min, pending[p][i].pop_max));
      if (track_unsure_until[p] >= cut - 1 && track_unsure_from[p] <= e + 1)
        fault($sformatf("port %0d tracking or status change near the sample at edge %0d", p, e));
      snap_edge[p]     = e;
      snap_tracking[p] = tracking[p];
      snap_valid[p]    = tracking[p];
      if (!tracking[p]) return;
      v = vc_ptr[p];
      vc_ptr[p] = (vc_ptr[p] + 1) % vc_count;
      r.vc        = v;
      r.credits   = credits[p][v];
      r.inflight  = (newest[p][v] - acked[p][v]) & 4095;
      begin
        int lo, hi, dummy;
        idle_bounds(p, v, e - 3, lo, dummy);
        idle_bounds(p, v, e, dummy, hi);
        r.idle_lo = lo;
        r.idle_hi = hi;
      end
      r.naks       = naks[p];
      r.retx       = retx[p];
      r.retx_slack = retx_slack[p];
      r.d_lo       = d_lo[p];
      r.d_hi       = d_hi[p];
      r.skew_error = skew_error[p];
      r.underflow  = underflow[p];
      r.stall      = stall_over(p, v, e - 8, e);
      snap[p]      = r;
      records_taken[p]++;
      if (trace) $display("model edge %0d: port %0d record vc %0d credits %0d inflight %0d naks %0d retx %0d",
                          e, p, r.vc, r.credits, r.inflight, r.naks, r.retx);
    endfunction

    function void process_record(int p, longint e);
      int      w_size = window_k * vc_count;
      int      frame  = frame_of_edge(e);
      record_t n;
      entry_t  o;
      entry_t  fresh;
      int      growth, retx_growth, stall_flag;
      bit      leak, storm;
      if (freeze_unsure_until[p] >= e - 1 && freeze_unsure_from[p] <= e + 8 && snap_valid[p])
        fault($sformatf("port %0d freeze change near the record at edge %0d", p, e));
      if (!snap_valid[p]) begin
        if (!snap_tracking[p]) begin
          fill[p]    = 0;
          last_vc[p] = vc_count - 1;
        end
        return;
      end
      n = snap[p];

      // an enable while tracking restarts the rotation, and with it the fill count
      if (n.vc != (last_vc[p] + 1) % vc_count) fill[p] = 0;
      last_vc[p] = n.vc;
      if (!freeze[p] && w_size > 0 && fill[p] >= w_size) begin
        o = ring[p][0][(wp[p] - w_size) & 255];
        if (!o.known) fault($sformatf("port %0d compare against an unknown entry", p));
        if (detector_unsure_until >= e && detector_unsure_from <= e + 7)
          fault($sformatf("port %0d compare near a detector setting change", p));
        compares++;
        growth      = (n.credits - o.rec.credits) & 4095;
        retx_growth = (n.retx - o.rec.retx) & 16'hFFFF;
        if (n.stall == 0 || o.rec.stall == 0) stall_flag = 0;
        else if (n.stall == 1 && o.rec.stall == 1) stall_flag = 1;
        else stall_flag = UNKNOWN;
        leak  = (leak_thresh != 0) && (signed12(growth) >= leak_thresh);
        storm = (storm_thresh != 0) && (retx_growth >= storm_thresh);
        if (stall_flag == UNKNOWN) begin
          fault($sformatf("port %0d vc %0d: stall at the edge of its threshold in a compare at %0d",
                          p, n.vc, e));
          stall_flag = 0;
        end
        if ((leak || storm || stall_flag == 1) &&
            enable_unsure_until >= e + 2 && enable_unsure_from <= e + 7)
          fault($sformatf("port %0d event near an EVENT_ENABLE change at edge %0d", p, e));
        if ((leak || storm || stall_flag == 1) && event_enable[p] && n.retx_slack != 0)
          fault($sformatf("port %0d event while its retransmission count is not known", p));
        if ((leak || storm || stall_flag == 1) && event_enable[p]) begin
          event_t ev;
          bit [11:0] credits_bits = n.credits[11:0];
          bit [11:0] growth_bits  = growth[11:0];
          bit [15:0] retx_bits    = retx_growth[15:0];
          bit [14:0] frame_bits   = frame[14:0];
          bit [1:0]  port_bits    = p[1:0];
          bit [3:0]  vc_bits      = n.vc[3:0];
          ev.at_edge = e + 6;
          ev.data = {storm, leak, stall_flag[0], port_bits, vc_bits, credits_bits,
                     growth_bits, retx_bits, frame_bits};
          event_writes.push_back(ev);
        end
      end
      if (!freeze[p]) begin
        fresh.known = 1'b1;
        fresh.frame = frame;
        fresh.rec   = n;
        ring[p][0][wp[p]] = fresh;
        ring[p][1][wp[p]] = fresh;
        last_sample_edge[p][n.vc]  = e;
        last_sample_entry[p][n.vc] = wp[p];
        ring_write_edge[p] = e;
        wp[p]   = (wp[p] + 1) & 255;
        fill[p] = (fill[p] < 256) ? fill[p] + 1 : 256;
      end
    endfunction

    // ----------------------------------------------------------------
    // Register writes
    // ----------------------------------------------------------------
    function void schedule(longint k, bit top, int p, int kind, int index, int value);
      action_t a;
      a.at_edge = k; a.top = top; a.port = p; a.kind = kind; a.index = index; a.value = value;
      actions.push_back(a);
    endfunction

    function void reg_write(bit [11:0] addr, bit [31:0] data, longint x);
      int p;
      int offset;
      case (addr)
        12'h001: for (int q = 0; q < PORTS; q++)
                   if (data[q]) begin
                     schedule(x + PART_WRITE_LO, 0, q, ACT_ENABLE, 0, 0);
                     mark_port_unsure(q, x - PART_WRITE_LO, x + PART_WRITE_HI + STALL_LAG);
                     track_unsure_from[q]  = x - PART_WRITE_LO;
                     track_unsure_until[q] = x + PART_WRITE_HI;
                   end
        12'h002: begin
                   for (int q = 0; q < PORTS; q++)
                     if (data[q] != freeze[q]) begin
                       freeze_unsure_from[q]  = x - TOP_WRITE_LO;
                       freeze_unsure_until[q] = x + TOP_WRITE_HI;
                     end
                   schedule(x, 1, 0, ACT_FREEZE, 0, data[3:0]);
                 end
        12'h003: begin
                   int k = data[7:0];
                   if (k * vc_count > 255) k = 255 / vc_count;
                   schedule(x, 1, 0, ACT_WINDOW, 0, k);
                   mark_global(x);
                 end
        12'h004: begin
                   schedule(x + PART_WRITE_LO, 1, 0, ACT_STALL, 0, data[11:0]);
                   stall_unsure_from  = x - PART_WRITE_LO;
                   stall_unsure_until = x + PART_WRITE_HI + STALL_LAG;
                 end
        12'h005: begin schedule(x, 1, 0, ACT_LEAK, 0, data[11:0]);  mark_global(x); end
        12'h006: begin schedule(x, 1, 0, ACT_STORM, 0, data[15:0]); mark_global(x); end
        12'h008: begin
                   schedule(x, 1, 0, ACT_EVENT_EN, 0, data[3:0]);
                   enable_unsure_from  = x - TOP_WRITE_LO;
                   enable_unsure_until = x + TOP_WRITE_HI;
                 end
        12'h007: schedule(x + LOST_CLEAR_HI, 1, 0, ACT_LOST_CLEAR, 0, x - LOST_CLEAR_LO);
        12'h010: schedule(x, 1, 0, ACT_TL_SELECT, 0, data & 32'h0000_FF13);
        default: begin
          if (addr >= 12'h100 && addr < 12'h200) begin
            p      = (addr - 12'h100) >> 6;
            offset = (addr - 12'h100) & 12'h03F;
            if (offset == 0 && data[6:1] != 0) begin
              schedule(x + PART_WRITE_LO, 0, p, ACT_CLEAR, 0, 0);
              track_unsure_from[p]  = x - PART_WRITE_LO;
              track_unsure_until[p] = x + PART_WRITE_HI;
            end
            if (offset >= 16 && offset < 64 && (offset & 15) < vc_count)
              schedule(x, 0, p, ACT_START, offset, data[11:0]);
          end
        end
      endcase
    endfunction

    // An EVENT_STATUS write whose first core edge Q is known, so that the
    // clear lands on exactly one edge and no loss is in doubt.
    function void lost_clear_after(longint q);
      schedule(q + LOST_CLEAR_Q, 1, 0, ACT_LOST_CLEAR, 0, q + LOST_CLEAR_Q);
    endfunction

    function void mark_global(longint x);
      detector_unsure_from  = x - TOP_WRITE_LO;
      detector_unsure_until = x + TOP_WRITE_HI;
    endfunction

    function void apply_action(action_t a);
      int p = a.port;
      if (trace) $display("model edge %0d: action %0d port %0d index %h value %h", now, a.kind, p,
                          a.index, a.value);
      case (a.kind)
        -1: apply_dir_reset(p, TX);
        -2: apply_dir_reset(p, RX);
        ACT_ENABLE: begin
          // The partition samples the write within PART_WRITE_LO before and
          // PART_WRITE_HI after the access edge.
          longint x = a.at_edge - PART_WRITE_LO;
          if (handshake_until[p] >= x - PART_WRITE_LO) begin
            if (handshake_until[p] != CLOCK_STOPPED)
              fault($sformatf("port %0d enable before its held reset handshake can have ended", p));
            return;
          end
          tracking[p] = 1'b1;
          vc_ptr[p]   = 0;
          for (int v = 0; v < MAX_VC; v++) begin
            if (v < vc_count) begin
              newest[p][v]  = start_newest[p][v];
              acked[p][v]   = (start_newest[p][v] - start_inflight[p][v]) & 4095;
              credits[p][v] = start_credits[p][v];
            end else begin
              newest[p][v] = 0; acked[p][v] = 0; credits[p][v] = 0;
            end
            idle_run[p][v]     = active(p, v);
            idle_from_lo[p][v] = a.at_edge - PART_WRITE_LO - PART_WRITE_LO;
            idle_from_hi[p][v] = a.at_edge + PART_WRITE_HI;
          end
          skew_pending[p] = 1'b0;
        end
        ACT_CLEAR: begin
          ovf[p][0] = 0; ovf[p][1] = 0;
          skew_error[p] = 0; underflow[p] = 0; seq_error[p] = 0; bad_vc[p] = 0;
          skew_pending[p] = 1'b0;
        end
        ACT_LOST_CLEAR: begin
          lost       = 0;
          lost_extra = 0;
          foreach (loss_edges[i]) if (loss_edges[i] >= a.value) lost_extra++;
        end
        ACT_STALL:     stall_thresh = a.value;
        ACT_FREEZE:    for (int q = 0; q < PORTS; q++) begin
                         if (freeze[q] && !a.value[q]) fill[q] = 0;
                         freeze[q] = a.value[q];
                       end
        ACT_WINDOW:    window_k     = a.value;
        ACT_LEAK:      leak_thresh  = a.value;
        ACT_STORM:     storm_thresh = a.value;
        ACT_EVENT_EN:  event_enable = a.value;
        ACT_TL_SELECT: tl_select    = a.value;
        ACT_START: begin
          int v = a.index & 15;
          case (a.index >> 4)
            1: start_credits[p][v]  = a.value;
            2: start_inflight[p][v] = a.value;
            3: start_newest[p][v]   = a.value;
            default: ;
          endcase
        end
        default: ;
      endcase
    endfunction

    // ----------------------------------------------------------------
    // Register reads
    // ----------------------------------------------------------------
    function read_check read_open(bit [11:0] addr, longint x, bit loose);
      read_check rc = new();
      rc.addr      = addr;
      rc.x         = x;
      rc.loose     = loose;
      rc.from_edge = x - READ_LO;
      rc.to_edge   = x + ((addr == 12'h011) ? TL_READ_HI : READ_HI);
      if (addr == 12'h009) begin
        rc.from_edge = x - 2;
        rc.to_edge   = x + 2;
      end
      rc.ring = (tl_select >> 4) & 1;
      reads.push_back(rc);
      return rc;
    endfunction

    function void add_value(read_check rc, longint lo, longint hi, longint mask);
      for (int i = 0; i < rc.lo.size(); i++)
        if (rc.lo[i] == lo && rc.hi[i] == hi && rc.mask[i] == mask) return;
      rc.lo.push_back(lo);
      rc.hi.push_back(hi);
      rc.mask.push_back(mask);
    endfunction

    function bit port_quiet(int p, longint k);
      for (int i = 0; i < pending[p].size(); i++) if (pending[p][i].pop_min <= k + READ_HI + 2) return 0;
      if (port_unsure_until[p] >= k - READ_LO && port_unsure_from[p] <= k + READ_HI) return 0;
      if (track_unsure_until[p] >= k - READ_LO && track_unsure_from[p] <= k + READ_HI) return 0;
      return 1;
    endfunction

    function void sample_read(read_check rc, longint k);
      bit [11:0] a = rc.addr;
      int        p, offset;
      longint    value;
      if (core_in_reset) return;
      case (a)
        12'h000: add_value(rc, {16'hCF40, vc_count[7:0], 8'h02}, {16'hCF40, vc_count[7:0], 8'h02}, 0);
        12'h001: begin
          value = 0;
          for (int q = 0; q < PORTS; q++) begin
            value[q] = tracking[q];
            if (!port_quiet(q, k)) rc.unsure = 1;
          end
          add_value(rc, value, value, 0);
        end
        12'h002: begin
          value = 0;
          for (int q = 0; q < PORTS; q++) value[q] = freeze[q];
          add_value(rc, value, value, 0);
        end
        12'h003: add_value(rc, window_k, window_k, 0);
        12'h004: add_value(rc, stall_thresh, stall_thresh, 0);
        12'h005: add_value(rc, leak_thresh, leak_thresh, 0);
        12'h006: add_value(rc, storm_thresh, storm_thresh, 0);
        12'h007: begin
          longint most = lost + lost_extra;
          if (most > 65535) most = 65535;
          value = (longint'(fifo.size()) << 16) | longint'(lost);
          add_value(rc, value, (longint'(fifo.size()) << 16) | most, 0);
        end
        12'h008: add_value(rc, event_enable, event_enable, 0);
        12'h009: begin
          value = frame_of_edge(k);
          add_value(rc, value, value, 0);
        end
        12'h010: add_value(rc, tl_select, tl_select, 0);
        12'h011: begin
          int port_sel  = tl_select & 3;
          int entry_sel = (tl_select >> 8) & 255;
          entry_t e;
          bit seen;
          rc.ring = (tl_select >> 4) & 1;
          e = ring[port_sel][rc.ring][entry_sel];
          seen = 0;
          foreach (rc.cands[i])
            if (rc.cands[i].known == e.known && rc.cands[i].frame == e.frame &&
                rc.cands[i].rec.vc == e.rec.vc && rc.cands[i].rec.credits == e.rec.credits &&
                rc.cands[i].rec.retx == e.rec.retx && rc.cands[i].rec.naks == e.rec.naks &&
                rc.cands[i].rec.inflight == e.rec.inflight) seen = 1;
          if (!seen) rc.cands.push_back(e);
        end
        12'h012: ;
        default: begin
          if (a >= 12'h100 && a < 12'h200) begin
            p      = (a - 12'h100) >> 6;
            offset = (a - 12'h100) & 12'h03F;
            case (offset)
              0: begin
                longint flags = 0;
                longint mask  = 0;
                bit any_stall = 0;
                bit any_x     = 0;
                if (!port_quiet(p, k)) rc.unsure = 1;
                flags[0] = tracking[p];
                flags[1] = ovf[p][0];
                flags[2] = ovf[p][1];
                flags[3] = skew_error[p];
                flags[4] = underflow[p];
                flags[5] = seq_error[p];
                flags[6] = bad_vc[p];
                for (int v = 0; v < vc_count; v++) begin
                  int s = stall_over(p, v, k - STALL_LAG, k + 2);
                  if (s == 1) any_stall = 1;
                  if (s == UNKNOWN) any_x = 1;
                end
                flags[7] = any_stall;
                if (any_x && !any_stall) mask[7] = 1;
                for (int d = d_lo[p]; d <= d_hi[p]; d++) begin
                  longint full = flags | (longint'(d & 31) << 8);
                  add_value(rc, full & ~mask, full & ~mask, mask);
                end
              end
              1, 2: begin
                int dir = offset - 1;
                longint lo = words_sure[p][dir];
                longint hi = words_sure[p][dir] + words_maybe[p][dir];
                for (int i = 0; i < flight[p][dir].size(); i++)
                  if (flight[p][dir][i].pop_min <= k + 2) hi++;
                add_value(rc, lo, hi, 0);
              end
              3: begin
                value = (longint'(fill[p]) << 8) | longint'(wp[p]);
                add_value(rc, value, value, 0);
              end
              default: add_value(rc, 0, 0, 0);
            endcase
          end else
            add_value(rc, 0, 0, 0);
        end
      endcase
    endfunction

    // Checks a completed read; returns an empty string when it matches.
    function string read_verify(read_check rc, bit [31:0] value);
      string text;
      rc.closed = 1;
      if (rc.addr == 12'h011) begin
        entry_t kept[$];
        foreach (rc.cands[i]) begin
          if (!rc.cands[i].known) begin
            kept.push_back(rc.cands[i]);
            continue;
          end
          if (low_matches(rc.cands[i], rc.ring, value)) kept.push_back(rc.cands[i]);
        end
        holding      = kept;
        holding_ring = rc.ring;
        if (kept.size() == 0) begin
          text = $sformatf("TL_DATA_LO ring %0d read %h, expected one of:", rc.ring, value);
          foreach (rc.cands[i]) text = {text, " [", entry_text(rc.cands[i], rc.ring), "]"};
          return text;
        end
        return "";
      end
      if (rc.addr == 12'h012) begin
        entry_t kept[$];
        foreach (holding[i])
          if (!holding[i].known || high_matches(holding[i], holding_ring, value))
            kept.push_back(holding[i]);
        if (kept.size() == 0) begin
          text = $sformatf("TL_DATA_HI read %h does not complete the entry of the low half:", value);
          foreach (holding[i]) text = {text, " [", entry_text(holding[i], holding_ring), "]"};
          return text;
        end
        holding = kept;
        return "";
      end
      if (rc.unsure && rc.loose) return "";
      if (rc.unsure) return $sformatf("read of %h taken while its value was moving", rc.addr);
      for (int i = 0; i < rc.lo.size(); i++)
        if ((longint'(value) & ~rc.mask[i]) >= rc.lo[i] && (longint'(value) & ~rc.mask[i]) <= rc.hi[i])
          return "";
      text = $sformatf("read of %h returned %h, expected", rc.addr, value);
      for (int i = 0; i < rc.lo.size(); i++)
        if (rc.lo[i] == rc.hi[i]) text = {text, $sformatf(" %h", rc.lo[i])};
        else text = {text, $sformatf(" %0d..%0d", rc.lo[i], rc.hi[i])};
      if (rc.lo.size() == 0) text = {text, " nothing (core in reset)"};
      return text;
    endfunction

    // The low 32 bits of a ring word hold the half's bits [31:0].
    function bit low_matches(entry_t e, int ring_sel, bit [31:0] value);
      bit [63:0] probe;
      probe[31:0]  = value;
      probe[63:40] = e.frame[23:0];
      if (ring_sel == 0) begin
        probe[39]    = 1'b1;
        probe[38:35] = e.rec.vc[3:0];
        probe[34:32] = e.rec.credits[11:9];
      end else
        probe[39:32] = e.rec.naks[15:8];
      return entry_matches(e, ring_sel, probe);
    endfunction

    function bit high_matches(entry_t e, int ring_sel, bit [31:0] value);
      bit [63:0] probe;
      probe[63:32] = value;
      if (ring_sel == 0) begin
        probe[31:23] = e.rec.credits[8:0];
        probe[22:11] = e.rec.inflight[11:0];
        probe[10:0]  = e.rec.idle_lo[11:1];
      end else begin
        probe[31:24] = e.rec.naks[7:0];
        probe[23:8]  = e.rec.retx[15:0];
        probe[7:3]   = e.rec.d_lo[4:0];
        probe[2]     = e.rec.skew_error;
        probe[1]     = e.rec.underflow;
        probe[0]     = (e.rec.stall == 1);
      end
      return entry_matches(e, ring_sel, probe);
    endfunction

    // ----------------------------------------------------------------
    // One core edge
    // ----------------------------------------------------------------
    function void step(longint k, bit tready);
      now = k;
      if (core_in_reset) begin
        out_valid = 1'b0;
        return;
      end

      // register actions
      for (int i = 0; i < actions.size(); i++)
        if (actions[i].at_edge <= k) begin
          apply_action(actions[i]);
          actions.delete(i);
          i--;
        end

      // words
      for (int p = 0; p < PORTS; p++) begin
        while (pending[p].size() != 0 && pending[p][0].pop_max <= k) begin
          word_t w = pending[p].pop_front();
          int    mate = -1;
          if (w.pair)
            for (int i = 0; i < pending[p].size() && mate < 0; i++)
              if (pending[p][i].pair && pending[p][i].dir != w.dir) mate = i;
          if (mate >= 0) begin
            word_t m = pending[p][mate];
            pending[p].delete(mate);
            apply_pair(p, w, m);
          end else begin
            if (w.pair) fault($sformatf("port %0d paired word %h has no mate", p, w.data[71:44]));
            apply_word(p, w);
          end
        end
        pend_marker_min[p] = 64'h7FFF_FFFF_FFFF;
        for (int v = 0; v < MAX_VC; v++) pend_vc_min[p][v] = 64'h7FFF_FFFF_FFFF;
        for (int i = 0; i < pending[p].size(); i++) begin
          word_t w = pending[p][i];
          if (w.data[71:68] == KIND_MARKER) begin
            if (w.pop_min < pend_marker_min[p]) pend_marker_min[p] = w.pop_min;
          end else if (w.data[67:64] < MAX_VC) begin
            if (w.pop_min < pend_vc_min[p][w.data[67:64]]) pend_vc_min[p][w.data[67:64]] = w.pop_min;
          end
        end
        for (int d = 0; d < 2; d++)
          while (flight[p][d].size() != 0 && flight[p][d][0].pop_max <= k) begin
            flight_t f = flight[p][d].pop_front();
            if (f.uncertain) words_maybe[p][d]++;
            else words_sure[p][d]++;
          end
      end

      // samples and records
      for (int p = 0; p < PORTS; p++) begin
        if (k >= r_edge + 8 * p + 2 - 4 && ((k + 4 - r_edge - 8 * p - 2) % 32) == 0)
          take_snapshot(p, k + 4);
        if (k >= r_edge + 8 * p + 2 && ((k - r_edge - 8 * p - 2) % 32) == 0)
          process_record(p, k);
      end

      // event output
      begin
        bit full_before = (fifo.size() == QUEUE_DEPTH);
        bit popped      = 0;
        bit writing     = 0;
        foreach (event_writes[i]) if (event_writes[i].at_edge <= k) writing = 1;
        if (out_valid && tready) out_valid = 1'b0;
        if (!out_valid && fifo.size() != 0) popped = 1;
        if (full_before && popped && writing)
          fault("event written into a full queue in the cycle it is read");
      end
      if (!out_valid && fifo.size() != 0) begin
        out_data  = fifo.pop_front();
        out_valid = 1'b1;
      end
      for (int i = 0; i < event_writes.size(); i++)
        if (event_writes[i].at_edge <= k) begin
          if (fifo.size() < QUEUE_DEPTH) fifo.push_back(event_writes[i].data);
          else begin
            if (lost < 65535) lost++;
            loss_edges.push_back(k);
            if (loss_edges.size() > 8) void'(loss_edges.pop_front());
          end
          events_written++;
          event_writes.delete(i);
          i--;
        end

      // register reads under way
      foreach (reads[i])
        if (k >= reads[i].from_edge && k <= reads[i].to_edge) sample_read(reads[i], k);
      while (reads.size() != 0 && (reads[0].closed || k > reads[0].to_edge + 4000))
        void'(reads.pop_front());
    endfunction

  endclass

endpackage
