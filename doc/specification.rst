Lamoille-BC specification
=========================

Lamoille-BC combines the photon-count streams of the four telescopes of the optical ground-terminal receiver.
Each aperture channel delays its stream by an integer and a fractional slot offset, turns the 4-bit counts into 8-bit soft counts, folds them into a 64-bin histogram and correlates that histogram against a template.
The top sums the four aligned streams into the output stream, keeps the template histogram and runs the tracker that sets the offsets of every channel.
The block is built in IHP SG13G2 and runs at 137.5 MHz in mode A and 100 MHz in mode B.

This specification is the plan of record.
The ports and registers are listed in :doc:`interface`, and the review findings with their tests in :doc:`design_review`.


Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
   * - Top
     - ``lamoille_bc``
     - one
   * - Partition
     - ``aperture_channel``
     - ``u_channel0`` to ``u_channel3``, channel n serves aperture n

The partition is hardened once and placed four times with no parameter override.
The number of correlator lanes L is set in ``lamoille_pkg``. It is 4, the value of the two accepted ones (4 and 8) that comes nearer the planned partition size at the first synthesis, so a coarse search takes 1,024 cycles.

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_core runs from
     - Purpose
   * - ``func_a``
     - clk_a, 7.2727 ns
     - high-rate downlink, the main mode
   * - ``func_b``
     - clk_b, 10.000 ns
     - low-rate downlink
   * - ``shift``
     - scan_clk, 40.000 ns
     - scan shift, test_mode = 1, scan_en = 1

clk_core is the output of the clock mux in the top.
It clocks the SRAMs, the partitions and the top datapath.
aclk (68.75 MHz) clocks the AXI4-Lite slave and the register file, and is asynchronous to clk_core in every mode.
clk_a and clk_b are asynchronous to each other.


Data formats
------------

A word carries 16 slots. Slot s of a word sits in bits 4s+3:4s of ``apN_tdata``, in bits 8s+7:8s of ``soft_tdata`` and in bits 10s+9:10s of ``out_tdata``.
Slot 0 is the earliest in time.
TUSER marks the word whose slot 0 starts a symbol, and like the counts it is carried only by a word with TVALID high.
TUSER must mark every Pw-th word of the reference stream. With markers closer than that, integrations may never end, and an acquisition then runs until a reset.
There is no TREADY, and every cycle of clk_core is one word of stream time whether TVALID is high or not.

The symbol period is P = 64 x 2^k slots, with the period code k from 0 to 6, so a symbol is Pw = 4 x 2^k words and a histogram bin is 2^k slots wide.

An offset is unsigned 12.3 fixed point: an integer delay D from 0 to 4095 slots and a fraction f in eighths of a slot.
D splits into the word offset W = D >> 4 and the slot offset S = D & 15.


Aperture channel
----------------

Each channel delays its aperture's stream so that output slot n carries

.. math::

   y(n) = \mathrm{sat}_{255}\left( \left( g \cdot \left( (8 - f)\,x(n - D) + f\,x(n - D - 1) \right) \right) \gg 4 \right)

where x is the input slot stream, g the aperture's 8-bit gain (16 is unity) and the result is an 8-bit soft count.
The delay from input to output is exactly D + f/8 slots plus the fixed count.
A gain of 16 with f = 0 gives y = 8x.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Work
   * - 1
     - ``channel_input``
     - registers ``ap_tdata``, ``ap_tvalid`` and ``ap_tuser``, and takes a word without TVALID as zero counts with TUSER low
   * - 2
     - ``delay_line``
     - port A writes word t at address t mod 256, and on the same edge port B reads word t - W at (t - W) mod 256. W, S and f are sampled together here.
   * - 3
     - read data register
     - the word read, with no logic between the SRAM outputs and the register
   * - 4
     - ``funnel_shifter``
     - joins the word read with the word before it and picks the 17 slots x(n - D) and x(n - D - 1) of the output word, using S, and registers the word's TUSER a second time as ``soft_tuser_early``
   * - 5, 6
     - ``interpolator``
     - the weighted sum with f, the gain, the shift and the saturation
   * - 7
     - partition output register
     - ``soft_tdata``, ``soft_tvalid``, ``soft_tuser``

