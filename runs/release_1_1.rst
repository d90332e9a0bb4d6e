Release 1.1
===========

Release 1.1 is commit 7b7a175: release 1.0 with the aperture peak read-back (PEAK0 to PEAK3 at 0x50 + 4N, ID 0x4C42_0101) put into the routed top as a functional ECO.
The partition, its layout, its views and its sign-off are those of release 1.0.
One goal of the change stays open, and the release goes ahead with it: 3,805 nets rerouted against the goal of 2,600 (``signoff/pending``, :doc:`eco_1_1_signoff_4`).

How it was built
----------------

A whole ``make signoff`` from an empty build folder takes about seven hours (5 h 24 min for release 1.0 in :doc:`release_1`, then the ECO), more than one working session, so release 1.1 was made in steps in one clone of the repository, laid out as the CI run lays it (build folder a link to an empty folder at the start):

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - What ran
   * - 1
     - 1be7ca5
     - ``make signoff NUM_CORES=8`` from the empty build folder: both levels of release 1.0 to GDS, the top's ECO round, and ``signoff run`` on both levels, SIGNOFF PASS on each (:doc:`eco_1_1_signoff_3`, A clean clone). The release-1.0 own checks ran later at 016aabf and gave the release figures.
   * - 2
     - 53b3bfa
     - ``make eco-source eco-layout NUM_CORES=12``: the patched copy, its synthesis and patch (unchanged, not redone), the functional stage, its extraction, the repair round, its extraction and the timing round, 03:22 to 04:23 (61 minutes)
   * - 3
     - aba453a
     - ``make eco-layout``: the timing round alone again, with its slew rule, 04:49 to 05:08 (19 minutes); then ``signoff run signoff/lamoille_bc_1_1.toml --record -j 14``, 05:08 to 05:25, whose figures commit 21f4825 records
   * - 4
     - 21f4825
     - ``signoff run signoff/aperture_channel.toml --release -j 4``, 05:54 to 06:15, and ``signoff run signoff/lamoille_bc_1_1.toml -j 14``, 06:15 to 06:31
   * - 5
     - 7b7a175
     - ``signoff run signoff/lamoille_bc_1_1.toml --release -j 6``, the own checks ``make -k -j2 eco-check-gatesim eco-check-sta``, and ``make eco-views`` (06:35 to 06:40)

Between 1be7ca5 and 7b7a175 no file under ``rtl/``, ``constraints/``, ``flow/``, ``designs/``, ``scripts/``, ``tb/`` or ``model/`` changed, nor the release-1.0 sign-off configurations; the ECO's stages are keyed on the content of their inputs, and the changes after aba453a touch no input of any stage (records, open items, how the make rules of ``make signoff``, ``make views-channel`` and ``make eco-top`` decide to run, and documents).

