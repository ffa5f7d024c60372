-- ============================================================================
-- release.m : release pipeline, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================
const
  NUM_PORTS   : 2;
  NUM_DOMAINS : 2;
  SLOTS       : 2;    -- packet slots per domain in each port
  BEATS       : 4;    -- queue entries per slot
  FIFO_DEPTH  : 4;    -- beat FIFO toward the fab_out lane
  MIN_GAP     : 8;    -- fewest cycles between two enables of one domain
  INPUTS      : 5;    -- three slot lists and two lanes
  INPUT_SETS  : 32;   -- 2 to the power INPUTS

type
  Port   : 0..NUM_PORTS-1;
  Domain : 0..NUM_DOMAINS-1;
  Slots  : 0..SLOTS;
  Beat   : 0..BEATS-1;
  Pair   : 0..1;
  Gap    : 0..MIN_GAP+1;

  -- Popped slot waiting for its reads
  Job : record
    domain : Domain;
    pair   : Pair;      -- next pair of entries to read
  end;

  Jobs : record
    count : 0..NUM_DOMAINS;
    job   : array [0..NUM_DOMAINS-1] of Job;
  end;

  Read : record
    valid  : boolean;
    domain : Domain;
    pair   : Pair;
  end;

  Entry : record
    domain : Domain;
    beat   : Beat;
  end;

  Fifo : record
    count : 0..FIFO_DEPTH;
    entry : array [0..FIFO_DEPTH-1] of Entry;
  end;

  PortState : record
    complete : array [Domain] of Slots;     -- complete slots not yet popped
    free     : array [Domain] of Slots;     -- slots whose credit has been returned
    holds    : array [Domain] of boolean;   -- register toward the scheduler
    jobs     : Jobs;
    read     : Read;                        -- entries leaving the macros
    fifo     : Fifo;
  end;

  Release : record
    valid  : boolean;
    domain : Domain;
  end;

var
  port        : array [Port] of PortState;
  decision    : Release;
  enable      : Release;                                  -- dom_en and pop
  masked      : array [Domain] of boolean;
  outstanding : array [Domain] of array [Port] of boolean;
  pointer     : Domain;                                   -- round robin

  -- ghosts
  unaccepted  : array [Port] of array [Domain] of 0..2*BEATS;
  next_beat   : array [Port] of array [Domain] of Beat;
  gap         : array [Domain] of Gap;

-- ============================================================================
-- Configuration
-- ============================================================================
-- Domain 0 is expected from both ports, domain 1 from port 0 only
function Expected(p : Port; d : Domain) : boolean;
begin
  return d = 0 | p = 0;
end;

-- ============================================================================
-- Functions
-- ============================================================================
function Bit(x : 0..INPUT_SETS-1; i : 0..INPUTS-1) : boolean;
var y : 0..INPUT_SETS-1;
begin
  y := x;
  for j : 0..INPUTS-1 do
    if j < i then
      y := y / 2;
    end;
  end;
  return y % 2 = 1;
end;

-- Input bit of an expected slot list
function ArriveBit(p : Port; d : Domain) : 0..INPUTS-1;
begin
  if d = 0 then
    return p;
  end;
  return 2;
end;

function Occupied(p : Port; d : Domain) : 0..2*SLOTS;
var n : 0..2*SLOTS;
begin
  n := port[p].complete[d];
  for i : 0..NUM_DOMAINS-1 do
    if i < port[p].jobs.count then
      if port[p].jobs.job[i].domain = d then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- ============================================================================
-- Start
-- ============================================================================
startstate "reset"
begin
  undefine port;
  for p : Port do
    for d : Domain do
      port[p].complete[d] := 0;
      port[p].holds[d]    := false;
      if Expected(p, d) then
        port[p].free[d] := SLOTS;
      else
        port[p].free[d] := 0;
      end;
      unaccepted[p][d] := 0;
      next_beat[p][d]  := 0;
    end;
    port[p].jobs.count := 0;
    port[p].read.valid := false;
    port[p].fifo.count := 0;
  end;

  undefine decision;
  decision.valid := false;
  undefine enable;
  enable.valid := false;
  for d : Domain do
    masked[d] := false;
    for p : Port do
      outstanding[d][p] := false;
    end;
  end;
  pointer := 0;
  for d : Domain do
    gap[d] := MIN_GAP + 1;
  end;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================