The delay line is two ``sram_2p_256x32`` wrappers around RM_IHPSG13_2P_256x32_c2_bm_bist, slots 0 to 7 in one and slots 8 to 15 in the other.
The channel writes every cycle.
Reading on the write edge means no word offset from 1 to 255 meets the address being written, and W = 0 is served from a copy of the input register instead of the SRAM.

Offset changes
~~~~~~~~~~~~~~

The offset is registered at the channel's pins every cycle, and W, S and f are taken together at the read edge.
S and f then travel down the pipeline with the word they belong to, so an offset change never splits a word.

The funnel shifter needs the previous word t - W - 1 as well.
It keeps the word read in the cycle before, which is that word only while W does not change.
In the cycle in which W differs from its value in the cycle before, the previous word is replaced by zero counts.
The tracker applies its updates so that this word falls in the guard interval (see the tracking loop).

Stale data
~~~~~~~~~~

The SRAMs hold no TVALID or TUSER and their contents are random after power-up.
A fill counter counts the words written since rst_n was released, up to 256.
A word that has not been written since then reads as zero counts with TVALID and TUSER low.

TVALID and TUSER
~~~~~~~~~~~~~~~~

The channel keeps a 256-entry history of TVALID and TUSER in flops, written at t mod 256 and read at (t - W) mod 256 with the SRAMs.
The history is kept in 32 groups of eight words, and each group is clocked through a clock gate of its own only in the eight cycles in which the write address lies in it.
``soft_tvalid`` and ``soft_tuser`` are the TVALID and TUSER of the word t - W, the newer of the two words that form the output word.
``soft_tuser_early`` is the same TUSER three cycles ahead, taken at edge 4, so that the top can restart its fold phase on the word that carries the marker.
An input symbol start therefore appears in the output word marked by ``soft_tuser``, at slot S of that word, delayed by a further f/8 slot.

Histogram
~~~~~~~~~

The histogram folds the channel's soft stream over the symbol period on the common fold phase.
The fold phase of a word is its word index within the output symbol, from 0 to Pw - 1, counted from the word that ``out_tuser`` marks (see the top).
Every fold in the design, four channels and the template, uses this one phase, so the folds are independent of every channel's own offset.
Slot i of a word at fold phase p has slot phase 16p + i and lands in bin (16p + i) >> k.

The words that fall in one bin are summed in the binning network before the bin adders, so consecutive words in one bin (k = 5 and 6) lose no counts.
The accumulating bank has 64 bins of 20 bits, and each bin saturates at 2^20 - 1.
Each bin is clocked through a clock gate of its own, which opens only in a cycle in which the bin is hit or cleared, so at period code k a bin takes an edge in at most one cycle of 4 x 2^k between clears.
An integration is 2^n symbols.
At its end the bins are copied into the correlation bank and cleared, unless a search is running. The correlator reads each bank entry as the 16-bit value sat16(bin >> hist_shift), so the shift and saturation are built once on the read path rather than 64 times at the copy.
An integration that ends during a search is discarded (cleared, not copied), so the correlation bank is frozen for the whole search.
A bin collects at most 2^(n+k) x 255, so n + k must not exceed 12 for the bins to stay below saturation.
The top sends the fold phase and the end-of-integration strobes to all channels, so the four channels and the template always copy in the same cycle.

Correlator
~~~~~~~~~~

The correlator has L lanes.
Each lane is a radix-4 Booth multiplier of a signed 16-bit template bin by an unsigned 16-bit channel bin, with carry-save reduction, two pipeline stages and a 40-bit carry-save accumulator.
A pass takes 64 cycles.
In pass cycle j (0 to 63) lane m multiplies channel bin (j - b) mod 64 by template bin (j + m) mod 64, where b is the pass's lag base.
The top broadcasts the L template bins of each cycle to all four channels as the template window.
Lane m then gives the correlation at lag l = (b + m) mod 64:

.. math::

   C(l) = \sum_{i=0}^{63} c_i \, t_{(i + l) \bmod 64}

where c is the channel's correlation bank and t the template.
A peak at lag l means that the channel's stream runs l bins ahead of the template, and its offset must grow by l bins.

