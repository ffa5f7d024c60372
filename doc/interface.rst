.. ============================================================================
.. interface.rst : Incheon-CTU interface specification
.. ============================================================================

=====================================
Incheon-CTU interface specification
=====================================

1. Function
===========

Incheon-CTU is a clock-edge transport unit. It carries the signals of up to
16 user clock domains between this device and four link partners, and it
raises a domain's clock enable on the fabric side only when every expected
partner has delivered that domain's next cycle. Each of the four ports drives
one link of four 32 Gb/s lanes through a 128-bit PHY parallel interface, and
moves one packet of 448 signal bits every four cycles in each direction
(112 Gb/s of signals). The fabric side has four 128-bit valid/ready lanes in
each direction, the domain enables and a 32-bit APB4 configuration port.

The number of domains is ``NUM_DOMAINS`` in ``ctu_pkg`` (4 in this build,
chosen for size; 4 to 16 accepted). In this document ``ND`` stands for it, and
``SPD = floor(64 / ND)`` is the number of packet slots that each port
reserves for each domain (16 at ``ND = 4``).

2. Ports
========

All ports are listed in the table below. Lane ``L`` of a PHY bus is at bits
``32L+31:32L``, and fabric lane ``L`` at bits ``128L+127:128L``.

========================  =====  ======  ==========  ==========================================
Port                      Dir    Width   Clock       Function
========================  =====  ======  ==========  ==========================================
``core_clk``              in     1       --          core and PHY parallel clock, 1.0 GHz
``core_rst_n``            in     1       async       core domain reset, active low
``apb_pclk``              in     1       --          APB clock, 100 MHz, asynchronous to core
``apb_presetn``           in     1       async       APB domain reset, active low
``phyN_rx_data``          in     128     core        receive flit of port N (N = 0 to 3)
``phyN_rx_lock``          in     4       core        lane lock of port N, one bit a lane
``phyN_tx_data``          out    128     core        transmit flit of port N
``fab_in_valid``          in     4       core        fabric to CTU, beat valid per lane
``fab_in_ready``          out    4       core        fabric to CTU, beat accepted per lane
``fab_in_data``           in     512     core        fabric to CTU, beats
``fab_out_valid``         out    4       core        CTU to fabric, beat valid per lane
``fab_out_ready``         in     4       core        CTU to fabric, beat accepted per lane
``fab_out_data``          out    512     core        CTU to fabric, beats
``dom_en``                out    ND      core        domain clock enables, one pulse a cycle
APB4 inputs               in     --      apb         APB4 slave inputs, listed below
``apb_prdata``            out    32      apb         read data
``apb_pready``            out    1       apb         transfer done
``apb_pslverr``           out    1       apb         transfer error
``irq``                   out    1       apb         interrupt, level, active high
``test_mode``             in     1       static      test mode: reset synchronizers bypassed
``scan_en``               in     1       static      scan shift enable and clock-gate test enable
``scan_in``               in     23      core, apb   scan chain inputs
``scan_out``              out    23      core, apb   scan chain outputs
========================  =====  ======  ==========  ==========================================

The APB inputs are ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]`` and
``apb_pprot[2:0]``. ``apb_pprot`` is ignored. A write updates only the bytes
whose ``apb_pstrb`` bit is set. Scan chains 0 to 19 and 21 to 22 run on
``core_clk``, chain 20 on ``apb_pclk``. ``test_mode`` and ``scan_en`` must be
low in functional operation.

3. Link format
==============

3.1 Flits
---------

A flit is the 128 bits that a port sends or receives in one cycle. Every flit
is one of the kinds below, told apart by its type field (bits ``[2:0]``) or,
for training, by its full pattern.

===========  ===========  ==========================================================
Flit         Type         Contents
===========  ===========  ==========================================================
Idle         0            all 128 bits zero
Header       1            header in ``[31:0]``, signal bits 95:0 in ``[127:32]``
Credit       2            up to four credit returns and a CRC-32, section 3.3
Training     --           the training word on every lane, section 3.4
===========  ===========  ==========================================================

A packet is a header flit followed by three flits in the next three cycles.
The second and third flits carry signal bits 223:96 and 351:224. The fourth
carries signal bits 447:352 in ``[95:0]`` and the packet's CRC-32 in
``[127:96]``. A packet can start at any flit boundary. Between packets, idle,
credit and training flits can be sent.

3.2 Header
----------

The header fields are given in the table below.

========  ============  ====================================================
Bits      Field         Meaning
========  ============  ====================================================
2:0       type          1
6:3       domain        domain of the packet's signals
22:7      cycle         the domain's cycle number of these signals
23        credit valid  the next two fields hold a credit return
27:24     credit dom    the credited domain
31:28     credit count  freed slots of that domain since link up, modulo 16
========  ============  ====================================================

3.3 Credit flit
---------------

A credit flit carries four credit return fields of 9 bits, return ``K`` at
bits ``[9K+11:9K+3]``: bit 0 is valid, bits 4:1 the domain and bits 8:5 the
count, as in the header. Bits ``[95:39]`` are zero and ``[127:96]`` hold a
CRC-32 over bits ``[95:0]``.

A credit return states the total number of slots of that domain that the
sender has freed since the link came up, modulo 16. The receiver adds
``(count - last_count) mod 16`` to its credit counter for that domain and
keeps ``count`` as ``last_count``. A lost return is therefore made good by
the next one for the same domain. A return that would take the counter above
``SPD`` is a link error and is not applied (section 4.2). Each domain has at
most one waiting return, and the waiting returns leave in the order in which
they became waiting. Once the port has received data (section 4.1), a
domain's return leaves within 16 cycles while packets are sent and at once
otherwise. Before that, every return waits.

A return never covers more than 15 unreturned slots of its domain, so the
count never wraps unseen. Slots freed beyond that wait for the next return of
the domain, which becomes waiting once the current one has left. A discard
of 16 slots at once by a preset is therefore returned as 15 and then 1, and
so are a discard of 15 and a slot freed before that return has left.

