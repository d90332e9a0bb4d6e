Release 2.0 top, clock stage: the partitions' tap
=================================================

The release-2.0 top (RTL of commit 01ea4e0, outline 3,513.60 x 2,320.92 um) was placed and its tree built twice, at 8 threads, with only ``flow/scripts/cts_post.tcl`` changed between the two.
Each tree was judged before routing by ``make check-cts-clocks``, which writes the netlist and the flow's own placement estimate of the top's wires from ``4_cts.odb`` and runs the flat skew, insertion and port-arrival checks with the partition's sign-off extraction.

First tree
----------

The clock stage took the partitions' own insertion as 1.47 ns, as the flat timing of the routed release-1.0 top measured it, in place of the view's 1.272 ns::

   [INFO FLW-0938] Partition insertion 1.470 ns (view 1.272 ns).
   [INFO FLW-0935] Top registers at 3.728 ns and the partitions' own tree at 1.470 ns, so their pins are wanted at 2.258 ns.
   [INFO FLW-0936] Partition clock root taps delaynet_28_clk_core, pins at 2.299 ns.

The flat check then read the partitions 0.2 ns late, though the partition figure was now right::

   func_a slow: 26936 sinks, skew 1.014 ns between u_channel0/u_histogram.bank[1230]$_DFF_P_/CLK (late) and u_config.offsets_core[17]$_DFF_P_/CLK (early)
     top: 5928 sinks, late 3.097 to 3.702 ns
     u_channel0: 5252 sinks, late 3.572 to 3.900 ns

The cause is the order of the stage.
The top registers' mean (3.728 ns) was read after the partition root had been joined to the mux's output net and before the root moved to its tap.
The root's buffer and its wire load that net, and with them on it every top register is 0.19 ns later than with the root on any net of the delay chain (3.537 ns).
The same order set release 1.0's partition pins too late at this stage (3.728 ns there as well), which its post-route round made up for.

Second tree
-----------

The stage now reads the pins and the top registers' mean again for every candidate tap, and takes the tap whose pins lie closest to that mean less 1.47 ns::

   [INFO FLW-0937] Tapping clk_core puts the pins at 1.854 ns and the top registers at 3.728 ns, so the pins are wanted at 2.258 ns.
   [INFO FLW-0937] Tapping delaynet_23_clk_core puts the pins at 1.781 ns and the top registers at 3.537 ns, so the pins are wanted at 2.067 ns.
   [INFO FLW-0937] Tapping delaynet_26_clk_core puts the pins at 2.097 ns and the top registers at 3.538 ns, so the pins are wanted at 2.068 ns.
   [INFO FLW-0936] Partition clock root taps delaynet_26_clk_core, pins at 2.097 ns, top registers at 3.538 ns.

Release 1.0's post-route round had moved its root to the same net.

.. list-table:: Flat clock checks on the clock-stage database, slow corner
   :header-rows: 1

   * - Figure
     - First tree
     - Second tree
     - Limit
   * - clk_core skew, func_a and func_b
     - 1.014 ns
     - 0.816 ns
     - 0.7 ns
   * - Partition registers, func_a
     - 3.57 to 3.90 ns
     - 3.37 to 3.70 ns
     -
   * - Top registers, func_a
     - 3.10 to 3.70 ns
     - 3.10 to 3.70 ns
     -
   * - Insertion, func_a and func_b
     - 3.900 ns, not read
     - 3.702 and 3.683 ns
     - 4.6 ns
   * - Port-register arrivals, top, every mode (worst, ``u_channel1/u_input.word[24]``)
     - not run
     - -0.187 ns
     - 0.3 ns
   * - clk_core median of the port-arrival check, func_a and func_b
     - not run
     - 3.393 and 3.375 ns
     -

On the second tree the partitions' registers lie inside the span of the top's, and both ends of the worst pair are the top's own: the late end ``u_tracker.status_peaks[93]`` and the early end the registers behind the configuration's capture gate (``u_config.offsets_core``, from 3.097 ns).
That gate is delayed after routing, by the scripted round that also re-taps the partitions from the routed layout's own extraction, because padding it at this stage cost 0.93 ns of setup in release 1.0 (:doc:`top_clock_tree_1`).
So the clock stage alone still misses skew, by 0.116 ns, on the capture gate alone, and meets insertion and port arrivals.

Global routing of the second tree had no overflow (``Total 1627380 453738 27.88% 0 / 0 / 0``), and its setup repair ended at -0.291 ns with the estimate of global routing, where release 1.0's ended at -0.200 ns.
