-- ============================================================================
-- cfm_link.m
-- Credit link messages against the monitor state
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------

const
  VC_COUNT        : 2;
  SEQ_MOD         : 8;     -- 3-bit sequence numbers
  SEQ_HALF        : 3;     -- "after" is 1..SEQ_HALF, scaled from 1..2047
  CREDIT_POOL     : 2;     -- receiver buffer per VC
  REPLAY_DEPTH    : 2;     -- unacked frames per VC
  CREDIT_MAX      : 7;     -- monitor credit counter saturates here
  COUNT_MOD       : 2;     -- replay counters wrap here
  WIRE_DEPTH      : 2;     -- messages on the wire per direction

  -- VC 0 runs the whole protocol.  The other VC sends a short error-free
  -- burst on the same wires, which keeps the run under five minutes.
  FULL_VC         : 0;
  SIDE_FRAMES     : 1;

  -- 1 checks that every state can drain the link.  The check is slow, so only
  -- the one-VC run sets it.
  DRAIN_CHECK     : 0;

  -- Start-value procedure: 0 pause, load, enable and re-read until the link
  -- state is unchanged; 1 pause, load and enable once; 2 enable without start
  -- values.  Modes 1 and 2 fail the credit check.
  ENABLE_MODE     : 0;

  -- 1 accepts a nak of newest+1 and counts a frame start at or just before
  -- acked as a retransmission.  0 flags both, and a healthy link then sets
  -- a sticky error.  The tracker model uses the same switches.
  NAK_PAST_NEWEST : 1;
  STALE_RETX      : 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Vc       : 0..VC_COUNT-1;
  SeqNum   : 0..SEQ_MOD-1;
  SeqSpan  : 0..SEQ_MOD-1;
  Credits  : 0..CREDIT_MAX;
  Pool     : 0..CREDIT_POOL;
  Count    : 0..COUNT_MOD-1;

  RxKind : enum { RX_CREDIT, RX_ACK, RX_NAK };

  TxWord : record
    vc   : Vc;
    seq  : SeqNum;
  end;

  RxWord : record
    kind  : RxKind;
    vc    : Vc;
    seq   : SeqNum;
    count : Pool;
  end;

  SenderVc : record
    next   : SeqNum;             -- next new sequence number
    acked  : SeqNum;
    resend : SeqNum;             -- equal to next when nothing is to resend
    avail  : Pool;
  end;

  ReceiverVc : record
    expected : SeqNum;
    nak_sent : boolean;
    ack_due  : boolean;
    held     : Pool;
  end;

  MonitorVc : record
    credits : Credits;
    newest  : SeqNum;
    acked   : SeqNum;
  end;

  StartVc : record
    credits  : Credits;
    inflight : SeqSpan;
    newest   : SeqNum;
  end;

  SoftwarePhase : enum { SW_IDLE, SW_PAUSED, SW_LOADED, SW_ENABLED };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- switch side
  sender      : array [Vc] of SenderVc;
  out_valid   : boolean;
  out_word    : TxWord;
  out_new     : boolean;
  tx_wire     : array [0..WIRE_DEPTH-1] of TxWord;
  tx_fill     : 0..WIRE_DEPTH;

  -- partner side
  receiver    : array [Vc] of ReceiverVc;
  rx_wire     : array [0..WIRE_DEPTH-1] of RxWord;
  rx_fill     : 0..WIRE_DEPTH;

  -- monitor
  tracking    : boolean;
  monitor     : array [Vc] of MonitorVc;
  retx_count  : Count;
  nak_count   : Count;
  underflow   : boolean;
  seq_error   : boolean;

  -- software and reference counts
  phase       : SoftwarePhase;
  settled     : boolean;
  start       : array [Vc] of StartVc;
  true_retx   : Count;
  true_naks   : Count;

-- ----------------------------------------------------------------------------
-- Sequence arithmetic
-- ----------------------------------------------------------------------------

