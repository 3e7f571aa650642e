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

## Release 1.0

Release 1.0 is commit a218404, tagged `v1.0`. Run R13 was `make release` from
a fresh clone of that commit with an empty environment. It rebuilt the layout
from the RTL to GDS, ran the project's own checks and their bad cases, wrote
the hand-off views and passed their read-back check and its bad cases, and ran
`signoff run signoff/amo_proxy.toml --release`, which ended in **SIGNOFF
PASS** with nothing open (30 checks passed, 4 had nothing to judge, 94
minutes). Run R12 was `make signoff` from another fresh clone of the same
commit, with `--record`, and also ended in SIGNOFF PASS (29 checks passed,
faults 14 of 14). `signoff/pending` is empty. Later commits change only
documents and run records. What 1.0 holds, how to rebuild it and its known
weaknesses are in [doc/release.rst](doc/release.rst), and the run records are
[runs/r13_release.rst](runs/r13_release.rst) and
[runs/r12_make_signoff.rst](runs/r12_make_signoff.rst). No sign-off item is
open at 1.0. The known weaknesses, none of them a failed check, are listed
under Status below.

## Targets and results

The figures come from run R13 on commit a218404: the sign-off figures from
its report, the others from the own checks of the same make run. R12 gave the
same figures. Figures that rest on the typical-only SRAM views or on the
assumed SRAM power are estimates.

