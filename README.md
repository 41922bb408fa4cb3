# Rasalhague-HQS (hqs)

hqs is the hardware device-queue scheduler of one compute partition of a GPU. Producers write 64-byte dispatch
packets over a 256-bit AXI4 write slave into ring queues of eight slots, kept in 16 SRAM macros. A strict-priority,
round-robin arbiter with reservation credits grants one queue every two cycles, and the packet leaves on a 512-bit
valid/ready port. A 512-entry tracker returns credits on completion. Descriptors, status and memory BIST of all 20
macros are reached over APB. The block is one flat ASAP7 level at 850 MHz with ``NUM_QUEUES`` = 48.

![routed layout](runs/hqs_routed.png)

**Status: not signed off. Release 1.0 is not made.** The release chain at commit bd1c390 ran from a clean
checkout (run rel-4): `make signoff SIGNOFF_ARGS=--record` took the frozen RTL to a routed, filled GDS on the frozen
outline (a 311.04 x 155.52 um die, 48,372.9 um2 against the locked goal of at most 48,373) in 4 h 22 min, and its
sign-off run in all three modes at SS, TT and FF ended in SIGNOFF FAIL on two classes, both listed in
`signoff/pending`: the slew at 31 to 42 sinks of one 103-pin logic net (0.3516 ns at FF against 0.32), which the
route strung out as it had rel-3's scan-enable leaf, and hold at 3 to 6 write-data port registers (-4.46 ps at TT),
left short by the post-route round that brought those registers inside the port-register skew window. rel-3's
scan-enable miss is gone (24-flop leaves), and with the hold margin aimed at the macros the block has 8,624 hold
buffers against 13,567. Every other group passes, and so do the own checks on the routed netlist. Setup has
4.4 ps of margin. Two flow changes made after the run address the two misses before routing (a 32-sink fanout
limit in the flow's SDC, commit 98ef190, and delay buffers ahead of clock gates with early port registers at the
tree stage, commit c7d8a62); each was run on rel-4's databases up to its own stage only, not through routing. A
release needs a record run of the chain that passes, then `make release` on the same build. The hand-off views
(GDS, abstract LEF, late and early Liberty views, netlist, SPEF, stand-alone SDC per mode and corner, pin order and
register map) of rel-4's layout were built and read back by the chain's `make handoff` on the record run's
parasitics, and every check passed (Liberty views within 1.8 ps of the flat block at 262 compared slacks, per-corner
SDCs within 0.01 ps at 324); `doc/integration.rst` describes them. The whole `make signoff` took 5 h 03 min, 3 min
over the 5 h aimed at.

**RTL freeze** is declared at commit 72855b3: a later RTL change needs a reason from a report, a review or a
failing test. The outline for the frozen RTL is a 306.72 x 153.36 um core in a 311.04 x 155.52 um die, 2:1 at
56% utilization counting halos (plan, section Status); it is the flow's default, and `make flow-check` holds the
die and core to it.

## Targets

