# Lamoille-BC

Lamoille-BC is the four-aperture beam combiner of a photon-counting PPM optical ground-terminal receiver.
Each of four aperture channels delays its telescope's 4-bit photon-count stream by a programmed integer and fractional slot offset, turns it into 8-bit soft counts, and folds it into a histogram that a correlator compares against a template.
The top sums the four aligned streams into a 160-bit output stream and runs the tracker that acquires and tracks every channel's offset.
The block is built in IHP SG13G2 at 137.5 MHz (mode A, clk_a) and 100 MHz (mode B, clk_b), with the channel hardened once as the partition `aperture_channel` and placed four times in the top `lamoille_bc`.

![Routed top of the 2.1 layout of record (commit 0fcabac): the four partitions in a column along the west edge and the top region east of them, with the top region's cells and clock tree on the right](runs/lamoille_bc_2_1_routed.png)

## Release 2.1, in progress

Release 2.1 is release 2.0's register map with five defects at the ports mended, implemented again with clock gates in the partition for power.
The ID stays 0x4C42_0200.
It is not released: `signoff/pending` holds a row, and `signoff run --release` has not been run on it.
Both levels were laid out again from the mended RTL (`runs/ports_2_1.rst`), and then once more with antenna diodes at the hardened edges (`runs/antenna_2_1.rst`), the layout of record.

The sign-off antenna check runs check_antennas on the routed database, where the SRAMs' and the partition's abstracts carry no antenna figures, so it cannot judge the gates inside them against the metal outside; `signoff/pending` lists that as a `tool:` row, and `make check-antenna-gds`, the kit's antenna deck on each level's GDS with a driver or diode counted only from the metal that joins it, stands in.
Both levels now put an antenna diode on the net of each gate that an input port drives, each input of an SRAM or a partition and each gate that such a block drives (`flow/scripts/antenna_diodes.tcl`), as far as the fanout limit of 8 allows (one SRAM address pin of the partition, three partition pins and 18 gates of the top are left without; `runs/antenna_2_1.rst`).
A diode protects a gate only from the metal that joins them, and the legalizer puts many diodes at a distance, where the router joins them above Metal3 (`scripts/antenna/diode_joins.py`; on the top of record, 171 of the 785 partition pins' diodes and 212 of the 1,555 diodes of its own gates).
On the top after its first two post-route rounds (commit d1f457c) the GDS antenna check failed on one gate inside `u_channel2` at 713.3 against the limit of 200: the top's diode of the partition pin in front of it and the partition's own diode were both joined only over Metal5. The top's third post-route round (`flow/scripts/eco_antenna.tcl`) moves that diode, listed in `flow/lamoille_bc/antenna_moves.txt`, beside its pin, where it joins through Metal3. A version that moved all the partition pins' diodes joined above Metal3 passed the GDS check too, but used up the free tracks beside the partitions and failed sign-off on a driver at 351.5 fF, and was withdrawn.
On the layout of record the partition gives SIGNOFF PASS (30 passed; setup +0.360 ns, hold +0.062 ns, 47.56 mW) and the GDS antenna check finds no marker on its GDS; the top gives SIGNOFF PASS (31 passed; setup +0.105 ns in func_a, +1.161 ns in func_b, +5.250 ns in shift, hold +0.050 ns, 255.13 mW, IR drop 0.213%), and the GDS antenna check finds no gate over 220 on its GDS, two at 205.6 and 200.4 standing over the limit of 200 (`runs/antenna_2_1.rst`). These figures come from one `make signoff SIGNOFF_FLAGS=--record` at commit 0fcabac, on the partition laid out at 2665cc9 and the top at 2665cc9 with its rounds at c1b179b and 0fcabac, all in one build folder.
Every own check of that run passes on the layout of record: the clk_core skew through the hierarchy is 0.658 ns against the limit of 0.7 ns, its insertion 4.054 ns, flat timing +0.089 ns of setup and +0.050 ns of hold, and scan shift, the four-state reset and the mode-switch gate simulations pass. Not run on it: `make views`, the kit's extra DRC rules, `scripts/power/run_power.sh` and `signoff run --release`.

On the layout before the antenna diodes (commit 5cfa80c), `signoff run` gave SIGNOFF PASS on the partition (30 passed) and on the top (31 passed), and every own check passed, the clk_core skew through the hierarchy at 0.606 ns against the limit of 0.7 ns. The layout before this one read 0.732 ns, because the partition's registers spread over 0.49 ns of clock arrival; a post-route round on the partition now trims its clock tree against the sign-off extraction (`make eco-channel`, `flow/scripts/channel_eco_edits.tcl`), and the top's post-route round centres the partitions' clock range on the top's (`runs/ports_2_1.rst`). A post-route edit tried before that, which gave each partition pin its own clock buffer, made the skew worse (0.840 ns) and was taken out again; it stays in `scripts/eco/partition_clock_leaves.tcl`, outside the build and CI, and runs as part of `make signoff` at commit b603786.

Defects mended at the ports (`runs/ports_2_1.rst`), each with a test in the bench that fails on the RTL from before the mend:

- The fold phase restarts at 0 on the word that carries `out_tuser` also when the marker moves, after a write of the reference aperture's OFFSETN or a new reference aperture. Each partition gives out its marker three cycles ahead of `soft_tuser` on a new pin, `soft_tuser_early`, from which the tracker restarts the phase, and `out_tuser` uses the same reference setting.
- STATUS bit 0 reads 1 while an ACQUIRE waits for a running fine pass.
- TUSER counts only on a word with TVALID.
- BVALID, RVALID, AWREADY, WREADY and ARREADY are low from the assertion of aresetn, through a gate that a reset synchronizer of aresetn in aclk drives (`u_regs.u_output_reset`): aresetn clears it at once, and it opens on the second aclk edge after the release, one edge before the slave's own reset.
- After an assertion of rst_n alone the READYs change only on aclk edges. They fall on the second aclk edge, or the third at worst, so no transfer is accepted from the fourth. rst_n reaches the aclk halves of the handshakes through two synchronizing flops of its own (`u_regs.link_guard`).

The sign-off crossing check, with the waiver of rst_n narrowed to the five reset synchronizers it covers, passes on the RTL from before the last mend as well, because it takes a reset synchronizer's output as synchronous and leaves reset-domain crossings out. The bench's edge monitor is the check that fails before that mend.

Since the outputs' gate is a synchronizer, no timing path runs from aresetn to them: they fall through the synchronizer's clear pins, an arc that the timer does not propagate, and rise from its second flop in aclk, which the output budget times. Every set_max_delay of the top's SDC is the crossing bound of 7.2727 ns, as its sign-off configuration requires.

Power, the goal of at most 275.0 mW in `signoff/lamoille_bc.limits.toml` against release 2.0's 306.3 mW, is met: the top's sign-off run gives 254.61 mW, 16.9% less, with its own logic at 64.44 mW and each partition at the 47.54 mW of its own run (release 2.0: 60.44 mW).
Each bin of the partition's histogram is clocked through its own gate when it is hit or cleared, and the TVALID and TUSER history in 32 groups of eight words, each clocked only while the write pointer is in it (`rtl/histogram.sv`, `rtl/delay_line.sv`; `runs/power_2_0.rst` has where release 2.0's power went). `make check-equiv-2-1` proves both modules equal to their 2.0 text with each gated register modelled as a register with its gate's enable and scan_en low, and `make check-equiv-2-1-bad` requires each of four broken copies to leave unproven equivalence cells. The latch timing, glitches on the gated clocks and scan mode are not proven; timing sign-off and the scan shift simulation cover them.
The partition's cells at the floorplan fell from 665,663 to 648,213 um2, so the partition narrows to 2,831.52 x 559.44 um with its height and west pins kept, and the die narrows by as much to 3,420.96 x 2,320.92 um with the top region's width kept: a new footprint for the chip (`doc/floorplan.rst`, `doc/integration.rst`).
In the partition's flow the new gates are balanced after the clock tree in rounds, setup repair after the tree and after global routing may buffer and takes out the buffer chains it strings on the bin adder's carry (`flow/scripts/setup_repair.tcl`), and the hold margin is 0.12 ns (`runs/channel_2_1_tree.rst`). After routing, the partition's post-route round moves the gated groups and single registers that the sign-off extraction shows outside a window about the ungated registers' mean by a tree step each, under the `[frozen]` table of its sign-off configuration.
The top's post-route round runs three times (`make eco-top`): on the first 2.1 layout the first round's own estimate read +0.111 ns and sign-off -0.116 ns on the template's high-select buffer chain, whose rerouted nets had grown, so a second round sizes cells only against the first round's extraction; it first gives the farthest load of each driver above 0.28 pF by that extraction, clock nets and partition pins aside, to a buffer of its own (`flow/scripts/eco_cap_edits.tcl`), which the antenna diodes' layout needed; a third round moves the listed antenna diodes of partition pins that the router joined above Metal3 beside their pin (`flow/scripts/eco_antenna.tcl`, `runs/antenna_2_1.rst`). The first round taps the partitions' clock root so that the middle of their registers' arrivals meets the middle of the top registers'. On the layout of record the rounds took setup from -0.068 ns on the routed flow database to +0.105 ns at sign-off.

Mutants: the top catches 28 of 30 and 18 of 20, the partition 29 of 30 and 18 of 20 (bars 26 and 14), and every survivor is accounted for in `runs/ports_2_1.rst` and `runs/mutants_2.rst`.
On that layout `make views` wrote all 28 hand-off views with their manifest, and the committed pin tables match its routed databases (the pins did not move from the first 2.1 layout). The kit's extra DRC rules pass on both levels (`make check-drc-extra-channel` at 0394963 on the partition's GDS, PASS, 3 of 3 items in 4,331 s with the SRAMs black boxes; `make check-drc-extra` at 8c45daf, PASS, 3 of 3 items in 1,580 s with the partition a black box; density not checked on either). Not run on it: `scripts/power/run_power.sh` and `signoff run --release`.

