-- ============================================================================
-- credit.m : link credits, training and restarts between two ports
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================
const
  SLOTS        : 2;     -- packet slots per domain at the receiver
  CAPACITY     : 1;     -- flits in flight per direction, as the checks assume
  COUNT_MOD    : 4;     -- freed count modulus, 16 in the design
  CYCLE_MOD    : 2;     -- cycle number modulus, 65536 in the design
  FAR_CYCLE    : 1;     -- first preset of a restart
  START_CYCLE  : 0;     -- second preset of a restart
  MAX_EVENTS   : 1;     -- corrupted flits, core resets, forged returns, restarts
  WAIT_DATA    : true;  -- Up sends only idle flits until a flit other than training
  RETURN_CHECK : true;  -- a return above the slots is a link error
  OWN_RESTART  : false; -- software restarts a running domain unasked
  FLUSH_STOP   : true;  -- a flush stops each domain whose queued slots it discards
  LATE_STOP    : false; -- software stops a domain on SEQ_ERR only, not at link events
  CHECK_LIVE   : false; -- liveness, affordable only without events

type
  Port   : enum { A, B };
  Domain : 0..1;
  Count  : 0..COUNT_MOD-1;
  Cycle  : 0..CYCLE_MOD-1;
  Credit : 0..SLOTS;

  -- FORGED is a credit flit from a faulty partner
  Kind  : enum { PACKET, CREDIT, FORGED, TRAIN0, TRAIN1, IDLE, BROKEN };
  Link  : enum { DOWN, ACK, UP, LINK_ERROR };

  -- RUN: active. STOPPED: inactive, first presets under way. DRAINING: first
  -- presets done, second presets under way.
  Phase : enum { RUN, STOPPED, DRAINING };

  CreditReturn : record
    valid : boolean;
    count : Count;
  end;

  -- Fields that a kind does not use stay undefined. skipped is a ghost: the
  -- packet was stamped after a lost packet of its flow.
  Flit : record
    kind       : Kind;
    domain     : Domain;
    cycle      : Cycle;
    skipped    : boolean;
    ret_valid  : boolean;
    ret_domain : Domain;
    ret_count  : Count;
    returns    : array [Domain] of CreditReturn;
  end;

  Queue : record
    count   : 0..SLOTS;
    cycle   : array [0..SLOTS-1] of Cycle;
    skipped : array [0..SLOTS-1] of boolean;
  end;

  Channel : record
    count : 0..CAPACITY;
    flit  : array [0..CAPACITY-1] of Flit;
  end;

  Staging : record
    valid   : boolean;
    domain  : Domain;
    cycle   : Cycle;
    skipped : boolean;
  end;

  PortState : record
    link      : Link;
    ack_sent  : 0..2;       -- Ack: training flits with ack = 1 sent, up to 2
    ack_heard : boolean;    -- Ack: training with ack = 1 accepted
    data_seen : boolean;    -- Up and Error: a flit other than training received in Up
    zeros     : boolean;    -- a core reset has just ended, zeros go out first

    -- transmit
    credits   : array [Domain] of Credit;
    last      : array [Domain] of Count;
    tx_cycle  : array [Domain] of Cycle;
    staged    : Staging;
    backlog   : array [Domain] of boolean;   -- fabric packet of an inactive domain

    -- receive
    freed     : array [Domain] of Count;
    pending   : array [Domain] of boolean;
    queue     : array [Domain] of Queue;
    expected  : array [Domain] of Cycle;
    seq_err   : array [Domain] of boolean;
    active    : array [Domain] of boolean;
  end;

var
  port        : array [Port] of PortState;
  wire        : array [Port] of Channel;     -- indexed by sender
  phase       : array [Domain] of Phase;
  preset_done : array [Port] of array [Domain] of boolean;
  next_out    : array [Port] of array [Domain] of Cycle;   -- ghost
  lost        : array [Port] of array [Domain] of boolean; -- ghost, by sender
  late_stop   : boolean;                                   -- ghost
  events      : 0..MAX_EVENTS;                             -- faults and restarts

-- ============================================================================
-- Functions
-- ============================================================================
function Partner(p : Port) : Port;
begin
  if p = A then
    return B;
  end;
  return A;
end;

-- Domain 0 runs both ways, domain 1 from A to B only
function Sends(p : Port; d : Domain) : boolean;
begin
  return d = 0 | p = A;
