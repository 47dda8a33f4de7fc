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
