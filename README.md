# Incheon-CTU

Incheon-CTU is the clock-edge transport unit of a multi-device prototyping
chip, built in ASAP7 at 1.0 GHz. It carries the signals of up to 16 user
clock domains between this device and four link partners, each over four
32 Gb/s lanes, and raises a domain's clock enable only when every expected
partner has delivered that domain's next cycle. The design is a hierarchy
of four copies of the port partition `ctu_port` (four SRAM macros each), the
scheduler partition `ctu_sched` and the hub logic at the top `ctu`, in a
5:1 strip between the PHY row and the fabric.

![Top-level layout](runs/ctu-layout.png)

The picture shows the strip with the four ports, the scheduler over the hub
region, the macros, the M9 supply straps with their bump feed points and
the pin groups on each edge. The partitions are drawn in
`runs/ctu_port-layout.png` and `runs/ctu_sched-layout.png`.

## Releases

The table lists the releases. Each is one commit, judged by one `make
signoff` from a clean checkout with `build/` linked to an empty folder, and
by `signoff run --release` on each of the five configurations of that
build.

| Release | Commit | Change | Top power | Port setup, hold | Record |
|---|---|---|---|---|---|
| 1.0 | 94427ae | review of the first full pass (F-1 to F-12, E-1 to E-12) and the MBIST scramble ECO | 183.7 mW | +21.0 ps, +9.0 ps | `runs/signoff-release.rst` |
| 1.1 | 78848b2 | queue macro clocks gated by access, nothing else | 116.3 mW | +38.1 ps, +9.1 ps | `runs/signoff-release-1.1.rst`, `runs/power-recovery.rst` |
| 1.2 | 0922d11 | area recovery: 127,181 cells (1.1: 133,577), derived two-sided partition budgets, outlines at target, die area 59,395.4 um2 | 114.2 mW | +33.6 ps, +9.5 ps | `runs/signoff-release-1.2.rst`, `runs/area-recovery.rst` |
| 1.3 | ddd480d | reported errors in place of silent ones: beat index check, stops at flushes, macros unclocked in shift; hold repair with the kit's hold cells; 127,545 cells; 1.2 outlines and pins | 114.4 mW | +35.6 ps, +9.0 ps | `runs/release-1.3.rst` |
| 1.4 | 05693b6 | three faults at the pins repaired: APB refusal around a short core reset, one domain released every 8 cycles (was 11), Ack hold counted in training flits; scheduler 187 rows; PHY pins in lane order on every port, their long wires driven by their own buffers; 124,269 cells (first cut e82ef9c missed the top's cell growth row) | 114.6 mW | +24.3 ps, +9.1 ps | `runs/release-1.4.rst` |

Every release rebuilds from its commit: check the commit out into a fresh
folder, link `build/` to an empty folder and run `make signoff`, then
`signoff run signoff/NAME.toml --release --out build/signoff/release/NAME`
for each configuration. The clean run writes its figures to
`runs/signoff.csv`, which the release runs compare with. The baseline of
release 1.1 came from such a rebuild of the RTL and flow of release 1.0
(commit 3bde54a), whose power runs gave the figures of the 1.0 run to the
last digit (`runs/power-recovery.rst`).

Release 1.4 repairs three faults that release 1.3 showed at its pins, each
at its cause and each with a test that fails on 1.3 (interface
specification, sections 4.1, 5.4 and 8; design review K-1 to K-3). A write
refused with `apb_pslverr` around a short core reset no longer takes
effect: the register file refuses every request until the APB side's view
of the reset has come back, and section 8 gives the refusal window in
`apb_pclk` edges from the `core_rst_n` pin. One domain is released every 8
cycles instead of 11 (56 Gb/s a port with one domain, 112 Gb/s with two,
40.7 and 81.6 in 1.3): the pops leave the decision register through logic,
the scheduler's beat input buffers are gone and the pick sees the
acceptance of the last beat 3 at once, with the enable still 8 cycles after
the last flit and the credit now 3 cycles after the enable. The Ack hold
counts training flits sent, so the partner gets 16 with `ack = 1` after a
packet too. The review of the changed architecture is K-4 to K-11. The
scheduler lost about 3,300 cells with its input buffers and its core
dropped from 238 to 187 rows to stay at 52%; the top's die is unchanged.
The PHY pins of ports 2 and 3, which ran east to west in 1.3, now stand in
lane order from west to east like those of ports 0 and 1, and the floorplan
check reads the die pins. Their wires cross under the mirrored ports, so a
die pin more than 20 um from its port pin has a plain buffer where it
drives the wire (an input's at its die pin, an output's beside its port
pin) in place of the hold buffer, which drove no such wire and drew a
second buffer from repair. The first cut (commit e82ef9c) missed the top's
placed cells per synthesized cell by that (+3.0% against release 1.3); the
release stands at +0.5%. In the clean run of commit 05693b6 all five
configurations gave SIGNOFF PASS in one `make signoff` (waves of 1,103 s
and 1,500 s), all 18 steps passed, the target check with 21 of 21 rows,
and `signoff run --release` gave SIGNOFF PASS on each of the five. The
levels hold 124,269 placed cells. The record is `runs/release-1.4.rst`.

Release 1.3 changes the function for the cases in which 1.2 lost or
corrupted user signals without a report (interface specification, sections
4.5, 4.6, 5.2 and 7.4): the scheduler checks the beat indices of every
granted packet and the port drops a packet with wrong ones, with its stamp
used and its credit given back, and counts it as a fabric error; a flush
stops every domain of which it discards a queued slot; the queue macros are
not clocked while the chains shift; and the testbench covers every class of
flipped bits in a stored queue word. The review of the changed sections
(J-1 to J-15) is in the design review. Every level was rebuilt in the
outlines and pins of 1.2. The first candidate (commit b440c28) passed
sign-off but missed the scheduler's utilization band and the 128,000
cells, both through hold repair, which padded with chains of ordinary
buffers. Hold repair now uses the kit's hold cells `HB3xp67` and
`HB4xp67`, the top keeps die outputs that meet hold by twice the margin
out of its repair, and the partition budgets were derived again from the
changed views. In the clean run of commit ddd480d all five configurations
gave SIGNOFF PASS in one `make signoff` (waves of 2,699 s and 3,310 s),
all 18 steps passed, the target check with 24 of 24 rows, and `signoff run
--release` gave SIGNOFF PASS on each of the five. The levels hold 127,545
placed cells. The record is `runs/release-1.3.rst`.

Release 1.2 recovers area at the causes that the run record "Cell growth
after synthesis" found, with the function, the pin order and the ECO of
1.1. The hold repair no longer pads ends that meet hold, the port's macro
write mask pins share 16 tie cells, and every partition input and output
has a minimum budget derived from the driver's fast view
(`scripts/partition_budgets.py`), which `make check-budgets` holds to
flat timing at FF. Die pins arrive up to 31 ps before a partition's
registers at FF, so each die input enters its partition through a hold
buffer, and the top's buffer at every PHY pin is one too. Each partition
outline shrank to its target utilization (port 103.950 x 98.280 um,
scheduler 83.538 x 64.800 um) and the strip followed (536.544 x 110.700
um). The levels hold 127,181 placed cells against 133,577, under the
128,000 of this release. Removing die pin buffers was tried and not
kept, because sign-off's `port_buffers` item counts a partition's output
inverter as logic. Power and static drop rest on the workload's access
rate, a macro clock edge in 21% of the cycles. The always-clocked drop of
release 1.0 (port 0.47%, top 0.97%) bounds the drop at any traffic on that
grid, and only as an estimate on the narrower strip of 1.2, where no
full-rate run was made. The top's setup slack fell from +84.1 ps to
+12.8 ps, on the path from `fab_out_ready` through the scheduler's hold
buffer. In the clean run of the release's build (commit 25eb4b9, with the
configuration fix of commit 0922d11 for `ctu_port_eco`) all five
configurations gave SIGNOFF PASS, `ctu_port_eco` and `ctu_eco` in whole
runs repeated on the same build after the fix, and so did `signoff run
--release` on each of them (`runs/signoff-release-1.2.rst`).
The project's own checks passed: flat timing before and after the ECO,
the budget check, the floorplan check, scan shift, the four-state reset
simulation, the target check, the macro clock check, the MBIST row check
before and after the patch, the equivalence of the ECO netlist and the
hand-off views. `signoff/pending` is empty.