function SeqAdd(a : SeqNum; b : SeqSpan) : SeqNum;
begin
  return (a + b) % SEQ_MOD;
end;

function SeqDiff(a : SeqNum; b : SeqNum) : SeqSpan;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function CountUp(c : Count) : Count;
begin
  return (c + 1) % COUNT_MOD;
end;

-- ----------------------------------------------------------------------------
-- Link state as seen at the mirror tap
-- ----------------------------------------------------------------------------

-- A new frame waiting in the output register has taken its credit and
-- sequence number but has not passed the tap.
function Launched(v : Vc) : 0..1;
begin
  if out_valid & out_new & out_word.vc = v then
    return 1;
  end;
  return 0;
end;

function TapOutstanding(v : Vc) : Pool;
begin
  return CREDIT_POOL - sender[v].avail - Launched(v);
end;

function TapNewest(v : Vc) : SeqNum;
begin
  return SeqDiff(sender[v].next, 1 + Launched(v));
end;

function TapInflight(v : Vc) : SeqSpan;
begin
  return SeqDiff(TapNewest(v), sender[v].acked);
end;

function Unacked(v : Vc) : SeqSpan;
begin
  return SeqDiff(SeqDiff(sender[v].next, 1), sender[v].acked);
end;

-- ----------------------------------------------------------------------------
-- Monitor rules
-- ----------------------------------------------------------------------------

procedure MonitorFrameStart(v : Vc; s : SeqNum);
var span : SeqSpan; offset : SeqSpan; behind : SeqSpan;
begin
  if !tracking then return; end;
  alias m : monitor[v] do
    span   := SeqDiff(m.newest, m.acked);
    offset := SeqDiff(s, m.acked);
    behind := SeqDiff(m.acked, s);
    if s = SeqAdd(m.newest, 1) then
      if m.credits < CREDIT_MAX then m.credits := m.credits + 1; end;
      m.newest := s;
    elsif offset >= 1 & offset <= span then
      retx_count := CountUp(retx_count);
    elsif STALE_RETX = 1 & behind <= SEQ_HALF then
      retx_count := CountUp(retx_count);
    else
      seq_error := true;
      if m.credits < CREDIT_MAX then m.credits := m.credits + 1; end;
      m.newest := s;
    end;
  end;
end;

procedure MonitorCredit(v : Vc; n : Pool);
begin
  if !tracking then return; end;
  alias m : monitor[v] do
    if n > m.credits then
      m.credits := 0;
      underflow := true;
    else
      m.credits := m.credits - n;
    end;
  end;
end;

procedure MonitorAck(v : Vc; s : SeqNum);
var span : SeqSpan; offset : SeqSpan;
begin
  if !tracking then return; end;
  alias m : monitor[v] do
    span   := SeqDiff(m.newest, m.acked);
    offset := SeqDiff(s, m.acked);
    if offset >= 1 & offset <= span then
      m.acked := s;
    elsif offset != 0 then
      underflow := true;
    end;
  end;
end;

procedure MonitorNak(v : Vc; s : SeqNum);
var limit : 0..SEQ_MOD; offset : SeqSpan;
begin
  if !tracking then return; end;
  nak_count := CountUp(nak_count);
  alias m : monitor[v] do
    limit  := SeqDiff(m.newest, m.acked) + NAK_PAST_NEWEST;
    offset := SeqDiff(s, m.acked);
    if offset >= 1 & offset <= limit then
      m.acked := SeqDiff(s, 1);
    else
      underflow := true;
    end;
  end;
end;

procedure MonitorClear();
begin
  for v : Vc do
    monitor[v].credits := 0;
    monitor[v].newest  := 0;
    monitor[v].acked   := 0;
  end;
  retx_count := 0;
  nak_count  := 0;
end;

