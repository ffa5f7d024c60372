.. ============================================================================
.. power-recovery.rst : queue macro clocks gated by access
.. ============================================================================

==============
Power recovery
==============

1. Baseline
===========

Release 1.0 (commit 94427ae) ties both clocks of every queue macro to
``core_clk``. The figures below are the sign-off power runs of a rebuild of
commit 3bde54a, whose RTL and flow are those of 94427ae, made with
``signoff run --only power`` on each level and printed by
``scripts/power_summary.py``. They equal the clean run of release 1.0 to
the last digit given there (port 43.06 mW, top 183.67 mW). The workload is
the testbench's ``workload`` run, 5,618 ns, at TT. The top's figure is its
own cells plus the whole-run power of each partition copy, so it is
4 x 43.06 + 6.55 + 4.88 mW.

The table gives each level's power by group in mW. Leakage is also part of
each group.

==============  ======  =====  ==========  =====  =======  =======
Level           Macros  Clock  Registers   Logic  Leakage  Total
==============  ======  =====  ==========  =====  =======  =======
``ctu_port``    34.11   2.38   3.50        3.07   0.55     43.06
``ctu_sched``   0       1.86   2.70        2.00   0.01     6.55
``ctu`` (own)   0       1.25   1.46        2.17   0.01     4.88
==============  ======  =====  ==========  =====  =======  =======

Each port macro counts 3.0 mW from the specification and what its Liberty
view gives. The instance rows of the port's power report give the Liberty
part, in mW.

=========================================  ========  =========  =======  =====
Instance                                   Internal  Switching  Leakage  Total
=========================================  ========  =========  =======  =====
``u_queue.g_bank[0].u_sram_high.u_macro``  5.385     0.022      0.129    5.536
``u_queue.g_bank[0].u_sram_low.u_macro``   5.385     0.018      0.129    5.533
``u_queue.g_bank[1].u_sram_high.u_macro``  5.385     0.007      0.129    5.521
``u_queue.g_bank[1].u_sram_low.u_macro``   5.385     0.007      0.129    5.521
=========================================  ========  =========  =======  =====

The internal power is the same on all four to the last digit, although
their accesses differ, because it is the Liberty view's energy on ``rclk``
and ``wclk`` for every edge. In the workload each macro is read in 1,202 of
5,618 cycles and written in 1,202, so 78% of that power is spent on edges
at which the macro does nothing (``make check-macro-clocks-bad``, on the
activity of this run). Over the 16 macros that is about 68 mW of the
top's 183.7 mW.

The share of registers and macro clock pins behind a clock gate on each
routed level, from ``make clock-gating``, is given in the table below.

==============  =============  ==============  ===================
Level           Registers      Gated           Macro clock pins
==============  =============  ==============  ===================
``ctu_port``    5,765          4,637 (80.4%)   0 of 8 gated
``ctu_sched``   4,130          3,800 (92.0%)   none
``ctu`` (own)   1,382          140 (10.1%)     partition pins only
==============  =============  ==============  ===================

2. Change
=========

Each macro's read clock is gated by its read enable and its write clock by
its write enable, through ``ctu_clock_gate`` inside ``ctu_sram_128x64``
(commit 6d83762; "Receive queue and MBIST units", section 7). The enables
are the signals that the macro samples at the same edge, after the MBIST
mux, and ``scan_en`` opens both gates.

The clock tree stage used to take the macro clock pins off the clock net
and hang each macro on a BUFx12f beside its pins, fed from the net of the
nearest leaf buffer. It now takes the gates off instead and feeds each
gate in the same way, placed beside the pin that it drives. The first
build left the gates at the size that synthesis gives (ICGx1), which took
about 200 ps to drive a macro pin. The macros were clocked at 410 to
419 ps at SS against 279 to 294 ps in release 1.0, and hold repair at the
tree needed 2,460 buffers against 1,046, for 25,617 cells after the tree
against 24,224. The stage now sizes each gate at SS to bring its macro pin
nearest the output of that leaf buffer, and writes the choice to
``macro_gates.rpt``. All eight take ICGx8DC. The tree's figures before and
after are given below, from the flow's own reports at SS on estimated
wires (tree stage) and extracted wires (final).

==========================================  ==============  ==============
Figure                                      1.0 (94427ae)   1.1 (6d83762)
==========================================  ==============  ==============
Macro clock pin arrival, tree stage         279 to 294 ps   271 to 294 ps
Registers' mean insertion delay, final      233.7 ps        236.3 ps
Same at FF, final                           126.1 ps        128.1 ps
Hold buffers inserted at the tree           1,142           1,276
Cells after the tree                        24,224          24,257
Cells after routing and the ECO round       24,759          24,895
==========================================  ==============  ==============

3. Timing of the enables
========================