3.4 Training
------------

A training flit carries the same 32-bit word on all four lanes:
``[31:16] = 0x7E5A``, ``[15:9] = 0``, ``[8] = ack``, ``[7:3] = 0`` and
``[2:0] = seq``. ``seq`` counts up by one each training flit, modulo 8, and
``seq = 0`` marks the lane alignment point. A flit counts as training only
when all four lanes hold the pattern with the same ``ack`` and ``seq``, and
training is accepted only after two such flits in a row with consecutive
``seq``.

3.5 CRC-32
----------

The CRC uses the polynomial ``0x04C11DB7`` with all ones as its start value,
no reflection and no final inversion. It runs over a packet's header and 448
signal bits, bit 0 of the first flit first, in the order in which they stand
in the flits (flit 0 bits 0 to 127, flit 1, flit 2, then flit 3 bits 0 to 95).
For each bit ``b``: ``f = crc[31] ^ b``, ``crc = crc << 1``, and if ``f`` is
one, ``crc ^= 0x04C11DB7``. A credit flit's CRC runs over its bits 0 to 95
the same way.

3.6 Lane skew
-------------

The receiver deskews the four lanes with a FIFO of 8 words on each lane,
aligning them on the training words with ``seq = 0``. The PHY may skew the
lanes by up to 3 cycles against each other, and the skew must not change while
the link is up.

4. Link operation
=================

4.1 Link states
---------------

Each port runs the link state machine below, on its own. Data means a
correct idle flit (all 128 bits zero) received while the port is in Up. A
flit that is itself a link error never counts as data, and neither does a
correct idle flit in a cycle in which a link error is raised (section 4.2).
The partner's first flits in Up are idle flits, so packets and credit flits
need not count.

=========  ===========================================  ===============================================
State      Sends                                        Leaves when
=========  ===========================================  ===============================================
Down       training, ``ack = 0``                        training is accepted from the partner: Ack
Ack        training, ``ack = 1``                        16 training flits sent and ``ack = 1`` accepted: Up
Up         idle flits, and after data also packets      a link error: Error; training after data, or an
           and credit flits                             accepted pair with ``ack = 0`` before data: Ack
Error      as in Up                                     software retrains the port: Down; an accepted
                                                        training pair: Ack
=========  ===========================================  ===============================================

A port stays in Ack until it has sent 16 training flits with ``ack = 1``,
and moves to Up only after that and after it has accepted training with
``ack = 1`` in Ack. A packet that was leaving when the port entered Ack is
finished first (section 5.2), and its flits do not count. The partner
therefore sees at least 16 flits with ``ack = 1`` even if it moves to Up at
the first pair.

A port enters Down at the end of a core reset and when software writes its
bit in ``RETRAIN``. It receives nothing until all four ``phyN_rx_lock`` bits
are high and the lanes are aligned.

In Up, a port sends only idle flits until it has received data. Until then it
shows no credit to the scheduler, so it is granted no packet, and it sends no
credit flit. Each side sends idle flits from its first cycle in Up, so each
starts once the other's first idle flit has arrived, and no packet or credit
reaches a partner that is still in Ack. Training with ``ack = 1`` received
in Up before data is the rest of the partner's Ack hold and is ignored. An
accepted pair with ``ack = 0`` in Up before data means that the partner went
back to Down, and it is handled as training after data. A port that
received data before it moved from Up to Error goes on sending in Error, and
one that received none sends only idle flits there. A packet or credit flit
received in Down or Ack is dropped. A partner that follows these rules
sends one there only when this port's core reset ends while the partner's
last flits before it are still arriving, and no credit is lost then,
because the partner reloads its credit state once this port's training
reaches it.

Training received in Up after data means the partner was reset or retrained:
the port discards every queued packet, reloads its credit state, counts a
link-down event, raises the ``LINK_DOWN`` interrupt bit and moves to Ack.
Every flit of training counts here, the first one included, except flits 1
to 3 of a packet, which are never taken as training. Entering Down does the
same discard and reload, and leaving Down or Ack for Up starts the credit
state afresh. A slot already popped when the queue is discarded is still read
and delivered on ``fab_out``, so the release's delivery wait ends, but its
freeing returns no credit. In Down and Ack the
port shows no credit to the scheduler, and a packet staged for transmit is
dropped, so a packet granted before the reload never leaves without a credit
of the new link. Section 5.2 gives how the rest of such a packet is taken
from the fabric, and the one case in which it is sent after all. Section 4.5
gives the domains that such a discard stops.

The credit state at link up is: a credit counter of ``SPD`` for every domain,
every ``last_count`` zero and every freed-slot count zero.

The link-up time counts from ``t0``, the first clock edge, with the port in
Down or Ack, at which all four ``phyN_rx_lock`` bits are high and every lane
carries the partner's training with ``ack = 1``, both holding until the port
is Up. A partner that follows these rules keeps sending that training,
because it leaves Ack only after it has accepted this port's training with
``ack = 1``. The port is then Up at most 30 cycles after ``t0``, and its
first idle flit stands at ``phyN_tx_data`` from at most 31 cycles after
``t0``.

The bound is made up as follows for a port in Down whose lanes are not
aligned, as after a core reset or when the lock bits rise. The lanes are
aligned on the first training flit with ``seq = 0`` whose four lane words are
all sampled with the lock bits high. Its earliest lane word is sampled at
most 7 cycles after ``t0`` and its latest one at most 3 cycles later, at an
edge ``A`` no later than ``t0 + 10``. The deskew FIFO and the flit register
take 2 cycles and the training pair 2 more, so the port enters Ack at
``A + 4``. Every flit it receives there carries ``ack = 1``, so it accepts a
pair in its first 2 cycles in Ack, and the 16-cycle hold ends at ``A + 20``.
The port is therefore Up at ``A + 20``, and the PHY output register adds one
cycle. A port that starts in Ack, or in Down with its lanes aligned, comes up
sooner.

