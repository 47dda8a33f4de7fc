# Testbench runs

The top-level testbench `tb/cpr_tb.sv` (module `cpr_tb`) replays the cases in
`tests/cases/`. Each case holds the port inputs and the expected port outputs
of one run, computed by the reference model `model/cpr_model.py`. The model
is written from `doc/specification.rst` and `doc/interface.rst` alone, and
`model/scenarios.py` drives it with fixed seeds. To regenerate every case:

    python3 model/scenarios.py

It takes about 30 s and prints the size of each run. The cases are committed
with their generator, and the first line of every file says so. Do not edit
them by hand.

Release 1.1 has its own cases in `tests/cases/acq/`, computed with the
model's acquisition detector (`Core(acquisition=True)`). They hold the nine
runs below again and three more of their own, and take about 80 s:

    python3 model/scenarios.py --release 1.1

Release 1.0's cases do not change with this, and must regenerate byte for
byte with the first command.

A run is selected with `+test=NAME`, or `+test=acq/NAME` for release 1.1.
The core clock period comes from `+period_ns` (0.888889 by default), and the
ring clock runs at 4 ns with its edges 222 ps away from the core edges. The
bench checks every output in every core or ring cycle, except where the model
marks a value as not fixed by the specification. It prints `BENCH PASS` or
`BENCH FAIL` last, after the first 20 mismatches (`+report_limit=N` for
more).

Several cases given as `+test=A,B` run one after the other in one
simulation, because sign-off allows a bench twelve runs. Each later case
starts at the next multiple of 8 ns that is at least 8 ns away, where the
ring clock meets the core clock as at time 0 (nine core cycles are two ring
cycles), and begins with both resets low, as every case does.

## Runs

| run | core cycles | what it covers |
| --- | --- | --- |
| `workload` | 5801 | all eight subcarriers with random 16QAM, per-subcarrier phase and frequency offsets, a common laser phase walk, pilots from per-subcarrier LFSRs at random start states, FEC pass-through traffic; prints `FIGURE symbols_per_cycle` and gives the activity for power |
| `phase_step` | 3563 | common phase steps of 18 degrees with 8, 7, 6, 3 and 1 subcarriers enabled (R2), both weights switched off in turn, seven columns enabled again; prints `FIGURE carrier_loop_cycles` |
| `slips` | 3685 | Y a quarter turn from X (R6), quarter-turn and half-turn slips on both polarizations at and inside frame starts, pilot errors on X, Y and both, inputs that derotate to -128 in frames turned by one, two and three quarters (R7), every lane on every slicer edge in data symbols and in pilots |
| `acquisition` | 10317 | acquisition from chosen far-end states and every quarter turn (R1), a pilot error during acquisition and one in the lock pilot, a far-end sequence restart on three subcarriers that costs their lock after 8 bad pilots, and their reacquisition; then every column reset again, an X pilot error in pilot 8, lock at pilot 16, and on every subcarrier 7 bad pilots at the end of a window and 7 at the start of the next (lock kept) and 8 spread over one window (lock lost) |
| `core_reset` | 2239 | a 40-cycle core reset in mid-traffic, counter and STATUS reads during the reset, a ring write in the first ring cycle after it, traffic from the first input cycle taken, configuration delivered again, outputs and counters after it |
| `ring_reset` | 2861 | the timing loop driven into both limits of `Ft`, then a ring reset in mid-traffic: a request dropped inside it, reads of reset values from the first ring cycle after it, traffic going on with the old configuration, and a write that delivers the reset gains |
| `column_enable` | 16293 | subcarrier 5 disabled for 16 frames while the other seven are checked (R5) and enabled again with no gap; subcarrier 2 disabled at a pilot with a pilot error, held off for 200 pilots (12,800 symbols) while the other seven are checked and its counters are read three times, then reacquired with its far end 200 pilots further on in its sequence (R1) |
| `gaps` | 5642 | a carrier offset ramped to 3.6 degrees per symbol, 12 invalid cycles after a symbol, slips in frames with 2, 70 and 63 invalid cycles (R8); on every subcarrier, turns that change on X and on Y in back-to-back frames, in frames with 61 to 66 invalid cycles, and after traffic stops of 100 to 200 cycles |
| `ring` | 2585 | reads of every register, unmapped addresses, messages for other nodes and responses passing in their slot, back-to-back writes with masked fields and read-only targets, reserved bits, counter reads after the traffic stops, counter clear, configuration written while idle |

