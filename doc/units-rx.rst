.. ============================================================================
.. units-rx.rst : receive front end of the port
.. ============================================================================

==================================
Incheon-CTU receive front end
==================================

1. Design
=========

The receive front end of each port takes the PHY flits, deskews the lanes,
runs the link state machine and checks every packet before any of it reaches
the queue. ``ctu_phy_rx`` registers the PHY pins and deskews the four lanes.
``ctu_link`` accepts training and keeps the link state. ``ctu_rx_packet``
frames the packets, stages them, checks the CRC-32, the domain and the
expected cycle, and decodes the credit returns. A packet that fails any check
never reaches the queue.

2. Pipeline
===========

The registers of the three modules are listed in the table below, in cycles
after the last flit of a packet stands at the PHY pins.

==================  =====  ====================================================================
Module              Cycle  Registers
==================  =====  ====================================================================
``ctu_phy_rx``      1      input register of ``phy_rx_data`` and ``phy_rx_lock``
``ctu_phy_rx``      2      deskewed flit, ``rx_valid``, training flag with its ``ack`` and ``seq``
``ctu_rx_packet``   2      header fields, staging of flits 0 to 2, running CRC, early cycle match
``ctu_link``        3      ``link_state``, ``link_flush``, ``link_up_start``, link events
``ctu_rx_packet``   3      ``pkt_valid``, ``pkt_domain``, ``pkt_entries``, credit returns, errors
==================  =====  ====================================================================

Each lane writes its own FIFO of 8 words every cycle. The latest lane is read
straight from the input register and the others are read from their FIFO at a
delay of 1 to 3 words, so the aligned flit is registered in cycle 2. Training
is detected on the aligned flit before that register.

The CRC of flits 0 to 2 is accumulated one flit a cycle. The check of the
last flit is split into a part that depends only on the running CRC and a
part that depends only on the 96 data bits of the flit, so that one parity
tree of 96 inputs and a 32-bit compare stand before the cycle 3 register.
A credit flit uses the same tree with the start value in place of the running
CRC. The expected cycle of the header's domain is read and compared in the
cycle after the header, so cycle 3 only selects that result.

``pkt_entries`` holds its value from cycle 3 until the next packet's cycle 3,
which is at least 4 cycles later. It is loaded at every last flit, also for a
packet that is dropped, and is valid only with ``pkt_valid``.

3. Link
=======

Training is accepted on two training flits in consecutive cycles whose
``seq`` counts up by one. Both flits must arrive in the current state, so a
pair is never shared between Down and Ack. Leaving Ack needs ``ack = 1`` in
both flits of an accepted pair, and 16 training flits sent in Ack. The
transmitter raises ``training_sent`` in every cycle in which a training flit
leaves, and ``ctu_link`` counts it in ``ack_cycles``, so a cycle that
finishes a packet begun before Ack does not count.

The lanes are aligned again on every training word with ``seq = 0`` while the
port is in Down or Ack. The delays are frozen in Up and Error, and they are
lost when any lock bit is low. A lost alignment is regained only in Down or
Ack, so ``rx_valid`` stays low in Error after the lock returns.

``data_seen`` is set by the first correct idle flit in Up, which shows that
the partner is Up as well. ``ctu_rx_packet`` flags that flit as ``rx_idle``
from the same framing decode that checks idle flits, and a link fault in the
same cycle keeps ``data_seen`` clear. It stays set when the state moves to
Error and is cleared by ``RETRAIN`` and by a partner reset, the only ways
into Down and Ack from Up or Error. The transmitter sends packets and credit
flits only while it is set. ``ctu_credit`` takes its next value,
``data_seen_next``, so that ``credit_avail`` falls at the same edge at which
the state leaves Up or Error. Besides ``rx_idle``, ``data_seen_next`` uses
only the retrain, link-fault and partner-reset terms, to keep it short.

Before ``data_seen`` is set, training with ``ack = 1`` in Up is ignored, but
an accepted pair with ``ack = 0`` is a partner reset, because the partner has
gone back to Down. A partner reset in Error before data counts no link-down
event. ``link_up`` is high only in Up with ``data_seen`` set.

The link events and pulses are given in the table below. Each is one cycle
long.

===================  ==============================================================================
Signal               Raised when
===================  ==============================================================================
``link_flush``       ``RETRAIN`` is written, training follows data in Up, or training is
                     accepted in Error
``link_up_start``    the state moves to Up
``ev_link_down``     training follows data in Up, without a link error or retrain
``ev_link_error``    ``rx_error``, ``credit_error`` or a lost lock in Up, also when ``RETRAIN`` wins
===================  ==============================================================================

4. Checks
=========

In Up, a packet is written when its CRC passes, its domain is below ``ND``,
the domain is not full, the domain is not halted and the header cycle equals
the expected cycle. The expected cycle then becomes the header cycle plus one.
A CRC failure, a domain at or above ``ND`` or a full domain is a link error.
A cycle mismatch raises ``ev_seq_error`` and sets ``seq_halt`` for the domain.
Later packets of a halted domain are dropped without another event.

A flush halts domains in the same way. The queue control raises
``flush_stop[d]`` in the cycle of ``link_flush`` for every domain of which
it discards a slot, because that domain's expected cycle has already
passed cycles that the fabric will never receive. ``seq_halt`` is set for
each of those domains at the next edge, and ``ev_seq_error`` pulses once
for the flush, however many domains it stops. A packet that fails the
sequence check in the cycle before ``link_flush`` raises ``ev_seq_error`` in
the flush cycle, and the flush then adds no second pulse, so the two count
as one sequence error. A preset of a domain in the flush cycle keeps that
domain running and clears its ``seq_halt``.

A preset whose ``cfg_preset_valid`` is high in the cycle of a packet's
``pkt_valid`` does not reach that packet, which was checked against the old
cycle. The queue control must discard that packet with the preset. A packet
whose ``pkt_valid`` comes at least one cycle after the preset is checked
against the preset cycle, even when its header arrived before the preset.

Credit returns are passed on only in Up and only from a flit whose CRC passed.
The return in a header is passed on also when the packet is dropped by the
sequence check, but not when the packet is a link error. A return for a
domain at or above ``ND`` is dropped and is not a link error. Bits 95 to 39
of a credit flit are not checked for zero.
