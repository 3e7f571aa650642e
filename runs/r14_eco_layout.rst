==============================================
R14: First layout of the 1.1 ECO
==============================================

This run is ``make eco-checks THREADS=4`` on the working tree after commit
a307b26, with the ECO stage and patch script of commit 8cda279 (later
commits change only the stage's report and picture), on the 1.0 build of
R10. Make copied and patched the sources, synthesized the patched copy, ran
the sign-off command's parasitics of 1.0, wrote the netlist patch and ran the
ECO stage on the routed 1.0 database, and then the own checks on the ECO's
database. The stage at 8 threads, and R15 from a clean checkout of c905520,
wrote the same DEF, byte for byte.

1. Trials
=========

The ECO was judged at global route first, on versions of the RTL patch and
the patch script that were not committed. The figures are the stage's own:
sign-off parasitics for untouched nets and estimates for the changed ones at
global route, the layout tool's extraction after routing.

The first RTL patch gave the abort at the decode stage from the whole
refusal check: the atomic fits its kind, an enabled window holds the address,
and none permits the kind. The 1.0 netlist has no net for the first part, so
its gates were copied behind the late decode of ``head_kind``, six levels in
front of ``decode_op``. At global route that path missed by 683 ps, and by
319 ps after the repair, which could only size the new cells. The patch now
keeps the fit in a register of its own on the decode clock, ``decode_fits``,
and ``decode_op`` takes only the two window bits, so the abort is settled one
stage later from two decode fields. The next global route met by 9.3 ps.

The repair first ran hold repair with a margin of 5 ps. It added 316 buffers
on scan paths that the change never touched, whose hold slack at FF lies
between 0 and 5 ps in 1.0, so the margin is now 0 and only new violations
are repaired.

After routing, ``window_cover`` came in 4.2 ps short in the stage's own
extraction and 12.0 ps over at sign-off. The copied gates rebuilt a compare
tail of eleven levels behind the last compare net that both netlists share.
Gates over routed nets of the same leaves made it worse (24.3 ps short),
because they took the late outputs of whole compares. The 1.0 netlist merges
each window's base compare with its permission bits, so the bare compare is
in no net. With the permission registers held constant, the merged nets give
the bare compares, and the patch now copies only the few gates from the
permission bits to the compare outputs, with tie cells at the held pins.

2. Result
=========

The stage's log gives the edits below.

.. code-block:: text

   1.0 at sign-off parasitics: setup WNS 51.2 ps, hold WNS 9.8 ps
   cells added      68
   cells removed    3
   scan: u_ingress.window_cover$_DFF_P_ stitched ahead of u_ingress.window_ok$_DFF_P_, 0.81 um away
   scan: u_ingress.decode_fits$_DFF_P_ stitched ahead of u_ingress.decode_payload\[71\]$_DFF_P_, 0.81 um away
   cells added after repair 87
   fill cells displaced 313
   nets routed again 174

The table sets the ECO beside the 1.0 database, both from the layout tool's
extraction at SS and FF.

==========================================  ============  ============
Figure                                      1.0 (R10)     1.1 (R14)
==========================================  ============  ============
Setup WNS, func SS                          +39.5 ps      +19.4 ps
Setup at ``window_ok``                      see R15       +19.4 ps
Setup at ``window_cover``                   new           +19.5 ps
Hold WNS, func FF                           +10.2 ps      +10.2 ps
Router DRC                                  0             0
Cells added, removed, resized, moved        new           87, 3, 0, 0
Nets routed again                           new           174
Flops on the 16 chains                      13,427        13,429
==========================================  ============  ============

Every one of the 68 routed nets that took a new load kept positive setup
slack through its driver (``7_eco_loads.txt``). The least is 19.4 ps on a
buffered copy of ``head_address[3]``, which had 79.9 ps at sign-off before
the change. The own checks passed on the ECO's database: the scan flush with
13,429 flops on the chains, the reset check on the patched RTL and on the
ECO's netlist, the clock report, the shares and the floorplan check.

3. Not checked
==============

The trials ran on uncommitted versions and are not repeatable from a commit.
The layout tool's extraction reads about 16 ps less slack than sign-off's on
these paths, so sign-off's figures of the same layout are in R15.