end;

procedure Push(p : Port; f : Flit);
begin
  assert wire[p].count < CAPACITY "channel overflow";
  wire[p].flit[wire[p].count] := f;
  wire[p].count := wire[p].count + 1;
end;

procedure DropHead(p : Port);
begin
  for i : 0..CAPACITY-1 do
    if i + 1 < wire[p].count then
      wire[p].flit[i] := wire[p].flit[i + 1];
    end;
  end;
  wire[p].count := wire[p].count - 1;
  undefine wire[p].flit[wire[p].count];
end;

procedure ClearStaging(p : Port);
begin
  port[p].staged.valid := false;
  undefine port[p].staged.domain;
  undefine port[p].staged.cycle;
  undefine port[p].staged.skipped;
end;

procedure SendPacket(p : Port; var f : Flit);
begin
  f.kind    := PACKET;
  f.domain  := port[p].staged.domain;
  f.cycle   := port[p].staged.cycle;
  f.skipped := port[p].staged.skipped;
  Push(p, f);
  ClearStaging(p);
end;

procedure SendBare(p : Port; k : Kind);
var f : Flit;
begin
  undefine f;
  f.kind := k;
  Push(p, f);
end;

procedure Free(p : Port; d : Domain; n : 0..SLOTS);
begin
  port[p].freed[d] := (port[p].freed[d] + n) % COUNT_MOD;
  if n > 0 then
    port[p].pending[d] := true;
  end;
end;

-- Ghost bookkeeping of lost cycles
-- A packet of the flow of domain d from p was lost while the domain ran.
-- Every packet of the flow stamped after it comes after a gap: with newer
-- set, those still staged or on the link, and always those granted later.
procedure Lose(p : Port; d : Domain; newer : boolean);
begin
  if phase[d] = RUN then
    lost[p][d] := true;
    if newer then
      for i : 0..CAPACITY-1 do
        if i < wire[p].count then
          if wire[p].flit[i].kind = PACKET then
            if wire[p].flit[i].domain = d then
              wire[p].flit[i].skipped := true;
            end;
          end;
        end;
      end;
      if port[p].staged.valid then
        if port[p].staged.domain = d then
          port[p].staged.skipped := true;
        end;
      end;
    end;
  end;
end;

-- The ghosts matter only while a domain runs, and a restart starts afresh
procedure ClearLost(d : Domain);
begin
  for p : Port do
    lost[p][d] := false;
    for i : 0..CAPACITY-1 do
      if i < wire[p].count then
        if wire[p].flit[i].kind = PACKET then
          if wire[p].flit[i].domain = d then
            wire[p].flit[i].skipped := false;
          end;
        end;
      end;
    end;
    if port[p].staged.valid then
      if port[p].staged.domain = d then
        port[p].staged.skipped := false;
      end;
    end;
    for i : 0..SLOTS-1 do
      if i < port[p].queue[d].count then
        port[p].queue[d].skipped[i] := false;
      end;
    end;
  end;
end;

function Gain(p : Port; d : Domain; count : Count) : 0..COUNT_MOD-1;
begin
  return (count + COUNT_MOD - port[p].last[d]) % COUNT_MOD;
end;

procedure FreshCredits(p : Port);
begin
  for d : Domain do
    port[p].credits[d] := SLOTS;
    port[p].last[d]    := 0;
    port[p].freed[d]   := 0;
    port[p].pending[d] := false;
  end;
end;

-- Software deactivates the domain on both devices for a restart. The
-- fabric may still hold one packet.
procedure StopDomain(d : Domain);
begin
  if phase[d] = RUN then
    for p : Port do
      port[p].active[d]  := false;
      port[p].backlog[d] := Sends(p, d);
      preset_done[p][d]  := false;
      undefine next_out[p][d];
    end;
    ClearLost(d);
    phase[d] := STOPPED;
    late_stop := LATE_STOP;
  end;
end;

-- Software stops a domain in the step of the SEQ_ERR or core reset that
-- calls for it. Without LATE_STOP it also stops every domain at a link
-- error or flush, so a sender never goes on feeding a stopped receiver.
-- With it, traffic resumes after a link event until a SEQ_ERR.
procedure LinkEventStop(d : Domain);
begin
  if !LATE_STOP then
    StopDomain(d);
  end;
end;

procedure LinkError(p : Port);
begin
  port[p].link := LINK_ERROR;
  for d : Domain do
    LinkEventStop(d);
  end;
