Release 1.1 ECO, repair round
=============================

The repair round (``make eco-layout``, ``eco/functional_repair.tcl``) timed run 3 of :doc:`eco_1_1_edit` with that layout's sign-off extraction and repaired the change with every released cell and net outside it held.
It ran at commit 439b9d8 with the fill removal moved ahead of the holding, since the first attempt stopped on ``[ERROR ODB-0362] Attempt to destroy dont_touch instance FILLER_607_7194``.

Before and after the repair
---------------------------

The figures are the repair session's own, with the extraction for the nets that it did not touch and without wire for the nets that it made, so they are estimates::

   ECO repair before slow setup  -1.948 ns  hold   0.098 ns  max cap 264  max slew 197  max fanout 0
   ECO repair before fast setup   2.689 ns  hold  -0.078 ns  max cap 67  max slew 0  max fanout 0
   ECO repair after  slow setup  -0.719 ns  hold   0.098 ns  max cap 263  max slew 147  max fanout 0
   ECO repair after  fast setup   2.689 ns  hold  -0.078 ns  max cap 67  max slew 0  max fanout 0
   ECO repair: cells added 120, resized 56, nets rerouted 306

The worst paths after the repair are the crossing of the new status bits from clk_core to aclk, and the new read mux behind the AXI4-Lite address::

   Startpoint: u_status.held_status[123]$_DFFE_PP_ (clk_core)
   Endpoint: u_status.status_aclk[123]$_DFFE_PN0P_ (aclk)
        2    0.26    0.84    0.92    0.92 ^ u_status.held_status[123]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
        2    0.30    1.58    1.79    2.71 v eco11__59530_/Y (sg13g2_inv_1)
        1    0.27    3.98    3.78    6.49 ^ eco11__59534_/Y (sg13g2_o21ai_1)
                          7.27    7.27   max_delay
                                 -0.40   slack (VIOLATED)

   Startpoint: s_axil_araddr[2] (input port clocked by aclk)
   Endpoint: u_regs.s_axil_rdata[19]$_SDFFCE_PN0P_
        1    0.25    2.44    1.75   12.87 v eco11__69434_/Y (sg13g2_a22oi_1)

In both, a new gate of size 1 drives 0.25 to 0.30 pF of wire, because the new flops stand beside clock leaves far from the logic that they feed and the gates stayed between.
The resizer did not buffer these nets (``[WARNING RSZ-0075] makeBufferedNet failed for driver u_status.held_status\[123\]$_DFFE_PP_/Q`` and 45 more), and the cap and slew misses stayed at 263 and 147 pins.
Hold at the fast corner stayed at -0.078 ns (``[WARNING RSZ-0064] Unable to repair all hold checks within margin``).

Cause and next run
------------------

The cause is the placement of the functional stage, not the repair.
After the first run of this record the functional stage places the new gates a second time once the flops stand beside their leaves (commit after 439b9d8).
A placement-only run of that script gave the new nets 369,529 um of half-perimeter wire against 415,982 um in run 3, with 208 instead of 242 over 500 um, so it helps but does not remove the long nets.
The next step is to put each new leaf beside its flops rather than beside an existing leaf, and to size the gates that drive the crossing for their wire, and then to rerun the ECO from the functional stage.

Routing
-------

The repair's detailed routing of its 306 changed nets converged (6,615 violations after iteration 0, then 73, 15 and 0), and check_antennas then found 19 nets.
The routing after their diodes went 2,117, 317, 277 and 85, and it was stopped in its fourth iteration, which had stood at 53 violations for over ten minutes.
No ECO layout was written, so neither the final report, the GDS nor any sign-off check of ``signoff/lamoille_bc_1_1.toml`` on a layout has run.

Repair of run 7
---------------

The repair round was run on run 7 of :doc:`eco_1_1_edit` (commit 0c76cb8) and its sign-off extraction, twice.

The first attempt, timed with the extraction as above, ended as the earlier round did: ``repair_design`` and ``repair_timing`` could not buffer the new nets (``RSZ-0075 makeBufferedNet failed`` for ``eco11__69509_/Y`` and others), since the resizer has no estimate for a net that it makes while the parasitics come from a SPEF alone (``EST-0027``)::

   ECO repair before slow setup  -1.853 ns  hold   0.231 ns  max cap 194  max slew 48  max fanout 0
   ECO repair before fast setup   2.683 ns  hold   0.045 ns  max cap 38  max slew 0  max fanout 0
   ECO repair after  slow setup  -0.831 ns  hold   0.231 ns  max cap 194  max slew 32  max fanout 0
   ECO repair after  fast setup   2.683 ns  hold   0.045 ns  max cap 38  max slew 0  max fanout 0

It was stopped in its routing.
The worst paths were the new read mux behind the AXI4-Lite address and the load muxes of the new status bits, in both cases size-1 gates of the change driving 0.12 to 0.29 pF::

   Startpoint: s_axil_araddr[2] (input port clocked by aclk)
   Endpoint: u_regs.s_axil_rdata[13]$_SDFFCE_PN0P_
        2    0.12    1.56    1.28   10.94 ^ eco11__69509_/Y (sg13g2_a22oi_1)
        1    0.12    1.32    1.73   12.67 v eco11__69511_/Y (sg13g2_a21oi_1)
        1    0.14    2.83    2.45   15.11 ^ eco11__69512_/Y (sg13g2_a221oi_1)
                                 -1.85   slack (VIOLATED)

   Startpoint: u_status.request$_DFFE_PN0P_
   Endpoint: u_status.held_status[155]$_DFFE_PP_
        1    0.29    2.73    2.05    8.06 v eco11__60435_/Y (sg13g2_nand2_1)
        1    0.12    1.85    2.19   10.25 ^ eco11__60436_/Y (sg13g2_o21ai_1)
                                 -0.50   slack (VIOLATED)

Reading the extraction again over placement estimates stops the resizer (``EST-0104 inconsistent parasitics state``), so the second attempt repairs on placement estimates of every net, measured before it with the extraction::

   ECO repair after  slow setup  -0.490 ns  hold   0.236 ns  max cap 93  max slew 0  max fanout 0
   ECO repair after  fast setup   2.859 ns  hold   0.004 ns  max cap 12  max slew 0  max fanout 0
   ECO repair: cells added 29, resized 11, nets rerouted 81

On the estimates ``repair_design`` found 8 capacitance misses where the extraction has 194, so the estimates see less wire on these nets than the routing made.
