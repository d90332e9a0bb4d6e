Release 1.0
===========

Release 1.0 is commit 69974f5.
It was built from a clone of the repository into an empty build folder, laid out as the CI run lays it, with ``make signoff`` end to end (``NUM_CORES`` = 8), then ``signoff run --release`` on each level and ``make views``.

The clone was made at commit c7e1b7b and fast-forwarded to 69974f5 at 03:35, while the top's flow was in global routing.
Between the two commits only ``flow/eco.mk``, ``flow/scripts/eco_edits.tcl``, ``signoff/pending`` and two files in ``runs/`` changed; the ECO stage is the first that reads any of them, and it started at 05:15.
Every stage therefore ran once, in order, on the inputs of 69974f5.

Reproduction
------------

- The partition's routed netlist (``base/6_final.v``) is byte for byte that of :doc:`channel_signoff_3`, and the top's routed flow netlist that of :doc:`top_signoff_4` (md5 compared).
- The top's ECO round gave the netlist of :doc:`top_trial_2` byte for byte, from the same log lines::

     [INFO FLW-0954] Partition clock root taps delaynet_26_clk_core (was delaynet_31_clk_core); setup slack into the partitions was 1.504 ns.
     [INFO FLW-0956] u_config.u_capture_gate.u_cell: 127 registers at 2.906 ns, launch slack 0.007 ns, 3 buffers ahead.
     [INFO FLW-0959] Split 2 of 2 nets over the fanout limit of 8.
     [INFO FLW-0961] Buffered 14 partition output nets.
     ECO after  slow setup   0.121 ns  hold   0.232 ns  max cap 139  max slew 2  max fanout 0  cells added 56 resized 4  nets rerouted 124

Run time
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock time
     - Minutes
   * - Partition flow to GDS, extraction and timing views (``make views-channel``)
     - 02:10 to 03:13
     - 63
   * - Top flow to GDS (``make final-top``)
     - 03:13 to 05:15
     - 122
   * - Top extraction and ECO round (``make eco-top``)
     - 05:15 to 05:38
     - 23
   * - ``signoff run signoff/aperture_channel.toml -j 8``
     - 05:38 to 05:55
     - 17
   * - ``signoff run signoff/lamoille_bc.toml -j 8``
     - 05:55 to 06:18
     - 23
   * - Own checks (``make -k check-gatesim check-sta``)
     - 06:18 to 07:35
     - 77
   * - ``make signoff`` in all
     - 02:10 to 07:35
     - 324 (5:24:19 wall clock, 6.3 GB peak memory)

The two ``signoff run --release`` runs (``-j 6``, 1,413 s for the partition and 1,627 s for the top) and ``make views`` (343 s) ran beside the stages above, each in an output folder of its own, once their layouts and the partition's sign-off run were in place.

Verdicts
--------

::

   signoff run signoff/aperture_channel.toml -j 8              SIGNOFF PASS aperture_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/lamoille_bc.toml -j 8                   SIGNOFF PASS lamoille_bc: 32 passed; not applicable: rebuilt, faults
   signoff run signoff/aperture_channel.toml --release -j 6    SIGNOFF PASS aperture_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/lamoille_bc.toml --release -j 6         SIGNOFF PASS lamoille_bc: 32 passed; not applicable: rebuilt, faults

The release runs' notes say that the kit's extra rules were not run ("this is a release of over 10,000 cells") and that density was not checked, and that the partition was a black box in the top's DRC and LVS (it passed in its own run).

.. list-table:: Sign-off figures of the release, slow corner unless noted
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup WNS, func_a (ns)
     - +0.031
     - +0.149 (``u_config.settings_core[11]`` to ``u_template.bank[788]``)
   * - Setup WNS, func_b and shift (ns)
     - +2.225 and +19.325
     - +2.155 and +5.599
   * - Hold WNS, fast corner, every mode (ns)
     - +0.051
     - +0.048
   * - Slew, capacitance, fanout
     - 0 pins over
     - 0 pins over; worst 2.206 ns, 227.3 fF, fanout 8
   * - Static IR drop
     - VSS 0.116%, VDD 0.134%
     - VSS 0.343%, VDD 0.175%
   * - Power, func_a workload, typical corner (mW)
     - 60.44
     - 303.98 (the four partitions included)
   * - Cell area (um2)
     - 774,440
     - 815,800
   * - Die area (um2)
     - 1,635,900
     - 8,061,200

Own checks
----------

``make -k check-gatesim check-sta`` on the release's layouts and the sign-off runs' extraction, from the run's log:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict and figure
   * - Scan shift, top (``make check-scan-top``)
     - PASS: 20 chains, 488 to 1,934 flops, 27,280 in all, every bit exact (2,432 cycles, 1,512 s)
   * - Scan shift, partition (``make check-scan-partition``)
     - PASS: 4 chains of 1,312 flops, 5,248 in all (263 s)
   * - Four-state reset (``make check-reset-four-state``)
     - PASS: 11 control output bits known in every clk_a cycle from the release (109 s)
   * - Mode switch at gate level (``make check-mode-switch``)
     - PASS: 4 switches, shortest clk_core high 3.636 ns and low 3.636 ns (limit 3.636 ns), latency 10 cycles in both modes (140 s)
   * - Broken netlists (``make check-gate-bad-inputs``)
     - PASS: 3 of 3 caught (a broken chain, an unknown control output at 7.268 ns, a clk_core pulse of 1.392 ns)
   * - Utilization (``make check-utilization``)
     - PASS: partition 51.3% at the floorplan and 59.7% final; top region 56.3% and 69.4% (targets 52% and 54% within 3 points)
   * - Port-register arrivals (``make check-port-arrivals``)
     - PASS: worst -0.198 ns at the top (``u_channel1/u_input.word[24]``, ap1_tvalid) and -0.185 ns in the partition, in every mode (window 0.3 ns); clk_core medians 3.261 ns (func_a), 3.179 ns (func_b)
   * - clk_core insertion (``make check-insertion``)
     - PASS: 3.657 ns in func_a, 3.570 ns in func_b (limit 4.6 ns); top registers 3.207 to 3.657 ns, partitions' 3.217 to 3.578 ns
   * - clk_core skew (``make check-skew``)
     - PASS: 0.674 ns in func_a and func_b (limit 0.7 ns), ``u_tracker.peak_value[56]`` late against ``u_config.offsets_core[11]`` early; 0.756 ns without the shared-path credit
   * - Flat timing (``make check-flat-timing``)
     - PASS: every mode (func_a, func_b, shift) at every corner; setup WNS +0.031 ns (func_a slow, inside ``u_channel1``), hold WNS +0.048 ns (fast corner), TNS 0 everywhere

Views
-----

``make views`` wrote all 28 views of both levels; ``build/views/manifest.txt`` gives commit 69974f5 and the sign-off verdict PASS for both layouts.
The pin tables it wrote equal the committed ``doc/pins_lamoille_bc.rst`` and ``doc/pins_aperture_channel.rst`` line for line but the header, which now names commit 69974f5; they were committed with that header.
The layout pictures of ``runs/`` were made again from the release's layouts (``make pictures``).

``runs/signoff.csv`` still holds the figures recorded by :doc:`channel_signoff_3` and :doc:`top_signoff_5`; no ``--record`` run was made on the release.
The release runs' ``record`` check compared their figures with it and passed (within 2%; the top's setup slack reads +0.149 ns against the recorded +0.166 ns).
