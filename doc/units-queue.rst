.. ============================================================================
.. units-queue.rst : receive queue, ECC and MBIST units of the port
.. ============================================================================

=============================
Receive queue and MBIST units
=============================

1. Design
=========

The receive queue of a port holds 64 packet slots of four entries in two
banks. Each bank is a pair of ``fakeregfile_128x64`` macros side by side, so
a bank word is 128 bits: 112 signal bits, an 8-bit tag and 8 SEC-DED check
bits. Entry ``k`` of global slot ``g`` is stored in bank ``k[0]`` at word
address ``{g, k[1]}``, where ``g = d * SLOTS_PER_DOM + s`` for position
``s`` of domain ``d``'s circular list. Both banks therefore use one address
for a write and one for a read, and a packet takes two cycles each way.

The units are listed in the table below.

=======================  =========  =======================================================
Module                   Instances  Function
=======================  =========  =======================================================
``ctu_queue_ctrl``       1          slot lists, ``holds``, pops, readout, beat FIFO, discards
``ctu_queue``            1          write staging, encode, read register, decode, tag check
``ctu_secded_encode``    2 (+2)     check bits of one entry (one more inside each decoder)
``ctu_secded_decode``    2          syndrome, single-bit correction, double-error detection
``ctu_mbist_bank``       2          MBIST access muxes, background and compare of one bank
``ctu_sram_128x64``      4          macro wrapper, full-word writes, clock gates
``ctu_mbist``            1          March C- sequencer
=======================  =========  =======================================================

A synthesis estimate of the three top units at the slow corner gives about
9,900 cells, 2,270 of them registers, with the 1.0 GHz clock met. The macros
are not counted.

2. Write path
=============

A packet accepted by the receive check (``pkt_valid``, cycle 3 of the
latency plan) takes the tail slot of its domain at once. Its four entries
are staged in a clock-gated register and written as the table below shows.

=====  ==============================================================
Cycle  Action
=====  ==============================================================
3      tail slot taken, ``dom_full`` updated for the next cycle
4      entries 0 and 1 encoded and written at ``{g, 0}``
5      entries 2 and 3 encoded and written at ``{g, 1}``, slot complete
6      ``holds[d]`` high if the slot is the oldest of its domain
=====  ==============================================================

``dom_full[d]`` counts every slot from its acceptance until its last read,
so a partner that keeps to its credits never meets a full list.

3. Release and readout
======================

A pop selects the domain's head slot, whose address is held in a register
per domain, so the late ``pop_domain`` input only drives a select before the
macro address pins. The pop arrives in the cycle of the scheduler's
decision, one cycle ahead of ``dom_en``. When the reader is idle and the
beat FIFO has room, the read of entries 0 and 1 is issued in the pop's own
cycle. Otherwise the pop waits in a FIFO of ``NUM_DOMAINS`` records and is served in arrival order.
``holds[d]`` drops in the cycle after a pop unless the next slot is
complete.

The readout stages, counted from the pop cycle ``t``, are given in the
table below.

=====  ================================================================
Cycle  Action
=====  ================================================================
t      read of entries 0 and 1 (cycle 7 of the latency plan)
t+1    read of entries 2 and 3, macro output of entries 0 and 1,
       ``dom_en`` at the fabric pins
t+2    ``slot_freed`` for one slot, decode and tag check of entries 0 and 1
t+3    decode of entries 2 and 3, beat 0 on ``rx_beat_data``
t+4    beat 0 on ``fab_out``, beat 1 on ``rx_beat_data``
t+5    beat 1 on ``fab_out``, and beats 2 and 3 in the next two cycles
=====  ================================================================

The beats go from the port's beat register straight into the scheduler's
output buffer of the port's lane, which drives ``fab_out``. Beat 0
therefore moves at the third edge after the one that samples ``dom_en``,
and beat 3 at the sixth, while ``fab_out_ready`` stays high.