The port's worst setup path in 1.0 ran from ``pop_domain[2]`` to a macro's
``raddr_in``. The read enable depends on ``pop_valid`` in the pop's own
cycle, and a gate wants its enable before the rising edge at its own clock
pin, which stands one gate delay ahead of the macro pin, with the ICG's
setup on top. The exact read enable was kept, because it meets that with
room. The table gives the worst path to each end at SS from the flow's
final analysis on extracted wires; sign-off's figures of the same layout
follow in section 5.

==========================================  ==============  ==============
Path end                                    1.0 (94427ae)   1.1 (6d83762)
==========================================  ==============  ==============
Macro ``raddr_in`` (from ``pop_domain``)    +13.8 ps        +37.1 ps
Macro ``ren_in`` (from ``pop_valid``)       +130.1 ps       +166.1 ps
Read gate enable (from ``pop_valid``)       none            +142.2 ps
Write gate enable (from the MBIST engine)   none            +332.6 ps
==========================================  ==============  ==============

The read gate's path is ``pop_valid``, its input buffer, five gates and a
repeater to ``ENA`` of ICGx8DC, whose setup at SS is 130 ps with the
enable's 92 ps slew. A registered enable that covers every read stays
available if this path ever binds. Sign-off's timing of the clean run of
release 1.1 (``ctu_port``, func, SS) reads +149.8 ps at the worst read gate
enable and +42.3 ps at the worst ``raddr_in`` (from ``pop_domain[1]``),
against +21.0 ps from ``pop_domain[2]`` to ``raddr_in`` in release 1.0. The
port's worst setup is now +38.1 ps on the ``holds`` outputs.

4. Other groups
===============

The other groups of the reports were read for a cause that a change could
remove.

- Port clock network, 2.38 mW: the tree's buffers, led by the four macro
  clock buffers at 0.03 mW each, which the gates replace. No change beyond
  that.
- Port registers, 3.50 mW: 5,634 SDFHx1 flops give 3.28 mW, almost all of
  it clock-pin power. 80% are behind a gate already. The free ones are
  pipeline registers without an enable, such as the 256 bits of the read
  register, which takes the macro output on every edge. Gating it by the
  read pipeline's valid bit would save some 0.1 mW a port and change a
  register's function on cycles where its value is unused. Not taken.
- Port logic, 3.07 mW: spread over some 13,000 cells, the largest kind
  (INVx1, 4,256 cells) at 0.41 mW. No change.
- Scheduler, 6.55 mW: 92% of its registers are gated. No change.
- Top, 4.88 mW of its own: 1,056 flops of the event counters give 1.28 mW,
  and synthesis inferred no gate for them, since their enable includes the
  synchronous reset and the register write. The pin buffers and repeaters
  (BUFx2, 4,461 cells) give 1.20 mW, spread over pin, hold and repair
  buffers of under 0.5 mW each kind. Gating the counters could save about
  1 mW, under 1% of the top, and is left for a later release with the
  reason that this one changes the macro clocks alone.

5. Result
=========

The figures below come from the clean run of release 1.1 (commit 78848b2,
record "Clean sign-off run of release 1.1"), in mW, with those of the
baseline in parentheses.

==============  ==============  ============  ============  ============  ================
Level           Macros          Clock         Registers     Logic         Total
==============  ==============  ============  ============  ============  ================
``ctu_port``    17.19 (34.11)   2.39 (2.38)   3.51 (3.50)   3.14 (3.07)   26.24 (43.06)
``ctu_sched``   0               1.86 (1.86)   2.70 (2.70)   2.00 (2.00)   6.56 (6.55)
``ctu`` (own)   0               1.25 (1.25)   1.46 (1.46)   2.05 (2.17)   4.77 (4.88)
Top in all                                                                116.27 (183.67)
==============  ==============  ============  ============  ============  ================

Each macro's Liberty part fell from 5.52 to 1.30 mW (internal power 1.157
against 5.385 mW), which is 1,202 of 5,618 edges. The eight gates draw
0.035 mW together. The macro clock check counts 1,202 edges against 1,202
accesses on each clock pin, before and after the ECO (``make
check-macro-clocks``). The top's 116.3 mW meets the target of 160 mW, and
the port's figure falls from 43.1 to 26.2 mW, the rest of the port and the
scheduler being within 0.1 mW of the baseline.

The static drop follows the current: the port reads 0.39% on both rails
(0.47% before), the scheduler 0.23% and 0.20%, and the top 0.78% and 0.83%
(1.11% and 0.97% at the layouts of commit d42eb53, and 0.97% worst in
release 1.0). Timing, utilization and the cell count are in the run record
of the release. No constraint was changed.

6. Not checked
==============

The macros' power rests on a typical-only Liberty view and on the
specification's 3.0 mW a macro, so every macro figure is an estimate. The
activity comes from the workload run without cell delays, so glitch power
is left out. The saving depends on the access rate of the workload, 21% of
the cycles for each macro clock; a workload with more traffic saves less.