A coarse pass ends with L results, each sat32(C >>> corr_shift), which are sent to the top one a cycle during the next L cycles with their lag.
A fine pass uses base b = (64 - L/2) mod 64, so that lane L/2 is at lag 0.
The channel resolves late minus early itself: the discriminator is sat16((C(+1) - C(-1)) >>> disc_shift), and only this 16-bit value goes to the top.


Partition pins
~~~~~~~~~~~~~~

Every partition output comes straight from a register, and every input is registered inside the partition before use, except ``rst_n``, ``test_mode`` and the scan pins.
In the table, cycle c is the cycle in which the top drives the pin from its own register.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Timing and meaning
   * - ``ap_tdata``, ``ap_tvalid``, ``ap_tuser``
     - west
     - the aperture stream, straight from the top's input ports
   * - ``clk_core``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - east
     - rst_n is asserted asynchronously and released synchronously by the top, then re-timed by one register inside the partition
   * - ``soft_tdata``, ``soft_tvalid``, ``soft_tuser``
     - east
     - the partition output register (edge 7)
   * - ``soft_tuser_early``
     - east
     - in cycle c, the ``soft_tuser`` of cycle c + 3 (edge 4)
   * - ``fold_phase``, ``fold_end``, ``fold_copy``
     - east
     - in cycle c, the fold phase of the word that the partition output register holds in cycle c + 1, whether that word ends an integration, and whether the integration is copied (``fold_end`` without ``fold_copy`` discards it)
   * - ``template_window``, ``template_valid``, ``template_first``, ``template_last``
     - east
     - in cycle c, the L template bins of one pass cycle, with lane m in bits 16m+15:16m. First and last mark pass cycles 0 and 63. The lanes multiply in c + 2 and accumulate in c + 3.
   * - ``search_base``, ``search_fine``
     - east
     - lag base and pass kind, valid with ``template_first``
   * - ``result_data``, ``result_lag``, ``result_valid``
     - east
     - the L coarse results of a pass, one a cycle in L consecutive cycles, starting at most 4 cycles after the pass's last accumulate
   * - ``result_disc``, ``result_disc_valid``
     - east
     - the fine discriminator, in loop cycle 2 (the last accumulate is cycle 0)
   * - ``offset_integer``, ``offset_fraction``
     - east
     - the offset in use, from the top's offset register, registered in the partition every cycle (loop cycle 6)
   * - ``cfg_period_code``, ``cfg_gain``, ``cfg_hist_shift``, ``cfg_corr_shift``, ``cfg_disc_shift``
     - east
     - settings, static while the streams run


Top
---

Clock mux and resets
~~~~~~~~~~~~~~~~~~~~

The clock mux selects clk_a or clk_b glitch-free, with a synchronizer and an integrated clock gate for each source and break before make, then scan_clk under test_mode.
On a change of the mode register the running source's gate is closed in its own domain, the new source's gate opens only after the closed state has been seen in the new domain, and clk_core stays low for at least two cycles of each source in between.
No clk_core pulse is then shorter than half a clk_a period.

rst_n is released into the clk_a, clk_b, clk_core and aclk domains, and aresetn into aclk and clk_core.
Assertion is asynchronous and release synchronous, with the exceptions given below for aresetn and for rst_n in the aclk handshakes.
While rst_n is asserted neither source is enabled.
After its release the mux enables the selected source, and only once clk_core runs is the clk_core reset released.
The mode register is reset by rst_n only, so a reset of the control domain alone never moves clk_core.

The clk_core synchronizer drives only one reset register in each partition and one in the top, and each of these five drives the clk_core flops of its own level.
A single synchronizer cannot reach the 21,000 partition flops within one cycle, and with one register at each level the partition's reset tree is timed inside the partition.
All clk_core flops with a reset therefore leave reset on the same edge, one cycle after the synchronizer.
Assertion still passes through asynchronously, and under test_mode the reset registers are held inactive like the synchronizers.

aresetn first blocks the mode register's write enable through two synchronizing flops that aresetn itself does not reset, and only one aclk cycle later resets the AXI4-Lite slave.
This keeps an asynchronous assertion of aresetn, which clears the slave's write enable and data flops at slightly different times, from writing a wrong value into the mode register.

