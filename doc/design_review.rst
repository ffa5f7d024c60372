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
R-6). Cases R-7 to R-9 came up while the RTL was written. The findings are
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

2. Open points
==============

The cases below are known and not closed by the design.

- A ``fab_in`` packet for a domain at or above ``NUM_DOMAINS`` is never
  granted and stalls its lane until a core reset. The specification forbids
  it, and no test sends one.
- The release does not compare cycle numbers across ports. Software must
  preset a domain after changing its ``EXPECT`` bits.
- The ECC correction and the uncorrectable flag cannot be reached from the
  pins, so the top-level testbench does not check them.
