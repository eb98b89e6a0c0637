-- ============================================================================
-- cfm_tracker.m
-- Tracker pipeline cycles against an in-order reference
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------

const
  VC_COUNT        : 2;
  SEQ_MOD         : 4;     -- 2-bit sequence numbers
  SEQ_HALF        : 1;     -- "after" is 1..SEQ_HALF, scaled from 1..2047
  CREDIT_MAX      : 3;     -- 2-bit credit counter, saturating

  -- Frame-start and nak rules as in the link model
  NAK_PAST_NEWEST : 1;
  STALE_RETX      : 1;

  -- Reference for a frame start and a return on one VC in one cycle:
  -- 1 applies the net change once, 0 applies the two messages one after the
  -- other.  They differ only at the upper saturation.
  REF_NET         : 1;

  -- 1 drops the message pair that is in cycle 2 on the enable edge.  0 lets
  -- it charge the loaded credits.
  ENABLE_FLUSH    : 1;

  -- Start registers of VC 0, the other VCs load zero
  START_CREDITS   : 2;
  START_INFLIGHT  : 1;
  START_NEWEST    : 3;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Vc      : 0..VC_COUNT-1;
  SeqNum  : 0..SEQ_MOD-1;
  SeqSpan : 0..SEQ_MOD-1;
  Credits : 0..CREDIT_MAX;

  TxKind  : enum { TX_NONE, TX_FRAME };
  RxKind  : enum { RX_NONE, RX_CREDIT, RX_ACK, RX_NAK };

  Table : record
    newest : SeqNum;
    acked  : SeqNum;
  end;

  -- Cycle 2 result.  The expected_* fields hold the reference's sticky set
  -- pulses for the same pair and are not hardware.
  Check : record
    charge             : array [Vc] of boolean;
    returned           : array [Vc] of Credits;
    seq_error          : boolean;
    underflow          : boolean;
    expected_seq_error : boolean;
    expected_underflow : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- pipeline
  tracking    : boolean;
  table       : array [Vc] of Table;
  check_valid : boolean;
  check       : Check;
  credits     : array [Vc] of Credits;

  -- reference, and its credits before the pair now in cycle 3
  ref_table   : array [Vc] of Table;
  ref_credits : array [Vc] of Credits;
  lag_credits : array [Vc] of Credits;

-- ----------------------------------------------------------------------------
-- Sequence arithmetic and start registers
-- ----------------------------------------------------------------------------

function SeqAdd(a : SeqNum; b : SeqSpan) : SeqNum;
begin
  return (a + b) % SEQ_MOD;
end;

function SeqDiff(a : SeqNum; b : SeqNum) : SeqSpan;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function StartCredits(v : Vc) : Credits;
begin
  if v = 0 then return START_CREDITS; end;
  return 0;
end;

function StartNewest(v : Vc) : SeqNum;
begin
  if v = 0 then return START_NEWEST; end;
  return 0;
end;

function StartAcked(v : Vc) : SeqNum;
begin
  if v = 0 then return SeqDiff(START_NEWEST, START_INFLIGHT); end;
  return 0;
end;

-- ----------------------------------------------------------------------------
-- Reference: one message at a time, frame start first
-- ----------------------------------------------------------------------------

procedure RefFrameStart(v : Vc; s : SeqNum;
                        var charged : boolean; var seq_error : boolean);
var span : SeqSpan; offset : SeqSpan; behind : SeqSpan;
begin
  alias t : ref_table[v] do
    span   := SeqDiff(t.newest, t.acked);
    offset := SeqDiff(s, t.acked);
    behind := SeqDiff(t.acked, s);
    if s = SeqAdd(t.newest, 1) then
      charged  := true;
      t.newest := s;
    elsif offset >= 1 & offset <= span then
      -- retransmission
    elsif STALE_RETX = 1 & behind <= SEQ_HALF then
      -- retransmission overtaken by its ack
    else
      seq_error := true;
      charged   := true;
      t.newest  := s;
    end;
  end;
end;

procedure RefRx(kind : RxKind; v : Vc; arg : SeqNum;
                var returned : Credits; var underflow : boolean);
var span : SeqSpan; offset : SeqSpan;
begin
  alias t : ref_table[v] do
    span   := SeqDiff(t.newest, t.acked);
    offset := SeqDiff(arg, t.acked);
    switch kind
    case RX_CREDIT:
      returned := arg;
    case RX_ACK:
      if offset >= 1 & offset <= span then
        t.acked := arg;
      elsif offset != 0 then
        underflow := true;
      end;
    case RX_NAK:
      if offset >= 1 & offset <= span + NAK_PAST_NEWEST then
        t.acked := SeqDiff(arg, 1);
      else
        underflow := true;
      end;
    end;
  end;
