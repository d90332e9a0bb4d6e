Top, second routed sign-off and the first ECO round
===================================================

This run routed the top of commit 3e4cff1 with the four partitions of :doc:`channel_signoff_3`, and then took it through one scripted ECO round against the sign-off parasitics (``make eco-top``).
Five changes went in, each for a line in :doc:`top_signoff_1` or in the own checks.

- The template's source select is a register of its own in the tracker, loaded from the decode of ``state_next``.
  ``make check-equiv`` proves it equal in every cycle to the old decode of ``state`` (Yosys ``equiv_simple -seq 5`` and ``equiv_induct``), and ``make check-equiv-bad`` fails on a copy that drops one state from the decode.
  The testbench, coverage and mutant runs pass unchanged.
- The clk_a and clk_b roots lost the two buffers that the tree builder put ahead of the mux gates, and the two clk_core roots now stand beside the mux.
  The mux output arrives at 0.77 ns at the slow corner in place of 1.36 ns.
- The tree has a buffer every 500 um, as in the partition.
- The tree builder had placed the template bins 0.4 ns ahead of the registers that feed them, and setup repair then strung 45 sg13g2_buf_1 on one adder bit (5 ns).
  The stage after the tree now adds two tree buffers ahead of each template bin gate, which brings the mean arrival behind it to that of the ungated registers, and setup repair at the top no longer uses the rebuffer move.
- The flow repairs every driver to 250 fF, since sign-off found configuration nets at 394 fF where the flow saw them within the cell limits.

The flow ended with no overflow and no routing violations.
``signoff run`` on the routed flow database gave::

   fail setup/func_a/slow_1p08V_125C: -0.40081 ns (at least 0), u_config.settings_core[2]$_DFF_PN0_/Q to u_tracker.pass_cycle[1]$_DFFE_PN0P_/D; 84 of 12229 endpoints miss, by 11.84 ns in all
   fail capacitance/func_a/slow_1p08V_125C: 11 pins over; worst place18092/X 421.6 fF (at most 300), place18073/X 404.1 fF (at most 300)
   fail slew/func_a/slow_1p08V_125C: 2 pins over; worst place18092/X 2.646 ns (at most 2.507)

The ECO round (``flow/scripts/eco.tcl``) read that database with the sign-off SPEFs of the slow and fast corners, repaired capacitance, slew and fanout against the flow SDC's limits, repaired setup with a 0.1 ns margin and hold with 0.05 ns, and routed the 211 changed nets again with no violations.
It added 26 cells and resized 74.
Its own timing read -0.092 ns after the edits, but new nets are timed there without their new wire.
Sign-off on the ECO's database::

   fail setup/func_a/slow_1p08V_125C: -0.34873 ns (at least 0), u_channel0/result_disc[10] to u_tracker.operand[60]$_DFFE_PP_/D; 87 of 12229 endpoints miss, by 9.211 ns in all
   fail capacitance/func_a/slow_1p08V_125C: 11 pins over; worst wire21130/X 441.6 fF (at most 300), place18071/X 393.6 fF (at most 300)
   fail slew/func_a/slow_1p08V_125C: 1 pins over; worst wire21130/X 2.786 ns (at most 2.507)
   PASS  frozen       4 of 4 items passed

The worst path now runs from a partition's result output across the die into the tracker, through a sg13g2_buf_1 that the ECO put on a 294 fF net (1.13 ns).
The repair judged that buffer without its wire, so one round is not enough, and the next round has to see the new nets' extracted load.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - :doc:`top_signoff_1`
     - Flow database
     - After the ECO
   * - Setup slack, func_a (ns)
     - -0.974
     - -0.401
     - -0.349
   * - Failing endpoints
     - 267
     - 84
     - 87
   * - Pins over 300 fF
     - 21
     - 11
     - 11
   * - clk_core insertion, func_a (ns)
     - 5.28
     - 3.60
     - 3.60
   * - clk_core skew (ns)
     - 0.94
     - 0.87
     - 0.87

Every other check passed, DRC, LVS and the partition's level included.

The own checks read as follows. Insertion, skew, port arrivals and utilization ran on the flow database before the ECO round (the first three with its sign-off extraction), and flat timing and the gate-level simulations on the ECO's database.

- insertion 3.595 ns in func_a and 3.513 ns in func_b against 4.6 ns, which passes;
- skew 0.865 ns against 0.7 ns, between the template's ``mean`` register (late) and ``u_channel1``'s input registers (early);
- port arrivals 0.431 ns early at ``u_channel1/u_input.word[24]`` against 0.3 ns;
- flat timing -0.524 ns in func_a at the slow corner on the same boundary path as sign-off's, with hold met everywhere;
- utilization 51.3% and 53.0% at the floorplan, and the scan, reset and mode-switch simulations pass.

The skew and port misses have one cause.
The top's tree reached the clock pins of the partitions up to 0.2 ns apart (1.77 ns at ``u_channel1``, 1.97 ns at ``u_channel0``), and each copy adds the same tree inside.
``flow/scripts/cts_post.tcl`` can now pad each partition pin up to the latest one (``CTS_BALANCE_MACROS``), but this layout was built without it, and :doc:`top_trial_1` tried it.

A second ECO round on the database above then tried the ECO with two changes: it kept to 200 fF, and used no buffer below sg13g2_buf_4.
It added 198 buffers, and ``signoff run --only parasitics,slack,electrical`` on the result read::

   PASS  electrical   28 of 28 items passed
   fail setup/func_a/slow_1p08V_125C: -0.45771 ns (at least 0), u_channel0/result_disc[1] to u_tracker.operand[6]$_DFFE_PP_/D; 161 of 12229 endpoints miss, by 30.32 ns in all

So the capacitance misses yield to a repair that leaves room for the wire it cannot see, while the setup misses across the die do not yield to buffering and sizing.
The partition's discriminator outputs reach the tracker's operand mux 2 mm away and pass through its operand logic in the same cycle.
