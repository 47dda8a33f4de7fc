ECO runs
========

Hold ECO trials
---------------

``flow/tcl/eco.tcl`` (``make eco``) extracts the routed wires, repairs hold
at both corners against them with an 8 ps margin, legalizes, and reroutes
the nets on new or moved cells with incremental global routing and a
detailed route. It is not part of ``make final`` yet.

``eco-1`` ran it on the ``signoff-1`` database (work folder
``build/flow-cts``). Against the extracted wires the worst hold slack was
-12.5 ps (the ring chain's scan input) and 334 endpoints were under the
margin. The repair brought the worst to +8.0 ps, detailed placement moved
no cell more than 3 um, and 718 nets were marked for rerouting. The detailed
route had reached 20% of the die with no violation when we stopped it: with
the main flow's router running beside it, the two took 43 of the machine's
47 GB.

``eco-2`` ran it on ``route-2`` (work folder ``build/flow-c``), with the
platform's routing-layer settings now read before the incremental global
route. Before the repair the flow's own extraction read:

::

   slow  setup +0.43 ps (u_loop_engine/proportional9[11])
   slow  hold  +8.19 ps
   fast  hold  +0.83 ps (u_column_gen[0].u_column/u_derotator_y/product_qc[13]/SI)
   [INFO RSZ-0046] Found 52 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 51 hold buffers.
   [INFO FLW-0940] ECO: 556 nets to reroute

The detailed route then jumped from no violations at 20% of the die to
766,994 at 30%, and we stopped it. The cause was not found. The one change
from ``eco-1`` was reading the platform's routing-layer settings before the
incremental global route; whether that rebuilt the guides for nets that
were not touched was not checked.

``eco-3`` repeated ``eco-2`` without reading the routing-layer settings,
to test that change. It made the same repair (52 endpoints, 51 buffers, 556
nets) and the detailed route went the same way, so that setting is not the
cause:

::

   Completing 20% with 0 violations.
   Completing 30% with 766994 violations.
   Completing 60% with 1221690 violations.
   Completing 100% with 1968711 violations.
   Error: checkConnectivity break, net ring_out_data[26]
   Segmentation fault

The router then stopped on a net that the ECO did not touch. What breaks
between 20% and 30% of the die was not found; the next things to check are
the guides that the incremental global route writes for untouched nets and
the supply pins of the new buffers, which are connected only after the
route.

Sign-off's own timing of ``route-2`` without the ECO (``signoff run
--only corners,parasitics,slack,clocks,electrical``) passed every setup and
hold item in both modes at SS, TT and FF, so the routed database is signed
as it stands and the ECO stays a separate target until its route ends
clean.

Why the hold ECO's detailed route broke down
--------------------------------------------