The bound ends at Up. The port shows credit and sends packets only after
data, that is, once the partner is Up as well and its first idle flit has
crossed the channel and the receive pipeline. That takes up to one more
round trip through the partner and is not part of the bound.

A link can come up on one side only when the partner goes back to Down, or
loses lock, while the two sides are in Ack and Up before data. The side in Up
then waits for data and the other side for training with ``ack = 1``. Both
``STATUS`` bits stay low, because ``STATUS`` shows a port as up only once it
is in Up and has received data. Software retrains a port whose ``STATUS`` bit
is still low when the link-up bound, the partner's own link-up time, a
channel round trip and a margin have passed after bring-up. The retrained
port sends training with ``ack = 0``, which moves a partner in Up before data
to Ack, and a partner in Ack goes on sending ``ack = 1``, so both sides then
train afresh.

4.2 Link errors
---------------

Each of the following received in Up is a link error: a packet whose CRC
fails, a credit flit whose CRC fails, a flit with a type of 3 to 7, an idle
flit that is not all zero, a packet for a domain at or above ``ND``, a packet
for a domain that has no free slot, a credit return above the slot count, and
a lock bit that falls. On a link error the port counts it, sets ``LINK_ERR``
for the port and moves to Error, where it discards every received flit,
credit returns too, until software retrains it or the partner's training is
accepted. Accepted training in Error is handled as in Up after data: the port
discards its queued packets, counts a link-down event and moves to Ack. A
port that received no data before it moved to Error still moves to Ack on an
accepted pair, but it counts no link-down event and raises no interrupt,
because the partner may only be finishing its own Ack hold. If that partner
has already left Ack, both sides wait with their ``STATUS`` bits low, and
software recovers them as in section 4.1. The transmit side goes on sending
within the credits it holds, provided that it received data in Up (section
4.1). Because there is no replay, the domains
that the lost packet belonged to stop for want of that cycle, and software
restarts them (section 7.3).

The flit whose last lane word is sampled with a lock bit low is not received.
The lanes are aligned again only in Down and Ack, so a port that entered
Error because a lock bit fell cannot accept training there, and software
retrains it. A lock bit that falls in Down or Ack loses the lane alignment
until the next training flit with ``seq = 0`` there. A port that reaches Up
without it leaves Up again (to Error, or to Ack on misaligned training), and
software retrains it.

A credit return is above the slot count when the domain's credit counter,
taken before any grant in the cycle in which the return is applied, plus
``(count - last_count) mod 16`` is greater than ``SPD``. That return is not
applied. The other returns of the same credit flit are applied, and a packet
whose header carried the return is written as usual. A partner that follows
these rules never sends such a return, so it shows a partner fault or a
corrupted flit that passed its CRC.

The port enters Error four cycles after the flit that carries the return,
which for a return in a header is flit 3 of the packet. The three flits that
follow that flit are received as in Up: a packet whose flit 3 is among them
is written, but no credit return in them is applied. When the first flit of
training is one of the first two, it is taken as training after data
(section 4.1), the port moves to Ack, and the return counts as no link
error. When it is the third, the port enters Error and leaves it at the next
accepted pair.

4.3 Receive
-----------

A packet that passes its CRC in Up is checked against its domain's expected
cycle. If it matches, its four entries are written to the domain's next free
slot, the slot becomes complete two cycles later, and the expected cycle
counts up by one. If it does not match, the packet is dropped, the domain's
``SEQ_ERR`` bit is set with an interrupt, and every later packet of that
domain is dropped until a preset of the domain. The credit of a packet
dropped in this way is queued for return at once, as if its slot had been
freed, so the partner loses no credit. A packet whose CRC fails is never
written. A discard of queued packets at a flush stops domains in the same way
(section 4.5), and the queue's error protection is given in section 4.6.

Each port keeps, for each domain, a list of ``SPD`` slots in arrival order.
``holds[d]`` is high while the oldest slot of domain ``d`` is complete.

4.4 Transmit
------------

The port stamps each packet that it accepts from the fabric with its
transmit cycle counter for the packet's domain and then counts that counter
up by one. The counters are set by a preset (section 7.3). A packet is sent
as soon as the previous packet has left, and its header stands at the PHY
pins at most five cycles after its fourth beat is accepted when the transmitter
is idle. A packet is accepted from the fabric only with a credit, which is
taken at the grant.

When no packet is being sent and credit returns are waiting, the port sends a
credit flit with up to four of them. Otherwise it sends idle flits. Each
header also carries one waiting credit return, if there is one. A slot's
credit waits from the cycle after its last entry is read. Until the port has
received data in Up (section 4.1), it sends idle flits only, and its credit
returns wait.

4.5 Discards and sequence errors
--------------------------------

A domain's expected cycle counts up when a packet passes the receive check,
before the packet reaches ``fab_out``. A discard of queued packets therefore
moves the expected cycle past cycles that the fabric never receives. A
discard of this kind happens at a flush, which is each of the following:
entering Down by a write to ``RETRAIN``, training received in Up after data
or an accepted pair with ``ack = 0`` in Up before data, and training
accepted in Error (sections 4.1 and 4.2). Only a flush after data can find
queued packets. A preset (section 7.3) also discards the queued packets of
its domain.

Each domain has a read counter, the cycle number of its next slot to be
popped. It counts up at each pop, skips the slots that a flush discards and
takes the cycle of a preset. A popped slot keeps the read counter's value of
its pop as its own cycle (section 4.6).

At a flush, every domain of which the port discards at least one slot is
stopped as after a sequence error (section 4.3): the port sets the domain's
``SEQ_ERR`` bit and ``IRQ_STATUS`` bit 8, and drops every later packet of
that domain until a preset of the domain. The discarded slots of a domain
are its queued slots that were not popped, complete or still being written,
and a packet of the domain that passed its CRC and the sequence check but
whose queue write is cut off by the flush. A flush that stops one or more
domains, stopped before or not, counts one sequence error in
``COUNT[P][5]`` and sets ``IRQ_STATUS`` bit 8. The stop is in place before
the port can take another packet, since it takes none until it is in Up
again.

