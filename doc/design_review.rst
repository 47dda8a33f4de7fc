Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each row below is a fault that a review
showed with a failing case, the fix now in the specification, and the test or
run that must show it. Rows R1 to R11 come from the first review of the plan;
rows S1 to S6 from a second one. A test named here is a run of the top-level
testbench (``tb/cpr_tb.sv``, ``+test=NAME``) unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - After power-up, a core reset or a re-enabled subcarrier, the local
       LFSR is out of step with the far end. Every pilot still fits some
       quarter turn, so no pilot error is seen and three frames in four leave
       turned wrongly.
     - high
     - Acquisition from the received pilots with four turn hypotheses; no
       rotation until sequence lock; a pilot map under which no quarter turn
       of a valid sequence is valid (``model/pilot_map_check.py``).
     - ``acquisition`` (far-end offset), ``core_reset``,
       ``column_enable`` (subcarrier 2 disabled for 200 pilots)
   * - R2
     - With 12 or 14 lanes a shifted sum gives 0.75, 0.875 or 1.5 times the
       error, so both loop gains change with the lane count.
     - high
     - Multiply both sums by the reciprocal ``R[n]`` of the lane count in a
       stage of its own (S7); the carrier loop takes 11 of its 12 cycles.
     - ``phase_step`` with 8, 7 and 1 subcarriers enabled
   * - R3
     - With 21 um columns, column 0 would also hold the ring node and the
       second FEC stage, 94% full at the floorplan.
     - high
     - A west strip of about 20 um for the ring node and the second FEC
       stage; columns of about 18.5 um; macros at a 21 um pitch.
     - cell area per column region after global placement, none over 65%
   * - R4
     - ``scan_out`` is driven by a functional flop and was constrained in
       shift only, so 17 endpoints are unconstrained in func.
     - high
     - Scan ports constrained in func as well.
     - ``signoff run --early`` on the stitched, placed database
   * - R5
     - A subcarrier enable that resets to 0 stops its column clock through
       the core reset, so its state never resets; a column re-enabled
       mid-traffic sends stale errors and symbols.
     - medium
     - Gates held open during core reset; a column reset with the gate open
       at enable; admission to the sums by a per-symbol tag; zero lanes until
       the line has refilled.
     - four-state Icarus run with all enables 0 through reset;
       ``column_enable`` (subcarrier 5 off for 1,000 cycles), also on the
       netlist
   * - R6
     - X and Y can lock a quarter turn apart on the shared phasor, and a
       joint pilot decision then never corrects Y.
     - medium
     - The quarter turn is decided and applied per polarization.
     - ``slips`` (Y turned a quarter at the input)
   * - R7
     - A clamped component of -128 wraps to -128 under a 90 or 180 degree
       turn.
     - medium
     - Negation saturates -128 to +127, in the specification, model and RTL.
     - ``slips`` (directed -128 vectors)
   * - R8
     - The line advances every cycle, so invalid cycles stretch a frame, and
       its first symbols can leave before the pilot decision.
     - medium
     - Delay as large as the addressing allows; the bound (63 invalid
       cycles) and what happens beyond it are specified; an assertion in
       ``cpr_delay_ram`` checks that read and write never meet.
     - ``gaps`` (2 and 70 invalid cycles in a frame with a slip)
   * - R9
     - A 257-bit FEC crossing over the macro row takes 257 of the 281 M6
       tracks left beside the straps that the macros need.
     - medium
     - FEC pins over the full height of both edges, each bit crossing at
       the height of its registers; M6 straps kept over the macros.
     - global-route congestion over the macro row, M6 under 80%
   * - R10
     - Sign-off wants a buffer at every switching port, and a flop may sit
       straight on a port.
     - medium
     - Every port has exactly one buffer between it and its register.
     - sign-off's electrical check on the first routed database
   * - R11
     - A macro's clock pins load as much as a hundred flops; on an ordinary
       leaf they break clock slew and the ``sym_out`` port-skew window.
     - medium
     - Each macro gets a clock buffer of its own off its column's gated
       clock, balanced into that subtree.
     - after clock tree synthesis, clock slew at TT and ``sym_out`` port
       skew at SS and FF
   * - S1
     - A far-end sequence restart or a lost frame leaves every pilot an outer
       point, so no error is counted and lock is never dropped.
     - high
     - In lock, a pilot whose turn changes is bad; 8 bad pilots in a window
       of 16 drop lock and restart acquisition.
     - ``acquisition`` (sequence restart mid-run)
   * - S2
     - An NCO that advances when errors leave the loop pipeline runs up to
       ten steps ahead after a gap at a carrier offset.
     - high
     - The NCO advances by its frequency term for each valid symbol entering
       the derotator; only corrections apply at the pipeline's end.
     - ``gaps`` (11.25 MHz offset with 12 invalid cycles)
   * - S3
     - A delayed counter response can meet a passing ring message, and the
       ring cannot stall.
     - high
     - Every message leaves in its own slot after two ring cycles; counter
       reads come from a ring-side snapshot that is refreshed continuously.
     - ``ring`` (foreign messages between requests)
   * - S4
     - A ring reset alone has no defined effect on live traffic.
     - medium
     - The core keeps its configuration until the next write; the
       handshake restarts without a false request; reads return reset
       values meanwhile.
     - ``ring_reset``
   * - S5
     - A column disabled with an event register set keeps a counter running
       at the core rate.
     - medium
     - Events and lock are masked on the free-running clock by the symbol's
       tag and the enable.
     - ``column_enable`` (disable right after a pilot error)
   * - S6
     - The 16QAM levels at the input were not defined, so the slicer and the
       equalizer could disagree, and full-scale outer points clip when
       turned onto an axis.
     - medium
     - Levels of 16 and 48, thresholds 0 and +-32, phasor unity 64, given in
       the port description.
     - every bench run uses these levels


