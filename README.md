# amo_proxy: remote atomics proxy

`amo_proxy` is the remote atomics proxy of one edge port of a memory-fabric
switch. It takes PCIe-style AtomicOps (FetchAdd, Swap and CompareSwap) from a
256-bit credited request link, locks the cache line with a locked read on the
512-bit local-host interface, computes the result in eight 64-bit ALU lanes,
writes the line back with byte enables and returns the original value on a
256-bit credited completion link. It tracks 256 requests with 32 locked
sequences in flight and is built flat in ASAP7 with 16 SRAM macros, at
1.0 GHz (releases 1.0 and 1.1, about 58,000 standard cells) and at 1.1 GHz
(the grade `amo_proxy_1100`, about 69,000 cells since release 1.2.1).

![Layout of the 1.1 GHz grade](doc/layout_1100.png)

## Release 1.2.1: the grade with the write bound kept

In releases 1.0 (commit a218404), 1.1 (commit 476d0b1) and 1.2 (commit
3456218) a host write can leave far later than the 7 cycles that the
interface allows after its read response, while read responses arrive in
nearly every cycle, even with `host_wr_ready` high and completion credits
held. Data and order stay right, but the line stays locked at the host, and
the atomics queued on it wait. In a bench case of eight rounds of 300
atomics on 16 lines, answered 1 to 3 cycles after each read, one write of
the 1.1 RTL left 151 cycles after its response. The three releases share
the issue sequencer and completion builder, so all three carry the fault,
and their layouts stay as released.

The mend is made once, in the grade's own copy of the sources
(`build/grade/src`, the 1.1 copy with [grade/rtl.patch](grade/rtl.patch)),
and laid out once, as a new run of the grade from synthesis: run R23 on
commit 1d704be carries it. Its completion builder takes every result while
the completion FIFO has room, so a write never waits on its completion's
bookkeeping ([doc/plan.rst](doc/plan.rst), section 11.6). The bench case
`response_stream` ([grade/tb.patch](grade/tb.patch)) is played at the end of
the hotline run and fails on the 1.1 RTL; on the grade every write of every
run leaves 4 cycles after its response. The grade keeps the outline, pins
and pin order of the 1.0 GHz part and meets 909 ps, so it also drops into a
1.0 GHz slot. No ECO or metal change was made for the mend, and the 1.1 ECO
and its scripts are still built for release 1.1.

