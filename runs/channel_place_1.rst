Partition, first placement
==========================

The first placement of ``aperture_channel`` with four correlator lanes, on the outline sized from the netlist (2,924.16 x 559.44 um, 51.5% utilization).
The flow SDC was then the func_a constraints with test_mode and scan_en left free.

From ``3_detailed_place.rpt``::

   wns max -3.07
   tns max -8138.37
   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_delay_line.history_valid[12]$_DFFE_PN0P_
                          4.31    4.31 ^ input external delay
                                  9.69 ^ u_delay_line.history_valid[12]$_DFFE_PN0P_/SCE (sg13g2_sdfrbpq_1)
                                 -3.07   slack (VIOLATED)

Almost all of the TNS came from scan_en and test_mode, which the flow timed as func_a data into every scan flop and into the SRAM bypass select.
Every sign-off mode holds both ports constant (0 in func_a and func_b, 1 in shift), so the flow SDCs now cut their setup paths and keep their hold checks.

The worst register path was the correlator's bank read (-0.59 ns): the 64:1 select was decoded from the pass strobe registers in the same cycle as the read.
The read address is now formed from the pins and registered, so the select comes straight from flops.

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After (:doc:`channel_place_2`)
   * - scan_en to SCE
     - -3.07
     - not timed for setup
   * - test_mode to ``u_funnel.window``
     - -2.44
     - not timed for setup
   * - ``u_correlator`` bank read
     - -0.59
     - -0.15

Not checked here: hold (ideal clocks, repaired after the clock tree), IR drop, routing.
