Lamoille-BC interface
=====================

The block has four aperture stream inputs on the west edge, the combined output stream on the east edge, an AXI4-Lite control port on the north edge and the test pins on the south edge.
The stream formats, the port-to-port latency and the behaviour behind each register are given in :doc:`specification`.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
     - Function
   * - ``clk_a``
     - 1
     - in
     -
     - east
     - time-tagger clock, 137.5 MHz, mode A
   * - ``clk_b``
     - 1
     - in
     -
     - east
     - time-tagger clock, 100 MHz, mode B
   * - ``scan_clk``
     - 1
     - in
     -
     - east
     - tester clock, 25 MHz, shift only
   * - ``rst_n``
     - 1
     - in
     - async
     - east
     - system reset, active low
   * - ``apN_tdata``
     - 64
     - in
     - clk_core
     - west
     - aperture N counts, 16 slots of 4 bits, N = 0 to 3, aperture 0 southmost
   * - ``apN_tvalid``
     - 1
     - in
     - clk_core
     - west
     - aperture N word valid
   * - ``apN_tuser``
     - 1
     - in
     - clk_core
     - west
     - aperture N symbol start at slot 0
   * - ``out_tdata``
     - 160
     - out
     - clk_core
     - east
     - combined stream, 16 slots of 10 bits
   * - ``out_tvalid``
     - 1
     - out
     - clk_core
     - east
     - combined word valid
   * - ``out_tuser``
     - 1
     - out
     - clk_core
     - east
     - symbol start of the reference aperture in this word
   * - ``aclk``
     - 1
     - in
     -
     - north
     - control clock, 68.75 MHz
   * - ``aresetn``
     - 1
     - in
     - async
     - north
     - control reset, active low
   * - ``s_axil_awaddr``
     - 8
     - in
     - aclk
     - north
     - write address
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - 1
     - in, out
     - aclk
     - north
     - write address handshake
   * - ``s_axil_wdata``
     - 32
     - in
     - aclk
     - north
     - write data
   * - ``s_axil_wstrb``
     - 4
     - in
     - aclk
     - north
     - write byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - 1
     - in, out
     - aclk
     - north
     - write data handshake
   * - ``s_axil_bresp``
     - 2
     - out
     - aclk
     - north
     - write response
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - 1
     - out, in
     - aclk
     - north
     - write response handshake
   * - ``s_axil_araddr``
     - 8
     - in
     - aclk
     - north
     - read address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - 1
     - in, out
     - aclk
     - north
     - read address handshake
   * - ``s_axil_rdata``
     - 32
     - out
     - aclk
     - north
     - read data
   * - ``s_axil_rresp``
     - 2
     - out
     - aclk
     - north
     - read response
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - 1
     - out, in
     - aclk
     - north
     - read data handshake
   * - ``test_mode``
     - 1
     - in
     - static
     - south
     - selects scan_clk and holds resets inactive
   * - ``scan_en``
     - 1
     - in
     - scan_clk
     - south
     - scan shift enable
   * - ``scan_in``
     - 20
     - in
     - scan_clk
     - south
     - scan chain inputs, 0 to 15 in the channels (four each), 16 to 19 in the top
   * - ``scan_out``
     - 20
     - out
     - scan_clk
     - south
     - scan chain outputs, numbered as scan_in

During scan shift the tester holds rst_n and aresetn high, because the reset registers on the chains still take those pins at their clear inputs.


Register map
------------

Registers are 32 bits wide at word-aligned byte addresses, and address bits 1:0 are ignored.
Byte strobes are honoured, so a write with some strobes low keeps the other bytes of the register (an OFFSETN write with both low strobes off loads nothing).
AWREADY, WREADY and ARREADY are low while either side is in reset: from the assertion of aresetn, and from the fourth aclk edge after an assertion of rst_n alone (the specification, Clock mux and resets). BVALID and RVALID are low from the assertion of aresetn.
Fields not listed read as zero and ignore writes.
A write to an unmapped address or to a read-only register has no effect and is answered with SLVERR.
A read of an unmapped address returns zero with SLVERR.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x00
     - ID
     - RO
     - 31:0
     - 0x4C42_0200
     - block identifier in bits 31:16 (0x4C42), release in bits 15:8 (major) and 7:0 (minor); release 1.0 read 0x4C42_0100 and release 1.1 0x4C42_0101
   * - 0x04
     - MODE
     - RW
     - 0
     - 0
     - clock select, 0 for func_a (clk_a), 1 for func_b (clk_b); reset by rst_n only
   * -
     -
     - RO
     - 9:8
     - 0
     - source running clk_core: 01 clk_a, 10 clk_b, 00 stopped or switching
   * - 0x08
     - FOLD
     - RW
     - 2:0
     - 0
     - period code k, 0 to 6 (7 acts as 6 and reads back as 7)
   * -
     -
     -
     - 7:4
     - 0
     - integration length code n, 2^n symbols; n + k must not exceed 12
   * -
     -
     -
     - 11:8
     - 0
     - hist_shift, channel bin to correlation bank
   * -
     -
     -
     - 15:12
     - 0
     - template_shift, template bin less mean to template bank
   * - 0x0C
     - CORR
     - RW
     - 3:0
     - 0
     - corr_shift, coarse result
   * -
     -
     -
     - 12:8
     - 0
     - disc_shift, fine discriminator
   * - 0x10
     - GAIN
     - RW
     - 31:0
     - 0x1010_1010
     - 8-bit gain of aperture N in bits 8N+7:8N, 16 is unity
   * - 0x14
     - LOOP
     - RW
     - 3:0
     - 8
     - kp_shift
   * -
     -
     -
     - 11:8
     - 12
     - ki_shift
   * -
     -
     -
     - 17:16
     - 0
     - reference aperture
   * - 0x18
     - TRACK
     - RW
     - 0
     - 0
     - ACQUIRE, write 1 to start an acquisition; reads 0
   * -
     -
     -
     - 1
     - 0
     - TRACK, run fine passes after the acquisition
   * -
     -
     -
     - 8
     - 0
     - CLEAR, write 1 to clear the sticky saturation bits; reads 0
   * - 0x1C
     - STATUS
     - RO
     - 0
     - 0, either reset
     - an acquisition is in progress, or an ACQUIRE waits for a running fine pass
   * -
     -
     -
     - 1
     - 0, either reset
     - tracking
   * -
     -
     -
     - 7:4
     - 0, either reset
     - sticky offset saturation of aperture N in bit 4 + N
   * -
     -
     -
     - 31:16
     - 0, either reset
     - number of fine passes completed, wrapping
   * - 0x20 + 4N
     - OFFSETN
     - RW
     - 14:0
     - 0
     - offset of aperture N, 12.3 fixed point; a write loads the offset, a read returns the offset in use. A write with some strobes low keeps the other bytes of the offset last written, not of the offset in use.
   * - 0x30 + 4N
     - LAGN
     - RO
     - 5:0
     - 0
     - coarse peak lag of aperture N from the last acquisition, signed, -32 to +31
   * - 0x40
     - SEARCH
     - RO
     - 15:0
     - 0, either reset
     - cycles of clk_core from the first to the last accumulate of the last coarse search, plus one
   * - 0x50 + 4N
     - PEAKN
     - RO
     - 31:0
     - 0
     - coarse correlation peak of aperture N from the last acquisition, signed, the result at lag LAGN (present since release 1.1)


