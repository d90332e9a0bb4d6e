Top, second placement
=====================

The top placed again with the partition of :doc:`channel_place_2` as macros and the flow SDC fixes of :doc:`top_place_1`.
This time the placement gate after global placement passed: no unconstrained endpoint, no unmatched constraint, every macro legal and every supply pin connected.

From ``3_detailed_place.rpt``::

   wns max -8.90
   tns max -5037.89
   Startpoint: scan_in[12] (input port clocked by clk_core)
   Endpoint: u_channel3 (rising edge-triggered flip-flop clocked by clk_core)
   Startpoint: u_reset_core.stages[1]$_DFF_PN0_
   Endpoint: u_channel1 (rising edge-triggered flip-flop clocked by clk_core)
             -7.74   slack (VIOLATED)

Two causes dominate, and neither is a placement problem.

- scan_in still reaches the partitions as func_a data from the south edge, up to 2.3 mm away. Like scan_en it only matters in shift (40 ns), so the top flow SDC should cut its setup paths too.
- The clk_core reset leaves one synchronizer in the top and must reach about 21,000 flops in four partitions within one cycle, against the partition's rst_n budget of 1.70 ns and its own reset tree behind that pin. This needs a change of the reset plan: a reset synchronizer stage inside each partition (asynchronous assertion at the partition pin, release in the partition's own clk_core), so that the top's reset becomes an asynchronous input of the partition. That changes the specification's partition pins and goes through the review first.

The hold misses at the partition pins are ideal-clock figures from an abstract written before the clock tree.
Placed area 7,245,805 um2 of the top core including the partition macros.

Not checked here: hold after a tree, flat timing, routing.
