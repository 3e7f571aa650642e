# amo_proxy: remote atomics proxy

`amo_proxy` is the remote atomics proxy of one edge port of a memory-fabric
switch. It takes PCIe-style AtomicOps (FetchAdd, Swap and CompareSwap) from a
256-bit credited request link, locks the cache line with a locked read on the
512-bit local-host interface, computes the result in eight 64-bit ALU lanes,
writes the line back with byte enables and returns the original value on a
256-bit credited completion link. It tracks 256 requests with 32 locked
sequences in flight and is built flat in ASAP7 with 16 SRAM macros and about
58,000 standard cells, at 1.0 GHz (releases 1.0 and 1.1) and at 1.1 GHz (the
grade `amo_proxy_1100` of release 1.2).

![Layout of the 1.1 GHz grade](doc/layout_1100.png)

## Release 1.2

Release 1.2 adds the 1.1 GHz grade `amo_proxy_1100`: the function of release
1.1 synthesized and laid out afresh at 909 ps, in the outline, pins and pin
order of the 1.0 GHz part, so that it drops into the same slot. No RTL was
changed. The grade reads the 1.1 copy of the sources, has its own
constraints (`sdc/amo_proxy_1100_func.sdc`), design file
(`grade/design.json`), pin table of the 1.1 layout (`grade/pins.csv`) and
build folder, and `make grade-*` runs every stage and check of the flow for
it ([grade/grade.mk](grade/grade.mk)). Releases 1.0 and 1.1 are unchanged:
`make` still rebuilds the 1.0 layout to its release hashes and the 1.1 ECO
from it.

