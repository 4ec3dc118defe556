Memory BIST
===========

Each slice has a March C- engine (``aec_mbist``) that tests its nine SRAM
macros at once, and all eight slices run together, so one run covers the 72
macros of the design. A run is started and read through the IEEE 1149.1 TAP at
the top (``aec_tap``). The BIST controller (``aec_bist_ctrl``) drains the
streams first, runs the engines at the core_clk rate and gathers their
results, and each slice clears its SRAMs afterwards. The chip-level TAP of the
SoC keeps the boundary-scan instructions, so this TAP holds only the BIST
registers.

TAP
---

The TAP is on the west edge: tck (50 MHz at most), trst_n, tms, tdi and tdo.
It follows the 1149.1 state machine, samples tms and tdi on the rising edge of
tck and changes tdo on the falling edge. tdo is 0 outside Shift-IR and
Shift-DR. trst_n resets the TAP directly, without a release synchronizer, so
the first rising edge of tck after trst_n rises already moves the state, and
tms must be high while trst_n rises. tck may be stopped while trst_n is low.

The instruction register is 4 bits long and captures 0101. Registers shift
least significant bit first.

============== ====== ========= ==========================================
instruction    code   DR length DR
============== ====== ========= ==========================================
IDCODE         0001   32        0x1AEC_0001, captured
MBIST_CTRL     1000   10        run control, below
MBIST_STATUS   1001   81        run results, below
BYPASS         1111   1         reset instruction, captures 0. Every other
                                code selects it too.
============== ====== ========= ==========================================

MBIST_CTRL
~~~~~~~~~~

========= ========= ==========================================================
bits      field     meaning
========= ========= ==========================================================
[8:0]     SELECT    bit i enables macro position i in every slice
[9]       START     a change from 0 to 1 starts a run
========= ========= ==========================================================

MBIST_CTRL captures its current value at Capture-DR and takes the shifted value
at Update-DR. trst_n and Test-Logic-Reset set it to 0. START is seen by the
core through a two-flop synchronizer, and a START that is already 1 when the
core leaves reset does not start a run. SELECT is written with START and taken
by the core when the engines start.

============ ================== ==================== ==========
position     instance           macro                words
============ ================== ==================== ==========
0 to 5       u_coef0 to u_coef5 fakeram_256x128      256 x 128
6            u_hist             fakeram_256x64       256 x 64
7            u_gram             fakeram7_128x64      128 x 64
8            u_err              fakeram7_256x32      256 x 32
============ ================== ==================== ==========

MBIST_STATUS
~~~~~~~~~~~~

========= ========= ==========================================================
bits      field     meaning
========= ========= ==========================================================
[0]       BUSY      a run is in progress, from the accepted START until the
                    SRAM clear has ended and the streams are released
[8:1]     DONE      bit 1 + s: slice s has finished March C-. It is 0 from the
                    accepted START until that slice ends.
[80:9]    FAIL      bit 9 + 9s + i: macro position i of slice s read a wrong
                    value at least once in the run. Read as 0 until DONE of
                    slice s is 1.
========= ========= ==========================================================

MBIST_STATUS is captured at Capture-DR. BUSY and DONE reach the tck domain
through two-flop synchronizers, so they lag the core by about three tck
cycles. The DONE bits rise before BUSY falls, because BUSY also covers the
clear. After a passing run of every macro the register reads 0x1FE: BUSY 0,
DONE 0xFF and no FAIL bit.

A FAIL bit is sticky for the run and cleared by the next accepted START. A
macro that was not selected reads FAIL 0, which says nothing about it.

Test algorithm
--------------

Every selected macro gets March C- with solid backgrounds (all zeros or all
ones across the word), one operation per core_clk cycle. Each read is compared
in the next cycle with the value that the element expects, and any wrong bit
of the word sets the macro's FAIL flag.

======== =========== ================== ==========
element  order       operations         cycles
======== =========== ================== ==========
0        ascending   write 0            256
1        ascending   read 0, write 1    512
2        ascending   read 1, write 0    512
3        descending  read 0, write 1    512
4        descending  read 1, write 0    512
5        ascending   read 0             256
======== =========== ================== ==========

* The engine always steps through 256 addresses. The Gram macro has 128
  words and is disabled for addresses 128 to 255, so it gets the whole
  algorithm on its own words within the same 2,560 cycles.
* From bist_run rising at a slice pin to bist_done at the same slice takes
  2,564 cycles: the 2,560 operations and 4 cycles of pin registers and
  sequencer. Every slice then writes zeros to all nine macros, whatever was
  selected, which takes 256 cycles. Both figures come from the slice's BIST
  unit test (``tests/unit/aec_mbist_fault_tb.sv``), which reads 2,564 cycles
  for every selection, including none.
* Solid backgrounds do not target faults between the bits of one word.

Entry and exit
--------------

The run is started by the change of START from 0 to 1. The core then goes
through these steps:

#. Both inputs finish the same frame number. The input that is behind
   completes its frame, and then mic_in_ready and ref_in_ready stay low.
#. Words still on the spine reach their slices (32 cycles), and the
   controller waits until no slice has been busy for 8 cycles in a row.
#. The merger finishes any output frame that it has started to send on
   mic_out, and the errors that it has not yet taken from the slices are
   discarded. STATUS.BIST_DISCARD is set if there were any.
#. The selected macros of all slices run March C- in parallel. DONE of each
   slice rises as it ends.
