.. ============================================================================
.. release-1.3.rst : functional change of release 1.3 and its rebuild
.. ============================================================================

====================================================
Release 1.3: reported errors in place of silent ones
====================================================

1. Change
=========

Release 1.3 changes the function for the cases in which release 1.2 lost,
skipped or corrupted user signals without a report, in the outlines and
pins of release 1.2. The specification came first. "Incheon-CTU interface"
gained section 4.5 (discards and sequence errors), section 4.6 (queue error
protection, with the outcome of every class of flipped bits), the beat
index rules of section 5.2 and section 7.4 (scan test), with the register
notes of section 6 and the orders of section 6.1. The changed sections were
reviewed from the specification and the plan alone, and the fifteen
findings (ten failing cases) are rows J-1 to J-15 of "Incheon-CTU design
review", each with its fix or reason and the run that covers it.

The RTL follows the sections, one change at each cause:

- The scheduler counts the four beats of each granted packet, passes each
  beat to the port with its place as its index, and flags the fourth beat
  of a packet whose indices were out of place. The port drops a flagged
  packet with its stamp used, so the partner reports the missing cycle, and
  gives the credit back 5 cycles after the fourth beat (8 allowed), unless
  the credit state was reloaded meanwhile. The crossbar counts the packet
  as a fabric error, merged with the errors of packets dropped for their
  domain, one a cycle per port and none lost.
- A flush stops every domain of which the queue discards a slot, with
  ``SEQ_ERR`` and one sequence error a flush, and a preset in the flush's
  cycle keeps its cycle (the read counter had skipped it before, which
  would have failed the tag check).
- A credit give-back that would take a counter above ``SPD`` is not applied
  and is a link error (review J-5).
- The queue macros' clock gates stay closed while ``scan_en`` is high, with
  their test enable tied low, so the shift clocks no macro (review J-8).
- ``ID`` reads version 3.

The enable latency (8 cycles), the credit latency (4 cycles, 7 with the
transmitter busy) and the release decision are unchanged, and no stage was
added. The protocol model ``credit.m`` follows section 4.5, and its new
invariant, that no cycle reaches delivery out of order or skipped without a
stop, holds in the run ``credit_late`` in which software stops a domain only
after a sequence error. With the flush rule of release 1.2 the same run
fails (``credit_late_old_flush``, ``make model-bad``).

2. Testbench
============

The testbench gained five parts, written from the changed sections and
joined to existing entries so that the sign-off bench keeps twelve
(``tb/README.rst``): ``beat_index`` (section 5.2), ``discard`` (4.5, 7.3),
``flush_order`` and ``flush_preset`` (4.5, 6.1) and ``queue_code`` (4.6).
Every existing run keeps every check. The expected outcomes changed in the
runs below, each by the section named.

==================  ============================================================  =========
Run                 Change of the expected outcome                                Section
==================  ============================================================  =========
every run           ``ID`` reads 0xC7D003nn                                       6
``link_error``      the ``RETRAIN`` after round 2 discards the 16 queued slots     4.5
                    of domain 3 at port 3, which now stops domain 3 and counts
                    one sequence error
``restart``         the partner reset of the popped-slot case discards two         4.5
                    queued slots of domain 0 at port 2, with the same effect
==================  ============================================================  =========

The scan shift check (``make check-scan-shift``) now finds every queue
macro in the netlists of ``ctu_port`` and ``ctu``, presets its words by
direct writes into the macro model and fails if a macro clock pulses during
the shift or a word or the read data changes. On the netlists of release
1.2 it failed on all 16 macros, whose gates the shift opened. The words are
not written through the design, and traffic before and after the shift is
not simulated at gate level (section 5).

3. Cells by unit
================

``make unit-cells`` synthesizes each partition with every module kept and
counts the cells of each unit, for the RTL of release 1.2
(``RTL_DIR`` of commit 0922d11) and of 1.3. The flat synthesis of the flow
gives the function's cells at each level.

====================  ======  ======  ======
Unit or level         1.2     1.3     Change
====================  ======  ======  ======
``ctu_tx_xbar``       3,325   3,432   +107
``ctu_credit``        1,168   1,207   +39
``ctu_queue_ctrl``    4,855   4,868   +13
``ctu_sram_128x64``   0       12      +12
other port units      15,245  15,172  -73
other scheduler       10,245  10,213  -32
port, flat            20,592  20,781  +189
scheduler, flat       13,505  13,606  +101
====================  ======  ======  ======

The units that did not change move by up to 41 cells between the two
syntheses (``ctu_crc32_step``), which bounds what the unit counts can tell.

4. Layout
=========