BVALID, RVALID, AWREADY, WREADY and ARREADY are also gated by a reset synchronizer of aresetn in aclk, which aresetn clears at once, so they are low from its assertion on, while the fabric is in reset with them.
The gate opens on the second aclk edge after the release of aresetn, one edge before the slave's own reset releases, so the outputs leave reset as the slave's reset state and otherwise change only on aclk edges.

Both halves of every handshake between aclk and clk_core are reset when either reset is asserted.
rst_n reaches the aclk halves through two synchronizing flops of their own, as aresetn does, so every AXI4-Lite output changes only on an aclk edge after an rst_n assertion.
AWREADY, WREADY and ARREADY fall on the second aclk edge after the assertion, or on the third when it meets the first edge's setup window, so a transfer can still be accepted on the first three edges and none from the fourth.
Such a transfer completes normally, like one completed just before the assertion: a setting or an offset that it writes is kept and resent after the reset, while the reset returns MODE to func_a and discards an ACQUIRE or a CLEAR.
The READYs then stay low until both sides are out of reset.
Once they are, the aclk side resends every held register, so the settings in clk_core always equal the register file.

.. list-table:: Reset lengths
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it must clear
   * - rst_n
     - 60 ns
     - four aclk cycles, which cover the synchronizers of all four clocks and the mode register
   * - aresetn
     - 60 ns
     - four aclk cycles, which cover the blocking flops, the slave's reset one cycle later and the clk_core half of each handshake

A reset of one domain alone does this:

- rst_n alone: clk_core stops, every clk_core register with a reset returns to its reset value, the delay line's fill counter and histories clear, the mode register returns to func_a, and the aclk halves of the handshakes clear and resend. ``out_tvalid`` and ``out_tuser`` are low while rst_n is asserted. The register file keeps its other values, so once clk_core runs again the channels take the offsets last written by software, and the tracker is idle. No transfer is accepted from the fourth aclk edge after the assertion until clk_core runs again (see above).
- aresetn alone: the register file, except the mode register, returns to its reset values and is resent to clk_core, offsets included, and the tracker stops. clk_core keeps running, and the datapath keeps its settings until the resent values arrive.

Either reset also clears STATUS and SEARCH.

Mode changes
~~~~~~~~~~~~

A mode change is a write to the mode register while the streams are idle, which means TVALID low on all four apertures.
Both clk_a and clk_b must run during a switch, and clk_a must run when rst_n is released, because the mode register then selects func_a.
The mux stops clk_core low, switches and restarts it on the new source.
A write during a switch is taken up once the switch in progress ends, and the mux always ends on the value written last.
The input-to-output count is the same in both modes.

Combiner
~~~~~~~~

The combiner registers each channel's soft stream next to its partition (edge 8), sums the four with a two-level adder tree into 10-bit slots (edge 9) and registers the output at the east edge (edge 10).
``out_tvalid`` is high when any channel's soft word is valid.
The four soft words are added as they are, whatever their TVALID, because a word without TVALID was stored as zero counts and adds nothing of its own (an output word without TVALID can still carry slots of the valid word before it when S is not 0).
``out_tuser`` is the reference aperture's ``soft_tuser``, selected with the reference setting of the cycle five cycles before the word reaches the output register.
In that cycle the combiner also registers every channel's ``soft_tuser_early`` and gives the tracker the reference's marker, from which the fold phase restarts, so a new reference setting moves ``out_tuser`` and the fold phase together.
Since the tracker never moves the reference aperture's offset, out_tuser and the reference's latency stay where software set them, and a symbol of the output starts at slot S of the reference offset in the marked word.

Fold phase and integrations
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top counts the fold phase from 0 to Pw - 1 for the word in its output register, restarting at 0 on every word that carries ``out_tuser``.
The count runs four words ahead of the output register and restarts from the reference's marker five cycles ahead of it, so a marker that moves, earlier or later, restarts the phase on exactly the word that carries it.
The top sends each channel the phase that the channel's output word will have when it reaches the output register, so that the channels, the template and the output agree word for word.
An integration ends on the last word of every 2^n-th symbol (fold phase Pw - 1).
The tracker decides each end five cycles before the symbol's last word reaches the output register.
A restart (on an acquisition and after the coarse corrections) discards the integration in progress at the first symbol end that the tracker decides after the restart.