#. Every slice clears its SRAMs, BUSY falls and the inputs are released.
   Adaptation restarts from zero coefficients and an empty history, and the
   frame counts carry on, so the audio subsystem sends its next frame as
   usual.

With idle streams and slices, a run holds the inputs for the fixed time given
in ``doc/interface.rst`` (section "Memory BIST"), about 3.6 us. That is the
slices' 2,564 and 256 cycles plus the 32 flush and 8 settle cycles of the
controller and the spine stages there and back. Under traffic the entry also
waits for the slices to finish the frames they hold, up to two frame periods,
which is about 32,300 cycles at LANES = 1 (the slice unit test at LANES = 1
reads a frame latency of 32,271 cycles). A run therefore ends within about
45 us of the end of the frame that the lagging input was sending.

Note that the run waits for the audio subsystem in two places. A frame that
one input has started must be completed, and an output frame that has started
on mic_out must be taken to its last word. Until both have happened BUSY stays
1 and no macro is touched.

Resets during a run:

* rst_n stops the run. The core and the slices reset, the slices clear their
  SRAMs, and MBIST_STATUS reads 0.
* trst_n resets the TAP and MBIST_CTRL, but the run completes. Its results
  stay readable once MBIST_STATUS is selected again.
* cfg_rst_n has no effect on BIST.

A START while BUSY is 1 is ignored.

TAP sequence for a full run
---------------------------

The sequence below tests all 72 macros. Bits are listed in the order of the
rising edges of tck that take them. TDI is don't-care where it is not given,
and tms is 0 on the edge that follows each step, which leaves the TAP in
Run-Test/Idle.

.. list-table::
   :header-rows: 1
   :widths: 6 30 32 32

   * - step
     - action
     - tms
     - tdi, and what tdo shows
   * - 1
     - reset: trst_n low, then high with tms high, then to Run-Test/Idle
     - 1 while trst_n rises, then 0
     - \-
   * - 2
     - load MBIST_CTRL
     - 1 1 0 0, then 0 0 0 1, then 1
     - tdi 0 0 0 1 (1000) during the four shift edges. tdo 1 0 1 0, the
       captured 0101.
   * - 3
     - write SELECT 0x1FF and START 1
     - 1 0 0, then nine 0 and a 1, then 1
     - tdi ten 1 (0x3FF). tdo shows the old value, 0 after step 1. The run
       starts at Update-DR.
   * - 4
     - load MBIST_STATUS
     - 1 1 0 0, then 0 0 0 1, then 1
     - tdi 1 0 0 1 (1001). tdo 1 0 1 0.
   * - 5
     - poll BUSY and DONE
     - 1 0 0, then eight 0 and a 1, then 1
     - tdi 0. tdo gives BUSY, then DONE of slices 0 to 7. Repeat while BUSY
       is 1.
   * - 6
     - read the whole status
     - 1 0 0, then eighty 0 and a 1, then 1
     - tdi 0. tdo gives the 81 bits from bit 0. A pass is 0, eight 1, then
       72 zeros.
   * - 7
     - clear START for the next run
     - as in steps 2 and 3 with SELECT and START 0, or five 1 to
       Test-Logic-Reset
     - \-

In step 5 the first poll already sees BUSY at 1, because loading the
instruction in step 4 takes longer than the core needs to accept START. Step 7
is needed because a run starts only on a change of START from 0 to 1.

A failing bit names its macro directly. For example, a stuck bit in u_hist of
slice 3 sets FAIL bit 9 + 9 x 3 + 6 = 42, and step 6 then reads 1 at that
position.

State of the checks
-------------------

=================================================== ====================================================
check                                               result
=================================================== ====================================================
slice BIST unit test, stuck-at-1 bit in u_hist      the fault is flagged at position 6 for every
                                                    selection that includes it, a run cut short ends
                                                    without DONE and still clears
slice BIST unit test, stuck-at-0 bit in u_hist      the same results, through the read-1 compare
testbench runs ``bist`` and ``bist_midframe``       72 of 72 macros pass through the TAP on the RTL,
(top RTL)                                           also with START in the middle of a frame, and a
                                                    run from idle slices holds the inputs for the
                                                    interface note's time to the cycle
testbench run ``bist``, stuck bits planted in the   with bit 8s + 3 of u_hist stuck at 1 in slices 0,
history macros' model (RTL of both levels)          1, 4 and 5 and at 0 in the others, then the
                                                    reverse, FAIL reads exactly position 6 of every
                                                    slice. A run without position 6, and a run with
                                                    the faults gone, read FAIL 0.
top BIST fault bench (``tb/aec_bist_fault_tb.sv``,  stuck-at-1 and stuck-at-0 bits in u_hist of chosen
three runs, top RTL)                                slices read FAIL at exactly position 6 of those
                                                    slices with DONE 0xFF, and a run without
                                                    position 6 passes. Every slice is faulty at each
                                                    polarity in some run.
TAP unit test                                       36 checks pass, including a state change on the
                                                    first tck edge after trst_n
simulation of the final top netlist                 72 of 72 macros pass on the routed netlists of
(``make check-bist-netlist``)                       both levels, and a coefficient-macro fault fails
                                                    every slice (run 09)
slice BIST unit test with scan_en high              every macro fails, since scan shift holds the chip
                                                    enables low; the run after a reset passes
=================================================== ====================================================

The fakeram macros have no layout and the SRAM models are behavioural, so a
pass in simulation shows the engine and its wiring, not the arrays.
