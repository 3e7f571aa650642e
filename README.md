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

The figures come from run R09: the layout rebuilt by make from a fresh clone
of commit 1def96e and the whole sign-off run on it, with the project's own
check scripts on the same database (run record
[runs/r09_clock_root.rst](runs/r09_clock_root.rst)). The trunk rows come from
the clock report of commit 34b76a2 on that database.
Figures that rest on the typical-only SRAM views are estimates.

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
| Static IR drop per rail | at most 3% | VDD 1.19%, VSS 1.07% (estimate, 3 mW per SRAM) | sign-off ir |
| Slew and capacitance | Liberty and SDC limits | 0 pins over, worst slew 0.266 of 0.32 ns | sign-off electrical |
| DRC, LVS | clean | 0 markers judged; 0 opens, 0 shorts | sign-off drc, lvs |
| Throughput, distinct lines, L = 56 | at most 2.0 cycles per atomic | 2.00 | sign-off bench, goals |
| Read data to write request | at most 7 cycles | 5 (4 by the bench's count) | bench, every atomic |
| Coverage and mutants | 90%; 85% and 70% of mutants | 100% lines and branches; 30 of 30, 19 of 20 | sign-off coverage, mutants |
| Scan chains | every chain shifts | 16 chains, 888 cycles | scan flush |
| Reset | no control output unknown | pass on RTL and netlist | reset check |
| Outline | 1.6:1 from 54% utilization | 298.944 x 186.840 um, 55,854.7 um2; 58.72% after routing | sign-off placement, floorplan check |
| Cells (planned 50,000) | ceiling of 100,000 in the limits | 57,468 at synthesis, LOCKS = 32 | sign-off size |
| Power at TT on the workload | reported | 123.5 mW, 94.4 mW of it SRAMs (estimate) | sign-off power |

## Status

The design is **signed off** by run R09: the whole `signoff run` on the
layout rebuilt from a fresh clone of commit 1def96e ended in SIGNOFF PASS
(28 checks passed, 6 not applicable), and the project's own scripts (scan
flush, reset check, clock report, shares) passed on the same database.
`signoff/pending` is empty. Run R10 then ran `make signoff` from a fresh
clone of commit 8ca44d6: it rebuilt the same layout byte for byte, the own
scripts passed, and the whole sign-off ended in SIGNOFF PASS with the record
check equal to R09's figures ([runs/r10_make_signoff.rst](runs/r10_make_signoff.rst)).
Later commits change only documents. The scripted ECO stage (`make eco`) was
not needed.

Closed:

- Full-size RTL, testbench with 12 runs, Murphi models of the lock protocol,
  synthesis, scan, clock tree, routing and GDS on the frozen outline.
- Every target of the table above, in both modes at SS, TT and FF.
- The clock trunk within the plan's 130 ps to the tap inputs, since the
  clock root now stands beside the clock pin (R09).
- Hand-off views by `make views`: GDS, abstract LEF, netlists, Liberty and
  SPEF at SS, TT and FF (one corner a session), pin list, clock report and
  an SDC for each mode and corner with every value resolved, read back from a
  copy of the views alone ([doc/integration.rst](doc/integration.rst)). The
  delivered SDC gives the flow's worst setup and hold slack in every mode and
  corner, and the timing models are compared with flat timing at SS and FF.
  Built from the R09 layout, check passed, and `make views-check-bad` fails
  on its three bad copies.
- CI (`make ci`) passed on commits 1def96e and 15e9432 in fresh clones with
  an empty environment, in 14 to 15 minutes at 4 threads.

Open and known weaknesses:

- Mutant survivor 105 (an append held one cycle) changes only a delay that the
  interface leaves unbounded, so no bench check can catch it
  ([tb/README.rst](tb/README.rst)).
- The fake RAMs have typical-only timing views and no layout. Paths through
  them, their power and IR drop are estimates, and drc and lvs take them as
  their LEF pins. The drc deck runs on the windows that the command draws
  (114 of 570 in R09).
- The timing models of the views give clock-to-output at nominal delay, 5%
  short of flat timing late and 5% long early, so the top must derate the
  model's cell delays as its own. Their input arcs miss the driver's delay
  into long port nets inside the block, up to 31 ps of setup at SS
  ([doc/integration.rst](doc/integration.rst), section 8).
- The trunk is routed at the least width with double spacing, not at double
  width. The kit allows no width between 0.032 and 0.16 um on M6 and M7, and
  0.16 um wires left a RECTONLY marker where they narrow into a pin.
- The locked limits do not yet hold the frozen outline (298.944 x 186.840 um).
- The port audit of the sign-off command takes most of a whole run (178 of
  181 minutes in R08 on a loaded machine, 80 of 84 in R10 on an idle one).
  The configuration's patience is 5 to leave it room.

## Building and testing

The test command is `make ci`, which runs `.ci/run`: the lock, design, bench
and mutant checks of the sign-off command, synthesis, the flow through global
placement, the equivalence proof of the placed netlist, the early sign-off on
the placed DEF, and the floorplan and scan check with its failing bad case.
`make signoff` rebuilds the layout from the RTL to GDS, runs the project's
own checks and their bad cases, which must fail, and then the whole sign-off.
The sign-off's faults check plants a fault for each own check in a copy of
the project and its build, as listed at the end of `signoff/amo_proxy.toml`.
`make views` writes the hand-off views. `make model` runs the Murphi models of
the lock protocol (outside CI).

| Target | Result |
| --- | --- |
| `make synth` | `build/synth/amo_proxy.v` and cell counts by unit |
| `make floorplan`, `place`, `cts`, `route`, `final` | `build/pnr/N_stage.odb`, with DEF, netlist, timing report and picture |
| `make eco` | the scripted ECO stage on the routed database |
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
| [runs/README.rst](runs/README.rst) | run table and run records |
| [model/README.rst](model/README.rst) | Murphi models and their findings |
| [tb/README.rst](tb/README.rst) | testbench runs |