The beat FIFO holds 8 beats, and its first entry drives ``rx_beat_valid``
and ``rx_beat_data`` directly. A read starts only when the beats in the
FIFO and in flight leave room for four more. The FIFO must hold at least 3
beats when a read starts, or the lane runs dry before that read's first
beats arrive three cycles later. With the start rule this needs 7 entries,
and 8 leaves one beat of slack against the scheduler's ``rx_beat_ready``.
``fab_out_ready`` held low therefore stops the reads, and a slot's credit
waits for its last read.

4. ECC and tag check
====================

The (128,120) code places check bit ``c[j]`` at Hamming position ``2^j``
and data bit ``i`` (tag above signals) at the ``i``-th position from 3 up
that is not a power of two. The stored word is ``{check[7:0], tag[7:0],
signals[111:0]}``, and ``check[7]`` is the parity of the other 127 bits.
The decoder acts as listed in the table below, where ``s`` is the syndrome
and ``p`` the parity of all 128 bits.

================  ===========================================================
Syndrome, parity  Result
================  ===========================================================
s = 0, p = 0      clean
p = 1             single error at position ``s`` corrected, ``ev_ecc_corr``
s != 0, p = 0     uncorrectable, beat flag set, ``ev_ecc_uncorr``
================  ===========================================================

The corrected tag must equal ``{cycle[5:0], k}``, where the cycle is the
domain's read counter. A mismatch also sets the beat's ``uncorrected`` bit
and counts as ``ev_ecc_uncorr``. An entry with both faults counts once.
Because two entries are checked per cycle and an event is a single pulse,
the events wait in a small backlog and leave one per cycle, so every entry
is counted.

5. Presets and flushes
======================

A preset of domain ``d`` takes effect one cycle after ``cfg_preset_valid``.
It discards every queued slot of ``d``, together with a packet of ``d``
presented in that cycle, sets the read counter to the preset cycle and
reports the discarded slots in one ``slot_freed`` transfer. The delay makes
the packet that the receive check tested against the old cycle, in the
preset's own cycle, part of the discard. A slot being read when the preset
arrives is read to the end and reported as usual.

``link_flush`` discards every queued slot of every domain and a packet
presented in the same cycle, with no ``slot_freed`` report. Pops already
taken by the port are still read and delivered, because their ``dom_en``
pulses have been sent. Their slots stay occupied until the last read but
return no credit. A pop in the cycle of the flush is taken first, so its
slot is read and delivered and is not discarded. The read counter of each
domain skips the discarded cycles, so that the next packet from the partner
passes the tag check.