end;

procedure RefCredits(v : Vc; charged : boolean; returned : Credits;
                     var underflow : boolean);
var up : 0..1; level : Credits;
begin
  up := 0;
  if charged then up := 1; end;
  alias c : ref_credits[v] do
    if REF_NET = 1 then
      if c + up < returned then
        c := 0;
        underflow := true;
      elsif c + up - returned > CREDIT_MAX then
        c := CREDIT_MAX;
      else
        c := c + up - returned;
      end;
    else
      level := c;
      if charged & level < CREDIT_MAX then level := level + 1; end;
      if level < returned then
        c := 0;
        underflow := true;
      else
        c := level - returned;
      end;
    end;
  end;
end;

procedure RefPair(tx_kind : TxKind; tx_vc : Vc; tx_seq : SeqNum;
                  rx_kind : RxKind; rx_vc : Vc; rx_arg : SeqNum;
                  var seq_error : boolean; var underflow : boolean);
var charged : boolean; returned : Credits;
begin
  charged   := false;
  returned  := 0;
  seq_error := false;
  underflow := false;
  if tx_kind = TX_FRAME then
    RefFrameStart(tx_vc, tx_seq, charged, seq_error);
  end;
  if rx_kind != RX_NONE then
    RefRx(rx_kind, rx_vc, rx_arg, returned, underflow);
  end;
  if tx_kind = TX_FRAME & rx_kind = RX_CREDIT & tx_vc = rx_vc then
    RefCredits(tx_vc, charged, returned, underflow);
  else
    if tx_kind = TX_FRAME then RefCredits(tx_vc, charged, 0, underflow); end;
    if rx_kind = RX_CREDIT then RefCredits(rx_vc, false, returned, underflow); end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Pipeline cycle 2: sequence check, one slice per VC
-- ----------------------------------------------------------------------------

-- The rx message is judged against the newest written by a frame start of the
-- same cycle, which is the only bypass in the pipeline.
procedure SequenceCheck(tx_kind : TxKind; tx_vc : Vc; tx_seq : SeqNum;
                        rx_kind : RxKind; rx_vc : Vc; rx_arg : SeqNum;
                        var result : Check);
var newest : SeqNum; acked : SeqNum; span : SeqSpan; offset : SeqSpan;
    behind : SeqSpan;
begin
  result.seq_error := false;
  result.underflow := false;
  for v : Vc do
    newest := table[v].newest;
    acked  := table[v].acked;
    result.charge[v]   := false;
    result.returned[v] := 0;

    -- frame start
    if tx_kind = TX_FRAME & tx_vc = v then
      span   := SeqDiff(newest, acked);
      offset := SeqDiff(tx_seq, acked);
      behind := SeqDiff(acked, tx_seq);
      if tx_seq = SeqAdd(newest, 1) then
        result.charge[v] := true;
        newest := tx_seq;
      elsif !((offset >= 1 & offset <= span)
              | (STALE_RETX = 1 & behind <= SEQ_HALF)) then
        result.seq_error := true;
        result.charge[v] := true;
        newest := tx_seq;
      end;
    end;

    -- return, ack or nak
    if rx_kind != RX_NONE & rx_vc = v then
      span   := SeqDiff(newest, acked);
      offset := SeqDiff(rx_arg, acked);
      if rx_kind = RX_CREDIT then
        result.returned[v] := rx_arg;
      elsif rx_kind = RX_ACK then
        if offset >= 1 & offset <= span then
          acked := rx_arg;
        elsif offset != 0 then
          result.underflow := true;
        end;
      else
        if offset >= 1 & offset <= span + NAK_PAST_NEWEST then
          acked := SeqDiff(rx_arg, 1);
        else
          result.underflow := true;
        end;
      end;
    end;

    table[v].newest := newest;
    table[v].acked  := acked;
  end;
end;

-- ----------------------------------------------------------------------------
-- Pipeline cycle 3: credit adders and sticky set pulses
-- ----------------------------------------------------------------------------

procedure CreditUpdate();
var up : 0..1; underflow : boolean;
begin
  underflow := check.underflow;
  for v : Vc do
    up := 0;
    if check.charge[v] then up := 1; end;
    alias c : credits[v] do
      if c + up < check.returned[v] then
        c := 0;
        underflow := true;
      elsif c + up - check.returned[v] > CREDIT_MAX then
        c := CREDIT_MAX;
      else
        c := c + up - check.returned[v];
      end;
    end;
  end;
  assert check.seq_error = check.expected_seq_error "seq_error pulse differs from the reference";
  assert underflow = check.expected_underflow "underflow pulse differs from the reference";