Release 1.1
-----------

Rows R12 to R15 belong to release 1.1, which acquires the carrier from any
phase. The acquisition runs behind R12 to R14 are in
``runs/acquisition.rst`` (``acq-study-2``). Test names with ``acq/`` are
bench runs on release 1.1's cases in ``tests/cases/acq``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R12
     - A subcarrier whose carrier phase starts more than about 19 degrees
       from a quarter turn, at power-up, after a core reset or after an
       enable, may never lock. The 16QAM error holds it near 28 or 35
       degrees, where no pilot slices as an outer point.
     - high
     - The acquisition detector: until sequence lock, the phase error comes
       only from the diagonal points, with sign decisions.
     - ``acq/acquisition_sweep`` with the figure ``acquisition_pilots``,
       ``acq/column_drift``; ``runs/acquisition.rst``
   * - R13
     - A column enabled again at a carrier offset starts with F at 0 and
       cannot pull in. At power-up F stays at 0 until the first lock if
       the carrier mean has no lanes while every column acquires. The
       power-up bound was then 0.05 degrees per symbol (``acq-study-1``).
     - high
     - F loaded at enable from the lowest locked, enabled column. While no
       column is locked, the carrier mean runs over every enabled column.
       The power-up offset bound is stated.
     - ``acq/column_drift_offset``; ``acq/acquisition_sweep`` at +0.3 and
       -0.3 degrees per symbol from power-up (13 pilots); the bound of 0.4
       in the model study (``runs/acquisition.rst``)
   * - R14
     - With the own weight off (``WEIGHT`` = 0x0070), two acquiring
       columns settle at plus and minus 20 degrees. If acquiring columns
       leave the mean, all eight at power-up give n = 0, which would also
       stop the timing loop.
     - high
     - A fixed own weight while acquiring; a carrier mask of its own,
       separate from the timing loop's lanes and count, which takes every
       enabled column while none is locked.
     - the common-only part of ``acq/acquisition_sweep``;
       ``runs/acquisition.rst``
   * - R15
     - A radius test in S3 lengthens the detector's path.
     - medium
     - Radius flag from the input symbol in S0 and S1, one flag per lane
       carried to S2.
     - sign-off timing of ``cpr_acq`` and the worst paths of the changed
       detector in ``runs/eco.rst``
   * - R16
     - The ECO route stage (``make eco``) never ended clean on the signed
       database: the hold repair's route stopped at 66 violations
       (``eco-9``), and a change in all sixteen lanes touches far more
       nets.
     - high
     - Every net named in a router marker is routed again with its saved
       guides, until no marker is left; each routing round ends after five
       passes, since the router's stubborn passes made no progress on the
       last markers (``eco-9``, ``eco-11``). Release 1.1 is built through the
       whole flow at the frozen outline, with its own leakage ECO, instead
       of as a functional ECO on the released database.
     - ``make eco`` on the hold repair (``runs/eco.rst``); sign-off of
       ``cpr_acq`` (``runs/acq.rst``)
   * - R17
     - New registers on a column's gated subtree shift the latency of the
       flops already there, while 52 endpoints sit within 8 ps of hold at
       FF.
     - medium
     - In the functional ECO, the new flops would hang on a clock buffer of
       their own per column. Built through the whole flow, release 1.1 gets
       a clock tree of its own with the new flops in it, and hold is
       repaired in the flow.
     - sign-off hold of ``cpr_acq`` at SS, TT and FF in both modes, clock
       slew and port skew; scan shift on its database (``runs/acq.rst``)


