Partition, second placement
===========================

The same outline and settings as :doc:`channel_place_1`, with the registered bank read address, the reset datapath registers and the flow SDCs that no longer time test_mode and scan_en as data.

From ``3_detailed_place.rpt`` and the floorplan check::

   wns max -0.15
   tns max -0.25
   Startpoint: u_correlator.read_bin[0]$_DFF_P_
   Endpoint: u_correlator.channel_bin[5]$_SDFF_PP1_
   aperture_channel: SRAM channel 262.8 um, utilization 51.5%, chain 0: 1312 flops, chain 1: 1312 flops, chain 2: 1312 flops, chain 3: 1311 flops

The placed WNS is within 5% of the period (the target was -0.36 ns), before any timing repair.
The worst path is still the bank read: 1.1 ns of the 6.8 ns goes into buffering the address to the 1,280 mux inputs, and sizing at the clock tree stage is expected to take the rest.
The hold misses (-0.46 ns) are the SRAM input hold times with ideal clocks, which are repaired after the clock tree.

Not checked here: clock tree, routing, IR drop, any corner other than slow.
