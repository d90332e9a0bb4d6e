Top, third routed sign-off: the tracker's error sampled in loop cycle 3
=====================================================================

The worst paths of :doc:`top_signoff_2` ran from the partitions' ``result_disc`` outputs, 2 mm across the die, through the tracker's reference mux, subtraction and gain shifts into its operand and integrator step, all in loop cycle 3.
The operand is first read in cycle 5, and cycle 4 held only the integrator's saturating add, so the work was moved without changing the loop count.

A first version sampled the raw discriminators in cycle 3 and did the rest in cycle 4.
Placed with ideal clocks, it missed by 1.41 ns into ``u_tracker.integrator``: the mux and subtraction took 3.5 ns, the shift about 1 ns and the saturating add 2.5 ns.
That run was stopped after the tree.
The version of commit c909448 forms and samples the error in cycle 3 and applies the gain shifts in cycle 4, with the shift settings sampled beside the error.

- ``make check-equiv`` proves the tracker equal to its text at commit ec2a5b4 at every output in every cycle.
  The proof leaves the retimed wires and the operand unmatched by name (``scripts/equiv/tracker.unmatched``) and matches every other register.
  ``make check-equiv-bad`` fails on a copy that scales the error by the gain of cycle 4 and on one that drops a state from the template source decode.
- The bench (17 of 17) and coverage pass.
  Mutants caught 26 of 30 and 18 of 20 in control logic, against bars of 26 and 14.
  The new control survivor inverts ``state == COARSE_APPLY`` in the operand load: the coarse operand then loads one cycle later from the same peak lag, which only a period code written in exactly that cycle would show. No bench run writes the period code in that cycle.

The partition is that of :doc:`channel_signoff_3`, built again from a clean folder, and ``signoff run`` gave SIGNOFF PASS with the same figures (setup +0.031 ns, hold +0.051 ns, 60.438 mW).

Two tops were built side by side from the same netlist.
The trial added ``CTS_BALANCE_MACROS = aperture_channel`` and padded the configuration's capture gate up to the mean of the ungated registers (5 buffers, 2.87 to 3.34 ns).
Its skew came to 0.755 ns, against 0.736 ns without, and its setup on the routed flow database read -0.400 ns against -0.280 ns, so the trial was not taken further and the committed flow does not use it.

The layout of record went through one ECO round (``make eco-top``), which added 26 cells, resized 52 and routed 161 nets again.
``signoff run`` on it::

   OPEN  slack        59 of 60 items passed
         fail setup/func_a/slow_1p08V_125C: -0.17067 ns (at least 0), u_template.read_select[1]$_DFF_PN0_/Q to u_template.bin_count[615]$_DFF_P_/D; 18 of 12237 endpoints miss, by 1.581 ns in all
   OPEN  electrical   13 of 28 items passed
         fail capacitance/func_a/slow_1p08V_125C: 26 pins over; worst wire19456/X 372.4 fF (at most 300), wire19471/X 366.3 fF (at most 300)
         fail fanout/func_a/slow_1p08V_125C: 2 pins over; worst clkbuf_0_u_config.capture_clock/X 16 (at most 8), clkbuf_0_u_config.capture_clock_split/X 16 (at most 8)

Every other check passed, DRC, LVS, frozen, levels and the gate-level simulation included, and the verdict was ``SIGNOFF OPEN`` (``--record`` wrote its figures to ``runs/signoff.csv``).
Every failing setup endpoint is now inside the template histogram (bin counts, totals, one lane and one quad register), on 6.6 ns of adder logic from ``read_select``.
The tracker and the boundary paths meet: flat timing reads +0.171 ns on ``u_channel1`` ``result_disc`` into ``u_tracker.error_sample``.
The two fanout misses are the capture gate's tree in ``u_config``: the stage after the tree splits a buffer over eight loads once, and this tree gave its root 32.

A second ECO round against the extraction of this layout (``make eco2-top`` of commit c909448, since removed) stopped in ``repair_timing`` with RSZ-0074, a net that the first round had routed again and whose global route the buffer move could not follow.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - :doc:`top_signoff_2`
     - Trial, balanced pins
     - This run
   * - Setup slack, func_a (ns)
     - -0.349
     - -0.400 before its ECO
     - -0.171
   * - Failing endpoints
     - 87
     - not read
     - 18
   * - Pins over 300 fF
     - 11
     - not read
     - 26
   * - Pins over the fanout limit
     - 0
     - not read
     - 2
   * - clk_core insertion, func_a (ns)
     - 3.595
     - not run
     - 3.534
   * - clk_core skew (ns)
     - 0.865
     - 0.755
     - 0.736
   * - Worst port register (ns)
     - 0.431
     - not run
     - 0.327

The own checks ran on this layout with its sign-off extraction:

- insertion 3.534 ns in func_a and 3.468 ns in func_b against 4.6 ns, which passes;
- skew 0.736 ns against 0.7 ns, between ``u_channel0``'s histogram bank (late) and ``u_channel1``'s input registers (early);
- port arrivals 0.327 ns early at ``u_channel1/u_input.word[24]`` against 0.3 ns, and the partition alone within 0.185 ns;
- flat timing -0.171 ns in func_a at the slow corner on the template path above, met in every other mode and corner, and hold met everywhere;
- utilization 51.3% and 52.9% at the floorplan, 59.7% and 63.4% routed;
- 42,156 placed cells in the top and 50,132 in each partition, fill cells and macros left out, so 242,684 in all against about 83,000 planned.

On the ECO's netlist, ``make check-gatesim`` passed: all 20 chains shift exactly (488 to 1,744 flops), the 11 control output bits are known from the first clk_a cycle after release, and four switches at random phase gave no clk_core pulse under 3.636 ns and a latency of 10 cycles in both modes. Each of the three checks failed on its deliberately broken netlist.
