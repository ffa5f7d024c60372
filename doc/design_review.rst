.. ============================================================================
.. design_review.rst : findings against the plan and their cover
.. ============================================================================

==========================
Incheon-CTU design review
==========================

1. Findings
===========

The plan was reviewed before design work from the requirements and the plan
alone (DR), and a second review of the plan brought further cases (R-1 to
R-6). Cases R-7 to R-9 came up while the RTL was written. The changes that
these fixes made to the architecture were reviewed again in the same way,
from the requirements and the plan alone (C-1 to C-12). The findings are
listed in the table below with their fixes and the test or run that covers
each one. Test names are the testbench runs (``+test=NAME``) of
the Incheon-CTU testbench, and model names the protocol models under
``model/``.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - High
     - A per-domain lane map put 16 beats of a four-port domain on one lane while three lanes idled, about 28 Gb/s per port.
     - Each port owns one ``fab_out`` lane by a permutation (``LANE_MAP``, lane N from port N after reset).
     - ``workload`` (``port_gbps`` 112.0), ``registers`` (remapped lanes)
   * - DR-2
     - High
     - A domain released again only after all its beats were taken gave about 85 Gb/s per port with one domain per lane.
     - The plan's three-cycle mask was replaced by the delivery wait of R-1. Beats of different domains overlap on a lane, so each port reaches full rate when it carries two or more domains.
     - ``workload`` at 4 domains; the same run at 8 and 16 domains outside sign-off
   * - DR-3
     - High
     - A credit returned at the pop let a partner overwrite a slot that a stalled ``fab_out`` had not read yet.
     - A slot's credit is queued only after its last entry is read.
     - ``fabout_stall``
   * - DR-4
     - High
     - Credits travelled only in headers, so a domain with one-way traffic stopped after its credits ran out.
     - Credit flits with up to four returns and their own CRC leave at any flit boundary when no packet is sent.
     - ``latency`` (credit latency 4 cycles, one-way phases)
   * - DR-5
     - High
     - Entries written before the CRC check let a corrupted domain field overwrite another domain's slot and lose a credit.
     - Packets are staged and written only after the CRC passes; credit returns carry a cumulative count modulo 16.
     - ``link_error``
   * - DR-6
     - High
     - A core reset alone left partners with stale credits and cycle numbers.
     - Every link retrains after a core reset; a port that sees training after data flushes its slots, reloads credits and reports the link down.
     - ``core_reset``, ``partner_reset``
   * - DR-7
     - Medium
     - A packet without a credit filled the staging buffers and blocked every domain of its port.
     - The transmit crossbar grants a packet only with a credit for its domain; a stalled lane holds back only itself.
     - ``credit``
   * - DR-8
     - Medium
     - An APB access that met a core reset saw a stale acknowledge and repeated a write.
     - Either reset clears both sides of the handshake; the APB side answers ``apb_pslverr`` from the core reset until two ``apb_pclk`` cycles after it; the core ignores a request present at the end of its reset.
     - ``core_reset``, ``apb_reset``
   * - DR-9
     - Medium
     - At 6 W/mm2 in the macro bands, point-fed bumps at 40 um gave 2.5 to 3.1% of drop at the top.
     - Drop shared as 0.5% per partition and 2.5% at the top, a bump row of each rail over the macro bands, pad-sized feed points.
     - ``ir`` of every level in sign-off; the project's drop sum in ``scripts/targets_report.py``
   * - DR-10
     - Medium
     - The size check allows three times the level estimates.
     - None: the ceiling is the specification's. The size is held by the placed count of all levels against 112,000 and by the choice of ``NUM_DOMAINS``.
     - ``runs/sizing-num-domains.rst``; cell counts in ``runs/README.rst``
   * - DR-11
     - Medium
     - The release budget did not add up (122 ps of margins against 100, 600 ps left where 680 were planned).
     - The release path has its own budget: 120 ps in the port, 110 ps of wire, 640 ps in the scheduler, 130 ps of margins; ``port_holds`` has a 230 ps input delay.
     - placed timing of both partitions; flat timing of the top
   * - DR-12
     - Low
     - The floorplan figures did not add up, and the hub touched the scheduler.
     - Strip derived from the measured partition outlines, 3 um between scheduler and hub.
     - ``check-floorplan``; the top's global route
   * - R-1
     - High
     - With ``fab_out`` stalled, ``dom_en`` of one domain pulsed eight times before the signals of the first cycle were delivered.
     - A released domain waits until its beat with index 3 from every expected port has been taken on ``fab_out``.
     - ``fabout_stall``
   * - R-2
     - High
     - A packet held back by credits could be stamped with the release counter's later cycle.
     - Each port keeps a transmit cycle counter per domain, preset with the release counter and counted per packet accepted from the fabric.
     - ``credit``
   * - R-3
     - High
     - After one partner's reset, old cycles held in another port were released with the partner's new cycle 0.
     - A preset discards the domain's packets in every port, returns their credits and sets every port's expected cycle; it is allowed only while the domain is inactive.
     - ``partner_reset``
   * - R-4
     - High
     - One bit error in a flit type could lose framing and hang a link without an interrupt.
     - Every CRC failure, illegal type, non-zero idle, bad domain and overflow is a link error with an interrupt; training is accepted only as two consecutive full-width flits.
     - ``link_error``
   * - R-5
     - High
     - A credit whose counter had not yet moved could be granted twice and block the port.
     - The credit is taken at the grant; a port is not granted again until the packet's four beats have moved, which is longer than the credit view lags.
     - ``credit``
   * - R-6
     - Medium
     - The asynchronously asserted core-reset flag changed inside the running APB domain between clock edges.
     - The flag is set asynchronously and then passes two ordinary ``apb_pclk`` registers before any APB logic reads it.
     - ``core_reset``
   * - R-7
     - Medium
     - A packet dropped by the sequence check used a partner credit that was never returned.
     - Its credit is queued for return at once.
     - ``link_error`` (restart after a sequence error)
   * - R-8
     - Medium
     - A core reset that cut a packet left the partner in Error, not in the link-down state that the plan describes.
     - A port in Error handles accepted training as a partner reset and moves to Ack.
     - ``core_reset`` (partners retrain)
   * - R-9
     - Medium
     - The receive check and the queue handled a preset one cycle apart, so a packet could be checked against one cycle and discarded by the other.
     - Both act in the preset's own cycle; a packet checked in that cycle is checked against the preset cycle and kept.
     - ``partner_reset``, ``credit``
   * - C-1
     - High
     - Cycles of one domain for one port sent on two ``fab_in`` lanes could be granted out of order and stamped with swapped cycle numbers.
     - Specified that one domain's cycles for one port come in cycle order on one lane. No check in the design, because a beat carries no cycle number on ``fab_in``.
     - none; listed as an open point
   * - C-2
     - High
     - At a restart, a packet waiting for credits in a lane buffer or staging was sent after the preset with an old cycle, either released as the new cycle or halting the domain again.
     - Restart procedure with two presets: the first frees every slot so stale packets drain and are dropped by the sequence check with their credits returned, the second sets the start cycle. The preset's effect cycle is specified.
     - ``partner_reset`` (preset and restart); the two-preset drain is not run
   * - C-3
     - High
     - A port could go Up after two ``ack = 1`` flits, so the partner got two at most, and one bit error hung the link in Ack.
     - A port stays in Ack for 16 cycles and goes Up only after accepting ``ack = 1`` training there.
     - every run trains all four links
   * - C-4
     - High
     - A slot popped but not yet read when a partner reset flushed the queue either returned a credit to the new link or blocked the delivery wait for good.
     - The popped slot is still read and delivered, and its freeing returns no credit; specified in section 4.1.
     - not run: no run resets a partner while a popped slot waits for ``fab_out``
   * - C-5
     - High
     - Packets granted before a reload could leave after it without a credit of the new link.
     - In Down and Ack the port shows no credit and drops staged packets; specified in section 4.1.
     - ``partner_reset`` and ``link_error`` retrain with traffic running; a grant in the reload cycle is not aimed at
   * - C-6
     - Medium
     - The specification still stated 8 domains while the build has 4.
     - Section 1 states 4 domains, chosen for size as the plan requires.
     - ``registers`` (``ID``)
   * - C-7
     - Medium
     - With 16 slots a domain, a count modulo 16 could wrap unseen if a return waited behind others.
     - Returns wait in arrival order, one per domain, so fewer than 16 slots are freed between two returns; a discard of 16 is returned as 15 and 1. Specified in section 3.3.
     - ``partner_reset`` (preset of held slots); a discard of 16 is not run
   * - C-8
     - Medium
     - The pin budgets did not say that they count from the registers' mean clock arrival, about 0.6 ns after the pin at SS.
     - Section 9 states the reference and the insertion delay.
     - sign-off ``sdc`` and ``clocks``
   * - C-9
     - Medium
     - With one domain streaming on one port, the delivery wait limits it to one release in 7 to 8 cycles, so its latency grows beyond 13 cycles and its port runs at 56 to 64 Gb/s.
     - None in the design: the delivery wait is the fix of R-1. Section 5.4 defines the uncontended latency with the previous release delivered and states the 7 to 8-cycle release period; full rate needs two or more domains on a port.
     - ``latency`` (one domain at a time), ``workload``
   * - C-10
     - Medium
     - A preset racing a packet of its domain had no outcome at the pins.
     - The preset takes effect before its write completes, and no packet of the domain may be in flight then; otherwise either outcome is allowed.
     - not run: the race is excluded by the procedure
   * - C-11
     - Medium
     - The measured utilizations (57.6% and 54.5% after the clock tree) and the documents' outline figures did not match the targets.
     - Outlines re-derived from the routed cell area; see the floorplan documents.
     - ``check-floorplan``, ``scripts/targets_report.py``
   * - C-12
     - Low
     - A packet whose beats came with gaps held its port and delayed other lanes, and the transmit latency counted from beat 0 did not hold.
     - The latency counts from beat 3, and the fabric should send a packet's beats on consecutive cycles.
     - ``credit`` (header within five cycles of beat 3)