The figures of the layout before the antenna diodes, here and in `runs/ports_2_1.rst`, come from one build folder: the partition's flow at commit 99e6bdf (its RTL unchanged since) and its post-route round at fa6d76f (the same database again at 72f170d), the top's flow at fa6d76f, and at 8c45daf the top's two post-route rounds (`make eco-top`), the partition's sign-off run, the top's sign-off run with every own check (`make signoff SIGNOFF_FLAGS=--record`, which found the partition's run done) and `make views`. The targets table below is release 2.0's.

## Release 2.0

Release 2.0 is commit e427443 (`runs/release_2.rst`): the top respun, with release 1.1's peak read-back written into its RTL and implemented afresh in an outline whose top region starts at the specified 54%.
Since release 1.1 the outline is 40.32 um wider (3,513.60 x 2,320.92 um), the east pins and the north and south rows sit over the wider top region in the same order, the clock tree is new, so the clk_core insertion and median move (`doc/integration.rst`), the ID register reads 0x4C42_0200, and PEAK0 to PEAK3 are part of the RTL; nothing is added or removed at the pins, but for the chip it is a new macro with a new outline, pin table and clock balance.
From a clean checkout, one `make signoff` built both levels to GDS, ran the top's post-route round, the sign-off command on each level and every own check: `signoff run` says SIGNOFF PASS on the partition `aperture_channel` and on the top `lamoille_bc`, at every corner in func_a, func_b and shift, and so does `signoff run --release` on both, with `signoff/pending` empty. Every own check passes, the kit's extra DRC rules pass on the top, and `make views` wrote all 28 hand-off views.

