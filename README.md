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

**Status.** Release 1.0 (levels `cpr` and `cpr_eco`) is signed off and was
rebuilt and signed again from this tree: the routed, filled layout of the
RTL at 5f38dd4 (`cpr`) gave SIGNOFF PASS in `signoff-4` with every figure
within 2% of `runs/signoff.csv`, and its leakage-recovery ECO (`cpr_eco`,
26,605 cells swapped to a higher threshold voltage, every cell, place, wire
and via kept) gave SIGNOFF PASS in `signoff-eco-2`. The leakage ECO now
clears slew and capacitance misses first (release 1.1 had 13); release 1.0
has none, and its rerun with the changed script (`leakage-3`) wrote the
same 26,605 swaps and a byte-identical database. Release 1.1 (level
`cpr_acq`) acquires the carrier from any phase. It was built through the
whole flow at the frozen outline with its own leakage ECO, and its
leakage-recovered database gave SIGNOFF PASS in `signoff-acq-1` (29
passed, figures recorded in `runs/signoff.csv`; `runs/acq.rst`).
Release 1.2 (level `cpr_track`), in which acquiring columns track the
locked frequency, is designed, specified and verified at RTL, and its
functional ECO on release 1.1's database is under way; it is not signed
(`runs/track.rst`). The block is flat: there is no hierarchy in the layout, and sign-off timing
is flat.

**RTL freeze.** Release 1.0's RTL is frozen at 5f38dd4. Release 1.1 changes
the detectors, the column, the loop engine, the carrier loops and the top
(`rtl/acq`, listed with the unchanged units in `design_acq.json`), for the
reason in `runs/acquisition.rst`: release 1.0 locks a subcarrier only when
its carrier phase starts within 18 degrees of a quarter turn.

**Release 1.0** is commit 29fdaeb. On it, `signoff run signoff/cpr.toml
--release` (`release-1`) and `signoff run signoff/cpr_eco.toml --release`
(`release-eco-1`) both gave SIGNOFF PASS with nothing open and no pending
row. Its hand-off views are in `views/`.

**Release 1.1** is commit 48f87cd. On it, `signoff run
signoff/cpr_acq.toml --release` (`release-acq-1`) gave SIGNOFF PASS with
nothing open and no pending row (30 passed, record 18 of 18). Its hand-off
views are in `views/acq`.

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

## Release 1.2: acquiring columns track the locked frequency

Release 1.1 copies a locked column's F into an enabled column only once, at
the enable, and an acquiring column's own error never enters its F. Two
limits follow from that (`acq-study-3`): at the common-only weighting
(`WEIGHT` = 0x0070) a column enabled beside locked ones at 3.6 degrees per
symbol locks within 8 to 11 pilots and loses lock at pilot 32 to 35, in
every run; and at power-up beyond 0.4 degrees per symbol the columns still
acquiring after the first lock can stay short in frequency and never lock
(-0.8 degrees per symbol, phase 27). Release 1.2 keeps the enable load as it
was and adds tracking: while a column is enabled and acquiring, and some
column stays enabled with a locked symbol in S7, the acquiring column's F
register takes the next F of the lowest such column every cycle. Select and
data come from that one source set, which follows the pending enables, so
a pending disable of the last locked column stops the load instead of
loading 0. No register, stage or port is added, the carrier loop stays at
11 cycles and the throughput at 16 symbols per cycle
(`doc/specification.rst`, Frequency tracking).

The specification's bound for release 1.2, from `acq-study-5` and
`acq-study-8` (`runs/acquisition.rst`): every enabled subcarrier reaches
sequence lock within 24 pilots from any carrier phase, at power-up within a
carrier offset of 0.5 degrees per symbol either way, and after an enable at
any offset that the locked columns track, at every legal weighting (runs
at 0x0010 and 0x0070; the other weightings rest on the rule). The
common-only enable at 3.6 degrees per symbol now holds lock for 1,000
pilots in 30 of 30 runs, with F equal to the source's bit for bit (release
1.1: 0 of 30). The bench shows it with `track/acquisition_sweep` (power-up
at +0.5 and -0.5 degrees per symbol, the columns 11.25 degrees apart,
FIGURE `acquisition_pilots` 18 against 24) and `track/column_drift_offset`
(the common-only enable held for 1,000 pilots, the pending disable, and a
source that loses lock while another column tracks it).

The change is made as a functional ECO on release 1.1's signed leakage
database as `make` rebuilds it: `eco/track.patch` is the RTL change,
applied by `make track-rtl` to a copy of release 1.1's units
(`design_track.json`), and `eco/track_patch.tcl` writes the same logic into
the layout's netlist gate by gate. `make track-eco` runs the stage
(`eco/track.tcl`, `runs/track.rst`).

## Targets and results