end;

procedure TakeReturn(p : Port; d : Domain; count : Count);
begin
  if RETURN_CHECK & port[p].credits[d] + Gain(p, d, count) > SLOTS then
    LinkError(p);
  else
    assert port[p].credits[d] + Gain(p, d, count) <= SLOTS "credit counter above the slots";
    port[p].credits[d] := port[p].credits[d] + Gain(p, d, count);
    port[p].last[d]    := count;
  end;
end;

-- Discard every queued packet without a credit, reload the credit state and
-- drop the staged packet. The expected cycle already stands past the
-- discarded packets, so each domain with one or more of them stops as after
-- a sequence error.
procedure Flush(p : Port);
begin
  for d : Domain do
    if port[p].queue[d].count > 0 then
      Lose(Partner(p), d, true);
      if FLUSH_STOP then
        port[p].seq_err[d] := true;
        StopDomain(d);
      end;
    end;
    port[p].queue[d].count := 0;
    undefine port[p].queue[d].cycle;
    undefine port[p].queue[d].skipped;
    LinkEventStop(d);
  end;
  if port[p].staged.valid then
    Lose(p, port[p].staged.domain, false);
  end;
  FreshCredits(p);
  ClearStaging(p);
end;

procedure EnterAck(p : Port);
begin
  port[p].link      := ACK;
  port[p].ack_sent  := 0;
  port[p].ack_heard := false;
  undefine port[p].data_seen;
end;

procedure EnterDown(p : Port);
begin
  Flush(p);
  port[p].link := DOWN;
  undefine port[p].ack_sent;
  undefine port[p].ack_heard;
  undefine port[p].data_seen;
end;

procedure EnterUp(p : Port);
begin
  FreshCredits(p);
  port[p].link      := UP;
  port[p].data_seen := false;
  undefine port[p].ack_sent;
  undefine port[p].ack_heard;
end;

-- Training after data in Up, or accepted training in Error
procedure PartnerReset(p : Port);
begin
  Flush(p);
  EnterAck(p);
end;

-- Packet that passed its CRC in Up
procedure Arrive(q : Port; f : Flit);
var d : Domain;
begin
  d := f.domain;
  if port[q].seq_err[d] then
    Lose(Partner(q), d, true);
    Free(q, d, 1);
  elsif f.cycle != port[q].expected[d] then
    Lose(Partner(q), d, true);
    port[q].seq_err[d] := true;
    StopDomain(d);
    Free(q, d, 1);
  else
    assert port[q].queue[d].count < SLOTS "slot overflow";
    port[q].queue[d].cycle[port[q].queue[d].count]   := f.cycle;
    port[q].queue[d].skipped[port[q].queue[d].count] := f.skipped;
    port[q].queue[d].count := port[q].queue[d].count + 1;
    port[q].expected[d] := (port[q].expected[d] + 1) % CYCLE_MOD;
  end;
end;

procedure Preset(p : Port; d : Domain; cycle : Cycle);
begin
  Free(p, d, port[p].queue[d].count);
  port[p].queue[d].count := 0;
  undefine port[p].queue[d].cycle;
  undefine port[p].queue[d].skipped;
  if Sends(p, d) then
    port[p].tx_cycle[d] := cycle;
  end;
  if Sends(Partner(p), d) then
    port[p].expected[d] := cycle;
  end;
  port[p].seq_err[d] := false;
  preset_done[p][d]  := true;
end;

function InFlight(d : Domain) : 0..4;
var n : 0..4;
begin
  n := 0;
  for p : Port do
    for i : 0..CAPACITY-1 do
      if i < wire[p].count then
        if wire[p].flit[i].kind = PACKET then
          if wire[p].flit[i].domain = d then
            n := n + 1;
          end;
        end;
      end;
    end;
    if port[p].staged.valid then
      if port[p].staged.domain = d then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function Queued(d : Domain) : 0..4;
var n : 0..4;
begin
  n := 0;
  for p : Port do
    n := n + port[p].queue[d].count;
  end;
  return n;
end;

function AwaitsData(p : Port) : boolean;
begin
  if port[p].link != UP then
    return false;
  end;
  return !port[p].data_seen;
end;

-- Credits show, grants go and credit flits leave only after the partner was
-- seen up
function Started(p : Port) : boolean;
begin
  if port[p].link != UP & port[p].link != LINK_ERROR then
    return false;
  end;
  return !WAIT_DATA | port[p].data_seen;
