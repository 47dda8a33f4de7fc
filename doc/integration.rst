Integration notes
=================

Vreden-CPR is delivered as one hard block, ``vreden_cpr``, of 218.592 x
111.780 um on ASAP7, with eight ``fakeregfile_64x64`` macros inside. The chip
instantiates it once. Sign-off times the block flat at SS, TT and FF in two
modes, functional (``func``) and scan shift (``shift``). These notes give
what the chip needs from the block and what it must provide in return.

Figures marked ``release-eco-1`` come from the release run of the
leakage-recovery ECO's database (``runs/signoff.rst``), the database that
the views are built from.

Releases
--------

The chip takes release 1.3 (level ``cpr_fix``). Releases 1.0 and 1.1 are
withdrawn because they carry faults at the ports that release 1.3 mends
(``README.md``, ``doc/design_review.rst`` R23 to R26), and release 1.2 was
never released. Release 1.3 keeps every port, pin, pin side and pin order,
the outline of 218.592 x 111.780 um, the supply pins on M9, the clocks,
resets, scan chains and port budgets, and the ring registers of release
1.0, so these notes hold for it as they stand. Inside, it carries release
1.1's acquisition from any phase (``doc/specification.rst``), in about
96,000 cells (92,140 synthesized, 95,977 routed) in the same outline. Two behaviours seen at the ports differ
from release 1.0. A LOCK bit of 0 on an enabled subcarrier means that it is
acquiring, and after a core reset ``STATUS`` bit 0 stays 0 for 12 core
cycles longer than the reset, so that the configuration is always
delivered again (``doc/interface.rst``).

Release 1.3 is commit e4e2b77, signed off and released (``signoff-fix-1``
and ``release-fix-1``: SIGNOFF PASS ``cpr_fix``, ``runs/fix.rst``). Its views
come from its leakage-recovered database
(``build/flow-fix/results/asap7/cpr/leakage/6_final.odb``): ``make
fix-views`` writes them to ``build/views-fix``, one OpenROAD session a
corner, and ``make fix-views-commit`` copies the abstract and the timing
models to ``views/fix``, which ``signoff/cpr_fix.toml`` holds to the rebuilt
ones (``[[rebuilt]]``). The chip uses ``views/fix`` in place of ``views/``.
The figures in the rest of these notes are release 1.0's; release 1.3's own
beside them:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``cpr_eco``, ``signoff-eco-2``)
     - release 1.3 (``cpr_fix``, ``signoff-fix-1``)
   * - worst setup slack, SS
     - +1.885 ps
     - +2.002 ps
   * - worst hold slack, FF
     - +0.825 ps
     - +2.870 ps
   * - port skew
     - 17.6 ps
     - 23.4 ps
   * - power at TT on the workload
     - 139.1 mW
     - 143.7 mW
   * - leakage at TT
     - 1.083 mW
     - 1.093 mW
   * - static IR drop, worst rail
     - 2.68%
     - 2.68%

Views
-----

All views are written from one routed and filled database by ``make
views``. By default that is the ECO's
``$(FLOW_WORK)/results/asap7/cpr/leakage/6_final.odb``, and ``VIEWS_DB``
points it at another one. The views go to ``build/views/`` (``VIEWS_DIR``).

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/views/``
     - committed
   * - layout
     - ``vreden_cpr.gds``, a copy of the ``6_final.gds`` beside the database
     - no
   * - abstract
     - ``vreden_cpr.lef``
     - ``views/vreden_cpr.lef``
   * - timing models
     - ``vreden_cpr_ss.lib``, ``vreden_cpr_tt.lib``, ``vreden_cpr_ff.lib``
     - ``views/``
   * - netlist
     - ``vreden_cpr.v`` without fill, tap and decap cells, and
       ``vreden_cpr_lvs.v`` with every cell and the supply pins
     - no
   * - parasitics
     - ``spef/vreden_cpr_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - no
   * - constraints
     - ``vreden_cpr_func.sdc``, ``vreden_cpr_shift.sdc``
     - no

