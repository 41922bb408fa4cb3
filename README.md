# Rasalhague-HQS (hqs)

hqs is the hardware device-queue scheduler of one compute partition of a GPU. Producers write 64-byte dispatch
packets over a 256-bit AXI4 write slave into ring queues of eight slots, kept in 16 SRAM macros. A strict-priority,
round-robin arbiter with reservation credits grants one queue every two cycles, and the packet leaves on a 512-bit
valid/ready port. A 512-entry tracker returns credits on completion. Descriptors, status and memory BIST of all 20
macros are reached over APB. The block is one flat ASAP7 level at 850 MHz with ``NUM_QUEUES`` = 48.

![routed layout](runs/hqs_routed.png)

**Status: signed off. Release 1.0 is commit 7b405c7**: `make release` on run rel-5's layout at that commit gave
SIGNOFF PASS, 28 groups passed, the record group 18 of 18 against `runs/signoff.csv`. The release chain ran from
a clean checkout of commit acda940 (run rel-5; the swap round's hold step of commit 2bd34dc was pulled in during detailed
routing, before the swap round, the first stage that reads it): `make signoff SIGNOFF_ARGS=--record` took the
frozen RTL to a routed, filled GDS on the frozen outline (a 311.04 x 155.52 um die, 48,372.9 um2 against the
locked goal of at most 48,373) in 4 h 09 min. Its sign-off run passed every slew, capacitance, setup and hold
item in all three modes at SS, TT and FF, and failed only on the two rows that `signoff/pending` still held for
rel-4's misses; with the rows removed (commit 4361bdc) the same sign-off on the same build gave **SIGNOFF PASS**
(27 groups passed) and wrote `runs/signoff.csv`. Setup has 16.2 ps of margin, hold 8.2 ps at FF, slew 21.3 ps.
rel-4's two misses were closed at their causes before routing: a 32-sink fanout limit in the flow's SDC, and
delay ahead of clock gates with early port registers at the tree stage (which this layout did not need: the
tree left the port registers 37.7 ps early, inside the window). The own checks on the routed netlist pass, and
the hand-off views (GDS, abstract LEF, late and early Liberty views, netlist, SPEF, stand-alone SDC per mode and
corner, pin order and register map) were built by the chain's `make handoff` and read back (Liberty views within
1.53 ps of the flat block at 262 compared slacks, per-corner SDCs within 0.01 ps at 324); `doc/integration.rst`
describes them. The whole `make signoff` took 5 h 04 min, 4 min over the 5 h aimed at, with side sessions beside
it.

**Open:** no single `make signoff` from a clean checkout has yet ended in SIGNOFF PASS by itself, and none has
ended within 5 h. rel-5 took 5 h 04 min, its verdict failing only on two stale pending rows. rel-6 (commit
a8fca25) was stopped 16 min into detailed route, 1 h 42 min in, when this machine ran the same stages 14 to 57%
slower than during rel-5 (`runs/rel-6.rst`): its tree and global route repeated rel-5 line for line, and at that
speed the router alone would have taken about 4 h 10 min. Since then the release chain leaves out the ORFS
metrics reports (the tree stage 5 min sooner with the same database, global route 2.7 min sooner with the same
log) and the final report's metrics and drop analysis (3:03 instead of 11:12), and runs the own checks beside the
sign-off run on the final report's extraction, checked against the sign-off run's (`flow/same_spef.py`). Run
tail-1 (`runs/tail-1.rst`) ran the chain's tail with these changes on rel-5's layout: SIGNOFF PASS with the same
record, 41 min 36 s from the router's database to the end against 72 min 36 s in rel-5, but without the hand-off
views' timing sessions, which their make rules had wrongly counted as up to date (fixed in 423298d). In the table
below, "rel-5, 2bd34dc" is rel-5's clone: acda940 with 2bd34dc pulled in before the swap round, so every file the
chain read was 2bd34dc's; later commits change the chain's time and rerun rules, not its layout (tail-1 wrote the
same record).

**RTL freeze** is declared at commit 72855b3: a later RTL change needs a reason from a report, a review or a
failing test. The outline for the frozen RTL is a 306.72 x 153.36 um core in a 311.04 x 155.52 um die, 2:1 at
56% utilization counting halos (plan, section Status); it is the flow's default, and `make flow-check` holds the
die and core to it.

## Targets

