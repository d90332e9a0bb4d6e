Mutants, second round on the top
================================

The mutant draw of release 2.0 on the top caught 27 of 30 mutants over all modules and 18 of 20 in control logic.
The RTL is unchanged since that draw, so the same 50 mutants were drawn again.
We looked at every survivor for a sequence within the specification that brings its change to a port.
One survivor had such a sequence, and the resets run now checks it.
The others change nothing that the specification defines, and they stay as survivors.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
     - Bar
   * - top
     - all
     - 27 of 30
     - 28 of 30
     - 26
   * - top
     - control
     - 18 of 20
     - 18 of 20
     - 14

Reset synchronizer of clk_a (mutant 8)
--------------------------------------

:doc:`mutants_1` took this mutant to show nothing at the ports, because every clk_core flop still sees its reset.
That holds, but the mutant moves the point at which the core leaves reset.
With ``u_clock_mux.u_reset_a`` never reset, the clk_a half of the mux ignores rst_n, so clk_a keeps its gate open through the reset.
In func_b the mode register returns to func_a on rst_n, and the mux then opens clk_a within three clk_a cycles, still inside the 60 ns pulse.
Either way clk_core runs through the whole reset, the core synchronizer releases two edges after rst_n and the input registers take words three edges earlier than they should.

The specification (Clock mux and resets) says that no transfer is accepted until clk_core runs again, and that clk_core starts only after the clk_a synchronizer has released the mux.
Counting the clk_a reset synchronizer, the clk_core synchronizer and the reset register, no clk_core flop can leave reset before the fifth clk_a edge after rst_n rises, so the input registers take no word before the sixth.
The resets run now marks that word after every rst_n release (rst_n alone in func_a and in func_b, and both resets together) and requires every earlier word to be missing from the output.
The RTL takes its first word at the seventh edge, one word inside the bound, which we confirmed by moving the mark one word later on a copy of the bench, where the run failed at each of the three resets.

On a copy of ``rtl/`` with the synchronizer's reset removed from that one instance, the resets run fails::

   ERROR at 10650.244 ns: resets: output at cycle 1435 is 31c17836158380e82c1384e0b03e0f0300b83a0d0, expected 00000000000000000000000000000000000000000 (old or new offset, or idle)
   ERROR at 52384.252 ns: resets: output at cycle 6139 is 3561183a0f8301083a158541085c0e84013824110, expected 00000000000000000000000000000000000000000 (old or new offset, or idle)
   ERROR at 63008.644 ns: resets: output at cycle 7600 is 13c0985016836168380503e0903213856088400d0, expected 00000000000000000000000000000000000000000 (old or new offset, or idle)
   BENCH FAIL

Each reset lets two words through before the mark, and each shows twice, once at offset 0 before the offsets are resent and once at the restored 1,600 slots.

Pass flag of the correlator (mutants 9 and 105)
-----------------------------------------------

``pass_done`` is reset only by rst_n, through the partition's reset register.
After every release of rst_n, clk_core runs at least two edges while the partition is still in reset, because the core synchronizer needs them before the reset register can release.
On each of those edges ``pass_done`` loads ``multiply_last``, which the same reset holds at 0, so the flag is 0 when the partition leaves reset whether the reset came in mid-pass or not.
aresetn alone never reaches the partitions. When it comes in mid-pass it stops the template window, so the pass never reaches its last cycle and ``pass_done`` stays 0.
Under test_mode both resets are held inactive.
No sequence within the specification therefore shows the missing reset at a port, and we found no test for it.

Template pair sums (mutant 22)
------------------------------

The mutant drops the pair sums of ``level_one`` at period code 4 alone (codes 5 and 6 keep bit 1 or bit 0 set).
The lanes read ``level_one`` only at codes 0 and 1, while at codes 4 to 6 they take the word total from the quad sums, so the template at any fixed period code is unchanged.
The change shows only in a word that enters ``level_one`` at code 4 and reaches the lanes at code 0 or 1, which needs a FOLD write that lands while words still reach the template.
The specification (Template histogram) leaves the template of such an integration undefined, and the next integration overwrites every group, so there is no defined result for a test to check.

Coarse operand of the tracker (mutant 95)
-----------------------------------------

The mutant loads the coarse operand in every cycle except ``COARSE_APPLY``.
The offset accumulator reads the operand only in the cycle in which ``stage4_valid`` is set, which comes the cycle after a fine load or two cycles after ``COARSE_APPLY``.
In the cycle after ``COARSE_APPLY`` the mutant loads the operand again from the same peak lags, because no result is taken outside the coarse states, and from the period code of that cycle.
The coarse step is therefore the same unless the period code changes in exactly that cycle.
A FOLD write takes effect at a word that the specification does not define, so no test can tell the two cycles apart, and the mutant stays as a survivor.

Results
-------

The run with the new check gave::

   PASS  bench        18 of 18 items passed, 149 s
   PASS  mutants      2 of 2 items passed, 733 s
   mutants all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   mutants control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Mutant 8 is now caught by the resets run, and 9, 22, 95 and 105 survive as above.
Coverage passed as before, with 99.2% of lines and 95.4% of branches (90% required).
The bench, coverage and mutant checks were run at the RTL level only, and the gate-level runs of the bench were not repeated.
The arguments for mutants 9, 105, 22 and 95 come from reading the RTL and were neither simulated in a directed test nor proven.