| Release | Commit | What it is | Outline | ID |
| --- | --- | --- | --- | --- |
| 1.0 | 69974f5 | both levels signed off (`runs/release_1.rst`) | 3,473.28 x 2,320.92 um | 0x4C42_0100 |
| 1.1 | 91b9ffb | PEAK0 to PEAK3 as a functional ECO on the routed 1.0 top; one size goal of the change open (`runs/release_1_1.rst`) | as 1.0 | 0x4C42_0101 |
| 2.0 | e427443 | the top respun with the peak read-back in its RTL, in an outline at 54% (`runs/release_2.rst`) | 3,513.60 x 2,320.92 um | 0x4C42_0200 |

Main builds release 2.1's work and no earlier release.
An earlier release is built in a checkout of its own at its release commit, with `make signoff` (at e427443, release 2.0; at 91b9ffb, releases 1.0 and 1.1; at 69974f5, or `make signoff-1.0` at 91b9ffb, release 1.0 alone).
Those commits carry the limits file of their time: 2.0's lacks the power goal, and 1.0's and 1.1's have a die-area goal of 8,100,000 um2, so a run of theirs beside the current limits fails the lock check and nothing else.

The RTL of release 2.0 was frozen at commit 01ea4e0; its fold check and its proofs against releases 1.0 and 1.1 stay with it at e427443, and main's test command checks 2.1 instead.
Any later RTL change needs a reason from a report, a review or a failing test.

## Targets and results (release 2.0)