The kit's extraction rules hold one RC corner, so the three SPEF files are
the same extraction under three names. Each timing model is written in an
OpenROAD session of its own with only that corner's Liberty loaded, because
with several corners loaded every model gets the slow clock-to-output. The
constraint files are the mode's SDC read on the extracted layout and written
out again, so every budget is a plain number and every reference a pin name.
They need neither ``/opt/signoff`` nor a Tcl variable.

``make views`` also reads every view back and checks it. The abstract's pins
must match the labelled pins of the GDS, each on its planned edge and layer,
and its obstructions must cover all metal of the GDS. The models must have
the abstract's pins, a setup and hold arc on every data input, a
clock-to-output arc on every output, and a shorter clock-to-output at each
faster corner. The constraint files must hold plain commands only, and read
back on the written netlist and parasitics they must give the same worst
slack at every corner as the mode's own SDC. ``make views-check-test``
damages a copy of the views and shows that the check fails.

After a new database, ``make views`` builds the views and ``make
views-commit`` copies the abstract and the three models into ``views/``.
Each committed file begins with a comment that names the database it came
from. Sign-off's ``rebuilt`` check compares the committed copies with the
ones in ``build/views/``.

Pins
----

Signal pins sit on the die edge. The supply pins are the M9 straps.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - where
   * - north
     - M5
     - ``core_clk``
     - middle of the edge
   * - north
     - M5
     - ``core_rst_n``, ``sym_in_valid``, ``sym_in_pilot``, ``tcorr_valid``,
       ``tcorr_data[15:0]``
     - within 8 um of the middle
   * - north
     - M5
     - ``sym_in_data[255:0]``
     - 32 bits above each subcarrier's column
   * - south
     - M5
     - ``sym_out_data[255:0]``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 32 data bits and two chains below each register file's channel
   * - south
     - M5
     - ``sym_out_valid``, ``sym_out_pilot``, ``scan_en``, ``test_mode``
     - below the channel of register file 4
   * - east
     - M6
     - ``fec_in_valid``, ``fec_in_data[255:0]``
     - spread over the height above the register-file row
   * - west
     - M6
     - ``fec_out_valid``, ``fec_out_data[255:0]``
     - each bit at the height of its ``fec_in`` bit
   * - west
     - M4
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
       ``scan_in[16]``, ``scan_out[16]``
     - above the register-file row
   * - top
     - M9
     - ``VDD``, ``VSS``
     - ten straps each, 1.6 um wide at a 21.6 um pitch, from y = 2.15 to
       109.63 um, the first ``VSS`` centred at x = 6.16 um and the first
       ``VDD`` at 9.76 um

The FEC bus crosses the block from east to west in exactly two cycles, so
the chip can route it straight through. The abstract blocks every layer from
M1 to M9 over the whole block, because the block was signed off with nothing
above it but its own mesh. The chip routes no wire across it and joins
``VDD`` and ``VSS`` at the M9 straps.

Clocks and resets
-----------------

``core_clk`` is the ADC sample clock divided by 16. ``ring_clk`` has no phase
relation to it. In scan shift both clocks come from the tester.

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - uncertainty, setup and hold
   * - ``core_clk``
     - 888.889 ps (1.125 GHz)
     - 10 ns (100 MHz)
     - 27 ps, 8 ps
   * - ``ring_clk``
     - 4 ns (250 MHz)
     - 10 ns (100 MHz)
     - 120 ps, 8 ps

Both resets are active low and asynchronous at the block boundary, and each
passes through a two-flop synchronizer on its own clock. The chip may assert
and release them at any time, but the clock must run during the reset. The
core needs at least 4 core cycles of ``core_rst_n`` and the ring side 4 ring
cycles of ``ring_rst_n``. Either domain may be reset alone, and
``doc/interface.rst`` says what that does to the other. Inside the block the
path from each reset pin to its synchronizer is bounded by one period of its
clock (888.889 ps or 4 ns, and 10 ns in ``shift``), with the pin's arrival
at the clock's mean arrival and no hold check.

Port budgets
------------

