# Lamoille-BC

Lamoille-BC is the four-aperture beam combiner of a photon-counting PPM optical ground-terminal receiver.
Each of four aperture channels delays its telescope's 4-bit photon-count stream by a programmed integer and fractional slot offset, turns it into 8-bit soft counts, and folds it into a histogram that a correlator compares against a template.
The top sums the four aligned streams into a 160-bit output stream and runs the tracker that acquires and tracks every channel's offset.
The block is built in IHP SG13G2 at 137.5 MHz (mode A, clk_a) and 100 MHz (mode B, clk_b), with the channel hardened once as the partition `aperture_channel` and placed four times in the top `lamoille_bc`.

![Routed top: the four partitions in a column along the west edge, the top logic in the east column](runs/lamoille_bc_routed.png)

Both levels pass the sign-off command: `signoff run` says SIGNOFF PASS on the partition `aperture_channel` (`runs/channel_signoff_3.rst`) and on the top `lamoille_bc` (`runs/top_signoff_5.rst`), at every corner in func_a, func_b and shift.
The design is still **not signed off as a whole**, and release 1.0 has not been made:

- the project's own clk_core skew check reads 0.953 ns against 0.7 ns (`make check-skew`); the configuration's capture-gate tree is early, and its reference-select registers launch the worst setup path, so they cannot be delayed. Three attempts are recorded in `signoff/pending`;
- the top's PASS was reached by running its ECO round again on the routed flow database of `runs/top_signoff_4.rst`, not by one `make signoff` from a clean checkout, and no `signoff run --release` has been made. The clean-checkout run takes about five hours (partition flow and views one, top flow two, ECO, both sign-off runs and the own checks two).

`signoff/pending` holds every open item with its figure and cause.

