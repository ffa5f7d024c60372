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

The flow is deterministic: the layouts of the development build and of the
clean run below are the same, byte for byte, for every level.

5. Cells
========

The placed cells of each level are given in the table below, from the
layouts of commit b440c28, counted by ``scripts/cell_classes.tcl``. The
function's cells are those of the flat synthesis (section 3).

=============  =======  =======  ========  ==============  ======
Level          1.2      1.3      Function  Rest against    Within
                                           1.2             1%
=============  =======  =======  ========  ==============  ======
``ctu_port``   23,728   24,082   +189      23,893, +0.7%   yes
``ctu_sched``  17,666   18,272   +101      18,171, +2.9%   no
``ctu``        14,603   15,568   none      15,568, +6.6%   no
all levels     127,181  130,168
=============  =======  =======  ========  ==============  ======

Only the port keeps the rest of its cells within 1% of release 1.2. The
growth elsewhere is hold repair, not function. The scheduler's hold
buffers rose from 2,298 to 2,765, most of them on chains from its die
inputs and from logic outputs into register inputs, with the same budgets,
outline and tree settings. The top's rose from 123 to 916, 866 of them in
the repair at global route, which pads the hub's scan-shift paths and the
partition outputs into the hub to its 10 ps margin: the new views put some
400 of those ends between 3 and 10 ps. These counts moved by several
hundred between builds whose partitions differed in a few cells (the
scheduler's hold buffers were 2,909, 2,819 and 2,965 in three development
builds), so they are read as the flow's spread around the margins rather
than as a cause in the new logic. They were not brought back in this
release. The total of 130,168 is over the 128,000 of release 1.2 and
within 5% of the planned 127,181. The new function adds about 860 cells
at synthesis (four ports and the scheduler), so the 128,000 could not be
kept by the function alone less 40 cells of spread.

The scheduler routes to 53.3%, out of its band of 52% +/- 1 by 0.3 points
(release 1.2: 52.6%), with the same outline. The port routes to 54.0%, in
its band.

6. Sign-off
===========

Commit b440c28 was cloned into a fresh folder with ``build/`` linked to an
empty folder, and ``make signoff SIGNOFF_THREADS=5`` started at 02:04 UTC on
22 December 2026. It built every level to GDS, the ECO included, in 544 s,
and judged the partitions and the ECO port side by side in 2,731 s. The
two tops side by side in 3,060 s, all five with ``--record``. The
verdicts and figures are given in the table below, from each
``report.json`` (excerpts in ``runs/signoff-*.txt``).

==================  ============  =============  ============  ===========  ==========  ==========
Configuration       Verdict       Setup (SS)     Hold          Drop         Power       Mutants
==================  ============  =============  ============  ===========  ==========  ==========
``ctu_port``        SIGNOFF PASS  +14.2 ps       +9.8 ps       0.40% VDD,   25.9 mW     27 of 30,
                                                               0.30% VSS                18 of 20
``ctu_sched``       SIGNOFF PASS  +35.3 ps       +8.4 ps       0.19% VDD,   6.3 mW      28 of 30,
                                                               0.19% VSS                20 of 20
``ctu_port_eco``    SIGNOFF PASS  +12.9 ps       +9.8 ps       0.40% VDD    25.9 mW     27 of 30,
                                                                                        18 of 20
``ctu``             SIGNOFF PASS  +33.3 ps       +10.6 ps      0.73% VDD,   114.5 mW    27 of 30,
                                                               0.72% VSS    in all      18 of 20
``ctu_eco``         SIGNOFF PASS  +33.3 ps       +10.6 ps      0.73% VDD    114.5 mW    28 of 30,
                                                                                        18 of 20
==================  ============  =============  ============  ===========  ==========  ==========

Coverage is 99.8% of lines and 99.4% of branches in the port, 100% and 100%
in the scheduler. The same invocation then ran the project's own checks on the build. All
passed but ``make check-targets``, which missed two of 18 targets: the
scheduler's utilization (53.3% against 52% +/- 1) and the placed cells
(130,168 against the 128,000 of release 1.2). The others were: flat timing across both levels (setup +16.8 ps at SS,
hold +9.4 ps at FF, before and after the ECO), the budget check (2,298
pins, no failure), the floorplan check, the supply piece check (0 of 3,088
pieces without a strap; its bad case refused), the scan shift through
every chain with the 16 macros idle and kept, the MBIST row check before
and after the patch, the ECO equivalence (proved), the ECO flat timing and
the macro clock check (1,202 edges against 1,202 accesses on each macro
pin), and the hand-off views were written. The invocation ended with 17
steps passed and 1 failed (the target check) at 04:03 UTC. The ECO was
applied again by its script to the new routed port: two
spare cells rewired, 9 nets rerouted, metal-only, no router violation.

SLVT cells are 4.8% over all levels (port 5.8%, scheduler 0.8%, top 3.4%).
The top draws 114.5 mW on the workload (1.2: 114.2 mW), and its drop is
0.73% on VDD and 0.72% on VSS, 1.13% summed with the port's.

7. Open
=======

- Release 1.3 is not released. No ``signoff run
  --release`` was run.
- The rest of the scheduler's and the top's cells are not within 1% of
  release 1.2 (section 5), and the placed total is over the 128,000 of
  release 1.2. The scheduler's utilization is 0.3 points over its band.
- Mutant survivors, each without a better test yet: in the port
  ``ctu_credit`` line 210 (the reset term of ``drop_owed`` stuck at 0),
  line 414 (bit 1 of ``entry_count`` stuck at 1) and ``ctu_rx_packet``
  line 112 (``flit_type[1]`` stuck at 0); in the scheduler ``ctu_tx_xbar``
  line 344 (``port_tx_beat_valid[3]`` stuck at 1 in ``stream_move``) and
  line 265 (bit 1 of ``drop_count_q`` inverted). Both levels keep their bars.
- The scan shift check presets the macros by direct writes into their
  model; no functional traffic runs before and after the shift at gate
  level, and the RTL testbench has no shift, since the chains exist only
  in the layout.
- The remaining open points of "Incheon-CTU design review", section 2.