Release 1.1 gates each queue macro's read and write clock by the enable
that the macro samples at that edge, so a macro that is neither read nor
written gets no clock edge. In release 1.0 every macro clock pin edged on
all 5,618 cycles of the workload against 1,202 accesses, and those idle
edges were about 68 mW of the top's 183.7 mW. The function, the outline,
the pins, the constraints and the ECO are those of 1.0. In the clean run of
commit 78848b2 all five configurations, `ctu_port`, `ctu_sched`, `ctu`,
`ctu_port_eco` and `ctu_eco`, gave SIGNOFF PASS, and so did `signoff run
--release` on each of them, on the same build. The project's own checks
passed: flat timing across both levels before and after the ECO, the
floorplan check, scan shift through every chain, the four-state reset
simulation, the target check, the macro clock check, the MBIST row check
before and after the patch, the equivalence of the ECO netlist and the
hand-off views. `signoff/pending` is empty.

The open protocol points are listed in `doc/design_review.rst`, section 2,
whose table also holds the reviews of the changed plans (G-1 to G-8 for
release 1.1, H-1 to H-11 for release 1.2, J-1 to J-15 for the changed
interface sections of 1.3, K-1 to K-11 for the faults and the changed
architecture of 1.4), and
`doc/integration.rst` gives the chip integrator the block's pins, clocks,
budgets, supplies, test access and limits. The protocol models pass (`make
model` on the models of commit 7b248ab, which follow the flush rule of
section 4.5; `model/README.rst` gives the runs), and `make model-bad`
fails as required, also on the flush rule of release 1.2.

