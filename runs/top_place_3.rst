Top, third placement
====================

The same as :doc:`top_place_2`, with scan_in no longer timed for setup in the top flow SDC (it reaches only scan data pins, which capture in shift at 40 ns).

From ``3_detailed_place.rpt``::

   wns max -8.15
   tns max -4717.41
   Startpoint: ap2_tvalid (input port clocked by clk_core)
   Endpoint: u_channel2 (rising edge-triggered flip-flop clocked by clk_core)
                                 -8.15   slack (VIOLATED)
   Startpoint: u_reset_core.stages[1]$_DFF_PN0_
   Endpoint: u_channel3 (rising edge-triggered flip-flop clocked by clk_core)
             -7.86   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Path
     - :doc:`top_place_2`
     - This run
   * - scan_in into a partition
     - -8.90
     - not timed for setup
   * - ap2_tvalid into ``u_channel2`` (abstract arc)
     - about -8.3
     - -8.15
   * - clk_core reset into ``u_channel3``
     - -7.74
     - -7.86
   * - clk_core reset into the combiner (recovery)
     - not read
     - -0.99

Two causes now set the top's timing.
The ap_tvalid setup arc of the partition abstract is about 8 ns, although the partition's own placed timing has no such path, so the abstract's arcs must be checked against flat timing (both netlists in one STA session) before the top is changed for it.
The reset distribution needs the reset stage inside each partition described in :doc:`top_place_2`, and the top's own reset tree to the combiner also misses recovery by 0.99 ns.
The AXI4-Lite paths and the configuration crossing follow in the list but were not read in detail.

Not checked here: hold, flat timing, routing.