| Target | Limit | Measured | Judged by |
| --- | --- | --- | --- |
| Setup, func and shift at SS, TT and FF | met | worst func SS +51.4 ps, TNS 0 in every mode and corner | sign-off slack, 42 of 42 |
| Hold, func and shift at SS, TT and FF | met | worst FF +9.8 ps | sign-off slack |
| Clock insertion, flops and SRAM pins | at most 350 ps | 263.8 to 297.2 ps at SS | clock report |
| Trunk, pin to tap input (plan) | 130 ps | 122.9 to 128.4 ps at SS | clock report |
| Skew across flops | at most 80 ps | 33.4 ps at SS | clock report; sign-off 30.9 ps |
| Port registers | within 30 ps of their mean | 17.4 ps at SS; sign-off 11.6 ps (1,841 registers) | clock report; sign-off clocks |
| Clock-pin slew at TT | at most 60 ps | 42.6 ps | sign-off clocks |
| SRAM clock offset (plan) | 35 to 65 ps early | 48.7 to 56.7 ps early | clock report |
| Hold buffers | under 10% of cell area | 6.02% | shares |
| SLVT cells | at most 25% | 2.62% | shares |
| Static IR drop per rail | at most 3% | VDD 1.16%, VSS 0.93% (estimate) | sign-off ir |
| Slew and capacitance | Liberty and SDC limits | 0 pins over, worst slew 0.266 of 0.32 ns | sign-off electrical |
| DRC, LVS | clean | 0 markers judged; 0 opens, 0 shorts | sign-off drc, lvs |
| Antenna | no violation | not applicable: the kit's LEF has no antenna rules, so check_antennas has nothing to judge | sign-off antenna |
| Throughput, distinct lines, L = 56 | at most 2.0 cycles per atomic | 2.00 | sign-off bench, goals |
| Read data to write request | at most 7 cycles | 5 (4 by the bench's count) | bench, every atomic |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 30 of 30, 19 of 20 | sign-off coverage, mutants |
| Planted faults | each caught | 14 of 14 (8 review hazards, 6 own-check bad inputs) | sign-off faults |
| Scan chains | every chain shifts | 16 chains, 888 cycles | scan flush |
| Reset | no control output unknown | pass on RTL and netlist | reset check |
| Outline | 298.944 x 186.840 um, 55,854.0 to 55,855.5 um2 | 55,854.7 um2; 58.72% utilization after routing | sign-off goals, placement; floorplan check |
| Cells (planned 50,000) | ceiling of 100,000 in the limits | 57,468 at synthesis, LOCKS = 32 | sign-off size |
| Power at TT on the workload | reported | 77.7 mW, 48.6 mW of it SRAMs (estimate) | sign-off power |

The SRAM power is assumed: each SRAM draws 0.6 mW idle plus 2.4 mW times its
accesses per cycle on the workload, and the configuration adds to each SRAM
cell the least figure that lifts every instance above that basis
(doc/plan.rst section 8), which `make sram-power-check` confirmed after the
run. Antenna is not applicable because the kit's LEF has no antenna rules.

## Status

Closed:

- Full-size RTL, testbench with 12 runs, Murphi models of the lock protocol,
  synthesis, scan, clock tree, routing and GDS on the frozen outline, which
  the locked limits now hold as a goal.
- Every target of the table above, in both modes at SS, TT and FF.
- The SRAM power basis of the plan, measured by `make sram-rates` and applied
  by the configuration (R11, confirmed in R12 and R13).
- Planted faults: the hazards of the design reviews and a bad input of each
  own check, all caught in sign-off's faults check
  ([doc/design_review.rst](doc/design_review.rst)).
- The testbench draws the same random stimulus in the simulator and in
  sign-off's build ([tb/README.rst](tb/README.rst), section 7).
- Hand-off views by `make views`: GDS, abstract LEF, netlists, Liberty and
  SPEF at SS, TT and FF, a resolved SDC for each mode and corner that loads
  with the views alone, pin list, clock report and the models against flat
  timing, each read back from a clean folder
  ([doc/integration.rst](doc/integration.rst)).
- CI (`make ci`) passed on commit a218404 in a fresh clone with an empty
  environment, in 10 minutes at 4 threads.

Open and known weaknesses:

- Mutant survivor 105 (an append held one cycle) changes only a delay that the
  interface leaves unbounded, so no bench check can catch it
  ([tb/README.rst](tb/README.rst)).
- The fake RAMs have typical-only timing views and no layout. Paths through
  them, their power and the IR drop are estimates, and drc and lvs take them
  as their LEF pins. The drc deck runs on the windows that the command draws
  (114 of 570 in R13).
- The timing models give clock-to-output at nominal delay, 5% off flat
  timing, and their input arcs leave out the driver's load on long port nets
  inside the block, up to 31 ps of setup at SS (doc/integration.rst,
  section 8).
- Two planted faults are caught narrowly: the counter-queue one by the
  block's own assertion rather than a bench check, and the overtaking one by
  two completions over the limit (doc/design_review.rst, section 3).
- LNK spills and refills free IDs once each per two atomics in distinct-line
  traffic, where the plan expected it idle. This costs power alone.
- A register that reloads in every cycle after reset could lose its reset
  without the reset check noticing; only registers that hold their value are
  clearly caught (found by reasoning, not by a run).
- The trunk is routed at the least width with double spacing, not at double
  width. The kit allows no width between 0.032 and 0.16 um on M6 and M7, and
  0.16 um wires left a RECTONLY marker where they narrow into a pin.
- The port audit of the sign-off command takes most of a whole run
  (83 of 94 minutes in R13). The configuration's patience is 5 to leave
  it room.

## Building and testing

The test command is `make ci`, which runs `.ci/run`: the lock, design, bench
and mutant checks of the sign-off command, synthesis, the flow through global
placement, the equivalence proof of the placed netlist, the early sign-off on
the placed DEF, and the floorplan and scan check with its failing bad case.
`make signoff` rebuilds the layout from the RTL to GDS, runs the project's
own checks and their bad cases, which must fail, and then the whole sign-off.
The sign-off's faults check plants a fault for each own check in a copy of
the project and its build, as listed at the end of `signoff/amo_proxy.toml`.
`make views` writes the hand-off views. `make release` does what `make
signoff` does, writes and checks the views, and runs the sign-off under the
release bars. `make model` runs the Murphi models of the lock protocol
(outside CI).

| Target | Result |
| --- | --- |
| `make synth` | `build/synth/amo_proxy.v` and cell counts by unit |
| `make floorplan`, `place`, `cts`, `route`, `final` | `build/pnr/N_stage.odb`, with DEF, netlist, timing report and picture |
| `make fix` | scripted fixes on the routed 1.0 database |
| `make checks` | scan flush, four-state reset check, clock report, shares |
| `make checks-bad`, `check-floorplan-bad` | the bad cases of the own checks, each passing when its check fails |
| `make views` | hand-off views in `build/views`: GDS, LEF, netlists, Liberty and SPEF for each corner, pin list, SDC for each mode and corner, clock report, models against flat timing |
| `make views-check-bad` | the bad cases of the views' read-back check |
| `make signoff` | the own checks, their bad cases and the full sign-off run of `signoff/amo_proxy.toml` |
| `make release` | the same with the hand-off views and their check, under the release bars |

A stage is redone when the content of its inputs changes. `build/` may be a
link to a cache folder. With `AS_BUILT=1` the own checks read the build as it
stands and never remake a stage, as in the copies of the faults check.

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
| [doc/release.rst](doc/release.rst) | release 1.0: contents, rebuilding, sign-off, known weaknesses |
| [runs/README.rst](runs/README.rst) | run table and run records |
| [model/README.rst](model/README.rst) | Murphi models and their findings |
| [tb/README.rst](tb/README.rst) | testbench runs |
