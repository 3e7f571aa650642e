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

## Release 1.1

Release 1.1 is commit 476d0b1, tagged `v1.1`. It is release 1.0 with one
functional change, made as an ECO on the routed 1.0 database: an atomic
whose address enabled windows hold, but none of them with its kind
permitted, now completes with completer abort (CA) instead of unsupported
request (UR). The decode order is in
[doc/interface.rst](doc/interface.rst), section 4.1. The 1.0 sources are
unchanged, and `make` still rebuilds the 1.0 layout byte for byte. The change
lives as patches in [eco/](eco/README.rst), which make applies to a copy of
the sources, and as a scripted layout stage on the 1.0 database that adds 87
cells, removes 3, moves and resizes none and routes 201 nets again
([doc/eco.png](doc/eco.png) shows the new cells).

Run R16 was `make release` from a fresh clone of commit 476d0b1 with an
empty environment and an empty build folder. It rebuilt the 1.0 layout to
the released hashes, made the ECO with the same DEF as R15, wrote the
hand-off views and passed their check and its five bad cases, and ended in
**SIGNOFF PASS** under `--release` with 31 checks passed, among them record
(18 of 18 against `runs/signoff.csv`), faults (13 of 13) and goals (8 of 8);
antenna, rebuilt and levels had nothing to judge. It took 129 minutes at 8
threads. Run R17 repeated it on a replaced machine with the same result
([runs/r17_release_repeat.rst](runs/r17_release_repeat.rst)). Run R15 was `make -j2 signoff` with `--record`
from a fresh clone of c905520, the same design: both configurations ended in
**SIGNOFF PASS**, 1.0 with 29 checks passed and 1.1 with 30, among them
frozen, goals and 13 of 13 planted faults. `signoff/pending` is empty. Later
commits change only documents and run records. What 1.1 holds, how to
rebuild it and its known weaknesses are in
[doc/release.rst](doc/release.rst), and the run records are
[runs/r16_release.rst](runs/r16_release.rst),
[runs/r15_make_signoff.rst](runs/r15_make_signoff.rst) and
[runs/r14_eco_layout.rst](runs/r14_eco_layout.rst).

What changed from 1.0:

- Function: row 3 of the decode order gives CA. Two registers are new,
  `window_cover` beside `window_ok` on its free clock and `decode_fits` in
  the decode stage, and a denied atomic is marked in the decode stage's
  operation field. The bench checks the new order against a reference model
  written from the specification, with directed cases for every row and for
  overlapping, disabled and empty windows.
- Layout: ports, pins, pin order, outline, placement and clock tree are those
  of 1.0, as sign-off's frozen check confirms. The 16 scan chains hold 13,429
  flops, and chains 2 and 9 one more each.
- Timing: the new compare terms load the 1.0 compare nets, so the setup WNS
  at SS fell from +51.4 to +29.0 ps (`window_cover`; `window_ok` from +53.6
  to +34.3 ps). The other corners and hold are within 0.4 ps of 1.0.
- Timing models: read with the derate that
  [doc/integration.rst](doc/integration.rst), section 8, gives the top (0.95
  early and 1.05 late on cell delays), every arc is within 2 ps of flat
  timing at SS, TT and FF, and the views' check fails on an arc optimistic by
  more than that. The port arcs of the input holds, of `rst_n` and of
  `scan_in` are corrected.

## Targets and results

The figures come from run R16 on commit 476d0b1: the sign-off figures from
its report, the others from the own checks of the same make run. R15 gave the
same sign-off figures. Figures that rest on the typical-only SRAM views or on
the assumed SRAM power are estimates.

