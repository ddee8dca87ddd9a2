Chitina-DCS interface
=====================

Chitina-DCS sits between the converter interface on the west, the comb servo on the east and the SoC's AXI4-Lite interconnect on the north. Every port is registered right at its edge. The functions behind the registers are in the specification (``doc/spec.rst``).

Ports
-----

=================== ===== ======== ========== ==============================================================
port                dir   width    clock      function
=================== ===== ======== ========== ==============================================================
core_clk            in    1                   83.33 MHz, locked to the converter
axi_clk             in    1                   core_clk divided by two, rising edges aligned
scan_clk            in    1                   20 MHz scan shift clock
core_rst_n          in    1                   core domain reset, active low
axi_rst_n           in    1                   AXI domain reset, active low
sample_valid        in    1        core_clk   sample_data holds a sample
sample_frame        in    1        core_clk   first sample of a frame
sample_data         in    14       core_clk   signed sample
fit_valid           out   1        core_clk   one-cycle pulse a fitted frame
fit_offset          out   24       core_clk   offset, signed, 2^-24 turn, held between pulses
fit_spacing         out   24       core_clk   spacing, signed, 2^-24 turn per line, held between pulses
s_axi_awaddr        in    14       axi_clk    write byte address
s_axi_awvalid       in    1        axi_clk
s_axi_awready       out   1        axi_clk
s_axi_wdata         in    32       axi_clk
s_axi_wstrb         in    4        axi_clk    must be all ones
s_axi_wvalid        in    1        axi_clk
s_axi_wready        out   1        axi_clk
s_axi_bresp         out   2        axi_clk    OKAY (00) or SLVERR (10)
s_axi_bvalid        out   1        axi_clk
s_axi_bready        in    1        axi_clk
s_axi_araddr        in    14       axi_clk    read byte address
s_axi_arvalid       in    1        axi_clk
s_axi_arready       out   1        axi_clk
s_axi_rdata         out   32       axi_clk
s_axi_rresp         out   2        axi_clk    OKAY (00) or SLVERR (10)
s_axi_rvalid        out   1        axi_clk
s_axi_rready        in    1        axi_clk
scan_mode           in    1                   1 in scan shift, 0 in functional mode
scan_en             in    1        scan_clk   shift enable and clock gate test enable
scan_in             in    8        scan_clk   chain inputs
scan_out            out   8        scan_clk   chain outputs, 0 until the chains are stitched
=================== ===== ======== ========== ==============================================================

AXI4-Lite slave
---------------

The slave handles one access at a time. A write needs both its address and its data. AWREADY and WREADY rise together in the cycle in which both AWVALID and WVALID are high and the slave is free, and either may arrive first. A read is taken when ARVALID is high and the slave is free. When a read and a write are both waiting, the kind that was not served last goes first. After a reset of the slave, the read goes first. An access takes effect in the cycle after its handshake. One whose VALID the master drops before the handshake, as a master may only for its own reset, is not performed and gets no response. The response stays valid until BREADY or RREADY. Address bits 1:0 are ignored.

A write with WSTRB other than 4'b1111 is not performed and is answered with SLVERR. Writes to read-only words and accesses to unmapped addresses are answered with SLVERR. Every read answered with SLVERR returns 0.

Register map
------------

Addresses are byte addresses of 32-bit words, and address bits 1 and 0 are ignored. The slave answers only OKAY and SLVERR. ID and CTRL to SEED_SPACING live in the AXI domain, and their accesses complete with OKAY during ``core_rst_n`` as at any other time. STATUS to PASS_COUNT, COMMAND included, the tables and the spectrum live in the core domain behind the bridge and answer SLVERR while the core is in reset. Bits outside a register's fields read as 0, and writes to them are ignored. Out of reset, BRESP and RRESP read OKAY and RDATA is undefined until the first read response. From release 1.1 the read register behind each memory port is clocked only at the edge that ends a read of that port, and holds the word read until the next one (see the specification's clocking section); a read of a table, the spectrum or the accumulators returns its word in the same cycle of the access as before.

