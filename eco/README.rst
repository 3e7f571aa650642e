============================
amo_proxy: Release 1.1 ECO
============================

Release 1.1 is release 1.0 with one functional change: an atomic whose
address enabled windows hold, but none of them with its kind permitted,
completes with completer abort (CA) instead of UR (*amo_proxy: Interface and
Register Specification*, section 4.1). The 1.0 sources stay as they are. The
change is kept in this folder as patches, which make applies to a copy of the
sources.

1. Files
========

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``eco.mk``
     - ``make eco-sources`` copies ``rtl/``, ``tb/``, ``models/`` and
       ``sdc/`` into ``build/eco/src`` and applies ``rtl.patch`` and then
       ``tb.patch`` with ``patch -p1``. ``make eco-sim`` runs the bench of
       ``tb/runs.txt`` there.
   * - ``rtl.patch``
     - The RTL change, in ``rtl/amo_ingress.sv`` and ``rtl/amo_pkg.sv``. A
       second bit beside ``window_ok`` records that an enabled window holds
       the address, and the decode stage passes a denied atomic to the
       completion as CA.
   * - ``tb.patch``
     - The bench of release 1.1, written from the specification's status
       order: the reference model gives rows 1 to 4, the random runs must
       refuse atomics with both UR and CA, and the config run ends with the
       permission cases (``tb/README.rst``, section 8).
   * - ``faults/``
     - The planted faults of the 1.1 sign-off, below.
   * - ``registers.txt``
     - The registers whose next state the RTL patch changes, and for each
       new one the routed register whose clock and scan enable nets it takes.
   * - ``design.json``
     - The design of the 1.1 sign-off: the patched copy's files.
   * - ``release_1_0.sha256``
     - The SHA-256 of the 1.0 final DEF, netlist and database of run R13,
       which ``make eco-base-check`` compares with the rebuilt 1.0 layout.

2. Planted faults
=================

Each fault is a patch of the patched copy, with the path
``a/build/eco/src/rtl/amo_ingress.sv``, so it applies with ``patch -p1``
from the project root once ``make eco-sources`` has made the copy. Its first
lines say what it plants. The faults are made against the current
``rtl.patch``. A change of ``rtl.patch`` near the lines that a fault touches
needs that fault made again.

.. list-table::
   :header-rows: 1

   * - Patch
     - Fault
     - Runs that fail
     - Permission cases that fail
   * - ``row3_given_ur``
     - A row-3 refusal completes with UR, as in 1.0.
     - random seeds 1 and 2, config
     - every row-3 atomic, the CA atomics of the window changes and the C
       atomics of the first stream, where the run stops at its limit of 20
       errors
   * - ``row4_given_ca``
     - A row-4 refusal completes with CA. The denial ignores the cover bit.
     - random seeds 1 and 2, config, errors, reset, counter_fill
     - every row-4 atomic, the UR atomics of the window changes and the U
       atomics of the first stream, where the run stops at its limit of 20
       errors
   * - ``overlap_deny_wins``
     - CA when any enabled window that holds the address denies the kind,
       even when another one permits it.
     - config
     - FetchAdd and Swap at 0x1800 and 0x1FFC and FetchAdd at 0x1F00, where
       windows 1 and 2 overlap, and the S atomics of the overlap stream
   * - ``disabled_window_covers``
     - The cover bit ignores the enable bit, so a disabled window turns a
       row-4 refusal into a row-3 one.
     - random seeds 1 and 2, config
     - every kind at 0x4000 and CompareSwap at 0x4FF8 (disabled window 4),
       Swap at 0x1008 and FetchAdd at 0x1010 with window 1 disabled (window 3
       disabled over them), and FetchAdd at 0x4008 after window 4 is disabled
   * - ``row3_before_row1``
     - Row 3 is taken ahead of the alignment check of row 1, so a misaligned
       atomic in a denying window completes with CA.
     - random seeds 1 and 2, config
     - the misaligned atomics in denying windows (0x1002, 0x1804, 0x1808,
       0x2004, 0x7004) and the M atomics of both streams. The misaligned
       FetchAdd at 0x1004, in a window that permits it, still completes with
       UR.

The config run catches every fault in its permission cases, and
``+test=permission`` alone catches each of them as well. The random runs
catch all but ``overlap_deny_wins``, because their windows never overlap.
The 1.0 part of the config run, before the permission cases, catches
``row3_given_ur``, ``row4_given_ca`` and ``disabled_window_covers`` (its
windows 6 and 7 are disabled), but not ``overlap_deny_wins`` or
``row3_before_row1``. With no fault, all twelve runs pass.

Two more copies of the RTL were tried and are not kept as faults. With the
cover bit on the decode stage's gated clock (the design review of the 1.1
ECO, finding 15), six runs fail, and the permission cases fail 14 atomics,
among them the executed FetchAdd followed at once by one outside every
window. With the whole of row 1 behind row 3 (``decode_fits`` left out of
the completion status), five runs fail.

A fault is shown by hand from the project root as follows. ``make
eco-sources`` alone does not undo a fault, because its stamp follows the
sources and the patches but not the copy, so the fault is reversed with
``patch -R``.