``eco-4`` to ``eco-8`` looked for the cause on the database of ``signoff-3``
(the same layout as ``route-2``). ``eco.tcl`` now writes a census of the
routing state before and after each step (nets with wires, nets with the
global router's guides, supply pins without a net), and the tests that
followed each changed one thing:

.. list-table::
   :header-rows: 1

   * - run
     - what was routed
     - first pass at 30% of the die
   * - ``eco-4``
     - the hold ECO, with the global router recording the edits from before
       the repair and the new cells joined to the rails before the route
     - 766,973 violations, then the run ran out of memory
   * - ``eco-5``
     - ``eco-4``'s database just before the route, in a fresh session, with
       the guides of every net that keeps its wires taken off
     - 766,972
   * - ``eco-6``
     - the signed routed database with no edit at all (fill removed)
     - 25
   * - ``eco-7``
     - the signed routed database, extracted with OpenRCX as the ECO does
       for its timing, with no edit
     - 769,590

The census of ``eco-4`` ruled out the first suspects:

::

   ECO as read: 85990 nets with wires, 85990 with guides, 0 wired without guides
   ECO after the repair: 7924 supply pins without a net
   ECO after global_connect: 0 supply pins without a net
   ECO before detailed route: 85485 nets with wires, 86041 with guides, 0 wired without guides

The routed database keeps the guides of every net, and the flow's later
repair cells had no supply net until ``global_connect``, but joining them to
the rails and reordering the incremental global route left the count where
it was. A comparison of the databases before and after the repair found 51
new cells and 261 moved ones (133 of them flipped), and every net on them had
lost its wire for rerouting, so no stale wire was left on a changed pin.
Taking the guides off the untouched nets (``eco-5``) cut the router's track
assignment from 553,431 wire pieces to 2,893, but not the violations. The
flow's own detailed-route arguments differ from the ECO's only in the
report options.

The two runs without edits settle it. Read as it is, the signed database
gives 25 violations in the router's first pass, and after OpenRCX has
extracted it in the same session it gives 769,590. The ECO extracted the
wires for its hold timing before routing, and the extraction leaves the
routed wires in a form that the router reads as violations everywhere in
the first batch of regions. The crash of ``eco-3`` on ``ring_out_data[26]``,
a net that the ECO never touched, fits a wire that the router could no
longer follow.

The fix takes the parasitics for the ECO's timing from the final report's
SPEF of the same wires (``6_final.spef``), extracts only after the route and
after the database is written, and keeps the guides of the changed nets
alone, so that the router works only on them.

``eco-9`` is ``make eco FLOW_CORES=4`` with the fix, on ``signoff-3``'s
database. The repair was the same as before (52 endpoints, 51 hold buffers,
556 nets to reroute), and the router's passes went:

::

   Completing 30% with 92 violations.
   [INFO DRT-0199]   Number of violations = 250.     (first pass)
   [INFO DRT-0199]   Number of violations = 69.
   [INFO DRT-0199]   Number of violations = 67.
   [INFO DRT-0199]   Number of violations = 66.
   [INFO DRT-0199]   Number of violations = 66.
   [INFO DRT-0195] Start 5th stubborn tiles iteration.

So the explosion is gone, but the route had not ended clean when this record
was written: the stubborn-tiles pass was still running after 10 minutes with
66 violations left, and the session ended before the router did. Without
guides the router cannot move the wires of untouched nets, so a violation
between a new wire and an old one can only be cleared by rerouting the old
net too. The next step is to take the nets named in the remaining markers
(``eco_route_drc.rpt``), destroy their wires, give them guides through the
incremental global route and route again, then run sign-off's timing,
routing and decks on the result. The stage is open, and the hold-repaired
database is not adopted: the signed database stays ``route-2`` as built
(``signoff-3``), and the leakage ECO was made on it.

The fix in a loop, and memory
-----------------------------

``flow/tcl/eco.tcl`` now keeps the guides of every net that keeps its
wires before it clears them. After each detailed route it reads the
router's markers (category ``DRC``, checked against the count in the
report), destroys the wires of every net that a marker names, gives those
nets their saved guides back and routes again, for up to four rounds. A
marker left after the last round stops the stage with an error.

``eco-10`` is ``make eco FLOW_CORES=4`` on this session's rebuild of the
signed database (``route-3``, the same layout as ``route-2``: 361,237 um of
wire). The repair was the same as before:

::

   [INFO RSZ-0046] Found 52 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 51 hold buffers.
   [INFO FLW-0940] ECO: 556 nets to reroute
   [INFO FLW-0941] ECO before detailed route: 85485 nets with wires, 556 with guides, 85485 wired without guides
       Completing 10% with 0 violations.
       Completing 20% with 0 violations.

At that point the session held 25.7 GB, and with release 1.1's detailed
route (26 GB) beside it the machine's 47 GB were used up, so we stopped the
ECO to keep the release 1.1 route. The stage has therefore still not ended
clean, and whether the marker loop clears the last violations was not
seen. Its session needs about 26 GB alone, so it must run with no other
detailed route beside it. The stage stays open, and the signed databases
stay as built.

``eco-11`` is ``make eco FLOW_CORES=4`` again on ``route-3``, this time
beside only release 1.1's leakage ECO and views. The repair was the same
(52 endpoints, 51 hold buffers, 556 nets), and the router went as in
``eco-9``:

::

   [INFO DRT-0199]   Number of violations = 250.     (first pass, 0 at 20% of the die)
   [INFO DRT-0199]   Number of violations = 69.
   [INFO DRT-0199]   Number of violations = 67.
   [INFO DRT-0199]   Number of violations = 66.
   [INFO DRT-0199]   Number of violations = 66.
   [INFO DRT-0195] Start 5th stubborn tiles iteration.

The first detailed route runs until the router's own last pass before the
marker loop can act, and its stubborn passes made no progress on the last
66 in either run. We stopped ``eco-11`` in its fifth pass, at 26 GB and
about 1 h 15 min in, to give the memory to release 1.1's sign-off run. Each routing
round now ends after five passes (``ECO_ROUTE_ITERATIONS`` in ``flow.mk``,
``-droute_end_iter`` of the router), so that the loop reroutes the nets that
the markers name, with their saved guides, instead of waiting on the
stubborn passes.

``eco-12``, the first run with that limit (``make eco FLOW_CORES=4``, on
``route-3``), made the same repair and reached the router's second pass:

::

   [INFO DRT-0199]   Number of violations = 250.     (first pass)
       Completing 30% with 221 violations.             (second pass)
       Completing 60% with 156 violations.
       elapsed time = 00:20:28, memory = 25967.82 (MB).

