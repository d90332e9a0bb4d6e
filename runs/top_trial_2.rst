Top, trial of a capture-gate delay that the setup repair wins back
==================================================================

The top of :doc:`top_signoff_5` signs off, but the own check ``make check-skew`` reads 0.953 ns of clk_core skew against 0.7 ns.
This trial runs the ECO round of that record again, from the same routed flow database and sign-off extraction (flow variant ``base`` of :doc:`top_signoff_4`), with one setting changed.

Cause, read from the skew check's tree dump
-------------------------------------------

The dump of ``make check-skew`` on the signed-off top (func_a, slow corner) was read sink by sink:

- Every sink pair over 0.7 ns has its early end among the 127 registers behind the configuration's capture gate (``u_config.settings_core``, 67, and ``u_config.offsets_core``, 60).
- With those 127 sinks left out of the same dump, the worst pair reads 0.627 ns (``u_tracker.peak_value[56]`` against ``u_channel1/u_input.word[24]``).

So the gate's tree alone sets the miss. It reaches its registers at 2.906 ns, where the top's registers arrive at 3.381 ns on average.
The ECO's gate delay was bounded so that the paths the gate's registers launch keep 0.15 ns of their setup slack.
Before the round those paths had 0.007 ns, since the reference select (``settings_core[65:64]``) reaches the 128-bit reference multiplexer of the combiner through a string of 13 buffers from placement and routing (``place17344`` to ``place17333`` and ``wire21060``; sg13g2_buf_1, buf_2 and one buf_8, each driving 6 to 8 loads and the next buffer), which the round's own setup repair then shortens.
The bound was taken before that repair, and gave 0 buffers.

Change
------

``ECO_GATE_SLACK_FLOOR`` (``flow/eco.mk``, read by ``flow/scripts/eco_edits.tcl``) sets the launch slack that the gate delay may spend down to.
At -0.3 ns the delay may take 0.3 ns more than the slack before the round, and the setup repair that follows in the same round must win it back.
From the round's log (variant ``eco_s``)::

   [INFO FLW-0956] u_config.u_capture_gate.u_cell: 127 registers at 2.906 ns, launch slack 0.007 ns, 3 buffers ahead.
   [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 36 hold buffers.
   ECO after  slow setup   0.121 ns  hold   0.232 ns  max cap 139  max slew 2  max fanout 0  cells added 56 resized 4  nets rerouted 124
   ECO after  fast setup   2.709 ns  hold   0.050 ns  max cap 34  max slew 0  max fanout 0  cells added 56 resized 4  nets rerouted 124

The other edits (partition clock re-tap, fanout splits, the 14 partition-output buffers) came out as in :doc:`top_signoff_5`.

Checks on the result
--------------------

``signoff run`` on a copy of ``signoff/lamoille_bc.toml`` that names the trial's layout (``-j 6``): 31 checks passed, among them slack, electrical, drc, lvs, ir, frozen, equiv and gatesim.
It failed only ``record``, since that copy's name (``lamoille_bc.eco_s``) has no row in ``runs/signoff.csv``; it was not run with ``--record``, so the trial is not a sign-off.
The own timing checks ran on that run's extraction and netlist with the partition's signed-off run.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless noted
     - :doc:`top_signoff_5`
     - This trial
   * - Setup WNS, func_a (sign-off, ns)
     - +0.166
     - +0.149 (``settings_core[11]`` to ``u_template.bank[788]``)
   * - Hold WNS, fast corner (sign-off, ns)
     - +0.048
     - +0.048
   * - Power (mW)
     - 303.9
     - 304.0
   * - clk_core skew, func_a and func_b (``clock_skew.py``, ns, limit 0.7)
     - 0.953
     - 0.674 and 0.674
   * - clk_core insertion, func_a and func_b (``clock_insertion.py``, ns, limit 4.6)
     - 3.657 and 3.570
     - 3.657 and 3.570
   * - Port-register arrivals, worst (``port_arrivals.py``, ns, window 0.3)
     - -0.198
     - -0.198
   * - Flat timing, setup and hold WNS (``flat_timing.py``, ns)
     - +0.031 and +0.048
     - +0.031 and +0.048

The skew's worst pair is still ``u_tracker.peak_value[56]`` (late) against ``u_config.offsets_core[11]`` (early), now 0.674 ns, 0.756 ns without the shared-path credit.
The gate-level simulations (``make check-gatesim``) were not run on this trial.

The committed flow takes this setting as its default from the commit that adds this record, so that ``make eco-top`` gives this round.
