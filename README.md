# Lamoille-BC

Lamoille-BC is the four-aperture beam combiner of a photon-counting PPM optical ground-terminal receiver.
Each of four aperture channels delays its telescope's 4-bit photon-count stream by a programmed integer and fractional slot offset, turns it into 8-bit soft counts, and folds it into a histogram that a correlator compares against a template.
The top sums the four aligned streams into a 160-bit output stream and runs the tracker that acquires and tracks every channel's offset.
The block is built in IHP SG13G2 at 137.5 MHz (mode A, clk_a) and 100 MHz (mode B, clk_b), with the channel hardened once as the partition `aperture_channel` and placed four times in the top `lamoille_bc`.

![Routed top: the four partitions in a column along the west edge, the top logic in the east column](runs/lamoille_bc_routed.png)

![Routed aperture channel partition: delay-line SRAMs at the west end, logic towards the east pins](runs/aperture_channel_routed.png)

The design is **not signed off**.
Both levels are routed to GDS with no routing violations and pass DRC and LVS, and `signoff run` has been made on both.
The partition's run is OPEN on one setup miss of 0.074 ns, and the top's misses are listed below and in `signoff/pending`, which holds every open item with its figure.
The RTL is not frozen yet, because the top's setup miss calls for one more change.

## Targets and results

The layout figures come from the partition of commit 834576c (`runs/channel_signoff_2.rst`) and the top of commit e738ef4 (`runs/top_signoff_1.rst`), at the slow corner unless noted.
The bench, coverage and mutant figures come from the testbench and model of commit eb73f14, and the gate-level figures from `make check-gatesim` on the routed layouts above.

| Target (specification) | Required | Measured | Where |
| --- | --- | --- | --- |
| Throughput per aperture | 16 slots a cycle | 16.0 | bench run `workload` |
| Fixed input-to-output count, both modes | at most 12 cycles, equal | 10 and 10; 10 and 10 at gate level | bench runs `latency_a`, `latency_b`; `make check-gatesim` |
| Tracking update, last accumulate to effect | at most 10 cycles | 7 to the read, 10 to the interpolator | specification, tracking loop latency; bench `fine_k5`, `fine_k6` |
| Coarse search | 4,096 / L cycles | 1,024 at L = 4 | bench run `acquire` |
| Setup and hold, partition, all modes and corners | met | setup -0.074 ns at one endpoint in func_a, hold met | `runs/channel_signoff_2.rst` |
| Setup and hold, top, all modes and corners | met | setup -0.974 ns in func_a (267 endpoints), met in func_b and shift; hold met (+0.038 ns) | `runs/top_signoff_1.rst` |
| Flat timing through the hierarchy | met | setup -0.974 ns in func_a (the same top path), hold met, no boundary path misses | `make check-flat-timing` |
| clk_core skew through the hierarchy | at most 0.7 ns | 0.937 ns, open | `make check-sta` |
| clk_core insertion through the mux | at most 4.6 ns | 5.28 ns in func_a, 5.26 ns in func_b, open | `make check-sta` |
| Port-register clock arrivals | within 0.3 ns of the median | top 0.338 ns (open), partition 0.201 ns | `make check-sta` |
| Static IR drop | 1.5% a level | 0.14% partition, 0.28% top | `signoff run` |
| Starting utilization | 52% partition, 54% top region | 51.3%, 52.8% at the floorplan | `make check-sta` |
| Mode switch, shortest clk_core pulse | at least half a clk_a period (3.636 ns) | 3.636 ns high and low, 4 switches at random phase, latency 10 cycles in both modes | `make check-gatesim` |
| Scan shift through every chain | 20 chains | all 20 chains shift exactly (488 to 1,743 flops) | `make check-gatesim` |
| Four-state reset | no unknown control output | 11 control output bits known from the first clk_a cycle after release | `make check-gatesim` |
| Coverage of the RTL | 90% lines and branches | top 99.0% and 95.3%, partition 99.5% and 94.4% | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | top 26 and 19, partition 27 and 19 | `signoff run --only mutants` |
| Placed cells | about 83,000 | 4 x 49,954 + 43,191 = 243,007 placed (181,445 logic cells) | `doc/floorplan.rst` |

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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each level, then the own checks below |
| `make check-gatesim` | scan shift through all 20 chains, the four-state reset simulation and the mode-switch simulation on the final netlists, then each on a deliberately broken netlist |
| `make check-sta` | flat timing of both levels in every mode and corner, clk_core skew and insertion through the hierarchy, port-register arrivals and utilization |
| `make pictures` | the layout pictures in `runs/` |

A whole `make signoff` takes about four hours on 8 threads: the partition's flow about 30 minutes, the top's about 70, and the two sign-off runs about an hour each.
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