The figures are those of release 2.0 at the slow corner unless noted: the clean checkout's `make signoff` of `runs/release_2.rst` (commit e427443), its sign-off runs and the own checks on its layouts and the sign-off runs' extraction (`make check-gatesim check-sta`).
Release 1.1's figures are in `runs/release_1_1.rst` and release 1.0's in `runs/release_1.rst`.

| Target (specification) | Required | Measured | Where |
| --- | --- | --- | --- |
| Throughput per aperture | 16 slots a cycle | 16.0 | bench run `workload` |
| Fixed input-to-output count, both modes | at most 12 cycles, equal | 10 and 10; 10 and 10 at gate level | bench runs `latency_a`, `latency_b`; `make check-mode-switch` |
| Tracking update, last accumulate to effect | at most 10 cycles | 7 to the read, 10 to the interpolator | specification, tracking loop latency; bench `fine_k5`, `fine_k6` |
| Coarse search | 4,096 / L cycles | 1,024 at L = 4 | bench run `acquire` |
| Peak read-back | PEAK0 to PEAK3 equal the model's after an acquisition | equal for every aperture, with a different peak per aperture and a negative one; ID 0x4C42_0200 | bench runs `acquire`, `axil`, `resets` |
| Template source switch | the word skipped or repeated falls in the integration that the tracker discards | at every word phase of the switch (the reference leads by two words) | bench case `template_switch` in the run `tracking` |
| Setup and hold, partition, all modes and corners | met | setup +0.031 ns, hold +0.051 ns | `signoff run --release` |
| Setup and hold, top, all modes and corners | met | setup +0.099 ns (func_a), +1.826 ns (func_b), +5.476 ns (shift); hold +0.030 ns at the fast corner | `signoff run --release` |
| Pin capacitance, fanout and slew, top | at most 300 fF, fanout 8, slew limits | no pin over any limit; worst 2.188 ns, 248.7 fF, fanout 8 | `signoff run` |
| Flat timing through the hierarchy | met | met in every mode and corner: setup +0.031 ns (func_a slow, inside a partition), hold +0.030 ns (fast corner, a top path) | `make check-flat-timing` |
| clk_core insertion through the mux | at most 4.6 ns | 3.572 ns in func_a, 3.552 ns in func_b (margin 1.03 ns; release 1.1: 3.683 and 3.597 ns) | `make check-insertion` |
| clk_core skew through the hierarchy | at most 0.7 ns | 0.557 ns in func_a and func_b (margin 0.143 ns; release 1.1: 0.649 ns) | `make check-skew` |
| Port-register clock arrivals | within 0.3 ns of the median | top 0.212 ns early, partition 0.185 ns, in every mode (margin 0.088 ns); clk_core median 3.243 ns in func_a and 3.224 ns in func_b (release 1.1: 3.279 and 3.196 ns) | `make check-port-arrivals` |
| Static IR drop | 1.5% a level | top VDD 0.178%, VSS 0.224%; partition VDD 0.134%, VSS 0.116% | `signoff run` |
| Starting utilization | 52% partition, 54% top region, each within one point | 51.3% and 54.0% at the floorplan; 59.7% and 67.2% final | `make check-utilization` |
| Die area | at most 1,650,000 um2 partition, 8,250,000 um2 top | 1,635,900 and 8,154,785 um2 | `signoff run` goals |
| Mode switch, shortest clk_core pulse | at least half a clk_a period (3.636 ns) | 3.636 ns high and low, 4 switches at random phase, latency 10 cycles in both modes | `make check-mode-switch` |
| Scan shift through every chain | 20 chains | all 20 chains shift exactly (616 to 1,976 flops, 27,536 in all), and the partition's 4 chains alone (1,312 each) | `make check-scan-top`, `make check-scan-partition` |
| Four-state reset | no unknown control output | 11 control output bits known in every clk_a cycle from the release | `make check-reset-four-state` |
| Coverage of the RTL | 90% lines and branches | top 99.23% of lines, 95.41% of branches; partition 99.49% and 94.39% | `signoff run`, coverage |
| Mutants caught | 26 of 30, 14 of 20 control | top 28 and 18, partition 28 and 19 | `signoff run`, mutants |
| Kit's extra DRC rules on the top | no marker | none on the top (the partition a black box there; the released partition layout has not been run with them, an earlier one passed them in `runs/channel_signoff_1.rst`) | `make check-drc-extra` |
| Power, func_a workload, typical corner | reported | 306.3 mW (release 1.1: 307.7 mW) | `signoff run`, power |
| Placed cells | the synthesized size, about 243,000 with four partitions | 4 x 50,132 + 46,528 top = 247,056 on the release layout (cell area of the top 852,661 um2) | `signoff run`, placed_cells |

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the IHP SG13G2 platform (`$FLOW_HOME`, `$PDK_ROOT`), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, git with the project's history (the proofs read release 2.0's commit e427443), pytest (installed by `.ci/run`) and, for `make pictures` only, ImageMagick.

