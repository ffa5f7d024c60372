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

## Status

Every level reaches SIGNOFF PASS on its routed layout: `ctu_port`,
`ctu_sched` and the top `ctu` with the partitions as hardened blocks
(`runs/signoff-*.txt`). The design is not signed off as a whole yet: the
placed cell count over all levels misses the planned 112,000 by 20%, which
stands in `signoff/pending`, and the late MBIST scramble change has not been
made, so no ECO sign-off exists. The RTL is frozen (see the implementation
plan, section 11). The project's own checks
beside sign-off are listed in `tests/README.rst`.

## Targets and results

Figures come from the whole sign-off runs of each level on the layouts
built by commit d42eb53 (run records `runs/signoff-ctu_port.txt`,
`runs/signoff-ctu_sched.txt`, `runs/signoff-ctu.txt`), the flat timing and
target checks of the same layouts, and the testbench run named in the row.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 1.0 GHz | slack >= 0 | port +32.1 ps, scheduler +31.6 ps, top +40.6 ps | sign-off `slack` |
| Hold at SS, TT and FF | slack >= 0 | port +8.9 ps, scheduler +8.5 ps, top +7.6 ps | sign-off `slack` |
| Flat timing across both levels | slack >= 0 | setup +32.1 ps (SS), hold +7.6 ps (FF), release path +201.9 ps | `make flat-timing`, `runs/rebuild-utilization.rst` |
| Modes | func with MBIST, scan shift | both timed at every corner | sign-off `slack`, `sdc` |
| I/O budgets | PHY 350 ps, fabric 450 ps, `dom_en` 550 ps, APB 5 ns, scan 40% | met at the top | sign-off `sdc`, `slack` (top) |
| Utilization | ports 54%, scheduler 52% | 53.7%, 51.3% | sign-off `placement` |
| Outline | 5:1 strip, channels at most 10 um | 545.6 x 110.7 um (4.93:1), channels 6.0 to 6.4 um | `doc/plan-top.rst` |
| Routing layers | partitions M1 to M5, top to M7, M8 and M9 power | met | sign-off `routing` |
| SLVT share | at most 25% of cells | 3.7% over all levels (port 4.3%, scheduler 0.2%, top 3.8%) | `make check-targets` |
| Static IR drop | 3% per rail, shared 0.5% per partition and 2.5% at the top | port 0.47%, scheduler 0.47%, top 1.11% (VDD) and 0.97% (VSS); 1.58% summed with a partition's | sign-off `ir` |
| Enable latency | at most 13 cycles | 8 cycles | testbench `latency` |
| Credit latency | at most 10 cycles | 4 cycles (7 with the transmitter busy) | testbench `latency` |
| Throughput per port and direction | 112 Gb/s | 112.0 Gb/s | testbench `workload` |
| Placed cells, all levels | about 112,000 | 134,977 by the project's count, 20% over at the smallest accepted `NUM_DOMAINS`; listed in `signoff/pending` | `make check-targets` |
| Coverage | 90% of lines and branches | top 99.8% and 99.1% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | top 28 and 17, port 26 and 16, scheduler 27 and 20 | sign-off `mutants` |
| DRC and LVS | clean | port and scheduler clean, top clean | sign-off `drc`, `lvs` |
| Power on the workload | estimate | port 43.1 mW (34.1 mW in the macros), scheduler 6.2 mW, top 183.3 mW in all | sign-off `power` |

The macros' power and drop rest on the memory team's 3 mW a macro and a
typical-only Liberty view, so those figures are estimates. The top's drop is
read with each partition's M5 supply straps written to its abstract in
5.4 um pieces, so that the check feeds each port along its straps; with one
pin shape a strap it read 4.2% (`runs/rebuild-utilization.rst`). The metal
is the same in both.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a fresh checkout. It
runs the sign-off command's lock, design, bench and mutant checks, the port
and scheduler flows through placement with their stage checks, the
equivalence proof of both placed netlists, the early sign-off of every
level, the floorplan check, the scan-shift and four-state reset
simulations, and prints `N passed, N failed`.

`make signoff` rebuilds every level from a clean checkout to GDS, then runs
the sign-off command on each level and the project's own checks. It runs
outside CI. `make views` writes the hand-off views (GDS, LEF, Liberty per
corner, netlist, SPEF, SDC) into `build/handoff/`. `make model` runs the
protocol models. `make help` lists the other targets. `build/` should be a
link to a folder outside the checkout; every result rebuilds from the
committed files.

The project needs the sign-off command `signoff` (the project's sign-off:
only SIGNOFF PASS is signed off), the synthesis, layout, simulation and
equivalence tools described in [tools/README.rst](tools/README.rst), the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Verilator,
KLayout with its Python module, and Python 3.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the SRAM's simulation model |
| `tb/` | self-checking top-level testbench and reference model |
| `model/` | Murphi models of the credit and release protocols |
| `constraints/` | SDC of each level, by mode and interface |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and ECO scripts of each level |
| `tools/` | the tool layer: tool commands, synthesis script, versions |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/`, `tests/` | the project's own checks and their bad cases |
| `doc/` | specification, plan, unit documents, integration notes, design review |
| `runs/` | run table, run records, report excerpts and layout pictures |
