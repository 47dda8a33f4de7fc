Release 1.2 runs
================

Release 1.2 (level ``cpr_track``) lets an acquiring column take the next F
of the first locked column every cycle (``runs/acquisition.rst``,
``doc/specification.rst``). It is made as a functional ECO on release 1.1's
signed, leakage-recovered database as ``make`` rebuilds it
(``make track-eco``, ``eco/track.tcl``), with the netlist patch written gate
by gate in ``eco/track_patch.tcl``.

Rebuild of release 1.1
----------------------

The session's build folder started empty, so release 1.1 was rebuilt from
the tree first (``make acq-final acq-leakage``, 6 threads), alone on the
machine apart from the bench and CI runs beside it.

Form of the patch
-----------------

The RTL loads the tracked column's F from the source in one of two places:
ahead of the 24-bit subtractor (the source's F less the column's own step),
or at the register input (the source's next F). We judged both on release
1.1's own placement and clock-tree databases with placement parasitics
(``CPR_ECO_STOP=place``, SS, func), before the detailed route:

.. list-table::
   :header-rows: 1

   * - look
     - form
     - database
     - worst setup into the frequency registers (ps)
     - what limits it
   * - ``track-place-1``
     - mux ahead of the subtractor, AO22 and AOI22 per bit (411 cells)
     - ``3_place``, ideal clocks
     - select alone about 690 ps to the mux, subtractor about 480 ps
     - the select fans out to 48 mux inputs per column ahead of the carry
       chain
   * - ``track-place-2``
     - next F at the register, enable load moved to the masks too
     - ``3_place``, ideal clocks
     - -490.22
     - the enable load's data reaching the source's next F, then the new
       mux (a path that cannot pass the mux)
   * - ``track-place-3``
     - as 2, with the false paths of ``flow/constraints/track.sdc`` and
       stronger drivers
     - ``4_cts``, clock tree
     - -111.70
     - the enable load now starting at the S7 mask, whose clock arrives
       60 ps after the frequency registers' and whose output is heavily
       loaded
   * - ``track-place-4``
     - final: enable load left as in release 1.1, tracking sources of their
       own from the masks (347 cells)
     - ``4_cts``, clock tree
     - -73.00 (RVT)
     - a source's recurrence through the three-level mux (280 ps in RVT);
       the test-mode reset path read -61.07 against its 888.9 ps budget

On the same database without the patch the frequency registers had +4.30
ps (core clock) and +2.30 ps (the reset port's budget), so the mux at the
register input, about 45 ps in RVT, has to come back from threshold swaps
on the changed paths.