procedure MonitorLoad();
begin
  for v : Vc do
    if ENABLE_MODE = 2 then
      monitor[v].credits := 0;
      monitor[v].newest  := 0;
      monitor[v].acked   := 0;
    else
      monitor[v].credits := start[v].credits;
      monitor[v].newest  := start[v].newest;
      monitor[v].acked   := SeqDiff(start[v].newest, start[v].inflight);
    end;
  end;
  if !tracking then
    retx_count := 0;
    nak_count  := 0;
    true_retx  := 0;
    true_naks  := 0;
  end;
  tracking := true;
end;

-- ----------------------------------------------------------------------------
-- Wire functions
-- ----------------------------------------------------------------------------

procedure PushTx(w : TxWord);
begin
  tx_wire[tx_fill] := w;
  tx_fill := tx_fill + 1;
end;

procedure PopTx();
begin
  for i : 0..WIRE_DEPTH-1 do
    if i + 1 < WIRE_DEPTH then tx_wire[i] := tx_wire[i+1]; end;
  end;
  undefine tx_wire[WIRE_DEPTH-1];
  tx_fill := tx_fill - 1;
end;

procedure PushRx(w : RxWord);
begin
  rx_wire[rx_fill] := w;
  rx_fill := rx_fill + 1;
end;

procedure PopRx();
begin
  for i : 0..WIRE_DEPTH-1 do
    if i + 1 < WIRE_DEPTH then rx_wire[i] := rx_wire[i+1]; end;
  end;
  undefine rx_wire[WIRE_DEPTH-1];
  rx_fill := rx_fill - 1;
end;

procedure SendNak(v : Vc);
var w : RxWord;
begin
  undefine w;
  w.kind := RX_NAK;
  w.vc   := v;
  w.seq  := receiver[v].expected;
  PushRx(w);
  receiver[v].nak_sent := true;
end;

-- ----------------------------------------------------------------------------
-- Start state: idle link, monitor not tracking
-- ----------------------------------------------------------------------------

startstate "idle link"
begin
  for v : Vc do
    sender[v].next     := 1;
    sender[v].acked    := 0;
    sender[v].resend   := 1;
    sender[v].avail    := CREDIT_POOL;
    receiver[v].expected := 1;
    receiver[v].nak_sent := false;
    receiver[v].ack_due  := false;
    receiver[v].held     := 0;
  end;
  out_valid := false;
  undefine out_word;
  undefine out_new;
  undefine tx_wire;
  undefine rx_wire;
  tx_fill   := 0;
  rx_fill   := 0;

  tracking  := false;
  MonitorClear();
  underflow := false;
  seq_error := false;

  phase     := SW_IDLE;
  settled   := false;
  undefine start;
  true_retx := 0;
  true_naks := 0;
end;

-- ----------------------------------------------------------------------------
-- Switch: sender
-- ----------------------------------------------------------------------------

-- The replay timer is long against the wire, so it fires only while neither
-- wire carries a frame or a reply of the VC.  The partner may still hold a
-- due ack, which is how duplicates reach it.
function RoundTripQuiet(v : Vc) : boolean;
begin
  if out_valid & out_word.vc = v then return false; end;
  for i : 0..WIRE_DEPTH-1 do
    if i < tx_fill then
      if tx_wire[i].vc = v then return false; end;
    end;
    if i < rx_fill then
      if rx_wire[i].kind != RX_CREDIT & rx_wire[i].vc = v then
        return false;
      end;
    end;
  end;
  return true;
end;

ruleset v : Vc do

  rule "launch new frame"
    !out_valid & phase = SW_IDLE
    & sender[v].resend = sender[v].next
    & sender[v].avail > 0
    & Unacked(v) < REPLAY_DEPTH
    & (v = FULL_VC | sender[v].next <= SIDE_FRAMES)
  ==>
  begin
    out_valid       := true;
    out_new         := true;
    undefine out_word;
    out_word.vc     := v;
    out_word.seq    := sender[v].next;
    sender[v].next  := SeqAdd(sender[v].next, 1);
    sender[v].resend := sender[v].next;
    sender[v].avail := sender[v].avail - 1;
  end;

  rule "launch retransmission"
    !out_valid & sender[v].resend != sender[v].next
  ==>
  begin
    out_valid       := true;
    out_new         := false;
    undefine out_word;
    out_word.vc     := v;
    out_word.seq    := sender[v].resend;
    sender[v].resend := SeqAdd(sender[v].resend, 1);
  end;

  rule "replay timeout"
    v = FULL_VC & Unacked(v) > 0
    & sender[v].resend != SeqAdd(sender[v].acked, 1)
    & RoundTripQuiet(v)
  ==>
  begin
    sender[v].resend := SeqAdd(sender[v].acked, 1);
  end;

