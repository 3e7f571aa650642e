# amo_proxy: remote atomics proxy

`amo_proxy` is the remote atomics proxy of one edge port of a memory-fabric
switch. It takes PCIe-style AtomicOps (FetchAdd, Swap and CompareSwap) from a
256-bit credited request link, locks the cache line with a locked read on the
512-bit local-host interface, computes the result in eight 64-bit ALU lanes,
writes the line back with byte enables and returns the original value on a
256-bit credited completion link. It tracks 256 requests with 32 locked
sequences in flight and is built flat in ASAP7 at 1.0 GHz with 16 SRAM macros
and about 57,000 standard cells.

![Layout](doc/layout.png)

## Targets and results

The figures come from run R06 (commit 37f775d) unless the column names R05
(commit 6cada01); the runs are listed in [runs/README.rst](runs/README.rst).
They are the layout's own extracted timing, the project's own check scripts
and the sign-off command's checks. Figures that rest on the typical-only SRAM
views are estimates.

| Target | Limit | Measured | Judged by |
| --- | --- | --- | --- |
| Setup, every mode and corner | met | SS functional WNS +36.7 ps, TNS 0 | layout report; sign-off slack, 42 of 42 items in R05 and R06 |
| Hold, every mode and corner | met | FF WNS +9.8 ps | layout report; sign-off slack |
| Clock insertion, flops and SRAM pins | at most 350 ps | 291.8 to 324.0 ps at SS | clock report |
| Skew across flops | at most 80 ps | 32.2 ps at SS | clock report |
| Port registers | within 30 ps of their mean | 15.9 ps | clock report |
| SRAM clock offset (plan) | 35 to 65 ps early | 45.6 to 53.7 ps early | clock report |
| Hold buffers | under 10% of cell area | 6.58% | shares |
| SLVT cells | at most 25% | 2.53% | shares |
| Static IR drop per rail | at most 3% | R05: 1.19% VDD, 1.07% VSS (estimate) | sign-off ir |
| Throughput, distinct lines, L = 56 | at most 2.0 cycles per atomic | 2.00 | bench |
| Read data to write request | at most 7 cycles | 5 (4 by the bench's count) | bench, every atomic |
| DRC, LVS | clean | R05: pass, pass | sign-off drc, lvs |
| Slew, capacitance | Liberty and SDC limits | R05: 59 scan-enable pins over; R06: 13 of 13 items pass | sign-off electrical |
| Outline | 1.6:1 from 54% utilization | 298.944 x 186.840 um, 1.600:1, 54.0% | floorplan check |
| Cells (planned 50,000) | at most 100,000 | 57,468 at synthesis, LOCKS = 32 | sign-off size |

## Status

The design is **not signed off**: no complete sign-off run has been made on
the final layout (R06, commit 37f775d).

Closed:

- The full-size RTL passes the testbench (10 runs, including the eight
  Murphi counterexamples as directed cases), with 2.00 cycles per atomic at
  a 56-cycle host latency, 100% line and branch coverage and both mutant bars
  (28 of 30, 18 of 20).
- The layout is routed and merged to GDS on the frozen outline, with no router
  DRC marker, and meets every clock, hold-buffer, SLVT and utilization target
  of the project's own scripts.
- `make views` writes the hand-off views of the final layout and reads each
  of them back (section 6 of [doc/integration.rst](doc/integration.rst)).
- The whole sign-off run of R05 passed lock, size, design, structure,
  coverage, crossings, placement, equiv, rtl, grid, lvs, bench, gatesim,
  power, slack (42 of 42), corners, macros, routing and ir.

Open:

- R05 failed the electrical check on 59 scan-enable pins (0.392 ns against
  0.32 ns). R06 repairs them (run record R06): its sign-off checks passed
  electrical (13 of 13), parasitics and slack (42 of 42), while its clocks
  check had not ended when these figures were taken.
- The checks of R05 that read the constraints in full (sdc, constrained,
  exceptions, clocks) and drc and mutants had not ended when these figures
  were taken. The R04 run, on an earlier layout of the same RTL and
  constraints, passed drc and mutants.
- The scan flush and the four-state reset check were last run on R05's
  netlist.
- The locked limits do not yet hold the frozen outline (298.944 x 186.840 um).

## Building and testing

The test command is `make ci`, which runs `.ci/run`: the lock, design, bench
and mutant checks of the sign-off command, synthesis, the flow through global
placement, the equivalence proof of the placed netlist, the early sign-off on
the placed DEF, and the floorplan and scan check with its failing bad case.
`make signoff` rebuilds the layout from the RTL to GDS and runs the whole
sign-off. `make model` runs the Murphi models of the lock protocol (outside CI).

| Target | Result |
| --- | --- |
| `make synth` | `build/synth/amo_proxy.v` and cell counts by unit |
| `make floorplan`, `place`, `cts`, `route`, `final` | `build/pnr/N_stage.odb`, with DEF, netlist, timing report and picture |
| `make eco` | the scripted ECO stage on the routed database |
| `make checks` | scan flush, four-state reset check, clock report, shares |
| `make views` | hand-off views in `build/views`: GDS, LEF, netlists, Liberty and SPEF for each corner, pin list, SDC, clock report |
| `make signoff` | the full sign-off run of `signoff/amo_proxy.toml` |

A stage is redone when the content of its inputs changes. `build/` may be a
link to a cache folder.

The project needs the installed sign-off command (`signoff`), OpenROAD,
KLayout, Verilator, Python 3, rumur (for `make model`) and the four
implementation tools listed, with their versions and the step that each runs,
in [tools/README.rst](tools/README.rst).

## Documents

| Document | Content |
| --- | --- |
| [doc/plan.rst](doc/plan.rst) | the plan: units, memories, budgets, clocking, floorplan |
| [doc/interface.rst](doc/interface.rst) | ports, packet formats, registers, ordering rules |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | notes for the port integrator |
| [runs/README.rst](runs/README.rst) | run table and run records |
| [model/README.rst](model/README.rst) | Murphi models and their findings |
| [tb/README.rst](tb/README.rst) | testbench runs |
