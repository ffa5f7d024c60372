.. ============================================================================
.. units-tx.rst : transmit, credits and port top
.. ============================================================================

=============================================
Incheon-CTU transmit, credits and port top
=============================================

1. Design
=========

The transmit side of each port stages packets from the scheduler, stamps them
with their domain's cycle number, frames them into flits with a CRC-32 and
drives the PHY output register. ``ctu_tx`` holds two staging buffers of one
packet each, so that one packet can be filled while the other leaves, and it
sends one packet every four cycles without a gap. ``ctu_credit`` keeps the
credits that this port holds for the partner's slots and the queue of credit
returns for the slots freed here. ``ctu_port`` registers its reset once and
wires these units to the receive front end, the queue and the MBIST engine.
``ctu_clock_gate`` and ``ctu_sync`` are the wrappers of the kit's clock gate
and of a two-flop synchronizer.

The modules are listed in the table below.

===================  ==========================================================================
Module               Function
===================  ==========================================================================
``ctu_tx``           staging, cycle stamp, header, CRC-32, idle, credit and training flits, PHY register
``ctu_credit``       credit counters, credit ``avail`` vector, freed-slot counts, return queue
``ctu_port``         reset register ``rst_n_q``, unit wiring, status registers, event vector
``ctu_clock_gate``   ``ICGx1_ASAP7_75t_R`` with ``scan_en`` on its test enable
``ctu_sync``         two flops, ``sync_stage1`` and ``sync_stage2``, no reset
===================  ==========================================================================

2. Transmit pipeline
====================

The stages of a packet are given in the table below. Beat 3 of the packet
moves in cycle 0, and a register is listed in the cycle in which it holds
the value. Beats move one a cycle, so beat 0 moved in cycle -3.

=====  ===========================================================================
Cycle  Registers and logic
=====  ===========================================================================
-3     beat 0 moves, the domain's transmit cycle counter gives the stamp
-2     beat 0 slice, domain and stamp of the buffer, counter advanced
1      beat 3 slice, buffer full, header selects; header built with one return
2      header in ``phy_tx_data`` at the PHY pins, running CRC
5      last flit with its CRC at the PHY pins, ``ev_tx_packet``
=====  ===========================================================================

The header therefore stands at the pins 5 cycles after beat 0 moved. This
holds at full rate too, because a packet's four flits leave as fast as its
four beats arrive, and a header takes precedence over a credit flit.

Each beat slice of 112 bits has its own clock gate, so a slice is clocked
once a packet. The flit that leaves next is selected by one-hot registers
that are set a cycle ahead, which keeps the select logic off the paths into
the CRC trees. The header and the two middle flits share one 128-bit CRC
step. The last flit and the credit flit share one 96-bit step, because a
credit flit never leaves while a packet is being sent.

The flit built in each cycle is chosen in the order below.

1. The next flit of a packet already started.
2. A training flit, in Down and Ack.
3. A header, when a staging buffer is full and ``data_seen`` is set.
4. A credit flit, when returns are waiting and ``data_seen`` is set.
5. An idle flit.

``data_seen`` comes from ``ctu_link`` as a register, so it adds no depth to
the selects.

3. Credits
==========

The credit counter of each domain starts at ``SLOTS_PER_DOM`` when the link
comes up (``link_up_start``). A take at a grant counts down by one, and a
received return adds ``(count - last_count) mod 16``. A take and a return of
the same domain in the same cycle both count. Received returns pass two
register stages, ``received_delta`` and ``checked_delta``, before they reach
the counter, so they take effect three cycles after ``rx_credit_valid``.
``credit_avail`` is registered from the counter's next value and from
``data_seen_next``, so it never lags the counter or the link state.

The second stage checks each return against the counter that it will meet,
which is the counter's next value in the checking cycle and so already counts
that cycle's take. A return that would take the counter above
``SLOTS_PER_DOM`` is zeroed there and raises ``credit_error``, which
``ctu_link`` takes as a link error one cycle later. The check has its own
stage so that neither the return decode nor the path from the take into
``credit_avail`` grows. Returns of the two flits that follow the bad one have
already passed the receive check by then. ``credit_error`` discards them, the
first in the second stage and the second at the decode, and the Error state
closes the decode after that.

The return queue holds at most one entry per domain, in arrival order, with
the domain's freed-slot count modulo 16. A further free of a queued domain
updates the count in place. A header takes the head entry, and a credit flit
takes up to the first four. The credit path is given in the table below for
a slot freed in cycle 9.

=====  ===========================================================
Cycle  Registers and logic
=====  ===========================================================
9      ``slot_freed_valid`` from the queue control
10     queue entry, credit flit or header built
11     return in ``phy_tx_data`` at the PHY pins
=====  ===========================================================

When a packet is leaving, the return waits for the next flit boundary and
stands at the pins 5 cycles after ``slot_freed_valid`` at most. With the
enable in cycle 8, these are 3 and 6 cycles after ``dom_en``.

A packet that passes its CRC in Up but fails the sequence check
(``pkt_dropped``) never takes a slot, although the partner spent a credit on
it. Its credit is returned as one freed slot of its domain. Such releases
wait for a cycle without a ``slot_freed`` report.

4. Packets with wrong beat indices
==================================

The scheduler writes each beat's place in the packet into its index field
and sets bit 127 of the fourth beat when the fabric's own indices were
wrong (units document "Scheduler partition units", section 3.3). ``ctu_tx``
takes such a packet like any other. Its first beat takes the stamp and
counts the domain's transmit cycle counter up, and its beats fill the
staging buffer. When the flagged fourth beat moves, the buffer is not
marked full and the fill pointer stays, so nothing is sent, ``ev_tx_packet``
is not raised and the next packet fills the same buffer. The stamp is not
taken back.