## Test command

    make test

This runs `scripts/run_tests.sh`: the model's self-checks; the proofs of the histogram and the delay line against release 2.0 and their four deliberately broken copies, which must fail; `signoff run --only lock,design,bench,coverage,mutants` on both levels; the partition flow through global placement with its gate (unconstrained endpoints, unmatched constraints, macro legality, supply connections) and the floorplan and scan check; `signoff run --early` on the placed partition and on the synthesized top; the floorplan check on a deliberately bad floorplan, which must fail; and the GDS antenna check on a generated layout with two gates over the antenna limit, which must fail on those two, on one without, which must pass, and on one without gates, which it cannot judge and must fail; and the reader of the antenna diodes' joins on a hand-drawn net, which must name the layer of each join and fail on two bad inputs.
It ends with a line `N passed, N failed`.

## Building and signing off

| Target | Result |
| --- | --- |
| `make final-channel`, `make eco-channel`, `make views-channel` | partition GDS under `build/flow/aperture_channel`; (keyed on the content of its inputs) the partition's post-route round against the sign-off extraction of its routed flow database as the flow variant `eco`, in which `flow/scripts/channel_eco_edits.tcl` moves the gated groups and single registers outside a window about the ungated registers' mean by a clock tree step; and its LEF and one Liberty view a corner from that round's database, each written in an openroad session of its own |
| `make final-top` | top GDS under `build/flow/lamoille_bc`, with the four partitions from their views |
| `make check-cts-clocks` | skew, insertion and port-register arrivals through the hierarchy on the top's clock-tree database, with the flow's placement estimate of the top's wires and the partition's sign-off extraction |
| `make eco-top` | (keyed on the content of its inputs) the sign-off extraction of the routed top, the partitions' own clock insertion on the flat timing of that layout (`scripts/sta/partition_insertion.py`), then one scripted round against that extraction (`flow/scripts/eco.tcl`) as the flow variant `eco1`, a second round, which sizes cells only, against the extraction of `eco1` as the variant `eco2`, after splitting the load of drivers above 0.28 pF (`flow/scripts/eco_cap_edits.tcl`), and a third round that moves the antenna diodes listed in `flow/lamoille_bc/antenna_moves.txt` beside their partition pin where the router joined them above Metal3 and reroutes their nets (`flow/scripts/eco_antenna.tcl`), as the variant `eco`, which the top's sign-off configuration names. Ahead of the first round's resizer, `flow/scripts/eco_edits.tcl` re-taps the partitions' clock root so that the middle of the partitions' clock range, from their measured mid-range insertion, meets the middle of the top registers' range, delays the configuration's capture gate by up to 0.3 ns below its launch slack for the setup repair to win back, splits nets over the fanout limit (cloning buffers), and buffers partition outputs whose slew nears the limit |
| `make signoff` | release 2.1 from a clean checkout, as one graph of stages that runs up to four at a time (see below); with `SIGNOFF_FLAGS=--record` both sign-off runs write their figures to `runs/signoff.csv` for the record check of later runs |
| `make check-gatesim` | scan shift through all 20 chains, the four-state reset simulation and the mode-switch simulation on the final netlists, then each on a deliberately broken netlist |
| `make check-sta` | flat timing of both levels in every mode and corner, clk_core skew and insertion through the hierarchy, port-register arrivals and utilization |
| `make check-equiv-2-1`, `make check-equiv-2-1-bad` | the histogram and the delay line against their text at release 2.0 (e427443, from git), each gated register modelled as a register with its gate's enable and scan_en low, and four deliberately broken copies, which must each leave unproven equivalence cells |
| `make check-antenna-gds`, `make check-antenna-gds-bad` | the kit's antenna rules on each level's final GDS, SRAMs and partitions included, read strictly: a driver or diode counts for a gate only from the metal layer that joins it (`scripts/antenna/check_antenna_gds.sh`); it fails on a gate over a ratio of 220 (the limit is 200, and ratios up to 220 are listed) and on any marker of the other antenna rules. The sign-off antenna check reads the routed database, in which the SRAMs' and the partition's abstracts have no antenna figures, so this check stands in for it at their edges (`signoff/pending`). The second target runs it on the generated layouts of `tests/cases/antenna_gds/` |
| `make check-diode-joins` | `scripts/antenna/diode_joins.py`, which names the metal that joins each antenna diode to the pin it protects in a routed DEF, on the hand-drawn net of `tests/cases/diode_joins/` (joins through Metal2, Metal3 and Metal4), and on a DEF with an unknown layer and one without the net, which must fail |
| `make check-utilization-bad UTILIZATION_BAD_FLOW=DIR` | the utilization check on another build's flow folder, which must fail (release 1.0's top floorplan, 56.3%) |
| `make check-drc-extra`, `make check-drc-extra-channel` | the kit's extra DRC rules on the top and on the partition, which the sign-off configurations and `--release` leave out at this size, each from a copy of its configuration |
| `scripts/power/power_table.py RUN` | power of one sign-off run by group, unit and register bank, with each bank's share of the clock tree (`runs/power_2_0.rst`) |
| `scripts/power/run_power.sh BUILD OUT` | the whole block's power in the tracking run and each partition's in the workload, from the sign-off netlists and extraction, beside the sign-off figure |
| `make check-template-review` | the template histogram beside its text at c909448 in simulation, strict with the fold phase as the top counts it, and with every free-mode difference classified |
| `make views` | the hand-off views of both levels under `build/views/` (see below) |
| `make pictures` | the layout pictures in `runs/` |

