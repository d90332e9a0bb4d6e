Release 2.0 power, by cause
===========================

Release 2.0 draws 306.3 mW in the func_a workload at the typical corner (``signoff run --release`` of both levels at commit e427443, the clean checkout's build of ``runs/release_2.rst``).
The figure is the top's own cells (64.51 mW) plus the four partitions, each counted with the partition's own run (60.44 mW), whose activity is that of ``u_channel0`` in the top's workload.
In that run every aperture streams with TVALID high, the fold is at period code 2 (bins of 4 slots), channel 0 sits at D = 0, so its SRAM read port is off, and no search or tracking runs.
So a mW saved in the partition counts four times, and a unit that is idle in the workload costs only its clock.

The tables below are written by ``scripts/power/power_table.py`` from each run's per-instance report (``power/instances.tsv``) and final netlist.
The clock network is every cell behind a clock pin back to the ports, clock gates included, and each clock cell's power is shared out evenly over the register and macro clock pins behind it, which gives each unit and bank its clock share.
A logic cell goes to the units whose registers it feeds.
Update duty is the share of clk_core cycles in which a word of the bank changes, from an RTL run of the workload (``scripts/power/duty.sh``, 4,271 cycles); it is a lower bound of the enable duty, since a write of an equal value changes nothing.

Partition
---------

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
     - signoff's group
   * - clock network
     - 11.01
     - 6.79
     - 0.00
     - 17.80
     - 17.80
   * - sequential
     - 22.06
     - 1.38
     - 0.00
     - 23.44
     - 23.44
   * - combinational
     - 2.96
     - 6.72
     - 0.01
     - 9.68
     - 9.68
   * - macro
     - 9.51
     - 0.00
     - 0.00
     - 9.51
     - 9.51
   * - other
     - -0.00
     - 0.00
     - 0.00
     - 0.00
     - 
   * - all
     - 45.54
     - 14.89
     - 0.01
     - 60.44
     - 60.44

.. list-table:: Power by unit (mW); clock is the tree's share of the unit's registers
   :header-rows: 1

   * - Unit
     - Registers
     - Clock share
     - Logic
     - Macro
     - Total
   * - u_histogram
     - 10.91
     - 8.53
     - 2.64
     - 0.00
     - 22.08
   * - macros
     - 0.00
     - 0.26
     - 0.00
     - 9.51
     - 9.77
   * - u_delay_line
     - 4.85
     - 3.62
     - 0.73
     - 0.00
     - 9.20
   * - u_correlator
     - 2.22
     - 1.95
     - 3.37
     - 0.00
     - 7.54
   * - u_interpolator
     - 2.00
     - 1.21
     - 1.33
     - 0.00
     - 4.54
   * - u_funnel
     - 1.34
     - 0.66
     - 0.74
     - 0.00
     - 2.73
   * - own registers
     - 1.46
     - 0.80
     - 0.00
     - 0.00
     - 2.26
   * - u_input
     - 0.67
     - 0.31
     - 0.22
     - 0.00
     - 1.19
   * - ports
     - 0.00
     - 0.00
     - 0.66
     - 0.00
     - 0.66
   * - clock tree, no register sink
     - 0.00
     - 0.46
     - 0.00
     - 0.00
     - 0.46
   * - u_reset_stage
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.01

.. list-table:: Register banks (mW); update duty is the share of cycles in which a word of the bank changes
   :header-rows: 1

   * - Bank
     - Flops
     - Registers
     - Clock share
     - Total
     - Update duty
   * - ``u_histogram.bin_total[]``
     - 1280
     - 7.462
     - 6.443
     - 13.905
     - 11.3%
   * - ``u_delay_line.history_user[]``
     - 256
     - 1.521
     - 1.219
     - 2.741
     - 0.0%
   * - ``u_delay_line.history_valid[]``
     - 256
     - 1.437
     - 1.213
     - 2.650
     - 0.0%
   * - ``u_histogram.increment[][]``
     - 154
     - 1.378
     - 0.760
     - 2.138
     - 
   * - ``u_histogram.group[][]``
     - 140
     - 1.145
     - 0.671
     - 1.817
     - 
   * - ``soft_tdata[]``
     - 128
     - 1.204
     - 0.606
     - 1.811
     - 93.7%
   * - ``u_interpolator.soft_counts[]``
     - 128
     - 1.019
     - 0.627
     - 1.645
     - 
   * - ``u_interpolator.weighted[]``
     - 112
     - 0.957
     - 0.561
     - 1.519
     - 
   * - ``u_histogram.bank[]``
     - 1280
     - 0.672
     - 0.511
     - 1.183
     - 5.7%
   * - ``u_funnel.window[]``
     - 68
     - 0.711
     - 0.324
     - 1.035
     - 
   * - ``u_input.word[]``
     - 64
     - 0.653
     - 0.298
     - 0.952
     - 
   * - ``u_funnel.previous_word[]``
     - 64
     - 0.593
     - 0.309
     - 0.902
     - 93.7%
   * - ``u_delay_line.bypass_data[]``
     - 64
     - 0.565
     - 0.305
     - 0.870
     - 
   * - ``u_delay_line.bypass_copy[]``
     - 64
     - 0.557
     - 0.306
     - 0.863
     - 93.7%
   * - ``u_delay_line.read_data[]``
     - 64
     - 0.418
     - 0.315
     - 0.733
     - 0.0%
   * - ``u_correlator.template_bin[][]``
     - 64
     - 0.315
     - 0.332
     - 0.646
     - 


The clock network and the registers are 41.2 of the 60.4 mW, and a register that holds costs nearly as much as one that switches: a held sg13g2_sdfrbpq_1 on a running clock draws 5.9 uW in its clock pin, and its share of the tree about 4.5 uW more.
The 1,280 accumulating bins (``bin_total``) take 13.9 mW, yet a bin is hit or cleared in 11.3% of the cycles.
The 512 TVALID and TUSER history flops of the delay line take 5.4 mW, and each is written once in 256 cycles.
The other large banks (``increment``, ``group``, the interpolator, funnel, input and output registers) take a new word in every cycle that carries one (93.7% of the workload), and the correlation bank ``bank`` is already behind a clock gate.

Top
---

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
     - signoff's group
   * - clock network
     - 16.59
     - 9.47
     - 0.00
     - 26.06
     - 26.03
   * - sequential
     - 27.73
     - 1.59
     - 0.00
     - 29.33
     - 29.33
   * - combinational
     - 2.89
     - 6.22
     - 0.01
     - 9.12
     - 9.15
   * - macro
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 241.75
   * - other
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 
   * - all
     - 47.21
     - 17.28
     - 0.01
     - 64.51
     - 306.26

.. list-table:: Power by unit (mW); clock is the tree's share of the unit's registers
   :header-rows: 1

   * - Unit
     - Registers
     - Clock share
     - Logic
     - Macro
     - Total
   * - u_template
     - 11.86
     - 11.99
     - 3.71
     - 0.00
     - 27.56
   * - u_combiner
     - 9.90
     - 5.78
     - 4.09
     - 0.00
     - 19.76
   * - u_tracker
     - 4.00
     - 3.73
     - 0.05
     - 0.00
     - 7.78
   * - u_status
     - 2.26
     - 2.13
     - 0.20
     - 0.00
     - 4.59
   * - u_config
     - 0.53
     - 0.77
     - 0.00
     - 0.00
     - 1.30
   * - u_regs
     - 0.63
     - 0.55
     - 0.00
     - 0.00
     - 1.18
   * - ports
     - 0.00
     - 0.00
     - 1.05
     - 0.00
     - 1.05
   * - clock tree, no register sink
     - 0.00
     - 0.54
     - 0.00
     - 0.00
     - 0.54
   * - macros
     - 0.00
     - 0.33
     - 0.01
     - 0.00
     - 0.34
   * - u_clock_mux
     - 0.10
     - 0.22
     - 0.00
     - 0.00
     - 0.32
   * - u_reset_core
     - 0.01
     - 0.01
     - 0.00
     - 0.00
     - 0.02
   * - u_reset_control
     - 0.01
     - 0.01
     - 0.00
     - 0.00
     - 0.02
   * - u_reset_core_stage
     - 0.01
     - 0.01
     - 0.00
     - 0.00
     - 0.01
   * - u_reset_aclk
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.01

.. list-table:: Register banks (mW); update duty is the share of cycles in which a word of the bank changes
   :header-rows: 1

   * - Bank
     - Flops
     - Registers
     - Clock share
     - Total
     - Update duty
   * - ``u_combiner.input_data[]``
     - 512
     - 4.417
     - 2.681
     - 7.098
     - 93.5%
   * - ``u_template.bin_count[]``
     - 1408
     - 2.506
     - 3.722
     - 6.228
     - 10.2%
   * - ``u_template.difference[]``
     - 368
     - 2.157
     - 1.998
     - 4.155
     - 30.0%
   * - ``u_template.converted[]``
     - 352
     - 2.101
     - 1.973
     - 4.074
     - 24.2%
   * - ``u_status.held_status[]``
     - 250
     - 1.479
     - 1.369
     - 2.848
     - 0.1%
   * - ``u_template.lane[]``
     - 224
     - 1.486
     - 1.242
     - 2.728
     - 46.8%
   * - ``u_combiner.out_tdata[]``
     - 160
     - 1.782
     - 0.843
     - 2.624
     - 95.9%
   * - ``u_template.level_one[]``
     - 168
     - 1.273
     - 0.904
     - 2.178
     - 88.8%
   * - ``u_combiner.sum_high[]``
     - 144
     - 1.300
     - 0.757
     - 2.057
     - 
   * - ``u_combiner.sum_low[]``
     - 144
     - 1.304
     - 0.752
     - 2.056
     - 
   * - ``u_combiner.reference_word[]``
     - 128
     - 1.014
     - 0.670
     - 1.684
     - 93.7%
   * - ``u_template.bank[]``
     - 960
     - 0.734
     - 0.893
     - 1.627
     - 5.9%
   * - ``u_status.status_aclk[]``
     - 250
     - 0.743
     - 0.728
     - 1.471
     - 
   * - ``u_tracker.status_peaks[]``
     - 128
     - 0.758
     - 0.698
     - 1.456
     - 0.0%
   * - ``u_tracker.integrator[]``
     - 96
     - 0.568
     - 0.549
     - 1.117
     - 0.0%
   * - ``u_tracker.operand[]``
     - 96
     - 0.568
     - 0.537
     - 1.105
     - 0.0%


At the top the four partitions are macros whose power the top's run takes from the partition's own run, so the macro row of the instances is empty and signoff's macro group is 4 x 60.44 mW.
The template histogram's bins (``bin_count``) and correlation bank already sit behind gates.

Causes and fixes
----------------

Gains are estimated for the figure, so a partition's count four times.
The estimate scales a bank's register and clock share power with its enable duty and charges each new gate about 3 uW, its balancing buffers (four sg13g2_buf_2 at about 1.5 uW) and the gated registers' residual 0.5 uW.
Areas are cell areas at the floorplan; the two partition fixes together were measured at the first 2.1 synthesis (below).

.. list-table::
   :header-rows: 1

   * - Cause
     - Power in the figure
     - Fix
     - Estimated gain
     - Cell area
   * - partition histogram bins held by a recirculating enable, hit or cleared in 11.3% of cycles
     - 4 x 13.9 = 55.6 mW
     - a clock gate for each of the 64 bins, enabled by the bin's hit or the clear, in place of the enable mux
     - 4 x 11.3 = 45 mW
     - 64 gates (+1,974 um2), 1,280 enable muxes removed
   * - partition TVALID and TUSER history, each flop written once in 256 cycles
     - 4 x 5.4 = 21.6 mW
     - 32 gates, each clocking eight words while the write pointer is among them; the word select inside a group stays
     - 4 x 4.9 = 20 mW
     - 32 gates (+987 um2)
   * - partition correlator state (multipliers, lane and pass registers), idle in the workload
     - 4 x about 4.2 mW
     - gate by pass activity
     - about 16 mW in the workload, none while a search or the tracking loop runs; not taken, since the first two fixes reach the goal and this one only holds while the unit is idle
     - about 10 gates
   * - top template pipeline (``difference``, ``converted``, ``lane``), 24 to 47% duty
     - 11.0 mW
     - gate each stage with its valid
     - about 6 mW; not taken
     - about 50 gates
   * - top status copy (``held_status``, ``status_aclk``), 0.1% duty
     - 4.3 mW
     - gate on the send and the synchronized request
     - about 4 mW; not taken
     - 2 gates
   * - top tracker state, idle in the workload
     - 7.8 mW
     - gate by search and loop phase
     - about 6 mW in the workload, none while tracking; not taken
     - about 8 gates
   * - delay-line SRAMs
     - 4 x 9.5 mW
     - none: a skipped write leaves a stale word that the funnel shifter joins to the next, and channel 0's read port is already off at D = 0
     - no gain credited
     - none
   * - datapath registers that take a word in every valid cycle
     - about 4 x 12 mW
     - none: their enable duty is that of TVALID
     - none
     - none

The two partition fixes are estimated at about 65 mW on the figure, which would take it from 306.3 mW to about 241 mW against the goal of 275.0 mW.
Together they took the partition's cells at the floorplan from 665,663 um2 to 648,213 um2 (-17,450 um2, 1,792 recirculating muxes out and 96 gates in), which leaves the partition's window of 661,130 to 687,056 um2, so the partition narrows (``doc/floorplan.rst``).
The top's RTL is unchanged.
