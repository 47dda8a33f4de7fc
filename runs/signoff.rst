Sign-off runs
=============

First whole run
---------------

``signoff-1`` is ``signoff run signoff/cpr.toml -D flow=build/flow-cts`` on
the ``route-1`` database after fill, the final report and the GDS
(``make final`` on that work folder). The RTL was 144b710 and the flow that
of 29a45f1, with the register-file clock buffers still on the column clock
gates' outputs. It took 23 minutes and ended in SIGNOFF FAIL:

::

   PASS  placement, design, bench, grid, size, macros, structure, coverage,
         equiv, mutants, electrical, corners, gatesim, lvs, drc, routing,
         exceptions, clocks, constrained, sdc, goals
   FAIL  crossings    fail other/core_rst_n: ring_rst_n: matches no crossing ...
   FAIL  parasitics   68 of 84584 loaded nets have no or partial parasitics
                      (unrouted or open?): scan_in[10]_buffered, ...
   FAIL  slack        hold/func/SS: -0.017793 ns, scan_in[16] to
                      u_ring_node/snapshot_ring[170]$_SDFFE_PP0P_/SI
   ERROR power, ir    the parasitics do not fit the layout (instance
                      scan_in\[10\]_buffer:Y not found)
   FAIL  rtl          787 of 6666 registers' next states differ from the RTL
   ERROR record       runs/signoff.csv has no row for cpr

The figures that passed: setup slack +9.8 ps at SS, +229 ps at TT and
+265 ps at FF (func), port skew 36.3 ps against the 44 ps window, clock slew
24.3 ps at TT against 60 ps, no DRC marker outside the stock rules, LVS and
routing clean, 362,009 um of wire.

Causes, and what we changed:

- The scan port buffers were named ``scan_in[N]_buffer``. Parasitics
  readers take the brackets for a bus index, so those 68 nets lost their
  parasitics, and power and drop could not read the SPEF. The buffers are
  now ``scan_in_N_buffer`` (``flow/tcl/scan_stitch.tcl``). The hold miss is
  on one of those nets, timed without its wire.
- The crossings check searches no crossing in shift mode, so the reset
  entry for shift matched nothing. The entry is gone from
  ``signoff/cpr.toml``.
- The rtl check matches registers by name. Synthesis had merged registers
  with equal next-state functions (bit 0 of both previous decisions in each
  detector, half of the slip corrector's hypothesis histories, bits 1, 3 and
  7 of the reciprocal) and stored the loop engine's unpacked arrays as two
  wide memory words (``integral9[0][0..79]``). Started from random states,
  the RTL's copies disagreed, and 787 registers could not be matched. We
  took the redundant registers out of the RTL and made the loop engine's
  arrays packed (5f38dd4). The bench on the final netlist (gatesim) passed
  in this run, so no functional difference was seen at the outputs.

The next whole run is made on a clean rebuild with these changes.

Second whole run: SIGNOFF PASS
------------------------------

``signoff-2`` is ``make signoff-checks FLOW_WORK=build/flow-c
SIGNOFF_ARGS=--record``: the whole sign-off run with ``--record`` (which
wrote ``runs/signoff.csv``), then the scan shift simulation, the four-state
run, the Vt mix of every database, the floorplan check and the M6 use over
the register-file row. The database is ``route-2``, a clean rebuild of the
RTL at 5f38dd4 with the flow of d5dcdc5 in an empty work folder, through
``make final`` (``synth-3``, ``place-4``, ``cts-2``, ``grt-2``,
``route-2``). The run took 18 minutes and ended:

::

   SIGNOFF PASS cpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - func
     - SS
     - +0.43
     - 0
     - +8.19
   * - func
     - TT
     - +220.8
     - 0
     - +5.62
   * - func
     - FF
     - +256.6
     - 0
     - +0.83
   * - shift
     - SS
     - +4,684.8
     - 0
     - +8.19
   * - shift
     - TT
     - +4,750.0
     - 0
     - +5.62
   * - shift
     - FF
     - +4,787.6
     - 0
     - +0.83

Both margins are under a picosecond: the slow-corner setup path ends at
``u_loop_engine/proportional9[11]`` and the fast-corner hold path at a scan
input in the derotators. Other figures of the run:

::

   drop/VDD        2.6814 % (at most 3), 18.8 mV at u_column_gen[0].u_column/u_delay_ram/u_macro
   drop/VSS        2.6444 % (at most 3), 18.5 mV at u_column_gen[2].u_column/u_delay_ram/u_macro
   power           141.3 mW (87.7 mW of it the eight register files' Liberty and budget)
   drc             0 violations (53 of 264 windows; 23,171 markers in 16 stock rules not judged)
   lvs, routing    pass; 361,237 um of wire, 0 router violations
   rtl             pass; 181 of 21,774 compare points rest on 20,000 random cycles

Review runs from this pass:

.. list-table::
   :header-rows: 1

   * - finding
     - run and result
   * - R3 (column regions)
     - ``make place-report`` on ``place-4``: west strip 39.0%, columns 38.3%
       to 57.1% of their free area
   * - R4 (unconstrained endpoints in func)
     - ``signoff run --early`` on the stitched ``3_3_place_gp.odb``: lock,
       placement, constrained, exceptions and sdc pass in both modes
   * - R9 (M6 over the macro row)
     - ``make macro-row`` on the final database: 2,839.9 um of signal wire on
       M6 in the row, 4.74% of the 386 tracks that the straps leave free;
       global route (``grt-2``) put 4.20% of M6 in use over the whole core,
       with no overflow on any layer
   * - R10 (port buffers)
     - sign-off ``electrical``: ``0 ports meet logic with no buffer or pad
       between``
   * - R11 (register-file clocks)
     - sign-off ``clocks``: clock slew 42.4 ps at TT (at most 60); port skew
       of the core clock's 1,058 port registers 17.6 ps at SS, 13.9 at TT
       and 12.1 at FF (at most 44.4)

The Vt mix of each database (``make vt-mix-stages``; standard cells without
taps and fill):

.. list-table::
   :header-rows: 1

   * - database
     - cells
     - LVT
     - RVT
     - SLVT
   * - synthesis
     - 81,985
     - 20.4%
     - 51.3%
     - 28.2%
   * - detailed placement
     - 80,514
     - 15.1%
     - 56.1%
     - 28.8%
   * - clock tree
     - 84,903
     - 15.0%
     - 57.6%
     - 27.3%
   * - route
     - 85,251
     - 15.0%
     - 57.7%
     - 27.3%
   * - final
     - 85,251
     - 15.0%
     - 57.7%
     - 27.3%

The scan shift simulation pushed a pattern through all 17 chains of the
final netlist (6,683 flops, 1,456 shift cycles, no error), and the
four-state run found no unknown control output in 360 cycles after reset.
Not run on this database: the hold ECO (``runs/eco.rst``), the leakage
recovery and its Vt mix, and a gate-level simulation with delays.

Third whole run: the pass repeated from a clean clone
-----------------------------------------------------

``signoff-3`` ran ``make signoff FLOW_CORES=8`` on a fresh clone of 637ca10
(the frozen RTL and flow, with the outline goal copied into the locked
limits) in an empty build folder, timed by ``/usr/bin/time``. It ended in
SIGNOFF PASS with the record check passing (17 figures within 2% of
``runs/signoff.csv``), and every one of our own checks passed.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - synthesis (``1_2_yosys``, one thread)
     - 4 min 51 s
   * - floorplan, macros, taps, grid
     - 2 min 34 s
   * - placement (global, resize, detailed)
     - 12 min 29 s
   * - clock tree and its repair
     - 5 min 51 s
   * - global route and its repair
     - 13 min 31 s
   * - detailed route (25.3 GB peak)
     - 48 min 35 s
   * - fill, final report, GDS
     - 7 min 10 s
   * - ``signoff run signoff/cpr.toml``
     - 16 min 47 s
   * - scan shift, four-state run, Vt mix, floorplan, M6 checks
     - 1 min 45 s
   * - total
     - 1 h 54 min 17 s

The figures equal those of ``signoff-2`` to the last digit that sign-off
reports (for example 0.000426 ns of setup slack and 361,237.488 um of wire),
so the flow repeats exactly at a fixed thread count. The same database gives:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - func
     - SS
     - +0.43
     - 0
     - +8.19
   * - func
     - TT
     - +220.83
     - 0
     - +5.62
   * - func
     - FF
     - +256.55
     - 0
     - +0.83
   * - shift
     - SS
     - +4,684.79
     - 0
     - +8.19
   * - shift
     - TT
     - +4,750.04
     - 0
     - +5.62
   * - shift
     - FF
     - +4,787.56
     - 0
     - +0.83

The clone had no locked limits beside it, so the lock check was not
applicable there. In the project's own checkout the lock check compares the
copy of the limits, which now holds the die-area goal of 24,435 um2 (the run
measured 24,434.2 um2 and the goal passed). Power was 141.3 mW at TT on the
workload, 1.309 mW of it leakage.

The leakage ECO level and the release runs
------------------------------------------

``signoff-eco-1`` ran ``make signoff-eco-checks SIGNOFF_ARGS=--record`` on
the database of ``leakage-1`` (``runs/eco.rst``): the whole sign-off run of
``signoff/cpr_eco.toml``, which wrote the ``cpr_eco`` rows of
``runs/signoff.csv``, then the scan shift on the ECO database and its Vt
mix. It ended in SIGNOFF PASS (30 checks passed). The scan shift failed at
first because the ECO's results folder had no chain list; the stage now
copies it, and the shift then passed on all 17 chains. The Vt mix of the ECO
netlist (``make vt-mix-leakage``, standard cells without taps and fill):

::

   vt_mix leakage build/flow/netlists/leakage_6_final.v
     LVT     14638  17.17%
     RVT     69070  81.02%
     SLVT     1543   1.81%
   vt_mix: PASS

Then both levels were run with ``--release`` on commit 29fdaeb's sources:
``release-1`` (``signoff/cpr.toml``, 29 checks passed) and
``release-eco-1`` (``signoff/cpr_eco.toml``, 31 passed, record within 2% of
the new rows). Both gave SIGNOFF PASS with nothing open. A release counts
only the main bench, so mutants read 28 of 30 and 18 of 20 there. The
deck again ran on 53 of the 264 windows.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cpr`` (``release-1``)
     - ``cpr_eco`` (``release-eco-1``)
   * - setup WNS, func SS / TT / FF (ps)
     - +0.43 / +220.83 / +256.55
     - +1.89 / +209.43 / +250.05
   * - setup WNS, shift SS / TT / FF (ps)
     - +4,684.79 / +4,750.04 / +4,787.56
     - +4,684.79 / +4,750.04 / +4,787.56
   * - hold WNS, func and shift, SS / TT / FF (ps)
     - +8.19 / +5.62 / +0.83
     - +8.19 / +5.62 / +0.83
   * - TNS, every mode and corner
     - 0
     - 0
   * - leakage at TT, workload
     - 1.309 mW
     - 1.083 mW
   * - power at TT, workload
     - 141.29 mW
     - 139.10 mW
   * - IR drop, VDD / VSS
     - 2.68% / 2.64%
     - 2.68% / 2.64%
   * - port skew, clock slew at TT
     - 17.6 ps, 42.4 ps
     - 17.6 ps, 42.4 ps
   * - Vt mix, LVT / RVT / SLVT
     - 15.0 / 57.7 / 27.3%
     - 17.2 / 81.0 / 1.8%
   * - ``[frozen]`` against ``base/6_final.odb``
     -
     - 0 cells added, removed or moved, 26,605 resized, 0 nets rerouted;
       ports, logic, placement, clock tree, pins, pin order, outline and
       M1 to M9 with their vias unchanged
   * - DRC, LVS, routing, antennas
     - clean (the kit has no antenna rules)
     - clean

The guard band of the leakage ECO was 2 ps. Sign-off read the ECO database's
worst setup at +1.885 ps and hold at +0.825 ps, the ECO session's own
figures (+1.89 and +0.83 ps) to the digits that the session prints.

Release 1.0 rebuilt beside release 1.1
--------------------------------------

While release 1.1 was built, release 1.0 was rebuilt from this tree in an
empty work folder (``route-3``, ``make final`` with 8 threads) and signed
again. The detailed route ended with 0 violations and 361,237 um of wire,
the same as ``route-2``, and the leakage ECO (``leakage-2``) printed the
same passes as ``leakage-1`` down to its last line:

::

   leakage: 26605 cells swapped, setup 1.89 ps, hold 0.83 ps, leakage 71119.3 of 421320.2 (83.1% saved)

``signoff-4`` is ``make signoff-checks`` on ``route-3``:

::

   SIGNOFF PASS cpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check passing (17 of 17 figures within 2%), setup +0.426
ps and hold +0.825 ps, 141.29 mW and 1.309 mW of leakage at TT, and the
scan shift, four-state run, Vt mix of every database (SLVT 28.25% at
synthesis, 27.25% routed), floorplan check (54.3%) and M6 use (4.74%)
passing. ``signoff-eco-2`` is ``make -j4 views`` and ``make
signoff-eco-checks`` on ``leakage-2``:

::

   SIGNOFF PASS cpr_eco: 31 passed; not applicable: antenna, levels, faults

with the rebuilt views equal to the committed ones, setup +1.885 ps, hold
+0.825 ps, 139.1 mW, the scan shift on all 17 chains and RVT at 81.02%.
The tool chain and the kit gave release 1.0 back exactly, so both levels
still build and sign as released. The steps ran beside release 1.1's flow
and other jobs, so their times are not those of a quiet machine: ``make
final`` took 2 h 51 min, against 1 h 36 min in ``signoff-3``.

Release 1.1
-----------

The sign-off of release 1.1 (``signoff-acq-1``, SIGNOFF PASS ``cpr_acq``,
29 passed, recorded in ``signoff.csv``) and its per-corner figures are in
``acq.rst``.