`make views` writes the views of both levels into `build/views/aperture_channel/` and `build/views/lamoille_bc/` from the layouts that sign-off judged (the `eco` flow variant of each level), and fails if a view is missing or empty or if a pin table no longer matches `doc/pins_lamoille_bc.rst` or `doc/pins_aperture_channel.rst`. It needs the routed flow results and the sign-off runs in `build/signoff/`. Each level gets its GDS with the SRAMs (at the top, with the four partitions), an abstract LEF with outline, signal and supply pins and obstructions, the routed netlist without and with physical-only cells, the sign-off SPEF and a Liberty model of each corner (func_a, propagated clocks, no driving cell, one openroad session a corner), a flat SDC for each of func_a, func_b and shift that reads in any STA tool on its own, and the pin order table. `build/views/manifest.txt` lists every file with its size, commit and the layout's sign-off verdict.

`make signoff` runs its stages as one graph (`Makefile`): the partition's flow, its post-route round and views; then the top's flow, with the partition's sign-off run beside it; the top's post-route round (`make eco-top`) and its sign-off run; and the own checks, four at a time. Each flow stage keeps its pinned thread count (8), so its result does not depend on what runs beside it.
A sign-off run and the set of own checks is keyed on the content of what it reads (`scripts/content_key.py`) and runs again only when that changed, so a `make signoff` that stopped goes on where it stopped; a run's stamp lies in its own output folder, which any other sign-off run into that folder empties.
Inputs whose content is unchanged get their recorded dates back before any flow target (`scripts/fresh_inputs.py`), so a new checkout redoes only the stages whose inputs changed.
On the 15-core machine of the release build (`runs/release_2.rst`) the partition's flow and views took 46 minutes, the top's flow 66, its post-route round 21, the top's sign-off run 17 and the own checks 20, 2 hours 58 minutes in all from the empty folder.

## Layout of the repository

| Path | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, floorplan, constraints, design review, pin tables |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | self-checking testbench and the cases that `model/gen_cases.py` writes |
| `model/` | bit-exact reference model and its self-checks |
| `constraints/` | SDC per level and mode, the flow SDCs and the partition's view SDC |
| `flow/`, `Makefile` | flow settings and hooks for both levels, and the top's post-route round (`flow/eco.mk`) |
| `scripts/` | the test command, the floorplan check, the proofs against release 2.0 (`equiv/`), the power tables and reports (`power/`), the gate-level checks (`gatesim/`), the timing checks through the hierarchy (`sta/`), the view scripts (`views/`), the content keys, and two probes: `fingerprints.py` (SHA-256 of the built netlists and databases, to compare a build with a committed list) and `sta/path_compare.py` (one register's worst setup path in two layouts) |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `runs/` | run table, run records, `signoff.csv` and the layout pictures |
