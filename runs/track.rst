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
the tree first (``make acq-final acq-leakage``, 6 threads), with bench, study
and CI runs beside it. ``route-acq-4`` took 2 h 29 min from synthesis to the
filled database, its detailed route 1 h 27 min (5,209 s), and ended at 0
violations as ``route-acq-3`` did. ``leakage-acq-3`` took 30 min and made
the same 30,725 swaps, with the same driver moved to LVT, setup +2.00 ps,
hold +1.81 ps and 82.0% of standard-cell leakage saved:

::

   [INFO DRT-0199]   Number of violations = 25613.     (first pass)
   [INFO DRT-0199]   Number of violations = 2959.
   [INFO DRT-0199]   Number of violations = 1720.
   [INFO DRT-0199]   Number of violations = 0.         (last pass)
   [INFO FLW-0955] leakage: 30725 cells swapped, setup 2.00 ps, hold 1.81 ps, leakage 83719.6 of 464827.9 (82.0% saved)

After placement (``make place-report`` on ``route-acq-4``'s placement, which
is release 1.1's) the column regions hold 55.1% to 58.4% of their free
area, and the west strip 50.4%, against the specification's 65%.

The router's reading of the start
--------------------------------

The ECO stage must neither clear nor hide violations that it did not make,
so it first runs the router's own checker over the unedited database
(``drt::check_drc``, tile by tile: one window over the whole die held 27 GB
and was killed). On ``route-acq-4``'s filled database the checker reads 926
markers (``make route-markers``, ``route-markers-acq-1``), where the router
had ended at 0:

.. list-table::
   :header-rows: 1

   * - rule
     - M1
     - M2
     - M3
     - M4
   * - end-of-line keep-out (LEF58)
     -
     - 429
     - 172
     - 16
   * - metal spacing
     - 5
     - 109
     - 38
     -
   * - corner spacing
     -
     - 41
     - 28
     - 7
   * - end-of-line spacing (LEF58)
     -
     - 33
     - 19
     - 6
   * - minimum width
     -
     - 1
     - 22
     -

All of them are on signal nets of the standard-cell area (1,023 net
sources, no cell, port or supply), and 413 have a box of zero area. The
router's own passes and the kit's deck, which passed on the windows that
sign-off draws, do not count them. We did not run the deck over the whole
die, so whether any of them is real is not settled; the stage keeps them as
the baseline and counts only markers outside it. The leakage database reads
927 in the stage's four by two tiles (one more, on a tile border).
``eco-6`` read 25 violations on release 1.0's signed database in the
router's first pass; that database was not rebuilt here, so its markers
were not examined again.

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

The functional-ECO stage
------------------------

``make track-eco`` runs ``eco/track.tcl`` on ``leakage-acq-3``'s database
with 15 threads under the memory lock (peak 31.8 GB). It reads the router's
checker on the start (927 markers, 216 s), writes the patch (347 cells, 572
nets with a new or moved pin), places the cells on free sites beside their
loads with every start cell fixed (446 fill cells taken out under them, no
start cell moved, ``check_placement`` clean), routes the changed nets with
the global router's incremental mode and the detailed router, and then
checks the tiles that the changed nets touch. A marker that is not in the
start's reading counts as new; each round routes again every net that a new
marker names, with its saved guides, for at most three rounds of four
router passes.

``track-eco-1`` stopped after its first round on a script error (a wire's
box read as an object); ``track-eco-2`` is the same run with that fixed:

.. list-table::
   :header-rows: 1

   * - round
     - router passes (violations)
     - time
     - new markers after the round
     - nets routed again
   * - 1
     - 2,643, 687, 565, 453
     - 1,273 s
     - 421 (927 of 927 start markers as before)
     - 300, 4,563 guides restored
   * - 2
     - 2,628, 744, 634, 548
     - 1,281 s
     - 51 (918 of 927 start markers as before)
     - 33, 311 guides restored
   * - 3
     - 1,017, 650, 637, ...
     - 1,175 s
     - 16 (918 of 927 start markers as before)
     - the stage stops: three rounds are its limit
   * - 4 (``track-eco-3``, resumed)
     - 146, 66, 62, 62
     - 1,063 s
     - 7 (918 of 927 start markers as before)
     - 2, 9 guides restored
   * - 5
     - 145, 124, 124, 124
     - 1,143 s
     - 5 (918 of 927 start markers as before)
     - the stage stops at its round limit

The new markers of the first round are 232 shorts (221 on M2), 127
end-of-line keep-outs, 29 end-of-line spacings, 28 metal spacings, 4
corner spacings and one cut short (84 of zero area). They sit in the loop engine's area, and
most name a new select or mux net (``eco_first_*``, ``eco_track_*``,
``eco_track_frequency_*``) beside an unchanged one, for example:

::

   Short  M2  72.8230 54.9900 73.3760 55.0080  net:u_loop_engine/net7174 net:u_ring_node/_0602_
   Short  M2  68.5300 63.2520 68.6030 63.2700  net:u_loop_engine/integral9\[19\] net:eco_track_0
   Short  M2  68.4850 63.2880 68.5310 63.3060  net:u_loop_engine/u_carrier_gen\[0\].u_carrier_loop/_0400_ net:eco_track_n_0

Each first-source select and each column's select and its inverse fans out
to 24 mux cells, and the 48 frequency nets of the mux run across the
carrier loops, in the densest part of the die, while every other net there
keeps its wires and cannot move until a marker names it. Routing the nets
that the markers named again, with their guides back, took the new markers
from 421 to 51 to 16; the router's own counts stay high because they also
hold the start's markers in the windows it works on. ``track-eco-2`` took
78.5 min (baseline 3.6 min, patch and placement 2 min, three rounds of 20
to 21 min with their checks of 3.4 to 4.1 min) and peaked at 31.8 GB.

``track-eco-3`` (``make track-eco-resume TRACK_RESUME_ROUND=4``) went on
from the third round's database: it read the baseline back from its file,
took the other nets' guides from the start database, checked the third
round again (the same 16 new markers, 185 s), and routed the 7 nets they
name. Its fourth round left 7 new markers, all on one net that gained a pin
(``_002_``, the inverted output of ``config_active[20]``, into a tracking
source gate): five at one spot on M5 and two on M3. The fifth cleared the
M3 pair and left the five on M5, which have stood at the same spot since the
third round (47 min for the resumed run):

::

   Lef58EolKeepOut        M5  59.8080 56.2350 59.8320 56.2450  net:_002_
   Metal Spacing          M5  59.8080 56.2350 59.8320 56.2450  net:_002_
   Lef58SpacingEndOfLine  M5  59.8080 56.2350 59.8320 56.2450  net:_002_

A violation of one net with itself at one place, which five reroutes of
that net did not move, points at its access to a pin or a via there rather
than at crowding; the next step is to look at that net's wires on M5 at
(59.81, 56.24) and route it with the spot blocked, or give the new pin its
own tap from the register's output tree. The stage's timing, fill and
final checks were therefore not reached, and release 1.2 has no ECO
database to sign.

The 16 left after the third round sit at five places: two first-source
selects beside carrier-loop nets on M2 (a short, end-of-line keep-outs and
spacing), one first-source select on M3 (a minimum width), and an
unchanged top-level net (``_002_``) on M5 with five markers at one spot:

::

   Short          M2  128.1010 65.7900 128.1110 65.8080  net:u_loop_engine/u_carrier_gen\[4\].u_carrier_loop/_0083_ net:eco_first_5
   Min Width      M3  100.3680 63.8500 100.3860 63.8590  net:eco_first_1
   Metal Spacing  M5   59.8080 56.2350  59.8320 56.2450  net:_002_


Fallback at placement
---------------------

The fallback, release 1.2 through the whole flow from the changed RTL at the
frozen outline, was started beside the stage and taken only to placement
(``make place FLOW_WORK=build/flow-track CPR_RELEASE=1.2``, 4 threads, 33
min; ``place-track-1``). ``make place-report`` on it reads, in ``func`` at
SS with ideal clocks and placement parasitics:

::

   wns max -215.85
   tns max -34031.49
   cpr region: strip     ... 53.1%
   cpr region: column 0 to 7 ... 53.0% to 58.1%

against -43.42 ps for release 1.1 at the same point. Its worst path runs
from a slip corrector's lock through the enable load's source selection
into one column's next F and on through the tracked-frequency mux into
another column's register. That is the path that the ECO's exceptions
declare false (``flow/constraints/track.sdc``); they name the ECO's cells,
and no exceptions were written for the fallback's own netlist, so this
figure does not yet say whether the fallback closes.