| target | limit | measured | run, commit, command | state |
|---|---|---|---|---|
| core clock at SS, setup | 1.176 ns, 35 ps uncertainty, 5% OCV | +16.2 ps in func and bist, +295.8 in shift; extracted | rel-5, 2bd34dc, `make signoff SIGNOFF_ARGS=--record` | met, 16.2 ps of margin |
| hold | 8 ps uncertainty, FF (sign-off reads every corner) | +8.2 ps at FF in every mode, +20.9 at TT, +27.9 at SS | rel-5, 2bd34dc, `make signoff SIGNOFF_ARGS=--record` | met, 8.2 ps of margin |
| dispatch throughput | 425 M packets/s | 425.17 | rel-5, 2bd34dc, sign-off run (bench `workload`) | met |
| push throughput | 425 M packets/s | 425.17 | rel-5, 2bd34dc, sign-off run (bench `workload` and `split`) | met |
| BIST pass | under 50,000 cycles | 5,172 (RTL), 5,178 to 5,179 (routed netlist) | rel-5, 2bd34dc, `make signoff` (bench `bist`, `make gates-sim`) | met |
| stuck-at bit flagged for its own macro | 20 macros | 20 of 20 in RTL and on the routed netlist | rel-5, 2bd34dc, `make signoff` (bench `bist`, `make gates-sim`) | met |
| grant to `dsp_valid` | at most 5 cycles | 3 on the routed netlist | rel-5, 2bd34dc, `make signoff` (`make gates-sim`) | met |
| cells | plan 50,000, ceiling 100,000 | 56,816 after synthesis, 66,648 placed at the end (fill apart), 8,092 hold buffers at global route | rel-5, 2bd34dc, sign-off run | met |
| scan chains | 16, at most 700 flops | 16 chains of 128 to 541, each flushed on the routed netlist | rel-5, 2bd34dc, `make signoff` (`make scan-sim`) | met |
| outline (locked goal) | die at most 48,373 um2, 2:1 | 311.04 x 155.52 um, 48,372.9 um2; core 306.72 x 153.36 um | rel-5, 2bd34dc, sign-off run (`goals`) | met |
| utilization counting halos | 56% | 55.58% | rel-5, 2bd34dc, `make layout-report` on the sign-off run's parasitics | met |
| SLVT share | at most 35% of cells | 7.77% of 66,577 logic cells | rel-5, 2bd34dc, `make layout-report` | met |
| static IR drop | 2% per rail | 1.76% VSS (12.3 mV), 1.38% VDD, at the bumps of `signoff/hqs.power.toml` | rel-5, 2bd34dc, sign-off run | met, 0.24 points of margin |
| power | none set | 70.72 mW at TT on the bench's workload, 55.63 of it in the macros | rel-5, 2bd34dc, sign-off run | reported |
| port-register skew | within the sign-off bar (58.8 ps at SS) | 47.1 ps, no port register over | rel-5, 2bd34dc, sign-off run | met, 11.7 ps of margin |
| clock-pin slew | 60 ps at TT | 46.37 ps | rel-5, 2bd34dc, sign-off run | met, 13.6 ps of margin |
| slew | 0.32 ns | 0.2987 ns at SS, 0.2347 ns at FF | rel-5, 2bd34dc, sign-off run | met, 21.3 ps of margin |
| capacitance | 23.04 fF | 10.06 fF | rel-5, 2bd34dc, sign-off run | met |
| equivalence, crossings | pass | pass | rel-5, 2bd34dc, sign-off run | met |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | rel-5, 2bd34dc, sign-off run | met |
| coverage | 90% lines and branches | 99.24% lines, 99.05% branches | rel-5, 2bd34dc, sign-off run | met |
| DRC, LVS, antennas, routing | clean | pass: 0 router violations, no judged DRC marker (47,412 markers in rules that stock blocks break too are not judged by sign-off), no LVS short or open (no device extraction: the kit has no LVS deck); antennas: the kit has no rules, and the router's check found none | rel-5, 2bd34dc, sign-off run | met |
| detailed route time | within the 5 h chain | 2 h 39 min at 12 threads, 33.4 GB peak (rel-4: 2 h 53 min) | rel-5, 2bd34dc, `make signoff` | within the chain |
| whole chain from a clean checkout | 5 h | 5 h 04 min: the GDS at 4 h 09 min, the sign-off run to 4 h 40 min, then the netlist simulations, the layout report, the read routes and the hand-off views, with side sessions of 1 to 3 threads beside it; rel-6 (a8fca25) stopped in detailed route on a slower day; the tail from the router's database 41 min 36 s in tail-1 (aceddf6, without the hand-off views' timing sessions) against 72 min 36 s | rel-5, 2bd34dc, `make signoff SIGNOFF_ARGS=--record`; rel-6; tail-1 | missed by 4 min; open |

Runs and their records are in `runs/`.

## Use

Tools needed: the `signoff` command, OpenROAD-flow-scripts (`FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, rumur (`make model` only), Python 3 and Tcl (`tclsh`, installed by
`.ci/run` from Debian's `tcl8.6` where missing).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, beside the flow through a quick global placement (no timing or routability modes, in `build/ci`), `signoff run --early` on it, the floorplan and scan check and the four-state check, then the scan-enable grouping test |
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

## Documents

- `doc/plan.rst`: the specification, with pipeline, floorplan, clocking, reset, scan and BIST plans and the sizes
- `doc/interface.rst`: ports, address map, registers and the outcome where requests meet
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: the integration notes for the GPU top, with the hand-off views and the register map
- `doc/models.rst`, `doc/verification.rst`, `doc/constraints.rst`, `doc/floorplan.rst`
