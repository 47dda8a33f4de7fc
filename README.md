# Vreden-CPR

Vreden-CPR is the carrier and clock recovery block of a subcarrier-multiplexed
coherent receiver DSP for 50G-class access and fronthaul pluggables. Every
cycle it takes one equalized DP-16QAM symbol per subcarrier and polarization
(8 subcarriers, 16 symbols per cycle at 1.125 GHz), removes each subcarrier's
carrier phase with a decision-directed second-order loop that shares a common
laser-phase term, corrects quarter-turn cycle slips with pilots and a
64x64 register-file delay line per subcarrier, steers the upstream
interpolator with a timing loop, and passes the FEC decoder's 256-bit bus
through in two cycles. It is hardened flat on ASAP7 at 1.125 GHz (SS, 0.63 V,
100 C) with OpenROAD-flow-scripts and our own Tcl hooks.

![routed layout](runs/layout.png)

**Status.** Release 1.3 (level `cpr_fix`) is the release the chip uses.
It is release 1.1 with four faults at the ports mended, built through the
whole flow at the frozen outline with its own leakage ECO, and its
leakage-recovered database gave SIGNOFF PASS in `signoff-fix-1` (29
passed, figures recorded in `runs/signoff.csv`; `runs/fix.rst`). Releases 1.0 (levels `cpr`
and `cpr_eco`) and 1.1 (level `cpr_acq`) are signed and stay buildable by
`make signoff`, but they are withdrawn, because they carry the faults in
the table below. Release 1.2 (level `cpr_track`) was withdrawn before it was
released: its functional ECO never routed clean and it carries the same
faults as release 1.1. The block is flat: there is no hierarchy in the
layout, and sign-off timing is flat.

| fault (`doc/design_review.rst`) | release 1.0 | release 1.1 | release 1.2 (never released) | release 1.3 |
|---|---|---|---|---|
| R23: lanes not 0 in the first cycle of a core reset | carries it | carries it | carries it | mended |
| R24: a 4-cycle core reset can go unseen by the ring side, and the configuration never returns | carries it | carries it | carries it | mended |
| R25: a subcarrier enabled while every enabled one acquires loads F = 0, and neither locks | no | carries it | carries it | mended |
| R26: after `WEIGHT` is written to 0x0070 in lock, columns drift apart and lose lock | carries it | carries it | carries it | mended |

**RTL freeze.** Release 1.0's RTL is frozen at 5f38dd4. Release 1.1 changes
the detectors, the column, the loop engine, the carrier loops and the top
(`rtl/acq`, listed with the unchanged units in `design_acq.json`), for the
reason in `runs/acquisition.rst`: release 1.0 locks a subcarrier only when
its carrier phase starts within 18 degrees of a quarter turn. Release 1.3
is the patch `eco/fix.patch` on release 1.1's units and the ring node, which
`make fix-rtl` applies to copies in `build/rtl-fix` (`design_fix.json`).

**Release 1.0** is commit 29fdaeb. On it, `signoff run signoff/cpr.toml
--release` (`release-1`) and `signoff run signoff/cpr_eco.toml --release`
(`release-eco-1`) both gave SIGNOFF PASS with nothing open and no pending
row. Its hand-off views are in `views/`.

**Release 1.1** is commit 48f87cd. On it, `signoff run
signoff/cpr_acq.toml --release` (`release-acq-1`) gave SIGNOFF PASS with
nothing open and no pending row (30 passed, record 18 of 18). Its hand-off
views are in `views/acq`.

**Release 1.3** is commit e4e2b77. On it, `signoff run
signoff/cpr_fix.toml --release` (`release-fix-1`) gave SIGNOFF PASS with
nothing open and no pending row (30 passed, record 18 of 18). Its hand-off
views are in `views/fix`.

## Release 1.3: faults at the ports mended

Four faults were seen in simulation of release 1.1's RTL against the port
rules of `doc/interface.rst` and `doc/specification.rst`, each with legal
inputs. Release 1.3 mends each at its cause, adds no feature, and keeps
every port, register, pin, the outline, the clocks and the port budgets:

- The output register of each column is cleared by the core reset, so the
  lanes are 0 from the same edge that clears `sym_out_valid`.
