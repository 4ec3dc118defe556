Run 16: figures for the interface and the specification
=======================================================

Three statements of the notes were false of the design, and several
behaviours that an integrator or a testbench writer needs were not stated.
Run 16 reads the RTL for each and measures what can be measured, so that the
specification and the interface note give the design's behaviour. No RTL,
constraint, layout script or sign-off input changed, and no test was added:
the monitors and the directed bench below were scratch files in the build
folder and were not kept. The design is commit ``c14a922`` (release 1.3); the
runs were made on commit ``76139da``.

================================================ ===== ========
step                                             start minutes
================================================ ===== ========
``make model-check``                             18:26 1.0
slice unit test at LANES = 1, 2 and 4            18:28 0.5
the 12 bench runs with a scratch monitor bound   18:40 0.8
scratch directed bench, 153 reference offsets    18:46 0.5
================================================ ===== ========

Times are of 2026-12-23. The unit tests were built and run as ``make unit``
builds them (``mk/unit.mk``), each at one LANES value. The bench runs used the
bench's own sources, options and seed (``tools/sim.mk``) with one extra bound
module.

Statements that were false
--------------------------

Shadow registers before the first microphone frame. ``aec_core_regs`` loads
the shadow registers when ``frame_start || (config_valid && !running)``, and
``running`` is set by the first microphone frame start after a core reset.
Until then every configuration copy is loaded as it arrives, so a reference
frame that leads the first microphone frame is decorrelated with the latest
write. The interface (section Configuration timing) now says so, and the
specification's Decorrelator section points to it. The case that showed this
(DECORR_STEP written between reference frames 0 and 1, before any microphone
word) was not simulated again here; the RTL line above is what the notes now
follow.

Latency under ref_out backpressure. ``aec_top`` offers the router a reference
word only when the playback FIFO can take it too (``ref_valid =
decorrelated_valid && playback_ready``), so a hold of ref_out after the last
input keeps the frame's reference words from the slices for as long as it
lasts. The specification's table of conditions now counts those cycles as the
neighbor's, as it does for mic_out, and the bullet on stalled reference words
covers only stalls before the last input. The README's latency row and the
project checks' section Frame latency state the rule and that the bench leaves
out only mic_out's held cycles, so its figure is never below the rule's. No
bench run holds ref_out after a frame's last input.

Frame period at LANES = 4. The slice unit test gives, at the end of each
build::

    LANES 1: frame period 16168, latency 32271, errors after 19358 cycles, R4 collisions 0
    LANES 2: frame period 8480, latency 16895, errors after 10126 cycles, R4 collisions 0
    LANES 4: frame period 4636, latency 9207, errors after 5510 cycles, R4 collisions 0

Each run passed (52 frames, 49 result frames checked). The periods alternate
between 16,136 and 16,168, 8,448 and 8,480, and 4,604 and 4,636 from frame to
frame; the larger figure of each is the one the specification now gives. The
old "about 4,300" was an estimate from halving the phases.

Behaviour now stated
--------------------

Keep rule. The router decides keep or drop when the new frame's word 0 is
taken from the framer (``mic_first``), from the registered count of kept
frames whose last word has not left mic_out (``frame_delivered`` is the
handshake of mic_out's last word). Word 0 reaches the router 2 cycles after
mic_in takes it when nothing waits ahead of it. At most three words wait
ahead of it: the framer's output register and two in the 4-word input FIFO,
because the router takes a microphone word at least every other cycle (the
reference words alternate with it) and the FIFO's registered ready then keeps
it at three words or fewer. Each waiting word costs at most 2 cycles, so the
decision comes 2 to 8 cycles after mic_in takes word 0, and a last word that
leaves mic_out 2 to 7 cycles after that take may count either way. Measured:

- in the 12 bench runs, 91 microphone frames reached the router 2 or 3 cycles
  after the port took word 0; no delivery fell in the window of any run;
- the directed bench sends microphone frames 0 and 1 at full rate and the
  first two reference frames at full rate from D cycles after the streams
  open, for D = 100 to 252. The delay was 8 cycles in 123 of the 153 runs and
  never more; the others gave 2 to 7.

STATUS event times. The framing bits are registered from the port's take of
the word that shows the error and enter STATUS at the next edge: 1 cycle in
every case of the framing and mic_lead runs (all four bits). OVERRUN is
registered at the keep decision and enters STATUS one edge later, so 3 to 9
cycles after mic_in takes the dropped frame's word 0; the backpressure run
shows 3. CLIP is set at the edge after the router takes the word, which enters
the playback FIFO at that take and leaves ref_out no earlier than two edges
later; in the decorr run the bit was set 2 cycles before the word left.

Other statements, each read from the RTL:

- three reference frames a slice: ``aec_frame_ctrl`` gives the reference
  credit while ``ref_started - frame < 3``;
- res_data order: ``aec_result_out`` reads the error buffer at word index
  {band, microphone}, the address at which the filter lane writes the errors;
- res_req: the slice registers it at its pin, and ``aec_result_out`` accepts
  it only when a complete kept frame is stored (res_avail high in that cycle)
  and it is not reading a frame; the read ends with the grant of word 31, two
  cycles before res_last rises;
- sts_busy: ``aec_frame_ctrl`` drives it from the sequencer's state and the
  started-but-unprocessed frame counts only, so errors waiting for res_req do
  not count;
- decorrelator phases across BIST: the phase registers of
  ``aec_decorrelator`` reset only with the core reset, and the BIST controller
  does not reach them;
- the 80-word bound: the input port takes a discarded word of a long frame
  without pushing it into its FIFO, so those words are not bounded, while
  padding is made by the framer and holds a place in the path like a word.

Echo removal. ``make model-check`` passed 17 of 17; its R1 line::

    PASS  R1 convergence, 400 frames of white noise, mu = 0.5: error 20.9 dB below the microphone (limit 20 dB); microphone 1.02e-02, error 8.26e-05 over the last 10 frames

The specification's Algorithm section gives this figure as an example and
promises none: the output is the reference model's, bit for bit.

What was not done
-----------------

- The two cases that showed the false statements (the shadow load before the
  first microphone frame, and a frame 20,330 cycles late with ref_out held
  after its last input) were not simulated here.
- The 8-cycle bound of the keep decision rests on the reasoning above and on
  the sweep reaching it, not on a proof.
- No sign-off was run: no input of any configuration changed, and the
  figures of run 13 stand.

CI (``.ci/run`` on a fresh clone of ``c8e046f``, the commit of this record,
with HOME unset) passed 17 of 17 steps in 86.9 minutes, alone on the machine
after the scratch runs above; the function steps' coverage took 661 s of
it.
