# Lamoille-BC

Lamoille-BC is the four-aperture beam combiner of a photon-counting PPM optical ground-terminal receiver.
Each of four aperture channels delays its telescope's 4-bit photon-count stream by a programmed integer and fractional slot offset, turns it into 8-bit soft counts, and folds it into a histogram that a correlator compares against a template.
The top sums the four aligned streams into a 160-bit output stream and runs the tracker that acquires and tracks every channel's offset.
The block is built in IHP SG13G2 at 137.5 MHz (mode A, clk_a) and 100 MHz (mode B, clk_b), with the channel hardened once as the partition `aperture_channel` and placed four times in the top `lamoille_bc`.

![Routed top: the four partitions in a column along the west edge, the top logic in the east column](runs/lamoille_bc_routed.png)

![Routed aperture channel partition: delay-line SRAMs at the west end, logic towards the east pins](runs/aperture_channel_routed.png)

The design is **not signed off**.
The partition `aperture_channel` is: `signoff run` says SIGNOFF PASS on its routed layout at every corner in func_a, func_b and shift (`runs/channel_signoff_3.rst`).
The top `lamoille_bc` is routed to GDS with the four partitions and taken through one scripted ECO round, and passes DRC, LVS, the partition's level and every other check but two, which stay open: setup in func_a (-0.171 ns at 18 endpoints, all inside the template histogram) and the electrical limits (26 pins over 300 fF, and two clock buffers of the configuration's gated tree over the fanout limit).
`signoff/pending` holds every open item with its figure.
Trials with the partitions' clock pins balanced (`runs/top_trial_1.rst`, `runs/top_signoff_3.rst`) improved skew and the port registers but made setup worse, so the layout of record is built without them.

The RTL is frozen at commit c909448.
It was first frozen at 3e4cff1, and the setup misses of `runs/top_signoff_2.rst` were the reason for one later change: the tracker forms the error in loop cycle 3 and applies the gain shifts in cycle 4, with the same loop count.
`make check-equiv` proves the tracker equal at its outputs in every cycle to its text before both changes.
Any later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

The layout figures come from the partition of `runs/channel_signoff_3.rst` (RTL of commit 3e4cff1, rebuilt unchanged on c909448 with the same figures) and the top of `runs/top_signoff_3.rst` (RTL and flow of commit c909448), at the slow corner unless noted.
The own checks ran on those layouts and the sign-off runs' extraction.

| Target (specification) | Required | Measured | Where |
| --- | --- | --- | --- |
| Throughput per aperture | 16 slots a cycle | 16.0 | bench run `workload` |
| Fixed input-to-output count, both modes | at most 12 cycles, equal | 10 and 10; 10 and 10 at gate level | bench runs `latency_a`, `latency_b`; `make check-gatesim` |
| Tracking update, last accumulate to effect | at most 10 cycles | 7 to the read, 10 to the interpolator | specification, tracking loop latency; bench `fine_k5`, `fine_k6` |
| Coarse search | 4,096 / L cycles | 1,024 at L = 4 | bench run `acquire` |
| Setup and hold, partition, all modes and corners | met | met, setup +0.031 ns, hold +0.051 ns (SIGNOFF PASS) | `runs/channel_signoff_3.rst` |
| Setup and hold, top, all modes and corners | met | setup -0.171 ns in func_a (18 endpoints), met in func_b and shift; hold met | `runs/top_signoff_3.rst` |
| Pin capacitance and fanout, top | at most 300 fF, fanout 8 | 26 pins over, worst 372.4 fF; 2 clock buffers at fanout 16 | `runs/top_signoff_3.rst` |
| Flat timing through the hierarchy | met | setup -0.171 ns in func_a (inside the template histogram), met in every other mode and corner; hold met | `make check-flat-timing` |
| clk_core insertion through the mux | at most 4.6 ns | 3.53 ns in func_a, 3.47 ns in func_b | `make check-insertion` |
| clk_core skew through the hierarchy | at most 0.7 ns | 0.736 ns, open | `make check-skew` |
| Port-register clock arrivals | within 0.3 ns of the median | top 0.327 ns (open), partition 0.185 ns | `make check-port-arrivals` |
| Static IR drop | 1.5% a level | 0.13% partition, 0.25% top | `signoff run` |
| Starting utilization | 52% partition, 54% top region | 51.3%, 52.9% at the floorplan | `make check-utilization` |
| Mode switch, shortest clk_core pulse | at least half a clk_a period (3.636 ns) | 3.636 ns high and low, 4 switches at random phase, latency 10 cycles in both modes | `make check-mode-switch` |
| Scan shift through every chain | 20 chains | all 20 chains shift exactly (488 to 1,744 flops) | `make check-scan-top` |
| Four-state reset | no unknown control output | 11 control output bits known from the first clk_a cycle after release | `make check-reset-four-state` |
| Coverage of the RTL | 90% lines and branches | top 99.0% and 95.3%, partition 99.5% and 94.4% | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | top 26 and 18, partition 27 and 19 | `signoff run --only mutants` |
| Placed cells | about 83,000 | 4 x 50,132 + 42,156 = 242,684 placed, fill cells and macros left out, open | `runs/top_signoff_3.rst` |

The partition came out at about 2.5 times its planned 17,000 cells even with four correlator lanes, so both outlines were sized from the measured area: the partition is 2,924.16 x 559.44 um and the die 3,473.28 x 2,320.92 um (8.06 mm2).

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
| `make eco-top` | the sign-off extraction of the routed top, then one ECO round against it (`flow/scripts/eco.tcl`) as the flow variant `eco`, which the top's sign-off configuration names |
| `make check-equiv`, `make check-equiv-bad` | the tracker against its text at commit ec2a5b4, and the same proof on a deliberately broken copy, which must fail |
| `make signoff` | both levels from a clean checkout to GDS, the top's ECO round, `signoff run` on each level, then the own checks below |
| `make check-gatesim` | scan shift through all 20 chains, the four-state reset simulation and the mode-switch simulation on the final netlists, then each on a deliberately broken netlist |
| `make check-sta` | flat timing of both levels in every mode and corner, clk_core skew and insertion through the hierarchy, port-register arrivals and utilization |
| `make pictures` | the layout pictures in `runs/` |

A whole `make signoff` takes about three hours on 8 threads: the partition's flow about 30 minutes, the top's about 50, its ECO round about 25, the two sign-off runs about 15 minutes each and the own checks about 30.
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
