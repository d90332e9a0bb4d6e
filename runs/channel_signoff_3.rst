Partition, shallower clock tree
===============================

The through-hierarchy checks of :doc:`top_signoff_1` put clk_core insertion at 5.28 ns against 4.6 ns, and about 2.3 ns of it lay inside the partition.
The partition's tree crosses 2.9 mm from the clock pin on the east edge, and with a buffer every 100 um it had up to 17 levels.
A sg13g2_buf_16 costs about 0.1 ns at the slow corner, while 500 um of Metal4 costs a few picoseconds, so the buffers and not the wire set the delay.

We ran the partition again from the same placement (RTL of commit 834576c, unchanged) with a buffer every 300 um and every 500 um.
At the clock tree stage, with the flow's placement estimates and the func_a SDC, the latest register's clock arrival read:

.. list-table::
   :header-rows: 1

   * - Buffer distance
     - Earliest register (ns)
     - Latest register (ns)
     - Flow WNS at the tree stage (ns)
   * - 100 um (:doc:`channel_signoff_2`)
     - 1.46
     - 3.10
     - -2.51
   * - 300 um
     - 1.30
     - 2.47
     - -1.86
   * - 500 um
     - 1.17
     - 2.33
     - -1.67

The 500 um run went on to GDS, and the 300 um run was stopped in detailed routing.
Its sign-off run met setup (+0.033 ns) and hold (+0.055 ns) in every mode and corner, so the 0.074 ns miss of the earlier layout is gone.
It failed one new check::

   fail fanout/func_a/slow_1p08V_125C: 2 pins over; worst clkbuf_0_u_correlator.accumulator_clk/X 16 (at most 8), clkbuf_0_u_correlator.hold_clk/X 16 (at most 8)

With the longer buffer distance the tree builder gave the roots of two small gated trees 16 loads.
The stage after the tree now gives every tree buffer over eight loads a twin on the same input net, which takes the eastern half of the loads (``flow/scripts/cts_post.tcl``).
The partition was run again from the tree with that step, and ``signoff run`` passed every check but two::

   fail pending/*: nothing fails under the pending row aperture_channel:slack: remove the row
   fail power_mw: 60.438, recorded as 63.581 (within 1.27)
   figures: synth_cells=47865 cell_area_um2=7.7444e+05 power_mw=60.438 setup_slack_ns=0.030772 hold_slack_ns=0.051177

Both are bookkeeping: the pending row for the old setup miss was removed, and the record is written again by the release run.
The views written from the new layout give a clock tree path of 1.08 to 1.39 ns at the slow corner, where the old layout gave 1.92 to 2.19 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - :doc:`channel_signoff_2`
     - This run
   * - Setup slack, all modes and corners (ns)
     - -0.074
     - +0.031
   * - Hold slack (ns)
     - +0.052
     - +0.051
   * - Clock tree path in the slow view (ns)
     - 1.92 to 2.19
     - 1.08 to 1.39
   * - Placed cells
     - 49,954
     - 50,132
   * - Power (mW)
     - 63.6
     - 60.4

The own checks through the hierarchy were not run on this layout alone, since they need the top that is routed against it (:doc:`top_signoff_2`).