A pop reaches the port one cycle after the release read the port's
``holds`` (section 5.3). A pop that reaches the port after a flush has
discarded the slot that it was decided for finds the domain's list empty.
The port then delivers four beats with ``uncorrected`` = 1, each counted in
``COUNT[P][4]``, with ``UNCORR``, so that the delivery wait ends and the
fabric sees that the enable carried no signals from this port. Their signal
bits come from the stale words at the list's head position, and their cycle
field is the read counter after the flush. The stale words are checked as
usual, so a beat can also count in ``COUNT[P][3]``. The pop's domain is
stopped by the flush.

A domain of which the flush discards no slot is not stopped. A packet of
such a domain that was lost on the link, or dropped from the partner's
staging by the partner's own flush, took its cycle stamp at the partner, so
the domain's next packet fails the sequence check when it arrives. No cycle
of a domain is therefore skipped without a sequence error, also when the
fabric goes on sending before software stops the domain. A link error alone
discards no queued packet: the port keeps its complete slots in Error and
releases them as usual, and the packets lost with the error leave a gap in
the cycle numbers, which the sequence check reports.

A preset discards the queued slots of its domain on purpose. It sets the
expected cycle to the preset cycle, so no cycle is skipped that software did
not choose, and it clears ``SEQ_ERR[d]`` instead of setting it.

When a flush meets another event of the same port in one cycle:

- A pop of a domain in the cycle of the flush is taken first. That slot is
  read and delivered on ``fab_out``, is not a discarded slot, and its
  freeing returns no credit (section 4.1).
- A packet at the receive check in the cycle of the flush, or whose queue
  write is in progress then, is not written and counts as a discarded slot
  of its domain. A packet that fails the sequence check in that cycle stops
  its domain once, and the port counts one sequence error in all.
- A preset of domain ``d`` that takes effect in the cycle of the flush: the
  discarded slots of ``d`` do not stop it, its expected cycle and read
  counter take the preset cycle, and ``SEQ_ERR[d]`` is clear afterwards. A
  packet of ``d`` at the receive check in that cycle is not written. The
  credit state is reloaded by the flush, so no credit of the slots that the
  preset discards is returned. The other domains are stopped by the flush as
  above.

A slot that was popped before a flush and is still unread when the link is
up again keeps its place until its last read, while the partner starts with
``SPD`` credits. A lane held by ``fab_out_ready`` for that long can
therefore make the partner's last packet find no free slot, a link error
(section 4.2).

4.6 Queue error protection
--------------------------

The port stores each of a packet's four entries as a 128-bit word:
signal bits 111:0 of the entry's beat in bits 111:0, a tag
``{cycle[5:0], k}`` in bits 119:112, where ``k`` is the entry's index and
``cycle`` the packet's cycle number, and eight check bits of a (128,120)
SEC-DED code in bits 127:120. The 120 data bits (bits 119:0, the tag above
the signals) take the Hamming positions from 3 to 127 that are not powers
of two, in ascending order: bit 0 at position 3, bit 1 at 5, bit 2 at 6,
bit 3 at 7, bit 4 at 9, and so on up to bit 119 at 127. Check bit ``j``
(``j`` = 0 to 6, stored in bit ``120+j``) is the parity of the data bits
whose position has bit ``j`` set, and check bit 7 (bit 127) is the parity
of the other 127 bits. The syndrome is the 7-bit position of a single
flipped bit, zero where none or only check bit 7 flipped. Every entry is
checked when it is read for ``fab_out``. The outcome of an entry with
flipped bits, counted over all 128 bits of the stored word, is given in the
table below.

===================  =========================================================  ==============================
Flipped bits         Beat on ``fab_out``                                        Counted
===================  =========================================================  ==============================
none                 as written, ``uncorrected`` = 0                            nothing
one, at any of the   corrected: signals as written, ``uncorrected`` = 0         ``COUNT[P][3]``
128 positions
(signals, tag or
check bits)
two, at any two      signals as read, not corrected, ``uncorrected`` = 1        ``COUNT[P][4]``, ``UNCORR``
positions
three or more, an    taken for a single error: the bit at the position that     ``COUNT[P][3]``, and also
odd number           the syndrome names is inverted (none where it names a      ``COUNT[P][4]`` with ``UNCORR``
                     check bit or is zero), ``uncorrected`` = 0 unless the      on a tag mismatch
                     tag check fails
four or more, an     with a syndrome other than zero as for two; with a zero    as for two, or nothing
even number          syndrome as written, so the flipped bits pass unseen
===================  =========================================================  ==============================

After the correction the tag must equal ``{cycle[5:0], k}`` of the slot's
own cycle (the read counter at its pop, section 4.5) and of the entry's
index. Otherwise the beat is sent with ``uncorrected`` = 1 and counts in
``COUNT[P][4]`` with ``UNCORR``. An entry with an uncorrectable error and a
wrong tag counts once, in ``COUNT[P][4]``. An entry with a corrected error
and a wrong tag counts in both ``COUNT[P][3]`` and ``COUNT[P][4]``. Each
entry is counted on its own, also
when two entries of a packet are checked in one cycle. The beat's cycle
field carries the slot's own cycle in every case.

The code corrects every single flipped bit of a word and detects every two.
Three or more flipped bits in one word can pass with wrong signal bits,
counted only as a corrected error, or unseen. The tag catches a read of the
wrong slot or entry of the same domain and the flipped bits that change the
tag as corrected. It holds no domain, so a read of another domain's slot
with an equal cycle number and index passes it.

5. Fabric interface
===================

5.1 Beats
---------

Both directions use the beat format below. Packet signal bits
``112K+111:112K`` travel in the beat with index ``K``.

