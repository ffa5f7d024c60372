.. ============================================================================
.. units-sched.rst : scheduler partition units and timing
.. ============================================================================

==============================
Scheduler partition units
==============================

1. Design
=========

The scheduler partition ``ctu_sched`` contains the release engine and the two
fabric crossbars. The release engine watches the ``holds`` vectors of the four
ports, releases one ready domain a cycle by round robin, pops the cycle from
every expected port and pulses the domain's ``dom_en`` bit in the next
cycle. The receive crossbar carries each port's beats to its ``fab_out``
lane. The transmit crossbar steers whole packets from the ``fab_in`` lanes
to the ports, granting each one against the port's credit for the packet's
domain and in arrival order per port and domain. It drops a packet whose domain is at or above
``ND`` and reports it to the hub as a fabric error of its port. It also
checks the beat indices of every granted packet and marks a packet with a
wrong index for its port to drop, which counts as a fabric error too.

The partition registers its ``rst_n`` input once (``rst_n_q``) and uses it as
a synchronous active-low reset. Every signal that crosses the partition edge
is registered on both sides, except ``port_holds``, the pops and
``fab_out_ready``, which have budgets of their own (section 4). While
``rst_n_q`` is low, ``fab_in_ready``, ``fab_out_valid``, ``dom_en``, the
pops and the credit takes are low.

2. Modules
==========

The modules of the partition are listed in the table below. Each stands in a
file of its own name under ``rtl/``.

===============  ====================================================================
Module           Function
===============  ====================================================================
``ctu_sched``    partition top, reset register, scan pins
``ctu_release``  ready vector, delivery wait, round-robin pick, decision, enables, pops,
                 cycle counters
``ctu_rx_xbar``  lane map, ``fab_out`` output buffers, port ready registers, last beats
                 at the lane heads
``ctu_tx_xbar``  lane input buffers, arrival order, per-port arbitration, credit takes,
                 beat streams, index check, bad-domain drops and ``fabric_error``
``ctu_rr_pick``  one-hot round-robin pick over a request vector, combinational
``ctu_skid``     two-entry buffer with registered ready and registered outputs
===============  ====================================================================

``ctu_skid`` holds a head entry, which drives the outputs, and a spare entry.
Its ``in_ready`` is a register that is high while the spare is empty, so the
downstream ready feeds only register inputs and one beat a cycle passes
without a bubble. ``in_ready_next`` is the value that ``in_ready`` takes at
the next edge, for a copy of the ready held elsewhere.

3. Pipeline
===========

3.1 Release
-----------

The release stages are numbered as in the latency plan of the design, where
cycle 6 is the ``holds`` register in the port. They are given in the table
below.

=====  ======================  ===============================================
Cycle  Register                Contents
=====  ======================  ===============================================
6      port ``holds``          input of the partition, no register here
7      ``decision_q``          one-hot picked domain, round-robin pointer
7      pops                    ``port_pop_valid`` and ``port_pop_domain``,
                               decoded from ``decision_q``, no register
8      ``dom_en``              ``dom_en``, ``release_event``, cycle counter
                               incremented
8      ``outstanding``         expected ports still to deliver beat 3
=====  ======================  ===============================================

A domain is ready when its ``DOM_ACTIVE`` bit is set, it has at least one
expected port, it is not waiting and every expected port holds it. The pick
takes the lowest ready domain above the last released one, else the lowest
ready domain, so domain 0 is first after reset.

A domain waits from the cycle of its decision until every port popped for
it has delivered its beat with index 3 on ``fab_out``. The decision
register itself covers the cycle in which ``outstanding`` is loaded. The
receive crossbar decodes ``last_at_head[l]``, one bit per domain and port,
from the head register of lane ``l`` while it holds a beat 3. The wait of
domain ``d`` ends in a cycle in which every port still set in
``outstanding[d]`` has its beat 3 at a lane head and ``fab_out_ready`` is
high on each of those lanes. The pick of that cycle can already take the
domain, so the next decision is made at the edge that accepts the last
beat 3. A bit of ``outstanding`` is cleared at the edge at which its beat 3
moves.

