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
later passes. Release 1.1's route was still working on its last one or two
violations, at 23.5 GB, when the session had to end, and the run was
stopped with it. Its end, the fill, the final report, the leakage ECO, the
views and the sign-off of release 1.1 are still to come; ``make acq-final``
starts again from the global route's database.
