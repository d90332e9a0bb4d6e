Release 2.0
===========

Release 2.0 is commit e427443: the top respun with release 1.1's peak read-back in its RTL (ID 0x4C42_0200), in an outline of 3,513.60 x 2,320.92 um whose top region starts at 54%.
The partition is that of releases 1.0 and 1.1, rebuilt by the flow from the same sources.
It was built by ``make signoff`` from a clean checkout on one machine, judged by ``signoff run --release`` on both levels, and its views written by ``make views``.
Both levels give SIGNOFF PASS, also with ``--release``, every own check passes, ``signoff/pending`` is empty, and ``make views`` wrote all 28 hand-off views.

How it was built
----------------

A clone of the repository with its build folder a link to an empty folder under /var/cache and ``../shared`` beside it, as the CI run lays it; 15 cores, flows at their pinned thread counts (``NUM_CORES`` = 8 for both levels' flows and the top's post-route round).
Beside it a working build, which took the partition's layout and sign-off run from the release-1.1 build, ran each of the top's stages 40 to 60 minutes ahead from the same commits, so that a fault showed there first.

.. list-table::
   :header-rows: 1

   * - Time
     - Commit
     - What ran
   * - 14:22 to 15:08
     - 213ee5a
     - ``make stage-views-channel``: the partition's flow, its sign-off extraction and its four views, from the empty build folder
   * - 15:10 to 17:20
     - 54a8921, fast-forwarded to 2678489 at 15:35, b8ade35 at 15:59 and e427443 at 16:23
     - ``make signoff``. The partition's extraction and views ran again (the four views came out unchanged), the top's flow from synthesis (15:15) to its final report (16:21, detailed routing 42 minutes), with the partition's ``signoff run`` beside it (SIGNOFF PASS by 15:31, at 54a8921); the top's post-route round 16:21 to 16:42; the top's ``signoff run`` 16:43 to 17:00 (SIGNOFF PASS, 32 passed); then the own checks four at a time, 17:00 to 17:20. In all 2 hours 58 minutes of the machine's time from the empty folder
   * - 16:37 to 16:57, 17:03 to 17:25, 17:03 to 17:08
     - e427443
     - ``signoff run --release`` on the partition (once its flow had ended) and on the top (once its sign-off run had ended), each with an output folder of its own, and ``make views`` (28 views in 4 minutes 21 seconds)

The commits pulled during the run changed no flow input that a stage had read before: 2678489 changes the testbench and run records, b8ade35 the post-route round's edits before that round ran (its first run, on the working build, stopped on the fault that b8ade35 mends, see below), and e427443 the run records and a sentence of the specification, which the sign-off runs read.
The partition's sign-off run therefore judged the testbench of 54a8921, without the reset check that 2678489 adds for a mutant, and its ``--release`` run at e427443 judged the final one.

Layouts
-------

The partition came out as in release 1.1: ``scripts/fingerprints.py build/flow --against runs/release_1_1_fingerprints.txt --prefix aperture_channel/`` found its routed netlist, database and four views equal, and its synthesized netlist different.
The synthesized netlists differ only in Yosys's ``src`` attributes, which name the checkout's folder (``/var/cache/rel11/main`` there, ``/var/cache/r20rel/main`` here); with those attributes left out, both hash to the same SHA-256 (30826d2f...).
The top's routed flow database and netlist and its post-route round's database and netlist came out byte for byte as the working build's (SHA-256 compared), so the figures below, some of which were first read on the working build, are the release layout's.
The SHA-256 of the release build's netlists and databases are committed as ``runs/release_2_fingerprints.txt``.