The figures come from runs R19 and R21. Run R21 was `make release` from a
fresh clone of commit 3456218, with an empty environment and an empty build
folder: it signed the grade off under the release bars with **SIGNOFF PASS**,
31 checks passed, among them frozen (ports, pins, pin order and outline of
the 1.1 final DEF), faults (13 of 13) and record (18 of 18 figures within the
bars of R19's record); antenna, rebuilt and levels had nothing to judge. In
the same run the 1.0 layout rebuilt to its release hashes, the grade's layout
came out byte for byte as R18's, and the own checks, the grade's hand-off
views and their check passed, while every bad case failed as it must
([runs/r21_grade_release.rst](runs/r21_grade_release.rst)). Its figures equal
those of R19, `make grade-signoff` with `--record` on the layout of run R18,
in every digit given. Later commits change only documents and run records.

## Targets and results

The table gives the grade (R21's sign-off report under the release bars,
equal to R19's, and the own checks of the same make run on the same database) beside release 1.1 (R16). Figures that
rest on the typical-only SRAM views or on the assumed SRAM power are
estimates.

| Target | Limit | 1.2 grade at 909 ps (R21) | 1.1 at 1000 ps (R16) | Judged by |
| --- | --- | --- | --- | --- |
| Setup, func and shift at SS, TT and FF | met | func SS +36.1, TT +162.4, FF +230.0 ps; shift SS +468.1 ps; TNS 0 everywhere | func SS +29.0 ps, TNS 0 | sign-off slack, 42 of 42 |
| Hold, func and shift at SS, TT and FF | met | SS +22.5, TT +15.6, FF +7.8 ps | FF +10.0 ps | sign-off slack |
| Clock insertion, flops and SRAM pins | at most 350 ps | 220.1 to 303.8 ps at SS | 263.8 to 297.3 ps | clock report |
| Skew across flops | at most 80 ps | 38.5 ps at SS; sign-off 34.5 ps | 33.4 ps; sign-off 30.9 ps | clock report; sign-off |
| Port registers | within 30 ps of their mean | 17.2 ps at SS; sign-off at most 15.3 ps (1,841 registers, func) | 17.4 ps; sign-off 11.6 ps | clock report; sign-off clocks |
| Clock-pin slew at TT | at most 60 ps | 43.6 ps | 42.6 ps | sign-off clocks |
| SRAM clock offset (plan) | 35 to 65 ps early | 45.3 to 53.5 ps early | 48.7 to 56.6 ps | clock report |
| Hold buffers | under 10% of cell area | 5.98% | 6.01% | shares |
| SLVT cells | at most 25% | 6.81% | 2.65% | shares |
| Static IR drop per rail | at most 3% | VDD 0.92%, VSS 0.85% (estimate) | 1.16%, 0.92% | sign-off ir |
| Slew and capacitance | Liberty and SDC limits | 0 pins over, worst slew 0.228 of 0.32 ns | 0 over, 0.306 ns | sign-off electrical |
| DRC, LVS | clean | 0 markers judged; 0 opens, 0 shorts | the same | sign-off drc, lvs |
| Antenna | no violation | not applicable: the kit's LEF has no antenna rules | the same | sign-off antenna |
| Drop-in | ports, pins, pin order and outline of 1.1 | no change | (1.1 frozen against 1.0) | sign-off frozen |
| Equivalence | layout netlist equal to the RTL | proved | proved | sign-off equiv, rtl |
| Timing models against flat timing | no arc optimistic by more than 2 ps, at SS, TT and FF | at most +0.7 ps (R21's views) | at most +0.9 ps | views' check |
| Throughput, distinct lines, L = 56 | at most 2.0 cycles per atomic | 2.00 | 2.00 | sign-off bench, goals |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 30 of 30, 19 of 20 | 100%; 30 of 30, 19 of 20 | sign-off coverage, mutants |
| Planted faults | each caught | 13 of 13 | 13 of 13 | sign-off faults |
| Scan chains | every chain shifts | 16 chains, 13,429 flops, 888 cycles | the same | scan flush |
| Reset | no control output unknown | pass on the 1.1 RTL and the grade's netlist | pass | reset check |
| Outline | 298.944 x 186.840 um, 55,854.0 to 55,855.5 um2 | 55,854.7 um2; 58.59% utilization | 55,854.7 um2 | sign-off goals; floorplan check |
| Power at TT on the workload | reported | 84.1 mW, 52.6 mW of it SRAMs (estimate) | 77.7 mW | sign-off power |

The grade's SRAM power is assumed at 1.1 GHz: each SRAM draws 0.6 mW idle
plus 2.64 mW times its accesses per cycle on the workload, the 1.0 GHz figure
scaled with the clock, and `make grade-sram-power-check` confirmed every SRAM
at or above that basis after R19 and R21 (doc/plan.rst section 11.4). At a host whose
read latency is fixed in time the grade gains less than 10%: 2.0 cycles per
atomic hold up to 57 cycles (51.8 ns), and a 56 ns host gives about 2.16
cycles per atomic (doc/plan.rst section 11.3).

## Status

Closed at 1.2:

- The grade's own design file, constraints at 909 ps, build folder and pin
  table; synthesis (57,951 cells against 57,468 at 1.0) and layout on the
  1.0 floorplan with the macros where 1.0 has them; the first layout met
  every target, with no RTL change and no path fixed by hand (R18).
- The grade's whole sign-off (R19, SIGNOFF PASS) and its own checks with
  their bad cases planted in its own database.
- The release of the grade: `make release` from a fresh clone of 3456218
  ended in SIGNOFF PASS under `--release`, with the 1.0 rebuild matching its
  hashes, the views' check passing and every bad case failing as it must
  (R21).
- The 1.0 sign-off from the same tree: SIGNOFF PASS with its record (R22).
- Hand-off views of the grade with the 2 ps rule at SS, TT and FF, now with
  the functional bounds of the chain ports and `rst_n` as recovery and
  removal arcs beside its bound ([doc/integration.rst](doc/integration.rst),
  section 10).
- CI with the grade in it (see below): `.ci/run` passed 9 of 9 steps on
  commit e7e6b63 in a fresh clone with an empty environment, in 15 minutes
  50 seconds at 8 threads.

Open:

- The whole sign-off of 1.1 from this tree. In run R22, beside R21, `make
  signoff-1.0` ended in SIGNOFF PASS (30 passed, record 18 of 18, the slacks
  of R12 and R15), while `make eco-signoff` had passed 22 checks of the
  command (among them frozen, equiv, slack and bench) and the own checks when
  the session had to land; drc, mutants, the port audit, faults, goals and
  record were still running. The configuration and database of 1.1 are
  unchanged since run R17, its last SIGNOFF PASS under `--release`
  ([runs/r22_signoff_1_0_1_1.rst](runs/r22_signoff_1_0_1_1.rst)).
- Mutant survivor 105 (an append held one cycle) changes only a delay that
  the interface leaves unbounded ([tb/README.rst](tb/README.rst)).
- The fake RAMs have typical-only timing views and no layout. Paths through
  them, their power and the IR drop are estimates, and drc and lvs take them
  as their LEF pins. The drc deck runs on 114 of the 570 windows.
- The SRAM access rates of the grade's power basis come from the 1.0 RTL's
  workload run, which the 1.1 change does not alter.
- The grade's `rst_n` recovery arc can be read only in a copy of the model
  without the bound, because the layout tool's timer cuts every arc between
  `clk` and `rst_n` when one is disabled; the chain ports' functional bounds
  rely on the timer honouring `when` conditions
  ([doc/integration.rst](doc/integration.rst), section 10).
- SLVT is unlocked only in the clock stage's repair, and the shares check
  judges the cap afterwards; no stage stops repair at 25% by itself.
- Two planted faults of 1.0 are caught narrowly, LNK is active in
  distinct-line traffic, a register that reloads every cycle could lose its
  reset unseen by the reset check, and the trunk is at least width with
  double spacing, as listed for 1.1 ([doc/release.rst](doc/release.rst)).
- The sign-off command's port audit takes most of a whole run (164 minutes
  in R19, 189 in R21).

## Release 1.1

Release 1.1 is commit 476d0b1. It is release 1.0 with one functional change,
made as an ECO on the routed 1.0 database: an atomic whose address enabled
windows hold, but none of them with its kind permitted, completes with
completer abort (CA) instead of unsupported request (UR)
([doc/interface.rst](doc/interface.rst), section 4.1). Run R16 signed it off
under the release bars (`make release` as it then was, now `make
release-1.1`), and R17 repeated that on a replaced machine. Its figures,
changes and weaknesses are in [doc/release.rst](doc/release.rst), section 5,
and its sign-off configuration, `signoff/amo_proxy_eco.toml`, is still run by
`make signoff`.

## Release 1.0

Release 1.0 is commit a218404, signed off by run R13 (`make release` as it
then was, SIGNOFF PASS under the release bars, 94 minutes) and R12 (`make
signoff --record`). Its figures are in [doc/release.rst](doc/release.rst),
section 6. Its sign-off configuration, `signoff/amo_proxy.toml`, is still run
by `make signoff`.

## Building and testing

The test command is `make ci`, which runs `.ci/run`: the lock check, the 1.1
copy of the sources, the grade's design, bench, coverage and mutant checks at
909 ps, its synthesis and flow through global placement, the equivalence
proof of the placed netlist, the early sign-off on the placed DEF, and the
floorplan and scan check with its failing bad case. CI leaves the frozen
releases 1.0 and 1.1, and the planted faults, to `make signoff`: the grade's
design and bench are the 1.1 sources and bench, so CI's bench, coverage and
mutants run the 1.1 function at 909 ps, while 1.0's sources and layout no
longer change and are held to their release hashes there. `make signoff`
signs off 1.0, 1.1 and the grade, each with its own checks and their bad
cases (two side by side with `make -j2`). `make release` checks that the 1.0
layout rebuilt to its hashes, writes and checks the grade's hand-off views
and signs the grade off under the release bars. `make model` runs the Murphi
models of the lock protocol (outside CI).

| Target | Result |
| --- | --- |
| `make synth`, `floorplan` to `final`, `fix` | the 1.0 layout, `build/pnr/N_stage.odb`, with DEF, netlist, timing report and picture |
| `make eco-layout` | `build/eco/pnr/7_eco.odb` of 1.1, the ECO on the 1.0 database |
| `make eco-sources`, `eco-sim`, `eco-synth`, `eco-patch` | the steps of the ECO ([eco/README.rst](eco/README.rst)) |
| `make grade-synth` to `grade-final`, `grade-fix` | the grade's layout, `build/grade/pnr/7_fix.odb`, from the 1.1 sources at 909 ps |
| `make grade-sim`, `grade-equivalence`, `grade-early` | the bench at 909 ps, the proof of the placed netlist, the early sign-off |
| `make checks`, `eco-checks`, `grade-checks` | scan flush, four-state reset check, clock report, shares, on 1.0, 1.1 or the grade |
| `make checks-bad`, `check-floorplan-bad`, `eco-checks-bad`, `grade-checks-bad`, `grade-check-floorplan-bad` | the bad cases of the own checks, each passing when its check fails |
| `make pin-table`, `pin-table-check` | the grade's pin table written from, or held to, the 1.1 final DEF |
| `make views`, `grade-views` | hand-off views of 1.1 in `build/views`, or of the grade in `build/grade/views`: GDS, LEF, netlists, Liberty and SPEF for each corner, pin list, SDC for each mode and corner, clock report, models against flat timing |
| `make views-check-bad`, `grade-views-check-bad` | the bad cases of the views' read-back check |
| `make signoff` | the three sign-offs, with their own checks |
| `make release`, `release-1.1` | the grade's, or 1.1's, sign-off with its hand-off views, under the release bars |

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
| [doc/release.rst](doc/release.rst) | releases 1.2, 1.1 and 1.0: contents, rebuilding, sign-off, known weaknesses |
| [eco/README.rst](eco/README.rst) | the 1.1 change: patches, planted faults, the ECO on the layout and its sign-off |
| [sdc/README.rst](sdc/README.rst) | the constraints of each mode, for 1.0 and 1.1 and for the grade |
| [runs/README.rst](runs/README.rst) | run table and run records |
| [model/README.rst](model/README.rst) | Murphi models and their findings |
| [tb/README.rst](tb/README.rst) | testbench runs |