Each of the router's passes sweeps the whole die, about 25 minutes at 4
threads, so one round of five passes takes over an hour and the stage as a
whole several. We stopped ``eco-12`` there, 1 h 27 min after it started
(11 min of it held while release 1.1's release run needed the memory),
because the session had to land. Whether the marker loop clears the last
violations is still not seen, and the stage stays open.

Leakage recovery
----------------

``leakage-1`` is ``make leakage`` on the signed database of ``signoff-3``
(``base/6_final.odb``). ``eco/leakage.tcl`` times that layout with the final
report's parasitics in one session with the slow and fast corners, the flow's
constraints (the functional SDC with the test ports left free, so that the
shift paths are timed too) and propagated clocks. Clock-tree cells, clock
gates and flops keep their flavour, which leaves 32,513 candidate cells. In
ten passes, with thresholds from 200 ps down to 5 ps of slack, each candidate
above the threshold moves up one flavour (SLVT to LVT, LVT to RVT). After
each pass the script lists every endpoint under the guard band and gives
back swaps until no endpoint is lower than the guard band or than it was
before the pass, and no slew or capacitance limit is broken. It gives back
half of the swaps on the endpoint's worst path in each group, the other
loads of the path's nets and, if those hold none, the drivers of the path
cells' other inputs, because the timer carries the worst slew of any input
to a cell's output.

The guard band is 2 ps for setup and 2 ps for hold. The ECO session times
the signed database at +0.426 ps of setup slack (SS) and +0.825 ps of hold
slack (FF) to the last digit that sign-off reports, so the measured
difference from sign-off is under 0.001 ps there. Its log:

::

   leakage: 32513 candidates, 640 on clock nets and 6683 sequential left alone
   leakage: start setup 0.43 ps, hold 0.83 ps, 0 slew and capacitance violations, leakage 421320.2 nW
   leakage: threshold 200 ps, 5334 proposed, 5334 kept after 0 rounds, setup 0.43 ps, hold 0.83 ps, leakage 364224.8
   leakage: threshold 120 ps, 11266 proposed, 11134 kept after 1 rounds, setup 0.47 ps, hold 0.83 ps, leakage 276209.0
   leakage: threshold 80 ps, 14780 proposed, 13761 kept after 4 rounds, setup 0.66 ps, hold 0.83 ps, leakage 147197.2
   leakage: threshold 50 ps, 9275 proposed, 6646 kept after 9 rounds, setup 0.92 ps, hold 0.83 ps, leakage 91383.9
   leakage: threshold 35 ps, 4115 proposed, 2279 kept after 9 rounds, setup 1.07 ps, hold 0.83 ps, leakage 81811.9
   leakage: threshold 25 ps, 2922 proposed, 1192 kept after 11 rounds, setup 1.70 ps, hold 0.83 ps, leakage 77363.6
   leakage: threshold 18 ps, 2909 proposed, 722 kept after 13 rounds, setup 1.83 ps, hold 0.83 ps, leakage 74512.8
   leakage: threshold 8 ps, 4560 proposed, 145 kept after 17 rounds, setup 1.89 ps, hold 0.83 ps, leakage 71357.5
   leakage: threshold 5 ps, 5956 proposed, 29 kept after 21 rounds, setup 1.89 ps, hold 0.83 ps, leakage 71119.3
   leakage: 26605 cells swapped, setup 1.89 ps, hold 0.83 ps, leakage 71119.3 of 421320.2 (83.1% saved)

The leakage in this log is the mean over each cell's states in the typical
Liberty, for standard cells only. The setup slack rose because swapped loads
present less input capacitance on the worst path's nets. The stage took 20
minutes on 8 threads, writing the database, the final report and the GDS
included. A first version re-read the parasitics after every change, which
is not needed (a swap keeps the nets' annotation) and grew the session past
28 GB, so it was stopped.

.. list-table::
   :header-rows: 1

   * - swap
     - cells
   * - SLVT to RVT
     - 14,981
   * - SLVT to LVT
     - 6,709
   * - LVT to RVT
     - 4,915
   * - total
     - 26,605

.. list-table::
   :header-rows: 1

   * - unit (all instances)
     - cells swapped
   * - derotators
     - 12,547
   * - detectors
     - 5,697
   * - loop engine
     - 4,776
   * - slip correctors
     - 1,296
   * - ring node
     - 820
   * - delay lines
     - 361
   * - marker line
     - 239
   * - FEC pass-through
     - 97
   * - other column and top-level cells
     - 772

Our own reports of both databases (``make -j4 eco-reports``, one OpenROAD
session for each database, mode and corner, with the flow's extracted
parasitics; TT power with the tool's default activity):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before (ps)
     - setup after (ps)
     - hold before (ps)
     - hold after (ps)
   * - func, SS
     - +0.43
     - +1.89
     - +8.19
     - +8.19
   * - func, TT
     - +220.83
     - +209.43
     - +5.62
     - +5.62
   * - func, FF
     - +256.55
     - +250.05
     - +0.83
     - +0.83
   * - shift, SS
     - +4,684.79
     - +4,684.79
     - +11.94
     - +23.23
   * - shift, TT
     - +4,750.04
     - +4,750.04
     - +8.08
     - +14.04
   * - shift, FF
     - +4,787.56
     - +4,787.56
     - +2.99
     - +3.83

Both databases have no slew or capacitance violation at any corner and no
negative slack. TT power in these reports fell from 319.26 to 303.38 mW and
leakage from 1.292 to 1.082 mW. The reports' shift-mode hold differs from
sign-off's, which reads +0.83 ps at FF in both modes. We have not looked into
the difference; sign-off's figures are the ones that count.

The worst setup endpoints at SS in ``func`` (our report, ECO database)
show where the leakage went: the swaps took the derotator, detector and loop
paths down to the guard band.

::

   u_loop_engine/proportional9[11]$_SDFF_PP0_/D                       1.89 (MET)
   u_column_gen[3].u_column/u_derotator_y/product_qc[13]$_DFF_P_/D    2.00 (MET)
   u_column_gen[3].u_column/u_detector_y/phase_error[10]$_DFF_P_/D    2.00 (MET)
   u_loop_engine/product_t7[15]$_DFF_P_/D                             2.01 (MET)

The worst hold endpoint at FF is the same before and after, the scan input
of a derotator product register (``u_column_gen[0].u_column/u_derotator_y/
product_qc[13]``, +0.83 ps).
Sign-off's figures for both databases are in ``signoff.rst``.

Worst paths of the logic that release 1.1 changes, before
---------------------------------------------------------

``eco/report.tcl`` now also reports, in ``func`` at SS, the worst setup
path into the registers that release 1.1 changes: the detectors' phase
errors, the radius flags and the carrier loops' frequency registers. On
release 1.0's databases of this session (``route-3`` and ``leakage-2``,
the flow's parasitics):

::

   cpr report base func ss changed detector: 176 endpoints, worst setup 37.95 ps
   cpr report base func ss changed frequency: 192 endpoints, worst setup 238.20 ps
   cpr report leakage func ss changed detector: 176 endpoints, worst setup 2.00 ps
   cpr report leakage func ss changed frequency: 192 endpoints, worst setup 61.16 ps

   Startpoint: u_column_gen[3].u_column/u_derotator_y/derotated[13]$_DFF_P_
   Endpoint: u_column_gen[3].u_column/u_detector_y/phase_error[10]$_DFF_P_
                              2.00   slack (MET)

The leakage ECO took the detectors from +37.95 to +2.00 ps, which is why
release 1.1 keeps the radius test out of S3.

Worst paths of the logic that release 1.1 changes, after
--------------------------------------------------------

The same reports on release 1.1's own databases (``make -j2 eco-reports
FLOW_WORK=build/flow-acq CPR_RELEASE=1.1``: ``route-acq-3`` and
``leakage-acq-2``, the flow's parasitics, ``func`` at SS):

::

   cpr report base func ss changed detector: 176 endpoints, worst setup 33.82 ps
   cpr report base func ss changed frequency: 192 endpoints, worst setup 27.66 ps
   cpr report base func ss changed radius: 211 endpoints, worst setup 76.56 ps
   cpr report leakage func ss changed detector: 176 endpoints, worst setup 2.03 ps
   cpr report leakage func ss changed frequency: 192 endpoints, worst setup 2.03 ps
   cpr report leakage func ss changed radius: 211 endpoints, worst setup 2.47 ps

   Startpoint: u_column_gen[7].u_column/u_slip_corrector/lock$_SDFFE_PP0P_
   Endpoint: u_column_gen[7].u_column/u_detector_x/phase_error[10]$_DFF_P_

Release 1.1 was built through the whole flow, not as a functional ECO, so
these are the paths of a new layout. The worst path into the detectors now
starts at the slip corrector's sequence-lock register, which selects the
acquisition detector, and ends at the same phase-error bit as in release
1.0; the radius flags (new registers in S1) have 76.56 ps on the routed
database. The leakage ECO again took every changed group down to its 2 ps
guard band, and sign-off of ``cpr_acq`` reads +2.003 ps at SS
(``runs/acq.rst``).