Port budgets count from the mean clock arrival at the block's own
registers. In the constraint files that reference is the clock pin of the
register nearest the mean at all three corners. Every data port has one
buffer between the pin and its register, and every output comes from a
register. Sign-off drove each input with a ``BUFx4_ASAP7_75t_R`` and loaded
each output with 3 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block in ``func``
   * - ``sym_in_*``
     - ``core_clk``
     - 355 ps input delay
   * - ``tcorr_*``
     - ``core_clk``
     - 485 ps output delay
   * - ``sym_out_*``
     - ``core_clk``
     - 400 ps output delay
   * - ``fec_in_*``, ``fec_out_*``
     - ``core_clk``
     - 445 ps input or output delay
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 1.8 ns input or output delay
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``core_clk``
     - 444 ps input or output delay
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``ring_clk``
     - 2 ns input or output delay

In ``shift`` every port has 5 ns on either side, half the tester's cycle.

Test
----

Every flop is a scan flop. The chains are stitched by location, and each
chain shifts on the clock of its own flops.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - edge
   * - 16 core chains, two for each column
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``core_clk``
     - south
   * - one ring chain
     - ``scan_in[16]``, ``scan_out[16]``
     - ``ring_clk``
     - west

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - 1.125 GHz and 250 MHz
   * - ``shift``
     - 1
     - 1
     - both 100 MHz

``scan_en`` also forces the column clock gates open. ``test_mode`` makes the
reset ports drive the resets directly in place of their synchronizers, and
the tester holds both resets inactive while the chains shift. ASAP7's scan
flop has only an inverted output, so every chain inverts at each flop. The
flow writes the chain order beside the database (``scan_chains.txt``).

Power
-----

The static drop inside the block takes most of the 3% rail budget, so the
chip's grid must bring the supply to the M9 straps within the rest.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - drop on ``VDD``
     - 2.68% (18.8 mV, at register file 0)
     - ``release-eco-1``
   * - drop on ``VSS``
     - 2.64% (18.5 mV, at register file 2)
     - ``release-eco-1``
   * - left to the chip on ``VDD`` and ``VSS``
     - 0.32% and 0.36%
     - ``release-eco-1``
   * - power at TT
     - 139.1 mW, 87.7 mW of it the register files' Liberty and budget, 1.08 mW
       leakage
     - ``release-eco-1``

Timing model
------------

Each model is the ``func`` mode at one corner, on the extracted layout with
propagated clocks and with ``scan_en`` and ``test_mode`` held at 0. It holds
the setup and hold of every data input against its clock as single values,
and the clock-to-output of every output as a table over the load. The two
clock ports carry the insertion delay of their trees
(``min_clock_tree_path`` and ``max_clock_tree_path``), and every pin its
capacitance.

The model leaves out the following, and the chip must allow for them:

- The input driver. The models were written without ``set_driving_cell``, so
  the chip's own driver counts once.
- OCV derating and clock uncertainty, which the chip applies at its own
  level. The block's sign-off used 5% on cells and wires and 10% on the
  register files.
- ``scan_en`` and ``test_mode``, which have no arcs because ``func`` holds
  them, and the ``shift`` mode as a whole. ``release-eco-1`` left at least
  4,684.8 ps of setup slack in ``shift``.
- Hold on the reset ports, which is a false path.
- The ring-to-core crossings. They lie inside the block, pass through
  synchronizers and are bounded by the block's own constraints, so they are
  not timed as paths and do not appear in the model.
- Every path inside the block, which sign-off timed flat. ``release-eco-1`` had
  +1.89 ps of setup slack at SS and +0.83 ps of hold slack at FF in ``func``,
  and ``signoff-fix-1`` (release 1.3) +2.002 ps and +2.870 ps. These margins
  are the block's alone. Timed flat inside the chip, with the chip's clock
  and parasitics around it, the block's inner hold paths can read a few
  picoseconds worse than alone, which margins of this size may not cover;
  flat timing of the block inside a chip was not run.

Estimates
---------

The register file has only a typical Liberty view, which sign-off used at
every corner with a derate of 10% either way. The figures that rest on it
are therefore estimates:

- Setup and hold of the paths into and out of the register files at SS and
  FF.
- The register files' share of the power, 87.7 mW at ``release-eco-1`` from
  their Liberty and a budget of 5 mW each, and with it the IR drop above.
- The load of the register files' clock pins on the clock tree, and through
  it the insertion delay and clock-to-output of the SS and FF models.

The models' port arcs do not pass through a register file, since every port
has its own register.
