# Lamoille-BC

Lamoille-BC is the four-aperture beam combiner of a photon-counting PPM optical ground-terminal receiver.
Each of four aperture channels delays its telescope's 4-bit photon-count stream by a programmed integer and fractional slot offset, turns it into 8-bit soft counts, and folds it into a histogram that a correlator compares against a template.
The top sums the four aligned streams into a 160-bit output stream and runs the tracker that acquires and tracks every channel's offset.
The block is built in IHP SG13G2 at 137.5 MHz (mode A, clk_a) and 100 MHz (mode B, clk_b), with the channel hardened once as the partition `aperture_channel` and placed four times in the top `lamoille_bc`.

![Routed top of release 1.1: the four partitions in a column along the west edge, the top logic with the ECO in the east column](runs/lamoille_bc_1_1_routed.png)

Release 1.1 is commit 91b9ffb (`runs/release_1_1.rst`).
It adds four read-only registers PEAK0 to PEAK3 (0x50 + 4N), the coarse correlation peak of each aperture from the last acquisition, beside LAG0 to LAG3, and moves the ID register to 0x4C42_0101 (`doc/interface.rst`, `doc/integration.rst`); nothing else changes at the block's pins.
It is a functional ECO on the routed release-1.0 top, so the release-1.0 RTL, scripts, partition and layout stay as they are: the RTL and testbench changes are the patches in `eco/`, which `make eco-source` applies to a copy, and the layout change is three scripted stages on the released database (`make eco-layout`: the functional stage, its repair round and a timing round). The change adds 1,864 cells, removes 416 and moves none, and 15 released cells were sized in place.
The partition's `signoff run --release` says SIGNOFF PASS. The ECO's configuration `signoff/lamoille_bc_1_1.toml` passes every check but one size goal of the change: `signoff run` says SIGNOFF OPEN, 31 checks passing, among them equiv and rtl against the patched synthesis and RTL, frozen, electrical, drc, lvs and slack (setup +0.030 ns in func_a, hold +0.045 ns). The open goal is nets rerouted, 3,805 against 2,600: the change's own nets nearly fill it, and the router moves the wires of over 1,200 neighbours; three attempts left it open (`runs/eco_1_1_signoff_4.rst`, `signoff/pending`), so `signoff run --release` on the ECO's configuration says SIGNOFF FAIL on that goal alone (31 checks passing), and the release goes ahead with that goal open.
Every own check passes on the ECO layout (`make eco-check-gatesim`, `make eco-check-sta`), and `make eco-views` wrote its 28 hand-off views.
The top's least func_a margin (+0.030 ns) is a released path into `u_tracker.symbols[7]` that had +0.159 ns in release 1.0: three buffers of the ECO's timing round on it cost 0.15 ns more than they gained (`scripts/sta/path_compare.py`, `runs/release_1_1.rst`); it is listed as a weakness of the timing round (`doc/integration.rst`).
Release 1.1 was built by `make signoff` from a clean checkout, in a clone whose build folder was empty at its start: a first pass at 9cfdcfd built both levels, signed off release 1.0 and built the ECO layout, and stopped on a fault of two own checks that shared a work folder; after the fix, a second `make signoff` in the same folder at 91b9ffb found every flow step done, ran the sign-off runs and the own checks, built the ECO layout again (byte for byte as the first time) and signed it off (`runs/release_1_1.rst`, 2 h 44 min and 1 h 50 min on 15 cores).
The layout and own-check figures below are those of that build at 91b9ffb; they equal those of the earlier build in steps at 21f4825 and 7b7a175. The commits that record them come after and change no flow input; two of them change how `make` keys a stage (dates in SPEF and GDS files), so a make on that build reruns each keyed stage once.

Release 1.0 is commit 69974f5 (`runs/release_1.rst`), and `make signoff-1.0` builds it alone from the same checkout.
From a clean checkout, one `make signoff` built both levels to GDS, ran the top's ECO round and the sign-off command on each level, and `signoff run` said SIGNOFF PASS on the partition `aperture_channel` and on the top `lamoille_bc`, at every corner in func_a, func_b and shift, and so did `signoff run --release`; every own check passed, and `make views` wrote all 28 hand-off views (`runs/lamoille_bc_routed.png` is its top).

`signoff/pending` holds every open item with its figure and cause.

