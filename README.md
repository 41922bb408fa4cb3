# Rasalhague-HQS (hqs)

hqs is the hardware device-queue scheduler of one compute partition of a GPU. Producers write 64-byte dispatch
packets over a 256-bit AXI4 write slave into ring queues of eight slots, kept in 16 SRAM macros. A strict-priority,
round-robin arbiter with reservation credits grants one queue every two cycles, and the packet leaves on a 512-bit
valid/ready port. A 512-entry tracker returns credits on completion. Descriptors, status and memory BIST of all 20
macros are reached over APB. The block is one flat ASAP7 level at 850 MHz with ``NUM_QUEUES`` = 48.

![routed layout](runs/hqs_routed.png)

**Status.** Release 1.0 is commit 7b405c7 and is signed off: `make release` on run rel-5's layout gave SIGNOFF
PASS with the record group 18 of 18, and its release check, `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of commit 75962de, rebuilt the same layout and gave SIGNOFF PASS with 29 groups in 4 h 12 min 11 s.
Release 1.1 is commit 9c8b01e, an ECO of release 1.0's routed database in which a doorbell overrun stops its queue:
from a clean checkout, `make eco1-signoff` rebuilt release 1.0's layout exactly (run eco1-6, the same final DEF
and netlist as rel-7) and, in run eco1-7, took its final database to SIGNOFF PASS (`signoff/hqs_eco1.toml`, 29
groups) with every own check in 1 h 01 min 20 s, adding 170 cells and moving none. Its first build (run eco1-3,
commit cf8ceaa) is superseded: it left rerouted nets under the clock tree's spacing and lost 13 ps of slew margin.
Release 1.2 is an ECO of release 1.1's routed database that repairs the BIST status order, register reads cut by
the core reset and the first read after the APB reset, and times the BIST select at the core period in `func`
(section Release 1.2): run eco2-3 took it to SIGNOFF PASS (`signoff/hqs_eco2.toml`, 29 groups) with every own
check, adding 15 cells, removing one and moving none. With `func` reading the BIST select free, as release 1.2
set it for all three releases, release 1.0 and 1.1 were signed off again at commit 65beaec (`runs/rel-8.rst`):
`make layout` from a clean checkout rebuilt rel-7's layout (the same final DEF and netlist), `make signoff
SIGNOFF_ARGS=--record` on it gave SIGNOFF PASS with 27 groups (run rel-8), and `make eco1-signoff
ECO1_SIGNOFF_ARGS=--record` gave SIGNOFF PASS hqs-eco1 with 29 groups, NDR SPACING PASS and SPEF SAME PASS (run
eco1-8). Their records in `runs/signoff.csv` are from those two runs; only the counts of exceptions, excepted and
timed endpoints changed. Run again without `--record` against them (release 1.0 in the same clone with the record
that rel-8 wrote, equal to the committed one; release 1.1 at a0cb05e), both passed (SIGNOFF PASS hqs, record 18
of 18; SIGNOFF PASS hqs-eco1, record 20 of 20). `eco1-function-check` and `eco1-handoff-compare` were not run at
65beaec; release 1.2 builds on release 1.1's layout (`make eco1-layout`, `eco/*.patch`), and CI runs release 1.2's
checks in their place.

## Targets

| target | limit | measured | run, commit, command | state |
|---|---|---|---|---|
| core clock at SS, setup | 1.176 ns, 35 ps uncertainty, 5% OCV | +16.2 ps in func and bist, +295.8 in shift; extracted | rel-7, 898e1c5, `make signoff SIGNOFF_ARGS=--record` | met, 16.2 ps of margin |
| hold | 8 ps uncertainty, FF (sign-off reads every corner) | +8.2 ps at FF in every mode, +20.9 at TT, +27.9 at SS | rel-7, 898e1c5, `make signoff SIGNOFF_ARGS=--record` | met, 8.2 ps of margin |
| dispatch throughput | 425 M packets/s | 425.17 | rel-7, 898e1c5, sign-off run (bench `workload`) | met |
| push throughput | 425 M packets/s | 425.17 | rel-7, 898e1c5, sign-off run (bench `workload` and `split`) | met |
| BIST pass | under 50,000 cycles | 5,172 (RTL), 5,178 to 5,179 (routed netlist), counted from the start write to the STATUS read that shows the pass done; BIST_CYCLES itself reads 5,122 (release 1.2: run probe-1 at 26f15f8, eco2-3 at 78300a2) | rel-7, 898e1c5, `make signoff` (bench `bist`, `make gates-sim`) | met |
| stuck-at bit flagged for its own macro | 20 macros | 20 of 20 in RTL and on the routed netlist | rel-7, 898e1c5, `make signoff` (bench `bist`, `make gates-sim`) | met |
| grant to `dsp_valid` | at most 5 cycles | 3 on the routed netlist | rel-7, 898e1c5, `make signoff` (`make gates-sim`) | met |
| cells | plan 50,000, ceiling 100,000 | 56,816 after synthesis, 66,648 placed at the end (fill apart), 8,092 hold buffers at global route | rel-7, 898e1c5, sign-off run | met |
| scan chains | 16, at most 700 flops | 16 chains of 128 to 541, each flushed on the routed netlist | rel-7, 898e1c5, `make signoff` (`make scan-sim`) | met |
| outline (locked goal) | die at most 48,373 um2, 2:1 | 311.04 x 155.52 um, 48,372.9 um2; core 306.72 x 153.36 um | rel-7, 898e1c5, sign-off run (`goals`) | met |
| utilization counting halos | 56% | 55.58% | rel-7, 898e1c5, `make layout-report` on the sign-off run's parasitics | met |
| SLVT share | at most 35% of cells | 7.77% of 66,577 logic cells | rel-7, 898e1c5, `make layout-report` | met |
| static IR drop | 2% per rail | 1.76% VSS (12.3 mV), 1.38% VDD, at the bumps of `signoff/hqs.power.toml` | rel-7, 898e1c5, sign-off run | met, 0.24 points of margin |
| power | none set | 70.72 mW at TT on the bench's workload, 55.63 of it in the macros | rel-7, 898e1c5, sign-off run | reported |
| port-register skew | within the sign-off bar (58.8 ps at SS) | 47.1 ps, no port register over | rel-7, 898e1c5, sign-off run | met, 11.7 ps of margin |
| clock-pin slew | 60 ps at TT | 46.37 ps | rel-7, 898e1c5, sign-off run | met, 13.6 ps of margin |
| slew | 0.32 ns | 0.2987 ns at SS, 0.2347 ns at FF | rel-7, 898e1c5, sign-off run | met, 21.3 ps of margin |
| capacitance | 23.04 fF | 10.06 fF | rel-7, 898e1c5, sign-off run | met |
| equivalence, crossings | pass | pass | rel-7, 898e1c5, sign-off run | met |
| sign-off with the BIST select free in `func` | SIGNOFF PASS in func, bist and shift at SS, TT and FF | SIGNOFF PASS, 27 groups; crossings 12 of 12 (the busy flag's synchronizer, the BIST results qualified in func); setup and hold as rel-7's, the paths from the select +71.1 ps at SS and hold +30.0 ps at FF; 13 exceptions on 9,462 endpoints, 55,079 timed endpoints (rel-7: 14, 9,460, 55,031) | rel-8, 65beaec, `make signoff SIGNOFF_ARGS=--record` on the layout of `make layout` from a clean clone of 9301fb4 | met |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | rel-7, 898e1c5, sign-off run | met |
| coverage | 90% lines and branches | 99.24% lines, 99.05% branches | rel-7, 898e1c5, sign-off run | met |
| DRC, LVS, antennas, routing | clean | pass: 0 router violations, no judged DRC marker (47,412 markers in rules that stock blocks break too are not judged by sign-off), no LVS short or open (no device extraction: the kit has no LVS deck); antennas: the kit has no rules, and the router's check found none | rel-7, 898e1c5, sign-off run | met |
| detailed route time | within the 5 h chain | 2 h 31 min 51 s (the router 2 h 29 min 32 s) at 12 threads, 33.2 GB peak (rel-5: 2 h 41 min) | rel-7, 898e1c5, `make signoff` | within the chain |
| whole chain from a clean checkout | 5 h | 4 h 17 min 54 s: the GDS at 3 h 48 min, the sign-off run to 4 h 16 min with the netlist simulations, the layout report, the read routes and the hand-off views beside it, then the SPEF comparison; nothing else on the machine (rel-5: 5 h 04 min) | rel-7, 898e1c5, `make signoff SIGNOFF_ARGS=--record` | met, 42 min of margin |
| release check from a clean checkout | 5 h | 4 h 12 min 11 s, SIGNOFF PASS with 29 groups (lock, goals 4 of 4, record 18 of 18) and every own check passing; nothing else on the machine | release check of 75962de, `make signoff SIGNOFF_ARGS=--release` | met, 47 min of margin |
| CI from a clean clone | 20 min | 10 min 45 s at 8 threads with an empty HOME (lock, design, bench, coverage, mutants, the quick placement, `--early`, floorplan and scan check, four-state check, scan-enable grouping test, and release 1.2's lock, design and bench), while nothing else ran | a0cb05e, `bash .ci/run` | met |

### Release 1.1

Release 1.1 adds 170 gates to release 1.0's routed database (`runs/eco1.rst`). Every figure below is from run
eco1-7 (commit 9c8b01e, `make eco1-signoff ECO1_SIGNOFF_ARGS=--record` in a clean clone whose release 1.0 layout
run eco1-6 had built), against release 1.0's from rel-7.

| target | limit | release 1.1 | release 1.0 | state |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS in func, bist and shift at SS, TT and FF | SIGNOFF PASS, 29 groups (frozen, goals and the four variants of the new logic among them); with the BIST select free in func (run eco1-8, 65beaec) SIGNOFF PASS, 29 groups, the same figures but 15 exceptions on 9,750 endpoints and 55,079 timed endpoints | SIGNOFF PASS, 27 groups | met |
| ECO size (goals) | 170 cells added, none moved or removed, at most 536 nets routed again | 170 added, 0 moved, 0 removed, 0 resized; 531 nets routed again (298 changed, the rest signal nets over the new gates' pins; no clock net) | | met |
| frozen | ports, pins, pin order, outline, placement, clock tree of release 1.0 | unchanged | | met |
| setup at SS | 1.176 ns | +17.3 ps in func and bist (the same refill path into `eligible[42]`), +290.9 in shift | +16.2, +295.8 | met, margin kept |
| hold at FF | 8 ps uncertainty | +8.2 ps in every mode | +8.2 | met, margin kept |
| slew | 0.32 ns | 0.2987 ns at SS (release 1.0's pin); 0.2861 and 0.2908 ns at TT and FF on a net routed again beside a new gate | 0.2987; 0.2336 and 0.2347 | met, margin kept at SS (21.3 ps) |
| capacitance, port-register skew, clock-pin slew | 23.04 fF, 58.8 ps, 60 ps | 10.05 fF, 47.2 ps, 46.37 ps | 10.06, 47.1, 46.37 | met |
| clock tree's spacing | the rerouted nets keep the tree's non-default spacing from M3 up | 0 pairs under it (35 on M2, where the tree tapers at its sinks) | 0 | met |
| static IR drop | 2% per rail | 1.759% VSS | 1.759% | met |
| overrun window | at most one grant after the response (Interface specification, section Overrun) | at most one, the latest `dsp_valid` 4 cycles after the response | | met |
| throughput, BIST, grant to `dsp_valid` | 425 M packets/s, under 50,000 cycles, at most 5 | 425.17; 5,178 to 5,179 cycles with 20 of 20 stuck bits flagged; 3 on the routed netlist | the same | met |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.24% lines, 99.05% branches; 100% of both draws | the same | met |
| own checks | pass | 16 chains flushed, four-state, BIST, latency, layout report (55.61% with halos, SLVT 7.77%), read routes, every hand-off check, clock spacing | pass | met |
| hand-off views | built and read back | built and read back; LEF and pin order equal to release 1.0's byte for byte; Liberty arcs of `scan_out[2]` and `[3]` earlier by up to 29.3 and 21.8 ps, `rst_n` and `scan_in[4]` constraints within 6.3 ps, every other arc within 0.5 ps | | met |
| ECO part | 1 h 30 min from release 1.0's final database | 1 h 01 min 20 s at 12 threads | | met |
| build from a clean checkout | one make target | `make eco1-signoff`: release 1.0's layout 3 h 37 min 33 s (eco1-6), then the ECO part; the clone was moved from 7a41af4 to 9c8b01e when its ECO began, and make found the layout up to date | | met, stated |

### Release 1.2

Release 1.2 adds 15 cells to release 1.1's routed database and removes one (`runs/eco2.rst`). Every figure below
is from run eco2-3 (commit 78300a2, `make eco2-signoff ECO2_SIGNOFF_ARGS=--record` on the release 1.1 database
that run r11-1 rebuilt from a clean checkout of 1b0dd63), against release 1.1's from eco1-7.

| target | limit | release 1.2 | release 1.1 | state |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS in func, bist and shift at SS, TT and FF | SIGNOFF PASS, 29 groups (frozen, goals and the five variants of the change among them; lock N/A in the clone, which has no lock folder beside it, and PASS in the working tree) | SIGNOFF PASS, 29 groups | met |
| STATUS order, reads cut by `rst_n`, first read after `presetn` | Interface specification, APB registers and Resets | the bench's `run_status` passes, in RTL and in the sign-off gate simulation of the routed netlist | each part of `run_status` fails | met |
| BIST select timed at the core period | every mode signs off; `func` leaves the select free | worst from `bist_active_q` at SS: +68.7 ps to the macros' pins, +425.1 to the grant enable, +315.1 to the front end, +274.2 to the tracker; hold at FF at least +30.1 ps | not timed in eco1-7's sign-off; in eco1-8's (65beaec), worst +68.1 ps at SS and hold +30.0 ps at FF | met, 68.7 ps of margin |
| ECO size (goals) | 15 cells added, 1 removed, none moved, at most 145 nets routed again | 15 added, 1 removed, 0 moved or resized; 136 nets routed again (three clock nets among them, and the signal nets beside their old wires) | 170 added, 531 nets | met |
| frozen | ports, pins, pin order, outline of release 1.1 | unchanged; the clock tree gains `p_busy` and moves `done`, so it is judged by the goals and the clock checks | | met |
| setup at SS | 1.176 ns | +17.3 ps in func and bist, +290.3 in shift | +17.3, +290.9 | met, margin kept |
| hold at FF | 8 ps uncertainty | +8.2 ps in every mode | +8.2 | met, margin kept |
| slew, capacitance | 0.32 ns, 23.04 fF | 0.2987 ns at SS (0.2861, 0.2908 at TT, FF), 10.05 fF | the same | met |
| port-register skew, clock-pin slew | 58.8 ps, 60 ps | 47.2 ps, 46.37 ps | the same | met |
| clock tree's spacing | every rerouted net keeps the tree's rule from M3 up | 0 pairs under it on any layer (143 rerouted nets, the three clock leaves among them, against the 648 nets with the rule; the leaves carry no rule themselves) | 0 from M3 up | met |
| static IR drop, power | 2% per rail; none | 1.759% VSS; 70.72 mW | the same | met |
| scan | 16 chains, at most 700 flops | 16 chains flushed on the routed netlist with the ECO's chain list; chain 15 has 129 flops with `p_busy` | 128 | met |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 98.35% lines, 98.42% branches; 100% of both draws | 99.24%, 99.05%; 100% | met |
| own checks | pass | four-state, BIST 20 of 20 in 5,178 to 5,179 cycles, latency 3, layout report (55.61% with halos, SLVT 7.77%), read routes, every hand-off check, SPEF SAME | pass | met |
| ECO part | 1 h 30 min from release 1.1's final database | 20 min 31 s layout (with eco2-2's sign-off beside it) and 38 min 47 s sign-off at 12 threads; the reference synthesis (about 4.5 min) ran earlier from the same sources | 1 h 01 min 20 s | met |

Runs and their records are in `runs/`, and the history of the releases in `runs/history.rst`.

**Open:**
- Release 1.2: the `if (rst)` branches of the response registers and of the BIST results act only when the core
  reset falls in the cycle that opens their clock gate; no bench run reaches them (uncovered branches). They keep
  release 1.1's D logic in the ECO.
- Release 1.2's edit freed 95 signal nets beside the three changed clock nets so that the router would keep a clock
  rule from them, but those nets are tree leaves without a non-default rule, so the freeing was not needed there;
  it rerouted 95 nets more than the change required (136 in all). The edit script at HEAD differs from eco2-3's
  (78300a2) in comments and one unused list only, and its edit step on release 1.1's database gives eco2-3's log,
  changed nets and chain list exactly.
- The ECO scripts of release 1.2 repeat release 1.1's (`flow/eco2_edit.tcl`'s procedures, `flow/eco2_route.tcl`,
  `flow/eco2_fill.tcl`, the sign-off recipe of `mk/eco2.mk`, the lock and legalize block of `flow/eco.tcl`): the
  release 1.1 files are inputs of its layout digest, so sharing them would rebuild release 1.1.
- The bench bounds no APB wait state count, and its APB master leaves an idle cycle between transfers, so the
  fifth wait state of a core register access (a transfer set up right behind a core transfer; Design plan, Clocks
  and crossings) is not exercised; run probe-1 saw at most 4 away from resets. The specified values that the bench
  does not check are listed in the Verification notes, section Not checked.
- `doc/registers.csv` is release 1.0's register table, which release 1.0's hand-off copies; release 1.1's QSTATUS
  wording reaches release 1.1's and 1.2's copies only through `eco/registers.patch`. The Interface specification
  includes the base table, so its QSTATUS access cell shows release 1.0's wording, which the paragraph under the
  table corrects.
- Release 1.2's hand-off views were built and read back, but not compared with release 1.1's, which were not
  rebuilt on this machine (`make eco2-handoff-compare` needs them).
- Release 1.2's build ran in pieces: r11-1 built release 1.0 and 1.1 from 1b0dd63; the ECO layout and sign-off of
  eco2-3 ran in a second clone of 78300a2 on r11-1's release 1.1 database, and its reference netlist came from
  eco2-2's synthesis of the same sources. `make eco2-signoff` was not run as one command from a clean checkout.
- Two sign-off runs side by side need more than the machine's 48 GB: in rel-8's first sign-off run, beside
  eco1-8's, the out-of-memory killer stopped one DRC tile of the routing check (ERROR), and the run alone passed.
  Each `make layout` streams the GDS again, so two make commands in one clone that both reach `layout` must not
  start together (`runs/rel-8.rst`).
- Release 1.1's final netlist from eco1-8 has the SHA-1 2c21ee9978cd; eco1-7's was not recorded, so the two were
  compared by their sign-off figures only, which are equal.
- The 5 h held with 42 min to spare on the day of rel-7, but this machine's speed varies by stage and hour
  (synthesis ran 58% and 54% slower than in rel-5 in rel-6 and rel-7, detailed route 6% faster in rel-7). Detailed
  route is about 2 h 30 min to 2 h 40 min of the chain, and shortening it moves the layout.
- The tree stage's hold repair takes 7 to 8.5 min to insert 11 buffers (RSZ-0064); not changed, since it moves
  cells.
- The read-back markers of run eco-2 are explained (run readback-1: the clock nets' non-default rule on their
  tapered pin vias, and the checker's tile edges), but only three windows of the block were read; the whole block
  needs 21 to 34 GB in the router.
- `make -n signoff` runs the sign-off run, since its recipe calls make (said in the Makefile).
- Run rel-8 ran `make layout` and `make signoff` as two commands in one clone, moved between them from 9301fb4 to
  65beaec (the two sign-off configurations only), and its sign-off run twice (above), then a third time without
  `--record` (SIGNOFF PASS, 28 groups, record 18 of 18); `make signoff` was not run as one command from a clean
  checkout at 65beaec. `make release` was not run again: its last run, the release check of 75962de, read `func`
  with the select held.
- Release 1.1's clean build ran as one clone in two starts: the clone of 7a41af4 built release 1.0's layout and was
  stopped as its ECO began, and after `git pull` to 9c8b01e (ECO scripts, sign-off configuration, `mk/eco1.mk`
  and README only) `make eco1-signoff` found the layout up to date and ran the ECO and the sign-off.
- The first ECO start of eco1-6 placed a new gate beside a clock wire where eco1-5 and eco1-7, from the same
  database, placed none; the cause was not found (its edit log was overwritten). The keepouts of 9c8b01e make the
  placement keep off clock wires either way, and the hold step stops on a clock net.

**RTL freeze** is declared at commit 72855b3: a later RTL change needs a reason from a report, a review or a
failing test. The outline for the frozen RTL is a 306.72 x 153.36 um core in a 311.04 x 155.52 um die, 2:1 at
56% utilization counting halos (plan, section Status); it is the flow's default, and `make flow-check` holds the
die and core to it.

## Use

Tools needed: the `signoff` command, OpenROAD-flow-scripts (`FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, rumur (`make model` only), Python 3, Tcl (`tclsh`) and `patch` (both
installed by `.ci/run` from Debian where missing).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, beside the flow through a quick global placement (no timing or routability modes, in `build/ci`), `signoff run --early` on it, the floorplan and scan check and the four-state check, then the scan-enable grouping test and release 1.2's lock, design and bench |
| `make se-groups-test`, `se-groups-selftest` | the scan-enable leaf grouping of `flow/scan_stitch.tcl` on made-up flops (every flop in one group, none over the limit, bands along the longer side, the same groups in any input order); the selftest doubles the procedure's limit, and halves across the shorter side, and each must fail |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow stages, each restarting from the stage that changed, on the frozen outline and on the 12 threads that the Makefile pins (`THREADS`) |
| `make layout` | the release layout: the flow through detailed route and filler, the flavor-swap round on the routed database (no cell moves, no wire; run again when the content of its inputs or margins changes), then filler, the final report (without the ORFS metrics and drop analysis, which the sign-off run repeats) and the GDS |
| `make model`, `make model-selftest` | the Murphi models of the ring protocol and of the pipeline |
| `make sim` | the testbench runs outside sign-off |
| `make xprop`, `make xprop-selftest` | Icarus four-state check of the synthesized netlist |
| `make eco-swap` | flavor swaps alone on the routed database (port-register skew, slew drivers, setup, then hold one flavor slower where setup allows), no wire moved, then the finish stages again |
| `make eco` | a repair round on the routed database (port-register skew, slew, setup and hold, against its own extraction), the changed nets routed again, then the finish stages again; `ECO_DRY=1 make eco-round` stops before routing; `ECO_ROUTE=steps` routes one router pass at a time |
| `make eco-split` | the flavor swaps, then a buffer on each net still over its slew limit, only the changed nets routed again (one incremental router pass, then marker passes), then the finish stages; run eco-2, not in the release chain |
| `make scan-sim`, `gates-sim`, `layout-report` | the own checks on the final netlist and layout: every chain flushed, BIST with a stuck bit in each macro and the grant to `dsp_valid` latency, utilization, SLVT share, port-register arrivals and clock slew; each has a `-selftest` |
| `make power-sources` | rewrites `signoff/hqs.power.toml`, the bump points, from the floorplan |
| `make read-routes` | routed length from each store macro's read outputs to the read data register |
| `make handoff` | the hand-off views in `build/handoff/` (GDS, abstract LEF, late and early Liberty views, netlist, SPEF, stand-alone SDC per mode, pin order, register map), each read back; `make handoff-selftest` and `make handoff-timing-selftest` show each check fail on a damaged view |
| `make eco-route-selftest` | the stepped route's failure branch on a window of the routed database with a marker that it may not remove |
| `make signoff` | the release: `make layout`, then `signoff run signoff/hqs.toml` with the own checks beside it (the netlist simulations, then the layout report, the read routes and the hand-off views, which read the final report's extraction), and last a check that the sign-off run's extraction holds the same parasitics (`flow/same_spef.py`; `make same-spef-selftest` shows it fail on a changed value); `SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars, which compare the figures with that record, so the two are separate runs. From a clean checkout it is the one command that makes every layout figure below |
| `make release` | `signoff run --release` on the layout already built, into `build/signoff-release/`, after a record run whose `runs/signoff.csv` is committed |
| `make eco1-signoff` | release 1.1 from a clean checkout: release 1.0's layout (`make layout`), the ECO on its final database (`make eco1-layout`: the gates added and placed with every other cell locked and the clock wires' M1 and M2 shapes blocked, every other routed net held as fixed shapes (the clock tree's widened by its spacing rule) so that only the changed nets are routed, filler, the finish stages and the GDS, in `build/eco1/flow`), the patched RTL synthesised as the reference netlist (`make eco1-synth`), then `signoff run signoff/hqs_eco1.toml` with the own checks on the ECO's netlist and layout beside it (the clock spacing of the rerouted nets among them) and the SPEF comparison; `ECO1_SIGNOFF_ARGS=--record` records its figures under `hqs-eco1` in `runs/signoff.csv` |
| `make eco1-sources`, `eco1-sim`, `eco1-function-check` | the patches in `eco/` applied to copies of `rtl/`, `tb/`, `model/` and `doc/registers.csv` in `build/eco1/src`, with the test cases generated again from the patched model; the 1.1 bench outside sign-off; 1.1's lock, design and bench under sign-off (in `make ci`) |
| `make eco1-ndr-spacing`, `eco1-ndr-spacing-selftest` | the nets that the ECO routed again against the clock tree's wires in its final database (`flow/ndr_spacing.py`): from M3 up each keeps the tree's non-default spacing, and everywhere the layer's own (part of `make eco1-signoff`); the selftest asks for twice the rule's spacing and must fail |
| `make eco1-handoff-compare`, `eco1-image` | release 1.1's hand-off views against release 1.0's (`ECO1_HANDOFF_OLD`, by default `build/handoff`): LEF and pin order byte for byte, and each Liberty arc that moved by 0.5 ps or more; the picture of the changed region |
| `make eco2-signoff` | release 1.2 from a clean checkout: release 1.1's layout (`make eco1-layout`, which builds release 1.0's first), the ECO on its final database (`make eco2-layout`: the reset terms taken out of two clock-gate enables and of the result copy's clear, `done` moved to its ungated clock leaf, `p_busy` added on a `pclk` leaf and linked into scan chain 15, the STATUS masks, the signal nets beside the three changed clock nets routed again with them (needed only for a clock net with a non-default rule; these three are leaves without one), the rest held as in release 1.1, in `build/eco2/flow`), the patched RTL synthesised as the reference netlist (`make eco2-synth`), then `signoff run signoff/hqs_eco2.toml` with the own checks (the ECO's chain list for the scan simulation, the BIST select's paths in the layout report, the clock spacing of the rerouted nets) and the SPEF comparison; `ECO2_SIGNOFF_ARGS=--record` records its figures under `hqs-eco2` in `runs/signoff.csv` |
| `make eco2-sources`, `eco2-sim`, `eco2-function-check` | release 1.1's patched copies with `eco/eco2/*.patch` applied in `build/eco2/src`; the 1.2 bench outside sign-off; 1.2's lock, design and bench under sign-off (in `make ci`) |
| `make eco2-probe` | a probe, not a test: release 1.2's bench with `eco/eco2/probe/crossing.patch` prints BIST_CYCLES after each pass, a BIST_CTRL read with the core up and in reset, and the wait states of every APB transfer, and `tb/probe_summary.py` sums them up (run probe-1, `runs/probe-1.rst`) |
| `make eco2-ndr-spacing`, `eco2-ndr-spacing-selftest`, `eco2-image` | as release 1.1's, on release 1.2's rerouted nets; the picture of the changed region |
| `make readback-check`, `readback-selftest` | the router's first pass and its checker on a window of release 1.0's final database with the clock nets' non-default rules off (run readback-1); the selftest keeps the rules, then blocks a wire, and each must fail |

## Documents

- `doc/plan.rst`: the specification, with pipeline, floorplan, clocking, reset, scan and BIST plans and the sizes
- `doc/interface.rst`: ports, address map, registers and the outcome where requests meet
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: the integration notes for the GPU top, with the hand-off views and the register map
- `doc/models.rst`, `doc/verification.rst`, `doc/constraints.rst`, `doc/floorplan.rst`
