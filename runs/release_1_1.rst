Release 1.1
===========

Release 1.1 is commit 91b9ffb: release 1.0 with the aperture peak read-back (PEAK0 to PEAK3 at 0x50 + 4N, ID 0x4C42_0101) put into the routed top as a functional ECO.
The partition, its layout, its views and its sign-off are those of release 1.0.
It was built by ``make signoff`` from a clean checkout on one machine, then judged by ``signoff run --release`` on the partition and on the ECO configuration, and its views written by ``make eco-views``.
One goal of the change stays open, and the release goes ahead with it: 3,805 nets rerouted against the goal of 2,600 (``signoff/pending``, :doc:`eco_1_1_signoff_4`).
Its figures and verdicts equal those of the earlier build in steps at commits 1be7ca5 to 7b7a175, which this record replaces; that build's databases were lost with its machine, so the two were compared by their figures, not byte for byte.

How it was built
----------------

A clone of the repository at commit 9cfdcfd, with its build folder a link to an empty folder, as the CI run lays it; 15 cores, flows at their pinned thread counts (``NUM_CORES`` = 8 for both levels' flows, 12 for the ECO's stages).
``make signoff`` runs its stages as one graph, up to four at a time: the partition's sign-off run and the patched copy's synthesis beside the top's flow, and release 1.0's own checks beside the ECO layout (commit 75cd407).

.. list-table::
   :header-rows: 1

   * - Pass
     - Commit
     - What ran
   * - 1, 08:19 to 11:03 (2 h 44 min)
     - 9cfdcfd
     - ``make signoff`` from the empty build folder. The partition's flow 08:19 to 08:48 and its views by 08:54; the top's flow 08:54 to 09:46, with the partition's ``signoff run`` (SIGNOFF PASS, 30 passed) and the patched copy's synthesis beside it; the top's release-1.0 ECO round 09:46 to 09:58; the top's ``signoff run`` (SIGNOFF PASS, 32 passed) by 10:17; then the ECO layout (functional stage, repair round, timing round) to 11:03, with release 1.0's own checks beside it. Of those, ``check-insertion`` stopped on a missing file: it and ``check-skew`` ran side by side in one work folder, and each removes the other's clock-tree dump. The make ended with that error once the ECO layout was done, before the ECO's sign-off run.
   * - 2, 11:05 to 12:56 (1 h 50 min)
     - 91b9ffb
     - The clone fast-forwarded to 91b9ffb (c37d2d1 gives the two checks folders of their own and keys the sign-off runs on what sign-off reads; 91b9ffb adds two probes under ``scripts/``), then ``make signoff`` again in the same build folder. The partition's extraction and views ran and the four views came out unchanged; every flow step of both levels had nothing to do, and the top's ECO round's key matched. Both release-1.0 sign-off runs ran again, since the list of files in their keys had changed (11:08 to 11:20 and 11:20 to 11:31, SIGNOFF PASS with the figures of pass 1). Their new extraction of the top carried a new date, which changed the key of the ECO's functional stage, so the ECO layout was built again, 11:31 to 12:23, beside release 1.0's own checks (all passing, 11:31 to 12:03); the ECO's sign-off run followed, 12:23 to 12:36 (SIGNOFF OPEN, 31 passed), and its own checks four at a time, 12:36 to 12:56, all passing.

No flow input changed between the two passes: the commits in between change ``Makefile``, ``eco/release_1_1.mk`` and two new scripts under ``scripts/``, which no flow stage reads.
The ECO layout of pass 2 came out byte for byte as that of pass 1: the SHA-256 of the 17 netlists and databases that ``scripts/fingerprints.py`` lists, taken after pass 1 and again after pass 2, are equal, the four databases and netlists of the ECO's stages that pass 2 built again among them; they are committed as ``runs/release_1_1_fingerprints.txt``.
The two causes of work done twice are fixed after the release (commits 61eec6c and c603497): a stage's key now leaves out the date line of a SPEF and the dates of a GDS, which the flow writes again on every make (the partition's GDS, merged again in pass 2, names 11:06:31 in its library record).
On this build, a make at those commits would run each keyed stage once more, since their keys are now computed otherwise.

The partition's ``signoff run --release`` ran at 9cfdcfd once its layout was in place (09:06 to 09:23, 16 min at four threads, output folder of its own); no input of the partition changed up to 91b9ffb.
The ECO configuration's ``signoff run --release`` (12:36 to 13:07, 30 min at four threads) and ``make eco-views`` ran at 91b9ffb once its sign-off run was done, beside the own checks, each with an output folder of its own.

Verdicts
--------

