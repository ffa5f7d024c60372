.. ============================================================================
.. release-1.4.rst : three faults at the pins, repaired and laid out once
.. ============================================================================

===========================================================
Release 1.4: three faults at the pins, repaired at causes
===========================================================

1. Faults and repairs
=====================

Release 1.3 (commit ddd480d) broke three rules of "Incheon-CTU interface"
at the pins. Each was repaired in the RTL at its cause, each has a test
that fails on release 1.3 and passes on 1.4, and every level was laid out
once for all of them, together with the PHY pin order of the top.

==========================  ===========================================  =============================================  ===============
Fault (review row)          Seen on release 1.3                          Repair                                         Test
==========================  ===========================================  =============================================  ===============
APB write refused around a  a write set up at the first ``apb_pclk``     the register file refuses every request until  ``apb_refusal``
short core reset (K-1)      edge after ``core_rst_n`` fell ended with    the APB side's view of the reset has come
                            ``apb_pslverr`` and took effect; also        back low for three cycles, and answers a
                            at the first edge after the rise             refused request with an error
One domain every 11 cycles  40.7 Gb/s a port with one domain, 81.6       pops from the decision register through        ``release_rate``
(K-2)                       with two                                     logic, no beat input buffers in the
                                                                         scheduler, pick at the edge that accepts
                                                                         the last beat 3
Ack hold short after a      13 to 15 training flits with ``ack = 1``     the hold counts training flits sent            ``ack_hold``
packet (K-3)                in 6 to 9 of 10 trials
==========================  ===========================================  =============================================  ===============

The release path keeps the delivery wait of R-1, and no stage was added to
the enable or credit path: ``dom_en`` still rises 8 cycles after the last
flit at the PHY pins, the credit now stands at the PHY 3 cycles after
``dom_en`` (6 while a packet leaves), and beat 0 leaves 3 edges after
``dom_en``. Section 5.4 states one release of a domain every 8 cycles, and
the testbench measures 8.0 cycles, 56.0 Gb/s with one domain on every port
and 112.0 Gb/s with two. Section 8 states the refusal window in
``apb_pclk`` edges from the ``core_rst_n`` pin: setups from the first edge
after the fall through the third after the rise are refused, from the fifth
after the rise carried out.

The changed architecture was reviewed from the requirements and the plan
alone. The eight findings are rows K-4 to K-11 of "Incheon-CTU design
review"; the two that changed the design are the refusal's margin (three
cycles in place of two) and the derivation of the ``fab_out_ready`` budget.

2. Testbench
============

The parts ``apb_refusal``, ``release_rate`` and ``ack_hold`` join existing
runs, so the sign-off bench keeps twelve. On the RTL of release 1.3
``apb_refusal`` stops at 12 mismatches (writes to ``DOM_ACTIVE``,
``IRQ_ENABLE`` and ``EXPECT[1]`` end with ``apb_pslverr`` and take
effect), ``release_rate`` measures a period of 11.0 cycles, 40.7 and 81.6
Gb/s, and ``ack_hold`` counts 13 to 16 training flits with ``ack = 1`` in
eight trials, six of them short. The expected outcomes that the changed
sections move (``fab_out`` valid from 3 edges after ``dom_en``, credit
limits of 3 and 6 cycles) name their section. At the fourth edge after the
rise all twelve accesses of ``apb_refusal`` were carried out, so the
refused branch there was not seen.

3. Layout
=========

Every level was rebuilt by the same flow. The runs that decided something
are the rows named rel14-1 to rel14-3 in the run table.

- The scheduler lost its four beat input buffers, about 3,300 placed cells,
  and in the outline of release 1.3 filled 40.9% of its core against 52%
  (rel14-1). Its core keeps the width that the fabric pins on its north
  edge need and drops from 238 to 187 rows (die 83.538 x 51.030 um), which
  routes to 52.0%. The top's die is unchanged, and the hub region below the
  scheduler grows to 44.52 um.
- The first top missed setup by 5.3 ps on ``fab_out_ready`` into the pick,
  which arrived 537 ps after the scheduler's registers against its budget
  of 480 ps (rel14-1). The die budget counts from the late arrival of the
  top's reference register and the scheduler captures at its early
  arrival, about 60 ps apart under 5% OCV on the 0.6 ns insertion delay at
  SS, and the hold buffer at the scheduler's input took 118 ps. The input
  now has a budget of 540 ps and a plain input buffer; hold repair pads its
  short branches. The top then routed with +35.1 ps (rel14-2).
- The pops have a budget of their own: 700 ps output delay in the
  scheduler, 500 ps input delay in the port, where they had 265 ps of slack
  at 400 ps.
- The partition minimum budgets were derived again from the new views
  (``make partition-budgets``); the pops' minimum in the port rose to 16
  ps, and the sign-off configurations state it.
- The PHY pins of ports 2 and 3 stand in lane order from west to east
  (record "PHY pins in lane order under the mirrored ports"). The floorplan
  check now reads the top's die pins and fails on the build of release 1.3
  (phy2 and phy3 east to west).
- The target check held each level's cells less the function to release
  1.2; a removed unit takes layout cells with it that synthesis does not
  count, so it now holds each level's placed cells per synthesized cell to
  release 1.3's within 1%.