The clock stage and its two trees are recorded in :doc:`top_2_0_clock_stage`.
Global routing had no overflow (27.9% of the top's resources) and detailed routing ended with no violation after three antenna rounds.
The post-route round (``make eco-top``) read the partitions' insertion on the flat timing of the routed layout with both extractions (``scripts/sta/partition_insertion.py``: 1.452 ns over 21,008 registers), re-tapped the partition root one buffer earlier, delayed the configuration's capture gate by four tree buffers, split the two nets over the fanout limit and buffered 19 partition outputs for slew::

   [INFO FLW-0948] Partition insertion 1.452 ns, measured on this layout.
   [INFO FLW-0954] Partition clock root taps delaynet_25_clk_core (was delaynet_26_clk_core); setup slack into the partitions was 1.699 ns.
   [INFO FLW-0956] u_config.u_capture_gate.u_cell: 127 registers at 2.988 ns, launch slack 0.188 ns, 4 buffers ahead.
   [INFO FLW-0963] u_template.phase_one\[3\]: 8 antenna diodes removed.
   ECO before slow setup   0.006 ns  hold   0.229 ns  max cap 132  max slew 32  max fanout 2
   ECO after  slow setup   0.157 ns  hold   0.227 ns  max cap 132  max slew 4  max fanout 0  cells added 27 resized 6  nets rerouted 64
   ECO after  fast setup   2.607 ns  hold   0.053 ns  max cap 35  max slew 0  max fanout 0

Its first run, on the working build, stopped in the fanout edit: the global router's antenna repair had put eight diodes on ``u_template.phase_one[3]`` (fanout 13 with five loads), so moving every load behind a buffer still left nine, and the edit asked for six of the five loads.
The edit now removes the diodes of such a net and buffers all its loads, and the round's own antenna repair protects the rerouted wires (commit b8ade35); sign-off then found no fanout, slew or antenna fault.

Verdicts
--------

::

   signoff run signoff/aperture_channel.toml -j 6              (54a8921)  SIGNOFF PASS aperture_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/aperture_channel.toml --release -j 4    (e427443)  SIGNOFF PASS aperture_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/lamoille_bc.toml -j 12                  (e427443)  SIGNOFF PASS lamoille_bc: 32 passed; not applicable: rebuilt, faults
   signoff run signoff/lamoille_bc.toml --release -j 6         (e427443)  SIGNOFF PASS lamoille_bc: 32 passed; not applicable: rebuilt, faults

The top's record check passed, its 18 figures within 2% of those recorded from the working build's run on the same layout at e427443's parent (``runs/signoff.csv``: setup 0.098807 ns, hold 0.030215 ns, 306.26 mW, wire 3.325e+06 um, 46,709 timed endpoints), and so did the partition's against release 1.0's.
The runs' notes say that the kit's extra DRC rules were not run ("this is a release of over 10,000 cells"), that density was not checked, and that the partition was a black box in the top's DRC and LVS (it passed in its own run).

Figures
-------

Sign-off of the release layout, slow corner for setup and fast for hold, with release 1.1's beside it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 1.1 (:doc:`release_1_1`)
   * - Setup WNS, func_a
     - +0.099 ns
     - +0.030 ns
   * - Setup WNS, func_b and shift
     - +1.826 and +5.476 ns
     - +0.173 and +3.442 ns
   * - Hold WNS, every mode
     - +0.030 ns
     - +0.045 ns
   * - Power, func_a workload, typical corner, the four partitions included
     - 306.3 mW
     - 307.7 mW
   * - Static IR drop, top
     - VSS 0.224%, VDD 0.178%
     - VSS 0.347%, VDD 0.175%
   * - Slew, capacitance and fanout, top
     - no pin over a limit; worst 2.188 ns, 248.7 fF, fanout 8
     - worst 2.207 ns, 229.8 fF, fanout 8
   * - Cells of the top, synthesized and placed
     - 41,919 and 46,528 (cell area 852,661 um2)
     - 42,045 and 46,245 (850,598 um2)
   * - Die area
     - 8,154,785 um2
     - 8,061,205 um2
   * - Coverage, top
     - 99.23% of lines, 95.41% of branches
     - 99.04% and 95.15%
   * - Mutants caught, top
     - 28 of 30 and 18 of 20
     - 27 of 30 and 18 of 20

The partition's figures are release 1.0's: setup +0.031 ns, hold +0.051 ns, 60.438 mW, IR drop VDD 0.134% and VSS 0.116%; its mutants rose to 28 of 30 and 19 of 20 with the reset check (:doc:`mutants_2`), and its coverage is 99.49% of lines and 94.39% of branches.

Worst setup path of each mode
-----------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Slack
     - Path
   * - func_a
     - +0.099 ns
     - ``u_config.settings_core[2]`` to ``u_template.lane[154]``, the reference select into the template's lanes, launched behind the configuration's capture gate
   * - func_b
     - +1.826 ns
     - ``s_axil_araddr[2]`` to ``u_regs.s_axil_rdata[0]``, the read mux, against aclk's budget
   * - shift
     - +5.476 ns
     - ``u_clock_mux.running_a`` to the clock gate of clk_a in the mux

The flat timing through both levels (``make check-flat-timing``) finds the least setup slack inside a partition, +0.031 ns on ``u_channel2/period_code_reg[1]`` to ``u_channel2/u_histogram.bin_total[287]``, the partition's own path, and the least hold slack at the top, +0.030 ns.

The func_a path was compared with the same endpoint on the routed layout before the post-route round (``scripts/sta/path_compare.py``, the start database's extraction against the release one)::

                                        a         b     b - a
   launch clock at register         2.993     3.423     0.430
   data path                        6.634     6.344    -0.290
   data arrival                     9.627     9.767     0.140
   capture clock at register       10.360    10.353    -0.007
   slack                            0.247     0.099    -0.148

The round's only buffers on it are the four ahead of the capture gate, on the launch clock: they cost this path 0.43 ns, of which the setup repair won back 0.29 ns by sizing six cells, and they bring the 127 registers behind the gate from 0.4 ns before the top's mean to it, which set the skew of the clock-tree database (0.816 ns there, 0.557 ns on the release layout).
No buffer of the round sits on the path's data side.
The round inserts buffers on data paths only for electrical limits (19 at partition outputs with over 2.2 ns of slew, two for fanout, two by ``repair_design``), and its setup repair sized six cells and inserted none (it keeps a move only where the endpoint's slack gains).
So the weakness of release 1.1's timing round, buffers that cost a released path more than they gave, has no counterpart here.

Own checks
----------

``make signoff`` ran them on the release layouts and the sign-off runs' extraction, all passing:

::

   PASS scan_shift: 20 chains, 616 to 1976 flops, 27536 in all (top, 2432 cycles, 1129 s)
   PASS scan_shift: 4 chains, 1312 to 1312 flops, 5248 in all (partition, 2432 cycles, 153 s)
   PASS reset_four_state: 11 control output bits known in every clk_a cycle from the release (seed 1, 74 s)
   PASS mode_switch_gates: 4 switches, shortest clk_core high 3.636 ns, low 3.636 ns (limit 3.636), latency A 10 10 10, B 10 10 cycles (seed 1, 90 s)
   PASS bad_inputs: 3 of 3 broken netlists caught
   PASS utilization: partition 51.3% at the floorplan, 59.7% final; top region 54.0% at the floorplan, 67.2% final (targets 52% and 54% within 1.0 point)
   PASS clock_insertion: func_a slow 3.572 ns, func_b slow 3.552 ns (limit 4.6 ns)
   PASS port_arrivals: lamoille_bc func_a -0.212 ns, lamoille_bc func_b -0.212 ns, lamoille_bc shift -0.212 ns, aperture_channel func_a -0.185 ns, aperture_channel func_b -0.185 ns, aperture_channel shift -0.185 ns (window 0.3 ns)
   PASS clock_skew: func_a slow 0.557 ns, func_b slow 0.557 ns (limit 0.7 ns)
   PASS flat_timing: setup WNS 0.031 ns (func_a slow) TNS 0.00 ns, hold WNS 0.030 ns (func_a fast) TNS 0.00 ns

The bad inputs are the broken netlists of each gate-level check (a cut chain link, a flop without reset, a mux without break-before-make), and each failed its check as it must.
The skew's worst pair is a partition register (late, ``u_channel0/u_histogram.bank[1230]``) against a tracker register (early, ``u_tracker.operand[91]``), 0.693 ns without the credit for their shared clock path; the capture gate's registers are no longer at its early end.

Clock figures through the hierarchy, slow corner, with release 1.1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock-tree database (estimate)
     - Release 2.0
     - Release 1.1
     - Limit
   * - Skew, func_a and func_b
     - 0.816 ns
     - 0.557 ns (margin 0.143 ns)
     - 0.649 ns
     - 0.7 ns
   * - Insertion, func_a and func_b
     - 3.702 and 3.683 ns
     - 3.572 and 3.552 ns (margin 1.028 ns)
     - 3.683 and 3.597 ns
     - 4.6 ns
   * - Port registers against the median, top and partition
     - -0.187 ns (top)
     - -0.212 and -0.185 ns (margin 0.088 ns)
     - -0.196 and -0.185 ns
     - 0.3 ns
   * - clk_core median of the block's registers, func_a and func_b
     - 3.393 and 3.375 ns
     - 3.243 and 3.224 ns
     - 3.279 and 3.196 ns
     -

The kit's extra DRC rules ran once on the top's release GDS (``make check-drc-extra`` on the working build's layout, byte for byte the release one; 1,712 s): PASS, 3 of 3 items, with the partition a black box; density was not checked.

Earlier releases
----------------

Checkouts of 69974f5 and 91b9ffb were made beside today's limits, and 91b9ffb once more in a folder of its own:

::

   69974f5, beside the limits:   signoff run signoff/lamoille_bc.toml --only lock,design       FAIL lock (signoff/lamoille_bc.limits.toml changed), PASS design
   91b9ffb, beside the limits:   signoff run signoff/lamoille_bc_1_1.toml --only lock,design   FAIL lock; design could not run before make eco-source
   91b9ffb, a folder of its own: make eco-source, then signoff run signoff/lamoille_bc_1_1.toml --only lock,design,bench
                                 N/A lock (no limits beside it), PASS design, PASS bench (18 of 18)

The utilization check, now held to one point, was run on release 1.0's top floorplan (``make check-utilization-bad UTILIZATION_BAD_FLOW=`` the flow folder of the release-1.1 build, which holds release 1.0's top) and failed as it must::

   top region: 56.3% at the floorplan is 2.3 points from the target 54%, more than 1.0
   FAIL utilization: partition 51.3% at the floorplan, 59.7% final; top region 56.3% at the floorplan, 69.4% final (targets 52% and 54% within 1.0 point)

So an earlier release builds from its own commit in a checkout of its own, and beside today's limits only the lock check fails, on the raised die-area goal that both outlines meet.
Neither earlier release was built to GDS again in this run.

Not run or not checked
----------------------

- The partition was not run with the kit's extra DRC rules, and neither level with the density rules.
- Gate-level runs of the testbench are those of ``signoff run`` (gatesim); the bench's new checks were not run at gate level by themselves.
- ``make check-equiv`` ran for the tracker only (the template's proof, unchanged, last ran for release 1.0), and ``make check-template-review`` was not run again.
- Skew, insertion and port arrivals were measured on the clock-tree database with the flow's own placement estimate (:doc:`top_2_0_clock_stage`), an estimate that read the top registers 0.15 ns later than the routed layout does.
- The test command, on a fresh clone at e427443 beside the limits, gave ``10 passed, 0 failed`` in 22 minutes at low priority on the loaded machine.