| target | limit | measured | run, commit, command | state |
|---|---|---|---|---|
| core clock at SS, setup | 1.176 ns, 35 ps uncertainty, 5% OCV | +4.4 ps in func, +4.5 in bist, +279.2 in shift; extracted | rel-4, bd1c390, `make signoff SIGNOFF_ARGS=--record` | met, 4.4 ps of margin |
| hold | 8 ps uncertainty, FF (sign-off reads every corner) | -4.46 ps at TT and -3.97 at FF in func and shift (-2.74 / -3.91 in bist) at 3 to 6 write-data port registers; +0.94 at SS | rel-4, bd1c390, `make signoff SIGNOFF_ARGS=--record` | missed, in `signoff/pending` |
| dispatch throughput | 425 M packets/s | 425.17 | rel-4, bd1c390, sign-off run (bench `workload`) | met |
| push throughput | 425 M packets/s | 425.17 | rel-4, bd1c390, sign-off run (bench `workload` and `split`) | met |
| BIST pass | under 50,000 cycles | 5,172 (RTL), 5,178 to 5,179 (routed netlist) | rel-4, bd1c390, `make signoff` (bench `bist`, `make gates-sim`) | met |
| stuck-at bit flagged for its own macro | 20 macros | 20 of 20 in RTL and on the routed netlist | rel-4, bd1c390, `make signoff` (bench `bist`, `make gates-sim`) | met |
| grant to `dsp_valid` | at most 5 cycles | 3 on the routed netlist | rel-4, bd1c390, `make signoff` (`make gates-sim`) | met |
| cells | plan 50,000, ceiling 100,000 | 56,816 after synthesis, 66,722 placed at the end (fill apart), 8,624 hold buffers at global route | rel-4, bd1c390, sign-off run | met |
| scan chains | 16, at most 700 flops | 16 chains of 128 to 541, each flushed on the routed netlist | rel-4, bd1c390, `make signoff` (`make scan-sim`) | met |
| outline (locked goal) | die at most 48,373 um2, 2:1 | 311.04 x 155.52 um, 48,372.9 um2; core 306.72 x 153.36 um | rel-4, bd1c390, sign-off run (`goals`) | met |
| utilization counting halos | 56% | 55.67% | rel-4, bd1c390, `make layout-report` on the record run's parasitics | met |
| SLVT share | at most 35% of cells | 7.94% of 66,651 logic cells | rel-4, bd1c390, `make layout-report` | met |
| static IR drop | 2% per rail | 1.76% VSS (12.3 mV), 1.45% VDD, at the bumps of `signoff/hqs.power.toml` | rel-4, bd1c390, sign-off run | met, 0.24 points of margin |
| power | none set | 70.85 mW at TT on the bench's workload, 55.63 of it in the macros | rel-4, bd1c390, sign-off run | reported |
| port-register skew | within the sign-off bar (58.8 ps at SS) | 48.8 ps, no port register over | rel-4, bd1c390, sign-off run | met, 10.0 ps of margin |
| clock-pin slew | 60 ps at TT | 43.69 ps | rel-4, bd1c390, sign-off run | met |
| slew | 0.32 ns | 0.3313 ns at SS, 0.3516 ns at FF at 31 to 42 sinks of one 103-pin logic net (rel-3's scan-enable miss met) | rel-4, bd1c390, sign-off run | missed, in `signoff/pending` |
| capacitance | 23.04 fF | 11.98 fF | rel-4, bd1c390, sign-off run | met |
| equivalence, crossings | pass | pass (640 outputs and 8,262 registers against synthesis; 121 crossings) | rel-4, bd1c390, sign-off run | met |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | rel-4, bd1c390, sign-off run | met |
| coverage | 90% lines and branches | 99.24% lines, 99.05% branches | rel-4, bd1c390, sign-off run | met |
| DRC, LVS, antennas, routing | clean | pass: 0 router violations, no judged DRC marker (48,051 markers in rules that stock blocks break too are not judged by sign-off), no LVS short or open (no device extraction: the kit has no LVS deck); antennas: the kit has no rules, and the router's check found none | rel-4, bd1c390, sign-off run | met |
| detailed route time | within the 5 h chain | 2 h 53 min at 12 threads, 34.1 GB peak (rel-3: 3 h 01 min) | rel-4, bd1c390, `make signoff` | within the chain |
| whole chain from a clean checkout | 5 h | 5 h 03 min: the GDS at 4 h 22 min, the sign-off run to 4 h 46 min, then the layout report, the read routes and the hand-off views, with side sessions of 1 to 3 threads beside it | rel-4, bd1c390, `make signoff SIGNOFF_ARGS=--record` | missed by 3 min |

Runs and their records are in `runs/`.

## Use

Tools needed: the `signoff` command, OpenROAD-flow-scripts (`FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, rumur (`make model` only) and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, beside the flow through a quick global placement (no timing or routability modes, in `build/ci`), `signoff run --early` on it, the floorplan and scan check and the four-state check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow stages, each restarting from the stage that changed, on the frozen outline and on the 12 threads that the Makefile pins (`THREADS`) |
| `make layout` | the release layout: the flow through detailed route and filler, the flavor-swap round on the routed database (no cell moves, no wire), then filler, the final report and the GDS |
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
| `make signoff` | the release: `make layout`, then `signoff run signoff/hqs.toml` and the own checks, the layout report, the read routes and the hand-off views; `SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars, which compare the figures with that record, so the two are separate runs. From a clean checkout it is the one command that makes every layout figure below |
| `make release` | `signoff run --release` on the layout already built, into `build/signoff-release/`, after a record run whose `runs/signoff.csv` is committed |

## Documents

- `doc/plan.rst`: the specification, with pipeline, floorplan, clocking, reset, scan and BIST plans and the sizes
- `doc/interface.rst`: ports, address map, registers and the outcome where requests meet
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: the integration notes for the GPU top, with the hand-off views and the register map
- `doc/models.rst`, `doc/verification.rst`, `doc/constraints.rst`, `doc/floorplan.rst`