## Release 1.1 runs

| run | core cycles | what it covers |
| --- | --- | --- |
| `acquisition_sweep` | 8466 | all eight subcarriers enabled together at the reset gains and weights and a common carrier offset of +0.3 degrees per symbol, with far ends 1 + 11.25 *s* degrees past a quarter turn at the enabling pilot (subcarrier 4 at 46 degrees), then `WEIGHT` = 0x0070 (common weight only), a core reset, and the same at -0.3 degrees per symbol from 5.625 + 11.25 (7 - *s*) degrees, every subcarrier locking in both and `FIGURE acquisition_pilots` printed; then every column reset again and held in acquisition while every lane sees both sides of both radius bounds |
| `column_drift` | 15205 | subcarrier 2 disabled for 200 pilots (12,800 symbols) while a common phase ramp moves its channel phase by 39.7 degrees, to 44.8 degrees from a quarter turn, and enabled again with no re-centring, so that it locks at pilot 10 while the seven locked columns count no slip and no pilot error and keep their lock from a counter clear before the enable to the end |
| `column_drift_offset` | 17581 | the carrier offset of `gaps` (3.6 degrees per symbol, ramped up over 16 frames) with a step of about 0.012 degrees per symbol from one subcarrier to the next, subcarrier 2 disabled for 200 pilots and enabled again 44.3 degrees from a quarter turn with no re-centring, where it starts from the frequency of column 0 and locks at pilot 9; then enables whose frequency source is not the lowest column |

The `column_enable` run keeps its re-centring. The generator runs release
1.0's model beside each of the three runs, and refuses a case in which
release 1.0 locks every subcarrier that the run acquires. Release 1.0 leaves
subcarriers 2 to 5 and then all eight unlocked in `acquisition_sweep`, and
subcarrier 2 in the other two runs. The generator also expects the lock
pilots of the model, which are listed at the top of the release 1.1 runs in
`model/scenarios.py`.

The two timed acquisitions of `acquisition_sweep` start at power-up, with F at
0, so that the loop has to learn the common carrier offset while every
column acquires. Their offsets of +0.3 and -0.3 degrees per symbol lie
within the specification's power-up bound of 0.4. The model locks the
subcarriers at pilots 11, 13, 12, 13, 8, 8, 8 and 8 in the first and 12, 13,
13, 9, 8, 8, 8 and 11 in the second, so the figure is 13.

`acquisition_pilots` is timed from the ports. After the pilot that enables
the subcarriers, every pilot is followed by 102 invalid cycles with a read of
`LOCK` 90 cycles in, when the lock state has been stable for 20 ring cycles.
The bench counts the pilots that it has driven since the enabling pilot, and
takes the count at the first read response that shows a subcarrier locked,
up to the acquisition's end cycle after its last read. The figure is the
largest count over both acquisitions and all subcarriers.
The run fails if a subcarrier never shows lock, if the figure exceeds
`+acquisition_pilots_max=K`, or if that plusarg is missing, and
`design_acq.json` gives K = 20, the specification's bound N. The invalid cycles exceed the 63 that a frame
may hold, so the first symbols of the next frame leave with the previous
frame's quarter turn, as the model expects.

The radius class of an input symbol only matters in acquisition, and the
16QAM points with noise never come near its bounds. In the third acquisition
of `acquisition_sweep` an X pilot error in every pilot keeps all columns
acquiring, and every other symbol carries radius edges on every lane: for
each I from -128 to 127 and each bound, the smallest |Q| at which I * I +
Q * Q reaches the bound and the |Q| below it, and 16 inputs that between
them show every bit of either square or of their sum stuck at 0 or 1 and
every bit of either bound inverted (583 inputs a lane). An input waits for a
phasor at which one of its sign variants gives an acquisition error of 8 or
more, and a carrier offset of 0.4 degrees per symbol turns the phasors
meanwhile. All inputs are placed within 21 frames, and the columns then lock
at pilot 30. That acquisition is left out of the figure.

In `column_drift_offset`, subcarrier 5 is enabled in the pilot that disables
locked column 0, column 0 is enabled while its corrector still holds its old
lock, and column 3 is enabled while column 0 acquires. Each takes the
frequency of column 1, and leaving out one term of the source rule would
give column 0. The frequency steps between the subcarriers make such a
choice show at the outputs.