end;

procedure ClearTracking();
begin
  for v : Vc do
    table[v].newest     := 0;
    table[v].acked      := 0;
    credits[v]          := 0;
    ref_table[v].newest := 0;
    ref_table[v].acked  := 0;
    ref_credits[v]      := 0;
  end;
end;

procedure LoadStart();
begin
  for v : Vc do
    table[v].newest     := StartNewest(v);
    table[v].acked      := StartAcked(v);
    credits[v]          := StartCredits(v);
    ref_table[v].newest := StartNewest(v);
    ref_table[v].acked  := StartAcked(v);
    ref_credits[v]      := StartCredits(v);
  end;
end;

-- One edge: cycle 3 retires the pair in the check register, cycle 2 checks
-- the new pair, and the reference takes the new pair whole.
procedure ClockEdge(tx_kind : TxKind; tx_vc : Vc; tx_seq : SeqNum;
                    rx_kind : RxKind; rx_vc : Vc; rx_arg : SeqNum;
                    enable : boolean);
var next_check : Check; next_valid : boolean; seq_error : boolean;
    underflow : boolean;
begin
  -- cycle 3
  if check_valid then
    CreditUpdate();
  end;

  -- cycle 2 and reference
  next_valid := false;
  undefine next_check;
  undefine lag_credits;
  if tracking & (tx_kind != TX_NONE | rx_kind != RX_NONE)
     & !(enable & ENABLE_FLUSH = 1) then
    next_valid  := true;
    lag_credits := ref_credits;
    SequenceCheck(tx_kind, tx_vc, tx_seq, rx_kind, rx_vc, rx_arg, next_check);
    if !enable then
      RefPair(tx_kind, tx_vc, tx_seq, rx_kind, rx_vc, rx_arg, seq_error, underflow);
      next_check.expected_seq_error := seq_error;
      next_check.expected_underflow := underflow;
    end;
  end;

  -- start values win over both stages
  if enable then
    LoadStart();
    tracking := true;
    if next_valid then
      lag_credits := ref_credits;
      next_check.expected_seq_error := false;
      next_check.expected_underflow := false;
    end;
  end;

  check_valid := next_valid;
  if next_valid then
    check := next_check;
  else
    undefine check;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state: after reset, not tracking
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  tracking    := false;
  check_valid := false;
  undefine check;
  undefine lag_credits;
  ClearTracking();
end;

-- ----------------------------------------------------------------------------
-- Clock edges
-- ----------------------------------------------------------------------------

ruleset tx_kind : TxKind; tx_vc : Vc; tx_seq : SeqNum;
        rx_kind : RxKind; rx_vc : Vc; rx_arg : SeqNum do
  rule "clock edge"
    (tx_kind != TX_NONE | (tx_vc = 0 & tx_seq = 0))
    & (rx_kind != RX_NONE | (rx_vc = 0 & rx_arg = 0))
    & (rx_kind != RX_CREDIT | (rx_arg >= 1 & rx_arg <= CREDIT_MAX))
  ==>
  begin
    ClockEdge(tx_kind, tx_vc, tx_seq, rx_kind, rx_vc, rx_arg, false);
  end;
end;

-- The frame start in cycle 2 is the word that meets the load
ruleset tx_kind : TxKind; tx_vc : Vc; tx_seq : SeqNum do
  rule "clock edge with cfg write of CTRL.ENABLE"
    tx_kind != TX_NONE | (tx_vc = 0 & tx_seq = 0)
  ==>
  begin
    ClockEdge(tx_kind, tx_vc, tx_seq, RX_NONE, 0, 0, true);
  end;
end;

-- Reset of a direction, overflow or skew error.  The pair in cycle 3 still
-- sets its sticky status before the clear takes the credits.
rule "clock edge with tracking lost"
  tracking
==>
begin
  if check_valid then
    CreditUpdate();
  end;
  tracking    := false;
  check_valid := false;
  undefine check;
  undefine lag_credits;
  ClearTracking();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "tables match the reference"
  forall v : Vc do
    table[v].newest = ref_table[v].newest & table[v].acked = ref_table[v].acked
  end;

invariant "credits match the reference"
  forall v : Vc do
    credits[v] = (check_valid ? lag_credits[v] : ref_credits[v])
  end;

invariant "idle while not tracking"
  !tracking ->
    (!check_valid
     & forall v : Vc do
         table[v].newest = 0 & table[v].acked = 0 & credits[v] = 0
       end);
