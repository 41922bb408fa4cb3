# Rasalhague-HQS (hqs)

hqs is the hardware device-queue scheduler of one compute partition of a GPU. Producers write 64-byte dispatch
packets over a 256-bit AXI4 write slave into ring queues of eight slots, kept in 16 SRAM macros. A strict-priority,
round-robin arbiter with reservation credits grants one queue every two cycles, and the packet leaves on a 512-bit
valid/ready port. A 512-entry tracker returns credits on completion. Descriptors, status and memory BIST of all 20
macros are reached over APB. The block is one flat ASAP7 level at 850 MHz with ``NUM_QUEUES`` = 48.

![placed layout](runs/hqs_placed.png)

**Status: not signed off.** The clock tree and global route meet setup and hold at the flow's estimates with no
overflow (runs cts-2 and grt-1). Detailed routing did not finish: after three iterations of 67, 100 and 91 minutes
it had 6,746 violations left (run route-1), so no GDS and no whole sign-off run exist yet. The west-edge pins were
found off their tracks in that run and are fixed in the floorplan script.

**RTL freeze** is declared at commit 72855b3: a later RTL change needs a reason from a report, a review or a
failing test. The outline for the frozen RTL is a 306.72 x 153.36 um core in a 311.04 x 155.52 um die, 2:1 at
56% utilization counting halos (plan, section Status).

## Targets

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| core clock at SS, setup | 1.176 ns, 35 ps uncertainty, 5% OCV | +0.30 ps at global route, propagated clocks | grt-1, flow c46d7c4 | open: not routed |
| hold | 8 ps uncertainty, FF | +20.0 ps with the flow's 20 ps margin at global route | grt-1, flow c46d7c4 | open: not routed |
| dispatch throughput | 425 M packets/s | 425.17 | bench `workload`, dc4a3a4 | met |
| push throughput | 425 M packets/s | 425.17 | bench `workload` and `split`, dc4a3a4 | met |
| BIST pass | under 50,000 cycles | 5,172 (RTL), 5,179 (placed netlist) | bench `bist`, dc4a3a4; `make gates-sim`, cbeb520 | met; routed netlist open |
| stuck-at bit flagged for its own macro | 20 macros | 20 of 20 in RTL and on the placed netlist | bench `bist`, dc4a3a4; `make gates-sim`, cbeb520 | met; routed netlist open |
| grant to `dsp_valid` | at most 5 cycles | 3 on the placed netlist | `make gates-sim`, cbeb520 | met; routed netlist open |
| cells | plan 50,000, ceiling 100,000 | 56,836 after synthesis, 68,530 after global route | place-2, 72855b3; grt-1, flow c46d7c4 | met |
| scan chains | 16, at most 700 flops | 16 chains of 128 to 541, each flushed on the placed netlist | place-2, 72855b3; `make scan-sim`, cbeb520 | met; routed netlist open |
| utilization counting halos | 56% | 51.6% placed, 54.8% with repair allowance | place-2, 72855b3 | open: final layout |
| outline | 2:1 at 56% counting halos | derived: 311.04 x 155.52 um die (core 306.72 x 153.36); layouts so far on a 315.36 x 157.68 um die | grt-1 cell area, flow c46d7c4 | derived, not yet used by a run |
| SLVT share | at most 35% of cells | 8.1% after the tree | `make layout-report` on cts-2's tree, cbeb520 | open: final layout |
| static IR drop | 2% per rail | 1.33% (VSS) estimated on the floorplan | place-1, store path of 49b2830 at 64 queues | open: final layout |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff function checks, dc4a3a4 | met |
| coverage | 90% lines and branches | 99.24% lines, 99.05% branches | signoff function checks, dc4a3a4 | met |
| DRC, LVS, antennas, routing | clean | not run; 6,746 router violations after iteration 2 of detailed routing | route-1, flow c46d7c4 | open |

Runs and their records are in `runs/`.

## Use

Tools needed: the `signoff` command, OpenROAD-flow-scripts (`FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, rumur (`make model` only) and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, beside the flow through a quick global placement (no timing or routability modes, in `build/ci`), `signoff run --early` on it, the floorplan and scan check and the four-state check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow stages, each restarting from the stage that changed (`THREADS`, default 8) |
| `make model`, `make model-selftest` | the Murphi models of the ring protocol and of the pipeline |
| `make sim` | the testbench runs outside sign-off |
| `make xprop`, `make xprop-selftest` | Icarus four-state check of the synthesized netlist |
| `make eco` | a repair round on the routed database against the sign-off run's parasitics, then the finish stages again |
| `make scan-sim`, `gates-sim`, `layout-report` | the own checks on the final netlist and layout: every chain flushed, BIST with a stuck bit in each macro and the grant to `dsp_valid` latency, utilization, SLVT share, port-register arrivals and clock slew; each has a `-selftest` |
| `make power-sources` | rewrites `signoff/hqs.power.toml`, the bump points, from the floorplan |
| `make signoff` | the whole flow, `signoff run signoff/hqs.toml`, then the own checks; `SIGNOFF_ARGS=--record` records the figures |

## Documents

- `doc/plan.rst`: the specification, with pipeline, floorplan, clocking, reset, scan and BIST plans and the sizes
- `doc/interface.rst`: ports, address map, registers and the outcome where requests meet
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/models.rst`, `doc/verification.rst`, `doc/constraints.rst`, `doc/floorplan.rst`
