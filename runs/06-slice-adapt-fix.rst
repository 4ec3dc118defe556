Run 06: the slice rebuilt after the ADAPT = 0 fix
=================================================

The fix that lets a frame with ADAPT = 0 run all its phases changed the
sequencer and the update lane, so the slice was built again from a clean clone
of that commit (``make views-slice``, about 6 minutes) and its timing checked
by the sign-off command (``--only slack,electrical,clocks,sdc,constrained,
exceptions,structure``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 06
   * - setup WNS at SS (ps)
     - +22.7
     - +33.4
   * - hold WNS at FF (ps)
     - +9.3
     - +7.6
   * - cells
     - 45,898
     - 45,726
   * - hold buffers
     - 1,767 (2.1%)
     - 1,702 (2.0%)
   * - SLVT share
     - 4.95%
     - 5.63%
   * - clock skew at SS (ps)
     - 27.3
     - 15.4
   * - utilization
     - 50.1%
     - 50.1%

The abstract is the same size (324 x 108 um) with the same pins. Sign-off
lines of this run::

    PASS  structure    7 of 7 items passed
    PASS  electrical   25 of 25 items passed
    PASS  slack        72 of 72 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  33 of 33 items passed
    PASS  clocks       20 of 20 items passed
    PASS  sdc          38 of 38 items passed

Not run on this build: the function, layout and decks checks, which run 05
passed on the build before (gate-level simulation, the RTL comparison and the
record aside).