========  ===========  ============================================================================
Bits      Field        Meaning
========  ===========  ============================================================================
111:0     signals      112 signal bits
115:112   domain       domain
117:116   port         port: the destination on ``fab_in``, the source on ``fab_out``
119:118   index        beat index within the cycle, 0 to 3
125:120   cycle        low six bits of the cycle number, ignored on ``fab_in``
126       uncorrected  the entry had an uncorrectable error or a wrong tag, ignored on ``fab_in``
127       --           zero
========  ===========  ============================================================================

A beat moves when ``valid`` and ``ready`` are both high at a clock edge.
``valid`` and the beat must then stay unchanged until the beat moves. ``ready``
may depend on nothing that the fabric drives in the same cycle, and the CTU's
``fab_out_valid`` likewise.

5.2 Transmit direction
----------------------

The fabric sends each cycle of a domain to a port as four beats, indices 0 to
3 in order, on one ``fab_in`` lane and with no other beat between them on
that lane. The destination port and the domain are taken from beat 0, and
any lane may carry packets for any port. Each lane accepts up to two beats
into its input buffer before its packet is granted, and the rest as the port
takes them. A granted packet holds its port until its fourth beat has moved.
The fabric must send the four beats of a packet on consecutive cycles. The
transmit latency of section 4.4 counts from the packet's fourth beat. The scheduler grants
a lane's packet to its port only when that port holds a credit for the
domain and has a free staging buffer, and then takes the credit at once. A
lane whose packet cannot be granted stalls (``fab_in_ready`` low). It holds
back no other lane, except younger packets for the same port and domain
under the order rule below.

Packets are stamped in the order in which they are granted, and the
scheduler keeps their arrival order per port and domain. Among the packets
that wait ungranted for the same port and domain, the one whose beat 0 moved
on ``fab_in`` first is granted first. Of beats 0 that moved in the same
cycle, the one on the lowest lane goes first. A packet that waits behind an
older one in this way is not granted, even when its port is free. The fabric
may therefore send the cycles of one domain for one port on several lanes,
provided that each cycle's beat 0 moves before the next cycle's, or in the
same cycle on a lower lane.

When several lanes have packets for the same port, the port takes one packet
at a time, whole, and the lanes that the order above allows are served in
round robin. The round-robin order starts at lane 0 after reset and, after
lane ``L`` is served, starts at lane ``L+1``. Full rate (one packet per four
cycles per port) is reached when each port is fed by one lane at a time.

A packet is granted in the cycle after its beat 0 moves when, in that
cycle, its port is free (the port's previous packet took its fourth beat from
``fab_in`` before the cycle of this beat 0, and a staging buffer is free),
the port has held a credit for the packet's domain since the cycle of
beat 0, no other lane has a packet waiting for the port, and no beat 0 of a
domain below ``ND`` moved on a lower lane in the same cycle as its own. A
packet whose beat 0 moved together with such a beat 0 on a lower lane, or in
the same cycle as its port's previous fourth beat, is granted one cycle later.
The lane then accepts the packet's four beats on consecutive cycles, with
``fab_in_ready`` high throughout, whatever the packet's domain.

A granted packet is always taken whole. When its port enters Down or Ack
before the packet has started on the link (section 4.1), the port drops it.
Its remaining beats are still accepted as the fabric presents them, the port
stays held until the fourth beat has moved, and the lane then goes on with its next
packet. The packet keeps the cycle stamp that it took at the grant, so that
cycle is missing at the partner until the domain is preset (section 7.3),
and it is not counted in ``COUNT[P][1]``, which counts packets whose last
flit has been sent. A packet that has started on the link is finished and
counted. If the fourth beat moves only after the port has received data in Up again,
which takes at least the 16 cycles of the Ack hold, the packet is sent after
all, with its old stamp and without a credit of the new link.

A ``fab_in`` packet whose domain is at or above ``ND`` is dropped whole. It
waits only for the earlier packets of its own lane, and its four beats are
then accepted as the fabric presents them, with ``fab_in_ready`` high. It
takes no credit and no port, and it counts as a fabric error in
``COUNT[P][7]`` of the port ``P`` named in its beat 0 and sets
``IRQ_STATUS`` bit 10 (``FAB_ERR``). The lane then goes on with its next
packet, and no other lane is held. Each dropped packet is counted once, when
its beat 0 reaches the head of the idle lane, so it is counted even if its
other beats never arrive. When several lanes drop packets for the same port
at once, their errors are counted one a cycle, and none
is lost. Only the domain and port of beat 0 are read. Every other field of
the four beats, the beat indices included, is ignored, because the
scheduler counts four beats to a packet.

The beat indices of a granted packet are checked. The scheduler counts the
four beats of a granted packet in the order in which they move on
``fab_in``, and beat ``k`` of that order (``k`` = 0 to 3) must carry index
``k``. Whatever their indices, the packet's domain and its cycle stamp come
from its first beat, its signal bits ``112k+111:112k`` from beat ``k``, and
its fourth beat completes it, so a port never sends more packets than it
took credits for. The port and domain fields of beats 1 to 3 are ignored.

A granted packet with any beat whose index is not its place in that order
(an index skipped, repeated or out of order, an index 0 after the first
beat, an index 3 before the fourth) is a fabric error, and is handled as
follows.

- Its four beats are taken from the lane as for any granted packet, with
  ``fab_in_ready`` high as the rule above gives, and the lane then goes on
  with its next packet.
- Its port drops it after its fourth beat. It is not sent, and it is not
  counted in ``COUNT[P][1]``.
- Its cycle stamp is used up: the domain's transmit counter counted up when
  the packet was stamped and is not set back. The partner therefore misses
  that cycle, and the domain's next packet on the link fails the partner's
  sequence check (section 4.3), which stops the domain there.
- Its credit, taken at the grant, is given back to the port's credit counter
  of the domain, and the scheduler can grant with it again from 8 cycles
  after the packet's fourth beat moved on ``fab_in`` at the latest. A credit
  taken before a reload of the port's credit state (section 4.1) is not
  given back, because the reload has replaced it. A give-back never takes
  the counter above ``SPD``: one that would is not applied and is a link
  error of the port (section 4.2), because only a credit return above the
  slot count that passed its check can have caused it.