- The core's ready bit, which the ring side synchronizes, stays 0 for 12
  core cycles after a core reset, so the ring side sees every legal reset
  and delivers the configuration again. The set is held in the core within
  7 ring cycles of the end of the reset, and `STATUS` bit 2 reads 0 within
  13 (`scripts/reset_delivery.py`: 5.89 to 6.78 and 11.22 to 12.21 ring
  cycles over 540 resets of 4 to 8 cycles; release 1.1 missed 12 of 108
  resets of 4 cycles).
- While no column that stays enabled is locked, the enable load takes F
  from the lowest column that stays enabled, so that acquiring columns
  share one F as at power-up (release 1.1 loaded 0).
- At the common-only weighting (`wo` = 7) every enabled column steps its F
  from the F of the lowest enabled locked column, or of the lowest enabled
  one while none is locked. The own term is then off, so every enabled
  column's step is the common one and all hold exactly one F.

The model study on these rules (`acq-study-9` to `acq-study-13`,
`runs/acquisition.rst`, release 1.1 beside release 1.3 on the same far ends):

| case | release 1.1 | release 1.3 |
|---|---|---|
| enable beside an acquiring column, three sequences at 0.2 to 0.4 deg/symbol either way | 21 of 540 runs held, the column that loaded 0 locked at 0.3 and 0.4 in none | 540 of 540 held, worst 10 pilots |
| one more column every 1, 2 or 3 pilots from ENABLE = 0 | 368 of 1,080 held within 60 pilots | 1,080 of 1,080 held, worst 21 pilots |
| `WEIGHT` 0x0010 to 0x0070 with all eight locked, 1,000 pilots, at +0.3, 0, -0.3 and 0.02 deg/symbol | lock lost in every run, first loss 96 to 163 pilots after the switch, up to 11,913 wrong symbols in frames in lock in one run | no loss, no wrong symbol, one F from the third cycle after the switch |
| power-up, 0 to 0.4 deg/symbol, both weightings | worst 17 pilots | the same runs, identical |
| common-only enable beside locked columns at 3.6 deg/symbol | 0 of 30 held | 30 of 30 held, worst 11 pilots |

