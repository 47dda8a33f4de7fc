Release 1.1 runs
================

Release 1.1 (level ``cpr_acq``) adds carrier acquisition from any phase
(``runs/acquisition.rst``). We built it through the whole flow from
``design_acq.json`` at the outline frozen with release 1.0, with its own
leakage ECO, views and sign-off, in the work folder ``build/flow-acq``
(``make acq-final acq-leakage acq-views acq-signoff-checks``, 6 threads).
The functional ECO on the released database was not built. The ECO route
stage, which that ECO needs, has still not ended clean (``runs/eco.rst``),
and the new logic touches every lane, so we took the whole flow, which the
plan allows in that case. Release 1.0 was rebuilt from the same tree in
``build/flow`` beside it (8 threads).

Size and floorplan
------------------

The changed RTL synthesizes to 8,859 more cells than release 1.0 and 983
um2 more cell area, most of it in the sixteen radius classes (4,568 cells,
512 um2), the detectors (+2,032 cells) and the loop engine (+1,582 cells,
the carrier mask, its count and reciprocal, and the S8 weight choice). At
the frozen core of 214.272 x 107.460 um this is 58.0% at the floorplan
against release 1.0's 54.3%. The floorplan check holds release 1.1 to the
frozen outline instead of the 54% target.

.. list-table::
   :header-rows: 1

   * - run
     - cells synthesized
     - scan-capable flops
     - cell area, flops as scan (um2)
     - utilization at the floorplan
   * - ``route-3`` (release 1.0, 5f38dd4)
     - 82,002
     - 6,683
     - 10,508.9
     - 54.3%
   * - ``synth-acq-1`` (release 1.1)
     - 90,861
     - 6,891
     - 11,492.1
     - 58.0%

By module, from the synthesis reports (cells, area in um2):

::

   cpr_radius_class      0 ->  4568      0.0 ->  511.9   (16 instances)
   cpr_detector      17024 -> 19056   2013.7 -> 2220.8
   cpr_loop_engine    9820 -> 11402   1225.7 -> 1412.3
   cpr_carrier_loop   4896 ->  5504    600.8 ->  668.9   (F load)
   other modules     50262 -> 50331

Placement and clock tree
------------------------

At placement (``make place-report``, ideal clocks, placement parasitics,
SS) the worst functional path of release 1.1 was -43.4 ps on the core
reset's distribution from the reset synchronizer to the FEC pass-through,
not on changed logic. Release 1.0 read 0.0 there. The flow's repair after
the tree closed it:

::

   release 1.0, cts:  final | ... | WNS    1.010 | ... | u_loop_engine/product_e7[36]
                      Inserted 3562 hold buffers.
   release 1.1, cts:  final | ... | WNS    8.179 | ... | u_loop_engine/proportional9[10]
                      Inserted 3819 hold buffers.
   release 1.0, grt:  final | ... | WNS    2.426 | ... | u_loop_engine/proportional9[123]
   release 1.1, grt:  final | ... | WNS    0.124 | ... | u_column_gen[3].u_column/u_detector_y/timing_error[10]

These are the flow's own figures, with both corners in one session.

Detailed route
--------------

The first detailed route of release 1.1 (``route-acq-1``) was killed by the
kernel at 1 h 19 min, in its second pass with 18,903 violations left,
when the machine ran out of memory. It had 26.1 GB, and release 1.0's
``cpr_eco`` sign-off run beside it took most of the rest (9.1 GB in the
command itself and 8.5 GB in its routing check). A hold ECO session had
been stopped earlier for the same reason (``runs/eco.rst``). The route was
started again (``route-acq-2``), with every other job marked to go first
under memory pressure. Alone beside light jobs it went:

::

   [INFO DRT-0199]   Number of violations = 25613.     (first pass, 42 min)
   [INFO DRT-0199]   Number of violations = 2959.      (second, 42 min)
   [INFO DRT-0199]   Number of violations = 1720.      (third, 26 min)

   [INFO DRT-0199]   Number of violations = 11.        (fourth, 13 min)
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 2.         (later passes, 402,421 um of wire)

Release 1.0's route had gone 21,606, 2,224, 1,225 and then to 0 in its
later passes. ``route-acq-2`` was still working on its last one or two
violations, at 23.5 GB, when its session had to end, and the run was
stopped with it.

``route-acq-3`` is ``make acq-final`` started again from the global route's
database, alone on the machine apart from light jobs (6 threads). It took
2 h 15 min 36 s at a peak of 25.8 GB in the router:

::

   [INFO DRT-0199]   Number of violations = 25613.
   [INFO DRT-0199]   Number of violations = 2959.
   [INFO DRT-0199]   Number of violations = 1720.
   [INFO DRT-0199]   Number of violations = 43.
   [INFO DRT-0199]   Number of violations = 1.      (5th to 20th passes)
   [INFO DRT-0195] Start 21st stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.

   Total wire length = 405495 um.

The last violation (from the router's report of its 20th pass) was M5
spacing between ``core_clk`` and ``tcorr_data[5]`` at the north edge:

::

   violation type: Metal Spacing
           srcs: net:core_clk net:tcorr_data[5]
           bbox = (109.3200, 111.5890) - (109.3440, 111.7800) on Layer M5

The two ports' pins stand one M5 track apart (``core_clk`` at x 109.296 to
109.320 um, 200 nm tall; ``tcorr_data[5]`` at 109.344 to 109.368 um, 84 nm
tall), as in release 1.0, and the clock's root net carries the tree's
non-default rule of double spacing. The data net's wire left its pin
downwards on M5 beside the clock pin until the stubborn pass took it off
another way. Release 1.1 has 44,258 um more wire than release 1.0
(361,237 um).

