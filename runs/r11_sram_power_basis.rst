==============================================
R11: SRAM Power Basis for Power and IR
==============================================

The sign-off power of R09 and R10 gave 94.4 mW for the 16 SRAMs at TT on the
workload, while the plan allowed at most 48 mW. The configuration added 3 mW
to each SRAM on top of the power that the SRAM views carry themselves, about
2.85 mW each, mostly clock-pin energy on every edge. Each macro was thus
counted about twice, and the specification's idle figure of 0.6 mW was used
nowhere.

The plan now sets the basis (*amo_proxy: Block Implementation Plan*, section
8). An SRAM draws 0.6 mW plus 2.4 mW times its accesses per cycle over the
steady window of the workload, so 3 mW at an access in every cycle. ``make
sram-rates`` counts the accesses at each macro's enable in the simulator, and
``make sram-power`` derives, for each SRAM cell, the least figure that lifts
every instance to its basis above the views' power of R10. This run is
``signoff run --only power,ir`` on the R09 layout with the configuration of
commit e428577.

.. code-block:: text

   SRAM_RATE amo_proxy_tb.dut.u_rqf0.u_ram.rate 4400 4400
   SRAM_RATE amo_proxy_tb.dut.u_opq0.u_ram.rate 1100 4400
   SRAM_RATE amo_proxy_tb.dut.u_lnk.u_ram.rate 2200 4400
   basis total 32.40 mW, counted total 48.62 mW
   PASS  power        3 of 3 items passed, 434 s
   PASS  ir           2 of 2 items passed, 697 s
   drop/VDD  1.1639 % (at most 3), 8.15 mV at u_ingress._13926_ (9.855, 136.35)
   drop/VSS  0.93243 % (at most 3), 6.53 mV at hold15438 (9.801, 137.7)

The SRAM figures added are 0.125 mW for fakeram7_64x256, 0.169 mW for
fakeram_256x64 and 0.168 mW for fakeram7_256x32, each set by an instance at
full rate (RQF0, CTX0 and CNT). The views' own power already exceeds the basis
of every other instance, so the 48.6 mW counted stays above the 32.4 mW basis.

================================  ============  ============
Figure (TT, workload)             R10           R11
================================  ============  ============
Total power                       123.5 mW      77.7 mW
SRAMs (estimate)                  94.4 mW       48.6 mW
Static IR drop, VDD               1.19%         1.16%
Static IR drop, VSS               1.07%         0.93%
================================  ============  ============

The worst drop on both rails lies in standard cells beside the west edge,
not at the SRAMs, which is why halving the SRAM power moves it little. The
rates also show that LNK is busy in every other cycle of distinct-line
traffic, where the plan expected it idle. The per-bank caches of four free
IDs spill to LNK and refill from it once each per two atomics. The cost is
power alone.

Only the power and ir checks ran. ``signoff run --only power --record`` then
renewed the power figure in ``runs/signoff.csv`` on the same layout. ``make
sram-power-check`` confirms, after a sign-off run, that no SRAM counts less
than its basis, and ``make sram-power-bad`` shows it failing on a copy of the
configuration without the added figures.