.. code-block:: sh

   make eco-sources THREADS=4
   patch -p1 < eco/faults/row3_given_ur.patch
   (cd build/eco/src && ../../../tools/run_bench.sh "$PWD/../fault" 4)
   patch -p1 -R < eco/faults/row3_given_ur.patch

3. The change on the layout
===========================

The ECO is made on the routed 1.0 database, whose cells all stay where they
are. ``make eco-layout`` runs these steps:

1. ``make eco-synth`` synthesizes the patched copy with the 1.0 script.
2. ``signoff run signoff/amo_proxy.toml --only parasitics`` extracts the 1.0
   layout as sign-off does, into ``build/eco/signoff_1_0``.
3. ``scripts/eco_netlist.py`` simulates the 1.0 final netlist and the
   resynthesized one on the same 4,096 random patterns, with each register,
   input port and macro output a free variable of the same name in both. For
   the next state of each register in ``registers.txt`` it writes netlist
   edits into ``build/eco/patch.tcl``. A net of the new netlist is taken from
   the routed design where a routed net has the same patterns. Where none has,
   a tree of up to five AND and OR gates over routed nets of the same leaves
   is tried, with routed nets whose permission registers are held constant
   among them. Failing that, the net's own gate is copied. A net that
   depends on a new register is never taken from the routed design.
4. ``flow/eco_functional.tcl`` reads the routed 1.0 database and the
   parasitics of step 2, applies the edits, removes the gates that drove
   only the old next states, and places the new cells at the mean of their
   pins with every 1.0 cell locked. Each new register takes the clock and
   scan enable nets of its neighbour in ``registers.txt`` and is stitched
   into the scan chain just ahead of the nearest chain register. The paths
   through the changed nets are repaired with every 1.0 cell held from
   resizing, so that new buffers and the sizes of new cells do the work.
   Fill cells that stand where new cells go are removed, the others are put
   back, and the gaps are filled. The changed nets are routed again
   incrementally.
5. The stage writes ``build/eco/pnr/7_eco.*`` (database, DEF, netlist, GDS,
   extracted timing), ``7_eco_edits.txt`` with the edits,
   ``7_eco_loads.txt`` with the setup slack through every routed net that
   took a new load, before and after, and ``7_eco.png`` with the new cells
   highlighted. It fails if one of those nets misses setup.

Equal patterns are no proof. The sign-off command's equiv check proves the
ECO's netlist equal to the resynthesized one, and its rtl check compares it
with the patched RTL.

The 1.0 compare logic merges each window's base compare with its permission
bits, so no routed net carries a window's bare compare. Copying the compares
of the resynthesized netlist would have built a second compare tail behind
the shared part and left ``window_cover`` 355 ps behind it. With the
permission registers held on, the merged routed nets give the bare compares,
and the patch copies only the gates from the permission bits to the compare
outputs, with tie cells at the held pins. ``window_holds`` is kept as nets in
the RTL, so that each window's term can be found. ``doc/eco.png`` shows the
new cells, and ``runs/r14_eco_layout.rst`` the trials that led here.

4. Sign-off of the ECO
======================

``signoff/amo_proxy_eco.toml`` signs off release 1.1. It includes the same
locked limits as 1.0, takes the patched copy as its design
(``eco/design.json``), the resynthesized netlist as the reference of its
equiv check, and the ECO's DEF and GDS as its layout. Its frozen table
compares the ECO's layout with the 1.0 final DEF and keeps ports, pins, pin
order, outline, placement and the clock tree. Its ``except`` list names the
three gates that the sweep removes and the two new registers, which are new
sinks of the clock tree. Its goals bound the cells added, removed, resized
and moved and the nets rerouted. The bounds were set from the ECO's counts
of R14 before its sign-off run, with about 15% in hand, since the router
also reshapes neighbouring nets (201 nets rerouted in a trial of the frozen
check, against 174 that the stage routes again). Its faults are the five of
section 2 and the eight review hazards of 1.0, which ``make eco-sources``
copies from ``tests/faults`` with the paths of the patched copy.

The targets below run the parts of the ECO.

==========================  ==================================================
Target                      Result
==========================  ==================================================
``make eco-sources``        the patched copy in ``build/eco/src``, and the
                            1.0 fault patches for it in ``build/eco/faults``
``make eco-sim``            the bench of the patched copy
``make eco-synth``          ``build/eco/synth/amo_proxy.v``
``make eco-patch``          ``build/eco/patch.tcl`` and ``patch.txt``
``make eco-layout``         ``build/eco/pnr/7_eco.*``, through the 1.0 layout
``make eco-base-check``     the rebuilt 1.0 layout against the hashes of R13
``make eco-checks``         the own checks on the ECO's database, and the
                            setup slack through every net that took a load
``make eco-checks-bad``     their bad copies, which must fail
``make eco-signoff``        the hash check, the own checks and their bad
                            copies, and the whole sign-off of 1.1
==========================  ==================================================

``make signoff`` signs off 1.0 from its sources and 1.1 from the 1.0
database and the patches, side by side with ``make -j2``. ``make release``
does what ``make eco-signoff`` does, writes and checks the hand-off views of
the ECO's database, and applies the release bars.