Template histogram
~~~~~~~~~~~~~~~~~~

The template histogram folds 64 bins of 22 bits, the reference aperture's soft stream while the tracker acquires and the combined output stream while it tracks.
At the end of an integration that is copied, it removes the mean (the bin sum >> 6), scales each bin to sat16((bin - mean) >>> template_shift) and loads the template bank.
The template is ready within 8 cycles of the end of the integration.
During a pass the top broadcasts the window of L template bins (j + m) mod 64 in pass cycle j.

A word touches at most 16 bins, all in one group of 16 (bins 16g to 16g + 15), so the histogram has 16 lane adders.
Each bin is kept as a low and a high half of 11 bits.
The lanes add the word to the low halves of its group in the cycle in which it reaches them, and add the carries and the word's top three bits to the high halves one cycle later.
A group hit in consecutive cycles therefore always adds to halves that are already written, and no bypass is needed.
The conversion fetches group g g cycles after the last word reaches the lanes and forms its differences from the mean a cycle later, so the bank loads as it did with a one-cycle conversion. The last word of an integration (fold phase Pw - 1) always falls in group 3, and the next integration reaches group g no earlier than g cycles after the end, so every half that a fetch reads is written and still belongs to the integration.
The period code, the reference aperture and the template source must be held through an integration that is copied, and an integration during which one of them changes gives an undefined template. A new reference aperture reaches the template's words two words before it reaches ``out_tuser``.

Tracker
~~~~~~~

An acquisition starts with a write of ACQUIRE and runs:

1. The template source becomes the reference aperture, the loop integrators clear, and the integration in progress is discarded at the first symbol end that the tracker decides after the ACQUIRE. The tracker decides each end five cycles before the symbol's last word reaches the output register, so an ACQUIRE in those cycles discards the next integration instead.
2. The next integration is copied in all channels and the template.
3. The coarse search starts 13 cycles after the last word of the copied integration reaches the output register. It runs 64/L passes back to back with bases 0, L, 2L and so on, exactly 4,096/L cycles (1,024 at L = 4). The top keeps the largest result of each channel and its lag. Results arrive in lag order 0 to 63, and a tie goes to the lag reported first, which is the lowest.
4. The peak lag l (0 to 63) is read as a signed lag of -32 to +31 bins, and every channel other than the reference adds l x 2^k slots to its offset accumulator, keeping its guard bits, with the clamp and sticky bit of the loop filter. The integration in progress is discarded at the symbol end that the tracker's timing below gives for the restart after a coarse search.
5. If TRACK is set, tracking follows; otherwise the tracker returns to idle.

The top also keeps the peak value of each channel, the signed 32-bit result sat32(C >>> corr_shift) at the peak lag, and software reads it as PEAKN beside LAGN.
Control software compares the four peaks to find an aperture that has faded or is blocked, and lowers its gain.
The peak value and the lag are loaded in the same cycle, by the first result of a search and by every later result that is larger, and both are cleared by the control reset (rst_n or aresetn).
Fine passes leave both unchanged.
They cross to aclk in the status word, which grows from 122 to 250 bits, so LAGN and PEAKN of one status word always belong together.
For example, with gains (16, 24, 16, 12) and one symbol pattern on all four apertures, PEAK1 reads 1.5 times PEAK0 and PEAK3 0.75 times, while all four lags point at the same pattern.
Every peak is a correlation against the reference aperture's template, so it scales with the reference's gain and counts as well as with its own.
A faded reference therefore still shows in the ratios of the four peaks, but a blocked reference gives a template of zero and all four peaks at or near 0.
Software then selects another reference aperture (LOOP bits 17:16) and acquires again.
PEAK0 to PEAK3 came in release 1.1 as a functional ECO on the release-1.0 layout, and from release 2.0 they are part of the RTL, with the same behaviour.