Two cases fall short of the specification's 20 pilots, and the
specification gives each a bound of its own (Carrier acquisition), from
model runs with 2,000 seeds a row (`acq-study-14` to `acq-study-17`). A
column still acquiring when others are enabled, while none is locked,
holds lock from at most 26 pilots after its enable, and can lose a lock
taken at its 8th pilot before then: the new columns' errors from random
phases join the carrier mean while none is locked. At power-up at 0.4
degrees per symbol a column locks within 22 pilots (runs of release 1.3,
whose power-up runs equalled release 1.1's in `acq-study-10`).

The bench has one case for each fault, each of which fails on release
1.1's RTL (`make fix-defects-on-1.1`) and passes on release 1.3's:
`fix/reset_lanes`, `fix/short_reset`, `fix/acquiring_enable` and
`fix/weight_switch` (`tests/README.md`). Every other case of release 1.1
runs again on release 1.3 from the model with the new rules.

Release 1.3's layout after the leakage ECO (`leakage-fix-1`): the same
outline, pins and register-file row as releases 1.0 and 1.1, with new
placement, tree and wires. Its sign-off (`signoff-fix-1`) reads +2.00 ps of
setup slack at SS and +2.87 ps of hold at FF, 80.5% RVT and 2.4% SLVT after
31,056 threshold swaps, 143.7 mW at TT on the workload with 1.093 mW of
leakage, and 2.68% static IR drop.

![release 1.3 routed layout](runs/layout_fix.png)

## Release 1.1: acquisition from any phase

In release 1.0 the 16QAM decision-directed error pulls a subcarrier back to
a quarter turn only from within about 18 degrees, so a subcarrier whose
phase starts further away at power-up, after a core reset or after an
enable can stay out of lock. Release 1.1 adds an acquisition detector.
Until its slip corrector is in sequence lock, a column takes its phase
error only from the diagonal points (inner ring and corners, picked by the
radius of the input symbol in S0 and carried to S2 as one flag per lane),
with sign decisions, and its own error moves its phase at a fixed weight
but never its frequency. The carrier mean runs over the locked columns, or
over every enabled column while none is locked, and a column enabled beside
a locked one loads F from the lowest locked column. The carrier loop stays
at 11 cycles and the throughput at 16 symbols per cycle
(`doc/specification.rst`, Acquisition detector and Carrier acquisition).

The specification's bound, from the model study `acq-study-2`
(`runs/acquisition.rst`): from any carrier phase, at the workload's noise
and laser walk, every enabled subcarrier reaches sequence lock within 20
pilots, at power-up within a carrier offset of 0.4 degrees per symbol, and
after an enable at any offset that the locked columns track. Measured
pull-in: release 1.0 locks from within 18 degrees of a quarter turn (6
degrees for an enable at the common-only weighting) and never at 3.6
degrees per symbol; release 1.1 locks from the whole quarter turn. The
bench shows it with `acq/acquisition_sweep` (FIGURE `acquisition_pilots`
13 against 20, at +0.3 and -0.3 degrees per symbol from power-up, at the
reset and the common-only weighting), `acq/column_drift` (a 200-pilot
disable left to drift to 45 degrees, the seven locked columns without a
slip or lost lock) and `acq/column_drift_offset` (the same at 3.6 degrees
per symbol).

Release 1.1's layout after fill (`route-acq-3`): the same outline, pins
and register-file row as release 1.0, with new placement, tree and wires.

![release 1.1 routed layout](runs/layout_acq.png)

## Release 1.2, withdrawn

Release 1.2 let an acquiring column take the next F of the first locked
column every cycle, as a functional ECO on release 1.1's database. Its ECO
route never ended clean, so it was never signed or released, and it was
withdrawn. Its patch, stage, cases and run records stay in the tree
(`eco/track*`, `design_track.json`, `signoff/cpr_track.toml`,
`tests/cases/track`, `runs/track.rst`); neither `make signoff` nor CI
builds them. Its layout stage (`make track-eco`, resumed by `make
track-eco-resume`) last ran at ac3b48e (`track-eco-3`) and stopped at its
round limit with 5 new router markers; its function targets (`make
track-function`, `make track-fourstate`) last ran in CI at 60bd190.

## Targets and results

Measured figures name the run that made them; runs are described in
`runs/README.rst`, `runs/signoff.rst`, `runs/eco.rst`, `runs/acq.rst` and
`runs/acquisition.rst`. Timing figures of `cpr` and `cpr_eco` are
sign-off's own, with parasitics extracted from the routed layout; this
session's rebuild (`signoff-4`, `signoff-eco-2`) gave the same figures. The
`cpr_acq` figures are sign-off's own from `signoff-acq-1`, and the `cpr_fix`
figures from `signoff-fix-1`, unless the row names another run.

| target | specification | `cpr` | `cpr_eco` | `cpr_acq` (release 1.1) | `cpr_fix` (release 1.3) |
|---|---|---|---|---| --- |
| throughput | at least 16 symbols per cycle | 16.000 (bench `workload`) | same RTL | 16 (bench `acq/workload`) | 16 (bench `fix/workload`) |
| carrier loop lag | at most 12 cycles | 11 (bench `phase_step`) | same RTL | 11 (bench `acq/phase_step`) | 11 (bench `fix/phase_step`) |
| acquisition | from any phase within 20 pilots (release 1.1) | from within 18 degrees only (`acq-study-2`) | same RTL | whole quarter turn; 13 pilots in `acq/acquisition_sweep`, at most 17 in the study | as release 1.1; 13 pilots in `fix/acquisition_sweep`, 8 in `fix/acquiring_enable`; an enable without a locked column: a column still acquiring holds lock from at most 26 pilots (`acq-study-16`); power-up at 0.4 deg/symbol within 22 (`acq-study-15`, `acq-study-17`) |
| setup, both modes, SS, TT and FF | no violation | worst +0.43 ps (func, SS) | worst +1.89 ps (func, SS) | worst +2.00 ps (func, SS); +221.7 TT, +260.0 FF | worst +2.00 ps (func, SS); +223.9 TT, +303.0 FF |
| hold, both modes, SS, TT and FF | no violation | worst +0.83 ps (FF) | worst +0.83 ps (FF) | worst +1.81 ps (FF); +13.21 SS, +11.91 TT | worst +2.87 ps (FF); +10.13 SS, +8.94 TT |
| starting utilization | 54% | 54.3% at the floorplan, 56.0% routed | same layout | 58.0% at the floorplan at the frozen outline, 60.1% placed and routed | 56.3% at the floorplan at the frozen outline, 59.0% placed and routed |
| outline | 2:1, long edges north and south, die at most 24,435 um2 | core 214.27 x 107.46 um, die 218.59 x 111.78 um (24,434.2 um2) | same | same outline | same outline |
| size | 82,002 synthesized, 80,514 placed (measured, see below) | 85,251 standard cells routed | same cells, 26,605 of them swapped | 90,861 synthesized, 94,016 placed and routed | 92,140 synthesized, 95,977 routed (85,818 without buffers and ties) |
| SLVT share | at most 35% at every stage | 28.2% synthesis, 28.8% placement, 27.3% clock tree, route and final | 1.8% | 29.0% synthesis, 29.6% placement, 28.2% clock tree, 28.1% route and final; 2.3% after leakage recovery | 29.0% synthesis, 29.6% placement, 27.9% final; 2.4% after leakage recovery |
| RVT after leakage recovery | at least 30% | 57.7% before recovery | 81.0% | 80.7% (30,725 cells swapped, one driver moved to LVT for slew) | 80.5% (31,056 cells swapped) |
| leakage at TT (workload, sign-off's power check) | for information | 1.309 mW | 1.083 mW (17% less; standard cells 83% less by their Liberty) | 1.091 mW (standard cells 82% less by their Liberty, `leakage-acq-2`) | 1.093 mW (standard cells 81% less by their Liberty, `leakage-fix-1`) |
| power at TT (workload) | for information | 141.3 mW | 139.1 mW | 143.3 mW | 143.7 mW |
| column regions after placement | under about 65% | 38% to 57% (`place-4`) | same placement | 50.4% (west strip) to 58.4% (`place-report` on `route-acq-4`) | 52.0% (column 7) to 57.7% (column 5) |
| unconstrained endpoints in func | none | none | none | none (sign-off's `constrained`, 19 of 19) | none (19 of 19) |
| coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | same bench | 99.8% lines, 99.6% branches | 99.8% lines, 99.6% branches |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 with the column clock check; 28 and 18 by `cpr_tb` alone (what a release counts) | same bench | the same counts, no survivor in changed logic | 100% and 95% with the column clock check; 93.3% and 90.0% by `cpr_tb` alone; the changed logic's drawn mutants caught |
| static IR drop | at most 3% per rail | VDD 2.68%, VSS 2.64% | VDD 2.68%, VSS 2.64% | 2.68% (worst rail) | 2.68% (worst rail) |
| port skew (core clock) | within 44.4 ps of the mean | 17.6 ps at SS | 17.6 ps at SS | 26.1 ps | 23.4 ps (FF) |
| clock slew at TT | at most 60 ps | 42.4 ps | same tree | 30.8 ps | 25.9 ps |
| M6 over the register-file row | under 80% | 4.74% of the free tracks (`make macro-row`) | same wires | 7.58% | 7.26% |
| DRC, LVS, routing | clean | clean (DRC on 53 of 264 windows, the kit has no antenna rules) | clean | clean (DRC on 53 of 264 windows), 402,422 um of wire | clean (DRC on 53 of 264 windows), 413,601 um of wire |
| only thresholds changed | `[frozen]`: logic, placement, clock tree, pins, outline, every routing and via layer | | 0 cells added, removed or moved, 26,605 resized (flavour), 0 nets rerouted; every layer unchanged | no `[frozen]`: built through the whole flow | no `[frozen]`: built through the whole flow |
| scan shift, 17 chains | every chain shifts | all pass on the final netlist | all pass | all pass on the leakage database | all pass on the leakage database |

The planned size is the measured one. The plan's first estimate was about
50,000 placed cells; eight subcarriers are needed for 16 symbols per cycle,
and the derotators and detectors hold most of the area
(`doc/specification.rst`, Size; `runs/synth.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `vreden_cpr.sv` is the top |
| `model/` | bit-exact reference model, bench case generator, pilot-map check |
| `tb/` | top-level testbench, column clock check, four-state reset bench, register-file model |
| `tests/cases/` | bench cases generated by `model/scenarios.py`, and inputs of our own checks |
| `flow/` | ORFS configuration, constraints by mode (`flow/constraints/`), Tcl hooks (`flow/tcl/`) |
| `eco/` | leakage-recovery ECO on the signed database, the reports of both databases, each later release's make file and RTL patch (`fix.patch` for release 1.3) |
| `signoff/` | sign-off configurations of `cpr`, `cpr_eco`, `cpr_acq` and `cpr_fix` (and of the withdrawn `cpr_track`); `cpr.limits.toml` holds the specification's limits |
| `scripts/` | our own checks: floorplan, Vt mix, four-state run, scan shift, M6 over the register-file row, hand-off views |
| `doc/` | specification, interface, integration notes, design review |
| `views/` | abstract and timing models written by `make views` (`views/acq`, `views/fix` for releases 1.1 and 1.3), committed as generated files |
| `runs/` | run table, run records, layout picture |

## Running

    make function        # sign-off: lock, design, bench, coverage, mutants (about 6 min)
    make acq-function    # the same for release 1.1 (design_acq.json, tests/cases/acq)
    make fix-function    # the same for release 1.3 (design_fix.json, tests/cases/fix)
    make fix-defects-on-1.1   # release 1.3's fault cases must each fail on release 1.1's RTL
    make fourstate       # Icarus four-state reset run (acq-fourstate, fix-fourstate)
    make synth place     # flow through detailed placement (8 threads)
    make final           # flow to the routed, filled database and the GDS (about 1 h 36 min alone)
    make leakage         # leakage-recovery ECO on the final database (about 20 min)
    make views           # hand-off views of the ECO database, read back and checked (9 min with -j4)
    make views-commit    # the abstract and timing models into views/, for committing
    make -j4 eco-reports # timing per mode and corner, and TT power, of both databases
    make acq-final       # release 1.1 through the whole flow in build/flow-acq (6 threads)
    make acq-leakage acq-views acq-signoff-checks   # its leakage ECO, views, sign-off and checks
    make fix-final       # release 1.3 through the whole flow in build/flow-fix (8 threads, 1 h 21 min)
    make fix-leakage fix-views fix-signoff-checks   # its leakage ECO, views, sign-off and checks
    make signoff         # every released level: all of the above and each level's sign-off run
    make eco             # hold ECO on the routed database (not part of make signoff)
    make ci-place        # flow through global placement with the CI checks
    make early           # sign-off --early on the placed database
    make scan-shift      # shift a pattern through all 17 chains (Icarus, four-state)

`make signoff` builds release 1.0 to GDS, then runs three chains side by
side, each with its log in `build/`: the sign-off run of `cpr` with the
checks that sign-off does not make (the scan shift simulation on the final
netlist, the four-state run, the Vt mix of the synthesis, placement,
clock-tree, route and final databases with SLVT at most 35%, the floorplan
check and the M6 use over the register-file row); the leakage ECO, its
views, the sign-off run of `cpr_eco` (whose `[[rebuilt]]` holds the
committed views to the new ones), its scan shift and Vt mix (RVT at least
30%) and the reports of both databases; and releases 1.1 and 1.3, each
through its whole flow, leakage ECO, views and sign-off run (`cpr_acq`,
`cpr_fix`) with the same checks. Only one detailed route runs at a time,
because each takes about 26 GB of the machine's 47. Every step runs, and
the target fails if any fails. A stage reruns when its inputs' content
changes. Each release has a target of its own (`make
signoff-release-1.0`, `signoff-release-1.1`, `signoff-release-1.3`).
`FLOW_WORK=...` picks another work folder; `make record`, `make
record-eco`, `make acq-record` and `make fix-record` renew
`runs/signoff.csv`.

A whole `make signoff` has not been run, from a clone or otherwise. Release
1.3's chain ran here step by step from an empty build folder: `make
fix-final` 1 h 21 min, `make fix-leakage` 15 min, `make -j4 fix-views` 8
min and its sign-off run 11 min (`runs/fix.rst`). Release 1.1's chain took
2 h 29 min, 30 min, about 28 min and 22 min (`runs/acq.rst`, 6 threads,
with other jobs beside it) and release 1.0's `make final` 2 h 51 min with
other jobs beside it. With the detailed routes and sign-off runs one at a
time under the memory lock, the whole should take about five hours; that
figure is an estimate, not a measurement.

The test command is `bash .ci/run`. It runs two groups side by side and
closes with a count of passed and failed steps, each step with its time.
The function group runs at a lower priority and in turn: the benches and
four-state runs of releases 1.0 (`make bench`), 1.1 (`make acq-bench`) and
1.3, release 1.3's coverage and mutants (`make fix-function`) and its fault
cases on release 1.1's RTL (`make fix-defects-on-1.1`), with the checks'
own tests. The flow group builds release 1.0 through global placement at 4
threads (`make ci-global-place`), then runs the checks on that database
side by side (`ci-place`'s own, `vt-mix`, `early` and both scan shifts).
Coverage and mutants of releases 1.0 and 1.1 run in `make signoff`, whose
sign-off runs of `cpr` and `cpr_acq` hold them. On a clean clone of 8644011, CI passed all 18 steps in 769 s (`ci-8`). The flow group sets
the time: alone, release 1.0's synthesis takes about 300 s on one thread
and global placement about 350 s.

## Tools

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS signs the block off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys,
OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3. Nothing from
the kit is copied into the repository.

## What is open

Releases 1.0 (`cpr`, `cpr_eco`), 1.1 (`cpr_acq`) and 1.3 (`cpr_fix`) pass
sign-off, and `signoff/pending` has no row. Releases 1.0 and 1.1 are
withdrawn for the faults in the table at the top; release 1.2 was never
released. What is left:

- Release 1.3's two shortfalls against the specification's bound of 20
  pilots, each with its own bound in `doc/specification.rst` (Carrier
  acquisition): a column still acquiring when others are enabled with none
  locked holds lock from at most 26 pilots after its enable and can lose
  a first lock on the way (`acq-study-15`, `acq-study-16`); power-up at 0.4
  degrees per symbol within 22 (`acq-study-15`, `acq-study-17`). Both
  figures are the worst of 2,000 seeds a row, not a proof; power-up ran
  with one, four and eight columns only, and the cause of its tail was not
  examined. Mending either changes the block, so it needs a new release.
  The bench does not show them: its cases run at 0.3 degrees per symbol. Runs
  of the four enable sequences at other gains and weightings, a `WEIGHT`
  write back from 0x0070 and a write while a column acquires were not run
  in the model.
- Release 1.3's mutants are release 1.1's: the one survivor in the control
  draw is a bit of the acquisition run count in the slip corrector written
  after an X pilot error. A run count is read only once the history holds
  four pilots again, and the first of those pilots clears it, so no output
  shows the mutant. The clock-gate enable mutants are caught only by the
  column clock check, an extra bench that does not count at a release
  (`tests/README.md`), so a release counts 28 of 30 and 18 of 20.
- The hold ECO (`make eco`) on release 1.0's database last ran at 4d470da
  (`eco-12`, stopped in the router's second pass) and has never ended
  clean. The stage at the current commit has not been run: its marker loop
  in `flow/tcl/eco.tcl` now reads the router's report, because the call it
  used (`getAllMarkers`) returns no list in this OpenROAD.
- `make signoff` from a clean clone was not run (about five hours, an
  estimate); each release's chain was run on its own.
- The leakage ECO leaves the clock tree, the clock gates and the flops at
  their flavour (LVT for flops and tree). Swapping flops would move the
  tree's load and every hold check, which the slack-based swap cannot judge
  path by path.
- Release 1.3's inner hold margin (+2.87 ps at FF) is the block's alone;
  timed flat inside a chip its inner hold paths can read a few picoseconds
  worse, and such a run was not made (`doc/integration.rst`, Timing model).
- The timing models carry no OCV derate (`write_timing_model` drops
  `set_timing_derate`), and the abstract blocks every layer over the block
  (`doc/integration.rst`).
- DRC ran on 53 of the die's 264 windows, as sign-off draws them, also at
  release. IR drop is static, with ideal supplies at the M9 pins and the
  register files' power from their Liberty and the specification's 5 mW
  budget, so the register-file figures are estimates.
- Sign-off's equivalence check of release 1.3 rests 179 of 22,458 compare
  points on 20,000 random cycles instead of a proof (its own note).
- The bench file is shared by every release, so a bench change that
  weakens release 1.0's or 1.1's coverage or mutant kills shows only in
  `make signoff`, which holds their coverage and mutants.