The slicer edges are -33, -32, -1, 0, 31 and 32. In data symbols the edge is
placed in one component and the other takes a 16QAM level, so that a decision
that moves changes *e* and *t*, and with them the NCO and `tcorr_data`. In
pilots, 32 and -33 must still read as outer points and 31 and -32 as pilot
errors, which the counters show. The inputs are computed from the phasor that
the model holds for the cycle, so the derotated values are exact.

In 200 frames the channel phase of subcarrier 2 drifts by tens of degrees,
which the reset carrier loop would take longer than an acquisition to pull
in. The generator therefore puts that phase back within 6 degrees of its
quadrant when the subcarrier comes back, and leaves the far end's sequence
and quarter turn where they are.

## Release 1.2 runs

Release 1.2 has its own cases in `tests/cases/track/`, computed with the
model's frequency tracking (`Core(acquisition=True, tracking=True)`), and
runs them with `+test=track/NAME` on the RTL that `make track-rtl` writes to
`build/rtl-track`:

    python3 model/scenarios.py --release 1.2

They are release 1.1's twelve runs on the tracking model, with these
changes. `acquisition_sweep` powers up at +0.5 and -0.5 degrees per symbol,
the bound of release 1.2, with the eight columns 11.25 degrees apart, and
its `FIGURE acquisition_pilots` (18) is held to 24 by
`+acquisition_pilots_max=24`. `column_drift_offset` (87,413 core cycles)
goes on after release 1.1's content with three parts:

