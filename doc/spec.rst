Bazaruto-AEC specification
==========================

Bazaruto-AEC is the SoC's acoustic echo canceller. It takes subband samples of
eight microphones and a stereo loudspeaker pair (32 complex bands of 16 kHz
audio, one frame every 2 ms), decorrelates the two loudspeaker references with
a slow phase rotation per band, and removes their echo from every microphone
band with a fourth-order affine projection (AP) filter of 48 taps per band and
reference. It is built in ASAP7 at 800 MHz as a top level, ``aec_top``, that
holds eight copies of one hardened partition, ``aec_slice``. Each slice owns four
bands and nine SRAM macros.

Ports, registers and what is seen at them are in ``doc/interface.rst``. The
bit-exact reference model is ``model/aec_model.py``; where this text and the
model disagree, the model is wrong.

Algorithm
---------

For band b and frame n, the regressor x(n) stacks the last 48 samples of the
left and of the right reference (96 complex values). For microphone m:

* a priori error e_m(n) = d_m(n) - h_m(n-1)^H x(n), which is the output
* error vector eps_m(n) = [e_m(n), (1 - mu) eps_m,0(n-1), (1 - mu) eps_m,1(n-1), (1 - mu) eps_m,2(n-1)]
* Gram matrix R(n) = X(n)^H X(n), X(n) = [x(n), x(n-1), x(n-2), x(n-3)],
  4 x 4 Hermitian, one per band and shared by the eight microphones
* (R(n) + delta I) g_m = conj(eps_m(n)), solved by dichotomous coordinate
  descent (DCD)
* h_m(n) = h_m(n-1) + mu X(n) g_m

The conjugate on eps follows from the h^H x convention. Without it the
imaginary part of the error grows by (1 + mu) each frame.

How much echo is removed depends on the room and the signals, and no figure
is promised: the output is the reference model's, bit for bit. As an
example, the reference model's convergence check (``make model-check``,
review finding R1) plays 400 frames of complex white noise at 0.1 of full
scale per part on both references through a random echo path of energy gain
0.5 (bulk delay 1 to 3 taps, decay 0.9 a tap) with near-end noise of 30 LSB
per part, at the default registers (mu = 1/2). Over its last 10 frames the
output is 20.9 dB below the microphone (run 16).

Number formats
~~~~~~~~~~~~~~

================================ ==================================================
quantity                         format
================================ ==================================================
samples, errors, eps             complex, 16-bit Q1.15 parts, packed {re[31:16], im[15:0]}
Gram entries, DCD residuals      32-bit parts, 25 fraction bits (sign, 6 integer), quarter scale
coefficients h                   32-bit parts, 28 fraction bits (sign, 3 integer)
DCD solution g                   20-bit parts, 15 fraction bits (sign, 4 integer)
accumulated echo estimate        exact products, 57-bit accumulator, 43 fraction bits
================================ ==================================================

All shifts ``>>>`` below are arithmetic (rounding toward minus infinity).
sat16 and sat32 clip to the two's-complement range of 16 and 32 bits.

Gram matrix
~~~~~~~~~~~

A 96-term window of full-scale samples gives R_00 up to 192, beyond the 32-bit
format's 64. We therefore solve at quarter scale: products, eps and delta enter
the format shifted right by 2, which leaves g and every DCD decision unchanged
and keeps R_00 at or below 48.

For two history words a and b, each {left, right}:

  P(a, b) = conj(a_L) b_L + conj(a_R) b_R, computed exactly in integers
  (each part is a sum of four 16 x 16 products),

  q(a, b) = (P.re >>> 7, P.im >>> 7).

The shift of 7 takes the product's 30 fraction bits to 25 and applies the
quarter scale. Only the first row is computed. For j = 0 to 3:

  G_0j(n) = G_0j(n-1) + q(x(n), x(n-j)) - q(x(n-48), x(n-48-j)),  modulo 2^32 per part

and G_ij(n) = G_(i-1)(j-1)(n-1) for 1 <= i <= j <= 3. History words before
the first frame after a clear are zero. Because removal subtracts exactly the
term that was added 48 frames earlier, truncated the same way, G_0j(n) always
equals the direct sum of the 48 terms q(x(n-k), x(n-j-k)) over the window, and a
wrap can never leave a lasting error. The stored Hermitian half has ten
entries, numbered e = 0 to 9 as (0,0), (0,1), (0,2), (0,3), (1,1), (1,2),
(1,3), (2,2), (2,3), (3,3). The solver uses A_ip = G_ip for i <= p and
conj(G_pi) for i > p, and A_pp = G_pp.re + dq with imaginary part 0, where
dq = DELTA >>> 2.

Filter and error
~~~~~~~~~~~~~~~~

  y = sum over k = 0..47 and side S of conj(h_m,S,k) x_S(n-k)

is accumulated exactly (products of 32 x 16 bits, 43 fraction bits). Then
y16 = (y + 2^27) >>> 28 per part, and e_m(n) = sat16(d_m(n) - y16) per part.
The shift to 15 fraction bits rounds half up. e_m(n) is the output word.

Error vector
~~~~~~~~~~~~

With mu = 2^-s (s = MU_SHIFT), (1 - mu) v = v - (v >>> s) per part, in 16
bits (no overflow is possible). eps_m(n) = [e_m(n), (1-mu) eps_m,0(n-1),
(1-mu) eps_m,1(n-1), (1-mu) eps_m,2(n-1)]. eps is zero after a clear.

DCD solver
~~~~~~~~~~

For each (band, microphone) system, with H = 1, Mb = 16 and Nu = 8:

1. r_i = (eps_i.re << 8, -(eps_i.im << 8)) for i = 0 to 3, which is conj(eps)
   at quarter scale. g = 0, k = 0 (alpha = 2^-k), done = 0.
2. Repeat exactly eight times:

   a. Search the eight parts in the order r_0.re, r_0.im, r_1.re, ... r_3.im for
      the largest magnitude (the magnitude of -2^31 is 2^31); the first of equal
      magnitudes wins. It is part c of coordinate p.
   b. Find the smallest k' with k <= k' <= 15 and \|r_c\| > (A_pp >>> (k' + 1)).
      If there is none, set done. Once done, the remaining updates change
      nothing.
   c. Otherwise k = k' and s = +1 if r_c > 0, else -1. Let col_i = A_ip >>> k
      (both parts, after the conjugation of the lower half). For the real part,
      g_p.re += s 2^(15-k) and r_i -= s col_i. For the imaginary part,
      g_p.im += s 2^(15-k), r_i.re += s col_i.im and r_i.im -= s col_i.re. The
      residual wraps modulo 2^32; g cannot overflow (\|g_p\| <= 8). A_pp and
      the negated imaginary part of a conjugated entry are exact (33 bits), and
      only the residual wraps.

Step b replaces the halvings of the reference algorithm: one shifted compare
for each candidate k' finds, in one pass, the alpha that the loop of halvings
would reach.

Coefficient update
~~~~~~~~~~~~~~~~~~

For tap k and side S,

  u = sum over p = 0..3 of x_S(n-p-k) g_p (exact complex products, 30 fraction bits)

  h_m,S,k(n) = sat32(h_m,S,k(n-1) + (u >>> (2 + s))) per part.

With ADAPT = 0, h is left as it is (no write). The error vector eps is still
updated every frame, so adaptation resumes from the current errors when ADAPT
returns to 1.

Decorrelator
~~~~~~~~~~~~

Each band b has a 16-bit phase theta_b (2^16 is a full turn). The left word is
rotated by +theta_b and the right by -theta_b:

  y.re = sat16((x.re c - x.im s + 2^14) >>> 15), y.im = sat16((x.re s + x.im c + 2^14) >>> 15)

with c = cos theta and s = +-sin theta taken from a quarter-wave table
T[i] = round(32767 sin(2 pi i / 256)), i = 0 to 64, indexed by theta[15:8]:
quadrant theta[15:14], index i = theta[13:8], sin = T[i], T[64-i], -T[i],
-T[64-i] for quadrants 0 to 3, and cos theta = sin(theta + 0x4000). A part that
saturates sets STATUS.CLIP. After each reference frame theta_b advances by
DECORR_STEP x (b + 1) modulo 2^16. With DECORR = 0 words pass unchanged and
the phases are held at 0. The decorrelator takes DECORR and DECORR_STEP from
the core shadow registers at the first word of each reference frame, so a
reference frame that leads its microphone frame uses the values in force when it
starts (interface, section Configuration timing, gives when the shadow
registers load). Note that phase 0 is not an identity, because cos 0 is 32767:
a part of magnitude above 0.5 loses one LSB (0x6000 becomes 0x5FFF). A sample of magnitude above 1 (0.75 - 0.75j is 1.06)
leaves the range at some phase, so saturation is part of normal operation.

Slice architecture
------------------

============================ ===================== ===================================================
unit                         module                job
============================ ===================== ===================================================
input capture                aec_slice_in          spine words to u_hist (references) and u_err (microphones)
frame sequencer              aec_frame_ctrl        phases, SRAM clear, clock-gate enables
filter lane                  aec_filter_lane       LANES complex MACs: echo estimate, error, Gram first row
solver                       aec_dcd_solver        DCD, four interleaved contexts, four-cycle loop
update lane                  aec_update_lane       LANES complex MACs: coefficient read-modify-write
result buffer                aec_result_out        sends a kept frame's 32 errors to the merger
memory BIST                  aec_mbist             March C- on all nine macros at once
SRAM wrappers                aec_sram_*            kit macro, BIST multiplexer, chip enable low in shift
============================ ===================== ===================================================

LANES is a parameter of aec_slice (1, 2 or 4); the top does not override it.

Bank clock gates
~~~~~~~~~~~~~~~~

ASAP7 has no flip-flop with an enable, so a register that holds its value
between loads is built as a flop and a hold multiplexer on its D input. Every
bank of such registers at or above the pay-off width (section Size, table
Held registers) is clocked instead through its own aec_clock_gate, inside the
unit that owns it and below the unit's own gate. Narrower banks keep their
multiplexers.

* A bank is a set of registers that load under one condition. Its gate's
  enable is exactly that condition, the OR of every branch that writes the
  bank, formed from the same registers and ports as before, so each bank loads
  in exactly the cycles in which it loaded through its multiplexer. The data
  input keeps only the multiplexers that choose between sources.
* A bank that has a synchronous reset connects the unit's reset to the gate's
  reset input, which opens the gate while reset is asserted. A bank without a
  reset ties that input low, so it holds through reset exactly as before.
* Shift: scan_en opens every gate (the cell's test enable), so every chain
  shifts at every edge. Capture: scan_en is low and each gate follows its
  enable, which is formed from scanned registers, so a capture edge loads the
  bank only where the functional enable is high, as it does in func.
* BIST: the memory BIST drives the SRAMs' own ports through the wrappers and
  never reads a gated bank. The units' gates stay closed while their unit
  idles, as in func.
* Each unit gets the slice's scan_en as a new input for its gates. No slice
  port, no cycle of any port and no RTL of the top change.
  ``make equiv-release-slice`` proves this for the synthesized slice against
  the slice RTL of release 1.1, with scan_en and test_mode low and scan_out
  left out.
* The enable reaches the gate one clock-tree branch earlier than the bank's
  flops see their clock, so its setup is checked at the gate's clock pin.
  ``make check-gates`` times every enable in every mode (setup at SS, hold
  at FF), and traces every gate's test enable to scan_en, since in shift the
  enables matter only through scan_en (review finding G1).
* Every gate in front of a flop with a synchronous reset must open on reset.
  ``make check-gate-reset`` checks this on the netlist (review finding G3).
* The tree builder balances the bank flops with the rest of each unit, and
  the slice's port registers may sit behind bank gates (review finding G4).

Memories
~~~~~~~~

Every wrapper takes one access a cycle. It has separate read and write request
ports, and asserts that they are never both active in one cycle.

=================== ================= ======= ===========================================================
instance            macro             size    content and address
=================== ================= ======= ===========================================================
u_coef0..u_coef5    fakeram_256x128   256x128 {h_left, h_right} of one tap, each {re32, im32}; tap k of
                                              microphone m in macro (m + k) mod 6 at {band, m, k div 6}
u_hist              fakeram_256x64    256x64  {x_left, x_right} of frame n at {band, n mod 64}
u_gram              fakeram7_128x64   128x64  G entry e of band b, buffer n mod 2, at {b, n mod 2, e}
u_err               fakeram7_256x32   256x32  eps at {0, band, m, i}; microphone samples at
                                              {1, 0, buffer, band, m}; errors at {1, 1, buffer, band, m}
=================== ================= ======= ===========================================================

Word layouts (most significant first): a coefficient word is
{hL.re, hL.im, hR.re, hR.im}; a history word {xL, xR}; a Gram word {re, im}.
52 of the 64 history slots are live (frames n to n-51). The coefficient map
places consecutive taps of one microphone, and the same tap of consecutive
microphones, in different macros.

Frame processing
~~~~~~~~~~~~~~~~

A slice starts frame n when microphone frame n and reference frame n are both
complete in its memories and frame n-1 is finished. Cycle counts are for
LANES = 1, the value the slice is built with, and are counted from the RTL's
schedule (section Frame latency gives each step).

============= ======================================================== ===================
phase         work                                                     cycles
============= ======================================================== ===================
Gram          four bands, 27 cycles each                               108
filter        per band, tap-outer and microphone-inner: one history    3,115
              read per tap, one coefficient word per cycle (4 x 48 x
              8 x 2), a flush pass and the last error writes
solve, update eight groups (band, microphones 0-3 or 4-7); the solver  8 x 1,614
              loads R and eps (21), runs 8 updates in four interleaved
              contexts (37), then the update lane uses g for 192 words
              (1,555), and the group is released (1)
total         with one idle cycle between frames                       16,136
============= ======================================================== ===================

At LANES = 2 the filter and update steps halve, which gives about 8,480
cycles (run 01). The counts above leave out the merger's reads of the error
memory, which lengthen slice 0's period to 16,168 (section Frame latency).

The four systems of a group share the band's R and are interleaved
round-robin, so the four-cycle update loop (residual read, maximum search,
compare, write-back) is full every cycle. The solver holds its four g until the
update lane has used them, so no memory holds the 32 solutions. The update lane
reads coefficient words on even cycles and writes each back an odd, fixed number
of cycles later, so a read and a write never meet in one macro at LANES 1, 2 or
4. A delay that is only not a multiple of 4 collides at LANES = 4.

The errors are complete after the filter phase. A kept frame's errors then
wait in u_err for the merger. A slice takes the next frame's samples while it
processes the current one, so under back-to-back input the frame period is the
processing time: 16,168 cycles at LANES = 1 (bench). The slice unit test
gives at most 16,168, 8,480 and 4,636 cycles at LANES = 1, 2 and 4 (run 16).
The latency of a frame against the specification's 20,000-cycle
limit is derived in "Frame latency" below.

Frame latency
~~~~~~~~~~~~~

A frame's latency runs from the cycle in which the later of its two inputs
takes the frame's last word to the cycle in which mic_out passes the frame's
last word. The specification's limit is 20,000 core_clk cycles. We derive it
for LANES = 1, the value the slice is built with, in core_clk cycles.

At LANES = 1 the schedule is made of these steps:

=================== ======= =====================================================
step                cycles  made of
=================== ======= =====================================================
input path          13      measured, reference word at the port to slice 0's
                            frame start
filter phase        3,223   Gram 4 x 27, taps 4 x 48 x 8 x 2, flush pass 16,
                            pipeline and the last band's error writes 27
group load          21      16 eps reads and their return
group solve         37      the solver's fixed 36-cycle run
group update        1,555   prologue 8, 4 x 48 words of 8 cycles, write-back 11
group release       1
processing period   16,136  filter phase, 8 groups of 1,614, one idle cycle
merger              339     from slice 0's filter end to the frame's last word
=================== ======= =====================================================

The steps wait for each other as follows:

* A slice starts a frame when the frame is complete in it and the previous
  frame is finished. It holds two microphone frames. The microphone port
  takes word 0 of frame n only when every slice has finished frame n-2, so no
  word of a frame, padding included, waits for a credit once word 0 is in.
  The credit of a slice in spine column c reaches the port c + 2 cycles after
  that slice starts frame n-1. The reference stream may lead by one frame
  (interface, section "Audio streams").
* The errors of a frame are complete when its filter phase ends. The merger
  then requests slices 0 to 7 in turn, each only after the previous slice's 32
  words are in its FIFO. A slice in spine column c (slice k is in column k mod
  4) takes 39 + 2c cycles, which is 32 words and a round trip of 7 + 2c. The
  first request leaves 3 + c cycles after the slice's filter phase ends, so the
  whole frame takes 3 + 336 = 339 cycles from slice 0.
* The error SRAM serves input capture first, then the result buffer, then the
  filter lane and the solver loader. A result read that meets a group load
  delays it by up to 32 cycles. In slice 0 the merger's read always meets the
  first group's load, which makes its period 16,168. Other slices can meet it
  too, so we use 16,168 for every slice.
* Capture of the next microphone frame can take up to 32 cycles in each slice
  from the result reads, or from the last error writes of the filter phase.
  We call the sum over the slices X, which is at most 8 x 32 = 256.
* No other macro is shared on the way. The coefficient and Gram macros serve
  one unit at a time, and a reference pair waits for the history macro rather
  than the reverse.

A frame that finds the slices idle takes the input path, one filter phase and
the merger. With a reference word last, slice 0 started 43 cycles before the
last input, which gives 3,223 + 339 - 43 = 3,519. With a microphone word last
the bench measures 3,319.

A frame whose last input arrives while the slices still process frame n-1
waits one period. Let G be the cycles from slice 0's start of frame n-1 to the
last input of frame n. Then

  L = 16,168 + 3,223 + 339 + X - G = 19,730 + X - G

Slice 0 sets the worst case. For a later slice the merger has fewer slices
left (39 + 2c cycles each), which outweighs its smaller G (8 reference words or
32 microphone words a slice). G depends on the input order:

================================================ ============ ============
last input of frame n                            G            L, X = 0
================================================ ============ ============
microphone word 255, reference leading           at least 257 at most 19,473
microphone frame cut short to its first word     2            19,728
reference word 63, microphone leading            107          19,623
reference frame cut short to its first word      44           19,686
================================================ ============ ============

* Microphone last. Word 0 of frame n enters the port only after every slice
  has finished frame n-2, at the earliest 2 cycles after slice 0 starts frame
  n-1. All 256 words must then pass the port, so G is at least 257.
* Short microphone frame. A frame that ends on its first word has G = 2 when
  slice 0 is the last slice to free its credit. Its padding is made inside
  the core and enters the slices within about 260 cycles, long before they
  finish frame n-1.
* Reference last. The microphone may lead by two frames, so both microphone
  frames can wait in the slices while the reference stream is behind. Slice 0
  starts frame n-1 13 cycles after the port takes reference word 7, and 56
  words of that frame and 64 of frame n still have to pass the port, so
  G = 120 - 13 = 107.
* Short reference frame. A reference frame that ends on its first word is
  taken right after the previous one, so G = 57 - 13 = 44. Its padding is made
  inside the core and is not input.
* Stalled reference words. If the reference words wait ahead of the router
  before the last input, because ref_out is held or because microphone words
  take turns with them, the port can run up to 13 words ahead (input FIFO 4,
  framer 1, decorrelator 8) instead of the 7 in flight at full rate. This
  shortens G by at most 6. A hold of ref_out after the last input is the
  neighbor's (table below).

A microphone frame cut short to its first word sets the worst case. With
X = 256 its latency is at most 19,728 + 256 = 19,984 cycles, 16 cycles (0.08%)
inside the limit, and the mic_lead run reaches it. With the microphone frame
at full length and a stalled short reference frame last, it is at most
19,686 + 6 + 256 = 19,948 (0.26%), and with both frames at full length 19,885
(0.6%).

The other conditions change this as follows:

=========================== ===========================================================
condition                   effect
=========================== ===========================================================
ADAPT = 0                   none, because the update lane runs every word and only
                            skips the write
register write at a frame   none, because the shadow registers load beside word 0 and
start                       no stream waits for them
BIST entry                  none for a frame that the merger has begun by the time the
                            slices are idle. Kept frames that it has not begun then are
                            discarded (BIST_DISCARD) and are not returned. After the
                            run the slices are empty.
mic_out backpressure        cycles after the last input with mic_out_valid high and
                            mic_out_ready low are the neighbor's and are not counted.
                            Frames dropped by the keep rule are not returned.
ref_out backpressure        cycles after the last input with ref_out_valid high and
                            ref_out_ready low are the neighbor's and are not counted,
                            because the slices' reference words wait behind the
                            playback FIFO
rst_n                       frames in progress are lost and not returned
=========================== ===========================================================

The adapt_off and registers runs of the testbench show the same phase lengths
as the workload run.

Note that earlier backpressure can move result reads onto the loads that
frame n waits for. A kept frame finds at most one earlier kept frame
undelivered, so only one frame's reads can meet those loads, and the 16,168
already holds them.

The derivation matches the testbench:

============ ======== =========================================== ======= ========
run          frame    last input                                  derived measured
============ ======== =========================================== ======= ========
workload     0        microphone, slices idle                             3,319
workload     2        microphone                                  19,244  19,244
workload     3        microphone                                  19,276  19,276
workload     4        microphone                                  19,308  19,308
workload     5        microphone                                  19,344  19,344
mic_lead     3        reference, one idle source cycle            19,622  19,622
mic_lead     2 (b)    microphone frame of one word, slice 7 last  19,437  19,437
mic_lead     2 (c)    microphone frame of one word, slice 0 last  19,984  19,984
============ ======== =========================================== ======= ========

In the workload run slice 3 sets the latency. Slices 0 to 3 meet the merger's
read in their first group load and slices 4 to 7 do not, so slice 3 falls 32
cycles behind slices 4 to 7 in every period. From slice 3 the merger takes
3 + 3 + 213 = 219 cycles. Slice 7 frees its credit last, and the port takes
word 255 about 260 cycles after slice 7 starts frame n-1. Counted from slice
3's start of frame n-1, G is 366, 334, 302 and 266 for frames 2 to 5, which
gives 16,168 + 3,223 + 219 - G. In the mic_lead run the source leaves one idle
cycle between the two reference frames, so G is 108.

The mic_lead run then resets the core and plays the short_mic case (b in the
table above). Slice 7 starts frame 0 about 4,000 cycles after the
other slices, so it frees its credit for frame 2 last. The port takes the
single word 5 cycles after slice 7 starts frame 1. From slice 7 the merger
takes 3 + 3 + 45 = 51 cycles, which gives 16,168 + 3,223 + 51 - 5 = 19,437.

After a third core reset the run plays the short_mic case with the input that
the derivation names as worst (c in the table above):

* The slices start frame 0 behind the reference words, slice 7 59 cycles
  after slice 0. At 16,168 cycles for slice 0, slice 7 would finish frame 0
  last.
* The bench sends slice 0's words of frame 1 when frame 0 begins to leave
  mic_out. They meet the merger's read of slice 0, which holds the first group
  load back by another 32 cycles. Slice 0 then takes 16,200 cycles for frame 0
  and finishes it 5 cycles after slice 7.
* The port takes the single word of frame 2 two cycles after slice 0 starts
  frame 1, so G = 2.
* The bench sends each slice's 32 words of a frame 3 when that slice's first
  word of frame 2 leaves mic_out. In every slice they meet the result read,
  which then takes 64 cycles instead of 32, so X = 256. Frame 3 has no
  reference frame and is never processed.

Frame 2 takes 16,168 + 3,223 + 339 + 256 - 2 = 19,984 cycles, and the run
fails on any other figure. In slice 0 the padding of frame 2 meets the first
error SRAM accesses of frame 1's filter phase (the first band's samples and
eps shift) for 32 cycles. These need to be done only by the end of the first
band's taps, so slice 0's period for frame 1 stays 16,168.

Every bench run checks every frame's latency against 20,000 cycles and prints
its worst frame (19,984 in the mic_lead run, 19,344 in the workload run). The
values of G and X were read from the same runs at the ports, at the slices'
sequencers and at their error SRAMs. No bench run has a short reference frame
as the last input or a stall of the reference words ahead of the router. Their
derived worst, 19,948 cycles, is below the measured one.

Top level
---------

============================ ===================== ===========
unit                         module                clock
============================ ===================== ===========
stream inputs                aec_stream_in         core_clk
decorrelator                 aec_decorrelator      core_clk
router, frame pairing        aec_router            core_clk
spine register stage         aec_spine_stage       core_clk
output merger and FIFO       aec_merge             core_clk
playback FIFO                aec_ref_out           core_clk
register file and port       aec_regfile           cfg_clk
TAP                          aec_tap               tck
BIST control                 aec_bist_ctrl         core_clk
reset synchronizer           aec_reset_sync        each
two-flop synchronizer        aec_sync              each
clock gate                   aec_clock_gate        each
============================ ===================== ===========

The merger pulls slice k's 32 errors only after slice k-1's, so the output is
band-major whatever order the slices finish in. The keep-or-drop decision for
an output frame is made once, by the router, when the frame's first word
enters, and travels with the frame's words (smp_keep), so every slice stores or
drops the same frames.

Clocks, resets and modes
------------------------

============ ====== ======== ============================
clock        pin    period   domain
============ ====== ======== ============================
core_clk     west   1.25 ns  slices, datapath, BIST
cfg_clk      west   10 ns    register file
tck          west   20 ns    TAP
============ ====== ======== ============================

The three clocks are asynchronous. Every crossing goes through aec_sync (two
flops) or a handshake built from it.

======== ======== ========== =========================================
mode     scan_en  test_mode  clocks
======== ======== ========== =========================================
func     0        0          as above
shift    1        1          all three at 10 ns, in phase from the tester
capture  0        1          as in func
bist     0        0          as in func, BIST engines running
======== ======== ========== =========================================

* rst_n and cfg_rst_n are asserted asynchronously and released through
  aec_reset_sync. Logic behind them uses synchronous reset, because no ASAP7
  scan flop has an asynchronous reset. In test_mode the synchronizers are
  bypassed from the pin.
* Every aec_clock_gate ORs its domain's synchronized reset into the enable, so
  flops behind a closed gate still see their reset. Reset must be held for at
  least four core_clk edges.
* Release 1.2 (rtl/) needs a power-up rule: rst_n and cfg_rst_n are asserted
  together with both clocks running, and each is held for at least four edges
  of its own clock while the other is also asserted before either is
  released. Its request synchronizer of the configuration handshake (core_clk
  side) has no reset, so a core released before cfg_clk has reset the request
  flop can load an unknown configuration into its shadow registers (review
  finding S15). Release 1.3 drops the rule (section Register port reset
  crossing below).
* The synchronized core reset is staged along the spine, one registered copy a
  column, so column k enters and leaves reset k cycles after the west column,
  and a slice's logic one cycle after its column (the slice's pin register).
  The reset keeps its width at every stage. A slice holds the chip and write
  enables of its SRAMs low while its reset is asserted; the SRAMs are cleared
  after every reset anyway. The stream ports' readiness has a
  reset synchronizer of its own near the pins, so both inputs stop taking words
  at the asynchronous assertion of rst_n.
* The TAP state, instruction register and MBIST_CTRL update stage are reset
  asynchronously by trst_n and are kept out of the scan chains; the TAP is the
  test controller. The instruction register resets to IDCODE (IEEE 1149.1), so
  Shift-DR straight after reset reads 0x1AEC_0001. aec_bist_ctrl starts a run only on a 0 to 1 change of the
  synchronized START that it sees after its own reset.


Register port reset crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 changes the top by an ECO (eco/rtl.patch on a copy of rtl/, laid
into release 1.2's routed top). Each side of the configuration and clear
handshakes is held in reset while either domain is in reset. The core_clk side
takes the cfg domain's synchronized reset through a two-flop copy
(u_cfg_reset_sync), and the cfg_clk side takes the core's through another
(u_core_reset_sync). Both synchronized resets assert without a clock from the
moment their pin falls, so the copies are known after two edges of their own
clock, which every domain gets while its own reset holds. The copies assert
and release synchronously to their own clock. The source side is not ready
while it is held. The cfg side sees a core reset only if it spans two cfg_clk
edges. A shorter one can pass it unseen, and the core then takes again the
whole word that the source holds, as release 1.2 did (review E2). The source
side still takes its own cfg reset as it asserts, as in release 1.2, so a
cfg_rst_n that falls within the setup window of a register write's edge can
leave a part-written word in the source. The core may take it and use it at
frame starts until the defaults arrive after the reset (review E3).

* While the cfg domain is in reset, the core takes no configuration and no
  clear. It keeps running on its shadow configuration. A core that has not
  taken a copy since its own reset keeps mic_in_ready and ref_in_ready low
  until the cfg domain leaves reset and the defaults arrive.
* While the core is in reset, the register port works as usual and written
  values are kept. The configuration is sent, and pending STATUS clears go
  out, once the core has left reset. STATUS reads 0 until then, because the
  pending clears mask it.
* A reset of one domain alone does what release 1.2's did. After rst_n the
  core takes a fresh copy of the registers before it opens the streams. After
  cfg_rst_n the core takes the defaults at its next frame start, and STATUS
  is cleared.
* A register write in the first cfg_clk cycle after cfg_rst_n's release is
  acknowledged and reaches the core with the next copy. A stream word in the
  first core cycle after the SRAM clear is taken, because the first copy
  arrives long before the 256-cycle clear ends. The cfg side leaves its hold
  three cfg_clk edges at most after the core's reset ends, toggles the
  request on the next edge, and the core sees the toggle three core_clk edges
  later, about 45 ns or 36 core cycles at most. The review bench's
  long_core_reset run measures 24 core cycles.
* At power-up rst_n and cfg_rst_n must overlap: each must be asserted before
  the other is released, as a power-on reset that drives both pins gives.
  They can then be released in any order, with either clock stopped or
  running, and each must stay asserted for four edges of its own clock, as
  the clock gates need (above). A core released before cfg_rst_n is first
  asserted can take a configuration that nobody wrote, because nothing can
  tell a cfg reset synchronizer that powered up released from one that was
  reset (review E1). trst_n must be asserted at power-up, or tms held high
  for five tck edges (IEEE 1149.1).

The ECO adds four flip-flops (DFFHQNx1, not scanned) and the gates that join
the copies into the handshakes' resets and the clear handshake's ready. In
test_mode each side takes only its own domain's reset, so the copies drive
nothing in shift or capture. They stay out of the scan chains, and the chains,
the scan chain file and the tester's patterns are those of release 1.2. The
copies' own stuck-at faults are not tested by scan. A functional test finds
them: with each of the eight faults (each flop's output held at 0 or at 1) at
least one power-up run fails (``make powerup-stuck``, project checks, section
Register port power-up). A copy held at 0 holds its side in reset, so no
configuration ever reaches the core, and every run fails. A copy held at 1
gives release 1.2's behaviour on its side, which only the runs that release
the resets out of order show (two to four of the 17), so a tester would need
such a power-up sequence to find it. The copies have no reset
of their own and act on the handshakes as data, so the ECO adds no
asynchronous reset path and no recovery or removal check.

The other crossings of the top at power-up need no change:

* The BIST start and select synchronizers (core_clk) copy the TAP's
  MBIST_CTRL update stage, which trst_n resets without a clock. The copies
  settle during the core's own reset, the start needs a 0 to 1 change seen
  after that reset, and the select is taken only after a start.
* The status synchronizer (cfg_clk) copies the core's sticky STATUS bits,
  which are unknown until the core has been clocked in reset. The register
  file masks every bit with its pending clears from cfg_rst_n until the clear
  has reached the core, which the ECO holds back until the core has left
  reset, so a STATUS read never returns the copy's power-up value.
* The TAP's busy and done synchronizers (tck) copy registers of aec_bist_ctrl.
  They reach only the MBIST_STATUS capture. Read before the core has been
  clocked in reset, it returns the copies' power-up values. No control of
  the TAP or of the core depends on them.

Size
----

The requirements estimate 26,000 cells a slice and 16,000 at the top (224,000
in all), with two multiply-accumulate lanes a slice. The design is larger, and
runs at LANES 1:

============ ============ ============ ==========================================
level        synthesized  routed       note
============ ============ ============ ==========================================
aec_slice    35,643       41,138       taps, tree and hold buffers included
aec_top      15,887       38,855       release 1.3, the ECO's top; hold buffers
                                       included, slices not counted
all levels   \-           300,981      eight slices and the top, logic cells only
============ ============ ============ ==========================================

The counts are from the sign-off of run 13, the release of 1.3 (the count in
all levels is 8 x 35,637 + 15,885 logic cells, without taps and fill).
Release 1.2's top (run 12, and rebuilt unchanged in run 13) counted 15,897
synthesized and 38,843 routed, and 300,991 in all. The ECO's resynthesized
top is 10 cells smaller with its four new registers, and its routed top has
13 cells added and 1 removed. Release 1.1
(run 11) counted 40,805 and 45,634 in the slice, 35,591 routed in the top and
341,727 in all. The bank clock gates took the slice's hold multiplexers out
(section Held registers). The top's RTL has not changed, but its layout on the
new slice needed more hold buffers (run 12). The first synthesis (run 01)
measured why the slice is large: the DCD solver alone is about 14,000 cells
with 2,804 flops, because ASAP7 has no enable flop and every held register
cost a multiplexer. The slice came to 45,239 cells at LANES 1, 51,914 at
LANES 2 and 68,297 at LANES 4, so we took LANES 1, the nearest to the
estimate, which the requirements accept. The locked size limits are a
ceiling at twice each estimate (52,000 and 32,000 cells), since the
requirements call their counts estimates and synthesis settings alone move a
count by half.

Held registers
~~~~~~~~~~~~~~

``make held-registers`` (``scripts/held_registers.py``) finds, in a
synthesized slice, every flop whose D input returns its own stored value
while one net (or two) is inactive, and groups the flops by that hold enable.
The table is from the synthesized netlist of run 11 (release 1.1), before the
bank clock gates:

=============================== ====== ====== ===========
unit                            flops  held   hold mux um2
=============================== ====== ====== ===========
u_solver                        2,837  2,272  347.2
u_filter (lane)                 1,864  1,222  170.2
u_filter.u_gram_update          792    769    102.7
u_filter.u_eps                  633    624    98.7
u_update                        1,696  612    101.2
u_in                            204    175    25.2
u_load                          129    119    15.1
u_ctrl                          62     50     12.0
u_result                        48     39     6.4
u_mbist                         44     32     6.9
pin registers                   88     0      0
all                             8,397  5,914  885.6
=============================== ====== ====== ===========

Hold multiplexer area is the area of the cells between a flop's output and
its D input that serve no other flop, so an AND-OR cell that also carries the
new value counts in full, and the figure is an upper bound. A gate costs one
ICGx1 (0.262 um2) and the BUFx12 that the layout puts on every gated clock
net (0.233 um2), 0.496 um2 in all. Over the 5,914 held flops a multiplexer
costs 0.150 um2 a flop (0.151 with the buffers that fan the enable out), so a
gate pays off from 4 flops (w = floor(g / a) + 1). Every bank of 4 bits or
more is gated (section Bank clock gates). Narrower banks keep their
multiplexers: the state registers, 1-bit flags and 2- and 3-bit counters and
fields listed with each unit in the RTL. By its own figures, 12 groups of 2 or
3 flops would pay off at their width, with at most 0.13 um2 each (1.2 um2 in
all), which is within the table's upper bound, and 2 groups of 4 flops in
u_load (its entry counters) would pay off only at 5. We hold to the one
pay-off width for all.

The synthesized slice of run 12, with the gates, has 202 flops left that hold
through a multiplexer by this test (31.8 um2), none in a group of 4 or more;
135 of them are accumulators (BIST fail flags, solution entries), whose D
returns the stored value only when the data added is zero. Every group of
run 11 follows:

.. include:: held_registers.rst

Routed top by class
~~~~~~~~~~~~~~~~~~~

The top grows from 15,897 synthesized cells to 38,843 routed. ``make
size-top`` (``scripts/size_classes.tcl``) sorts every cell of a routed top into
exactly one class by the instance name and master that the flow gives it, and
fails on a cell that fits no class or more than one. Synthesized cells are the
ones whose names stand in the synthesized netlist. They are split by how their
master changed: not at all, by the floorplan's scan swap alone, or by repair
(drive or flavor) after it. The figures below are from its run on the routed
database of run 12 (``build/checks/size_top/classes.txt``), with run 11's
in the text where they differ.

=================================== ======================================== ======== ====== =========== =======
class                               named                                    cells    share  west column spine
=================================== ======================================== ======== ====== =========== =======
synthesized, unchanged              synthesis                                6,364    16.4%  4,262       2,102
scan flops, swap only               synthesis, floorplan swap                112      0.3%   52          60
scan flops, resized after the swap  synthesis, floorplan swap                6,600    17.0%  3,616       2,984
logic, resized                      synthesis                                2,586    6.7%   1,618       968
clock gates                         synthesis (``ICG`` masters)              128      0.3%   80          48
tie cells                           ``TIE`` masters                          125      0.3%   8           117
clock trunk and roots               ``clk_trunk_*``, ``clk_tap_<n>``,        22       0.1%   2           20
                                    ``clk_west_root``, ``clk_spine_root_*``
clock tree buffers                  ``clkbuf_*``                             1,080    2.8%   548         532
clock delay cells                   ``clk_*_delay*``                         542      1.4%   399         143
hold buffers                        ``hold<n>``                              5,243    13.5%  2,446       2,797
port buffers                        ``port_buffer<n>``                       66       0.2%   66          0
design repair                       ``load_slew``, ``max_length``, ``wire``  11,860   30.5%  1,644       10,216
setup repair                        ``rebuffer``, ``split``, ``gain``,       4,103    10.6%  996         3,107
                                    ``clone``, ``remap``
scan lockups                        ``scan_lockup_*``                        12       0.0%   5           7
all logic cells                                                              38,843   100%   15,742      23,101
=================================== ======================================== ======== ====== =========== =======

The eight slices, 5,228 taps and 174,071 fill and decap cells are not
counted. Repair took 105 of the 15,897 synthesized cells out of the layout,
so the top gained 23,051 added cells, and the four repair classes make 21,272
of them. Against run 11 the top gained 3,252 cells, 2,638 of them in design
repair and 571 hold buffers, most on the band routes between the spine and
the slices (below). We have not separated how much of that comes from the
slices' pins, which now spread over their stretch of the spine edge, and how
much from the clock tree set again on global routes (run 12). The spine
column counts every cell east of the west column, since no cell lies in the
channels between slices or in the edge margins.

The script also follows every repeater through its buffer tree, up to the
cell or port that drives it and down to every pin that it reaches. A tree
that touches a slice's band pins (``smp_*``, ``res_*``) or a spine stage is on
a band route, else one that touches a stream port is on a stream route. It is
on a test route when its root is a test port or unit, or when it reaches test
pins alone. Otherwise a tree that touches the register units or the slices'
``ctl_*`` and ``sts_*`` pins is on a config route, one that touches a reset is
on a reset route, and every other tree is internal to the top's logic.

================ ====== ====== ===== ====== ===== ========
class            band   stream test  config reset internal
================ ====== ====== ===== ====== ===== ========
hold buffers     1,356  531    1,546 734    0     1,076
port buffers     0      32     0     0      0     34
design repair    6,571  188    1,447 154    6     3,494
setup repair     1,903  185    541   18     6     1,450
logic, resized   319    50     71    60     6     2,080
================ ====== ====== ===== ====== ===== ========

Each tree is measured from its root to its farthest load (half perimeter).
One column pitch of the strip is 324 um (a slice and a channel).

================ ========= ========== =========== ==========
class            < 50 um   50-200 um  200-400 um  > 400 um
================ ========= ========== =========== ==========
trees            3,409     938        625         24
hold buffers     4,172     910        161         0
design repair    2,165     3,079      5,871       745
setup repair     487       1,375      1,790       451
================ ========= ========== =========== ==========

The floorplan sets these classes:

* The slices, taps and fill follow from the rows and the tap distance.
* The clock trunk follows from the strip's length at a 200 um repeater pitch.
* The 1,400 um strip sets the repeaters on long trees. Trees over 200 um,
  most of a column pitch, carry 6,616 design-repair and 2,241 setup-repair
  buffers, and the band routes alone carry 9,830 repeaters.
* The spine holds 10,216 of the 11,860 design-repair buffers and 3,107 of
  the 4,103 setup-repair buffers. Hold buffers split about evenly between the
  spine and the west column.
* The west column holds two thirds of the unchanged synthesized logic, every
  port buffer and the roots of the trunk and of the west tree.

Design repair is the largest class. More than half of it (6,571) is on band
routes, and 6,616 of its buffers sit in trees over 200 um. These are the nets from
one spine stage to the next and on to the slices, which repair cuts into
short pieces to hold the kit's slew limit. At placement, repair sizes those
pieces for the kit's average signal wire (32.3 ohm/um in its settings),
against 11.9 and 12.5 ohm/um on M6 and M7. Routing the spine's band nets on
M6 and M7 and repairing them at those layers' resistance should let each
buffer drive a longer piece, and shrink setup repair with it. We have not
tried it. On the routed top of run 10, before the power grid took half of
M7, the script gave 36,587 cells, 9,121 of them design repair and 5,349 setup
repair.

Outlines and RTL freeze
-----------------------

The RTL is frozen as it stands in commit ``710a997``, the last commit that
changed ``rtl/``. The whole sign-off runs of run 09 called for two changes
before it: BIST BUSY leaves a register before it crosses into tck (review
finding S11), and the RTL's assertions arm only once their reset has been
seen (S12). From here an RTL change needs a reason from a report, a review
finding or a failing test, and the finding goes into the design review.

Changes since the freeze:

* The TAP's instruction register resets to IDCODE instead of BYPASS (review
  finding S8).
* The microphone port takes word 0 of a frame only when every slice has room
  for it (review finding S14, section Frame latency), so a short microphone
  frame meets the latency limit.

Both changes are in the top's RTL (``aec_tap`` and ``aec_router``), so the
slice and its views are unchanged and only the top is built again (run 10).

* Release 1.2: every held register bank of the slice of 4 bits or more sits
  behind its own clock gate (section Bank clock gates, review findings G1 to
  G6). The reason is area and power: 5,914 of the slice's 8,397 flops held
  their value through multiplexers of 885.6 um2 (section Size, Held
  registers), and the requirements ask for clock gating throughout. The
  change is in the slice's units alone. Every slice port keeps its cycle
  timing, and every run of the testbench gives the same log as release 1.1's.
  The top's RTL is unchanged.

The floorplan at 53% gives these outlines. Release 1.2 took them from run
08's (315.90 x 105.30 um and 1415.88 x 235.98 um) to run 12's, since the
bank clock gates shrank the slice's cells and the floorplan sizes the core
from them, and they are to be held from now on:

============ ========================== ===================== ============
level        die                        core                  utilization
============ ========================== ===================== ============
aec_slice    311.04 x 103.68 um (3:1)   308.88 x 101.52 um    53.1% routed
aec_top      1396.44 x 232.74 um (6:1)  1392.12 x 228.42 um   82.9% routed
============ ========================== ===================== ============

The slice core is sized from the synthesized cell area plus the scan swap,
6% of growth to the routed layout and two hold buffers on each of the 1,017
SRAM inputs, over 53%. The top's die follows from the slice with the west
column, spine and channels of the floorplan.
