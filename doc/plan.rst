.. ============================================================================
.. plan.rst : Incheon-CTU implementation plan
.. ============================================================================

================================
Incheon-CTU implementation plan
================================

1. Design
=========

Incheon-CTU is built in ASAP7 at 1.0 GHz as a hierarchy of three levels. The
port partition ``ctu_port`` is hardened once and placed four times
(``u_port0`` to ``u_port3``), the scheduler partition ``ctu_sched`` once
(``u_sched``), and the top ``ctu`` holds the hub (``u_hub``) as flat logic
between them. The behaviour at the pins is given in the Incheon-CTU interface
specification. This document gives the structure, the floorplan, the clock
and power plans and the budgets that the constraints use.

2. Units
========

The units of each level are listed in the table below. Every unit is one
module in one file.

==============  ====================  ============================================================
Level           Module                Function
==============  ====================  ============================================================
``ctu_port``    ``ctu_phy_rx``        PHY input register, deskew FIFO of 8 words a lane
``ctu_port``    ``ctu_link``          link state machine, training
``ctu_port``    ``ctu_rx_packet``     packet staging, CRC-32 check, header decode, sequence check
``ctu_port``    ``ctu_queue``         two banks of two ``ctu_sram_128x64``, SEC-DED, tag check
``ctu_port``    ``ctu_queue_ctrl``    slot lists, ``holds``, pops, readout, beat FIFO
``ctu_port``    ``ctu_tx``            transmit staging, header, CRC-32, credit and training flits
``ctu_port``    ``ctu_credit``        credit counters, credit returns
``ctu_port``    ``ctu_mbist``         March C- engine
``ctu_port``    ``ctu_mbist_bank``    data generator and comparator of one bank
``ctu_sched``   ``ctu_release``       ready vector, round robin, decision, pops, delivery wait
``ctu_sched``   ``ctu_rx_xbar``       port to ``fab_out`` lane permutation
``ctu_sched``   ``ctu_tx_xbar``       ``fab_in`` lane to port, credit take at the grant
``ctu``         ``ctu_hub``           APB4 slave, crossing, registers, counters, resets, test
==============  ====================  ============================================================

SRAMs, clock gates and synchronizers stand behind the wrappers
``ctu_sram_128x64``, ``ctu_clock_gate``, ``ctu_sync`` and ``ctu_reset_sync``.
``fakeregfile_128x64`` has a simulation model of its own in
``rtl/macros``, because the platform's model has other ports.

3. Latency
==========

The receive path is planned as follows, in cycles after the last flit of a
packet stands at the PHY pins.

=====  =============================================================
Cycle  Stage
=====  =============================================================
1      PHY input register
2      deskew FIFO output, lanes aligned
3      CRC check of the staged packet, sequence check
4      queue write of entries 0 and 1, one in each bank, ECC encoded
5      queue write of entries 2 and 3, slot complete
6      ``holds`` register in the port
7      release decision register in the scheduler
8      ``dom_en`` output register, pop at the port
=====  =============================================================

The enable reaches the fabric pins after 8 cycles, against the limit of 13.
The popped slot is read two entries a cycle in cycles 8 and 9, its credit is
queued in cycle 10, taken into a credit flit or a header in cycle 11 and
driven by the PHY output register in cycle 12. The credit therefore reaches
the PHY pins 4 cycles after the enable with the transmitter idle, and at
most 7 while a packet is leaving, against the limit of 10. No stage may be
added between ``holds``, the decision and the pop, because these latencies
size the credit pools of the whole prototyping system.