::

   signoff run signoff/aperture_channel.toml --release -j 4     (9cfdcfd)  SIGNOFF PASS aperture_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/aperture_channel.toml -j 6               (91b9ffb)  SIGNOFF PASS aperture_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/lamoille_bc.toml -j 12                   (91b9ffb)  SIGNOFF PASS lamoille_bc: 32 passed; not applicable: rebuilt, faults
   signoff run signoff/lamoille_bc_1_1.toml -j 12               (91b9ffb)  SIGNOFF OPEN lamoille_bc_1_1 (not signed off): 31 passed; open: goals; not applicable: rebuilt, faults
   signoff run signoff/lamoille_bc_1_1.toml --release -j 4      (91b9ffb)  SIGNOFF FAIL lamoille_bc_1_1 (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

The partition's runs repeat release 1.0's figures (setup +0.031 ns, hold +0.051 ns, 60.438 mW), and the top's release-1.0 run repeats those of :doc:`release_1` (setup +0.149 ns, hold +0.048 ns, 303.98 mW); its ECO round printed the round's line of :doc:`release_1` (``ECO after slow setup 0.121 ns hold 0.232 ns ... cells added 56 resized 4 nets rerouted 124``).
The ECO configuration passes every check but goals, whose nets_rerouted item (3,805 against 2,600) is open; ``--release`` admits nothing open, so it fails there alone, as the open list says it would. Its record check passed, each of its 16 figures equal to the one recorded at aba453a (``runs/signoff.csv``: setup 0.030032 ns, hold 0.045287 ns, 307.7 mW, wire 3.6619e+06 um, 46,709 timed endpoints), and so did those of the release-1.0 runs against theirs.
The release runs' notes say that the kit's extra DRC rules were not run ("this is a release of over 10,000 cells"), that density was not checked, and that the partition was a black box in the top's DRC and LVS (it passed in its own run).

Figures
-------

Sign-off of the ECO layout (``signoff run`` at 91b9ffb, pass 2), slow corner for setup and fast for hold:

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

Own checks on the ECO layout (pass 2, ``make -k -j4 eco-check-gatesim eco-check-sta`` in ``make signoff``, 12:36 to 12:56), with that layout's sign-off extraction and the partition's:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict and figure
   * - Scan shift, top (``make eco-check-scan-top``)
     - PASS: 20 chains, 616 to 2,062 flops, 27,536 in all, every bit exact (2,688 cycles, 1,193 s); the 128 new clk_core flops and the 128 new aclk flops sit in two of them
   * - Four-state reset (``make eco-check-reset-four-state``)
     - PASS: 11 control output bits known in every clk_a cycle from the release (80 s)
   * - Mode switch at gate level (``make eco-check-mode-switch``)
     - PASS: 4 switches, shortest clk_core high 3.636 ns and low 3.636 ns (limit 3.636 ns), latency 10 cycles in both modes (106 s)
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

Where the func_a setup slack went
---------------------------------

The top's worst func_a setup path is a released one, ``u_config.settings_core[1]`` to ``u_tracker.symbols[7]``, at +0.030 ns; release 1.0 had +0.149 ns at its worst, on another path.
``scripts/sta/path_compare.py`` reported the worst path into ``u_tracker.symbols[7]`` flat, at the slow corner in func_a, in release 1.0's layout and in the ECO layout, each with its sign-off extraction (pass 2 of the build above):

::

   worst setup path into u_tracker.symbols[7]$_DFFE_PN0P_, func_a, slow corner, ns
   start a: u_config.settings_core[1]$_DFF_PN0_
   start b: u_config.settings_core[1]$_DFF_PN0_
                                        a         b     b - a
   launch clock at register         3.214     3.272     0.058
   data path                        6.362     6.514     0.152
   data arrival                     9.576     9.786     0.210
   capture clock at register       10.212    10.291     0.079
   library setup time              -0.342    -0.340     0.002
   data required                    9.735     9.816     0.081
   slack                            0.159     0.030    -0.129

The clocks of the path moved by about as much at both ends (the new sinks, design review E2), so the loss is in the data path.
The two reports, compared pin by pin, give its cause: the ECO's timing round put three buffers on the path (``eco11_t_buffer_22512``, ``22513`` and ``22514``, after ``_45068_``, ``_45074_`` and ``_45169_``; 0.259, 0.340 and 0.301 ns), which took 0.75 ns off the stages whose loads they carry (``_45068_`` alone 0.47 ns) but cost 0.90 ns themselves.
The round buffers a gate whose extracted stage takes over 0.35 ns and keeps a change where its estimate shows a gain; on this path the extraction of the routed result shows a loss.
It is listed as a weakness of the timing round in the integration notes; the path meets its limit, and no change was made to the ECO, which would have meant another ECO layout and its sign-off.
``path_compare.py`` was seen to fail on a register name that does not exist. Asked for a path from a named start as well (``report_checks -from -to``), OpenSTA had not finished after 25 minutes on the flat design, so the probe takes the worst path into the register and prints where it starts.

Hand-off views
--------------

``make eco-views`` at 91b9ffb wrote the 28 views of release 1.1 into ``build/views_1_1/`` in 4 min 41 s on four threads, beside the own checks; the manifest gives commit 91b9ffb, the partition's sign-off verdict PASS and the top's OPEN.
The top's pin table is the committed ``doc/pins_lamoille_bc.rst`` line for line, but for its header (commit and layout).
