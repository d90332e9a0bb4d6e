# Lamoille-BC

Lamoille-BC is the four-aperture beam combiner of a photon-counting PPM optical ground-terminal receiver.
Each of four aperture channels delays its telescope's 4-bit photon-count stream by a programmed integer and fractional slot offset, turns it into 8-bit soft counts, and folds it into a histogram that a correlator compares against a template.
The top sums the four aligned streams into a 160-bit output stream and runs the tracker that acquires and tracks every channel's offset.
The block is built in IHP SG13G2 at 137.5 MHz (mode A, clk_a) and 100 MHz (mode B, clk_b), with the channel hardened once and placed four times.

![Placed aperture channel partition: SRAMs at the west end, logic towards the east pins](runs/aperture_channel_placed.png)

The design is **not signed off**. The flow currently ends at detailed placement of both levels; clock trees, routing, GDS and the full sign-off run come next.
Every open item stands in `signoff/pending`.

## Targets and results

Figures come from the runs in `runs/` on the RTL of commit 3e71dc1 (the RTL has not changed since), and from the function checks of the commit that added this README.

| Target (specification) | Required | Measured | Where |
| --- | --- | --- | --- |
| Throughput per aperture | 16 slots a cycle | 16.0 | bench run `workload` |
| Fixed input-to-output count, both modes | at most 12 cycles, equal | 10 and 10 | bench runs `latency_a`, `latency_b`, `mode_switch` |
| Tracking update, last accumulate to effect | at most 10 cycles | 7 to the read, 10 to the interpolator, by construction | specification, tracking loop latency |
| Coarse search | 4,096 / L cycles | 1,024 at L = 4 (SEARCH register) | bench run `acquire` |
| Setup at the slow corner, func_a, partition | met | -0.15 ns placed, before timing repair | `runs/channel_place_2.rst` |
| Setup at the slow corner, func_a, top | met | -8.15 ns placed, from a partition abstract arc and the partition reset distribution | `runs/top_place_3.rst` |
| Setup and hold in all three modes, both levels | met | not yet measured (no routed layout) | |
| clk_core skew | at most 0.7 ns | not yet measured (no clock tree) | |
| Insertion delay | at most 4.6 ns | not yet measured (no clock tree) | |
| Port-register clock arrivals | within 0.3 ns of the median | not yet measured | |
| Static IR drop | 1.5% a level | not yet measured | |
| Starting utilization | 52% partition, 54% top region | 51.5%, 53.7% placed | `runs/channel_place_2.rst`, `runs/top_place_2.rst` |
| Mode switch, shortest clk_core pulse | at least half a clk_a period | RTL simulation of the mux only (3.636 ns); gate-level simulation not yet run | |
| Coverage of the RTL | 90% lines and branches | passed at both levels | `signoff run --only coverage`, `runs/mutants_1.rst` |
| Mutants caught | 26 of 30, 14 of 20 control | top 23 and 15, partition 21 and passed | `runs/mutants_1.rst` |
| Placed cells | about 83,000 | 4 x 42,859 + 34,960 = 206,396 at placement | `doc/floorplan.rst` |

The partition came out at about 2.5 times its planned 17,000 cells even with four correlator lanes, so both outlines were sized from the measured area (partition 2,924 x 559 um, die 3,473 x 2,321 um).

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the IHP SG13G2 platform (`$FLOW_HOME`, `$PDK_ROOT`), Yosys with read_slang, OpenROAD, Verilator, KLayout, Python 3 with NumPy, and pytest (installed by `.ci/run`).

## Test command

    make test

This runs `scripts/run_tests.sh`: the model's self-checks; `signoff run --only lock,design,bench,mutants` on both levels; the partition flow through global placement with its gate (unconstrained endpoints, unmatched constraints, macro legality, supply connections) and the floorplan and scan check; `signoff run --early` on the placed partition and on the synthesized top; and the floorplan check on a deliberately bad floorplan, which must fail.
It ends with a line `N passed, N failed`.

## Layout of the repository

| Path | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, floorplan, constraints, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | self-checking testbench and the cases that `model/gen_cases.py` writes |
| `model/` | bit-exact reference model and its self-checks |
| `constraints/` | SDC per level and mode, and the flow SDCs |
| `flow/`, `Makefile` | flow settings and hooks for both levels |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `runs/` | run table, run records and the layout picture |

## Building

| Target | Result |
| --- | --- |
| `make synth-channel`, `make place-channel` | partition netlist and placed database under `build/flow/aperture_channel` |
| `make abstract-channel` | the placed partition's LEF and Liberty views (one corner a session) |
| `make synth-top`, `make place-top` | top netlist and placed database under `build/flow/lamoille_bc` |
| `make picture-channel` | `runs/aperture_channel_placed.png` |

Routing, GDS, SPEF and the hand-off views of the routed levels, and `make signoff`, are not written yet.