## Targets and results

Figures are those of release 1.4, commit 05693b6, from its
clean run (`runs/release-1.4.rst` and the report excerpts
`runs/signoff-*.txt`), unless the row names another run. The figures of
releases 1.0 to 1.3 are in `runs/signoff-release.rst`,
`runs/signoff-release-1.1.rst`, `runs/signoff-release-1.2.rst` and
`runs/release-1.3.rst`. Every row is met, and `signoff/pending` is empty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 1.0 GHz | slack >= 0 | port +24.3 ps, scheduler +22.5 ps, top +41.2 ps; after the ECO port +24.3 ps, top +41.2 ps | sign-off `slack` |
| Hold at SS, TT and FF | slack >= 0 | port +9.1 ps, scheduler +10.1 ps, top +10.7 ps (worst at FF); after the ECO port +9.1 ps, top +10.7 ps | sign-off `slack` |
| Flat timing across both levels | slack >= 0 | setup +27.0 ps (SS), hold +9.2 ps (FF); the same after the ECO | `make flat-timing`, `make eco-flat` |
| Partition minimum budgets | at or before the earliest flat arrival at FF | 2,290 partition input pins timed, 20 constant, no budget later than its arrival | `make check-budgets` |
| Modes | func with MBIST, scan shift | both timed at every corner | sign-off `slack`, `sdc` |
| I/O budgets | PHY 350 ps, fabric 450 ps, `dom_en` 550 ps, APB 5 ns, scan 40% | met at the top | sign-off `sdc`, `slack` (top) |
| Outline | at most 10,397, 5,568 and 60,400 um2 (RTL freeze) | 10,216.2, 4,262.9 and 59,395.4 um2 (scheduler 83.538 x 51.030 um); strip 536.5 x 110.7 um (4.85:1), channels 6.31 um | sign-off `goals`, `make check-targets` |
| Utilization | ports 54%, scheduler 52%, each +/- 1 | 53.9% and 52.0% | `make check-targets` |
| Pins | PHY interfaces on the south edge beneath each port, in lane order; fabric lanes and enables on the middle third of the north edge; APB, clocks, reset and test on the west edge | every port's PHY pins beneath it, lanes 0 to 3 west to east with one bit order (1.3 ran phy2 and phy3 east to west); fabric and `dom_en` pins at 226.4 to 309.9 um inside 178.9 to 357.7 um; the rest on the west edge | `make check-floorplan` |
| Routing layers | partitions M1 to M5, top to M7, M8 and M9 power | met | sign-off `routing` |
| SLVT share | at most 25% of cells | 7.8% over all levels (port 9.4%, scheduler 0.7%, top 4.4%) | `make check-targets` |
| Static IR drop | 3% per rail, shared 0.5% per partition and 2.5% at the top | port 0.30% and 0.33% (VDD, VSS), scheduler 0.22% and 0.21%, top 0.85% and 0.79%; 1.18% summed with the port's | sign-off `ir` |
| Enable latency | at most 13 cycles | 8 cycles | testbench `latency` |
| Credit latency | at most 10 cycles | 3 cycles (6 with the transmitter busy) | testbench `latency` |
| Throughput per port and direction | 112 Gb/s | 112.0 Gb/s; one domain on every port 56.0 Gb/s (a release every 8.0 cycles), two domains 112.0 Gb/s | testbench `workload`, `release_rate` |
| Link-up time | 31 cycles (interface specification, section 4.1) | 31 cycles | testbench `link_up` |
| Placed cells, all levels | estimate of about 112,000; at most 128,000 since release 1.2; planned 127,181 +/- 5%; each level's placed cells per synthesized cell within 1% of release 1.3 | 124,269 (port 23,918, scheduler 14,028, top 14,569); port 1.1540 (+0.2%), scheduler 1.2722 (+0.1%), top 1.5881 (+0.5%; the first cut e82ef9c: 1.6274, +3.0%) | `make check-targets` |
| Coverage | 90% of lines and branches | top 99.9% and 99.4%, port 99.8% and 99.4%, scheduler 100% and 100% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | top 26 of 30 and 18 of 20 (after the ECO 27 of 30), port 27 of 30 and 17 of 20, scheduler 29 and 20 | sign-off `mutants` |
| DRC and LVS | clean | every level clean, before and after the ECO | sign-off `drc`, `lvs` |
| Power on the workload | at most 160 mW at the top (release 1.1) | port 26.2 mW, scheduler 5.0 mW, top 114.6 mW in all | sign-off `power` |
| Macro clocks | no edge without an access; none in scan shift | 1,202 edges against 1,202 accesses on each of the eight macro clock pins, before and after the ECO; no macro clock edge in a shift of every chain, every word kept | `make check-macro-clocks`, `make check-scan-shift` |
| MBIST scramble ECO | physical checkerboard at every macro, outline and pins kept | metal-only: three spare cells rewired (`spare_0_23`, `spare_1_20`, `spare_1_21`), 9 nets rerouted, 0 cells added or moved; the row check passes on all 16 macros and fails at rows 63 and 64 without the patch; ECO netlist equivalent to the patched RTL | `make eco-mbist`, `eco-mbist-frozen`, `eco-equiv`, sign-off `frozen` |
| Release bars | every configuration | SIGNOFF PASS on all five: `ctu_port` 29 checks, `ctu_sched` 28, `ctu` 30, `ctu_port_eco` 30, `ctu_eco` 31 | `signoff run --release` |