Every level was rebuilt from the new RTL by the same flow. The changes
that the rebuild needed are listed below, each with the run that showed
it.

- The partition outlines followed the synthesized area, so the new logic
  first widened the port to 104.436 um, the scheduler to 83.808 um and the
  strip to 538.272 um. Both cores are now fixed at their 1.2 widths, so the
  outlines, pins and layers are those of release 1.2 (port 103.950 x
  98.280 um, scheduler 83.538 x 64.800 um, strip 536.544 x 110.700 um).
- The partition minimum budgets were derived again from the rebuilt views
  (``make partition-budgets``). They moved by 1 to 2 ps, and the layouts
  built with the earlier ones failed ``make check-budgets`` on
  ``u_sched/port_credit_avail[5]`` (budget 5 ps, earliest arrival 3.4 ps).
  The sign-off configurations state the new values (``port_rx_beat_valid``
  18 ps, the port's ``holds`` 15 ps, the port's scheduler-driven inputs up
  to 2 ps), which sign-off's ``sdc`` check compares with the SDCs.
- The top put its PHY hold buffer (``HB4xp67``) on the 16 scan outputs
  whose chains end in a port as well. Flat timing failed at SS by 29.3 ps
  on ``scan_out[2]``, 141.8 ps of it in the hold buffer, against the scan
  budget of 40% of the period. The hold buffer now goes on the 512 PHY
  outputs alone.
- The port's grid lacks the M3 strap that would fall on each macro, and
  the rows between a macro's keep-out and the next strap reached M5 only
  through that strap where an M4 strap of the other rail blocks the via
  stack. A clock leaf buffer on such a row, 9 um from its feed, read 0.95%
  of VSS drop against the partition's 0.5%. The grid now adds an M3 pair in
  the first gap between M5 pairs outside each macro edge more than half an
  M3 pitch from the next strap (three pairs in the port). The same rows
  were fed the same way in release 1.2, where no large cell sat on them.
- The scan step connected every clock gate's test enable to ``scan_en``,
  the macro gates too, whose RTL ties it low, so the layout clocked the
  macros in shift. The new macro check of ``make check-scan-shift`` found
  it on the placed port (every macro clock high in 1,699 of 1,699 cycles).
  Gates that drive a macro now keep their tie.

- The candidate commit b440c28 missed two targets in its clean run
  (section 5): the scheduler's utilization band and the 128,000 cells.
  The hold repair was read at its causes and changed in two places
  (commits 3083052 and 493e800), and the partition budgets were derived
  again from the views of the changed layouts (commit 1303c06, up to 8 ps:
  the port's ``holds`` output 15 to 7 ps, the scheduler's
  ``port_rx_beat_valid`` 18 to 13 ps). Section 5 gives the causes and the
  trials.

The flow is deterministic: the layouts of the development build and of the
clean run below are the same, byte for byte, for every level.

5. Cells
========

5.1 The candidate
-----------------

The placed cells of the candidate commit b440c28 (table below, counted by
``scripts/cell_classes.tcl``) were 130,168, over the 128,000 of release
1.2, and the scheduler routed to 53.3%, 0.3 points over its band of 52%
+/- 1. The function's cells are those of the flat synthesis (section 3).

=============  =======  =======  ========  ==============
Level          1.2      b440c28  Function  Rest against
                                           1.2
=============  =======  =======  ========  ==============
``ctu_port``   23,728   24,082   +189      23,893, +0.7%
``ctu_sched``  17,666   18,272   +101      18,171, +2.9%
``ctu``        14,603   15,568   none      15,568, +6.6%
all levels     127,181  130,168
=============  =======  =======  ========  ==============

The growth outside the function was hold repair: the scheduler's hold
buffers rose from 2,298 to 2,765 and the top's from 123 to 916.

5.2 Causes
----------

- The dont-use list bars every ``xp`` cell, so that repair keeps off the
  weak logic variants (``xp33``). The bar covers the kit's hold cells
  ``HB1xp67`` to ``HB4xp67`` too, and hold repair padded with chains of
  ``BUFx2`` and ``BUFx4``, 13 to 22 ps a cell at FF: in the scheduler
  2,765 buffers on 1,612 ends, 1.7 a chain.
- The top's hold repair at global route put 866 hold buffers in, most of
  them on 375 ``fab_out_data`` pins. In a trial build these pins met hold
  at FF by 38 ps or more, read as sign-off reads them. Their required
  time follows a hub register whose clock shares only the tree's first
  levels with the scheduler's; without that common path's credit (26 ps)
  the least slack is 12 ps, which the repair's pessimism on wires takes
  under its margin of 10 ps. It padded 147 of them with 453 buffers in
  that trial.

