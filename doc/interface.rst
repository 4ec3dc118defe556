Bazaruto-AEC interface
======================

This note gives what is seen at the ports and registers of ``aec_top`` and of
the hardened partition ``aec_slice``. A testbench can be written from it and
from the algorithm in the specification (``doc/spec.rst``, sections "Algorithm"
and "Frame processing"). Every port of ``aec_top`` is synchronous to the clock
named in its table. Ports on the register port are in the cfg_clk domain, the
TAP in the tck domain, and the streams and scan ports in the core_clk domain.

Top-level ports
---------------

Audio streams (north edge, west to east in this order)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ====== =====================================================
port               dir   width  meaning
================== ===== ====== =====================================================
mic_in_valid       in    1      a microphone word is offered
mic_in_ready       out   1      the word is taken in a cycle with valid and ready high
mic_in_last        in    1      last word of a microphone frame
mic_in_data        in    32     {re[31:16], im[15:0]}, Q1.15
ref_in_valid       in    1      a reference word is offered
ref_in_ready       out   1
ref_in_last        in    1      last word of a reference frame
ref_in_data        in    32     {re, im}, Q1.15
ref_out_valid      out   1      a decorrelated reference word for playback
ref_out_ready      in    1
ref_out_last       out   1      last word of a playback frame
ref_out_data       out   32     {re, im}, Q1.15
mic_out_valid      out   1      an echo-free microphone word
mic_out_ready      in    1
mic_out_last       out   1      last word of an output frame
mic_out_data       out   32     {re, im}, Q1.15
================== ===== ====== =====================================================

All four streams use valid/ready: a word moves in each rising edge of core_clk
at which valid and ready are both high. A source must hold valid, last and data
until the word moves. ready may change at any time and may depend on valid.

Frames.

* A microphone frame holds 256 words, band-major: word 8b + m is band b
  (0 to 31) of microphone m (0 to 7).
* A reference frame holds 64 words: word 2b is band b of the left
  loudspeaker, word 2b + 1 of the right.
* Microphone frame k is processed with reference frame k. Both counts start
  at 0 after rst_n.
* A playback frame (ref_out) holds the 64 words of reference frame k after
  decorrelation, in the same order, with last on word 63.
* An output frame (mic_out) holds the 256 echo-free words of microphone frame
  k, in the order of the input, with last on word 255.

Framing errors.

* Short frame: last arrives on word j < 255 (63 for references). The frame is
  completed with zero words (0x0000_0000) up to its full length, which the
  slices process like any other word, and STATUS.MIC_SHORT or REF_SHORT is set.
  The word after last is word 0 of the next frame.
* Long frame: word 255 (63) arrives without last. It is taken as the last word
  of the frame, and STATUS.MIC_LONG or REF_LONG is set. The input then takes and
  discards words up to and including the next word with last; the word after
  that is word 0 of the next frame.
* Each input frame, short and long ones included, gives exactly one
  playback frame and one processed frame, so pairing is kept.

Flow control.

* ref_in may lead mic_in by at most one frame. While reference frame k + 2
  would start before microphone frame k is complete, ref_in_ready stays low.
* mic_in may lead ref_in by any number of words that the slices can hold
  (two microphone frames). While a microphone word cannot be placed, only
  mic_in_ready falls; reference words keep moving, so a leading microphone
  stream never blocks the reference stream.
* mic_in_ready stays low at word 0 of microphone frame k until every slice has
  finished frame k - 2. Once word 0 is taken, the rest of the frame, and the
  padding of a short frame, is placed without waiting for the slices, so a
  short frame meets the specification's latency limit like a full one.
* Backpressure on mic_out never reaches mic_in, ref_in or ref_out. Each output
  frame is kept or dropped whole when its first input word enters; it is kept
  when fewer than two earlier kept frames are still undelivered (delivered:
  its last word has left mic_out). The router judges this when the new
  frame's word 0 reaches it, 2 to 8 core_clk cycles after mic_in takes that
  word, so a delivery 2 to 7 cycles after mic_in takes word 0 may count either
  way; one at most 1 cycle after it always counts. A dropped frame is still
  processed (the filter adapts) and sets STATUS.OVERRUN. A frame whose first
  word has reached mic_out is always finished.
* Backpressure on ref_out holds ref_in (the playback path has a 64-word FIFO),
  which in turn holds the slices' input. ref_in takes at most 80 words beyond
  the last word taken on ref_out. Padding of a short frame counts towards the
  80 words, and discarded words of a long frame do not. The playback frame is
  the same saturated word that the slices receive.