The RTL is frozen at commit 09831cb; release 1.1's RTL is that RTL with `eco/release_1_1_rtl.patch`.
It was first frozen at 3e4cff1, and two later changes had a report as their reason: the tracker's gain shifts moved to loop cycle 4 (c909448, `runs/top_signoff_2.rst`), and the template histogram's bins were split into halves a cycle apart with three more paths retimed (09831cb, `runs/top_template_1.rst`).
`make check-equiv` proves the tracker cycle-equal to its earlier text, and the template histogram equal to its text at c909448 by k-induction at depth 7 on a miter (base case by ABC's bmc3 and induction step by smtbmc, side by side, 26 minutes; both broken copies fail it with a counterexample). The template was also run beside its earlier text in simulation (`make check-template-review`), and each change had an independent review that tried to break it (`doc/design_review.rst`).
Any later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

The figures are those of release 1.1 at the slow corner unless noted: the ECO layout and its sign-off of `runs/release_1_1.rst` (the clean checkout's `make signoff` at 91b9ffb) for the top, and the partition of release 1.0, whose `signoff run --release` in that build gave its release figures again.
The own checks ran in that `make signoff` on those layouts and the sign-off runs' extraction (`make eco-check-gatesim eco-check-sta`). Release 1.0's figures are in `runs/release_1.rst`.

| Target (specification) | Required | Measured | Where |
| --- | --- | --- | --- |
| Throughput per aperture | 16 slots a cycle | 16.0 | bench run `workload` |
| Fixed input-to-output count, both modes | at most 12 cycles, equal | 10 and 10; 10 and 10 at gate level | bench runs `latency_a`, `latency_b`; `make eco-check-mode-switch` |
| Tracking update, last accumulate to effect | at most 10 cycles | 7 to the read, 10 to the interpolator | specification, tracking loop latency; bench `fine_k5`, `fine_k6` |
| Coarse search | 4,096 / L cycles | 1,024 at L = 4 | bench run `acquire` |
| Peak read-back (release 1.1) | PEAK0 to PEAK3 equal the model's after an acquisition | equal for every aperture, with a different peak per aperture and a negative one; reset value, reads during a search and during tracking, 0x60 answers SLVERR, ID 0x4C42_0101 | bench runs `acquire`, `axil`, `resets` on the patched copy |
| Setup and hold, partition, all modes and corners | met | met, setup +0.031 ns, hold +0.051 ns (SIGNOFF PASS with `--release`) | `runs/release_1_1.rst` |
| Setup and hold, top, all modes and corners | met | met, setup +0.030 ns (func_a), +0.173 ns (func_b), +3.442 ns (shift); hold +0.045 ns at the fast corner (SIGNOFF OPEN: every check passes, one size goal of the change open) | `runs/release_1_1.rst` |
| Pin capacitance, fanout and slew, top | at most 300 fF, fanout 8, slew limits | met (no pin over any limit; worst 2.207 ns, 229.8 fF, fanout 8) | `runs/release_1_1.rst` |
| Flat timing through the hierarchy | met | met in every mode and corner: setup +0.030 ns (func_a slow, a top path), +0.173 ns (func_b), hold +0.045 ns (fast corner) | `make eco-check-flat-timing` |
| clk_core insertion through the mux | at most 4.6 ns | 3.683 ns in func_a, 3.597 ns in func_b | `make eco-check-insertion` |
| clk_core skew through the hierarchy | at most 0.7 ns | 0.649 ns in func_a and func_b (release 1.0: 0.674 ns) | `make eco-check-skew` |
| Port-register clock arrivals | within 0.3 ns of the median | top 0.196 ns early, partition 0.185 ns, in every mode | `make eco-check-port-arrivals` |
| Static IR drop | 1.5% a level | 0.13% partition, 0.35% top | `signoff run` |
| Starting utilization | 52% partition, 54% top region | 51.3% and 56.3% at the floorplan (within 3 points), 59.7% and 72.3% routed | `make eco-check-utilization` |
| Die area | at most 1,650,000 um2 partition, 8,100,000 um2 top | 1,635,900 and 8,061,200 um2 | `signoff run` goals |
| Mode switch, shortest clk_core pulse | at least half a clk_a period (3.636 ns) | 3.636 ns high and low, 4 switches at random phase, latency 10 cycles in both modes | `make eco-check-mode-switch` |
| Scan shift through every chain | 20 chains | all 20 chains shift exactly (616 to 2,062 flops, 27,536 in all, the 256 new flops among them) | `make eco-check-scan-top` |
| Four-state reset | no unknown control output | 11 control output bits known in every clk_a cycle from the release | `make eco-check-reset-four-state` |
| Coverage of the RTL | 90% lines and branches | top (patched copy) 99.04% of lines, 95.15% of branches; partition 99.49% and 94.39% | `signoff run`, coverage |
| Mutants caught | 26 of 30, 14 of 20 control | top 27 and 18, partition 27 and 19 | `signoff run`, mutants |
| Size of the ECO | goals stated before the runs: at most 2,000 cells added, 500 removed, 0 moved, 2,600 nets rerouted | 1,864 added, 416 removed, 0 moved; 3,805 nets rerouted (open) | `signoff run`, goals |
| Placed cells | the synthesized size, about 243,000 with four partitions | 4 x 50,132 + 46,245 top = 246,773 on the release layout (cell area of the top 850,598 um2); the table by unit in the specification (Cells by unit) is of the synthesis, not measured again | `signoff run`, placed_cells; `doc/sizes.inc` |

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the IHP SG13G2 platform (`$FLOW_HOME`, `$PDK_ROOT`), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, pytest (installed by `.ci/run`) and, for `make pictures` only, ImageMagick.

## Test command

    make test

This runs `scripts/run_tests.sh`: the model's self-checks; `signoff run --only lock,design,bench,coverage,mutants` on both levels and on the release-1.1 configuration, which judges the patched copy that `make eco-source` writes; the partition flow through global placement with its gate (unconstrained endpoints, unmatched constraints, macro legality, supply connections) and the floorplan and scan check; `signoff run --early` on the placed partition, on the synthesized top and on the patched copy's synthesis; and the floorplan check on a deliberately bad floorplan, which must fail.
It ends with a line `N passed, N failed`.

## Building and signing off

| Target | Result |
| --- | --- |
| `make final-channel`, `make views-channel` | partition GDS under `build/flow/aperture_channel`, and its LEF and one Liberty view a corner, each written in an openroad session of its own |
| `make final-top` | top GDS under `build/flow/lamoille_bc`, with the four partitions from their views |
| `make eco-top` | (keyed on the content of its inputs) the sign-off extraction of the routed top, then one ECO round against it (`flow/scripts/eco.tcl`) as the flow variant `eco`, which the top's sign-off configuration names. Ahead of the resizer, `flow/scripts/eco_edits.tcl` re-taps the partitions' clock root from the flat timing, delays the configuration's capture gate by up to 0.3 ns below its launch slack for the setup repair to win back, splits nets over the fanout limit (cloning buffers), and buffers partition outputs whose slew nears the limit |
| `make check-equiv`, `make check-equiv-bad` | the tracker against its text at commit ec2a5b4 and the template histogram against its text at c909448 (k-induction on a miter), and the same proofs on deliberately broken copies, which must fail |
| `make check-template-review` | the template histogram beside its text at c909448 in simulation, strict with the fold phase as the top counts it, and with every free-mode difference classified |
| `make views` | the hand-off views of both levels under `build/views/` (see below) |
| `make signoff` | release 1.0 and release 1.1 from a clean checkout, as one graph of stages that runs up to four at a time (see below) |
| `make signoff-1.0` | release 1.0 alone: both levels from a clean checkout to GDS, the top's ECO round, `signoff run` on each level, then the own checks below |
| `make eco-source` | the patched copy of the top's RTL, the testbench and the gate-level benches in `build/eco/src`, and the design file `build/eco/lamoille_bc.json` that `signoff/lamoille_bc_1_1.toml` names |
| `make eco-synth`, `make eco-patch` | the patched copy synthesized as the flow synthesizes the top, and the functional patch against the released synthesis (`eco/netlist_patch.py`) |
| `make eco-edit`, `make eco-edit-rc` | the functional stage on the released top (`eco/functional_eco.tcl`) and its sign-off extraction |
| `make eco-check-edit-clocks` | skew, insertion and port-register arrivals on the edited layout, ahead of the repair round |
| `make eco-repair`, `make eco-repair-rc` | the repair round against that extraction (`eco/functional_repair.tcl`, new nets buffered by length at 600 um), with its final report and GDS, then the sign-off extraction of the repaired layout |
| `make eco-layout` (`make eco-timing`) | the timing round on the repaired layout and its extraction (`eco/timing_eco.tcl`): cells of the setup paths below 0.15 ns sized (a released cell only in its own place) and buffered, gates of the change whose output slew passes 2.2 ns buffered, the changed nets routed again, then the final report and GDS of the ECO layout that `signoff/lamoille_bc_1_1.toml` judges |
| `make signoff-1.1` | the patched copy, the ECO layout, `signoff run signoff/lamoille_bc_1_1.toml` and the own checks on the ECO layout (`make eco-check-gatesim eco-check-sta`), on release 1.0 (built first where it is not) |
| `make eco-views` | the hand-off views of release 1.1 in `build/views_1_1/` |
| `make check-gatesim` | scan shift through all 20 chains, the four-state reset simulation and the mode-switch simulation on the final netlists, then each on a deliberately broken netlist |
| `make check-sta` | flat timing of both levels in every mode and corner, clk_core skew and insertion through the hierarchy, port-register arrivals and utilization |
| `make pictures` | the layout pictures in `runs/` |

`make views` writes the views of both levels into `build/views/aperture_channel/` and `build/views/lamoille_bc/` from the layouts that sign-off judged (the partition's `base` and the top's `eco` flow variant), and fails if a view is missing or empty. It needs the routed flow results and the sign-off runs in `build/signoff/`, and takes about seven minutes on four threads. Each level gets its GDS with the SRAMs (at the top, with the four partitions), an abstract LEF with outline, signal and supply pins and obstructions, the routed netlist without and with physical-only cells, the sign-off SPEF and a Liberty model of each corner (func_a, propagated clocks, no driving cell, one openroad session a corner), a flat SDC for each of func_a, func_b and shift that reads in any STA tool on its own, and the pin order table. `build/views/manifest.txt` lists every file with its size, commit and the layout's sign-off verdict. The views are not kept in the repository; the pin tables are, as `doc/pins_lamoille_bc.rst` and `doc/pins_aperture_channel.rst`. In the release run (`runs/release_1.rst`, commit 69974f5) `make views` wrote all 28 views in 343 s, with the sign-off verdict PASS for both levels in the manifest.

`make signoff` runs its stages as one graph (`Makefile`): the partition's flow and views; then the top's flow, with the partition's sign-off run and the patched copy's synthesis beside it; the top's ECO round and its sign-off run; then the ECO layout, with release 1.0's own checks beside it; the ECO's sign-off run; and the own checks of the ECO layout. Each flow stage keeps its pinned thread count (8 for both levels' flows, 12 for the ECO's stages), so its result does not depend on what runs beside it.
A sign-off run and a set of own checks is keyed on the content of what it reads (`eco/content_key.py`) and runs again only when that changed, so a `make signoff` that stopped goes on where it stopped; a run's stamp lies in its own output folder, which any other sign-off run into that folder empties.
On the 15-core machine of the release-1.1 build (`runs/release_1_1.rst`) the partition's flow took 29 minutes, the top's 52, its ECO round 12, the sign-off runs 11 to 17 each, the ECO layout about 50, and the own checks about 30 for each release; the first pass of that build, which stopped only for the ECO's sign-off run and its own checks, took 2 hours 44 minutes. Release 1.0's own run of `make signoff`, one stage after another on an earlier 8-thread machine, took 5 hours 24 minutes (`runs/release_1.rst`).
Before commit 7b7a175, `make signoff` on a built tree wrote the partition's views again, and the top's flow, which reads them by date, then ran again from placement; views now replace the old ones only when their content changed, and the top's release-1.0 ECO round is keyed on the content of its inputs (`runs/release_1_1.rst`).
Inputs whose content is unchanged get their recorded dates back before any flow target (`scripts/fresh_inputs.py`), so a new checkout redoes only the stages whose inputs changed.
The ECO's stages are keyed on the content of their inputs (`eco/content_key.py`), so a change to the ECO alone redoes none of the release-1.0 stages, and a stage of the ECO runs again only when one of its own inputs changed.

## Layout of the repository

| Path | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, floorplan, constraints, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | self-checking testbench and the cases that `model/gen_cases.py` writes |
| `model/` | bit-exact reference model and its self-checks |
| `constraints/` | SDC per level and mode, the flow SDCs and the partition's view SDC |
| `flow/`, `Makefile` | flow settings and hooks for both levels |
| `scripts/` | the test command, the floorplan check, the gate-level checks (`gatesim/`), the timing checks through the hierarchy (`sta/`), and two probes: `fingerprints.py` (SHA-256 of the built netlists and databases, to compare a rebuild with `runs/release_1_1_fingerprints.txt`) and `sta/path_compare.py` (one register's worst setup path in two layouts) |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `eco/` | release 1.1: the RTL and test patches, the functional patch, the ECO stages and their make rules |
| `runs/` | run table, run records, `signoff.csv` and the layout pictures |
