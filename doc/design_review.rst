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
from the requirements and the plan alone (C-1 to C-12). A review of the
first full pass of every level brought findings F-1 to F-12, and the plan
that F-1 to F-6 changed was reviewed once more, from the specification and
the plan alone (E-1 to E-12). Release 1.1 gates the queue macros' clocks
by their accesses, and the plan that this changed was reviewed from the
specification and the plan alone (G-1 to G-8). Release 1.2 recovers area,
and its budgets and floorplan were reviewed in the same way (H-1 to H-11).
Release 1.3 changes the function for the cases that lost or corrupted data
without a report, and the changed sections of the interface specification
were reviewed from the specification and the plan alone (J-1 to J-15). Release 1.4 repairs three faults
that were found at the pins of release 1.3 (K-1 to K-3), and the architecture that the repairs changed was
reviewed from the requirements and the plan alone (K-4 to K-11). The findings are listed in the table below
with their fixes and the test or run that covers each one. Test names are the testbench runs (``+test=NAME``) of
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
     - Specified that one domain's cycles for one port come in cycle order on one lane. Superseded by F-4, which keeps arrival order across lanes.
     - ``lane_order`` (see F-4)
   * - C-2
     - High
     - At a restart, a packet waiting for credits in a lane buffer or staging was sent after the preset with an old cycle, either released as the new cycle or halting the domain again.
     - Restart procedure with two presets: the first frees every slot so stale packets drain and are dropped by the sequence check with their credits returned, the second sets the start cycle. The preset's effect cycle is specified.
     - ``partner_reset`` (preset and restart); the two-preset drain is not run
   * - C-3
     - High
     - A port could go Up after two ``ack = 1`` flits, so the partner got two at most, and one bit error hung the link in Ack.
     - A port stays in Ack until it has sent 16 training flits with ``ack = 1`` and goes Up only after accepting ``ack = 1`` training there (K-3).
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
     - With one domain streaming on one port, the delivery wait limits it to one release in 8 cycles, so its latency grows beyond 13 cycles and its port runs at 56 Gb/s.
     - None in the design: the delivery wait is the fix of R-1. Section 5.4 defines the uncontended latency with the previous release delivered and states the 8-cycle release period; full rate needs two or more domains on a port (K-2).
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
     - The latency counts from beat 3, and the fabric must send a packet's beats on consecutive cycles.
     - ``credit`` (header within five cycles of beat 3)
   * - F-1
     - High
     - A port that came Up before its partner sent packets and credit flits at once. The partner, still in its 16-cycle Ack hold, dropped them, and their credits were lost until the next link up.
     - A port in Up or Error sends only idle flits, shows no credit and sends no credit flit until it has received a flit that is not training in Up (``data_seen`` of the link state machine, now kept from Up to Error). ``credit_avail`` is registered from the flag's next value, so it also falls at the edge at which the link leaves Up or Error. Specified in section 4.1.
     - ``link_up`` (three link-ups with packets waiting on both sides, the partner Up first on two ports and the CTU on the other two; the partner flags any packet or credit flit outside Up; a full window of ``SPD`` packets of every domain each way afterwards), seen to fail on the RTL before the change; model ``credit`` (no credit lost in any reachable state with both ports up) and ``credit_old_rule`` of ``make model-bad``, which fails with the old rule
   * - F-2
     - Medium
     - A ``fab_in`` packet whose domain was at or above ``ND`` was never granted. It stalled its lane until a core reset, and nothing counted or reported it.
     - The transmit crossbar takes such a packet whole, with ``fab_in_ready`` high once its beat 0 is at the head of the lane, takes no credit and no port, and drops it. The next packet of the lane follows, and other lanes are not held. The drop counts in ``COUNT[P][7]`` of the port named in beat 0 and sets ``IRQ_STATUS`` bit 10 (FAB_ERR). Errors of several lanes for one port in one cycle are queued per lane, so each is counted. Specified in sections 5.2 and 6 of the interface specification.
     - ``fab_error`` (bad domains between good packets on lanes 0, 1 and 3), seen to fail on the RTL before the change with the lanes stalled, and since extended to every lane, to pauses inside packets and to other fields in beats 1 to 3; ``fabin_rate`` (a bad packet beside a lone good one on a higher lane, beats 0 on the same edge)
   * - F-3
     - Medium
     - A credit return that took a domain's counter above ``SPD`` was applied, so the port could send more packets than its partner had slots.
     - Such a return is a link error (counted, ``LINK_ERR``, port to Error) and is not applied. It is checked in a register stage of its own before the counter, so received returns take effect one cycle later and no path into the credit view grows. Specified in sections 3.3 and 4.2.
     - ``link_error`` (good-CRC returns of ``SPD`` + 1, two slots out and fifteen; ``COUNT[P][2]``, ``LINK_ERR``, ``irq``), seen to fail on the RTL before the change; model ``credit`` (no return of a correct partner exceeds the slots) and ``credit_no_check`` of ``make model-bad``
   * - F-4
     - High
     - Cycle N of a domain for one port on lane 2 and cycle N+1 on lane 0 one cycle later were granted in round-robin order, lane 0 first, so the port stamped them with swapped cycle numbers. C-1 had only forbidden such traffic.
     - The transmit crossbar keeps arrival order per port and domain. An age matrix over the lanes is set when beat 0 moves on ``fab_in`` (same cycle: lowest lane first) and holds a lane while an older ungranted packet for the same port and domain waits on another lane. The compare is registered on the ``fab_in`` path, and the grant reads only an OR of registers. Round robin still decides between different ports and domains. Specified in section 5.2, which now allows one domain's cycles for one port on several lanes.
     - ``lane_order`` (beat 0 on lane 2 a cycle before lane 0 with round robin at lane 0, beats 0 in one cycle on lanes 3 and 1, one domain on all four lanes) and the order check of the reference model in every run; seen to fail on the RTL before the change
   * - F-4b
     - Medium
     - The F-4 key compare ran from the port and domain fields of ``fab_in`` through about six gate levels into the age matrix. Flat top-level timing at SS missed setup by 31.7 ps on these fields to ``u_tx_xbar.older_q``, because the ``fab_in`` input budget leaves 0.55 ns and the top adds hold buffers on those nets.
     - When beat 0 moves, the transmit crossbar now registers only the key, the lanes then waiting or arriving on a lower lane, and a per-port-and-domain mask of the keys that other lanes hold waiting. The age matrix is formed from these registers one cycle later. In that cycle the mask removes only the waiting keys from the lane's request, and a same-cycle arrival on a lower lane holds the lane, so a lane that streams to one port keeps full rate. A ``fab_in`` field now passes at most four two-input gate levels before a register, as many as the existing one-hot decode into the lane buffer.
     - ``lane_order``, ``workload``
   * - F-5
     - Medium
     - Four cases of the review table were listed as not run: the two-preset restart of C-2, a partner reset while a popped slot waits for ``fab_out`` (C-4), a discard of 16 slots by a preset (C-7) and a grant in the reload cycle (C-5).
     - Testbench only. The partner model can stamp its packets when it queues them and drop a packet of an unexpected cycle with its credit returned, as a device's staging and sequence check do, so the restart runs on both sides that the testbench models.
     - ``restart``: C-2 with ``SPD`` slots held and packets waiting for credits on both sides (the partners' with old stamps, dropped here by the sequence check with ``SEQ_ERR``; the lanes' taken under the far cycle and discarded by the second preset), then ``CYCLE[d]`` and traffic from the start cycle; C-4 with the popped slot delivered after the retrain and no credit returned to the new link; C-5 with the partner retraining at eight offsets from the grant of the last credit, at most one packet lost and exactly a window on the new link. ``credit``: C-7, the discard of 16 returned as counts 15 and then 1. A grant in the exact reload cycle is aimed at by the offset sweep but not confirmed from the pins.
   * - F-6
     - Medium
     - Surviving mutants whose behaviour inputs can reach: ``ctu_credit`` entry 3 matched on entry 2's domain, bit 11 of ``COUNT[3][4]``, the reset value of ``zero_age`` in ``ctu_phy_rx``, and the second entry of ``ctu_skid`` at port 1 (the scheduler's input buffer of port 1, removed in release 1.4 by K-2).
     - Bounds specified (link-up time, section 4.1; ``fab_out`` valid from 3 edges after ``dom_en``, section 5.3) and checked. ``+sram_upset_all`` in the macro model upsets one bit of every write of every macro, off by default.
     - ``COUNT[3][4]`` bit 11: ``ecc_count`` (2,080 uncorrectable entries at port 3). ``ctu_skid``: the ``fab_out`` valid rule in every run, seen to fail in ``fabout_stall`` with the mutant applied to port 1 by hand. Link-up time: ``link_up`` times 42 link-ups against 31 cycles (``link_up_cycles`` 31), and after eight core resets at eight phases, with the partners holding ``ack = 1``, checks the first idle against ``max(A + 20, K + 3) + 1`` of section 4.1. ``zero_age`` and ``ctu_credit`` entry 3: no run shows them (see below).
   * - F-7
     - Medium
     - Cells grew from synthesis to routing by 26%, 42% and 85% (port, scheduler, top) with no account of the growth.
     - The routed cells of every level are counted by class (run record "Cell growth after synthesis"). Logic changes by under 1%; the growth is hold and setup repair buffers, port buffers and, at the top, buffers on die pins. Scan chains are stitched per clock gate within each band, because shift steps between flops of different gates saw the skew between their branches and were padded by hold repair; the port's hold buffers fell from 2,837 to 1,693. Top pins wired straight to a partition pin were tried without buffers, but the scheduler's fabric inputs then missed hold by 9 ps at FF and 18 outputs failed sign-off's ``port_buffers`` item, so every top pin keeps its buffer. The hold padding of the input ports of the scheduler follows from the locked minimum input delay of zero and stays.
     - ``make cell-classes`` on each routed level; run records "Cell growth after synthesis" and "Rebuild after the review of the first full pass"
   * - F-8
     - Low
     - The count of about 112,000 placed cells was treated as a target, while the specification gives it as an estimate.
     - The plan states the planned size of each level, derived from its synthesized count and measured growth, and the README shows the estimate beside the measured count. The check of the targets reports the count against the planned size. The locked ``cells`` ceilings stand.
     - ``make check-targets``
   * - F-9
     - Low
     - The layout pictures showed only top-level wiring or hatched fills.
     - One script draws every level from its routed layout with the partition outlines and names, the macros, the hub region, the spare clusters, the pin edges and the supply straps in solid muted colours.
     - ``runs/ctu-layout.png``, ``runs/ctu_port-layout.png``, ``runs/ctu_sched-layout.png``
   * - F-10
     - Low
     - Most rows of the run table named no commit.
     - Every row from the rebuild on names the commit of its RTL and flow, and each figure of the README names its run.
     - ``runs/README.rst``
   * - F-11
     - Medium
     - The plan derived the bump currents and the drop budget from 120 mW while the workload gives 183 mW at the top.
     - The top-level floorplan document derives them again from the measured power of the top's sign-off run.
     - "Incheon-CTU top-level floorplan", section 5.2
   * - F-12
     - Medium
     - The top's static drop of 1.11% rests on the partitions' supply straps written to their abstracts in 5.4 um pieces, against 4.2% with whole straps.
     - The top-level floorplan document gives the physical argument: each partition strap is fed at every crossing of the top's straps, every 5.4 um, while a whole-strap pin puts the partition's current through the vias at one point. A cross-check with one port analysed flat inside the top was not run, because the sign-off drop check reads a hardened partition only by its abstract; the README keeps the caveat.
     - run record "Static drop with one port flat" (not run, with the reason)
   * - E-1
     - High
     - A partner that went back to Down while this port was in Up before data sent only ``ack = 0`` training, which was ignored there, so both sides waited for ever. A port in Ack that missed the partner's ``ack = 1`` pair stayed in Ack while the partner stayed in Up, and ``STATUS`` showed that partner as up.
     - An accepted pair with ``ack = 0`` in Up before data is a partner reset (discard, credit reload, link-down event, ``LINK_DOWN``, Ack). ``STATUS[3:0]`` now shows Up with data received, and software retrains a port whose bit stays low past the link-up bound, the partner's link-up and a round trip. Its ``ack = 0`` training moves a partner in Up before data to Ack, and a partner in Ack keeps sending ``ack = 1``, so both sides train afresh. Specified in sections 4.1, 6, 7.1 and 8.
     - ``link_up`` (partner back to Down while the port is Up before data; ``STATUS`` low before data; a port in Error without data recovered by ``RETRAIN``), seen to fail without the ``ack = 0`` rule and with ``STATUS`` taken from the state alone
   * - E-2
     - Medium
     - A port that lost lock in Up before data went to Error and then counted the partner's ordinary Ack training as a link-down event. It could then wait in Ack while the partner waited in Up.
     - Accepted training in Error before data still moves the port to Ack, but counts no link-down event and raises no interrupt. A hang that remains is seen as low ``STATUS`` bits on both sides and recovered by the retrain of E-1. Specified in section 4.2.
     - ``link_up`` (one lock bit falls for a cycle while the port is Up before data: one link error, no link-down event, recovery by ``RETRAIN``)
   * - E-3
     - Medium
     - Any flit in Up that was not training counted as data, a corrupted training flit included, so a port could start sending packets and credit flits to a partner still in Ack.
     - Data is now only a correct idle flit (all 128 bits zero) received in Up, and a link fault raised in the same cycle wins. The flag comes from the receive framing decode (``rx_idle``). Specified in section 4.1.
     - ``link_up`` (a partner training flit with one lane broken while the port is Up before data: a link error and not data, no packet or credit flit at a partner in Ack), seen to fail with any valid flit taken as data
   * - E-4
     - Medium
     - With ``SPD = 16`` a waiting return could come to cover 16 slots (a preset discard of 15 and the popped slot freed before the return left), which reads as no change modulo 16, so 16 credits were lost unseen.
     - A return never covers more than 15 unreturned slots of its domain. The credit unit keeps the number of slots that each waiting return covers, cuts a release to fit, and adds the rest once the return has left. A dropped packet's credit waits in the same way. Section 3.3 also says that returns wait until data is received.
     - ``credit_wrap`` (16 slots held, one popped behind a stalled lane, a preset, and the lane freed at 28 offsets: returns of 15 and 1 in either order and the partner's credits back to 16), seen to fail with the 15-slot cut disabled
   * - E-5
     - Medium
     - The window after a credit return above ``SPD`` was not defined: where it starts, whether one flit or an accepted pair of training counts, and what happens to the flits in it.
     - None in the RTL. Section 4.2 now counts from the flit that carries the return (flit 3 for a return in a header). The port enters Error four cycles later, so a packet whose flit 3 is among the next three flits is written and no credit return in them is applied. The first flit of training in the next two flits is taken as training after data, and a single flit suffices. A compliant partner never sends such a return. Section 4.1 says that flits 1 to 3 of a packet are never taken as training.
     - ``link_error`` covers the return above ``SPD``. The window is not run.
   * - E-6
     - Medium
     - A packet for port 1 is granted and its beats 0 and 1 are in the port when the partner's training after data moves the port to Ack. Nothing said whether beats 2 and 3 are still taken, how long the port stays bound, whether the stamp is used up or whether the packet counts as sent.
     - None in the RTL. Section 5.2 now states what the design does: while the port has received no data in Up it keeps ``tx_beat_ready`` high and drops the beats, so the rest of the packet is taken at the fabric's pace, the port stays bound until beat 3 moves and the lane then goes on. The stamp taken at the grant is used up until the next preset, and ``COUNT[P][1]`` counts only packets whose last flit was sent. If beat 3 is held back until the port has received data in Up again (at least the 16-cycle Ack hold), the packet is sent after all with its old stamp and without a credit of the new link, against section 4.1. That case is reported as an RTL issue and left open.
     - ``restart`` (packets granted around a reload, beats at full pace); the late beat 3 across a link-up is not run, because no run holds a granted packet's beats for 16 cycles or more
   * - E-7
     - Medium
     - The plan said the RTL was frozen and that every later change was an ECO on the routed databases with a 30-gate spare cluster, while F-1 to F-6 add a link-state flag, a credit check, an age matrix over four lanes, a drop path and four counters.
     - Section 11 of the plan now says that the RTL was reopened for F-1 to F-6 and the cases E-1 to E-12, that every level is rebuilt and goes through sign-off again, and that the MBIST scramble is the one ECO, on the rebuilt databases. Section 9 keeps the spares for that ECO alone. The sizing of plan section 4.1 and the outline are marked as figures of the first freeze, to be derived again from the rebuild.
     - not run: a planning change, checked by the rebuild and its sign-off
   * - E-8
     - Low
     - Two to four lanes drop packets for one port in one cycle, and it was open whether each counts in ``COUNT[P][7]``, whether the count is made at beat 0 or beat 3, and what happens to beats 1 to 3 with other fields or to a beat 0 whose index is not 0. A packet with a corrupted domain takes no stamp, so the later cycles of its intended domain reach the partner one cycle early without a sequence error.
     - None in the RTL. Section 5.2 now states that each dropped packet counts once, when its beat 0 reaches the head of the idle lane, and that errors of several lanes for one port are counted one a cycle, lowest lane first, with none lost (the per-lane queue empties within 4 cycles, and a lane drops at most one packet in 4). Only the domain and port of beat 0 are read, and all other fields and indices of a dropped packet are ignored. Indices of a granted packet are not checked either: the port places beats by index, so wrong indices corrupt, split or merge packets with no error reported. Section 7.3 tells software to restart every domain sent on port ``P`` after ``FAB_ERR``.
     - ``fab_error`` (bad packets on three lanes between good ones); the run does not aim at several lanes dropping for one port in the same cycle (that case rests on the argument above and is not run), and no run sends wrong beat indices
   * - E-9
     - Low
     - Section 5.2 said that a lane whose packet cannot be granted holds back no other lane, but under the order rule of F-4 it holds back a younger packet for the same port and domain on another lane.
     - The sentence now reads that such a lane holds back no other lane, except younger packets for the same port and domain under the order rule.
     - ``lane_order``
   * - E-10
     - Low
     - The link-up bound had a ``K + 3`` term that could never be the larger one, and it did not say that the link is usable only after data.
     - None in the RTL. ``t0`` keeps ``ack = 1`` on every lane, so the ``K`` term is dropped and the port is Up at ``A + 20``. Section 4.1 notes that credit is shown only after data, up to one more round trip through the partner.
     - ``link_up`` (bound of 31 cycles to the first idle flit)
   * - E-11
     - Low
     - Domain d is inactive and its last release is popped but not read, because ``fab_out_ready`` is low. It was open whether ``PRESET`` discards that slot (its beats would never appear and the delivery wait would never end), whether its credit is returned, and whether the preset clears the wait.
     - None in the RTL. Sections 5.3 and 7.3 now state that a preset discards only slots not yet popped. A popped slot is read and delivered once ready allows, ahead of later releases and with its old cycle number, and its credit is returned after its last read. The preset ends the delivery wait. If the domain is released again before the old beat 3 moves, that beat ends the wait of the new release at its port, so software sets the domain active only after ``fab_out`` has taken the old beats. The early end of the wait is reported as an RTL issue.
     - not run: ``fabout_stall`` and ``restart`` hold a popped slot at a stalled lane only across a link-down, and no run presets the domain while the slot waits
   * - E-12
     - Low
     - ``RETRAIN`` with training after data or with the move to Up, a flit checked at the edge of entering Up, and a return above ``SPD`` with a grant of the last credit in the same cycle were not specified.
     - None in the RTL. Section 6.1 now says that ``RETRAIN`` wins and the port enters Down without a link-down event, that a flit checked in the cycle of the move to Up is not data, and that the return is checked against the counter before the grant. Section 5.4 assumes that data has been received.
     - Not run: the same-cycle cases need exact cycle placement of an APB write against link events, which the testbench does not steer.
   * - G-1
     - High
     - The plan's status still said that the RTL was frozen and that the MBIST scramble was the one change after sign-off, while the gates change the port's RTL and clock tree, so the signed-off databases and the ECO would no longer describe the design.
     - Plan section 11 now gives release 1.1 as a full rebuild of every level from the changed RTL, with the scramble ECO applied again by its script to the new routed port, and one clean sign-off run of all five configurations.
     - run record "Clean sign-off run of release 1.1"; ``eco-mbist``, ``eco-mbist-frozen``, ``eco-equiv`` and ``eco-flat`` in that run
   * - G-2
     - Medium
     - The late ``pop_valid`` path now ends at the read gate's enable, whose clock pin rises ahead of the registers and which adds its own setup, and no slack was given for it.
     - The exact read enable is kept, because it meets the gate's setup with over 100 ps to spare at SS. A registered enable that covers every read is named as the fallback in "Receive queue and MBIST units", section 7.
     - sign-off ``slack`` of ``ctu_port`` (clock-gating checks at every corner); the path before and after in the run record "Power recovery"
   * - G-3
     - Medium
     - A read and a write of one word in one cycle returned the old contents "as with one clock", while the two clocks now come from two gates with no stated skew.
     - The only such case is an empty pop, which reads the head position that the domain's next packet may be written to. Its beats carry the ``uncorrected`` bit whatever the word, so the outcome is free; the unit document says so. Both gates of a macro are fed from one net with one size.
     - the empty-pop rule of "Receive queue and MBIST units", section 8, in the reference model of every testbench run; ``macro_gates.rpt`` of the port's clock tree stage
   * - G-4
     - Low
     - The gates were said to be closed from the first cycle, but their latches have no reset and pass edges under unknown enables until reset acts.
     - Reworded: the gates are closed from the edge at which the port's reset register clears the enables. Before that the macros may take accesses at unknown addresses, as with the free clock, and no list or count depends on them.
     - ``make check-reset-x`` (four-state simulation of the top RTL, whose gates are the kit's cell models, with no control output unknown after reset)
   * - G-5
     - Low
     - The gate's size was matched to the leaf buffer without a corner or a residual skew, which falls on hold at the macro pins and from ``rdata_out``.
     - The match is made at SS and leaves the macro pins within about 20 ps of the leaf's output; setup and hold at the macro pins and from ``rdata_out`` are judged at every corner.
     - ``macro_gates.rpt``; sign-off ``slack`` of ``ctu_port`` and ``ctu_port_eco``; flat timing
   * - G-6
     - Low
     - The unit document left open whether ``ren_in`` and ``wen_in`` still drive the macro, and put the gates inside the wrapper while the plan puts every gate behind ``ctu_clock_gate``.
     - Reworded: ``ren_in`` and ``wen_in`` still drive the macro, and the gates are ``ctu_clock_gate`` instances inside ``ctu_sram_128x64``.
     - not run: a wording change; the netlist is checked by ``equiv`` and ``gatesim``
   * - G-7
     - Low
     - In two-state simulation a model behind a clock gate can see an input changed at the edge, and the macro model was written for one free clock.
     - The model updates its memory and ``rdata_out`` only by nonblocking assignment on its own clock. The gates are the kit's cell model in both simulators.
     - ``make bench`` (every run in Verilator and in the four-state simulator); sign-off ``bench`` and ``gatesim`` on the RTL and both netlists
   * - G-8
     - Low
     - The power figures of the plan did not say how the macros are counted or whether the saving could show in them.
     - Plan section 7 and the README now say that each macro counts 3.0 mW from the specification plus the internal power of its clock pins from its typical-only Liberty view, that the static-drop run draws the sum, and that the saving is in the Liberty part and so an estimate.
     - sign-off ``power`` and ``ir`` of ``ctu_port`` and ``ctu``; ``make check-macro-clocks``
   * - H-1
     - High
     - The port's PHY input budget of 440 ps left 85 ps for the top's hold buffer at the die pin, its rising edge. Its falling edge takes 112.9 ps at SS into the port's own hold buffer, so 350 + 1.05 x 112.9 = 469 ps.
     - None to the port. A trial with PHY budgets of 470 and 400 ps and fabric budgets of 500 and 510 ps synthesized both partitions anew and took 1,850 more hold buffers, the scheduler to 54.2%, out of its band, and its setup to -8.7 ps. The budgets stay, the shortfall is stated in the plan, and the die budgets are measured with the real cells at the top.
     - Sign-off ``slack`` of ``ctu``; ``make flat-timing`` (PHY and fabric buses)
   * - H-2
     - High
     - Die outputs left without a top buffer were driven by the scheduler's ``INVx1`` to ``INVx3``: 88 to 133 ps into the die pin's load at SS, against 30 ps in the budget, and a transition of 174 to 276 ps.
     - Every die output keeps its top buffer, since sign-off's ``port_buffers`` item also failed on all 1,036 of them, and the slew of 19 fabric outputs failed too.
     - Sign-off ``electrical`` (``port_buffers``, ``slew``) and ``slack`` of ``ctu``
   * - H-3
     - Medium
     - The fabric input budget of 480 ps left 30 ps for the top's buffer and wire, and ``BUFx4`` takes about 44 ps at SS into that wire, so 494 ps.
     - None, as for H-1: the shortfall is stated in the plan, and the die budget is measured with the real cells at the top.
     - Sign-off ``slack`` of ``ctu``; ``make flat-timing``
   * - H-4
     - Medium
     - The fabric inputs' minimum budget counts the top's ``BUFx4`` (17.9 ps at FF), but repair could resize it to ``BUFx12f`` (12.1 ps), which puts the budget 5.5 ps after the real arrival.
     - None. Holding the buffers at ``BUFx4`` took the top's setup on ``fab_out_ready`` to -52.6 ps at global route in a trial, so repair keeps sizing them, and the flat check compares the budget with the arrival through the buffer that repair chose.
     - ``make check-budgets``
   * - H-5
     - Medium
     - The driver's insertion in the budgets is the partition's own mean at FF (104.9 and 110.6 ps), while the top plan gives the partitions' mean latency at the top as 115.0 and 113.4 ps, which would put the port-driven budgets 10 ps later than the arrival.
     - None to the term. The top's latencies in the top plan run from the top's clock pin and hold the top's tree and balance buffers, which the clock terms of the budgets bound, and the budgets subtract the same partition insertion that the view's arc holds. The flat check, which compares each budget with the real arrival, is the proof.
     - ``make check-budgets`` on the release layouts
   * - H-6
     - Medium
     - The abstracts cut each M5 supply strap every 5.4 um from the partition origin, and some end pieces meet no M6 strap of their rail: a 0.54 um piece at the top of each port, and pieces at both ends of the scheduler that only partly overlap one. Their share of the current has no via.
     - None in this release. The pieces and the partition origins in y are those of releases 1.0 and 1.1, which the shrink does not move, and the top's drop stays within its share. Listed as an open point.
     - Sign-off ``ir`` of ``ctu`` (drop per rail); open point in section 2
   * - H-7
     - Medium
     - The scheduler's sizing of 45.6% does not follow from the table beside it (2,430 / 5,428 um2 = 44.8%), and at 44.8% the scheduler would route to 52.0%.
     - The table now says that 45.6% came from the growth of the build before, and the routed 52.6% lies within the band of 52% +/- 1, so the outline stays.
     - ``make check-targets`` (utilization)
   * - H-8
     - Low
     - The strip is 4.85:1. Channels of 8.98 um, within the 10 um limit, would make it 5.00:1 without a change to any partition.
     - None. Wider channels add 1,880 um2 of die for the shape alone, and the die area is a goal of the specification. The target check holds the strip to 5:1 within 5%.
     - ``make check-targets`` (strip aspect ratio)
   * - H-9
     - Low
     - Figures in the text disagreed with the tables: channel widths of 6.04 to 6.22 um against up to 6.37 um between the outlines, the scheduler's 63.72 um core in the text against 64.26 um in the table, older areas in plan section 5, and a drop sum listed under VDD that is the VSS sum.
     - The text was corrected from the release layouts.
     - ``make check-targets`` (channel width)
   * - H-10
     - Low
     - The hub-driven budgets assume a buffer after the hub register, which the plan does not require. A bare ``DFFHQNx1`` gives -18 ps, not -9 ps.
     - None. Every hub output reaches a partition through a cell of the top's repair or logic after the register, and the flat check holds each hub-driven pin.
     - ``make check-budgets``
   * - H-11
     - Low
     - The placed cells exceed the specification's estimate of about 112,000 by 12.6%.
     - The deviation stands in the README and the plan, section 4.1, with the planned size that the layouts are held to.
     - ``make check-targets`` (placed cells)
   * - J-1
     - High
     - A slot popped before a preset is read after it. If the tag were checked against the read counter that the preset set, its correct beats would go out marked uncorrected, with a false ``UNCORR``.
     - The tag is checked against the slot's own cycle, the read counter at its pop, as the design does. Section 4.5 now defines the read counter and section 4.6 the tag's reference.
     - ``credit_wrap`` (a slot popped before a preset and read after it), ``flush_preset``
   * - J-2
     - High
     - A pop decided on ``holds`` before a flush reaches the port after it and finds the slot discarded, so ``dom_en`` pulses without that port's signals.
     - The port delivers four beats with ``uncorrected`` = 1, each counted in ``COUNT[P][4]``, which ends the delivery wait and shows the fabric that the enable carried no signals from the port, and the flush stops the domain (section 4.5).
     - ``flush_order`` (training at 12 gaps after a packet)
   * - J-3
     - Medium
     - A slot popped before a flush keeps its place until its last read while the partner starts the new link with ``SPD`` credits, so a lane held by ``fab_out_ready`` for the whole link-up can make the partner's last packet find no free slot.
     - None. The case needs ``fab_out_ready`` low for longer than the link-up and ``SPD`` packets. Section 4.5 states the outcome, a link error, and it is listed as an open point.
     - Open point in section 2
   * - J-4
     - High
     - Packets dropped from staging by a flush are reported only by the partner's sequence check at the domain's next packet. A domain run both ways in step sends no next packet, so it hangs with ``SEQ_ERR`` clear.
     - The link-down event or link error reports the flush. Section 7.3 now asks software to restart every domain carried on the port after either, and says that ``SEQ_ERR`` shows the domains whose queued cycles were lost.
     - ``discard`` (two-preset restart after each flush)
   * - J-5
     - High
     - A credit given back for a packet with wrong indices could meet a forged credit return in its window and take the counter to ``SPD`` + 1 without a report.
     - A give-back that would take the counter above ``SPD`` is not applied and is a link error (section 5.2). The return check counts a give-back of its own cycle.
     - ``beat_index`` (last credit taken by a wrong packet and granted again); ``credit`` (forged returns)
   * - J-6
     - Medium
     - A packet granted before a link-down and sent after the next link-up (section 5.2) gains a credit of the new link.
     - None. This is case E-6, open since release 1.0, which the fabric avoids by sending a packet's beats on consecutive cycles.
     - Open point in section 2
   * - J-7
     - High
     - A preset and a flush in the same cycle: the preset's credit returns would survive the reload, and section 6.1 kept a matching packet that section 4.5 discards.
     - The reload wins: no credit of the preset's discarded slots is returned, the packet at the check is not written, and the domain takes the preset cycle without a stop. Section 6.1 refers to section 4.5.
     - ``flush_preset`` (training at 18 offsets from a preset)
   * - J-8
     - High
     - Holding the macros' enables low in shift saves no power, because a macro is charged per clock edge and the gates were open in shift.
     - The macros' clock gates stay closed while ``scan_en`` is high, with their test enable tied low, so the shift clocks no macro (section 7.4).
     - ``make check-scan-shift`` (no macro clock pulse in shift, contents kept)
   * - J-9
     - Medium
     - A fabric that loses or repeats beats misframes its lane, and four beats lost across two packets can leave indices 0 to 3 in order, which the check passes with the signals of two packets.
     - The index check finds beats out of order. Lost or repeated beats break the valid/ready rule of section 5.1, and section 5.2 now states what the check does not see and that such a lane stays misframed until a core reset, with every later packet counted as a fabric error.
     - ``beat_index``; the undetected case is listed in section 2
   * - J-10
     - Medium
     - The plan did not follow the change: version 2 in ``ID``, and no index check, give-back, flush stop or macro gate rule.
     - The plan's units paragraph and its scan paragraph were updated.
     - ``registers`` (ID version 3)
   * - J-11
     - Low
     - The stored word's bit positions and the count of a corrected entry with a wrong tag were not given, so a testbench could not predict errors of three or more bits.
     - Section 4.6 gives every data and check bit's position and the counts of each case.
     - ``queue_code``
   * - J-12
     - Low
     - The counts at a flush were not stated for domains already stopped, for a packet failing in the flush cycle and for a write cut off by it.
     - Section 4.5 counts one sequence error a flush that stops any domain, stopped before or not, and one in all with a packet's own sequence error of that cycle.
     - ``flush_order``, ``discard``
   * - J-13
     - Low
     - The list of flushes left out an accepted pair with ``ack = 0`` before data and ``RETRAIN`` in Down or Ack, and unchanged text still said beat 3 where the fourth beat is meant.
     - Section 4.5 names every flush, and the text says fourth beat throughout.
     - ``link_up``, ``discard``
   * - J-14
     - Low
     - The tag holds no domain, so a misdirected read of another domain's slot with an equal cycle passes, and the code's limits were not stated.
     - None to the design. Section 4.6 states what the code and the tag catch and what they do not.
     - ``queue_code``; listed in section 2
   * - J-15
     - Low
     - After a scan test the APB chain leaves the APB slave with test values, and a whole test need not keep the macros' contents.
     - Section 7.4 asks for both resets after a scan test and says that only the shift keeps the contents.
     - ``make check-scan-shift``
   * - K-1
     - High
     - A write set up at the first ``apb_pclk`` edge after ``core_rst_n`` fell, with a core reset of 4 to 20 core cycles, ended with ``apb_pslverr`` and took effect: the APB side learned of the reset two edges late and launched it, the core had already left reset and carried it out, and the late view then ended the access with an error.
     - The register file refuses every request until the APB side's view of the reset, returned to the core, has been low for two core cycles, and answers a refused request with an error. Section 8 states the window in ``apb_pclk`` edges from the pin.
     - ``apb_refusal``
   * - K-2
     - High
     - One domain was released once every 11 cycles (40.7 Gb/s per port) and two domains per port moved about 82 Gb/s, against 7 to 8 cycles and full rate: the wait ended at the edge that moved beat 3, and the pick, the decision register, the pop register and two buffers in the scheduler followed.
     - The pops leave the decision register through logic, the scheduler's beat input buffers are gone, and the pick sees the acceptance of the last beat 3 at the same edge. One domain is released every 8 cycles (section 5.4) and two domains per port move 112 Gb/s, with no stage added to the enable or credit path.
     - ``release_rate``, ``latency``, ``workload``
   * - K-3
     - Medium
     - A port that entered Ack while a packet was leaving finished the packet and then sent only 13 to 15 training flits with ``ack = 1``, because the hold counted cycles in Ack.
     - The hold counts training flits sent (section 4.1).
     - ``ack_hold``
   * - K-4
     - High
     - The plan gave two clock relations at SS: the partitions' registers 4.5 to 15.8 ps after the top's reference, and the top's mean arrival about 50 ps behind the scheduler's registers, and the budgets rest on one of them.
     - The registers are clocked after the reference (1.7 to 19.6 ps in the first 1.4 layout). The 60 ps that ``fab_out_ready`` lost are 5% OCV on both sides of the 0.6 ns insertion delay between the reference register's late and the scheduler's early arrival, and the plan and the budget say so.
     - flat timing; the top's sign-off ``slack``
   * - K-5
     - Medium
     - Section 8 still said that the first access after either reset is carried out, against the new refusal window.
     - Section 8 names the first access after an APB reset and the first set up at the fifth edge after a core reset or later.
     - ``apb_refusal``
   * - K-6
     - Medium
     - A request whose synchronizer resolves one cycle late, launched at the edge at which ``core_ready`` falls, could reach the register file just after the refusal ended.
     - The refusal is latched with the request at its rising edge and ends only after the returned copy has been low for three cycles, one cycle beyond the synchronizers' skew.
     - ``apb_refusal`` (setups at every edge around the window); the skew case is reasoned, not simulated
   * - K-7
     - Medium
     - The plan documents still gave the scheduler outline of 1.2 and 1.3 (238 rows, 30.7 um hub region), and the cell target held the scheduler to 1.2 within 1%.
     - The plan, the floorplan document and the top plan give the 187-row outline and the 44.52 um hub region; the target check counts the removed buffers as a change of function, as it counts the function of 1.3.
     - ``make check-floorplan``, ``make check-targets``
   * - K-8
     - Low
     - The ``fab_out_ready`` budget of 540 ps was a measurement, not a derivation.
     - Derived as 450 + 30 + 60 ps (K-4).
     - the top's sign-off ``slack``; flat timing
   * - K-9
     - Low
     - Section 4.5 still said that a pop reaches the port two cycles after the release read ``holds``.
     - One cycle.
     - ``flush_order``
   * - K-10
     - Low
     - The rule that every partition output leaves a register through at most one buffer had an unstated exception in the pops.
     - The floorplan document names it.
     - sign-off ``sdc`` (the pops' own budget)
   * - K-11
     - Low
     - The hub document overstated how long the returned ``core_ready`` stays low.
     - At least two ``apb_pclk`` cycles, against about five ``core_clk`` cycles needed.
     - reasoning on the hub document

2. Open points
==============

The cases below are known and not closed by the design.

- A granted packet whose fourth beat the fabric holds back until its port has
  received data in Up again, after a link-down, is sent with its old stamp
  and without a credit of the new link (E-6). The fabric must send the
  four beats of a packet on consecutive cycles (section 5.2), and the
  design does not guard against a fabric that does not.
- A domain that is preset and set active again while an old popped slot of
  it still waits on a stalled ``fab_out`` lane has the delivery wait of its
  new release ended by the old slot's beat 3 (E-11). Software sets the
  domain active only after ``fab_out`` has taken the old beats (section
  7.3).
- A port that entered Error because a lock bit fell cannot accept the
  partner's training there, since the lanes are aligned again only in Down
  and Ack, so it stays in Error until software retrains it (section 4.2).
  Run ``link_up`` recovers such a port by ``RETRAIN``.
- The index check of section 5.2 finds beats out of order, not beats that
  the fabric loses or repeats. A lane that loses or repeats one to three
  beats stays misframed until a core reset, with every later packet
  counted as a fabric error, and four beats lost across two packets can
  leave indices 0 to 3 in order, which passes with the signals of two
  packets (J-9).
- A slot popped before a flush and still unread when the link is up again
  keeps its place while the partner starts with ``SPD`` credits, so a lane
  held by ``fab_out_ready`` for the whole link-up can make the partner's
  last packet a link error (J-3).
- The queue's tag holds no domain, so a misdirected read of another
  domain's slot with an equal cycle number and index passes, and three or
  more flipped bits in one word can pass as a corrected error or unseen
  (section 4.6, J-14).
- The second preset of a restart must wait until no packet of the domain is
  staged or on a link, which software can only judge by time.
- A port whose core reset ends while the partner's last training flits are
  still arriving can move to Ack while the partner is still Up, so a
  compliant partner can send a packet that reaches a port in Ack or in Down.
  It is dropped without loss of credit, because the partner reloads its
  credit state when the port's training reaches it (model ``credit``).
- The release does not compare cycle numbers across ports. Software must
  preset a domain after changing its ``EXPECT`` bits.
- The protocol models prove no progress after a fault: the liveness run
  ``credit_live`` fits its time only without faults.
- The partitions' maximum budgets on die pins fall short of the time that
  the top's cells take at SS by up to 29 ps (release 1.2). Raising them
  re-synthesized both partitions and cost 1,850 hold buffers in a trial, so
  the top's sign-off and flat timing carry the die budgets.
- The partitions' minimum budgets are derived and checked at FF. At SS and
  TT the fabric inputs arrive earlier than the scheduler's budget assumes,
  and their hold rests there on the scheduler's longer internal delays at
  those corners and on the top's repair at TT, which flat timing and the
  top's sign-off check.