end;

procedure ResetPort(p : Port);
begin
  EnterDown(p);
  port[p].zeros := true;
  for d : Domain do
    StopDomain(d);
    if Sends(p, d) then
      port[p].tx_cycle[d] := 0;
    end;
    if Sends(Partner(p), d) then
      port[p].expected[d] := 0;
    end;
    port[p].seq_err[d] := false;
    port[p].active[d]  := false;
    preset_done[p][d]  := false;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================
startstate "power up"
begin
  undefine wire;
  undefine port;
  undefine next_out;
  events := 0;
  for p : Port do
    for d : Domain do
      lost[p][d] := false;
    end;
  end;
  late_stop := false;
  for d : Domain do
    phase[d] := STOPPED;
  end;
  for p : Port do
    wire[p].count := 0;
    port[p].staged.valid := false;
    for d : Domain do
      port[p].queue[d].count := 0;
    end;
  end;
  for p : Port do
    ResetPort(p);
    port[p].zeros := false;
    for d : Domain do
      port[p].backlog[d] := false;
    end;
  end;
end;

-- ============================================================================
-- Transmit
-- ============================================================================
ruleset p : Port; d : Domain do

  -- The fabric sends while the domain is active, and one packet more after
  -- it was stopped
  rule "grant"
    Sends(p, d) & Started(p) &
    (port[p].active[d] | port[p].backlog[d]) &
    port[p].credits[d] > 0 & !port[p].staged.valid
  ==>
  begin
    port[p].credits[d]    := port[p].credits[d] - 1;
    port[p].staged.valid  := true;
    port[p].staged.domain := d;
    port[p].staged.cycle  := port[p].tx_cycle[d];
    port[p].staged.skipped := lost[p][d];
    port[p].tx_cycle[d]   := (port[p].tx_cycle[d] + 1) % CYCLE_MOD;
    if !port[p].active[d] then
      port[p].backlog[d] := false;
    end;
  end;

  rule "send packet with return"
    (port[p].link = UP | port[p].link = LINK_ERROR) & !port[p].zeros &
    port[p].staged.valid & wire[p].count < CAPACITY & port[p].pending[d]
  ==>
  var f : Flit;
  begin
    undefine f;
    f.ret_valid  := true;
    f.ret_domain := d;
    f.ret_count  := port[p].freed[d];
    port[p].pending[d] := false;
    SendPacket(p, f);
  end;

end;

ruleset p : Port do

  rule "send packet without return"
    (port[p].link = UP | port[p].link = LINK_ERROR) & !port[p].zeros &
    port[p].staged.valid & wire[p].count < CAPACITY &
    forall d : Domain do !port[p].pending[d] end
  ==>
  var f : Flit;
  begin
    undefine f;
    f.ret_valid := false;
    SendPacket(p, f);
  end;

  rule "send credit flit"
    Started(p) & !port[p].zeros &
    !port[p].staged.valid & wire[p].count < CAPACITY &
    exists d : Domain do port[p].pending[d] end
  ==>
  var f : Flit;
  begin
    undefine f;
    f.kind := CREDIT;
    for d : Domain do
      f.returns[d].valid := port[p].pending[d];
      if port[p].pending[d] then
        f.returns[d].count := port[p].freed[d];
      end;
      port[p].pending[d] := false;
    end;
    Push(p, f);
  end;

  -- An up port with nothing to send sends idle flits. Only those that can
  -- still change the partner's state are sent here.
  rule "send idle"
    (port[p].link = UP | port[p].link = LINK_ERROR) & !port[p].zeros &
    wire[p].count < CAPACITY &
    AwaitsData(Partner(p))
  ==>
  begin
    SendBare(p, IDLE);
  end;

  -- The transmit register holds zero for several cycles after a core reset
  rule "send zeros after reset"
    port[p].zeros & wire[p].count < CAPACITY
  ==>
  begin
    SendBare(p, IDLE);
    port[p].zeros := false;
  end;

  rule "send training"
    (port[p].link = DOWN | port[p].link = ACK) & !port[p].zeros &
    wire[p].count < CAPACITY
  ==>
  begin
    if port[p].link = DOWN then
      SendBare(p, TRAIN0);
    else
      SendBare(p, TRAIN1);
      if port[p].ack_sent < 2 then
        port[p].ack_sent := port[p].ack_sent + 1;
      end;
    end;
  end;

  -- End of the 16 cycles in Ack. Of the flits sent, one may only move a
  -- partner in Down to Ack, and the next is then accepted there.
  rule "ack hold ends"
    port[p].link = ACK & port[p].ack_sent = 2 & port[p].ack_heard
  ==>
  begin
    EnterUp(p);
  end;

