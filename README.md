# Rasalhague-HQS (hqs)

hqs is the hardware device-queue scheduler of one compute partition of a GPU. Producers write 64-byte dispatch
packets over a 256-bit AXI4 write slave into ring queues of eight slots, kept in 16 SRAM macros. A strict-priority,
round-robin arbiter with reservation credits grants one queue every two cycles, and the packet leaves on a 512-bit
valid/ready port. A 512-entry tracker returns credits on completion. Descriptors, status and memory BIST of all 20
macros are reached over APB. The block is one flat ASAP7 level at 850 MHz with ``NUM_QUEUES`` = 48.

![routed layout](runs/hqs_routed.png)

**Status: signed off (SIGNOFF PASS, run eco-2).** The block is fully routed with no router violation, streamed
to GDS and run through the whole sign-off in all three modes after two ECO rounds on the routed database: flavor
swaps (run eco-1), then a buffer on the one net still over its slew limit, with only the changed nets routed
again (run eco-2). All 28 groups that apply pass, among them setup (+11.4 ps at SS), hold (+6.6 ps at FF),
slew (0.3189 ns at SS against 0.32), port-register skew (51.9 ps against 58.8), routing, DRC, LVS, IR drop,
power, equivalence, crossings and the bench on the netlist; `signoff/pending` is empty. The project's own scan,
BIST and four-state checks pass on the routed netlist. Open: the layout is still on the 315.36 x 157.68 um die,
not the derived outline below.

**RTL freeze** is declared at commit 72855b3: a later RTL change needs a reason from a report, a review or a
failing test. The outline for the frozen RTL is a 306.72 x 153.36 um core in a 311.04 x 155.52 um die, 2:1 at
56% utilization counting halos (plan, section Status).

## Targets

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| core clock at SS, setup | 1.176 ns, 35 ps uncertainty, 5% OCV | +11.4 ps in func, +11.7 in bist; shift +301 ps; extracted, complete route | eco-2, flow of 63c19ee, `signoff run` | met |
| hold | 8 ps uncertainty, FF | +6.6 ps worst over the three modes, extracted | eco-2, flow of 63c19ee, `signoff run` | met |
| dispatch throughput | 425 M packets/s | 425.17 | bench `workload`, dc4a3a4 | met |
| push throughput | 425 M packets/s | 425.17 | bench `workload` and `split`, dc4a3a4 | met |
| BIST pass | under 50,000 cycles | 5,172 (RTL), 5,179 (routed netlist) | bench `bist`, dc4a3a4; `make gates-sim` on eco-2, flow of 63c19ee | met |
| stuck-at bit flagged for its own macro | 20 macros | 20 of 20 in RTL and on the routed netlist | bench `bist`, dc4a3a4; `make gates-sim` on eco-2, flow of 63c19ee | met |
| grant to `dsp_valid` | at most 5 cycles | 3 on the routed netlist | `make gates-sim` on eco-2, flow of 63c19ee | met |
| cells | plan 50,000, ceiling 100,000 | 56,816 after synthesis, 62,700 placed at the end (taps and fill apart) | eco-2, flow of 63c19ee, `signoff run` | met |
| scan chains | 16, at most 700 flops | 16 chains of 128 to 541, each flushed on the routed netlist | `make scan-sim` on eco-2, flow of 63c19ee | met |
| utilization counting halos | 56% | 53.5% on the final layout (315.36 x 157.68 um die) | `make layout-report` on eco-2, flow of 63c19ee | below the goal: the derived outline (outline-1) gives 55.1% |
| outline | 2:1 at 56% counting halos | derived: 311.04 x 155.52 um die (core 306.72 x 153.36), 55.1% at global route with no overflow; route-3 still on a 315.36 x 157.68 um die | outline-1, flow of 82e4c58 | derived; global route only |
| SLVT share | at most 35% of cells | 8.0% of 62,629 logic cells | `make layout-report` on eco-2, flow of 63c19ee | met |
| static IR drop | 2% per rail | 1.74% (12.2 mV), at the bumps of `signoff/hqs.power.toml` | eco-2, flow of 63c19ee, `signoff run` | met |
| power | none set | 70.14 mW at TT on the bench's workload, 55.6 of it in the macros | eco-2, flow of 63c19ee, `signoff run` | reported |
| port-register skew | within the sign-off bar (58.8 ps at SS) | 51.9 ps, no port register over | eco-2, flow of 63c19ee, `signoff run` | met |
| slew | 0.32 ns | 0.3189 ns at SS, 0.2755 ns at FF, no pin over (eco-1: 0.353 ns at 16 sinks of one net, now buffered) | eco-2, flow of 63c19ee, `signoff run` | met |
| equivalence, crossings | pass | pass (synthesis against the final netlist; 121 crossings) | eco-2, flow of 63c19ee, `signoff run` | met |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff function checks, dc4a3a4 | met |
| coverage | 90% lines and branches | 99.24% lines, 99.05% branches | signoff function checks, dc4a3a4 | met |
| DRC, LVS, antennas, routing | clean | pass: 0 router violations, no judged DRC marker in the 103 windows of 512 that the deck drew (61,657 markers in 18 rules that stock blocks break too are not judged by sign-off), no LVS short or open (no device extraction: the kit has no LVS deck); antennas: the kit has no rules, and the router's check found none | eco-2, flow of 63c19ee, `signoff run` | met |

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
| `make eco-swap` | flavor swaps alone on the routed database (port-register skew, slew drivers, setup), no wire moved, then the finish stages again |
| `make eco` | a repair round on the routed database (port-register skew, slew, setup and hold, against its own extraction), the changed nets routed again, then the finish stages again; `ECO_DRY=1 make eco-round` stops before routing; `ECO_ROUTE=steps` routes one router pass at a time |
| `make eco-split` | the flavor swaps, then a buffer on each net still over its slew limit, only the changed nets routed again (one incremental router pass, then marker passes), then the finish stages; run eco-2, not in the release chain |
| `make scan-sim`, `gates-sim`, `layout-report` | the own checks on the final netlist and layout: every chain flushed, BIST with a stuck bit in each macro and the grant to `dsp_valid` latency, utilization, SLVT share, port-register arrivals and clock slew; each has a `-selftest` |
| `make power-sources` | rewrites `signoff/hqs.power.toml`, the bump points, from the floorplan |
| `make signoff` | the release: `make layout`, then `signoff run signoff/hqs.toml` and the own checks; `SIGNOFF_ARGS=--record` records the figures. From a clean checkout it is the one command that makes every layout figure below |

## Documents

- `doc/plan.rst`: the specification, with pipeline, floorplan, clocking, reset, scan and BIST plans and the sizes
- `doc/interface.rst`: ports, address map, registers and the outcome where requests meet
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/models.rst`, `doc/verification.rst`, `doc/constraints.rst`, `doc/floorplan.rst`