| part | what it covers |
| --- | --- |
| common-only enable | every channel at 3.6 degrees per symbol, `WEIGHT` = 0x0070, column 0 locked alone and the other seven enabled again; they lock within 10 pilots, and the model checks in every cycle for 1,000 pilots that subcarrier 5's F equals column 0's (release 1.1 from the same state loses column 0's lock by pilot 80) |
| pending disable | `ENABLE` = 0x02 written two pilots after column 1's enable beside locked column 0, so the source set is empty until the write lands; column 1 keeps column 0's F instead of loading 0 |
| source loss | the source column loses lock while another column tracks it |

The bench cannot read F. The generator checks F in the model, and shows
that an F one integral step off (8 LSB) changes the output lanes within 99
cycles, so the bench's lane comparison would see it; the bits of F below
that step never change at this weighting, and no port shows them. The
patched loop engine asserts in every run that no tracking source is
enabled in an enable load's cycle or the cycle after, and that no column
tracks in the first cycle after the core reset; the layout's false paths
into the tracked-frequency mux rest on these (`flow/constraints/track.sdc`),
and `tests/faults/track_source_in_enable_load.patch` makes the first fire.

## Release 1.3 runs

Release 1.3 has its own cases in `tests/cases/fix/`, computed with
`Core(acquisition=True, fix=True)`, and runs them with `+test=fix/NAME` on
the RTL that `make fix-rtl` writes to `build/rtl-fix`:

    python3 model/scenarios.py --release 1.3

They are release 1.1's twelve runs on the model of release 1.3, and one run
more for each of the four port-level faults that release 1.3 mends.
`design_fix.json` runs these four in one bench run, and `ring_reset` with
`ring` in another.

| run | core cycles | what it covers |
| --- | --- | --- |
| `reset_lanes` | 2809 | `ENABLE` = 0xff locked with `sym_in_valid` 1 in every cycle, then core resets of 5 and 40 cycles, each ending two cycles after a pilot; every lane, `sym_out_valid`, `fec_out_valid`, `tcorr_valid` and `tcorr_data` must be 0 from the third cycle of the reset, and its `.info` has the bench check in every cycle that no lane is other than 0 while `sym_out_valid` is 0 |
| `short_reset` | 4591 | `ENABLE` = 0xff in traffic, then core resets of exactly 4 core cycles at each of the nine phases of the core clock against `ring_clk` (input cycle modulo 9), with `STATUS` read in every ring cycle from the start of each; bit 0 must read 0, and the set must come back so that the lanes carry all eight subcarriers again |
| `acquiring_enable` | 4865 | `ENABLE` = 0x08 from power-up at -0.3 degrees per symbol with the workload's noise and walk; subcarrier 3 locks at pilot 9, its far end restarts its sequence at pilot 33, it drops lock at pilot 40, and `ENABLE` = 0x0C is written in the next frame; both lock within 8 pilots of the enable (`FIGURE acquisition_pilots 8`, held to 20) |
| `weight_switch` | 8781 | `WEIGHT` = 0x0010 and `ENABLE` = 0xff at +0.3 degrees per symbol, all eight locked, `CARRIER_GAIN` = 0x52 and a counter clear, and `WEIGHT` = 0x0070 40 frames after the lock; lock, symbols and zero counters kept for 64 pilots, with `LOCK` read every 8 pilots |

A core reset of 4 cycles lasts 3.56 ns, less than a ring period, so whether
the ring side's synchronizer catches the core's ready bit depends on where
the reset falls against `ring_clk`. In the bench nine core cycles are two
ring cycles, so `short_reset` meets every phase that the bench has. The
model takes the ready bit as 0 from the first edge of the synchronized reset
until 12 core cycles after it falls, and checks bit 0 only in reads taken at
a ring edge X where that bit was 0 both 4 ns and 8 ns earlier. That leaves
two or three reads after each reset, and the rest of bit 0 unchecked near
it.

`weight_switch` sets `ki` = 5. At the reset gains the own term leaves
release 1.1's eight F only a few tens of units apart when it goes off, and
its columns turn apart by the 17 degrees at which pilots no longer slice as
outer points too slowly for a bench run. At `ki` = 5 each column's own
error moves its F 16 times as far, the eight F of release 1.1 lie 766 units
apart at the switch, and the model of release 1.1 loses subcarrier 7 at the
29th pilot after it.
The generator runs release 1.1's model beside each of `acquiring_enable` and
`weight_switch` and refuses a case in which it keeps every lock; in
`acquiring_enable` it leaves subcarriers 2 and 3 unlocked.

`make fix-defects-on-1.1` runs the four cases on release 1.1's RTL
(`design_acq.json`), built with Verilator as sign-off builds the bench, and
passes only if every one fails on a mismatch. It prints the first mismatch
of each kind. On release 1.1 they fail as follows:

| run | first mismatches on release 1.1 |
| --- | --- |
| `reset_lanes` | lanes not 0 in the third cycle of both resets, while `sym_out_valid` is 0 (34 mismatches) |
| `short_reset` | the reset at phase 0 goes unseen: `STATUS` bit 0 reads 1 where 0 is due, and `tcorr_data` and the lanes stay 0 until the next reset; at the other phases bit 0 reads 0 too briefly (21 `STATUS` reads in all) |
| `acquiring_enable` | neither subcarrier shows lock (`LOCK` reads 0x0000), and `tcorr_data` and the lanes depart 120 and 241 cycles after the enabling pilot |
| `weight_switch` | `tcorr_data` departs 17 cycles after the pilot that applies the switch and the lanes 138 cycles after it, and `LOCK` reads 0x007f at the 32nd pilot after it, then 0x00f7, 0x00eb and, at the end, 0x00fd |

## Column clock check

No port shows whether a disabled column's clock is stopped, because a column
is reset when it is enabled again. `tb/cpr_column_clock_check.sv` binds a
check to every clock gate cell (`ICGx1_ASAP7_75t_R`) and fails the run when
a column's gated clock rises at the end of a cycle in which the
specification has its gate closed, that is, when the subcarrier is disabled,
no symbol tagged for it is in S1 to S3, and no column or core reset is under
way. A column counts as closed only when this has held for two cycles, and
never around a core reset. Every column must have its check bound and be
closed somewhere in the run, which all columns are in every run while the
first configuration is on its way. The cycles come from `NAME.gates.hex`,
which the generator writes from the model.

The check reaches inside the design, so it is not part of `cpr_tb` itself.
`signoff/cpr.toml` runs it as an extra bench (`cpr_tb` with the check file)
on `column_enable`, `phase_step`, `acquisition` and `core_reset`, which
counts for the coverage and mutants checks. It finds the gates both in the
RTL and in the flat netlist that sign-off's mutants build, where only cell
instances keep their names, and the mutants check shows it failing on the
gate enable mutants of the draw, which change no output. At a release only
`cpr_tb` counts.

## Slip-corrector cases

The generator replays the pilots that each subcarrier's corrector saw through
altered correctors, and refuses a case that does not tell them apart from the
model by the quarter turn of some frame at the exit:

| altered corrector | cases that expose it |
| --- | --- |
| counts predictions before the history holds four pilots | both acquisitions of `acquisition`, every subcarrier |
| restarts the fill count at 2 after an X pilot error | second acquisition, every subcarrier |
| locks after 3 or 2 correct predictions | second acquisition, every subcarrier |
| never closes a window, or closes it after 8 pilots | the windows of `acquisition`, every subcarrier |
| loses lock at 7 or at 9 bad pilots | the windows of `acquisition`, every subcarrier |

The far-end start states of the acquisitions are searched for this with ideal
pilots, and the replay then checks the pilots of the run itself.

## Case files

| file | one line per | contents, most significant bits first |
| --- | --- | --- |
| `NAME.stim.hex` | core cycle | `fec_in_data`, `sym_in_data`, `fec_in_valid`, `sym_in_pilot`, `sym_in_valid`, `core_rst_n` |
| `NAME.expect.hex` | core cycle | `sym_out_data`, lanes to check (16 bits), `tcorr_data`, flags |
| `NAME.ring.hex` | ring cycle | checked bits, expected `ring_out_data`, `ring_in_data`, flags |
| `NAME.info` | setting | cycle counts and the measurement windows of the figures |
| `phase_step.reference.hex` | core cycle | `sym_out_data` with the carrier loop frozen from the step symbol on |
| `NAME.gates.hex` | change | first core cycle (24 bits), columns whose clock gate is closed from then on (8 bits) |

A `.info` file with `quiet_lanes 1` has the bench check, from the seventh
core cycle on, that every lane is 0 whenever `sym_out_valid` is 0.

The `.info` file of `acquisition_sweep` also gives, for each timed
acquisition, the input cycle of the enabling pilot (`acquisition_enable`),
the subcarriers that must lock (`acquisition_columns`) and the cycle after
which no read counts (`acquisition_end`).

The expected flags are, from bit 0: `sym_out_valid`, `sym_out_pilot`,
`tcorr_valid`, `fec_out_valid`, and the enables that check the symbol
outputs, `tcorr_valid`, `tcorr_data`, `fec_out_valid` and `fec_out_data`. The
bench compares `fec_out_data` with `fec_in_data` of two cycles earlier. The
ring flags are `ring_rst_n`, `ring_in_valid`, the expected `ring_out_valid`
and its enable.

`carrier_loop_cycles` is the input cycle of the first output that departs from
the frozen-loop reference, less the input cycle of the step symbol.

## Readings of the specification

Where the specification leaves a choice, the cases do not depend on it:

- The quarter turn of the frame whose pilot completes acquisition may be the
  new turn or (0, 0). Lanes whose new turn is not 0 are not checked in that
  frame.
- A newly enabled subcarrier sees (0, 0) in its enabling pilot and a first
  symbol with Q = -I. Its first timing error is then 0 whether or not the
  detector takes the enabling pilot as the previous symbol. One enable in
  `column_enable` runs without this, and expects the detector reset to 0.
- Windows of 16 pilots may start after the lock pilot, with the lock pilot,
  or at the column reset. Bad pilots are placed so that all three give the
  same outcome, and the generator replays every subcarrier's pilots in
  `slips`, `acquisition` and `gaps` under each alignment and refuses a case
  in which they differ. The pilot after a loss of lock is an X pilot error,
  so that acquisition starts from an empty history in every reading.
- Configuration writes are issued a few symbols after a pilot, and the model
  assumes at most 8 ring cycles per transfer, 12 for the transfer after a core
  reset, and one transfer after another when they meet. The generator refuses
  a schedule in which a pilot could meet a set still on its way.
- Counters and `LOCK` are read only 20 ring cycles after their last change.
  `STATUS` bits 1 and 2 are not checked while a transfer may be running, nor
  bit 0 close to a core reset edge.
- Around a core reset, the outputs of the first six cycles of the reset,
  `tcorr_valid` from the second to the fourth cycle after `core_rst_n` rises,
  and `fec_out_data` of words presented during the reset are not checked.
- Lanes of a subcarrier are zero unless `CFG` enabled it in cycles u - 131 to
  u - 1, as `doc/specification.rst` states it.
- The ring side takes requests from the third ring cycle after `ring_rst_n`
  rises, by the same rule as the core.

The model checks the pilot map separately: `python3 model/pilot_map_check.py`
passes with the natural map and fails with `--map gray`, where a wrong turn
predicts four pilots in a row.