end;

-- ============================================================================
-- Receive
-- ============================================================================
ruleset q : Port do

  rule "receive"
    wire[Partner(q)].count > 0
  ==>
  var f : Flit;
  begin
    f := wire[Partner(q)].flit[0];
    DropHead(Partner(q));

    switch port[q].link

      case DOWN:
        if f.kind = TRAIN0 | f.kind = TRAIN1 then
          EnterAck(q);
        end;

      case ACK:
        if f.kind = TRAIN1 then
          port[q].ack_heard := true;
        end;

      else
    end;

    switch port[q].link

      case DOWN, ACK:
        if f.kind = PACKET then
          Lose(Partner(q), f.domain, true);
        end;

      case UP:
        switch f.kind
          case PACKET:
            port[q].data_seen := true;
            if f.ret_valid then
              TakeReturn(q, f.ret_domain, f.ret_count);
            end;
            if port[q].link = UP then
              Arrive(q, f);
            else
              Lose(Partner(q), f.domain, true);
            end;
          case CREDIT, FORGED:
            port[q].data_seen := true;
            for d : Domain do
              if f.returns[d].valid & port[q].link = UP then
                TakeReturn(q, d, f.returns[d].count);
              end;
            end;
            if f.kind = FORGED then
              assert port[q].link = LINK_ERROR "forged return taken";
            end;
          case IDLE:
            port[q].data_seen := true;
          case TRAIN0, TRAIN1:
            if port[q].data_seen then
              PartnerReset(q);
            end;
          case BROKEN:
            LinkError(q);
        end;

      case LINK_ERROR:
        if f.kind = PACKET then
          Lose(Partner(q), f.domain, true);
        end;
        if f.kind = TRAIN0 | f.kind = TRAIN1 then
          PartnerReset(q);
        end;

    end;
  end;

end;

-- ============================================================================
-- Release
-- ============================================================================
ruleset p : Port; d : Domain do

  rule "deliver"
    port[p].active[d] & port[p].queue[d].count > 0
  ==>
  begin
    for i : 0..SLOTS-1 do
      if i + 1 < port[p].queue[d].count then
        port[p].queue[d].cycle[i]   := port[p].queue[d].cycle[i + 1];
        port[p].queue[d].skipped[i] := port[p].queue[d].skipped[i + 1];
      end;
    end;
    port[p].queue[d].count := port[p].queue[d].count - 1;
    undefine port[p].queue[d].cycle[port[p].queue[d].count];
    undefine port[p].queue[d].skipped[port[p].queue[d].count];
    next_out[p][d] := (next_out[p][d] + 1) % CYCLE_MOD;
    Free(p, d, 1);
  end;

end;

-- ============================================================================
-- Faults
-- ============================================================================
ruleset p : Port do

  -- Bit errors, a lost flit and a lane losing lock all fail the CRC
  rule "corrupt flit"
    events < MAX_EVENTS & wire[p].count > 0 & wire[p].flit[0].kind != BROKEN
  ==>
  var d : Domain;
  var packet : boolean;
  begin
    events := events + 1;
    packet := wire[p].flit[0].kind = PACKET;
    if packet then
      d := wire[p].flit[0].domain;
    end;
    undefine wire[p].flit[0];
    wire[p].flit[0].kind := BROKEN;
    if packet then
      Lose(p, d, true);
    end;
  end;

  rule "core reset"
    events < MAX_EVENTS
  ==>
  begin
    events := events + 1;
    ResetPort(p);
  end;

end;

-- A faulty partner returns more than the slots allow. The count is chosen
-- to exceed them even after any grant, so the port must always catch it.
ruleset p : Port; d : Domain do

  rule "forged return"
    events < MAX_EVENTS & Sends(p, d) & port[p].link = UP &
    wire[Partner(p)].count < CAPACITY
  ==>
  var f : Flit;
  begin
    events := events + 1;
    undefine f;
    f.kind := FORGED;
    for e : Domain do
      f.returns[e].valid := e = d;
    end;
    f.returns[d].count := (port[p].last[d] + COUNT_MOD - 1) % COUNT_MOD;
    Push(Partner(p), f);
  end;