Release 1.3
-----------

Rows R23 to R26 belong to release 1.3, which mends four faults at the
ports of release 1.1. Each was seen in simulation of release 1.1's RTL
against the port rules with legal inputs; releases 1.0 and 1.1, which carry
them, are withdrawn (release 1.0 carries R23, R24 and R26). Test names with
``fix/`` are bench runs on release 1.3's cases in ``tests/cases/fix``, and
``make fix-defects-on-1.1`` runs each of them on release 1.1's RTL, where
each must fail. The model runs are in ``runs/acquisition.rst``. Rows R18
to R22 belonged to release 1.2, which was withdrawn before it was released.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R23
     - In the first cycle of a core reset, ``sym_out_valid`` is 0 while
       the lanes of every enabled subcarrier still carry symbols, against
       the rule that the lanes are 0 whenever the valid is.
     - low
     - The column's output register is cleared by the core reset.
     - ``fix/reset_lanes`` (resets of 5 and 40 cycles with traffic, every
       lane checked against 0 whenever ``sym_out_valid`` is 0)
   * - R24
     - A core reset of the minimum 4 cycles is shorter than a ring period,
       so the ring side's synchronizer can miss it. The configuration is
       then never delivered again, and the core runs with every subcarrier
       disabled.
     - high
     - The core's ready bit stays 0 for 12 core cycles after the reset, so
       every legal reset is seen. The set is held in the core within 7 ring
       cycles of the end of the reset.
     - ``fix/short_reset`` (a 4-cycle reset at each of the nine core
       phases against ``ring_clk``); ``scripts/reset_delivery.py`` (540
       resets of 4 to 8 cycles, none missed)
   * - R25
     - A subcarrier enabled while every enabled one is acquiring loads
       F = 0 beside one that has learned the offset. The carrier mean moves
       both alike, the gap never closes, and neither locks.
     - high
     - While no kept column is locked, the enable load takes F from the
       lowest column enabled in both sets, so that the acquiring columns
       share one F as at power-up.
     - ``fix/acquiring_enable``; the model runs of the four sequences in
       ``runs/acquisition.rst``
   * - R26
     - After ``WEIGHT`` is written to the common-only weighting while the
       subcarriers are locked, their F differ by what their own terms
       taught them. Nothing brings them together, so columns drift apart,
       deliver wrongly sliced symbols and lose lock.
     - high
     - At ``wo`` = 7 every enabled column steps its F from the F of the
       lowest enabled locked column (or the lowest enabled one while none
       is locked), so all hold one F.
     - ``fix/weight_switch`` (the switch at a raised integral gain, lock,
       symbols and counters held for 64 pilots); the model runs of 1,000
       pilots in ``runs/acquisition.rst``