- It counts one fabric error in ``COUNT[P][7]`` of its port ``P`` and sets
  ``IRQ_STATUS`` bit 10 (``FAB_ERR``). These errors and those of dropped
  packets with a domain at or above ``ND`` for the same port are counted one
  a cycle, and none is lost.

Each granted packet is checked on its own. Packets of other lanes, also
those that wait for the same port in round robin or that met the wrong
packet's lane on the port in one cycle, are granted and sent as usual, and
the next packet of the lane and of the port is sent whole with its own
contents and its own stamp.

The check finds beats in the wrong order, not beats that the fabric loses
or repeats, which the valid/ready rule of section 5.1 does not allow. A
lane that loses or repeats one to three beats stays misframed until a core
reset: each later packet framed on it has wrong indices and is dropped and
counted as above. Where exactly four beats are lost across two packets and
the remaining beats carry indices 0 to 3 in order, the framed packet passes
with the signals of two packets and no report.

5.3 Receive direction and release
---------------------------------

A port's oldest complete slot of a domain always holds that domain's next
cycle, because packets are written only in cycle order. The release does not
compare cycle numbers across ports, so after ``EXPECT[d]`` changes software
must preset domain ``d`` before it sets it active again.

A domain is ready when it is active (``DOM_ACTIVE``), has at least one
expected port (``EXPECT``), is not waiting for an earlier release to be
delivered, and each of its expected ports holds its next cycle. Each cycle
the scheduler picks one ready domain by round robin (starting at domain 0
after reset, then after the domain last released). In the next cycle it pops
that cycle from every expected port, and in the cycle after that it pulses
``dom_en[d]`` for one cycle.

Each port streams the beats of its popped cycles, indices 0 to 3, on its own
``fab_out`` lane, in release order. After reset, port ``N`` uses lane ``N``.
``LANE_MAP`` can assign another permutation. A released domain is not
released again until its beat with index 3 from every expected port has been
accepted on ``fab_out``, or until a preset of the domain, which ends this
wait (section 7.3). The pick at the clock edge that accepts the last of these
beats can already take the domain. Between presets, the enable of cycle
``N+1`` therefore never comes before the fabric has received all the signals
of cycle ``N``. A domain expected from one port reaches full rate only when
the port's lane is shared with other domains, because the delivery wait then
overlaps.

A lane presents the beats that it owes without gaps. When ``dom_en[d]`` is
high at the clock edge ``E``, the lane of each expected port has
``fab_out_valid`` high at every edge from ``E + 3`` until the last beat of
that release has moved. The beats of earlier releases on the lane come first
and are covered by the same rule. A beat held by ``fab_out_ready`` low
therefore moves at the first edge with ready high, and while ready stays
high the beats behind it follow at consecutive edges, as long as they belong
to releases at least 3 edges old.

The credit of a slot is returned only after the slot's last entry is read.
``fab_out_ready`` held low therefore delays credits, and never lets a partner
overwrite an unread slot.

5.4 Latency
-----------

Without contention, ``dom_en`` rises 8 cycles after the last flit of the
cycle's packet stood at the PHY receive pins (limit 13). Without contention
means that every expected port holds the cycle, that no other domain is
ready, that the domain's previous release has been delivered and that
``fab_out_ready`` is high. The credit for
that slot stands at the same port's PHY transmit pins 3 cycles after
``dom_en`` with the transmitter idle, and at most 6 cycles after it while a
packet is leaving (limit 10). Both figures assume that every expected port
holds the cycle, no other domain is ready, no other credit return is
waiting and ``fab_out_ready`` is high. The credit figures also assume that the
port has received data (section 4.1).

Because of the delivery wait, one domain is released at most once every 8
cycles: its last beat is accepted 6 edges after its ``dom_en`` at the
earliest, and the next ``dom_en`` follows 2 edges after that. A port that
carries a single active domain therefore moves half of the packet slots of
its lane (56 Gb/s), and its queue fills if its partners send that domain
faster. Two or more domains on each port move the full 112 Gb/s.

6. Registers
============

Registers are 32 bits wide at word addresses. Reads of unused bits return
zero. An access to an address that is not listed or not word aligned, or a
write to a read-only register, completes with ``apb_pslverr`` and has no
effect. ``PRESET``, ``RETRAIN`` and ``MBIST[0]`` read as zero. Reset values are
those after ``core_rst_n``, since every register lives in the core domain.

=======  ===============  ======  ===========  ==========================================================================================
Offset   Name             Access  Reset        Fields
=======  ===============  ======  ===========  ==========================================================================================
0x000    ``ID``           RO      0xC7D003nn   ``[7:0]`` = ``ND``, ``[15:8]`` = version 3, ``[31:16]`` = 0xC7D0
0x004    ``DOM_ACTIVE``   RW      0            ``[ND-1:0]`` domain may be released
0x008    ``LANE_MAP``     RW      0xE4         ``[2P+1:2P]`` = ``fab_out`` lane of port P
0x00C    ``PRESET``       WO      --           ``[3:0]`` domain, ``[31:16]`` cycle: section 7.3
0x010    ``RETRAIN``      WO      --           ``[3:0]`` retrain port P
0x014    ``MBIST``        RW      0            ``[0]`` start (write 1), ``[8]`` done, ``[15:12]`` fail per port
0x018    ``STATUS``       RO      0            ``[3:0]`` Up with data per port, ``[7:4]`` port in Error
0x01C    ``IRQ_STATUS``   RW1C    0            ``[3:0]`` LINK_ERR, ``[7:4]`` LINK_DOWN, ``[8]`` SEQ_ERR, ``[9]`` UNCORR, ``[10]`` FAB_ERR
0x020    ``IRQ_ENABLE``   RW      0            same bits as ``IRQ_STATUS``
0x024    ``SEQ_ERR``      RO      0            ``[ND-1:0]`` domain stopped by a sequence error
0x028    ``RELEASES``     RW      0            released cycles, all domains; a write clears it
0x040    ``EXPECT[d]``    RW      0xF          at 0x040 + 4d: ``[3:0]`` ports expected for domain d
0x080    ``CYCLE[d]``     RO      0            at 0x080 + 4d: ``[15:0]`` next cycle to release for domain d
0x100    ``COUNT[P][K]``  RW      0            at 0x100 + 0x20P + 4K: event counter K of port P; a write clears it
=======  ===============  ======  ===========  ==========================================================================================

