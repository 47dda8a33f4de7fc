Hold ECO trials
===============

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