end;

-- ============================================================================
-- Software
-- ============================================================================
ruleset p : Port do

  rule "retrain after a link error"
    port[p].link = LINK_ERROR
  ==>
  begin
    EnterDown(p);
  end;

end;

ruleset d : Domain do

  -- Software may also restart a running domain of its own accord
  rule "restart domain"
    OWN_RESTART & phase[d] = RUN & events < MAX_EVENTS
  ==>
  begin
    events := events + 1;
    StopDomain(d);
  end;

  -- The second presets wait until the fabric has no packet of the domain left
  rule "first presets done"
    phase[d] = STOPPED & forall p : Port do preset_done[p][d] end
  ==>
  begin
    for p : Port do
      preset_done[p][d] := false;
    end;
    phase[d] := DRAINING;
  end;

  rule "enable domain"
    phase[d] = DRAINING & forall p : Port do preset_done[p][d] end
  ==>
  begin
    assert InFlight(d) + Queued(d) = 0 "packet of the old cycles left at enable";
    for p : Port do
      port[p].active[d] := true;
      if Sends(Partner(p), d) then
        next_out[p][d] := START_CYCLE;
      end;
    end;
    phase[d] := RUN;
  end;

end;

ruleset p : Port; d : Domain do

  rule "first preset"
    phase[d] = STOPPED & !preset_done[p][d] &
    port[A].link = UP & port[B].link = UP
  ==>
  begin
    Preset(p, d, FAR_CYCLE);
  end;

  -- Besides an empty fabric, no packet of the domain may still be staged or
  -- on a link. Software waits out their latency.
  rule "second preset"
    phase[d] = DRAINING & !preset_done[p][d] &
    forall e : Port do !port[e].backlog[d] end & InFlight(d) = 0
  ==>
  begin
    Preset(p, d, START_CYCLE);
  end;

end;

-- ============================================================================
-- Properties
-- ============================================================================
-- Credits of the flow of domain d from p: held, staged, on the link, queued
-- at the partner, and freed there but not yet returned
function Kept(p : Port; q : Port; d : Domain) : boolean;
var total : 0..15;
begin
  total := port[p].credits[d] + port[q].queue[d].count +
           (port[q].freed[d] + COUNT_MOD - port[p].last[d]) % COUNT_MOD;
  if port[p].staged.valid then
    if port[p].staged.domain = d then
      total := total + 1;
    end;
  end;
  if wire[p].count > 0 then
    if wire[p].flit[0].kind = PACKET then
      if wire[p].flit[0].domain = d then
        total := total + 1;
      end;
    end;
  end;
  return total = SLOTS;
end;

-- A corrupted packet takes its credit with it, and its receiver goes to
-- Error when it arrives
function Corrupted(p : Port) : boolean;
begin
  return wire[p].count > 0 & wire[p].flit[0].kind = BROKEN;
end;

invariant "no credit lost or gained while both ports are up"
  port[A].link = UP & port[B].link = UP ->
  (Corrupted(A) | Kept(A, B, 0) & Kept(A, B, 1)) & (Corrupted(B) | Kept(B, A, 0));

-- A return that a correct partner has sent, or queued in Error, fits the
-- counter. Queued in Up, the check above covers it.
function Fits(p : Port; d : Domain; count : Count) : boolean;
begin
  return port[p].credits[d] + (count + COUNT_MOD - port[p].last[d]) % COUNT_MOD <= SLOTS;
end;

function ReturnsFit(p : Port; q : Port) : boolean;
begin
  if wire[q].count > 0 then
    switch wire[q].flit[0].kind
      case PACKET:
        if wire[q].flit[0].ret_valid then
          if !Fits(p, wire[q].flit[0].ret_domain, wire[q].flit[0].ret_count) then
            return false;
          end;
        end;
      case CREDIT:
        for d : Domain do
          if wire[q].flit[0].returns[d].valid then
            if !Fits(p, d, wire[q].flit[0].returns[d].count) then
              return false;
            end;
          end;
        end;
      else
    end;
  end;
  if port[q].link = LINK_ERROR then
    for d : Domain do
      if Sends(p, d) then
        if !Fits(p, d, port[q].freed[d]) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "no return of a correct partner exceeds the slots"
  (port[A].link = UP -> ReturnsFit(A, B)) & (port[B].link = UP -> ReturnsFit(B, A));