Ordering and collisions
-----------------------

The AXI4-Lite slave and the register file run on aclk, and the settings reach clk_core through toggle handshakes.
Status, offsets, lags, peaks and the search count return the same way, so a read returns clk_core state from no more than 16 aclk cycles before its AR handshake, while clk_core runs.
All of them cross in one status word, so the values that one handshake brings are from the same clk_core cycle.
The table gives the outcome wherever two requests can meet on one register or one resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Write address and write data arrive in either order (AW before W, W before AW) or in the same cycle
     - All three are accepted. The write takes effect once both are held and the B channel is free.
   * - A second write or read while one is outstanding
     - A second write's address and data can be accepted while the first write's response waits. The second write takes effect, and is answered, only after that response has been accepted. A second read is accepted only after the first read's data has been accepted.
   * - A write and a read of one register in the same aclk cycle
     - The read returns the value from before the write.
   * - Register writes seen in clk_core
     - A write is in force in clk_core no later than 16 aclk cycles after its B response, while clk_core runs. Writes reach clk_core in the order in which they completed on the B channel, and several writes completed between two handshakes may arrive in the same clk_core cycle. For example, FOLD written before ACQUIRE is always in force when the acquisition starts.
   * - An OFFSETN write and a tracker update of the same channel in the same clk_core cycle
     - The software write wins and the tracker's update of that channel's offset is dropped, while its integrator still takes the step. The offset accumulator is loaded with the written offset and its guard bits are cleared. Updates of the other channels in that cycle are applied.
   * - ACQUIRE written while an acquisition runs
     - The write is ignored. STATUS bit 0 stays set and the acquisition in progress continues.
   * - ACQUIRE written while tracking
     - Tracking stops and a new acquisition starts, as from idle. A pass that still waits for its start phase is dropped. A fine pass that is running completes first, and only the proportional part of its update reaches the offsets, because the loop integrators clear in the cycle in which the acquisition starts. STATUS bit 0 reads 1 while the ACQUIRE waits for the pass.
   * - TRACK cleared while a fine pass runs
     - The pass completes and its update is applied, and then the tracker returns to idle.
   * - ACQUIRE or TRACK cleared near the start of a fine pass
     - An ACQUIRE or a TRACK clear that arrives before the cycle in which a fine pass starts drops the pass. One that arrives in that cycle or later lets it complete.
   * - CLEAR written in the clk_core cycle in which a channel's offset saturates
     - The saturation bit of that channel stays set.
   * - MODE written while a clock switch is in progress
     - The write is taken up when the switch in progress ends, and the mux ends on the value written last.
   * - An access in the first aclk cycle after rst_n or aresetn is released
     - AWREADY and ARREADY stay low while either the aclk or the clk_core side is in reset. The access then completes normally, and its write reaches clk_core with or after the resent settings.
   * - An access when rst_n alone is asserted
     - The READYs fall on the second aclk edge after the assertion, or on the third at worst, so a transfer can still be accepted on the first three edges and none from the fourth. What a transfer accepted then does is given in :doc:`specification` (Clock mux and resets).
   * - LAGN and PEAKN read during an acquisition
     - Until the first coarse result of the search reaches the top, both read the previous acquisition's values. While the results arrive they read the largest result so far and its lag, and the two can come from different status words when read in two transfers. STATUS bit 0 reads 1 no later than 32 aclk cycles after the ACQUIRE write response, and bit 0 can still read 0 before that. Once bit 0 has read 1 and then 0, both hold the pair of the acquisition that just ended.
   * - LAGN and PEAKN read while tracking, or across a mode change
     - Fine passes never change them. While clk_core is stopped for a mode change a read returns the last values that crossed to aclk, and both keep their values through the switch.
   * - LAGN and PEAKN after rst_n alone or aresetn alone
     - Either reset clears both, in clk_core and in the aclk half of the status handshake, so both read 0 until the next acquisition.
   * - FOLD, CORR or GAIN written while the streams run
     - These settings must be written only while the streams are idle. The word at which such a write takes effect is not defined.