Register port (west edge, cfg_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========== ===== ====== ======================================================
port        dir   width  meaning
=========== ===== ====== ======================================================
reg_req     in    1      a request is presented
reg_we      in    1      1 write, 0 read
reg_addr    in    8      byte address; bits [1:0] are ignored
reg_wdata   in    32     write data
reg_ack     out   1      the request is complete in this cycle
reg_rdata   out   32     read data, valid while reg_ack is high, else 0
=========== ===== ====== ======================================================

A request completes at the first rising edge of cfg_clk at which reg_req and
reg_ack are both high; reg_we, reg_addr and reg_wdata must be held until then.
reg_ack rises one cycle after reg_req is first seen, lasts one cycle, and never
stays high for two cycles in a row, so a master that keeps reg_req high gets one
transfer every two cycles. The port is served wholly in the cfg_clk domain, so
it acknowledges while the core is in reset. cfg_rst_n is released through a
two-flop synchronizer, so the register file leaves reset at the second rising
edge of cfg_clk after cfg_rst_n rises. Until then reg_ack is low and requests
are not taken; a request presented in the first cycle after that edge is
acknowledged in the next one.

Test access port (west edge, tck)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====== ===== ==========================================================
port   dir   meaning
====== ===== ==========================================================
tck    in    test clock, 50 MHz at most
trst_n in    asynchronous TAP reset, active low
tms    in    sampled on the rising edge of tck
tdi    in    sampled on the rising edge of tck
tdo    out   changes on the falling edge of tck; 0 outside Shift-IR and Shift-DR
====== ===== ==========================================================

The TAP follows the IEEE 1149.1 state machine. trst_n resets it to
Test-Logic-Reset directly, without a release synchronizer, so it responds from
the first rising edge of tck after trst_n rises. tms must be high while trst_n
rises. The instruction register is 4 bits long and captures 0101. IDCODE is
the instruction at Test-Logic-Reset, so a tester that goes from reset straight
to Shift-DR reads 0x1AEC_0001 without an instruction scan, as IEEE 1149.1 asks
of a device with an identification register.

============ ====== ========= ==============================================
instruction  code   DR length DR
============ ====== ========= ==============================================
IDCODE       0001   32        0x1AEC_0001, captured; reset instruction
MBIST_CTRL   1000   10        [8:0] macro select, [9] START
MBIST_STATUS 1001   81        [0] BUSY, [8:1] DONE of slices 0 to 7, [80:9] FAIL
BYPASS       1111   1         every unused code selects it too
============ ====== ========= ==============================================

Bits shift in at tdi and out at tdo least significant bit first.
MBIST_CTRL captures its current value and updates at Update-DR; it is reset to
0 by trst_n and by Test-Logic-Reset. Select bit i enables macro position i in
every slice (0 to 5 the coefficient macros u_coef0 to u_coef5, 6 u_hist, 7
u_gram, 8 u_err). A run starts on a 0 to 1 change of START as the core sees it
after its own reset; a START that is already 1 when rst_n rises does not start
one. MBIST_STATUS is captured at Capture-DR: FAIL bit 9 + 9s + i is macro i of
slice s, and is meaningful once DONE of slice s is 1. Values stay readable after
trst_n until the next run starts.

Scan, clocks and resets (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========== ===== ====== ======================================================
port        dir   width  meaning
=========== ===== ====== ======================================================
core_clk    in    1      800 MHz
rst_n       in    1      core reset, asynchronous assertion, active low
cfg_clk     in    1      100 MHz
cfg_rst_n   in    1      register file reset, active low
scan_en     in    1      1 in scan shift
test_mode   in    1      1 in shift and capture; bypasses the reset synchronizers
scan_in     in    4      chain inputs
scan_out    out   4      chain outputs
=========== ===== ====== ======================================================

Resets
------

At power-up, release 1.3 asks only that rst_n and cfg_rst_n overlap: each
must be asserted before the other is released, as a power-on reset that
drives both pins gives. They can then be released in any order, with either
clock stopped or running, and each must stay asserted for at least four
rising edges of its own clock. Each side of the register port's crossings is
held in reset while either domain is in reset, so a core that leaves reset
first waits with its stream inputs closed until the cfg domain has left reset
and sent its registers. trst_n must be asserted at power-up, or tms held high
for five rising edges of tck. MBIST_STATUS is valid once the core has been
reset with core_clk running; read before that, it returns unknown bits.

Release 1.2 needs a stricter rule, because the request synchronizer of its
configuration handshake, in the core domain, has no reset. Both resets must
be asserted with core_clk and cfg_clk running, and each must stay asserted for
at least four rising edges of its own clock while the other is also asserted
before either is released. A core of release 1.2 that leaves reset before
cfg_clk has reset the register file's request flop can load an unknown or
random configuration and run its first frame on it.

Each reset acts on its own domain only.

* rst_n: the core domain and all slices return to their reset state. The
  slices then clear all SRAMs (256 core_clk cycles), and mic_in_ready and
  ref_in_ready stay low until the clear ends. Register values are kept; the
  core reloads them from the register file before it accepts a word, so
  cfg_clk must be running for the streams to open after rst_n. Frame
  counts restart at 0, and the next word on each input is word 0 of a frame.
  The audio subsystem must abandon partial frames and restart both streams at
  word 0 of the same frame: the core cannot tell where a stream was cut.
  Output frames in progress are lost, and mic_out_valid and ref_out_valid are
  low from the second rising edge of core_clk after rst_n falls (the first
  edge passes the reset through its synchronizer). The STATUS bits live in the core domain
  and read 0 after rst_n.
* cfg_rst_n: the registers return to their defaults and STATUS reads 0. The
  core takes the defaults at its next frame start. Streams are not affected.
  While cfg_rst_n holds, the core takes no register values and keeps those it
  has. A core that has taken none since its own reset keeps mic_in_ready and
  ref_in_ready low until cfg_rst_n is released (release 1.3). cfg_rst_n must
  not fall while a register write is in progress: a write cut by the reset
  can reach the core part-written, and frames that start before the reset
  ends use it.
* trst_n: the TAP returns to Test-Logic-Reset with IDCODE. A BIST run in
  progress completes, and its results stay readable in MBIST_STATUS.

No port accepts a transfer while the logic behind it is in reset. The first
cycle after a reset ends is a normal cycle for the register port and the TAP.
The streams accept their first word after the SRAM clear.

Registers
---------

=================== ====== ====== =========== ==============================================
register            addr   access default     fields
=================== ====== ====== =========== ==============================================
ID                  0x00   RO     0x4145_4301 identification
CTRL                0x04   RW     0x0000_0003 [0] ADAPT, [1] DECORR
MU                  0x08   RW     0x0000_0001 [3:0] MU_SHIFT, 1 to 8
DELTA               0x0C   RW     0x0008_0000 [28:0] regularization, units of 2^-25
DECORR_STEP         0x10   RW     0x0000_0040 [15:0] phase step per frame
STATUS              0x14   RW1C   0           [0] MIC_SHORT, [1] MIC_LONG, [2] REF_SHORT,
                                              [3] REF_LONG, [4] CLIP, [5] OVERRUN,
                                              [6] BIST_DISCARD
=================== ====== ====== =========== ==============================================

* Unused bits read 0 and ignore writes. An address not in the table reads 0
  and ignores writes; the request is still acknowledged.
* ADAPT = 0 freezes the coefficients; the error is still computed and sent.
* DECORR = 0 passes references unrotated and holds every phase at 0.
* MU_SHIFT sets mu = 2^-MU_SHIFT. The clamp acts on the written bits [3:0]: a
  value below 1 stores 1 and above 8 stores 8, and the register reads back the
  stored value.
* DELTA is the regularization delta at full scale (the default is 2^-6). It
  has 29 bits, so delta is below 16 and the quarter-scale diagonal stays below
  64.
* DECORR_STEP: band b advances its phase by DECORR_STEP x (b + 1) modulo 2^16
  after each reference frame.
* STATUS bits are set in the core domain and read through two-flop
  synchronizers, so a bit reads 1 at most 4 cfg_clk cycles after its event,
  the core_clk edge that sets it. The core sets a framing error's bit 1
  core_clk cycle after the port takes the word that shows it, OVERRUN 3 to 9
  cycles after mic_in takes the dropped frame's word 0, and CLIP at least one
  cycle before the saturated word leaves on ref_out.
  Writing 1 clears a bit; the clear reaches the core by handshake, and a read
  within 8 cfg_clk cycles of the write may still show the old value. An event
  in the same core cycle as the clear leaves the bit set.

Configuration timing. CTRL, MU, DELTA and DECORR_STEP reach the core through
a request/acknowledge handshake and are loaded into core shadow registers at the
start of a microphone frame (its first word entering mic_in). From rst_n until
the first microphone frame starts, each copy is loaded into the shadow
registers as it arrives. A slice applies the
shadow values that were in force when that frame started. A write whose
acknowledge on reg_ack comes more than 16 core_clk cycles plus 4 cfg_clk cycles
before a frame start applies from that frame; one that comes later applies from
that frame or the next (the order is free within that window); one that comes
after the frame start applies from the next. A write during reset of the core is
taken when the core reloads the registers.

Memory BIST
-----------

MBIST_CTRL.START rising starts a run. The core then:

1. lets the input that is behind finish its frame, so that both inputs have
   completed the same number of frames, and then holds both inputs
   (mic_in_ready and ref_in_ready low);
2. waits until every slice has finished processing its frames;
3. discards errors that the merger has not taken from the slices, and sets
   STATUS.BIST_DISCARD if there were any (a frame already on mic_out is
   finished first);
4. runs March C- on the selected macros of all slices in parallel; DONE of a
   slice is 0 from the start until that slice ends;
5. clears every SRAM and releases the inputs. Adaptation restarts from zero
   coefficients and an empty history, with frame counts unchanged. The
   decorrelator phases carry on. BUSY is 1 from the accepted START until the
   clear ends, so the DONE bits rise before BUSY falls.

A START while a run is busy is ignored. A run with no macro selected completes
with DONE set and every FAIL bit 0, and still clears the SRAMs.

March C- and the clear take the same number of cycles whatever the selection.
When a run starts with no frame left in the slices and no word offered,
mic_in_ready and ref_in_ready fall together when the core takes START and rise
together exactly 2,874 core_clk cycles later. A lone frame is processed within
20,000 core_clk cycles of its last input word, so a run started that long after
the last frame meets this condition.

Cases where requests meet
-------------------------

=============================================== ======================================================
case                                            outcome
=============================================== ======================================================
mic_in_last and ref_in_last in one cycle        both frames end; the streams are independent
a register write at a frame start               see configuration timing; order free within the window
BIST start during traffic                       inputs finish the same frame number, then BIST runs
BIST start while a frame waits for its pair     the leading input waits; the other finishes its frame
STATUS clear and a new event in one core cycle  the bit stays set
rst_n released under traffic                    inputs are not ready until the SRAM clear ends
a request right after cfg_rst_n rises           taken once the synchronized reset has ended
TAP access in the first tck edge after trst_n   taken (the TAP leaves reset with that edge)
mic_out stalled for many frames                 later frames dropped whole, OVERRUN set
=============================================== ======================================================

Partition ports (aec_slice)
---------------------------

Every slice port is registered next to its pin. All are synchronous to
core_clk, on the edge that faces the spine.

=============== ===== ====== =========================================================
port            dir   width  meaning
=============== ===== ====== =========================================================
core_clk        in    1
core_rst_n      in    1      synchronous reset, active low, from the top
slice_id        in    3      tied at the top
smp_valid       in    1      a spine word for this slice
smp_ref         in    1      1 reference word, 0 microphone word
smp_band        in    2      local band (global band 4 x slice_id + smp_band)
smp_chan        in    3      microphone, or 0 left and 1 right
smp_keep        in    1      microphone words: the frame's errors are to be sent
smp_data        in    32     sample
smp_mic_ready   out   1      a whole microphone frame (32 words) can be taken
smp_ref_ready   out   1      a whole reference frame (8 words) can be taken
res_req         in    1      pulse: send the oldest complete kept frame's errors.
                             Acted on one cycle later, and ignored if res_avail
                             is low in that cycle, or if it comes after a taken
                             res_req and more than two cycles before that
                             frame's res_last
res_avail       out   1      a complete kept frame waits
res_valid       out   1      an error word
res_last        out   1      its 32nd word
res_data        out   32     error, {re, im}; word 8b + m is local band b,
                             microphone m
res_drop        in    1      pulse: discard every kept frame not yet sent (BIST)
ctl_adapt       in    1      shadowed CTRL.ADAPT
ctl_mu_shift    in    4      shadowed MU_SHIFT
ctl_delta       in    29     shadowed DELTA
sts_busy        out   1      a frame's samples are held or it is being processed;
                             errors waiting for res_req do not count
sts_clear_done  out   1      the SRAM clear after reset or BIST has ended
bist_run        in    1      level: run March C- while high, from a 0 to 1 change
bist_sel        in    9      macro select
bist_done       out   1      the run has ended (held until bist_run falls)
bist_fail       out   9      per macro, valid with bist_done
scan_en         in    1
test_mode       in    1
scan_in         in    4
scan_out        out   4
=============== ===== ====== =========================================================

The router offers a slice the words of one frame and kind only when the
slice's ready for that kind was high at the frame's first word for it; ready is
a frame credit, not a per-word handshake. A slice holds at most two
microphone frames and three reference frames, and a frame's buffer is freed
when the processing of that frame ends, so under back-to-back input a frame
enters about one frame period before it is processed. By then the kept frame two ahead of it has been
delivered, unless mic_out is stalled. A slice samples ctl_* with the first
microphone word of each frame and uses those values for the whole frame.