- The first cut (commit e82ef9c, section 4) missed that row at the top,
  and the PHY wires under the mirrored ports were the cause. Traced die
  pin by die pin, the crossing inputs had the hold buffer at the die pin
  and a repair buffer right behind it on 156 of 198, because the hold
  buffer drives no 50 to 100 um wire; the crossing outputs had their plain
  buffer at the die pin and a repair buffer beside the port pin on 72 of
  192, because the port's own driver drove the wire. A further 90 hold
  buffers stood on the PHY inputs of ``u_port0`` alone, whose clock pin the
  balance step had left 8.6 ps late at SS. A die input more than 20 um from
  its port pin now keeps a plain buffer at its die pin (198 PHY inputs and
  the 16 port-chain ``scan_in`` pins on the west edge), and the buffer of
  such an output is moved beside its port pin after global placement
  (commit 402b7c4, rows rel14-3). The top fell from 14,925 to 14,564 cells
  at route; the port 0 hold buffers did not come back, with a different
  tree.
- Two other changes were built and not kept. Judging the partition clock
  balance at the slow and the fast corner by the larger miss gave 14,557
  cells (rel14-3-balance), no gain that the flow's noise would not give,
  so the balance stays at the slow corner. Sizing the crossing inputs'
  buffers back to ``BUFx4`` after the placer's timing mode had made most of
  them ``BUFx2`` gave 14,649 (rel14-3-resize) and left the slow buffers on
  the wires.

4. Clean runs
=============

``make signoff`` ran on a fresh clone of commit 05693b6 with ``build/``
linked to an empty folder, 23 December 2026, 05:09 to 06:03 UTC. All five
configurations gave SIGNOFF PASS (waves of 1,103 s and 1,500 s), and all 18
steps passed, the target check with 21 of 21 rows. The partitions are those
of the first cut, commit e82ef9c, whose clean run on the same day passed
17 of 18 steps: its target check missed the top's placed cells per
synthesized cell. The table below gives both.

===========================  ===========  ===========  ===========  ==============
Figure                       Port         Scheduler    Top          Top, first cut
===========================  ===========  ===========  ===========  ==============
Setup at SS (sign-off)       +24.3 ps     +22.5 ps     +41.2 ps     +46.1 ps
Hold, worst corner (FF)      +9.1 ps      +10.1 ps     +10.7 ps     +11.6 ps
Placed cells                 23,918       14,028       14,569       14,930
Placed per synthesized cell  1.1540       1.2722       1.5881       1.6274
Utilization                  53.9%        52.0%        --           --
Static drop, VDD and VSS     0.30/0.33%   0.22/0.21%   0.85/0.79%   0.88/0.74%
Power on the workload        26.2 mW      5.0 mW       114.6 mW     114.5 mW
Lines and branches covered   99.8/99.4%   100/100%     99.9/99.4%   99.9/99.4%
Mutants caught, all/control  27/30 17/20  29/30 20/20  26/30 18/20  26/30 18/20
===========================  ===========  ===========  ===========  ==============

Against release 1.3 (1.5795) the top stands at +0.5%, the port at +0.2%
and the scheduler at +0.1%. Flat timing across both levels gave +27.0 ps
of setup at SS and +9.2 ps of hold at FF, the same after the ECO. The
budget check timed 2,290 partition inputs (20 constant) with no failure,
the floorplan check passed on every level with the top's die pins in lane
order, and scan shift, the four-state reset run, the macro clock check
(1,202 edges against 1,202 accesses on every macro clock pin), the supply
pieces, the MBIST row check before and after the patch, the ECO
equivalence and the hand-off views passed. The MBIST scramble ECO rewired
the spares ``spare_0_23``, ``spare_1_20`` and ``spare_1_21`` and rerouted
9 nets, metal only. The longer lane sweep of the ``registers`` run caught
the scheduler's survivor at ``ctu_release.sv:75`` (29 of 30 against 28).

``signoff run --release`` on the build of the clean run of 05693b6 gave
SIGNOFF PASS on each of the five configurations: ``ctu_port`` 29 checks,
``ctu_sched`` 28, ``ctu`` 30, ``ctu_port_eco`` 30 and ``ctu_eco`` 31, as it
had on the first cut.

5. Not run or open
==================

- Mutant survivors without a better test: scheduler ``ctu_tx_xbar.sv:345``
  (``port_tx_beat_valid[3]`` stuck at 1 in the stream move, and at the top
  the term stuck at 0; by the testbench's reasoning in its run notes the
  port's ready is high whenever the beat register is empty in mid-packet,
  so both are equivalent at the pins, not proved); top
  ``ctu_release.sv:104`` (``|outstanding`` stuck at 1, which changes
  nothing because the wait term is ``wait_ends`` whenever ``outstanding``
  is zero; reasoned, not proved), ``ctu_tx.sv:206``, ``ctu_credit.sv:416``,
  ``ctu_regfile.sv:352`` (``write_go`` in the counter clear),
  ``ctu_phy_rx.sv:72``; port ``ctu_credit.sv:210``, ``ctu_rx_packet.sv:112``,
  ``ctu_credit.sv:403``, ``ctu_queue_ctrl.sv:329``, ``ctu_phy_rx.sv:60``,
  ``ctu_tx.sv:175``. Every bar holds.
- The lane sweep covers every lane, port and domain for domains 0 to 3;
  builds with more domains were not run with it.
- The refusal's margin against a request synchronizer that resolves one
  cycle late (review K-6) is reasoned, not simulated; ``apb_refusal`` saw
  no refused access at the fourth edge after the rise.
- The scheduler's own flow timer gives -1.1 ps on two of its
  ``port_tx_beat_data`` outputs; sign-off gives +22.5 ps on the same
  layout.
- The partition minimum budgets were derived once from the views of the
  layouts built with the earlier budgets and then checked against flat
  timing (``make check-budgets``), not derived again.
- The other open points of the design review, section 2, remain.