5.3 Changes and trials
----------------------

Hold repair alone may now use a set of the kit's hold cells
(``flow/common/hold_cells.tcl``), and the top keeps the nets of a die
output that meets hold by twice the margin out of the repair at global
route (``flow/ctu/grt.tcl``). Repair inserts the smallest buffer that it
may use and sizes it up, so the set decides the count and how far an end
is padded past its need. The trials below were development builds of the
whole flow on the same RTL and budgets; each count includes the macros
and partitions.

====================================  ======  ================  ======  =======
Trial                                 Port    Scheduler         Top     All
====================================  ======  ================  ======  =======
``HB1xp67`` to ``HB4xp67``; a tree    24,158  17,457 (51.8%)    15,046  129,135
rule that clocks no partition before
the hub; no net kept from repair
``HB2xp67`` to ``HB4xp67``; the same  23,972  17,338 (51.7%)    14,845  128,071
tree rule; die outputs kept
``HB2xp67`` to ``HB4xp67``; tree as   23,972  17,338 (51.7%)    14,953  128,179
before; die outputs kept
``HB3xp67`` and ``HB4xp67``; tree as  23,850  17,282 (51.9%)    14,590  127,272
before; die outputs kept
====================================  ======  ================  ======  =======

With all four cells freed, repair padded with chains of ``HB1xp67``
(12 ps) and the port grew by 76 cells. With ``HB2xp67`` the ends were
padded well past their need: the port's ``tx_beat_data`` inputs lost
50 ps of setup at SS (median of the view's setup times, 20 to 72 ps), and
the top put 327 more repeaters on the two beat buses than in release 1.2.
``HB3xp67`` and ``HB4xp67`` (26 and 34 ps at FF, 1.2 and 1.4 times the
area of a ``BUFx2``) gave the fewest cells at every level; sign-off timing
of that trial's partitions gave setup +29.8 ps and hold +7.5 ps in the
scheduler, +19.2 ps and +9.8 ps in the port. The tree rule (no partition
clocked before the hub's mean) was tried against the padded outputs and
not kept: it took 108 cells off the top in the ``HB2xp67`` trial but
clocked one port 17.7 ps after the hub, and with the die outputs kept from
the repair the top came to 14,590 cells without it.

5.4 Release 1.3
---------------

The layouts of commit ddd480d, with the budgets derived again, are those of
the clean run (section 6); ``runs/area-1.3-*.txt`` give every class.

=============  =======  =======  ========  =============  =================  =======
Level          1.2      1.3      Function  Hold buffers   Rest less hold     Rest
                                           (1.2, 1.3)     against 1.2        against
                                                                             1.2
=============  =======  =======  ========  =============  =================  =======
``ctu_port``   23,728   23,931   +189      1,263, 1,229   22,513, +0.2%      +0.1%
``ctu_sched``  17,666   17,291   +101      2,298, 1,751   15,439, +0.5%      -2.7%
``ctu``        14,603   14,530   none      123, 153       14,377, -0.7%      -0.5%
all levels     127,181  127,545
=============  =======  =======  ========  =============  =================  =======

The placed cells are 127,545, under the 128,000 of release 1.2. Without
hold buffers the rest of each level is within 1% of release 1.2, and with
them at most 0.1% over. The scheduler's rest is 2.7% under release 1.2, all
of it in hold buffers (2,298 to 1,751 on the same 1,612 ends), so it is not
within 1% on that side: the change is the flow's, named above, not noise.
``make check-targets`` holds each level in both ways (without hold buffers
within 1% either way, with them at most 1% over); its new rows fail on the
layouts of b440c28 (scheduler +2.9%, top +6.6%, and +1.2% without hold
buffers). The scheduler routes to 52.5% and the port to 53.9%, both in
their bands.

6. Sign-off
===========

6.1 The candidate b440c28
-------------------------

The clean run of b440c28 (02:04 to 04:03 UTC on 22 December 2026) gave
SIGNOFF PASS on all five configurations and passed every own check but
``make check-targets`` (17 passed, 1 failed): the scheduler's utilization
(53.3%) and the placed cells (130,168). No release run was made of it.

6.2 Release 1.3, commit ddd480d
-------------------------------

Commit ddd480d was cloned into a fresh folder with ``build/`` linked to an
empty folder, and ``make signoff SIGNOFF_THREADS=5`` started at 05:17 UTC
on 22 December 2026. It built every level to GDS, the ECO included, in
566 s (the layouts are byte for byte those of the development build),
judged the partitions and the ECO port side by side in 2,699 s and the two
tops in 3,310 s, all five with ``--record``, and ended at 07:11 UTC with
18 steps passed and none failed. The verdicts and figures below come from
each ``report.json`` (excerpts in ``runs/signoff-*.txt``).

==================  ============  ==========  ==========  ============  ==========  ==========
Configuration       Verdict       Setup (SS)  Hold (FF)   Drop          Power       Mutants
==================  ============  ==========  ==========  ============  ==========  ==========
``ctu_port``        SIGNOFF PASS  +35.6 ps    +9.0 ps     0.38% VDD,    25.9 mW     27 of 30,
                                                          0.30% VSS                 18 of 20
``ctu_sched``       SIGNOFF PASS  +27.4 ps    +9.2 ps     0.19% VDD,    6.2 mW      28 of 30,
                                                          0.20% VSS                 20 of 20
``ctu_port_eco``    SIGNOFF PASS  +35.6 ps    +9.0 ps     0.38% VDD     25.9 mW     27 of 30,
                                                                                    18 of 20
``ctu``             SIGNOFF PASS  +35.7 ps    +10.1 ps    0.86% VDD,    114.4 mW    27 of 30,
                                                          0.80% VSS     in all      18 of 20
``ctu_eco``         SIGNOFF PASS  +35.7 ps    +10.1 ps    0.86% VDD     114.4 mW    28 of 30,
                                                                                    18 of 20
==================  ============  ==========  ==========  ============  ==========  ==========

Hold at SS and TT: port +20.5 and +13.2 ps, scheduler +25.8 and +15.3 ps,
top +17.9 and +14.0 ps. The top's worst setup path is now ``fab_in_valid[1]``
into the scheduler (+35.7 ps; release 1.2: +12.8 ps on ``fab_out_ready``),
and its fabric outputs meet hold at FF by 65.6 ps without a hold buffer.
Coverage: top 99.86% of lines and 99.43% of branches, port 99.78% and
99.40%, scheduler 100% and 100%.

The own checks of the same invocation all passed: flat timing across both
levels (setup +31.2 ps at SS, hold +9.3 ps at FF, and the same after the
ECO), the budget check (2,298 pins, no failure), the floorplan check, the
supply piece check (0 of 3,088 pieces without a strap; its bad case
refused), the scan shift through all 23 chains with the 16 macros idle and
kept, the four-state reset, the target check (24 of 24, section 5.4), the
macro clock check, the MBIST row check before and after the patch, the ECO
equivalence (proved), the ECO flat timing and the hand-off views. SLVT
cells are 6.8% over all levels (port 8.5%, scheduler 0.5%, top 2.9%). The
top's drop summed with the port's is 1.24%.

6.3 Release runs
----------------

``signoff run signoff/NAME.toml --release --out build/signoff/release/NAME``
ran on the clean build for each configuration, with three cores each, from
07:15 UTC: ``ctu_sched`` SIGNOFF PASS (28 checks passed, 08:10),
``ctu_port_eco`` PASS (30, 08:27), ``ctu_port`` PASS (29, 08:28),
``ctu_eco`` PASS (31, 08:46) and ``ctu`` PASS (30, 08:47). Release 1.3 is
commit ddd480d.

7. Open
=======

- Mutant survivors, each without a better test yet (the bars held): in the
  port ``ctu_credit`` line 210 (the reset term of ``drop_owed`` stuck at
  0), line 414 (bit 1 of ``entry_count`` stuck at 1) and
  ``ctu_rx_packet`` line 112 (``flit_type[1]`` stuck at 0); in the
  scheduler ``ctu_tx_xbar`` line 344 (``port_tx_beat_valid[3]`` stuck at 1
  in ``stream_move``) and line 265 (bit 1 of ``drop_count_q`` inverted); in
  the top ``ctu_tx`` line 205, ``ctu_credit`` line 416 and
  ``ctu_regfile`` line 325. The top's draw did not hold a macro's
  ``wen_in``; with the macro gates closed in shift a stuck ``wen_in`` is
  expected to reach no output, which is reasoning, not a proof.
- The scheduler's cells less the function are 2.7% under release 1.2, all
  in hold buffers (section 5.4): not within 1% on that side.
- The scan shift check presets the macros by direct writes into their
  model; no functional traffic runs before and after the shift at gate
  level, and the RTL testbench has no shift, since the chains exist only
  in the layout.
- The partition budgets were derived from the views of the layouts built
  with the earlier budgets, and checked on the layouts built with the new
  ones (``make check-budgets``); they were not derived a second time.
- The remaining open points of "Incheon-CTU design review", section 2.