The flow's final report (both corners in one session, its own extraction)
read +9.18 ps of setup slack and no setup or hold violation, but 19 pins
over the slow corner's 320 ps slew limit (up to 341.6 ps), all inputs of
one net in the marker line: ``u_marker_line/net7516``, a BUFx5 RVT
placement buffer (``place7517``) driving 40 NOR2 inputs. The flow's repair
had seen that net on global-route estimates.

Leakage ECO and the slew repair
-------------------------------

``leakage-acq-1`` (``make acq-leakage``) swapped 30,725 cells but kept the
slew misses, since the ECO only held their count from rising (13 at the
start in its session, with the final report's SPEF, up to 326.7 ps). We
stopped the chain there, before the views and sign-off. ``eco/leakage.tcl``
now clears slew and capacitance misses before its passes: each driver of a
violating pin moves to a faster flavour (RVT to LVT, LVT to SLVT unless the
flow bars the cell), which keeps the footprint and the pins, so no wire
changes, and such drivers stay out of the passes; misses left after three
rounds stop the stage. A trial session on ``leakage-acq-1``'s database read
0 slew misses with that buffer in LVT (and in SLVT) and no change in setup
or hold. Release 1.0 has no slew miss: ``leakage-3``, ``make leakage`` on
``route-3`` with the changed script (26 min, 8 threads), swapped no driver
and wrote the same 26,605 swaps and a database byte-identical to
``leakage-2``'s. The step's own stops (misses left after three rounds, or no driver
left to swap) were not exercised on a bad input.

``leakage-acq-2`` (``make acq-leakage``, 28 min, 6 threads):

::

   leakage: driver u_marker_line/place7517 BUFx5_ASAP7_75t_R to BUFx5_ASAP7_75t_L for slew and capacitance
   leakage: 1 drivers swapped to a faster flavour, 0 slew and capacitance violations left
   leakage: 37425 candidates, 669 on clock nets and 6891 sequential left alone
   leakage: start setup 9.18 ps, hold 1.81 ps, 0 slew and capacitance violations, leakage 464827.9 nW
   leakage: 30725 cells swapped, setup 2.00 ps, hold 1.81 ps, leakage 83719.6 of 464827.9 (82.0% saved)

Our reports of both databases (``make -j2 eco-reports`` on
``build/flow-acq``, one session for each database, mode and corner, the
flow's extracted parasitics; TT power with the tool's default activity):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before (ps)
     - setup after (ps)
     - hold before (ps)
     - hold after (ps)
   * - func, SS
     - +9.18
     - +2.00
     - +13.21
     - +13.21
   * - func, TT
     - +227.83
     - +221.68
     - +11.91
     - +11.91
   * - func, FF
     - +262.87
     - +260.05
     - +1.81
     - +1.81
   * - shift, SS
     - +4,649.52
     - +4,649.52
     - +17.41
     - +28.60
   * - shift, TT
     - +4,729.32
     - +4,729.32
     - +12.81
     - +14.35
   * - shift, FF
     - +4,774.75
     - +4,774.75
     - +1.81
     - +1.81

TT power in these reports fell from 308.55 to 294.09 mW and leakage from
1.321 to 1.090 mW. The before database has the 19 slew misses at SS in both
modes; the after database has none at any corner.

The views (``make acq-views acq-views-commit``, 28 min) come from
``leakage-acq-2``'s database, one OpenROAD session a corner, and read back
the shift slack equal (``check_views: PASS``); they are in ``views/acq``.

Sign-off
--------

``signoff-acq-1`` is ``signoff run signoff/cpr_acq.toml -D flow=build/flow-acq
--record`` on ``leakage-acq-2``'s database (22 min), with our checks from
``make acq-signoff-checks`` beside it:

::

   SIGNOFF PASS cpr_acq: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func
     - SS
     - +2.003
     - +13.212
   * - func
     - TT
     - +221.679
     - +11.906
   * - func
     - FF
     - +260.048
     - +1.809
   * - shift
     - SS
     - +4,649.516
     - +13.212
   * - shift
     - TT
     - +4,729.322
     - +11.906
   * - shift
     - FF
     - +4,774.748
     - +1.809

Other figures of the same run: power at TT on the workload 143.27 mW, of
which leakage 1.091 mW (release 1.0's ``cpr_eco``: 139.1 and 1.083);
static IR drop 2.68%; clock slew at TT 30.8 ps; port skew 26.1 ps; clock
skew 45.4 ps; 402,422 um of signal wire and 911,482 vias, no router
violation; DRC 0 on 53 of 264 windows; 94,016 placed cells, 11,865.5 um2
of cell area, 60.1% of the core; coverage 99.8% of lines and 99.6% of
branches; mutants 100% and 95% (93.3% and 90.0% by the main bench). The
routing check held the clock's non-default-rule nets to the LEF's spacing,
not to the rule's (its own note).

Our checks on the same database: the scan shift passes on all 17 chains;
the four-state run of ``design_acq.json`` passes; the floorplan check at
the frozen core reads 58.5%; signal wire on M6 over the register-file row
is 7.58% of the free tracks; and the Vt mix (``scripts/vt_mix.py``):

.. list-table::
   :header-rows: 1

   * - database
     - LVT
     - RVT
     - SLVT
   * - synthesis
     - 21.55%
     - 49.43%
     - 29.02%
   * - leakage ECO (signed)
     - 16.97%
     - 80.74%
     - 2.29%

Every stage between holds SLVT under 35% (29.64% at placement, 28.21% after
the tree, 28.14% routed).

``release-acq-1`` is ``signoff run signoff/cpr_acq.toml -D flow=build/flow-acq
--release`` on commit 48f87cd, the same database, with no pending row
(23 min):

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpr_acq: 30 passed; not applicable: frozen, antenna, levels, faults

That commit is release 1.1.