The event counters of each port count, with ``K``: 0 packets received and
written, 1 packets sent, 2 link errors, 3 corrected ECC errors, 4
uncorrectable ECC errors and tag errors (section 4.6), 5 sequence errors and
flushes that stop domains (sections 4.3 and 4.5), 6 link-down events, 7
fabric errors: dropped packets and wrong beat indices (section 5.2). They wrap at 2^32. ``EXPECT[d]`` and
``CYCLE[d]`` exist for ``d < ND``, and other addresses in their ranges are
unused. ``EXPECT[d]`` must be written only while ``DOM_ACTIVE[d]`` is clear,
and ``LANE_MAP`` only while every domain is inactive and ``fab_out`` is
idle.

``irq`` is high while any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``. ``IRQ_STATUS`` bit 8 is set by any new sequence error and
by a flush that stops a domain, bit 9 by any uncorrectable or tag error and
bit 10 by any fabric error.

A write to ``LANE_MAP`` whose four fields are not a permutation of 0 to 3
completes with ``apb_pslverr`` and has no effect. A write to ``PRESET`` for a
domain at or above ``ND`` or whose ``DOM_ACTIVE`` bit is set completes with
``apb_pslverr`` and has no effect.

6.1 Simultaneous updates
------------------------

Where software and hardware update one register in the same cycle, the
outcome is as follows:

- ``IRQ_STATUS``: a bit that hardware sets in the cycle of a clearing write
  stays set.
- ``RELEASES`` and ``COUNT``: the write takes effect, and an event of that
  cycle is not counted.
- ``PRESET`` of domain ``d`` and the last flit of a packet of ``d`` at the
  receive check in the same cycle: the packet is checked against the preset
  cycle and kept if it matches, unless a flush meets them in that cycle
  (section 4.5). A packet checked in an earlier cycle is
  discarded by the preset, even if its queue write is still in progress.
- A credit taken at a grant, a credit return and a credit given back for a
  packet with wrong beat indices (section 5.2), for the same port and domain
  in the same cycle, all count.
- A flush and a pop, a packet's receive check or queue write, or a preset of
  the same port in one cycle: section 4.5.
- ``RETRAIN`` and a link error of the same port in the same cycle: the port
  enters Down.
- ``RETRAIN`` and training that would move the port to Ack, or the move from
  Ack to Up, in the same cycle: the port enters Down and counts no link-down
  event.
- A flit checked in the cycle in which the port moves to Up is not data. The
  first flit that can be data is checked in the port's first cycle in Up.
- A credit return above ``SPD`` and a grant of the same domain's last credit
  in the same cycle: the return is checked against the counter before the
  grant (section 4.2), so it is a link error. The grant counts.

7. Operation
============

7.1 Bring-up
------------

After ``core_rst_n`` ends, every port trains its link (section 4.1). Software
then waits for ``STATUS`` to show the links up, writes ``EXPECT`` and
``LANE_MAP`` as needed, presets each domain's cycle counter with ``PRESET``,
and sets the domain's bit in ``DOM_ACTIVE``. The fabric can send as soon as
``fab_in_ready`` rises. A port whose ``STATUS`` bit stays low is retrained as
described in section 4.1.

7.2 MBIST
---------

Writing 1 to ``MBIST[0]`` starts the memory test in every port at once. A
start during a test starts it again. Each port runs March C- (``up w0;
up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0``) on its four macros in
parallel, first with a solid background and then with a checkerboard
background, in which the word at address ``a`` holds alternating ones and
zeros that invert from one row to the next. ``MBIST[8]`` rises when all
ports are done, and ``MBIST[15:12]`` show the ports that saw a miscompare.
The test takes about 2,600 cycles and destroys the queue's contents, so it
must be run only with every domain inactive and the fabric idle. Software
retrains every port after it.

The queue macros do not keep every word in the row of its address. In the
lower half of the array (address bit 6 clear) word ``a`` is stored in
physical row ``a``. In the upper half each even/odd word pair is swapped, so
word ``2k`` is stored in row ``2k+1`` and word ``2k+1`` in row ``2k``. The
checkerboard background must be a checkerboard of the cells as they lie,
because neighbouring rows are what it tests against each other (Fault
Models for Embedded-DRAM Macros, section 2.1). The data generator therefore
takes the row parity from the physical row, which is address bit 0 XOR
address bit 6. A word of even physical row holds ``0xAAAAAAAAAAAAAAAA`` in
each of its two macros, and a word of odd physical row holds
``0x5555555555555555``, both inverted where the March element writes or
reads the inverse. The comparator expects the same scrambled word, and the
solid background and the order of the elements are not affected. Without
the scramble, physical rows 63 and 64 would hold the same word and the
upper half would carry the checkerboard in the opposite phase to the lower
half.

The scramble was made as an ECO on the signed-off port (release 1.0). The
port's database before the ECO takes the row from address bit 0 alone.

7.3 Presets and restarts
------------------------