end;

rule "frame onto wire"
  out_valid & tx_fill < WIRE_DEPTH
==>
begin
  MonitorFrameStart(out_word.vc, out_word.seq);
  if !out_new & tracking then
    true_retx := CountUp(true_retx);
  end;
  PushTx(out_word);
  out_valid := false;
  undefine out_word;
  undefine out_new;
end;

-- Markers take a slot's time on the wire but leave no tracker state behind,
-- so they are modelled at the taps only, between any two words.  The deskew
-- pairs them, and it is not in this model.
rule "switch marker passes the tap"
  tx_fill < WIRE_DEPTH
==>
begin
end;

-- Acks and naks only move forward on one ordered wire, so anything outside the
-- sender's window is a protocol error.
rule "switch receives"
  rx_fill > 0
==>
var w : RxWord; pending : SeqSpan; offset : SeqSpan; gap : SeqSpan;
begin
  w := rx_wire[0];
  PopRx();
  switch w.kind
  case RX_CREDIT:
    MonitorCredit(w.vc, w.count);
    assert sender[w.vc].avail + w.count <= CREDIT_POOL "credit return beyond pool";
    sender[w.vc].avail := sender[w.vc].avail + w.count;

  case RX_ACK:
    MonitorAck(w.vc, w.seq);
    alias s : sender[w.vc] do
      offset := SeqDiff(w.seq, s.acked);
      assert offset <= Unacked(w.vc) "ack outside the sender window";
      s.acked := w.seq;
      pending := SeqDiff(s.next, s.resend);
      gap     := SeqDiff(SeqDiff(s.next, 1), s.acked);
      if pending > gap then
        s.resend := SeqAdd(s.acked, 1);
      end;
    end;

  case RX_NAK:
    MonitorNak(w.vc, w.seq);
    if tracking then true_naks := CountUp(true_naks); end;
    alias s : sender[w.vc] do
      offset := SeqDiff(SeqDiff(w.seq, 1), s.acked);
      assert offset <= Unacked(w.vc) "nak outside the sender window";
      s.acked  := SeqDiff(w.seq, 1);
      s.resend := w.seq;
    end;

  end;
end;

-- ----------------------------------------------------------------------------
-- Partner: receiver
-- ----------------------------------------------------------------------------

-- A corrupt frame is dropped with a nak of the expected number, even when it
-- was a duplicate and everything sent is already received.
ruleset corrupt : boolean do
  rule "partner receives frame"
    tx_fill > 0
    & (!corrupt | tx_wire[0].vc = FULL_VC)
    & (rx_fill < WIRE_DEPTH | receiver[tx_wire[0].vc].nak_sent)
  ==>
  var w : TxWord; ahead : SeqSpan; behind : SeqSpan;
  begin
    w := tx_wire[0];
    PopTx();
    alias r : receiver[w.vc] do
      ahead  := SeqDiff(w.seq, r.expected);
      behind := SeqDiff(r.expected, w.seq);
      assert ahead <= REPLAY_DEPTH | behind <= REPLAY_DEPTH "frame outside the receive window";
      if corrupt then
        if !r.nak_sent then SendNak(w.vc); end;
      elsif ahead = 0 then
        assert r.held < CREDIT_POOL "frame without a credit";
        r.held     := r.held + 1;
        r.expected := SeqAdd(r.expected, 1);
        r.nak_sent := false;
        r.ack_due  := true;
      elsif ahead <= SEQ_HALF then
        if !r.nak_sent then SendNak(w.vc); end;
      else
        r.ack_due := true;
      end;
    end;
  end;