-- The packets queued in a running domain are the cycles after the last one
-- delivered, and none of them was stamped after a lost packet of its flow
-- unless the domain was stopped first
function InOrder(q : Port; d : Domain) : boolean;
begin
  if port[q].active[d] then
    for i : 0..SLOTS-1 do
      if i < port[q].queue[d].count then
        if port[q].queue[d].skipped[i] |
           port[q].queue[d].cycle[i] != (next_out[q][d] + i) % CYCLE_MOD then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "no cycle delivered out of order or skipped without SEQ_ERR"
  forall q : Port do forall d : Domain do InOrder(q, d) end end;

-- With LATE_STOP the search ends at the first stop. Restarts are left to
-- the run without it, and whatever the other domain does after the stop it
-- can also do while the stopped one runs but is sent nothing.
assume "the first stop ends the search"
  !LATE_STOP | !late_stop;

-- From every state a packet of each flow can again be delivered
function Deliverable(p : Port; d : Domain) : boolean;
begin
  return port[p].active[d] & port[p].queue[d].count > 0;
end;

liveness "domain 0 from A keeps flowing" !CHECK_LIVE | Deliverable(B, 0);
liveness "domain 0 from B keeps flowing" !CHECK_LIVE | Deliverable(A, 0);
liveness "domain 1 from A keeps flowing" !CHECK_LIVE | Deliverable(B, 1);

-- ============================================================================
-- Situations that the checks above must have seen
-- ============================================================================
-- Kind of the next flit that port q receives
function Next(q : Port; k : Kind) : boolean;
begin
  if wire[Partner(q)].count = 0 then
    return false;
  end;
  return wire[Partner(q)].flit[0].kind = k;
end;

-- Without events the covers below cannot all be reached, and with LATE_STOP
-- those after a stop cannot
cover "packet reaching a port in Ack"
  MAX_EVENTS = 0 | exists q : Port do port[q].link = ACK & Next(q, PACKET) end;

cover "fabric packet held while the partner is in Ack"
  MAX_EVENTS = 0 | LATE_STOP | !WAIT_DATA |
  exists p : Port do exists d : Domain do
    AwaitsData(p) & port[Partner(p)].link = ACK & port[p].backlog[d]
  end end;

cover "trailing training reaching a port just up"
  MAX_EVENTS = 0 |
  exists q : Port do AwaitsData(q) & Next(q, TRAIN1) end;

cover "training after data, partner reset"
  MAX_EVENTS = 0 |
  exists q : Port do
    port[q].link = UP & !AwaitsData(q) & (Next(q, TRAIN0) | Next(q, TRAIN1))
  end;

cover "port in Error still sending a packet"
  MAX_EVENTS = 0 |
  exists p : Port do port[p].link = LINK_ERROR & port[p].staged.valid end;

cover "fabric packet granted after its domain stopped"
  MAX_EVENTS = 0 | LATE_STOP |
  exists p : Port do exists d : Domain do
    phase[d] != RUN & port[p].staged.valid & port[p].credits[d] < SLOTS &
    !port[p].backlog[d] & Sends(p, d)
  end end;

cover "packet queued between the two presets"
  MAX_EVENTS = 0 | LATE_STOP |
  exists p : Port do exists d : Domain do
    phase[d] = DRAINING & port[p].queue[d].count > 0
  end end;

cover "sequence error"
  MAX_EVENTS = 0 | LATE_STOP |
  exists p : Port do exists d : Domain do port[p].seq_err[d] end end;

cover "both domains running again after the event"
  LATE_STOP | events = MAX_EVENTS & phase[0] = RUN & phase[1] = RUN;

cover "forged return reaching a port in Up"
  MAX_EVENTS = 0 | exists q : Port do port[q].link = UP & Next(q, FORGED) end;

-- A packet stamped after a lost one reaches a port in Up while its domain
-- still runs
function SkippedNext(q : Port) : boolean;
begin
  if !Next(q, PACKET) then
    return false;
  end;
  return wire[Partner(q)].flit[0].skipped & phase[wire[Partner(q)].flit[0].domain] = RUN;
end;

cover "traffic after a lost cycle before software stops the domain"
  !LATE_STOP | exists q : Port do port[q].link = UP & SkippedNext(q) end;