In the cycle of ``link_flush``, ``flush_stop[d]`` is high for every domain
of which the flush discards at least one slot: a queued slot that the pop
of that cycle does not take, or the packet presented in that cycle.
``ctu_rx_packet`` then stops those domains (units document "Incheon-CTU
receive front end", section 4). ``flush_stop`` is formed from the list
counts, ``pkt_valid`` and the preset, and the late ``pop_valid`` input only
masks a domain with a single queued slot.

A preset that takes effect in the cycle of a flush wins for its domain. The
domain is not stopped, and its read counter takes the preset cycle, as the
receive side's expected cycle does, so that the tag check matches on the
preset cycle. Its ``slot_freed`` report is withdrawn by the flush like any
other, because the partner's credit state starts afresh.

6. MBIST
========

Each port runs March C- on its four macros in parallel, one operation per
cycle, with the same address and data on every macro. The elements are
``up w0``, ``up r0 w1``, ``up r1 w0``, ``down r0 w1``, ``down r1 w0`` and
``up r0``. The test runs with a solid background and then with a
checkerboard. In the checkerboard, word ``a`` holds ``0xAAAA_AAAA_AAAA_AAAA``
when its row is 0 and the inverse when its row is 1, and ``w1`` writes the
inverse of the background. The row is ``a[0]`` and is set in one expression
of ``ctu_mbist_bank``.

Each background takes 128 + 4 x 256 + 128 = 1,280 cycles. ``mbist_done``
rises 2,562 cycles after ``mbist_start``, two cycles after the last read so
that its compare is included. A miscompare in either bank sets
``mbist_fail`` until the next start. During the test the macro pins are
taken from the engine. The queue's lists are left as they were, so the
port must be retrained afterwards.

7. Macro clocks
===============

Each macro's read clock passes a clock gate enabled by the macro's read
enable, and its write clock a gate enabled by its write enable. Both gates
are ``ctu_clock_gate`` instances inside ``ctu_sram_128x64``. A macro that
is neither read nor written in a cycle therefore gets no clock edge. The
gates replace a free-running clock whose macro clock pins drew the same
internal power on every edge, whatever the enables did (run record "Power
recovery").

``ren_in`` and ``wen_in`` still drive the macro, and outside scan shift each
gate is enabled by the same signal, taken from ``ctu_mbist_bank`` after the
MBIST access mux. The gate latches it while the clock is low, so it must
settle before the rising edge at the gate's clock pin, which stands one gate
delay ahead of the macro pin. The write enable comes from the registers
``write_first`` and ``write_second``. The read enable is ``second_half`` or
a read start, which the late ``pop_valid`` input can decide in the pop's own
cycle. Its latest path therefore ends at the read gate's enable, as a
clock-gating check, and no longer at the macro's ``ren_in``. A registered
enable that covers every read would serve as well, at some power, because
the macro's own ``ren_in`` still decides the read. It is not needed, since
the exact enable meets its setup with over 100 ps to spare at SS (run record
"Power recovery").

While ``scan_en`` is high the wrapper holds both gate enables low, and the
gates' test enables are tied low, so no macro is clocked on a shift edge.
Open gates would clock all 16 macros at every shift edge, at the peak of
the shift's current, and writes at whatever addresses the chains hold would
overwrite the queue. The macros therefore keep their contents and their
``rdata_out`` through a shift. The gates need no test enable, because no
scan register lies behind them.

The cases that the gates must keep are listed in the table below.

=========================  ==================================================================
Case                       Behaviour
=========================  ==================================================================
MBIST                      the engine's read and write strobes pass the access mux, so each
                           test access opens the gate of its own edge
Scan shift                 ``scan_en`` holds both gate enables low, so no macro is clocked
                           on a shift edge and ``rdata_out`` keeps the word last read
Scan capture               the gates follow the enables loaded by the chains
Before reset acts          the latches have no reset, so the gates pass edges under unknown
                           enables, as the free clock did; no list or count depends on it
First access after reset   the enables are low from the edge at which the port's reset
                           register clears them; the first access opens its gate at its own
                           edge, since the latch is transparent through the low phase before
Read after a long idle     the read clock is held while ``ren_in`` is low; the first read
                           opens the gate for its edge only, and ``rdata_out`` changes at
                           that edge as it did with a free clock
=========================  ==================================================================

With a free clock the macro keeps ``rdata_out`` at every edge without
``ren_in``, so holding its read clock changes nothing at that pin. The
queue's read register takes ``rdata_out`` on every edge, but the decoder's
result is used only two cycles after a read, when it holds that read's word
in both cases.

A read and a write of one word meet in one cycle only in an empty pop, which
reads the head position while the domain's next packet may be written there.
Its beats carry the ``uncorrected`` bit whatever the word, so the outcome of
the collision is free. The two gates of a macro are fed from one net and
have the same size, and their edges at the macro differ by a few ps.

The layout sizes each gate at the slow corner so that its macro pin is
clocked within about 20 ps of the registers on the nearest leaf buffer
(report ``macro_gates.rpt`` of the port's clock tree stage). Setup and hold
at the macro pins and from ``rdata_out`` are judged by sign-off at every
corner.

8. Open points
==============

The following behaviour was decided in these units and is listed for
verification.

- A pop of a domain with no queued slot still reads the head position and
  delivers four beats with the ``uncorrected`` bit set. It frees no slot.
- ``rx_beat_data`` bits 117:116 (port) and 127 are always zero.
- A correctable error in ``check[7]`` or in another check bit counts as a
  corrected error.