A search is either a coarse search or a fine pass, and the correlation banks and the template are frozen during both.
ACQUIRE during an acquisition is ignored.
ACQUIRE while tracking stops the tracking and starts a new acquisition.
TRACK set while the tracker is idle has no effect until the next acquisition, since tracking always follows an acquisition.
TRACK cleared during a fine pass lets the pass complete and its update be applied, and the tracker then goes idle.
The tracker reads TRACK when a pass completes, so TRACK cleared and set again during a pass keeps it tracking.
A pass that is still waiting for its start phase when TRACK is cleared or ACQUIRE is written is dropped.
An ACQUIRE that arrives while a fine pass runs waits for the pass and its update, and STATUS bit 0 counts it as an acquisition from then on.
The template folds the reference aperture while the tracker is idle or acquires, and the combined stream while it tracks.
When tracking starts, the integration in progress is discarded at the next symbol end, so the first fine pass uses a template folded wholly on the combined stream.

While tracking, the template folds the combined stream and the tracker runs one fine pass after every copied integration.
The error of channel n is its discriminator minus the reference aperture's discriminator.
Subtracting the reference's discriminator keeps the reference offset exactly as programmed, removes the common mode that a PI loop cannot see, and keeps out_tuser in place.
The loop filter works in units of 2^-11 slot, eight guard bits below 1/8 slot.
With rshift(x, s) = (x + 2^(s-1)) >>> s for s > 0 and rshift(x, 0) = x:

- integrator: I = sat24(I + rshift(e, ki_shift))
- offset accumulator: A = clamp(A + rshift(e, kp_shift) + I, 0, 4095.875 x 2^11), with I already updated
- channel offset: round to nearest, (A + 128) >> 8

A clamp, which sets the channel's sticky saturation bit, is a sum below 0 or above 4095.875 x 2^11, and a sum at a limit is none.
A clamp in the same cycle as a CLEAR leaves the bit set.
The integration in progress is not restarted after a fine update.

The tracker's own timing, counted in clk_core cycles, is fixed as follows, and the testbench checks it word by word against the model:

- a fine pass starts at the first start phase of the table above that lies at least 13 cycles after the last word of the copied integration, and an integration that ends while a fine pass waits for its start phase is discarded
- the channel offset registers change 71 cycles after the pass starts, and the output shows the new offset from cycle 81
- an integration end that arrives within 74 cycles of a pass start is not copied
- after a coarse search the restart discards the integration in progress at the first symbol end that reaches the output register 1,040 or more cycles after the search starts, the offset registers change 1,037 cycles after the search starts, and the output shows the new offsets from cycle 1,047
A software write of an offset loads A with that offset and clears its guard bits, and it wins over a tracker update in the same cycle.

Tracking loop latency
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - last fine accumulate
     - 0
   * - late minus early, in the channel
     - 1
   * - shift and saturate, partition output register
     - 2
   * - error against the reference, in the top
     - 3
   * - gain shifts, loop filter integrator and operand
     - 4
   * - loop filter, offset accumulator and offset register
     - 5
   * - channel offset input register
     - 6
   * - delay-line read with the new offset
     - 7
   * - new slot offset in the funnel shifter
     - 9
   * - new fraction in the interpolator
     - 10
   * - first output word read with the new offset, in the output register
     - 15

The count to the read is 7 cycles and to the interpolator 10, against the required 10.

The guard interval is taken as the last word of the symbol.
A fine pass therefore starts from the fold phase, so that the first output word read with the new offset, which also holds any replaced previous word, is the last word of a symbol.
The template window of pass cycle 0 leaves the top in the cycle in which the output register holds fold phase (Pw - 82) mod Pw, since loop cycle 0 comes 66 cycles after that and the first new word 81.

.. list-table:: Fine pass start
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Pw (words)
     - 4
     - 8
     - 16
     - 32
     - 64
     - 128
     - 256
   * - start phase
     - 2
     - 6
     - 14
     - 14
     - 46
     - 46
     - 174


Latency
-------

.. list-table:: Input port to output port, D = 0 and f = 0
   :header-rows: 1

   * - Step
     - Edge
   * - channel input register
     - 1
   * - SRAM write and read
     - 2
   * - read data register
     - 3
   * - funnel shifter
     - 4
   * - interpolator
     - 5, 6
   * - partition output register
     - 7
   * - top input register
     - 8
   * - adder tree
     - 9
   * - output register
     - 10