``make signoff`` itself was started in the clone at 21f4825 and stopped after 50 minutes: on the built tree it wrote the partition's views again, with equal content but new dates, and the top's flow, which reads them by date, began again from placement.
That would have rebuilt release 1.0's top (byte for byte, as :doc:`release_1` showed, but for about two hours) before the ECO.
Commit 7b7a175 fixes both causes: a view replaces the old one only when its content changed (``make views-channel`` on a built tree then left the four views and their dates as they were, and the top's flow was up to date), and the top's release-1.0 ECO round is keyed on the content of its inputs as the ECO's stages are (on the working build, ``make eco-top`` ran the round once, 07:03 to 07:20, and its ``eco/6_final.odb`` came out byte for byte that of release 1.0; a second ``make eco-top`` then only computed the key, in 0.5 s).
After both fixes, the release-1.0 stages of ``make signoff`` (``make views-channel final-top eco-top``) on the built working tree took 6.6 minutes and built nothing again: the partition's extraction and its four view sessions ran, every view came out unchanged and kept its date, each flow step of both levels said "Nothing to be done", the flow's last step copied the merged GDS again, and the ECO round's key matched.
So no ``make signoff`` ran whole for release 1.1, and the clone's top flow folder now holds the placement, clock tree and global route of that stopped run; its routed database and every later result are those of step 1.

Verdicts
--------

::

   signoff run signoff/aperture_channel.toml --release -j 4     (21f4825)  SIGNOFF PASS aperture_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/lamoille_bc_1_1.toml -j 14               (21f4825)  SIGNOFF OPEN lamoille_bc_1_1 (not signed off): 31 passed; open: goals; not applicable: rebuilt, faults
   signoff run signoff/lamoille_bc_1_1.toml --release -j 6      (7b7a175)  SIGNOFF FAIL lamoille_bc_1_1 (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

The partition's release run repeats release 1.0's figures (setup +0.031 ns, hold +0.051 ns, 60.438 mW).
The ECO configuration passes every check but goals, whose nets_rerouted item (3,805 against 2,600) is open; ``--release`` admits nothing open, so it fails there alone, as the open list says it would. Its record check passed: the figures lie within 2% of those recorded at aba453a.
The release runs' notes say that the kit's extra DRC rules were not run ("this is a release of over 10,000 cells"), that density was not checked, and that the partition was a black box in the top's DRC and LVS (it passed in its own run).
The ``--release`` run of the ECO configuration took 06:35 to 07:00 at six threads, beside the own checks and the views.

Figures
-------

Sign-off of the ECO layout (``signoff run`` at 21f4825), slow corner for setup and fast for hold:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0 (:doc:`release_1`)
   * - Setup WNS, func_a
     - +0.030 ns (``u_config.settings_core[1]`` to ``u_tracker.symbols[7]``, a released path)
     - +0.149 ns
   * - Setup WNS, func_b and shift
     - +0.173 ns (the read mux, ``s_axil_araddr[2]`` to ``u_regs.s_axil_rdata[13]``) and +3.442 ns
     - +2.155 and +5.599 ns
   * - Hold WNS, every mode
     - +0.045 ns
     - +0.048 ns
   * - Power, func_a workload, typical corner, the four partitions included
     - 307.7 mW
     - 303.98 mW
   * - Static IR drop, top
     - VSS 0.347%, VDD 0.175%
     - VSS 0.343%, VDD 0.175%
   * - Slew, capacitance and fanout, top
     - no pin over a limit; worst 2.207 ns, 229.8 fF, fanout 8
     - worst 2.206 ns, 227.3 fF, fanout 8
   * - Cell area, top
     - 850,598 um2
     - 815,800 um2
   * - Placed cells
     - 46,245 in the top, 4 x 50,132 in the partitions, 246,773 in all
     - 44,723 in the top, 245,251 in all
   * - Coverage of the patched RTL
     - 99.04% of lines (1,027 of 1,037) and 95.15% of branches (373 of 392), against 90%
     -
   * - Mutants caught
     - 27 of 30, and 18 of 20 control mutants (one more proved equivalent), against 85% and 70%
     -

Size of the change against the goals stated before the runs: 1,864 cells added (at most 2,000), 416 removed (at most 500), 0 moved (0), 3,805 nets rerouted (at most 2,600, open); 15 released cells were sized in place.

Own checks on the ECO layout (step 5, ``make -k -j2 eco-check-gatesim eco-check-sta``, 06:35 to 07:16), with that layout's sign-off extraction and the partition's:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict and figure
   * - Scan shift, top (``make eco-check-scan-top``)
     - PASS: 20 chains, 616 to 2,062 flops, 27,536 in all, every bit exact (2,688 cycles, 1,418 s); the 128 new clk_core flops and the 128 new aclk flops sit in two of them
   * - Four-state reset (``make eco-check-reset-four-state``)
     - PASS: 11 control output bits known in every clk_a cycle from the release (102 s)
   * - Mode switch at gate level (``make eco-check-mode-switch``)
     - PASS: 4 switches, shortest clk_core high 3.636 ns and low 3.636 ns (limit 3.636 ns), latency 10 cycles in both modes (118 s)
   * - Broken netlists (``make eco-check-gate-bad-inputs``)
     - PASS: 3 of 3 caught (a broken chain, an unknown control output at 7.268 ns, a clk_core pulse of 1.392 ns)
   * - Utilization (``make eco-check-utilization``)
     - PASS: partition 51.3% at the floorplan and 59.7% final; top region 56.3% and 72.3% (targets 52% and 54% within 3 points)
   * - Port-register arrivals (``make eco-check-port-arrivals``)
     - PASS: worst -0.196 ns at the top (``u_channel1/u_input.word[24]``, ap1_tvalid) and -0.185 ns in the partition, in every mode (window 0.3 ns); clk_core median 3.279 ns in func_a (release 1.0: 3.261 ns)
   * - clk_core insertion (``make eco-check-insertion``)
     - PASS: 3.683 ns in func_a, 3.597 ns in func_b (limit 4.6 ns; release 1.0: 3.657 and 3.570 ns); the clock mux output at 0.786 to 0.869 ns in func_a
   * - clk_core skew (``make eco-check-skew``)
     - PASS: 0.649 ns in func_a and func_b (limit 0.7 ns; release 1.0: 0.674 ns), ``u_combiner.input_data[422]`` late against ``u_config.offsets_core[54]`` early; 0.755 ns without the shared-path credit
   * - Flat timing (``make eco-check-flat-timing``)
     - PASS: every mode (func_a, func_b, shift) at every corner, both netlists and both extractions; setup WNS +0.030 ns (func_a slow, ``u_config.settings_core[1]`` to ``u_tracker.symbols[7]``, as sign-off found it), +0.173 ns in func_b (the read mux) and +3.442 ns in shift; hold WNS +0.045 ns (fast corner); TNS 0 everywhere

The new sinks moved insertion by 26 ps and the port registers' median by 18 ps at the slow corner; skew came out 25 ps lower than in release 1.0, with another pair at its ends.

Hand-off views
--------------

``make eco-views`` wrote the 28 views of release 1.1 into ``build/views_1_1/`` in 5 minutes on four threads; the manifest gives the partition's sign-off verdict PASS and the top's OPEN.
The top's pin table is the committed ``doc/pins_lamoille_bc.rst`` line for line, but for its header (commit and layout).