With the readout of the port (units document "Receive queue and MBIST
units", section 3), beat 0 of a release moves at the third edge after
``dom_en`` at the earliest and beat 3 at the sixth. The next ``dom_en`` of
the domain follows two edges later, so one domain is released at most once
every 8 cycles, and two domains that alternate keep the lanes full.

``cycle_readback`` is registered from the counter selected by
``cfg_cycle_sel`` and reads zero for a selection at or above ``ND``.

3.2 Receive crossbar
--------------------

The beat register of port P drives the lane multiplexer directly into the
output buffer of lane ``cfg_lane_map[2P+1:2P]``, and the beat leaves from
that buffer's head register. The multiplexer writes P into the beat's port
field (bits 117:116). A beat accepted from the port therefore stands at
``fab_out`` in the next cycle, and each lane carries one beat a cycle.
``cfg_lane_map`` is registered as a one-hot source per lane, with lane N fed
from port N after reset.

``port_rx_beat_ready[P]`` is a register of its own. It is loaded from the
``in_ready_next`` of the lane that the next map assigns to P, so it equals
that lane buffer's ``in_ready``, and the ready leaves the partition from a
register.

3.3 Transmit crossbar
---------------------

Each ``fab_in`` lane has an input buffer whose head holds beat 0 of the next
packet while the lane is idle. The port and domain fields are decoded to
one-hot on the way in and buffered with the beat. A lane requests port p
when its head names p, the lane is not streaming, no older packet for the
same port and domain waits on another lane (``older_q``) and
``credit_q[p][d]`` is set. A port with no packet in flight and
``port_tx_beat_ready`` high grants one requesting lane by round robin (lane 0
first after reset, then the lane after the one last served). In the grant
cycle beat 0 is loaded into the port's output register and the take is
registered, so
``port_credit_take_valid`` and beat 0 reach the port in the same cycle.
Beats 1 to 3 follow from the same lane as the port accepts them, and the port
is free again in the cycle after beat 3 moves. A port fed from one lane thus
takes a packet every four cycles.

Arrival order is kept with an age matrix over the lanes. A lane has at most
one ungranted packet, because its buffer holds two beats. A 2-bit count of
the beats that moved on ``fab_in`` marks beat 0. In that cycle lane ``l``
stores the packet's port and domain (``key_q``) and, in ``ahead_q[l][m]``,
which other lanes ``m`` then held an ungranted packet or moved a beat 0 on a
lower lane. No key is compared on ``fab_in``, because its input budget leaves
too little of the cycle. In the next cycle (``arrive_q[l]``) the keys are
compared from registers, and ``older_q[l][m]`` is set where ``m`` is in
``ahead_q``, is still ungranted and has the same key. A bit is cleared in the
cycle after lane ``m`` is granted. The OR of a row, taken from registers,
removes lane ``l`` from every request, so the grant path gains only a
register-fed term. Clearing one cycle late never delays a grant, because the
port of the cleared packet stays bound for four cycles.

In the ``arrive_q[l]`` cycle itself the row is not yet valid, so the lane
is held by two registered terms instead. ``block_q[l]`` holds one bit per
port and domain, set for every key that another lane held ungranted at the
arrival, and masks the credit bits of the lane's request. ``lower_q[l]``
holds the whole lane when a lower lane moved a beat 0 in the same cycle. A
packet at an idle lane is therefore granted one cycle later only when one of
these applies, and a lane that streams to one port keeps full rate, because
its next beat 0 reaches the head in the first cycle after beat 3 moves.

The beats of a granted packet are numbered by the port's ``beat_count_q``.
Each beat leaves in ``port_tx_beat_data`` with its place (0 to 3) written
into the index field, bits 119:118, so the port always sees a whole packet
in order. The index that the fabric sent is compared with the place from
the lane buffer's head register, for every lane and port, and the result
of the bound lane is kept in ``index_bad_q``. Nothing is compared on
``fab_in``. On the fourth beat, bit 127 of the beat is set when any of the
four indices was wrong. That bit is zero in the beat format and unused by
the port until then, so the partition pins are unchanged. The port drops a
packet so marked and gives its credit back (units document "Incheon-CTU
transmit, credits and port top", section 4). The marking adds no term to
the grant, and the lane and port go on with their next packets as usual.

A packet whose domain field is at or above ``ND`` has no domain bit, so it
never requests a port. When its beat 0 reaches the head of an idle lane, the
lane marks itself busy and pops that beat and the next three as they arrive,
which keeps ``fab_in_ready`` high.

The fabric errors of each port are counted in ``error_owed_q``, a 4-bit
count of errors not yet reported. A dropped packet adds one in the cycle in
which its beat 0 reaches the idle lane's head, and a packet with a wrong
index adds one in the cycle in which its fourth beat is loaded for the port.
Up to five errors can arrive for one port in one cycle. ``fabric_error[p]``
is registered high in every cycle in which the count is not zero, and the
count then goes down by one. Every use of a lane, a drop or a granted
packet, lasts at least four cycles and adds at most one error, either in
its first cycle (a drop) or in its last (a granted packet). A window of
``W`` cycles therefore meets at most ``2 + (W - 2) / 4`` uses of each lane,
rounded down, or ``W + 6`` errors for all four lanes. One error leaves in
every cycle after the first while the count is not zero, so the count never
exceeds 7, and no error is lost.

4. Release timing
=================

The release path runs from the port's ``holds`` register to ``decision_q``
within one cycle. Its budget at the slow corner is given in the table below.

==========================================================  ===========
Segment                                                     Budget (ps)
==========================================================  ===========
``holds`` register and output buffer in the port            120
Wire from ``u_port0`` to the scheduler                      110
Compare, round-robin pick and setup in the scheduler        640
Uncertainty, OCV on data and clock branches, and skew       130
==========================================================  ===========

The constraints give ``port_holds`` an input delay of 230 ps. To keep the
path short, ``cfg_dom_active`` and ``cfg_expect`` are registered inside the
engine, and the pick works on one-hot vectors with a thermometer pointer.
The pointer is updated from the pick's prefix terms, so no encoder stands
on the path. ``outstanding`` is loaded from ``decision_q`` one cycle later
instead of from the pick.

``waiting`` comes from registers except ``fab_out_ready``, which ends the
delivery wait in the pick. The lane terms of each domain are formed from
``outstanding`` and the lane heads, so the ready inputs only gate the lanes
that a domain still needs. ``fab_out_ready`` has an input delay of 540 ps,
against 480 ps for the other fabric inputs, because at the top the die
budget counts from the late arrival of the top's reference register while
the scheduler's registers capture at their early arrival, about 60 ps apart
under 5% OCV on an insertion delay of 0.6 ns at SS. It takes a plain input buffer, not a hold buffer,
so that no hold delay stands on this path.

The pops leave ``decision_q`` through the port select without a register,
so that the port starts the read in the cycle after the pick. The
scheduler keeps 300 ps of the cycle for them (output delay 700 ps), 200 ps
go to the wire, and the port's ``pop_valid`` and ``pop_domain`` have an
input delay of 500 ps.

5. Port requirements
====================

The partition relies on the port behaviour listed below.

- ``credit_avail[d]`` must fall no later than the second cycle after the
  cycle in which ``credit_take_valid`` is high for the last credit of ``d``.
  The scheduler registers ``port_credit_avail`` once and grants a port again
  at the earliest four cycles after a grant, so a slower update would let a
  credit be granted twice.
- ``tx_beat_ready`` is read both as the beat handshake and as the condition
  for a grant.
- A port whose link has closed must go on taking the beats of a packet that
  was granted before, because the port stays bound until beat 3 moves. The
  port keeps ``tx_beat_ready`` high and drops the beats while it has not
  received data in Up.
- ``rx_beat_data`` must carry zero in the port field, which the scheduler
  overwrites.
- A packet whose fourth beat has bit 127 set must be dropped, and its
  credit given back so that ``credit_avail[d]`` rises no later than the
  fifth cycle after the port took that beat. The beat stands in
  ``port_tx_beat_data`` in the second cycle after it moved on ``fab_in``, so
  the scheduler then holds the credit in ``credit_q`` within the 8 cycles of
  the specification. The port as built raises ``credit_avail[d]`` in the
  second cycle after it took the beat, which gives 5 cycles.

6. Design decisions
===================

The points below were settled in the design where the specification leaves a
choice.

- No separate four-cycle credit mask per port and domain is kept. A port is
  bound to its packet for at least four cycles after each grant, and the
  take is seen in ``credit_q`` before the next grant, so such a mask would
  never block a request.
- ``port_credit_avail`` is registered before the arbitration because its
  400 ps arrival, the grant and the 128-bit beat select did not fit one
  cycle.
- A preset of domain ``d`` clears ``outstanding[d]``, so the domain can be
  released at its new cycle at once. Slots popped before the preset are not
  discarded by the port and are still delivered later. Their beat 3 then
  clears the bit of its port in ``outstanding[d]``, also when a new release
  has loaded it meanwhile, because ``last_at_head`` is decoded from the domain
  and port fields alone. Presets are allowed only while the domain is
  inactive.
- A ``fab_in`` packet whose domain is at or above ``ND`` is dropped whole and
  counted, so that a fabric fault stops neither its lane nor the device.
  The errors are owed per port in a count because up to four lanes can drop
  packets for one port in the same cycle, and a packet with a wrong index
  can end in that cycle too, while the hub's counter adds one a cycle.
- A packet with a wrong beat index is taken whole from its lane and marked
  on its fourth beat, rather than cut short, so that neither the lane nor
  the port loses its place in the beat stream.
- The pops and ``outstanding`` use the expected ports as registered in the
  decision cycle, one cycle after the pick. ``EXPECT`` of an active domain
  should not be changed.
- The ports' beat registers feed the lane buffers without an input buffer
  in the scheduler, and each port's ready is a registered copy of its lane
  buffer's ready. An input buffer per port would add a cycle to every beat
  and to the release period, and about 3,300 cells.
- ``test_mode``, ``scan_en`` and ``scan_in`` have no load in the RTL, and
  ``scan_out`` is tied low. The chains are stitched in the layout.