============ ================= ====== ========== ===============================================================
address      name              access reset      function
============ ================= ====== ========== ===============================================================
0x0000       ID                R      0x44435301 block identifier
0x0004       CTRL              RW     0          bit 0 RUN, bit 1 HOLD
0x0008       FFT_SCALE         RW     0x1FF      bit s-1 halves the butterflies of stage s
0x000C       FORGET            RW     4          bits 2:0, forgetting shift m
0x0010       MIN_WEIGHT        RW     16         bits 15:0, smallest Sw that gives a fit
0x0014       SEED_OFFSET       RW     0          bits 23:0, offset loaded at run start
0x0018       SEED_SPACING      RW     0          bits 23:0, spacing loaded at run start
0x0040       STATUS            R/W1C  see below  core status
0x0044       COMMAND           W      0          bit 0 CLEAR requests a clear of the accumulators, reads 0
0x0048       FIT_OFFSET        R      0          latest fit_offset, sign-extended
0x004C       FIT_SPACING       R      0          latest fit_spacing, sign-extended
0x0050       FRAME_COUNT       R      0          good frames since run start, 16 bits, wraps
0x0054       DROP_COUNT        R      0          frame slots broken off since run start, 16 bits, wraps
0x0058       SINGULAR_COUNT    R      0          frames without a fit since run start, 16 bits, wraps
0x005C       PASS_COUNT        R      0          accumulate passes since reset, 16 bits, wraps
0x0400       WINDOW[0..255]    RW                window table, coefficient in bits 15:0, bits 31:16 stored and read back, and not used
0x0800       TWIDDLE[0..255]   RW                twiddle table, words 0 to 127 used
0x1000       ACCUM_I[0..255]   R                 I accumulators
0x1400       ACCUM_Q[0..255]   R                 Q accumulators
0x2000       BINS[0..511]      R                 bin buffer, {re, im} in two 16-bit halves
============ ================= ====== ========== ===============================================================

STATUS bits:

===== ================ ====== =================================================================
bit   name             access function
===== ================ ====== =================================================================
0     ACQUIRING        R      acquisition is in ACQUIRE
1     DRAINED          R      the pipeline is drained
2     CLEAR_PENDING    R      a clear request waits for the next pass
3     FFT_OVERFLOW     W1C    a saturation inside the FFT since last cleared
4     ACC_OVERFLOW     W1C    an accumulator saturated since last cleared
===== ================ ====== =================================================================

Fit port
--------

``fit_valid`` is high for one core_clk cycle for each frame that gives a fit. ``fit_offset`` and ``fit_spacing`` change only in that cycle and hold until the next fit, and return to 0, without a pulse, while ``core_rst_n`` is asserted. A servo may therefore sample them at any time. Both words are modulo one turn, so a servo that tracks the offset through many turns counts the wraps itself.

Sample port
-----------

A frame is 512 samples with ``sample_valid`` high in every cycle and ``sample_frame`` high with the first sample only. Frames may follow each other directly. Samples outside a frame are ignored.

Collisions and their outcome
----------------------------

================================================================= =================================================================================================
case                                                              outcome
================================================================= =================================================================================================
table write or read while not STOPPED or not drained              SLVERR, the table is unchanged
host read of an accumulator or bin word during a pass             waits for a free port 1 cycle, then returns the word after every write issued before the read
host read of a word whose port 0 write is pending                 waits until the write has landed, then returns the new value
host read of the bin buffer while a frame writes it               returns the word as it stands after the writes issued before the read
HOLD or CLEAR set during a pass                                   takes effect at the start of the next pass, never inside one
CLEAR while HOLD is 1                                             stays pending until the first pass after HOLD is cleared
CLEAR while stopped                                               stays pending until the next pass
RUN cleared during a frame                                        the frame completes, is fitted and accumulated, then acquisition stops
RUN set again before the pipeline drained                         acquisition starts after the drain with fresh sums and the new seed
write to SEED_* while acquiring                                   taken at the next run start only
write to FFT_SCALE, FORGET or MIN_WEIGHT while acquiring          used from the next cycle, possibly inside a frame; change them while stopped
a frame whose sample_valid drops or whose next mark comes early   the frame slot is discarded and counted in DROP_COUNT, no fit
mark during a zero slot                                           ignored, the next mark after the FFT stops starts a frame
read and write waiting in the same cycle                          the kind that was not served last goes first
W1C and a new event on the same STATUS bit in one cycle           the bit stays set
core_rst_n asserted with a bridge request in flight               the host gets SLVERR. A request not yet executed is dropped. A table write that the core half had already performed stays in the table
axi_rst_n asserted after READY, VALID dropped before handshake    the access is not performed and gets no response
axi_rst_n asserted with a bridge request in flight                the request is dropped in both halves, and the first access after reset gets its own response. A write whose handshake completed just before axi_rst_n fell may still be performed
access in the first cycle after a reset ends                      waits with READY low until the slave leaves reset, then completes normally
================================================================= =================================================================================================