A word presented at the input pins before edge 1 appears at the output pins after edge 10 + W, with its slots moved S slots later and interpolated by f/8, so input slot n becomes output slot n + D + f/8 after the fixed count. This holds in both modes.
The fixed count is 10 cycles, against the required 12 or fewer.


Test
----

Every flop is on a scan chain except the clock mux's own and the reset synchronizers of the clk_a and clk_b domains, which no scan clock reaches.
There are 20 chains, four in each partition and four in the top.
test_mode selects scan_clk for clk_core and for the aclk domain, and holds every reset inactive.
The reset synchronizers and reset registers are themselves on the chains and still take rst_n and aresetn at their clear pins, so the tester holds both pins high while it shifts.
The aclk flops form the last of the top's four chains on their own, so no chain passes from the clk_core tree to the aclk tree and no lockup latch is needed.
Clock gates are ``clock_gate`` wrappers around sg13g2_slgcp_1 with their test enable on scan_en, so every register behind a gate shifts on every scan clock.


Floorplan and clocking
----------------------

Every figure in this section is an estimate from the register and cell counts of the plan, kept because the budgets below were derived from it.
The first synthesis came out far larger (a partition places at 42,859 cells and 668,008 um2, the top at 34,960 cells), and the outlines built from those measured figures are given in :doc:`floorplan`: a partition of 2,924 x 559 um and a die of 3,473 x 2,321 um, which release 2.0 widens to 3,514 x 2,321 um for the top region at 54%, and release 2.1 narrows to a partition of 2,832 x 559 um and a die of 3,421 x 2,321 um after its clock gates removed 17,450 um2 of partition cells.
The clock legs grow with the die, to about 1,380 um in the top and 2,900 um across a partition, so the insertion and skew budgets below must be derived again before the clock tree is built.

Cell area and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is the standard-cell area over the core area less the macros and their halos.
The cell area counts every flop as a scan flop and leaves out clock tree and repair buffers.
We estimate it at 63.5 um2 for a scan flop (sg13g2_sdfrbp_1) and about 11 um2 for every other cell.
The second figure is high for a gate because the kit has no full-adder cell, so every adder bit takes several cells.

.. list-table:: Cell area (estimates)
   :header-rows: 1

   * - Level
     - Cells
     - Scan flops
     - Cell area
     - Starting utilization
     - Area needed
   * - Partition
     - 17,000
     - 4,350
     - 415,000 um2
     - 52%
     - 799,000 um2
   * - Top
     - 15,000
     - 4,000
     - 375,000 um2
     - 54%
     - 694,000 um2

For the partition, 4,350 x 63.5 um2 of flops and 12,650 x 11 um2 of other cells give 276,000 + 139,000 = 415,000 um2.

Cells by unit
~~~~~~~~~~~~~

The estimates above were far too low, and the planned size of each level is now its synthesized count: about 48,000 cells for a partition and 40,000 for the top, so that with four partitions and the flow's tree, repair and tie cells the chip places about 243,000 cells at four correlator lanes.
The tables below are generated, and show where those cells come from.

.. include:: sizes.inc

Partition
~~~~~~~~~

The two SRAMs (702.8 x 137.0 um each) are placed at the partition's west end, one along the south edge (MX, pins up) and one along the north edge (R0, pins down).
Both pin rows face a channel of about 175 um between the macros.
With 40 um halos on the macros' logic sides, 95 um of that channel is left for the read data registers and the funnel shifter, which must sit next to the SRAM outputs.
The partition is therefore 2 x 137 + 175, or about 450 um, high.

Each macro blocks 742.8 x 177.0 um with its halos, about 131,500 um2, so the core needs 799,000 + 263,000 = 1,062,000 um2.
At 450 um high that is about 2,360 um, and we plan a partition core of about 2,400 x 450 um.
Data flows from west to east.
The aperture inputs enter at the west edge next to the SRAMs, the histogram and the correlator fill the east part, and every other partition pin faces the top on the east edge.

Top and die
~~~~~~~~~~~

