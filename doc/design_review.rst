Design review
=============

The plan was reviewed against the requirements alone, by working concrete cases through it. Every finding below held for the plan, and the fix is now part of the specification. The last column names the bench run or flow step that covers it. Runs are the ``+test=`` runs of ``tb/chitina_dcs_tb.sv``.

First review
------------

==== ================================================================================== ======== ================================================================================== ==========================================
id   failing case                                                                       severity fix                                                                                covered by
==== ================================================================================== ======== ================================================================================== ==========================================
R1   Reading and writing word a of a delay macro in one cycle gives depths of 258 and   high     Port 1 reads word (a + 2) mod D while port 0 writes word a. The wrapper asserts     impulse_tone, workload, the wrapper's
     130, because of the address register, the falling-edge read and the one-cycle               that the ports never meet on one word.                                              same-word assertion in every run
     return. Reading the word being written is undefined in the macro model.
R2   A host read of bin line 59 at L(n) + 1001 meets that line's write on port 0, and   medium   A host read waits while a port 0 write to the same word is pending in the next     host_traffic
     an accumulator read of line 254 meets its write-back.                                       three cycles.
R3   A clear issued mid-gap finished words 0 to 220 before the next pass and the rest   medium   Clear and hold act at the next pass boundary, and the first pass after a clear     clear_hold
     after it, and a word cleared between read and write-back got old sum plus line.             writes lines in place of the sums.
R4   A request launched on an axi_clk edge is seen on two core_clk edges and runs       medium   Toggle request and toggle acknowledge with the data held, timed as synchronous.    host_traffic, resets
     twice, and a one-cycle response on an odd core edge is never sampled.
R5   With a zero prediction a burst 100 samples from the mark wraps every five lines    medium   A host seed is loaded at run start, and the capture range is stated.               seed_burst
     and never captures.
R6   Unreset sums stay unknown in four-state simulation, and floor rounding of          high     Sums are reset and cleared at run start, and the decrement is rounded away from    dark_wrap, the four-state simulation,
     S / 2^m leaves them at 2^m - 1 with no light.                                               zero.                                                                               gate simulation from random starts
R7   With one weighted line or none the determinant is zero and the divider's output    medium   Below MIN_WEIGHT, or with a weighted spread of line index below one line, no fit   singular
     reaches the servo and the prediction.                                                       is sent, the frame is counted and the prediction is kept.
R8   A read pending in the core half survives a short axi_rst_n pulse and answers the   medium   The bridge's core half is reset by either reset.                                   resets
     first read after it, so every later read is off by one.
R9   The north row (1,883 um with channels) did not fit the east two thirds, and clock  medium   North row from x 640 to 2,520 um, clock pins and muxes above the channel between   floorplan check, insertion-delay report
     pins above u_bins added about 0.35 ns to every clock path.                                  u_bins and u_accum_i.
R10  Eight levels of 1.2 ns with OCV leave 0.27 ns after clock to output and setup,     medium   Seven levels a stage, and two-stage multipliers.                                   placed timing at ss
     less than the 0.6 ns skew allowed.
==== ================================================================================== ======== ================================================================================== ==========================================

Second review
-------------

==== ================================================================================== ======== ================================================================================== ==========================================
id   failing case                                                                       severity fix                                                                                covered by
==== ================================================================================== ======== ================================================================================== ==========================================
S1   Nine halvings leave a one-sample burst of 8191 codes at 16 LSB in every line, so   high     FFT_SCALE selects the halving of each stage. Without halving a butterfly           scale_dc, the model's line-accuracy check
     half an LSB is 1.8 degrees and a 1% absorption is 0.16 LSB.                                 saturates and sets FFT_OVERFLOW. The setting for bursts is stated.
S2   An offset drifting 0.01 turn a frame reaches half a turn. Modulo a turn, new lines medium   Both fit words are modulo one turn. A fit that wraps removes the same whole turns  dark_wrap, the model's wrap check
     unwrap near -0.33 while the sums average +0.51, and the fit sticks. Without a               from the sums, and the frame being summed is corrected by the turns removed since
     modulo the word overflows after 12,800 frames.                                              its prediction was latched.
S3   core_rst_n alone resets the core half's toggles but not the AXI half's request,    medium   The AXI half's bridge state is reset by either reset, an outstanding access gets   resets
     so after release the core repeats the last access, which the host was told had              SLVERR, and core accesses get SLVERR until both halves have left reset with
     failed.                                                                                     equal toggles.
S4   An asynchronous assertion of axi_rst_n clears RUN and the configuration at an      medium   Both edges of every reset are synchronized, and every register resets              resets, timing of the reset paths
     arbitrary time while core logic samples them as timed signals.                              synchronously, so every change is a timed launch. The minimum reset length covers
                                                                                                 the synchronizers.
S5   RUN cleared and set again 100 cycles after L(n) lets frame n's late fit overwrite  medium   Setting RUN waits in DRAINING until the old acquisition has drained, then clears   breaks
     the new seed and leaves old lines in the sums.                                              the sums, loads the seed and accepts marks.
S6   Bin 0 of a real signal has a phase of 0 or half a turn whatever the comb offset.   medium   Line 0 has a fit weight of zero and is still measured, stored and accumulated.     scale_dc
     With a converter offset of 82 codes it weighs as much as five lines and pulls
     the fit by about 6 degrees.
==== ================================================================================== ======== ================================================================================== ==========================================

Third review
------------

Release 1.1 gates the read registers behind each macro output (see the specification's clocking section). The change was reviewed against the requirements and the specification alone, by working reads on consecutive cycles, a read in the first cycle after reset, core_rst_n in mid-read, scan shift and capture, host reads of each table and spectrum while stopped, the FFT delay loops, the gate enable's setup at ss and hold at ff, four-state simulation after reset and the skew schedule. It found no failing case. Two notes came with it.

==== ================================================================================== ======== ================================================================================== ==========================================
id   case                                                                               severity outcome                                                                            covered by
==== ================================================================================== ======== ================================================================================== ==========================================
T1   core_rst_n sampled at the edge where a read's select is low: the macro still reads note     No consumer sees it, since every acknowledge and valid that would carry the word   resets
     but read1_q is cleared, so the word is not captured, where the ungated register             is cleared at the same edge. Left as it is.
     took it.
T2   A mutant that holds read1_q at 1 restores the ungated register, which no bench can note     Listed as a possible survivor. The mutation check draws its own mutants, and a     mutation check
     tell apart.                                                                                 survivor among them is listed in the README.
==== ================================================================================== ======== ================================================================================== ==========================================