-- The inputs are a packet completing in each expected slot list and
-- fab_out_ready on each lane. Every register takes its next value from the
-- state before the edge.
ruleset inputs : 0..INPUT_SETS-1 do

  rule "clock"
    forall p : Port do forall d : Domain do
      !Expected(p, d) | !Bit(inputs, ArriveBit(p, d)) | port[p].free[d] > 0
    end end
  ==>
  var
    next       : array [Port] of PortState;
    arrive     : array [Port] of array [Domain] of boolean;
    lane_ready : array [Port] of boolean;
    ready      : array [Domain] of boolean;
    pick       : Release;
    d          : Domain;
    head       : Entry;
    job        : Job;
    pending    : 0..2*BEATS;
  begin
    for p : Port do
      for e : Domain do
        arrive[p][e] := Expected(p, e) & Bit(inputs, ArriveBit(p, e));
      end;
      lane_ready[p] := Bit(inputs, 3 + p);
    end;

    -- Release decision from the holds registers
    for e : Domain do
      ready[e] := !masked[e];
      for p : Port do
        if Expected(p, e) & !port[p].holds[e] then
          ready[e] := false;
        end;
      end;
    end;
    undefine pick;
    pick.valid := false;
    for i : 0..NUM_DOMAINS-1 do
      d := (pointer + i) % NUM_DOMAINS;
      if !pick.valid & ready[d] then
        pick.valid  := true;
        pick.domain := d;
      end;
    end;

    -- Ports
    next := port;
    for p : Port do
      alias n : next[p]; c : port[p] do

        -- fab_out lane
        if c.fifo.count > 0 & lane_ready[p] then
          head := c.fifo.entry[0];
          assert head.beat = next_beat[p][head.domain] "beats of a domain out of order";
          next_beat[p][head.domain]  := (head.beat + 1) % BEATS;
          unaccepted[p][head.domain] := unaccepted[p][head.domain] - 1;
          for i : 0..FIFO_DEPTH-1 do
            if i + 1 < c.fifo.count then
              n.fifo.entry[i] := c.fifo.entry[i + 1];
            end;
          end;
          n.fifo.count := c.fifo.count - 1;
          undefine n.fifo.entry[n.fifo.count];
          if head.beat = BEATS - 1 then
            outstanding[head.domain][p] := false;
          end;
        end;

        -- Read data into the beat FIFO
        if c.read.valid then
          for b : 0..1 do
            n.fifo.entry[n.fifo.count].domain := c.read.domain;
            n.fifo.entry[n.fifo.count].beat   := 2 * c.read.pair + b;
            n.fifo.count := n.fifo.count + 1;
          end;
        end;

        -- Pop from the enable register. The first read can go in the same cycle.
        if enable.valid & Expected(p, enable.domain) then
          assert c.complete[enable.domain] > 0 "pop without a complete slot";
          assert n.jobs.count < NUM_DOMAINS "pop queue overflow";
          n.complete[enable.domain] := n.complete[enable.domain] - 1;
          n.jobs.job[n.jobs.count].domain := enable.domain;
          n.jobs.job[n.jobs.count].pair   := 0;
          n.jobs.count := n.jobs.count + 1;
          unaccepted[p][enable.domain] := unaccepted[p][enable.domain] + BEATS;
        end;

        -- Read two entries when the FIFO has room for them. A beat leaving
        -- in this cycle does not count as room.
        n.read.valid := false;
        undefine n.read.domain;
        undefine n.read.pair;
        pending := c.fifo.count;
        if c.read.valid then
          pending := pending + 2;
        end;
        if n.jobs.count > 0 & pending + 2 <= FIFO_DEPTH then
          job := n.jobs.job[0];
          n.read.valid  := true;
          n.read.domain := job.domain;
          n.read.pair   := job.pair;
          if job.pair = 1 then
            -- last entry read, so the credit goes to the credit-return FIFO
            n.free[job.domain] := n.free[job.domain] + 1;
            for i : 0..NUM_DOMAINS-1 do
              if i + 1 < n.jobs.count then
                n.jobs.job[i] := n.jobs.job[i + 1];
              end;
            end;
            n.jobs.count := n.jobs.count - 1;
            undefine n.jobs.job[n.jobs.count];
          else
            n.jobs.job[0].pair := 1;
          end;
        end;

        -- Packets completing in their slots
        for e : Domain do
          if arrive[p][e] then
            assert Occupied(p, e) < SLOTS "slot written before its last read";
            n.free[e]     := n.free[e] - 1;
            n.complete[e] := n.complete[e] + 1;
          end;
        end;

        -- holds register
        for e : Domain do
          n.holds[e] := c.complete[e] > 0;
        end;

      end;
    end;

    -- Scheduler registers
    for e : Domain do
      if masked[e] & forall p : Port do !outstanding[e][p] end then
        masked[e] := false;
      end;
    end;
    for e : Domain do
      if enable.valid & enable.domain = e then
        gap[e] := 1;
      elsif gap[e] <= MIN_GAP then
        gap[e] := gap[e] + 1;
      end;
    end;
    enable   := decision;
    decision := pick;
    if pick.valid then
      masked[pick.domain] := true;
      for p : Port do
        outstanding[pick.domain][p] := Expected(p, pick.domain);
      end;
      pointer := (pick.domain + 1) % NUM_DOMAINS;
    end;
    port := next;
  end;

end;

-- ============================================================================
-- Properties
-- ============================================================================
invariant "enable only after every beat of the previous cycle"
  enable.valid ->
  forall p : Port do unaccepted[p][enable.domain] = 0 end;

invariant "credit never returned before the last read"
  forall p : Port do forall d : Domain do
    !Expected(p, d) | Occupied(p, d) + port[p].free[d] = SLOTS
  end end;

invariant "one domain enabled at most once every MIN_GAP cycles"
  enable.valid -> gap[enable.domain] >= MIN_GAP;

ruleset d : Domain do
  liveness "domain keeps being released"
    enable.valid & enable.domain = d;
end;

-- Situations that the checks above must have seen
cover "domain enabled again after exactly MIN_GAP cycles"
  enable.valid & gap[enable.domain] = MIN_GAP;

cover "beat FIFO full"
  exists p : Port do port[p].fifo.count = FIFO_DEPTH end;

cover "popped slot waiting behind a full beat FIFO"
  exists p : Port do port[p].jobs.count > 0 & port[p].fifo.count = FIFO_DEPTH end;

cover "slot list full while its oldest slot is being read"
  exists p : Port do exists d : Domain do
    Expected(p, d) & port[p].free[d] = 0 & port[p].complete[d] = SLOTS - 1
  end end;

cover "two domains ready in the same cycle"
  exists d : Domain do exists e : Domain do
    d != e & !masked[d] & !masked[e] &
    forall p : Port do
      (!Expected(p, d) | port[p].holds[d]) & (!Expected(p, e) | port[p].holds[e])
    end
  end end;