The four partitions form a column along the west edge with channel 0 in the south.
They are separated by 20 um channels, and a 30 um strip along the west edge holds the top's port buffers.
The column is 4 x 450 + 3 x 20 = 1,860 um high.

At 54% the top needs about 694,000 um2, which over 1,860 um is a column 373 um wide.
We give the top region about 400 um along the east edge.
The die is then 30 + 2,400 + 400 = 2,830 um wide and 1,860 um high plus the north and south pin rows, which we round to about 2,850 x 1,900 um (1.5:1, 5.4 mm2).

Clock tree
~~~~~~~~~~

The clock pins are placed at mid-height on the east edge, beside the clock mux in the middle of the top region.
From the mux the top carries clk_core over at most about 950 um to the four partition clock pins, at the middle of each partition's east edge, and to its own sinks.
The top's own sinks are delayed to match the insertion inside a partition.

.. list-table:: Insertion delay at the slow corner (estimates)
   :header-rows: 1

   * - Segment
     - Delay
   * - clock pins to the mux
     - 0.2 ns
   * - through the mux (three cells)
     - 0.6 ns
   * - across the top to a partition clock pin
     - 0.8 ns
   * - inside a partition
     - 2.2 ns
   * - total
     - 3.8 ns
   * - total with the 5% late derate
     - 4.0 ns
   * - limit
     - 4.6 ns

On the routed levels the insertion came to 3.53 ns in func_a, with the mux output at 0.79 to 0.87 ns and the partitions' registers at 2.98 to 3.53 ns, of which 1.1 to 1.4 ns lie inside a partition (``runs/top_signoff_3.rst``).
On the signed-off levels it is 3.657 ns in func_a, with the partitions' registers at 3.22 to 3.58 ns, about 1.47 ns after their clock pins, and the top's at 3.21 to 3.66 ns (``runs/release_1.rst``).
Two things set those figures.
Every clock buffer costs about 0.1 ns at the slow corner, while 500 um of wire costs a few picoseconds, so both trees place a buffer every 500 um.
The tree builder pads the way into each clock gate and each clock input of the mux as if it were a register, so the stage after the tree takes those pads out of the mux and adds tree buffers ahead of the template's bin gates until the registers behind them arrive with the ungated ones.
In the partition the same stage puts chains of small buffers (sg13g2_buf_2) ahead of the histogram's 64 bin gates and the delay line's 32 history gates, since each chain drives one gate pin and switches in every cycle.

Skew is measured with the 5% derates applied to the part of each pair's clock path that is not shared.
Only the pins and the mux are shared (0.8 ns), so about 3.0 ns diverges and the derates take about 2 x 0.05 x 3.0 = 0.3 ns of the 0.7 ns limit.
The remaining 0.4 ns is split into 0.2 ns for the tree inside a partition and 0.2 ns for the tree between the levels.

Power grid and routing layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partitions route on Metal1 to Metal5.
Their grid has Metal1 rails, TopMetal1 vertical straps that are the partition's supply pins, and Metal5 horizontal straps over the SRAMs, which cross the SRAMs' Metal4 supply pins.
The top routes signals up to TopMetal1 and spreads TopMetal2 horizontal straps over the whole die, joined to the partitions' TopMetal1 pins.
The drops of the two levels add, so the 3% static IR limit is split into 1.5% for the partition and 1.5% for the top.

Power
~~~~~

The power figure that sign-off holds against its goal (at most 275.0 mW from release 2.1) is that of the func_a workload run of the testbench at the typical corner, with extracted parasitics.
It is the top's own cells from a simulation of the top's final netlist, plus each of the four partitions counted with the partition's own run, whose activity is that of ``u_channel0`` in the same workload.
In that run every aperture streams with TVALID high at period code 2, channel 0 sits at D = 0, so its SRAM read port is off, and no search or tracking runs.
The figure therefore leaves out the correlators and the tracker at work, and a channel whose delay line is read.
Our own script (``scripts/power/run_power.sh``) reports, from the sign-off netlists and extraction, the power of the whole block in the tracking run and of channel 3 (D = 2000.75) in the workload, beside the figure, so that a saving that only holds while a unit is idle shows as such.
These figures are reported, not held to a limit.
