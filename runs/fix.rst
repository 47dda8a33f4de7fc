Release 1.3 runs
================

Release 1.3 (level ``cpr_fix``) is release 1.1 with four faults at the
ports mended (``doc/design_review.rst`` R23 to R26). The RTL change is
``eco/fix.patch`` on copies of release 1.1's units and the ring node
(``make fix-rtl``, ``design_fix.json``). Every fault touches logic across
all eight columns or the ring node's crossing, and release 1.2's functional
ECO stage never routed clean on release 1.1's database (``runs/track.rst``),
so we built release 1.3 through the whole flow at the frozen outline in
``build/flow-fix``, with its own leakage ECO, views and sign-off, at 8
threads (``make fix-final fix-leakage fix-views fix-signoff-checks``).

RTL and bench
-------------

``function-fix-1`` is ``signoff run signoff/cpr_fix.toml --only
lock,design,bench,coverage,mutants`` on the patched RTL with release 1.3's
cases before the four new ones were added: bench 16 of 16, lines 99.8% and
branches 99.6%, mutants 100% and 95% (93.3% and 90.0% by the main bench,
as in release 1.1). The one survivor is the slip corrector's run-count bit
that survives in releases 1.0 and 1.1. The drawn mutants in the changed
logic (two in the follow source's frequency bus, one in the ready hold
counter) were caught.

The bench's four new cases fail on release 1.1's RTL (``make
fix-defects-on-1.1``) and pass on release 1.3's:

::

   fix/reset_lanes: fails on design_acq.json with 34 mismatches
   fix/short_reset: fails on design_acq.json with 2261 mismatches
   fix/acquiring_enable: fails on design_acq.json with 5054 mismatches
   fix/weight_switch: fails on design_acq.json with 64739 mismatches
   cases-fail: PASS, every case fails

Flow
----

``route-fix-1`` is ``make fix-final`` from an empty work folder, 1 h 21 min
with a coverage and mutant run beside it. Synthesis gives 92,140 cells
(release 1.1: 90,861), 12,932 um2, 56.3% of the frozen core at the
floorplan. At detailed placement (ideal clocks, the flow's own report) the
worst path was -25.15 ps, TNS -774.8 ps, from a slip corrector's lock
register through the enable load's source choice to the F registers, the
path that the new fallback lengthens by a gate or two. The repair after the
tree closed it, and global route read 0.0 WNS and TNS:

::

   cts:  final | 2 | 209 | 3 | ... | WNS 0.178 | u_loop_engine/proportional9\[1\]$_SDFF_PP0_/D
         Inserted 4183 hold buffers.
   grt:  final | 0 |  44 | 12 | ... | WNS 0.438 | u_column_gen\[0\].u_column/u_derotator_x/product_qs\[13\]$_DFF_P_/D
         Inserted 555 hold buffers.

The detailed route ended with 0 violations in 40 min (416,873 um of
wire, release 1.1: 405,495). The flow's final report read +8.93 ps of
setup slack and +1.10 ps of hold.

Stage times (minutes): synthesis 4.1, floorplan 2.0, placement 10.0, clock
tree 4.6, global route 9.0, detailed route 40.1, fill and final report 4.9.

Leakage ECO and views
---------------------

``leakage-fix-1`` is ``make fix-leakage`` on the final database (15 min):

::

   [INFO FLW-0955] leakage: 31056 cells swapped, setup 2.00 ps, hold 2.87 ps, leakage 87225.3 of 468671.1 (81.4% saved)

``views-fix-1`` is ``make -j4 fix-views`` on that database (8 min), one
OpenROAD session a corner, read back and checked; ``make fix-views-commit``
copied them to ``views/fix``. ``runs/layout_fix.png`` is the leakage
database (``make fix-image``).

Sign-off
--------

``signoff-fix-1`` is ``signoff run signoff/cpr_fix.toml -D
flow=build/flow-fix --record`` on ``leakage-fix-1``'s database (11 min),
with our checks from ``make fix-signoff-checks`` beside it:

::

   SIGNOFF PASS cpr_fix: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func
     - SS
     - +2.002
     - +10.13
   * - func
     - TT
     - +223.86
     - +8.94
   * - func
     - FF
     - +303.02
     - +2.87
   * - shift
     - SS
     - +4,708.4
     - +10.13
   * - shift
     - TT
     - +4,774.9
     - +8.94
   * - shift
     - FF
     - +4,801.9
     - +2.87

Other figures of the same run: power at TT on the workload 143.68 mW, of
which leakage 1.093 mW (release 1.1: 143.27 and 1.091); static IR drop
2.68% (VDD) and 2.64% (VSS); clock slew at TT 25.9 ps; port skew of the
core clock 23.4 ps at FF; 413,601 um of signal wire, no router violation;
DRC 0 on 53 of 264 windows; 85,818 cells without buffers and ties, 12,022
um2 of cell area; coverage 99.8% of lines and 99.6% of branches; mutants
100% and 95% (93.3% and 90.0% by the main bench); the equivalence check
rests 179 of 22,458 compare points on 20,000 random cycles (its own note).

Our checks on the same database: the scan shift passes on all 17 chains
(6,911 flops); the four-state run of ``design_fix.json`` passes; the
floorplan check at the frozen core reads 59.0%; signal wire on M6 over the
register-file row is 7.26% of the free tracks; and the Vt mix
(``scripts/vt_mix.py``):

.. list-table::
   :header-rows: 1

   * - database
     - LVT
     - RVT
     - SLVT
   * - synthesis
     - 21.32%
     - 49.69%
     - 28.99%
   * - placement
     - 15.79%
     - 54.65%
     - 29.56%
   * - final
     - 15.63%
     - 56.47%
     - 27.90%
   * - leakage ECO (signed)
     - 17.08%
     - 80.48%
     - 2.44%

``release-fix-1`` is ``signoff run signoff/cpr_fix.toml -D flow=build/flow-fix
--release`` on commit e4e2b77, the same database, with no pending row
(11 min):

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpr_fix: 30 passed; not applicable: frozen, antenna, levels, faults

That commit is release 1.3.

What was not run: ``make signoff`` from a clean clone (the three chains
together), and a gate-level run of the four new cases beyond sign-off's own
``gatesim`` draw.
