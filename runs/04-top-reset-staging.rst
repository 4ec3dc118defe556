Run 04: top placement after staging the reset
=============================================

Run 02 left the top 71 ps short at SS on two RTL structures: the synchronized
core reset reached every spine stage across 1.4 mm in one cycle, and the core
reset gated ``mic_in_ready`` and ``ref_in_ready`` through logic. The RTL now
stages the reset one column a cycle and gives the stream readies a reset
synchronizer of their own near the pins (commit "Stage the core reset along
the spine"). The top was placed again with the same flow scripts and the same
early slice abstract as run 02.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - TNS (ps)
   * - run 02, old RTL
     - -71.4
     - -935.3
   * - old RTL, placed again
     - -105.0
     - -4,720.2
   * - new RTL
     - +54.5
     - 0

The worst spine reset path went from -71 ps to at least +236 ps, and ``rst_n``
to ``mic_in_ready`` from -60 ps to +291 ps. The worst remaining path runs from
``u_router.hold_active`` to ``u_bist_ctrl.state[2]`` at +54 ps, mostly wire
inside the west column. The testbench figures did not move (16,168 and 19,450
cycles). The decorrelator's partial-product stage was left as it was: a
Booth-recoded version gained nothing at placement and cost area.

Not checked at this run: clock tree and hold at the top.
