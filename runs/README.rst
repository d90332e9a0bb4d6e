Runs
====

Each row is a run that decided something, at the slow corner (1.08 V, 125 C) in func_a unless noted.
Placement runs have ideal clocks and no timing repair yet, so hold misses at the SRAM inputs are expected there.
Overflow, DRC and routed figures are empty until a level is routed.
The RTL was frozen at commit 3e4cff1. One later change, for the setup misses of :doc:`top_signoff_2`, moved the tracker's gain shifts from loop cycle 3 to cycle 4 (commit c909448, :doc:`top_signoff_3`), proven cycle-equal at the tracker's outputs. A second, for the template misses of :doc:`top_signoff_3`, split the template's bins into halves and retimed three more paths (commit 09831cb, :doc:`top_template_1`). The RTL is frozen again at 09831cb, and a later change needs a reason from a report, a review or a failing test.
The flow scripts of the first two runs are those of commit 31e6b3d less its SDC changes, and the later runs use the flow as committed with their records.
The top of :doc:`top_signoff_5` is the flow database of :doc:`top_signoff_4` (commit e31553f) with the ECO round of commit 116fd59; it is the first top that gives SIGNOFF PASS.
:doc:`release_1` built both levels again from a clean checkout at commit 69974f5 with one ``make signoff``: the routed flow databases came out byte for byte as those of :doc:`channel_signoff_3` and :doc:`top_signoff_4`, the ECO round as that of :doc:`top_trial_2`, and both levels and every own check pass.
Release 1.1's runs (``eco_1_1_*``, :doc:`release_1_1`) used the ECO scripts of commit 91b9ffb, which stay there. Release 2.0 folds that RTL into ``rtl/`` and freezes it at commit 01ea4e0; its runs are :doc:`mutants_2`, :doc:`top_2_0_clock_stage` and :doc:`release_2`.
Release 2.1 changes the partition's histogram and delay line for power (:doc:`power_2_0`), with the RTL of commit e8376dc (:doc:`channel_2_1_tree`), and mends five defects at the ports with the RTL of commits 99e6bdf, 0cd0889 and c892c6d, on which both levels were laid out again (:doc:`ports_2_1`).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`channel_place_1`
     - c261a19
     - partition
     - detailed placement
     - -3.07
     - -8,138
     - -0.50
     -
     -
     - 668,008
   * - :doc:`top_place_1`
     - c261a19
     - top
     - detailed placement
     - -15.13
     - -5,666
     - not read
     -
     -
     - 629,470
   * - :doc:`channel_place_2`
     - 3e71dc1
     - partition
     - detailed placement
     - -0.15
     - -0.25
     - -0.46
     -
     -
     - 668,008
   * - :doc:`top_place_2`
     - 3e71dc1
     - top
     - detailed placement
     - -8.90
     - -5,038
     - not read
     -
     -
     - 629,470
   * - :doc:`top_place_3`
     - 3e71dc1
     - top
     - detailed placement
     - -8.15
     - -4,717
     - not read
     -
     -
     - 629,470
   * - :doc:`channel_signoff_1`
     - 5b56abb
     - partition
     - GDS, whole sign-off
     - -0.467
     - not read
     - met
     - 0
     - 0
     - 774,800
   * - :doc:`channel_signoff_2`
     - 834576c
     - partition
     - GDS, whole sign-off
     - -0.074
     - -0.074
     - met
     - 0
     - 0
     - not read
   * - :doc:`top_signoff_1`
     - e738ef4
     - top
     - GDS, whole sign-off
     - -0.974
     - -52.03
     - 0.038
     - 0
     - 0
     - 763,574
   * - :doc:`channel_signoff_3`
     - 834576c
     - partition
     - GDS, whole sign-off, PASS
     - +0.031
     - 0
     - 0.051
     - 0
     - 0
     - 774,440
   * - :doc:`top_signoff_2`
     - 3e4cff1
     - top
     - GDS, one ECO round, whole sign-off
     - -0.349
     - -9.21
     - 0.053
     - 0
     - 0
     - 749,480
   * - :doc:`top_trial_1`
     - 3e4cff1
     - top
     - GDS, tighter ECO round, sign-off stopped after timing
     - -0.932
     - -103.2
     - not read
     - 0
     - not run
     - not read
   * - :doc:`top_signoff_3`
     - c909448
     - top
     - GDS, one ECO round, whole sign-off
     - -0.171
     - -1.58
     - 0.062
     - 0
     - 0
     - 745,350
   * - :doc:`top_template_1`, first round
     - 09831cb less its second round
     - top
     - clock tree, stopped
     - -0.616 (flow)
     - -11.4 (flow, endpoints)
     - 0.050 (flow)
     -
     -
     - not read
   * - :doc:`top_signoff_4`, before the ECO
     - 09831cb
     - top
     - GDS, ECO timing with the sign-off extraction
     - +0.009
     - 0
     - -0.009
     - 0
     - 0
     - not read
   * - :doc:`top_signoff_4`, first ECO round
     - 09831cb
     - top
     - GDS, one ECO round, whole sign-off
     - -0.325
     - -5.79
     - 0.046
     - 0
     - 0
     - 816,420
   * - :doc:`top_signoff_4`
     - 09831cb
     - top
     - GDS, one ECO round, whole sign-off
     - -0.585
     - -37.92
     - 0.047
     - 0
     - 0
     - 815,664
   * - :doc:`top_signoff_5`
     - 09831cb
     - top
     - GDS, ECO round with edits by hand, whole sign-off, PASS
     - +0.166
     - 0
     - 0.048
     - 0
     - 0
     - 815,709
   * - :doc:`top_trial_2`
     - 09831cb
     - top
     - GDS, ECO round again with the capture-gate delay, sign-off without its record (skew 0.674 ns)
     - +0.149
     - 0
     - 0.048
     - 0
     - 0
     - 815,798
   * - :doc:`release_1`
     - 09831cb
     - both
     - clean checkout, ``make signoff``, ``--release`` and ``make views``, PASS at both levels, every own check passing
     - +0.149 (top), +0.031 (partition)
     - 0
     - 0.048 (top), 0.051 (partition)
     - 0
     - 0
     - 815,800 (top), 774,440 (partition)
   * - :doc:`eco_1_1_edit`
     - 09831cb with the release-1.1 patch
     - top
     - functional stage of release 1.1 on the release-1.0 layout, runs 1 to 7; run 7 routed and extracted, clk_core skew 0.653 ns on it
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (router)
     - not measured
   * - :doc:`eco_1_1_signoff_1`
     - 09831cb with the release-1.1 patch
     - top
     - ECO layout (run 7 and its repair round), ``signoff run``: SIGNOFF FAIL (equiv, rtl, slack, electrical, goals)
     - -0.657
     - -5.533
     - +0.046
     - 0
     - 0
     - 847,970
   * - :doc:`eco_1_1_signoff_2`
     - 09831cb with the release-1.1 patch
     - top
     - ECO layout (run 8, patch of 912 gates, repair buffering by length), ``signoff run``: SIGNOFF FAIL (slack, goals); equiv, rtl, electrical pass
     - -0.283
     - -0.733
     - +0.046
     - 0
     - 0
     - 854,495
   * - :doc:`eco_1_1_timing`
     - 09831cb with the release-1.1 patch
     - top
     - timing round on the repaired ECO layout: 12 cells sized (11 released in place), 25 buffers, 72 nets rerouted; sign-off slack only
     - +0.081
     - 0
     - +0.046
     - 0
     - 0 (router)
     - 854,940
   * - :doc:`eco_1_1_signoff_3`
     - 09831cb with the release-1.1 patch
     - top
     - ECO layout with the timing round, ``signoff run --record``: SIGNOFF FAIL on the size goals alone (30 passed); own checks; ``make eco-views``; a clean clone's build equal byte for byte
     - +0.081
     - 0
     - +0.046
     - 0
     - 0
     - 854,940
   * - :doc:`eco_1_1_signoff_4`
     - 09831cb with the release-1.1 patch
     - top
     - smaller ECO layout (shared tie cells, buffering by length at 600 um, slew rule in the timing round), ``signoff run --record``: SIGNOFF FAIL on nets_rerouted alone (29 passed); cells added 1,864
     - +0.030
     - 0
     - +0.045
     - 0
     - 0
     - 850,598
   * - :doc:`release_1_1`
     - 09831cb with the release-1.1 patch
     - both
     - release 1.1 by ``make signoff`` from a clean checkout (commit 91b9ffb, two passes, the ECO layout byte for byte the same in both): partition ``--release`` PASS; release 1.0's runs PASS; ECO configuration SIGNOFF OPEN (31 passed), ``--release`` FAIL on nets_rerouted alone; every own check passing; ``make eco-views``
     - +0.030 (top), +0.031 (partition)
     - 0
     - +0.045 (top), +0.051 (partition)
     - 0
     - 0
     - 850,598 (top), 774,440 (partition)
   * - :doc:`mutants_2`
     - 01ea4e0
     - top
     - function checks of the folded RTL: the reset check after rst_n catches the clk_a reset synchronizer's mutant; mutants 28 of 30 and 18 of 20
     -
     -
     -
     -
     -
     -
   * - :doc:`top_2_0_clock_stage`
     - 01ea4e0
     - top
     - release-2.0 outline (53.98% at the floorplan), two clock trees: the partition root tapped from 1.47 ns, with the top registers' mean read once (skew 1.014 ns) and then for every tap (0.816 ns, on the capture gate alone); global routing without overflow
     - -0.291 (global route estimate)
     - -6.9 (endpoint TNS estimate)
     - not read
     - 0
     -
     - 682,590 (floorplan)
   * - :doc:`release_2`
     - 01ea4e0
     - both
     - release 2.0 by ``make signoff`` from a clean checkout (commit e427443): both levels SIGNOFF PASS, also with ``--release``; every own check passing; ``make views``; the kit's extra DRC rules on the top passing
     - +0.099 (top), +0.031 (partition)
     - 0
     - +0.030 (top), +0.051 (partition)
     - 0
     - 0
     - 852,661 (top), 774,439 (partition)
   * - :doc:`power_2_0`
     - 01ea4e0
     - both
     - power of the release-2.0 sign-off runs by group, unit and register bank, with the banks' update duty in the workload; causes ranked, two partition fixes chosen
     -
     -
     -
     -
     -
     -
   * - :doc:`channel_2_1_tree`
     - e8376dc
     - partition
     - five passes of the tree and repair with the gated bins and history; the pass at 686439c signed off with setup -0.094 ns on the bin adder and hold -0.0002 ns, 47.75 mW (2.0: 60.44 mW), and its views gave the top's clock stage 0.984 ns of skew; a split adder (5ffb24e, global route +0.419 ns) withdrawn for its mutant survivors; with the bins 0.45 ns late (ca049f4) setup +0.103 ns and hold +0.027 ns, 48.19 mW, but a top built on it to its clock tree reads 1.083 ns of skew, 4.836 ns of insertion and +0.364 ns of port arrival
     - -0.094 (pass 686439c)
     - -0.573
     - -0.0002 (fast)
     - 0
     - 0
     - 648,213 (floorplan)
   * - :doc:`ports_2_1`
     - c892c6d
     - both
     - both levels laid out again with the port defects mended; a first top (0cd0889) open on three SDC limit items, the bound of aresetn to the AXI4-Lite outputs, which a reset synchronizer of aresetn as their gate removed (c892c6d); both levels then signed off, with every own check passed but the clk_core skew through the hierarchy, 0.732 ns against 0.7 ns; a clock buffer for each partition pin (b603786) made it 0.840 ns and was taken out; a post-route round that trims the partition's clock tree (fa6d76f) and a top laid out again on it, whose post-route round centres the partitions' clock range on the top's (8c45daf), sign off with every own check passed, the skew at 0.606 ns
     - +0.105 (top), +0.370 (partition)
     - 0
     - +0.052 (fast)
     - 0
     - 0
     - 851,719 (top), 773,007 (partition)

Figures of the routed runs are sign-off's, at the slow corner in func_a, with its own extraction.
The function checks are recorded in :doc:`mutants_1`, and those of the RTL of commit c909448 in :doc:`top_signoff_3`.
   * - :doc:`antenna_2_1`
     - c892c6d
     - both
     - both levels laid out again with an antenna diode beside each gate and pin at the SRAMs' and partitions' edges (2665cc9); the partition signs off and its GDS shows no antenna marker by the strict GDS check; the top's first sign-off run failed on one driver at 322.2 fF, and its second post-route round now splits such loads (eco_cap_edits.tcl), after which the top signs off (31 passed); the strict GDS check fails on that top, one gate inside a partition at 713.3, behind a partition pin whose diode the router joined only over Metal5; a third round moves that diode beside the pin (0fcabac; moving all 172 such diodes broke the capacitance limit at 351.5 fF and was withdrawn), and the top signs off (31 passed) with no gate over 220 by the strict GDS check
     - +0.105 (top), +0.360 (partition)
     - 0
     - +0.050 (fast)
     - 0
     - 0
     - 871,799 (top), 777,844 (partition)