| Target | Limit | Measured | Judged by |
| --- | --- | --- | --- |
| Setup, func and shift at SS, TT and FF | met | worst func SS +29.0 ps, TNS 0 in every mode and corner | sign-off slack, 42 of 42 |
| Hold, func and shift at SS, TT and FF | met | worst FF +10.0 ps | sign-off slack |
| Clock insertion, flops and SRAM pins | at most 350 ps | 263.8 to 297.3 ps at SS | clock report |
| Trunk, pin to tap input (plan) | 130 ps | 122.9 to 128.4 ps at SS | clock report |
| Skew across flops | at most 80 ps | 33.4 ps at SS | clock report; sign-off 30.9 ps |
| Port registers | within 30 ps of their mean | 17.4 ps at SS; sign-off at most 11.6 ps (1,841 registers, func) | clock report; sign-off clocks |
| Clock-pin slew at TT | at most 60 ps | 42.6 ps | sign-off clocks |
| SRAM clock offset (plan) | 35 to 65 ps early | 48.7 to 56.6 ps early | clock report |
| Hold buffers | under 10% of cell area | 6.01% | shares |
| SLVT cells | at most 25% | 2.65% | shares |
| Static IR drop per rail | at most 3% | VDD 1.16%, VSS 0.92% (estimate) | sign-off ir |
| Slew and capacitance | Liberty and SDC limits | 0 pins over, worst slew 0.306 of 0.32 ns | sign-off electrical |
| DRC, LVS | clean | 0 markers judged; 0 opens, 0 shorts | sign-off drc, lvs |
| Antenna | no violation | not applicable: the kit's LEF has no antenna rules, so check_antennas has nothing to judge | sign-off antenna |
| Frozen against 1.0 | ports, pins, pin order, outline, placement, clock tree | no change beyond 3 removed gates and 2 added sinks, each listed | sign-off frozen |
| ECO size (goals set before sign-off) | at most 100 added, 4 removed, 0 resized, 0 moved, 230 nets | 87, 3, 0, 0, 201 | sign-off goals |
| Equivalence | ECO netlist equal to the resynthesized RTL | proved | sign-off equiv, rtl |
| Timing models against flat timing | no arc optimistic by more than 2 ps, at SS, TT and FF | at most +0.9 ps | views' check |
| Throughput, distinct lines, L = 56 | at most 2.0 cycles per atomic | 2.00 | sign-off bench, goals |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 30 of 30, 19 of 20 | sign-off coverage, mutants |
| Planted faults | each caught | 13 of 13 (5 of the 1.1 order, 8 hazards of 1.0) | sign-off faults |
| Scan chains | every chain shifts | 16 chains, 13,429 flops, 888 cycles | scan flush |
| Reset | no control output unknown | pass on the patched RTL and the ECO's netlist | reset check |
| Outline | 298.944 x 186.840 um, 55,854.0 to 55,855.5 um2 | 55,854.7 um2; 58.73% utilization | sign-off goals, placement; floorplan check |
| Power at TT on the workload | reported | 77.7 mW, 48.6 mW of it SRAMs (estimate) | sign-off power |

The SRAM power is assumed: each SRAM draws 0.6 mW idle plus 2.4 mW times its
accesses per cycle on the workload, and the configuration adds to each SRAM
cell the least figure that lifts every instance above that basis
(doc/plan.rst section 8), which `make sram-power-check` confirmed after the
run. Antenna is not applicable because the kit's LEF has no antenna rules.

## Status

Closed at 1.1:

- The change: specification, bench patch and reference model, RTL patch
  that also applies to `rtl/`, the ECO stage on the routed 1.0 database with
  its own checks, its own sign-off configuration with frozen table, goals
  and faults, and the hand-off views of the 1.1 database.
- Every target of the table above, in both modes at SS, TT and FF.
- The 1.0 layout, rebuilt from its sources, equals release 1.0 byte for byte
  (`make eco-base-check`, in R15 and R16).
- Timing models that are not optimistic against flat timing, as the top
  reads them (design review finding 1.1-13).
- CI (`make ci`) passed on commit 476d0b1 in a fresh clone with an empty
  environment, in 28 minutes 53 seconds at 4 threads, and on commit 047b635
in 36 minutes beside run R17.

Open and known weaknesses:

- The ECO cost 22.4 ps of setup WNS at SS: the new compare terms load the
  1.0 compare nets, and `window_cover` shares their prefix. The worst slew of
  the functional mode is now at an input of a new gate (0.306 of 0.32 ns).
- Mutant survivor 105 (an append held one cycle) changes only a delay that
  the interface leaves unbounded, so no bench check can catch it
  ([tb/README.rst](tb/README.rst)).
- The fake RAMs have typical-only timing views and no layout. Paths through
  them, their power and the IR drop are estimates, and drc and lvs take them
  as their LEF pins. The drc deck runs on the windows that the command draws
  (114 of 570).
