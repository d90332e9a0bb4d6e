Top, trial of balanced partition clock pins and a tighter ECO
=============================================================

This trial started from the placement of :doc:`top_signoff_2` and tried two things that its misses pointed to.
Neither is in the signed-off layout, and the committed flow does not use them.

- ``CTS_BALANCE_MACROS = aperture_channel`` in the top's configuration.
  The stage after the tree pads each partition's clock pin with tree buffers up to the latest one, since the skew and port-arrival misses came from ``u_channel1`` being clocked 0.2 ns early.
- An ECO round that keeps to 200 fF in place of 250 fF and uses no buffer below sg13g2_buf_4, because buffers that the repair had judged without their wire extracted at up to 440 fF.

After the tree the four partition pins sat within 0.12 ns of one another::

   [INFO FLW-0930] u_channel1/clk_core at 1.768 ns, 2 buffers ahead.
   [INFO FLW-0931] u_channel1/clk_core now at 1.976 ns.
   [INFO FLW-0931] u_channel2/clk_core now at 1.860 ns.

The top routed with no overflow and no violations, and the ECO round added 212 cells and resized 61.
``signoff run`` was stopped after its timing, electrical and layout checks had passed or failed, and the own clock checks ran on its extraction:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - :doc:`top_signoff_2`
     - This trial
   * - Setup slack, func_a (ns)
     - -0.349 (87 endpoints)
     - -0.932 (355 endpoints)
   * - Pins over 300 fF
     - 11, worst 441.6 fF
     - 2, worst 317.4 fF
   * - clk_core insertion, func_a (ns)
     - 3.595
     - 3.554
   * - clk_core skew (ns)
     - 0.865
     - 0.882
   * - Worst port register (ns)
     - 0.431
     - 0.242

The balanced pins brought the port registers within the 0.3 ns limit, but the skew limit is still missed.
The late end of the skew is now a template bin and the early end a register of ``u_config``, both in the top, whose own tree spreads by about 0.47 ns.

The tighter ECO all but cleared the capacitance misses and made setup much worse.
The worst path runs from a configuration register through the buffers that the ECO put on its net into the template's lanes::

   fail setup/func_a/slow_1p08V_125C: -0.93162 ns (at least 0), u_config.settings_core[1]$_DFF_PN0_/Q to u_template.lane[61]$_DFF_P_/D; 355 of 12229 endpoints miss, by 103.2 ns in all

The ECO's own timing had read +0.014 ns, because it times new nets without wire.
An ECO round that buffers a net therefore has to be followed by one that sees the new nets' extracted load before the result can be judged.

Not run on this trial: DRC, LVS, mutants, the gate-level simulations and flat timing.