Measured figures name the run that made them; runs are described in
`runs/README.rst`, `runs/signoff.rst`, `runs/eco.rst`, `runs/acq.rst` and
`runs/acquisition.rst`. Timing figures of `cpr` and `cpr_eco` are
sign-off's own, with parasitics extracted from the routed layout; this
session's rebuild (`signoff-4`, `signoff-eco-2`) gave the same figures. The
`cpr_acq` figures are sign-off's own from `signoff-acq-1`, unless the row names another run.

| target | specification | `cpr` | `cpr_eco` | `cpr_acq` (release 1.1) | `cpr_track` (release 1.2, not released) |
|---|---|---|---|---| --- |
| throughput | at least 16 symbols per cycle | 16.000 (bench `workload`) | same RTL | 16 (bench `acq/workload`) | 16 (bench `track/workload`) |
| carrier loop lag | at most 12 cycles | 11 (bench `phase_step`) | same RTL | 11 (bench `acq/phase_step`) | 11 (bench `track/phase_step`) |
| acquisition | from any phase within 20 pilots (release 1.1) | from within 18 degrees only (`acq-study-2`) | same RTL | whole quarter turn; 13 pilots in `acq/acquisition_sweep`, at most 17 in the study | N = 24 from any phase; power-up within 0.5 deg/symbol; 18 pilots in `track/acquisition_sweep` at +0.5 and -0.5 |
| setup, both modes, SS, TT and FF | no violation | worst +0.43 ps (func, SS) | worst +1.89 ps (func, SS) | worst +2.00 ps (func, SS); +221.7 TT, +260.0 FF | not signed (ECO route open, `runs/track.rst`) |
| hold, both modes, SS, TT and FF | no violation | worst +0.83 ps (FF) | worst +0.83 ps (FF) | worst +1.81 ps (FF); +13.21 SS, +11.91 TT | not signed |
| starting utilization | 54% | 54.3% at the floorplan, 56.0% routed | same layout | 58.0% at the floorplan at the frozen outline, 60.1% placed and routed | release 1.1's placement and 347 ECO cells |
| outline | 2:1, long edges north and south, die at most 24,435 um2 | core 214.27 x 107.46 um, die 218.59 x 111.78 um (24,434.2 um2) | same | same outline | release 1.1's (frozen) |
| size | 82,002 synthesized, 80,514 placed (measured, see below) | 85,251 standard cells routed | same cells, 26,605 of them swapped | 90,861 synthesized, 94,016 placed and routed | 347 cells added by the ECO |
| SLVT share | at most 35% at every stage | 28.2% synthesis, 28.8% placement, 27.3% clock tree, route and final | 1.8% | 29.0% synthesis, 29.6% placement, 28.2% clock tree, 28.1% route and final; 2.3% after leakage recovery | not measured on an ECO database |
| RVT after leakage recovery | at least 30% | 57.7% before recovery | 81.0% | 80.7% (30,725 cells swapped, one driver moved to LVT for slew) | not measured on an ECO database |
| leakage at TT (workload, sign-off's power check) | for information | 1.309 mW | 1.083 mW (17% less; standard cells 83% less by their Liberty) | 1.091 mW (standard cells 82% less by their Liberty, `leakage-acq-2`) | not measured |
| power at TT (workload) | for information | 141.3 mW | 139.1 mW | 143.3 mW | not measured |
| column regions after placement | under about 65% | 38% to 57% (`place-4`) | same placement | 50.4% (west strip) to 58.4% (`place-report` on `route-acq-4`) | 52.6% (west strip) to 61.3% on release 1.1's final placement with the ECO's 347 cells, up to 0.8 points over it (`track-eco-2`, second round) |
| unconstrained endpoints in func | none | none | none | none (sign-off's `constrained`, 19 of 19) | not run |
| coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | same bench | 99.8% lines, 99.6% branches | 99.8% lines, 99.6% branches (`function-track`) |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 with the column clock check; 28 and 18 by `cpr_tb` alone (what a release counts) | same bench | the same counts, no survivor in changed logic | 29 of 30, 19 of 20 in control; the changed logic's drawn mutant killed |
| static IR drop | at most 3% per rail | VDD 2.68%, VSS 2.64% | VDD 2.68%, VSS 2.64% | 2.68% (worst rail) | not run |
| port skew (core clock) | within 44.4 ps of the mean | 17.6 ps at SS | 17.6 ps at SS | 26.1 ps | not run |
| clock slew at TT | at most 60 ps | 42.4 ps | same tree | 30.8 ps | not run |
| M6 over the register-file row | under 80% | 4.74% of the free tracks (`make macro-row`) | same wires | 7.58% | not run |
| DRC, LVS, routing | clean | clean (DRC on 53 of 264 windows, the kit has no antenna rules) | clean | clean (DRC on 53 of 264 windows), 402,422 um of wire | not run; the ECO route left 5 new markers, one net at one spot, after five rounds (`track-eco-3`) |
| only thresholds changed | `[frozen]`: logic, placement, clock tree, pins, outline, every routing and via layer | | 0 cells added, removed or moved, 26,605 resized (flavour), 0 nets rerouted; every layer unchanged | no `[frozen]`: built through the whole flow | `[frozen]` against release 1.1's leakage database, written once the route is clean |
| scan shift, 17 chains | every chain shifts | all pass on the final netlist | all pass | all pass on the leakage database | not run |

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
| `eco/` | leakage-recovery ECO on the signed database, and the reports of both databases |
| `signoff/` | sign-off configurations of `cpr` and `cpr_eco`; `cpr.limits.toml` holds the specification's limits |
| `scripts/` | our own checks: floorplan, Vt mix, four-state run, scan shift, M6 over the register-file row, hand-off views |
| `doc/` | specification, interface, integration notes, design review |
| `views/` | abstract and timing models written by `make views`, committed as generated files |
| `runs/` | run table, run records, layout picture |

## Running

    make function        # sign-off: lock, design, bench, coverage, mutants (about 6 min)
    make acq-function    # the same for release 1.1 (design_acq.json, tests/cases/acq)
    make fourstate       # Icarus four-state reset run (acq-fourstate for release 1.1)
    make synth place     # flow through detailed placement (8 threads)
    make final           # flow to the routed, filled database and the GDS (about 1 h 36 min alone)
    make leakage         # leakage-recovery ECO on the final database (about 20 min)
    make views           # hand-off views of the ECO database, read back and checked (9 min with -j4)
    make views-commit    # the abstract and timing models into views/, for committing
    make -j4 eco-reports # timing per mode and corner, and TT power, of both databases
    make acq-final       # release 1.1 through the whole flow in build/flow-acq (6 threads)
    make acq-leakage acq-views acq-signoff-checks   # its leakage ECO, views, sign-off and checks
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
30%) and the reports of both databases; and release 1.1 through its whole
flow, leakage ECO, views and the sign-off run of `cpr_acq` with the same
checks. Only one detailed route runs at a time, because each takes about
26 GB of the machine's 47. Every step runs, and the target fails if any
fails. A stage reruns when its inputs' content changes. `FLOW_WORK=...`
picks another work folder; `make record`, `make record-eco` and `make
acq-record` renew `runs/signoff.csv`.

A whole `make signoff` with release 1.1 has not been run, from a clone or
otherwise. This session ran release 1.0's steps one by one in an empty
build folder, with release 1.1's flow and other jobs beside them: `make
final` 2 h 51 min (its detailed route 1 h 45 min, against 48 min alone in
`signoff-3`), `make leakage` 18 min, `make -j4 views` 14 min, the sign-off
runs of `cpr` 24 min and of `cpr_eco` 28 min. From the stage times of
`signoff-3` and release 1.1's flow, the two chains of `make signoff` should
take about four hours; that figure is an estimate, not a measurement.

The test command is `bash .ci/run`. It runs two groups side by side and
closes with a count of passed and failed steps, each step with its time.
The function group runs at a lower priority and in turn: the benches and
four-state runs of releases 1.0 (`make bench`), 1.1 (`make acq-bench`) and
1.2, and release 1.2's coverage and mutants (`make track-function`), with
the checks' own tests. The flow group builds release 1.0 through global
placement at 4 threads (`make ci-global-place`), then runs the checks on
that database side by side (`ci-place`'s own, `vt-mix`, `early` and both
scan shifts). Coverage and mutants of releases 1.0 and 1.1 left CI: they
run in `make signoff`, whose sign-off runs of `cpr` and `cpr_acq` hold
them. With three groups CI took 2,212 s and 2,240 s at the last two
landings. The two-group form passed on a clean clone of 6517367 in 1,215 s
with the machine loaded by a detailed route (`ci-5`, 15 steps), and took
1,214 s on a clean clone of 77b0600 with release 1.2's steps (`ci-6`, 16
passed, `track-fourstate` failed: Icarus could not read the bench
assertions' `|=>`, now written with `$past`). The flow group sets the time:
alone, release 1.0's synthesis takes about 300 s on one thread and global
placement about 350 s.

## Tools

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS signs the block off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys,
OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3. Nothing from
the kit is copied into the repository.

## What is open

Release 1.0 (`cpr`, `cpr_eco`) and release 1.1 (`cpr_acq`) pass sign-off,
and `signoff/pending` has no row. Release 1.2 (`cpr_track`) is not
released. What is left:

- Release 1.2's functional ECO has not ended clean, so `cpr_track` has no
  signed database, views or sign-off run. The model, specification, RTL
  patch, bench cases, coverage and mutants of release 1.2 are done; the
  netlist patch and its placement ran on release 1.1's signed leakage
  database with every start cell fixed, and its route has not yet ended
  clean: new markers went 421, 51, 16 over three rounds (`track-eco-2`,
  78.5 min at 15 threads, 31.8 GB), then 7 and 5 after a fourth and fifth
  round (`track-eco-3`, resumed, 47 min). The last five are one net that
  gained a pin, at one spot on M5, unmoved since the third round. So
  setup, hold, `[frozen]`, views and sign-off of `cpr_track` have not been
  run (`runs/track.rst`). The router's checker reads 926 markers
  on release 1.1's routed database with no edit, which the stage keeps as
  its baseline; these are not settled by the kit's deck, which runs only on
  the windows that sign-off draws. The fallback, release 1.2 through the
  whole flow at the frozen outline, was started only to placement.
- The hold ECO (`make eco`) on release 1.0's database was not run with the
  mended stage: this session's build folder started empty, and release
  1.1's rebuild and release 1.2's stage took the machine's memory, so
  release 1.0 was not rebuilt. The marker loop of `flow/tcl/eco.tcl` reads
  the markers through a call that returns no list in this OpenROAD
  (`getAllMarkers`, found while writing release 1.2's stage), so it would
  have stopped there; release 1.2's stage reads the router's reports
  instead.
- `make signoff` from a clean clone was not run. Release 1.1's chain ran
  here from an empty build folder: `make acq-final` 2 h 29 min (detailed
  route 1 h 27 min) and `make acq-leakage` 30 min, with other jobs beside
  them; its views take about 28 min and its sign-off run about 22 min
  (`runs/acq.rst`). With release 1.0's chain beside it and release 1.2's
  stage after it, the whole would take about seven hours, the detailed
  routes, the ECO stage and the sign-off runs one at a time under the
  memory lock (an estimate), so each release has a target of its own
  (`make signoff-release-1.0`, `signoff-release-1.1`,
  `signoff-release-1.2`) and `make signoff` keeps releases 1.0 and 1.1.
- Release 1.1's limits (`runs/acquisition.rst`). At power-up beyond 0.4
  degrees per symbol acquisition is not guaranteed: at -0.8 one of 30
  phases failed, because after the first lock the mean follows that column
  alone and the others can sit beyond the pilots' 17-degree slicing range.
  At the common-only weighting (`WEIGHT` = 0x0070) a column enabled beside
  locked ones at 3.6 degrees per symbol locks and then loses lock, because
  it misses about ten cycles of common frequency steps after the enable and
  nothing corrects that with the own term off; the specification asks for
  the own weight to be on for such enables. The bench shows power-up at
  +0.3 and -0.3 degrees per symbol, not at the bound itself. Release 1.2
  lifts both limits in the model and the bench, not yet in a layout.
- The leakage ECO leaves the clock tree, the clock gates and the 6,683 flops
  at their flavour (LVT for flops and tree). Swapping flops would move the
  tree's load and every hold check, which the slack-based swap cannot judge
  path by path.
- The timing models carry no OCV derate (`write_timing_model` drops
  `set_timing_derate`), and the abstract blocks every layer over the block
  (`doc/integration.rst`).
- Mutants: one survives in the control draw of both releases, a bit of the
  acquisition run count in the slip corrector written after an X pilot
  error. A run count is read only once the history holds four pilots again,
  and the first of those pilots clears it, so no output shows the mutant.
  The clock-gate enable mutants are caught only by the column clock check,
  an extra bench that does not count at a release (`tests/README.md`), so a
  release counts 28 of 30 and 18 of 20. Release 1.2's draw kills 29 of 30
  and 19 of 20; its survivors are the same slip-corrector bit and
  `locked_mask6` without its reset (mutant 20), which reads as equivalent
  while the core reset lasts two cycles or more (the mask then takes the
  cleared S5 mask before the reset ends); sign-off's prover settled it in
  release 1.1's draw and ran out of time in release 1.2's.
  The one drawn mutant in the changed logic was killed.
- Release 1.0's `column_enable` re-centres the channel phase at re-enable,
  and release 1.0 does not reacquire a subcarrier left to drift. Release
  1.1's `acq/column_drift` shows the drift case; release 1.0 keeps the
  weakness.
- DRC ran on 53 of the die's 264 windows, as sign-off draws them, also at
  release. IR drop is static, with ideal supplies at the M9 pins and the
  register files' power from their Liberty and the specification's 5 mW
  budget, so the register-file figures are estimates.
- CI (`ci-6`, 1,214 s) is near the requirements' aim of 20 minutes only
  with the coverage and mutants of releases 1.0 and 1.1 moved to `make
  signoff`. A bench change that weakens those releases' coverage or mutant
  kills shows only there, since the bench file is shared. The machine was
  loaded by a detailed route during every CI run timed here.