A write to ``PRESET`` with domain ``d`` and cycle ``c`` is allowed only while
``DOM_ACTIVE[d]`` is clear, and must be done on every device that shares the
domain while the domain is stopped on all of them. It sets the release
counter ``CYCLE[d]``, the transmit cycle counter of ``d`` in every port and
the expected receive cycle of ``d`` in every port to ``c``. It discards every
queued packet of ``d`` in every port and queues their credits for return,
clears ``SEQ_ERR[d]`` and ends the delivery wait of ``d`` (section 5.3). A
slot that was popped before the preset is not discarded. It is read and
delivered on ``fab_out`` once ``fab_out_ready`` allows, ahead of the beats of
later releases on that lane and with its old cycle number, and its credit is
returned after its last read. If the domain is released again before the
old slot's beat with index 3 has moved, that beat ends the delivery wait of
the new release at its port, so the next enable can come before the fabric
has received the new release. Software should therefore set the domain
active again only after ``fab_out`` has taken the old beats.

A ``PRESET`` write takes effect in the core domain before the write
completes (``apb_pready``). No packet of the domain may then be on its way
to any port, in a partner's staging or on a link, or the outcome depends on
timing: such a packet is either discarded by the preset or fails the
sequence check afterwards.

To restart after a link error or a partner reset, software clears the
affected domains in ``DOM_ACTIVE`` on every device, retrains the port if it
is in Error and waits for the link to come up. It then presets each domain
twice on every device. The first preset, with a cycle far from any in use,
frees every held slot, so packets that were waiting for credits on any
device drain to their partners and are dropped there by the sequence check,
with their credits returned. Once the fabric has no packet of the domain
left, the second preset sets the agreed start cycle and clears
``SEQ_ERR[d]``. The domains are then set active again.

A fabric error (``FAB_ERR``, ``COUNT[P][7]``) is also a reason to restart.
A packet dropped for its domain was probably meant for one of the domains
sent on port ``P``. It took no cycle stamp, so every later cycle of that
domain is stamped with the number of the cycle before it, and the partner
sees no sequence error. Software therefore restarts every domain sent on
port ``P`` in the same way. A packet dropped for its beat indices took its
stamp, so the partner stops its domain with a sequence error (section 5.2).

A fabric error of either kind calls for the restart of every domain sent on
port ``P``, since ``COUNT[P][7]`` does not tell them apart.

A flush stops the domains of which it discards queued slots (section 4.5),
so that their lost cycles are reported even if software restarts late. A
link-down event or a link error still calls for the restart of every domain
carried on the port: a packet dropped from this port's staging by the
flush is reported only by the partner's sequence check at the domain's next
packet, and a domain whose fabric waits for that cycle sends none.

7.4 Scan test
-------------

While ``scan_en`` is high, no queue macro is clocked: the clock gates of the
macros are closed, whatever the enables that the chains happen to form, and
no macro is read or written while the chains shift. A macro's contents after
a shift are those before it, and its read data output keeps its last word.
With its gates open, each of the 16 macros would be clocked at every shift
edge, as in the always-clocked design of release 1.0, at the peak of the
supply current and far above the access rate on which the power and drop
figures rest.

With ``scan_en`` low the macros work as in functional operation, also in the
capture cycles of a test with ``test_mode`` high, so a whole scan test keeps
their contents only where the capture cycles write none. After a scan test
the block is reset by ``core_rst_n`` and ``apb_presetn`` before functional
use, because its registers hold the test's values. The queue lists are then
empty, whatever the macros hold.

8. Resets
=========

A reset of the core domain alone (``core_rst_n``) returns every register,
counter, queue list and link to its reset state, with every cycle counter,
transmit cycle counter and expected cycle at zero. The reset reaches the
registers through a synchronizer and two register stages, so from the fourth
rising edge of ``core_clk`` after ``core_rst_n`` falls until the synchronized
reset has ended, ``fab_in_ready``, ``fab_out_valid`` and ``dom_en`` are low,
``phyN_tx_data`` is zero and the PHY inputs are ignored. A packet that is
leaving when the reset arrives is cut off, so the partner sees a CRC
failure, enters Error and leaves it when this side's training is accepted.
An APB access whose setup phase is sampled from the first ``apb_pclk``
edge after ``core_rst_n`` falls through the third ``apb_pclk`` edge after
``core_rst_n`` rises completes with ``apb_pslverr`` and has no effect. An
access whose setup phase is sampled at the fifth edge after the rise or later
is carried out. At the fourth edge either can happen, depending on where the
rise falls against the first edge. An access already under way when
``core_rst_n`` falls may complete normally or with ``apb_pslverr``, and the
reset clears whatever it wrote. A partner in Up sees training after
data, or a pair with ``ack = 0`` before data, so the reset is a link-down event
for it. A partner in Error before data moves to Ack without counting one. A
partner in Ack, or one that misses the training, can come up on one side
only, which software recovers as in section 4.1.

A ``fab_in`` packet cut by a core reset is lost, and the fabric starts again
with a beat 0.

A reset of the APB domain alone (``apb_presetn``) returns the APB slave to
idle and drops the access in progress. The core domain, its registers and
the traffic run on. ``irq`` is low from the first ``apb_pclk`` edge of the
APB reset until it ends.

Either reset clears both sides of the handshake between the APB slave and
the register file, so the first access after an APB reset, and the first
whose setup phase is sampled at the fifth ``apb_pclk`` edge after a core
reset or later, is carried out exactly once.

9. Timing at the pins
=====================

Inputs are sampled and outputs launched at the rising edge of their clock.
Every budget counts from the mean arrival of that clock at the block's
registers, not from the clock pin. The insertion delay of ``core_clk`` is
about 0.6 ns at SS and 0.3 ns at FF, so the PHY and the fabric must take
their clocks with that latency. The minimum input and output delays are
zero. The budgets for the outside logic are given in the table below.

=========================  ====================  ====================
Interface                  Input delay (max)     Output delay (max)
=========================  ====================  ====================
PHY (``phyN_*``)           350 ps                350 ps
Fabric (``fab_*``)         450 ps                450 ps
``dom_en``                 --                    550 ps
APB and ``irq``            5 ns                  5 ns
Scan                       40% of the period     40% of the period
=========================  ====================  ====================