Run R23 is the layout of commit 1d704be and its whole sign-off, `make
grade-signoff` with `--record`, started at 21:28 UTC. The sign-off command
ended in **SIGNOFF PASS** with 30 checks passed, among them frozen (ports,
pins, pin order and outline of 1.1), slack (42 of 42), clocks, bench (15 of
15), mutants and faults (13 of 13); antenna, rebuilt and levels had nothing
to judge, and record was not applicable because the run wrote the grade's
rows of `runs/signoff.csv`. The `make` target failed on the own shares
check alone (utilization 62.00% against the project's 60%).
The own checks passed except the shares check's utilization (62.00% against
the project's 60%), every bad case failed as it must, and the grade's
hand-off views passed their check as commit 903cf23 makes it
([runs/r23_grade_write_bound.rst](runs/r23_grade_write_bound.rst)). Commit
cf1b228 then added a tracker capacity check to the grade's bench, which
passed every run in the simulator; R23 ran the bench of 1d704be. The SRAM
power check on R23's power report passes with the figure of
`fakeram7_64x256` derived again from that run (0.095 mW, commit 198d62b).
Later commits change only documents and run records.

## Targets and results

The table gives the grade of release 1.2.1 (R23's sign-off and the own
checks of the same database) beside the grade as released in 1.2 (R21).
Figures that rest on the typical-only SRAM views or on the assumed SRAM
power are estimates.

| Target | Limit | 1.2.1 grade at 909 ps (R23) | 1.2 grade at 909 ps (R21) | Judged by |
| --- | --- | --- | --- | --- |
| Write request after its read response, without contention | at most 7 cycles | 4 cycles in every run, 2,400 writes of `response_stream` | 151 cycles in `response_stream` (the 1.1 RTL, R23) | bench |
| Setup, func and shift at SS, TT and FF | met | func SS +33.1, TT +161.5, FF +231.6 ps; shift SS +469.7 ps; TNS 0 everywhere | func SS +36.1, TT +162.4, FF +230.0 ps; shift SS +468.1 ps | sign-off slack, 42 of 42 |
| Hold, func and shift at SS, TT and FF | met | SS +24.4, TT +16.3, FF +9.5 ps | SS +22.5, TT +15.6, FF +7.8 ps | sign-off slack |
| Clock insertion, flops and SRAM pins | at most 350 ps | 231.7 to 307.4 ps at SS | 220.1 to 303.8 ps | clock report |
| Skew across flops | at most 80 ps | 26.0 ps at SS; sign-off 27.4 ps | 38.5 ps; sign-off 34.5 ps | clock report; sign-off |
| Port registers | within 30 ps of their mean | 10.2 ps at SS; sign-off 11.2 ps | 17.2 ps; sign-off 15.3 ps | clock report; sign-off clocks |
| Clock-pin slew at TT | at most 60 ps | 43.4 ps | 43.6 ps | sign-off clocks |
| SRAM clock offset (plan) | 35 to 65 ps early | 45.1 to 56.5 ps early | 45.3 to 53.5 ps early | clock report |
| Hold buffers | under 10% of cell area | 4.98% | 5.98% | shares |
| SLVT cells | at most 25% | 7.00% | 6.81% | shares |
| Static IR drop per rail | at most 3% | VDD 1.03%, VSS 1.09% (estimate) | VDD 0.92%, VSS 0.85% | sign-off ir |
| Slew and capacitance | Liberty and SDC limits | 0 pins over | 0 pins over, worst slew 0.228 of 0.32 ns | sign-off electrical |
| DRC, LVS | clean | 0 markers judged; 0 opens, 0 shorts | the same | sign-off drc, lvs |
| Antenna | no violation | not applicable: the kit's LEF has no antenna rules | the same | sign-off antenna |
| Drop-in | ports, pins, pin order and outline of 1.1 | no change | no change | sign-off frozen |
| Equivalence | layout netlist equal to the RTL | proved | proved | sign-off equiv, rtl |
| Timing models against flat timing | no arc optimistic by more than 2 ps, at SS, TT and FF | at most +0.7 ps (views of R23's database) | at most +0.7 ps | views' check |
| Throughput, distinct lines, L = 56 | at most 2.0 cycles per atomic | 2.00 | 2.00 | sign-off bench, goals |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | no line or branch uncovered; 28 of 30 and 17 of 20 (survivors 18, 21, 95, 104, 107) | 100% lines and branches; 30 of 30, 19 of 20 | sign-off coverage, mutants |
| Planted faults | each caught | 13 of 13 | 13 of 13 | sign-off faults |
| Scan chains | every chain shifts | 16 chains, 16,124 flops, 1,056 cycles | 16 chains, 13,429 flops, 888 cycles | scan flush |
| Reset | no control output unknown | pass on the grade's RTL and netlist | pass | reset check |
| Outline | 298.944 x 186.840 um | 55,854.7 um2; 62.00% utilization, over the project's bound of 60% | 55,854.7 um2; 58.59% | sign-off goals; shares |
| Cells at synthesis | at most 100,000 | 69,003 | 57,951 | sign-off size |
| Power at TT on the workload | reported | 89.5 mW, 52.6 mW of it SRAMs (estimate) | 84.1 mW, 52.6 mW of it SRAMs (estimate) | sign-off power |

## Status

Closed at 1.2.1:

- The write bound under read responses in consecutive cycles, in the
  grade: its own completion builder, the bench case `response_stream` at
  the end of the hotline run (fails on the 1.1 RTL, passes on the grade's),
  the review of the change with its one fault mended and covered by a new
  case in credit_trickle ([doc/design_review.rst](doc/design_review.rst),
  section 6), the two planted faults that the change rewrote made again
  for the grade's copy, and the layout of run R23 with its sign-off,
  SIGNOFF PASS (30 passed).
- The whole sign-off of 1.1 from this tree: `make eco-signoff` ended in
  SIGNOFF PASS, 31 passed, record 18 of 18 and faults 13 of 13, with the
  own checks passing and their bad cases failing
  ([runs/r24_signoff_1_1.rst](runs/r24_signoff_1_1.rst)).
- The interface specification's start-up edges, the first completion
  credit at the fourth rising edge after `rst_n` rises, the contention of
  the write bound, and the other points it left open
  ([doc/interface.rst](doc/interface.rst)).
- The grade's hand-off views from R23's database pass their check at SS,
  TT and FF, with the models' most optimistic arc at +0.7 ps, and the five
  bad copies fail. On this database an output path is the worst at TT, and
  the flow's reference pin earns the timer's reconvergence credit on it,
  which the delivered SDC rightly lacks, so the check (from commit 903cf23)
  now times both SDCs without that credit and compares every port group
  ([doc/integration.rst](doc/integration.rst), section 7).
- CI with the grade's copy: `.ci/run` passed 9 of 9 steps in a fresh clone
  with an empty environment at 4 threads beside sign-off runs, on commit
  9018642 in 17 minutes 14 seconds and on commit 12f07bf (with the capacity
  check) in 16 minutes 28 seconds.

Open:

- The release run of 1.2.1: `make release` from a fresh clone has not been
  run. It will fail on the shares check's utilization (below) unless that
  bound is settled, and the capacity check of cf1b228 and the SRAM figure
  of 198d62b came after R23 started.
- Mutant survivors of R23's draw. Survivor 18 (one bit of the owed vector
  never picked) is killed by the tracker capacity check that commit cf1b228
  adds to the response stream, after R23 had started, in the simulator and
  by hand; no sign-off run has drawn it again. Survivors 21 (a saved read
  matched against another bank's write buffer), 95 (the counter queue's
  room held high, CB-3), 104 (an append held one cycle, survivor 105 of
  1.1) and 107 (the free-list spill enable inverted) still have no test
  that kills them. A saved read is granted only with its bank's buffer
  empty, so 21 may be equivalent, which no proof has shown.
- Releases 1.0, 1.1 and 1.2 carry the fault of the write bound and keep
  their layouts as released; the 1.0 GHz part has no layout with the mend,
  and the grade serves that slot.
- The grade's utilization is 62.00% of the released core, over the
  project's own bound of 60% (shares check, listed in `tb/pending`), because
  the counter queue now has 256 entries and the owed vector 256 bits (2,695
  registers). Routing and timing closed in that outline.
- The counter queue never fills in any run, so its allocation gate is
  exercised by no test; a copy with the gate held open passes every run,
  and RTL assertions stand in (design review CB-3). After a stretch without
  credits has filled the completion FIFO, the ALU can still wait for a
  cycle with credits held (CB-4); no run reaches it.
- The fake RAMs have typical-only timing views and no layout. Paths through
  them, their power and the IR drop are estimates, and drc and lvs take them
  as their LEF pins. The drc deck runs on 114 of the 570 windows.
- The SRAM access rates of the grade's power basis come from the 1.0 RTL's
  workload run.
- The grade's `rst_n` recovery arc can be read only in a copy of the model
  without the bound, and the chain ports' functional bounds rely on the
  timer honouring `when` conditions
  ([doc/integration.rst](doc/integration.rst), section 10).
- SLVT is unlocked only in the clock stage's repair, and the shares check
  judges the cap afterwards; no stage stops repair at 25% by itself.
- Two planted faults of 1.0 are caught narrowly, LNK is active in
  distinct-line traffic, a register that reloads every cycle could lose its
  reset unseen by the reset check, and the trunk is at least width with
  double spacing, as listed for 1.1 ([doc/release.rst](doc/release.rst)).
- The sign-off command's port audit takes most of a whole run.

## Release 1.2

Release 1.2 added the 1.1 GHz grade `amo_proxy_1100`: the function of
release 1.1 synthesized and laid out afresh at 909 ps, in the outline, pins
and pin order of the 1.0 GHz part. Run R21, `make release` from a fresh
clone of commit 3456218, signed it off under the release bars with
**SIGNOFF PASS** (31 checks passed, faults 13 of 13, record 18 of 18), with
the 1.0 layout rebuilt to its release hashes and the grade's views passing
their check ([runs/r21_grade_release.rst](runs/r21_grade_release.rst)).
Release 1.2 carries the fault above. Its figures are in
[doc/release.rst](doc/release.rst), section 3.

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

The test command is `make ci`, which runs `.ci/run`: the lock check, the
grade's copy of the sources, its design, bench, coverage and mutant checks at
909 ps, its synthesis and flow through global placement, the equivalence
proof of the placed netlist, the early sign-off on the placed DEF, and the
floorplan and scan check with its failing bad case. CI leaves the frozen
releases 1.0 and 1.1, and the planted faults, to `make signoff`: the grade's
design and bench are its own copy, the 1.1 sources and bench with the
grade's patches, while 1.0's sources and layout no longer change and are
held to their release hashes there. `make signoff`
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
| `make grade-sources` | the grade's copy of the sources in `build/grade/src` and its planted faults in `build/grade/faults` |
| `make grade-synth` to `grade-final`, `grade-fix` | the grade's layout, `build/grade/pnr/7_fix.odb`, from its copy of the sources at 909 ps |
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