The credit taken at the grant is given back with ``refund_valid`` and
``refund_domain``, which are high in the cycle after ``ctu_tx`` takes the
fourth beat. ``ctu_credit`` adds it to the domain's counter. A take, a
received return and a refund of one domain in one cycle all count, and the
return check counts a refund of its own cycle as it counts a take. The refund
is made only when ``data_seen`` was high in every cycle from the packet's
first beat to its fourth (``credit_current``). Otherwise the credit was taken
from the link state before a retrain, which the reload at ``link_up_start``
has replaced, and giving it back could take the counter above
``SLOTS_PER_DOM``. A reload in the cycle of the refund wins over it for the
same reason. A refund that would still take the counter above
``SLOTS_PER_DOM`` is not applied and raises ``credit_error``, the link error
of a return above the slot count, because only such a return that passed
its check can have filled the counter. The path is given in the table below, with the fourth beat
moving on ``fab_in`` in cycle 0.

=====  ========================================================================
Cycle  Registers and logic
=====  ========================================================================
0      fourth beat moves on ``fab_in``
1      fourth beat at the head of the lane buffer, index compared
2      fourth beat in ``port_tx_beat_data`` with bit 127, taken by ``ctu_tx``
3      ``refund_valid``, the counter's next value counts the refund
4      credit counter and ``credit_avail``
5      ``credit_q`` in the scheduler, which can grant with the credit
=====  ========================================================================

The scheduler can therefore grant with the credit 5 cycles after the fourth
beat moved, against the 8 cycles that the specification allows. The port
keeps ``tx_beat_ready`` high for the rest of a packet once its first beat
has moved, so the fourth beat never waits in the lane buffer and the figure
does not depend on the traffic.

5. Decisions
============

The decisions below are not fixed by the specification and were taken in
these units.

- ``tx_beat_ready`` is a registered handshake. A beat moves when
  ``tx_beat_valid`` and ``tx_beat_ready`` are both high. ``tx_beat_ready``
  stays high for the rest of a packet once beat 0 has moved, and between
  packets it is high only when the next buffer is free. A buffer is free
  again once its header has left, because the next packet's beats always
  arrive after the flits that they overwrite have been read.
- The beat's index field, which the scheduler writes with the beat's place,
  places its signals in the buffer, and beat 0 gives the domain. Bit 127
  marks the fourth beat of a packet to drop. The port field and bits 126
  to 120 of the beat are not read.
- ``credit_avail`` is low outside Up and Error and until ``data_seen`` is
  set. Packets that are staged while ``data_seen`` is low are dropped,
  because their credits belong to the link state before the retrain.
- A packet that has started is sent to its end before training begins, so
  the partner sees a whole packet followed by training and takes it as a
  retrain, not as a CRC error.
- A preset of a domain wins over a packet of that domain accepted in the
  same cycle. That packet keeps the old stamp.
- Return fields that are not valid are sent as zeros, in headers and in
  credit flits.
- With ``ND = 4`` a domain's waiting return could come to cover 16 slots,
  which reads as no change modulo 16 (a preset discard of 16, or of 15 and a
  popped slot freed before the return leaves). ``ctu_credit`` keeps the
  number of slots that each waiting return covers and cuts a release to fit
  15. The rest, at most one slot while credits are conserved, follows once
  the return has left the queue. A dropped packet's credit waits in the same
  way while its domain's return covers 15.
- ``ev_tx_packet`` is raised when the last flit of a packet is at the pins.
- ``link_up`` and ``link_error`` are registered from ``link_state``, one
  cycle behind it, so that every output of the partition leaves a register.
  ``link_up`` also needs ``data_seen``.
- ``scan_out`` is tied low and ``scan_in`` and ``test_mode`` are not read,
  because the scan chains are stitched in the layout.

6. Clock gate model
===================

The kit's own model of ``ICGx1_ASAP7_75t_R`` is read in place from the
platform's ``verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v`` in RTL
simulation. Note that in a two-state simulation a testbench input that is
changed at the clock edge from an ``initial`` block is seen with its new
value by flip-flops behind a clock gate. Such inputs must be driven from a
clocked process or a short delay after the edge.

7. Checks
=========

A loopback of two ports, each sending into the other's receive pins, was
simulated in the four-state and the two-state simulator with the scheduler
and release modelled in the testbench. The results are given in the table
below. This loopback is not part of the project's testbench.

================================================  ==============================
Case                                              Result
================================================  ==============================
Packets one way and both ways, 192 and 96         all received, data and cycles
Throughput, back-to-back packets                  4.00 cycles a packet
Credit latency, ``slot_freed`` to pins, idle      2 cycles
Credit latency, packet leaving                    4 to 5 cycles
Credit exhaustion of one domain, 20 packets       8 sent, rest after release
Preset on both ends to cycle 0xFFFC               12 packets, no sequence error
Retrain of one port in mid-packet                 partner to Ack, link up again
Sequence error, 20 packets dropped                all credits returned
Flit format and CRC-32 against a bit-serial CRC   no error
MBIST of one port                                 done after 2,563 cycles, pass
================================================  ==============================

The units were synthesized at the slow corner for an estimate. ``ctu_tx``
came to about 4,500 cells and ``ctu_credit`` to about 1,500, and the whole
port to about 22,400 cells with timing met at 1.0 GHz by the synthesis
estimate. These figures come before placement and are estimates only.