end;

ruleset v : Vc do

  ruleset n : 1..CREDIT_POOL do
    rule "partner frees buffers and returns credits"
      n <= receiver[v].held & rx_fill < WIRE_DEPTH
    ==>
    var w : RxWord;
    begin
      undefine w;
      w.kind  := RX_CREDIT;
      w.vc    := v;
      w.count := n;
      PushRx(w);
      receiver[v].held := receiver[v].held - n;
    end;
  end;

  rule "partner acks"
    receiver[v].ack_due & rx_fill < WIRE_DEPTH
  ==>
  var w : RxWord;
  begin
    undefine w;
    w.kind := RX_ACK;
    w.vc   := v;
    w.seq  := SeqDiff(receiver[v].expected, 1);
    PushRx(w);
    receiver[v].ack_due := false;
  end;

end;

rule "partner marker passes the tap"
  rx_fill < WIRE_DEPTH
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Software: start values and tracking loss
-- ----------------------------------------------------------------------------

function StartMatchesLink() : boolean;
begin
  return forall v : Vc do
           start[v].credits  = TapOutstanding(v)
           & start[v].inflight = TapInflight(v)
           & start[v].newest   = TapNewest(v)
         end;
end;

rule "software pauses new traffic"
  phase = SW_IDLE & !tracking & ENABLE_MODE != 2
==>
begin
  phase   := SW_PAUSED;
  settled := false;
end;

-- Software is slow against the transmit path, so the output register holds no
-- new frame by the time the link state is read.
rule "software loads start values"
  (phase = SW_PAUSED | (phase = SW_ENABLED & !StartMatchesLink()))
  & !(out_valid & out_new)
==>
begin
  for v : Vc do
    start[v].credits  := TapOutstanding(v);
    start[v].inflight := TapInflight(v);
    start[v].newest   := TapNewest(v);
  end;
  phase := SW_LOADED;
end;

rule "software enables"
  phase = SW_LOADED
==>
begin
  MonitorLoad();
  if ENABLE_MODE = 1 then
    phase   := SW_IDLE;
    settled := true;
    undefine start;
  else
    phase := SW_ENABLED;
  end;
end;

rule "software confirms link state"
  phase = SW_ENABLED & StartMatchesLink()
==>
begin
  phase   := SW_IDLE;
  settled := true;
  undefine start;
end;

rule "software enables without start values"
  ENABLE_MODE = 2 & !tracking
==>
begin
  MonitorLoad();
  settled := true;
end;

-- Reset of a direction, overflow or skew error
rule "tracking lost"
  tracking & phase = SW_IDLE
==>
begin
  tracking := false;
  settled  := false;
  MonitorClear();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no sticky error on a healthy link"
  !underflow & !seq_error;

invariant "credits outstanding match the sender"
  tracking & settled ->
    forall v : Vc do monitor[v].credits = TapOutstanding(v) end;

invariant "frames in flight match the sender"
  tracking & settled ->
    forall v : Vc do
      monitor[v].newest = TapNewest(v)
      & SeqDiff(monitor[v].newest, monitor[v].acked) = TapInflight(v)
    end;

invariant "replay counts match the link"
  tracking -> (retx_count = true_retx & nak_count = true_naks);

invariant "monitor clear while not tracking"
  !tracking ->
    (retx_count = 0 & nak_count = 0
     & forall v : Vc do
         monitor[v].credits = 0 & monitor[v].newest = 0 & monitor[v].acked = 0
       end);

liveness "link can drain"
  DRAIN_CHECK = 0
  | !out_valid & tx_fill = 0 & rx_fill = 0
  & forall v : Vc do
      sender[v].avail = CREDIT_POOL & Unacked(v) = 0
    end;