- The timing models hold for the SDC's drivers and loads; other drivers and
  loads were tried by hand only. The `rst_n` arc is right only as the SDC's
  bound, and the models lack the functional bounds of the chain ports
  ([doc/integration.rst](doc/integration.rst), sections 8 and 9).
- Two planted faults of 1.0 are caught narrowly: the counter-queue one by the
  block's own assertion rather than a bench check, and the overtaking one by
  two completions over the limit (doc/design_review.rst, section 3).
- LNK spills and refills free IDs once each per two atomics in distinct-line
  traffic, where the plan expected it idle. This costs power alone.
- A register that reloads in every cycle after reset could lose its reset
  without the reset check noticing; only registers that hold their value are
  clearly caught (found by reasoning, not by a run).
- The trunk is routed at the least width with double spacing, not at double
  width. The kit allows no width between 0.032 and 0.16 um on M6 and M7.
- The port audit of the sign-off command takes most of a whole run (about 94
  minutes with two runs side by side in R15, about 230 minutes in R17), and CI takes about 30 minutes
  at 4 threads, over its aim of 20.

## Release 1.0

Release 1.0 is commit a218404, tagged `v1.0`, signed off by run R13 (`make
release`, SIGNOFF PASS under the release bars, 94 minutes) and R12 (`make
signoff --record`). Its figures are in [doc/release.rst](doc/release.rst),
section 5. Its sign-off configuration, `signoff/amo_proxy.toml`, is still
run by `make signoff`.

## Building and testing

The test command is `make ci`, which runs `.ci/run`: the lock, design, bench,
coverage and mutant checks of the sign-off command on 1.0, the patched 1.1
sources with their bench and sign-off's design, bench, coverage, mutant and
fault checks on 1.1, synthesis, the flow through global placement, the
equivalence proof of the placed netlist, the early sign-off on the placed
DEF, and the floorplan and scan check with its failing bad case. `make
signoff` signs off both configurations: 1.0 from its sources, with the own
checks and their bad cases, and 1.1 from the 1.0 database and the patches in
`eco/`, with the same checks on the ECO's database (side by side with `make
-j2`). `make release` checks that the 1.0 layout rebuilt to the released
hashes, makes the ECO, writes and checks the hand-off views of 1.1 and signs
1.1 off under the release bars. `make model` runs the Murphi models of the
lock protocol (outside CI).

| Target | Result |
| --- | --- |
| `make synth` | `build/synth/amo_proxy.v` and cell counts by unit |
| `make floorplan`, `place`, `cts`, `route`, `final` | `build/pnr/N_stage.odb` of 1.0, with DEF, netlist, timing report and picture |
| `make eco-layout` | `build/eco/pnr/7_eco.odb` of 1.1, the ECO on the 1.0 database, with DEF, netlist, GDS, timing report and picture |
| `make eco-sources`, `eco-sim`, `eco-synth`, `eco-patch` | the steps of the ECO ([eco/README.rst](eco/README.rst)) |
| `make fix` | scripted fixes on the routed 1.0 database |
| `make checks`, `eco-checks` | scan flush, four-state reset check, clock report, shares, on 1.0 or on 1.1 |
| `make checks-bad`, `check-floorplan-bad`, `eco-checks-bad` | the bad cases of the own checks, each passing when its check fails |
| `make views` | hand-off views of 1.1 in `build/views`: GDS, LEF, netlists, Liberty and SPEF for each corner, pin list, SDC for each mode and corner, clock report, models against flat timing |
| `make views-check-bad` | the bad cases of the views' read-back check |
| `make signoff` | both sign-offs, with their own checks |
| `make release` | the 1.1 sign-off with the hand-off views and their check, under the release bars |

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
| [doc/release.rst](doc/release.rst) | releases 1.1 and 1.0: contents, rebuilding, sign-off, known weaknesses |
| [eco/README.rst](eco/README.rst) | the 1.1 change: patches, planted faults, the ECO on the layout and its sign-off |
| [runs/README.rst](runs/README.rst) | run table and run records |
| [model/README.rst](model/README.rst) | Murphi models and their findings |
| [tb/README.rst](tb/README.rst) | testbench runs |