The macros' power rests on the memory team's 3 mW a macro and on the
Liberty view's clock-pin power for each edge, from a typical-only view, so
the power and drop figures are estimates. The static-drop run draws each
macro's current from the sum of both parts. The top's drop is read with
each partition's M5 supply straps written to its abstract in pieces cut
between the top's M6 straps, each piece meeting a strap of its rail (`make
check-supply-pieces`), so that the check feeds each port along its straps; with one pin shape a
strap it read 4.2% in release 1.0 (`runs/rebuild-utilization.rst`). The
metal is the same in both, and a cross-check with one port analysed flat
inside the top could not be run (`runs/ir-flat-port.rst`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a fresh checkout. It
runs the sign-off command's lock, design, bench, coverage and mutant checks,
the port and scheduler flows through placement with their stage checks,
the equivalence proof of both placed netlists, the early sign-off of every
level, the floorplan check (the placed partitions and the top's die pins), the scan-shift and four-state reset
simulations, the bad cases of the target, macro clock and budget checks,
and prints `N passed, N failed`.

`make signoff` rebuilds every level from a clean checkout to GDS, the ECO
included, then runs the sign-off command on `ctu_port`, `ctu_sched`, `ctu`,
`ctu_port_eco` and `ctu_eco`, and the project's own checks: flat timing
across both levels before and after the ECO, the check of the partitions'
minimum budgets against it, the floorplan check, scan
shift through every chain, the four-state reset simulation, the target
checks, the macro clock check, the MBIST row check before and after the
ECO, the equivalence of the ECO netlist and the hand-off views. It runs outside CI. `make views`
writes the hand-off views of every level before and after the ECO (GDS,
LEF, Liberty per corner, netlist, SPEF, SDC per mode and a manifest) into
`build/handoff/`. `make model` runs the protocol models. `make help` lists
the other targets. `build/` should be a link to a folder outside the
checkout; every result rebuilds from the committed files.

The project needs the sign-off command `signoff` (the project's sign-off:
only SIGNOFF PASS is signed off), the synthesis, layout, simulation and
equivalence tools described in [tools/README.rst](tools/README.rst), the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Verilator,
KLayout with its Python module, Python 3 and, for `make model`, the Murphi
model checker Rumur.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the SRAM's simulation model |
| `tb/` | self-checking top-level testbench and reference model |
| `model/` | Murphi models of the credit and release protocols |
| `constraints/` | SDC of each level, by mode and interface |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO round and hand-off scripts of each level |
| `eco/` | the MBIST scramble ECO: RTL and model patches, the layout stage and the row check |
| `tools/` | the tool layer: tool commands, synthesis script, versions |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/`, `tests/` | the project's own checks and their bad cases |
| `doc/` | specification, plan, unit documents, integration notes, design review |
| `runs/` | run table, run records, report excerpts and layout pictures |
