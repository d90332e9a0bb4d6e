Top, first placement
====================

The first placement of ``lamoille_bc`` with the four partitions as macros from the placed partition's abstract (die 3,473.28 x 2,320.92 um, top region 490 um wide, 53.7% utilization of the top region).
Routability-driven global placement diverged here (overflow stuck near 0.6 and the wirelength five times larger), so the top runs with ``GPL_ROUTABILITY_DRIVEN = 0``.
The placement gate after global placement stopped on five unconstrained endpoints, the four partitions' ``test_mode`` pins and the first flop of the mode register's guard, so these figures come from a run with the gate switched off.

From ``3_detailed_place.rpt``::

   wns max -15.13
   tns max -5666

The worst paths are scan_en and scan_in into the partitions (-15.1 ns), which the flow SDC then timed as func_a data, and then the ``ap_tvalid`` setup arc of the partition abstract (-8.3 ns).
The partition itself shows no such path, so that arc is taken from an abstract written before the clock tree and must be checked against flat timing before it is trusted.

The fix for the scan and test ports is the same as in :doc:`channel_place_1`.
For the gate, test_mode's false path now cuts setup only, and aresetn gets a clocked startpoint in the flow SDC so that the guard flop is constrained.

Not checked here: hold, any clock tree, the abstract's arcs against flat timing, routing.