2. Open points
==============

The cases below are known and not closed by the design.

- Cycles of one domain for one port that the fabric sends on two lanes can
  be stamped out of order (C-1). The fabric must keep them on one lane.
- The two-preset restart of C-2 is specified but not run in the testbench.
- The protocol model of the messages found that after a flush the receiver's
  expected cycle and the sender's counter both move past the discarded
  packets, so if traffic resumed before software stopped the domain the
  lost cycles would be skipped without a sequence error. The restart
  procedure stops the domains first, but the design does not set
  ``SEQ_ERR`` at a flush.
- A packet or credit flit that reaches a port in Ack is dropped. If the
  partner goes Up first and sends at once, the credit it carried is lost
  until the next link up. The model could not search this case, which needs
  a link round trip under 16 cycles.
- The second preset of a restart must wait until no packet of the domain is
  staged or on a link, which software can only judge by time.
- A credit return that would take a counter above the slot count is not
  treated as an error.
- A ``fab_in`` packet for a domain at or above ``NUM_DOMAINS`` is never
  granted and stalls its lane until a core reset. The specification forbids
  it, and no test sends one.
- The release does not compare cycle numbers across ports. Software must
  preset a domain after changing its ``EXPECT`` bits.
- The ECC correction and the uncorrectable flag cannot be reached from the
  pins, so the top-level testbench does not check them.