The RTL is frozen at commit 09831cb.
It was first frozen at 3e4cff1, and two later changes had a report as their reason: the tracker's gain shifts moved to loop cycle 4 (c909448, `runs/top_signoff_2.rst`), and the template histogram's bins were split into halves a cycle apart with three more paths retimed (09831cb, `runs/top_template_1.rst`).
`make check-equiv` proves the tracker cycle-equal to its earlier text, and the template histogram equal to its text at c909448 by k-induction at depth 7 on a miter (base case by ABC's bmc3 and induction step by smtbmc, side by side, 26 minutes; both broken copies fail it with a counterexample). The template was also run beside its earlier text in simulation (`make check-template-review`), and each change had an independent review that tried to break it (`doc/design_review.rst`).
Any later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

The layout figures come from the partition of `runs/channel_signoff_3.rst` and the top of `runs/top_signoff_5.rst`, at the slow corner unless noted: both flow databases were built from the RTL and flow of commit e31553f (the RTL of 09831cb), and the top's ECO round is that of commit 116fd59.
The own checks ran on those layouts and the sign-off runs' extraction, at commit 116fd59.

| Target (specification) | Required | Measured | Where |
| --- | --- | --- | --- |
| Throughput per aperture | 16 slots a cycle | 16.0 | bench run `workload` |
| Fixed input-to-output count, both modes | at most 12 cycles, equal | 10 and 10; 10 and 10 at gate level | bench runs `latency_a`, `latency_b`; `make check-gatesim` |
| Tracking update, last accumulate to effect | at most 10 cycles | 7 to the read, 10 to the interpolator | specification, tracking loop latency; bench `fine_k5`, `fine_k6` |
| Coarse search | 4,096 / L cycles | 1,024 at L = 4 | bench run `acquire` |
| Setup and hold, partition, all modes and corners | met | met, setup +0.031 ns, hold +0.051 ns (SIGNOFF PASS) | `runs/channel_signoff_3.rst` |
| Setup and hold, top, all modes and corners | met | met, setup +0.166 ns (func_a), +2.160 ns (func_b), +5.599 ns (shift); hold +0.048 ns at the fast corner (SIGNOFF PASS) | `runs/top_signoff_5.rst` |
| Template paths after the clock tree | positive setup slack | +0.030 ns (flow, calibrated wire model) | `runs/top_template_1.rst` |
| Pin capacitance, fanout and slew, top | at most 300 fF, fanout 8, slew limits | met (no pin over any limit) | `runs/top_signoff_5.rst` |
| Flat timing through the hierarchy | met | met in every mode and corner: setup +0.031 ns (func_a slow, inside `u_channel1`), hold +0.048 ns (fast corner) | `make check-flat-timing` |
| clk_core insertion through the mux | at most 4.6 ns | 3.657 ns in func_a, 3.570 ns in func_b | `make check-insertion` |
| clk_core skew through the hierarchy | at most 0.7 ns | 0.953 ns, open: the configuration's gated tree is early and launches the worst setup path (three attempts in `signoff/pending`) | `make check-skew` |
| Port-register clock arrivals | within 0.3 ns of the median | top 0.198 ns early at `u_channel1/u_input.word[24]` (ap1_tvalid), partition 0.185 ns, in every mode | `make check-port-arrivals` |
| Static IR drop | 1.5% a level | 0.13% partition, 0.34% top | `signoff run` |
| Starting utilization | 52% partition, 54% top region | 51.3% and 56.3% at the floorplan (within 3 points), 59.7% and 69.4% routed | `make check-utilization` |
| Die area | at most 1,650,000 um2 partition, 8,100,000 um2 top | 1,635,900 and 8,061,200 um2 | `signoff run` goals |
| Mode switch, shortest clk_core pulse | at least half a clk_a period (3.636 ns) | 3.636 ns high and low, 4 switches at random phase, latency 10 cycles in both modes | `make check-mode-switch` |
| Scan shift through every chain | 20 chains | all 20 chains shift exactly (488 to 1,934 flops) | `make check-scan-top` |
| Four-state reset | no unknown control output | 11 control output bits known in every clk_a cycle from the release | `make check-reset-four-state` |
| Coverage of the RTL | 90% lines and branches | see `signoff run --only coverage`, passing | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | top 27 and 18, partition 27 and 19 | `signoff run --only mutants` |
| Placed cells | the synthesized size, about 243,000 with four partitions | 4 x 50,132 + 44,724 top = 245,252, table by unit in the specification (Cells by unit) | `doc/sizes.inc`, `scripts/sizes/unit_sizes.sh` |

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the IHP SG13G2 platform (`$FLOW_HOME`, `$PDK_ROOT`), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, pytest (installed by `.ci/run`) and, for `make pictures` only, ImageMagick.

## Test command

    make test

This runs `scripts/run_tests.sh`: the model's self-checks; `signoff run --only lock,design,bench,coverage,mutants` on both levels; the partition flow through global placement with its gate (unconstrained endpoints, unmatched constraints, macro legality, supply connections) and the floorplan and scan check; `signoff run --early` on the placed partition and on the synthesized top; and the floorplan check on a deliberately bad floorplan, which must fail.
It ends with a line `N passed, N failed`.

## Building and signing off

| Target | Result |
| --- | --- |
| `make final-channel`, `make views-channel` | partition GDS under `build/flow/aperture_channel`, and its LEF and one Liberty view a corner, each written in an openroad session of its own |
| `make final-top` | top GDS under `build/flow/lamoille_bc`, with the four partitions from their views |
| `make eco-top` | the sign-off extraction of the routed top, then one ECO round against it (`flow/scripts/eco.tcl`) as the flow variant `eco`, which the top's sign-off configuration names. Ahead of the resizer, `flow/scripts/eco_edits.tcl` re-taps the partitions' clock root from the flat timing, splits nets over the fanout limit (cloning buffers), and buffers partition outputs whose slew nears the limit |
| `make check-equiv`, `make check-equiv-bad` | the tracker against its text at commit ec2a5b4 and the template histogram against its text at c909448 (k-induction on a miter), and the same proofs on deliberately broken copies, which must fail |
| `make check-template-review` | the template histogram beside its text at c909448 in simulation, strict with the fold phase as the top counts it, and with every free-mode difference classified |
| `make views` | the hand-off views of both levels under `build/views/` (see below) |
| `make signoff` | both levels from a clean checkout to GDS, the top's ECO round, `signoff run` on each level, then the own checks below |
| `make check-gatesim` | scan shift through all 20 chains, the four-state reset simulation and the mode-switch simulation on the final netlists, then each on a deliberately broken netlist |
| `make check-sta` | flat timing of both levels in every mode and corner, clk_core skew and insertion through the hierarchy, port-register arrivals and utilization |
| `make pictures` | the layout pictures in `runs/` |

`make views` writes the views of both levels into `build/views/aperture_channel/` and `build/views/lamoille_bc/` from the layouts that sign-off judged (the partition's `base` and the top's `eco` flow variant), and fails if a view is missing or empty. It needs the routed flow results and the sign-off runs in `build/signoff/`, and takes about seven minutes on four threads. Each level gets its GDS with the SRAMs (at the top, with the four partitions), an abstract LEF with outline, signal and supply pins and obstructions, the routed netlist without and with physical-only cells, the sign-off SPEF and a Liberty model of each corner (func_a, propagated clocks, no driving cell, one openroad session a corner), a flat SDC for each of func_a, func_b and shift that reads in any STA tool on its own, and the pin order table. `build/views/manifest.txt` lists every file with its size, commit and the layout's sign-off verdict. The views are not kept in the repository; the pin tables are, as `doc/pins_lamoille_bc.rst` and `doc/pins_aperture_channel.rst`. `make views` ran on the layouts of `runs/channel_signoff_3.rst` and `runs/top_signoff_5.rst` at commit 116fd59 and wrote all 28 views, with the sign-off verdict PASS for both levels in the manifest.

A whole `make signoff` takes about five hours on 8 threads by the stage times of the runs in `runs/`: the partition's flow and views about an hour, the top's flow about two, its extraction and ECO round about 30 minutes, the two sign-off runs about 15 and 25 minutes and the own checks about 45.
Inputs whose content is unchanged get their recorded dates back before any flow target (`scripts/fresh_inputs.py`), so a new checkout redoes only the stages whose inputs changed.

## Layout of the repository

| Path | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, floorplan, constraints, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | self-checking testbench and the cases that `model/gen_cases.py` writes |
| `model/` | bit-exact reference model and its self-checks |
| `constraints/` | SDC per level and mode, the flow SDCs and the partition's view SDC |
| `flow/`, `Makefile` | flow settings and hooks for both levels |
| `scripts/` | the test command, the floorplan check, the gate-level checks (`gatesim/`) and the timing checks through the hierarchy (`sta/`) |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `runs/` | run table, run records, `signoff.csv` and the layout pictures |
