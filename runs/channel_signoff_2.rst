Partition, second and third routed sign-off
===========================================

The second partition run added buffers at the scan ports and repaired setup with a 0.45 ns margin, on the RTL of commit 834576c.
The flow ended with no overflow, no routing violations and no setup or hold miss of its own (``wns max 0.00``, ``hold violation count 0``).
``signoff run signoff/aperture_channel.toml`` then passed every check but slack, which missed by 0.074 ns at one endpoint::

   fail setup/func_a/slow_1p08V_125C: -0.074051 ns (at least 0), u_correlator.read_bin[0]$_DFF_P_/Q to u_correlator.channel_bin[1]$_SDFF_PP1_/D; 1 of 10598 endpoints miss

The third run tried a one-hot bank read select in the correlator, decoded before its register, to take the 1,280-input fan-out off the binary select.
Sign-off read it worse::

   fail setup/func_a/slow_1p08V_125C: -0.29448 ns (at least 0), u_correlator.read_select[49]$_DFF_P_/Q to u_correlator.channel_bin[8]$_SDFF_PP1_/D; 16 of 1...

The one-hot select only moves the problem.
The 64 bins lie across the whole 2.9 mm partition, and the AND-OR tree that gathers them has gates driving 120 fF of wire (a nand3_1 with a 1.69 ns slew), which the flow's own extraction read as met.
We went back to the binary select of the second run, whose layout is the one signed off here.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow WNS (ns)
     - Sign-off setup (ns)
     - Failing endpoints
     - Everything else
   * - first (:doc:`channel_signoff_1`)
     - -0.04
     - -0.467
     - 136
     - scan ports unbuffered, gate simulation from one random start
   * - second
     - 0.00
     - -0.074
     - 1
     - passed
   * - third, one-hot read
     - 0.00
     - -0.294
     - 16
     - not read, the run was stopped

Still open: the last 0.074 ns needs an ECO on the routed database with the sign-off parasitics, or a bank read pipelined by one stage, which would move the correlator's timing and the model with it.
