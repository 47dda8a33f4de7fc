Runs
====

Each row is one run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) in the functional mode, with OCV, uncertainty and the
port budgets, from our own OpenSTA session on the run's database with
placement parasitics and ideal clocks until the clock tree, propagated
clocks after it. The DRC column is the detailed router's own count; the
kit's DRC deck has not been run. Figures marked (flow) are the flow's own, with
both corners loaded in one session. Cells are standard cells without taps
and fill, as each run's report counts them. Area is standard-cell area with
every flop counted as its scan twin, macros aside, unless marked.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - ``synth-1``
     - 8cd8966
     - synthesis
     - 84,790
     -
     -
     -
     -
     -
     - 10,658
   * - ``synth-adders``
     - 144b710 (working copy)
     - synthesis, full-adder map
     - 71,713
     -
     -
     -
     -
     -
     - 8,739
   * - ``synth-2``
     - 144b710
     - synthesis
     - 80,038
     -
     -
     -
     -
     -
     - 10,286
   * - ``place-1``
     - 144b710
     - global placement
     - 80,038
     - -0.1
     - -0.1
     -
     -
     -
     - 11,087
   * - ``place-2``
     - 144b710
     - detailed placement
     - 79,320
     - +16.7
     - 0
     - +9.3
     -
     -
     - 12,278 (with macros)
   * - ``place-3``
     - 144b710
     - detailed placement
     - 78,913
     - +26.7
     - 0
     -
     -
     -
     - 12,269 (with macros)

   * - ``cts-1``
     - 144b710
     - clock tree and repair
     - 83,621
     - -4.6
     - -13.6
     - -33.5 (FF)
     -
     -
     - 12,521 before repair (with macros)

   * - ``grt-1``
     - 144b710
     - global route and repair
     - 83,877
     - +1.0 (flow)
     - 0 (flow)
     - +10.0 (flow)
     - 0
     -
     -

   * - ``route-1``
     - 144b710
     - detailed route
     -
     -
     -
     -
     -
     - 0 (router)
     -

   * - ``signoff-1``
     - 144b710
     - whole sign-off on ``route-1``
     - 83,877
     - +9.8
     - 0
     - -17.8
     - 0
     - 0 (deck)
     - 10,840

   * - ``synth-3``
     - 5f38dd4
     - synthesis
     - 82,002
     -
     -
     -
     -
     -
     - 10,509

   * - ``place-4``
     - 5f38dd4
     - detailed placement
     - 80,514
     - +34.6
     - 0
     -
     -
     -
     - 12,330 (with macros)

   * - ``cts-2``
     - 5f38dd4
     - clock tree and repair
     - 84,903
     - 0 (flow)
     - 0 (flow)
     - +10.0 (flow)
     -
     -
     - 12,604 (with macros)

   * - ``grt-2``
     - 5f38dd4
     - global route and repair
     -
     - +2.4 (flow)
     - 0 (flow)
     - +10.0 (flow)
     - 0
     -
     -

   * - ``route-2``
     - 5f38dd4
     - detailed route, final, GDS
     - 85,251
     - +0.43
     - 0
     - +0.83 (FF)
     -
     - 0 (router)
     -

   * - ``eco-1``
     - 144b710
     - hold ECO on ``route-1``, stopped
     -
     -
     -
     - -12.5 before (flow)
     -
     -
     -

   * - ``eco-2``
     - 5f38dd4
     - hold ECO on ``route-2``, stopped
     -
     - +0.43 before (flow)
     -
     - +0.83 before (flow)
     -
     - 766,994 at 30%
     -

   * - ``eco-3``
     - 5f38dd4
     - hold ECO on ``route-2`` without the layer settings, crashed
     -
     -
     -
     -
     -
     - 1,968,711 after the first pass
     -

   * - ``signoff-2``
     - 5f38dd4
     - whole sign-off on ``route-2``, PASS
     - 85,251
     - +0.43
     - 0
     - +0.83 (FF)
     - 0
     - 0 (deck)
     - 10,913

   * - ``signoff-3``
     - 5f38dd4
     - ``make signoff`` on a fresh clone of 637ca10, PASS, 1 h 54 min
     - 85,251
     - +0.43
     - 0
     - +0.83 (FF)
     - 0
     - 0 (deck)
     - 10,913

   * - ``eco-4``
     - 5f38dd4
     - hold ECO with the routing-state census, stopped (memory)
     -
     -
     -
     -
     -
     - 766,973 at 30% of the die
     -

   * - ``eco-5``
     - 5f38dd4
     - ``eco-4``'s database before the route, guides of untouched nets removed
     -
     -
     -
     -
     -
     - 766,972 at 30%
     -

   * - ``eco-6``
     - 5f38dd4
     - detailed route of the signed database, no edit
     -
     -
     -
     -
     -
     - 25 at 30%
     -

   * - ``eco-7``
     - 5f38dd4
     - detailed route of the signed database after OpenRCX extraction, no edit
     -
     -
     -
     -
     -
     - 769,590 at 30%
     -

   * - ``eco-9``
     - 5f38dd4
     - hold ECO with the fix on ``signoff-3``'s database, not finished
     -
     -
     -
     -
     -
     - 250 after the first pass, 66 after the fourth
     -

   * - ``leakage-1``
     - 5f38dd4
     - leakage-recovery ECO on ``signoff-3``, 26,605 cells swapped
     - 85,251
     - +1.89 (ECO session)
     - 0
     - +0.83 (FF)
     -
     -
     -

   * - ``signoff-eco-1``
     - 5f38dd4
     - whole sign-off of ``cpr_eco``, PASS, recorded
     - 85,251
     - +1.89
     - 0
     - +0.83 (FF)
     - 0
     - 0 (deck)
     - 10,913

   * - ``release-1``
     - 5f38dd4
     - ``signoff run signoff/cpr.toml --release`` on ``signoff-3``, PASS
     - 85,251
     - +0.43
     - 0
     - +0.83 (FF)
     - 0
     - 0 (deck)
     - 10,913

   * - ``release-eco-1``
     - 5f38dd4
     - ``signoff run signoff/cpr_eco.toml --release``, PASS
     - 85,251
     - +1.89
     - 0
     - +0.83 (FF)
     - 0
     - 0 (deck)
     - 10,913

   * - ``ci-3``
     - 75b67e6
     - ``.ci/run`` on a clean clone, two groups side by side: 12 steps passed, 22 min 14 s
     -
     -
     -
     -
     -
     -
     -

   * - ``acq-study-1``
     - a42bf2c (model)
     - ``model/acquisition_study.py``, 1,854 model runs: power-up bound 0.05 deg/symbol, N = 16
     -
     -
     -
     -
     -
     -
     -

   * - ``acq-study-2``
     - 8875f2b (model)
     - ``model/acquisition_study.py``, 2,724 model runs: power-up bound 0.4 deg/symbol, N = 20
     -
     -
     -
     -
     -
     -
     -

   * - ``route-3``
     - 5f38dd4
     - release 1.0 rebuilt to GDS in an empty folder, this session
     - 85,251
     - +0.43
     - 0
     - +0.83
     - 0
     - 0
     - 10,912.6

   * - ``signoff-4``
     - 5f38dd4
     - whole sign-off of ``cpr`` on ``route-3``: SIGNOFF PASS, record 17 of 17
     - 85,251
     - +0.43
     - 0
     - +0.83
     -
     -
     -

   * - ``leakage-2``
     - 5f38dd4
     - leakage ECO on ``route-3``, the same 26,605 swaps as ``leakage-1``
     - 85,251
     - +1.89
     - 0
     - +0.83
     -
     -
     -

   * - ``signoff-eco-2``
     - 5f38dd4
     - whole sign-off of ``cpr_eco`` with rebuilt views: SIGNOFF PASS, 31 checks
     - 85,251
     - +1.89
     - 0
     - +0.83
     -
     -
     -

   * - ``eco-10``
     - 5f38dd4
     - hold ECO with the marker loop, stopped at 20% of the first route pass for memory
     -
     -
     -
     -
     -
     - 0 so far
     -

   * - ``synth-acq-1``
     - rtl/acq
     - release 1.1 synthesis
     - 90,861
     -
     -
     -
     -
     -
     - 11,492.1

   * - ``grt-acq-1``
     - rtl/acq
     - release 1.1 through global route at the frozen outline (flow's timing)
     -
     - +0.12 (flow)
     - 0
     - +10.0 (flow)
     - 0
     -
     -

   * - ``route-acq-1``
     - rtl/acq
     - release 1.1 detailed route, killed for memory in its second pass
     -
     -
     -
     -
     -
     - 18,903
     -

   * - ``route-acq-2``
     - rtl/acq
     - release 1.1 detailed route again, stopped at 1 to 2 violations when its session ended
     -
     -
     -
     -
     -
     - 1
     -

   * - ``route-acq-3``
     - rtl/acq
     - release 1.1 detailed route from global route to the end, fill, final report (flow's timing)
     - 94,016
     - +9.18 (flow)
     - 0
     - +1.81 (flow)
     -
     - 0
     -

   * - ``leakage-acq-1``
     - rtl/acq
     - release 1.1 leakage ECO, 30,725 swaps; kept 13 slew misses at SS, not used
     -
     - +2.00 (ECO session)
     -
     - +1.81 (ECO session)
     -
     -
     -

   * - ``leakage-acq-2``
     - rtl/acq
     - leakage ECO with the slew repair first (one driver to LVT), 30,725 swaps
     - 94,016
     - +2.00 (ECO session)
     - 0
     - +1.81 (ECO session)
     -
     -
     -

   * - ``eco-11``
     - 5f38dd4
     - hold ECO on ``route-3``: 51 buffers, 556 nets; router 250, 69, 67, 66, 66, stopped in a stubborn pass for memory
     -
     -
     -
     -
     -
     - 66
     -

   * - ``eco-12``
     - 5f38dd4
     - hold ECO with five passes a round: stopped for the landing in the second pass (156 at 60% of the die)
     -
     -
     -
     -
     -
     -
     -

   * - ``leakage-3``
     - 5f38dd4
     - release 1.0's leakage ECO with the slew repair step: no driver swapped, 26,605 swaps, database identical to ``leakage-2``
     - 85,251
     - +1.89 (ECO session)
     - 0
     - +0.83 (ECO session)
     -
     -
     -

   * - ``signoff-acq-1``
     - rtl/acq
     - whole sign-off of ``cpr_acq`` on ``leakage-acq-2`` with ``--record``: SIGNOFF PASS, 29 checks
     - 94,016
     - +2.00
     - 0
     - +1.81
     -
     - 0
     - 11,865.5

   * - ``release-acq-1``
     - rtl/acq
     - ``signoff run signoff/cpr_acq.toml --release`` on 48f87cd: SIGNOFF PASS, 30 checks, record 18 of 18
     -
     -
     -
     -
     -
     -
     -

   * - ``acq-study-3``
     - 9e39a16 (model)
     - release 1.1's limits watched for 1,000 pilots: the common-only enable at 3.6 deg/symbol locks and loses lock in 30 of 30 runs; power-up fails at -0.8 deg/symbol, phase 27
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - ``acq-study-5``
     - 6517367, model b1d7d26
     - release 1.2 beside 1.1, 7,920 model runs: the common-only enable held for 1,000 pilots in 30 of 30 runs with F equal to the source's
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - ``acq-study-6``
     - 38105d4
     - two faulty forms of the release 1.2 rule, each caught by the study's figures
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - ``acq-study-8``
     - 2204ab7, model b1d7d26
     - power-up with the columns at their own phases: worst 20 pilots at 0.5 deg/symbol, 29 at 0.6; bound N = 24 at 0.5
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - ``ci-5``
     - 6517367
     - ``.ci/run`` on a clean clone, two groups, beside a detailed route: 15 steps passed, 1,215 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - ``ci-6``
     - 77b0600
     - ``.ci/run`` on a clean clone with release 1.2's steps: 16 passed, ``track-fourstate`` failed (Icarus and ``|=>``), 1,214 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - ``route-acq-4``
     - rtl/acq
     - release 1.1 rebuilt from an empty build folder (``make acq-final``, 6 threads): 2 h 29 min, detailed route 5,209 s, 0 violations
     - 94,016
     - +9.18 (flow)
     - 0
     - +1.81 (flow)
     - 
     - 0
     - 

   * - ``leakage-acq-3``
     - rtl/acq
     - its leakage ECO (30 min): 30,725 swaps, one driver to LVT, as ``leakage-acq-2``
     - 94,016
     - +2.00 (ECO session)
     - 0
     - +1.81 (ECO session)
     - 
     - 
     - 

   * - ``route-markers-acq-1``
     - rtl/acq
     - the router's checker on ``route-acq-4``'s filled database, no edit: 926 markers in 32 tiles (12.7 min)
     - 
     - 
     - 
     - 
     - 
     - 926 (checker)
     - 

   * - ``track-place-1``
     - eco/track_patch.tcl, first form
     - release 1.2 patch placed on ``route-acq-4``'s ``3_place``, mux ahead of the subtractor: select 690 ps, subtractor 480 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - ``track-place-2``
     - second form
     - next F at the register, enable load from the masks, ``3_place``, ideal clocks
     - 
     - -490.22
     - 
     - 
     - 
     - 
     - 

   * - ``track-place-3``
     - second form
     - with the false paths and stronger drivers, on ``4_cts``
     - 
     - -111.70
     - 
     - 
     - 
     - 
     - 

   * - ``track-place-4``
     - final form
     - enable load as in release 1.1, tracking sources of their own, on ``4_cts`` and on the filled database (446 fill cells taken out), RVT
     - 347 added
     - -73.00
     - 
     - 
     - 
     - 
     - 

   * - ``track-eco-1``
     - final form
     - ``make track-eco`` on ``leakage-acq-3``: baseline 927, first round 2,643, 687, 565, 453 router violations (1,598 s), then stopped by a script error in the marker check
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - ``track-eco-2``
     - final form
     - ``make track-eco`` (15 threads, 78.5 min, 31.8 GB): 347 cells, 446 fill cells out, no start cell moved; new markers 421, 51, 16 after three rounds; stopped at its round limit
     - 347 added
     - 
     - 
     - 
     - 
     - 16 new (checker)
     - 

   * - ``track-eco-3``
     - final form
     - ``make track-eco-resume TRACK_RESUME_ROUND=4`` from the third round (47 min): 7 then 5 new markers after the fourth and fifth, one net at one spot on M5; stopped at its round limit
     - 
     - 
     - 
     - 
     - 
     - 5 new (checker)
     - 

   * - ``place-track-1``
     - design_track.json
     - release 1.2 through the flow to placement at the frozen outline (33 min): worst path the one the ECO's exceptions declare false
     - 
     - -215.85
     - -34,031
     - 
     - 
     - 
     - 

   * - ``function-fix-1``
     - eco/fix.patch
     - lock, design, bench, coverage and mutants of ``cpr_fix``: bench 16 of 16, 99.8% lines, 99.6% branches, mutants 100% and 95%, the changed logic's drawn mutants caught
     -
     -
     -
     -
     -
     -
     -

   * - ``acq-study-9`` to ``acq-study-13``
     - model, release 1.3's rules
     - enables without a locked column, the WEIGHT write to 0x0070 in lock, the power-up bound, the common-only enable: release 1.3 holds every run except 20 of 2,000 at 0.4 deg/symbol (21 to 23 pilots)
     -
     -
     -
     -
     -
     -
     -

   * - ``acq-study-14`` to ``acq-study-17``
     - model, release 1.3's rules
     - 2,000 seeds a row (272,000 runs): a column still acquiring at an enable made while none is locked holds lock from at most 26 pilots after its enable (416 columns beyond 20) and can lose a first lock taken at its 8th pilot (33 columns, all of columns 0 to 3 in the late enable; release 1.1 76); power-up at 0.4 deg/symbol within 22 (3 runs of four columns beyond 20), within 18 with one or eight columns
     -
     -
     -
     -
     -
     -
     -

   * - ``ci-8``
     - 8644011
     - ``.ci/run`` on a clean clone with an empty HOME: 18 passed, 0 failed, 769 s
     -
     -
     -
     -
     -
     -
     -

   * - ``route-fix-1``
     - eco/fix.patch
     - release 1.3 through the whole flow at the frozen outline (``make fix-final``, 8 threads): 1 h 21 min, detailed route 40 min, 0 violations
     - 95,977
     - +8.93 (flow)
     - 0
     - +1.10 (flow)
     -
     - 0
     -

   * - ``leakage-fix-1``
     - eco/fix.patch
     - leakage ECO on ``route-fix-1`` (15 min): 31,056 cells swapped, 81.4% of the standard cells' leakage saved
     - 95,977
     - +2.00
     - 0
     - +2.87
     -
     - 0
     -

   * - ``signoff-fix-1``
     - eco/fix.patch
     - whole sign-off of ``cpr_fix`` on ``leakage-fix-1`` with ``--record``: SIGNOFF PASS, 29 checks
     - 85,818
     - +2.00
     - 0
     - +2.87
     -
     - 0
     - 12,022.2

   * - ``release-fix-1``
     - eco/fix.patch
     - ``signoff run signoff/cpr_fix.toml --release`` on e4e2b77: SIGNOFF PASS, 30 checks, record 18 of 18
     -
     -
     -
     -
     -
     -
     -

Records: ``synth.rst`` (size, the subcarrier count, merged registers),
``place.rst`` (floorplan, placement and slack), ``cts.rst`` (a first clock
tree, global route and detailed route), ``signoff.rst`` (the whole sign-off
runs, the review runs and the Vt mix of each database) and ``eco.rst`` (the
hold ECO trials, the cause of their router failure, and the leakage
recovery), ``acquisition.rst`` (the model studies of releases 1.1, 1.2 and 1.3),
``acq.rst`` (release 1.1 through the flow), ``track.rst`` (release 1.2's
functional ECO, withdrawn) and ``fix.rst`` (release 1.3 through the flow). From ``signoff-1`` on, WNS, TNS and hold are sign-off's own,
worst over the corners, with parasitics extracted from the routed layout.
``runs/layout.png`` is ``route-2`` after fill, ``runs/layout_acq.png`` is
``route-acq-3`` after fill, ``runs/layout_fix.png`` is ``leakage-fix-1``.
