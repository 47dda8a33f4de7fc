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

**Status: SIGNOFF PASS at both levels.** The routed, filled layout of the
RTL at 5f38dd4 (level `cpr`) passes the whole sign-off run, repeated from a
fresh clone with `make signoff` in 1 h 54 min (`signoff-3`), and its release
run (`release-1`). The leakage-recovery ECO (level `cpr_eco`) swaps 26,605
cells to a higher threshold voltage on that database and passes its own
whole sign-off run (`signoff-eco-1`, recorded in `runs/signoff.csv`) with
every cell, place, wire and via of the signed database kept. The block is
flat: there is no hierarchy in the layout, and sign-off timing is flat.

**RTL freeze.** The RTL is frozen at 5f38dd4. From then on an RTL change
needs a reason from a report, a review finding or a failing test.

**Release 1.0** is commit 29fdaeb. On it, `signoff run signoff/cpr.toml
--release` (`release-1`) and `signoff run signoff/cpr_eco.toml --release`
(`release-eco-1`) both gave SIGNOFF PASS with nothing open and no pending
row. The hand-off views in `views/` and the notes in `doc/integration.rst`
come from the ECO's database. The closed design `cpr` is the frozen
database; `cpr_eco` is what chip integration takes.

## Targets and results

Measured figures name the run that made them; runs are described in
`runs/README.rst`, `runs/signoff.rst` and `runs/eco.rst`. Timing figures
are sign-off's own, with parasitics extracted from the routed layout. The
closed design is `cpr` (`signoff-3`); the ECO is `cpr_eco` (`signoff-eco-1`).

| target | specification | `cpr` | `cpr_eco` |
|---|---|---|---|
| throughput | at least 16 symbols per cycle | 16.000 (bench `workload`) | same RTL |
| carrier loop lag | at most 12 cycles | 11 (bench `phase_step`) | same RTL |
| setup, both modes, SS, TT and FF | no violation | worst +0.43 ps (func, SS) | worst +1.89 ps (func, SS) |
| hold, both modes, SS, TT and FF | no violation | worst +0.83 ps (FF) | worst +0.83 ps (FF) |
| starting utilization | 54% | 54.3% at the floorplan, 56.0% routed | same layout |
| outline | 2:1, long edges north and south, die at most 24,435 um2 | core 214.27 x 107.46 um, die 218.59 x 111.78 um (24,434.2 um2) | same |
| size | 82,002 synthesized, 80,514 placed (measured, see below) | 85,251 standard cells routed | same cells, 26,605 of them swapped |
| SLVT share | at most 35% at every stage | 28.2% synthesis, 28.8% placement, 27.3% clock tree, route and final | 1.8% |
| RVT after leakage recovery | at least 30% | 57.7% before recovery | 81.0% |
| leakage at TT (workload, sign-off's power check) | for information | 1.309 mW | 1.083 mW (17% less; standard cells 83% less by their Liberty) |
| power at TT (workload) | for information | 141.3 mW | 139.1 mW |
| column regions after placement | under about 65% | 38% to 57% (`place-4`) | same placement |
| unconstrained endpoints in func | none | none | none |
| coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | same bench |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 with the column clock check; 28 and 18 by `cpr_tb` alone (what a release counts) | same bench |
| static IR drop | at most 3% per rail | VDD 2.68%, VSS 2.64% | VDD 2.68%, VSS 2.64% |
| port skew (core clock) | within 44.4 ps of the mean | 17.6 ps at SS | 17.6 ps at SS |
| clock slew at TT | at most 60 ps | 42.4 ps | same tree |
| M6 over the register-file row | under 80% | 4.74% of the free tracks (`make macro-row`) | same wires |
| DRC, LVS, routing | clean | clean (DRC on 53 of 264 windows, the kit has no antenna rules) | clean |
| only thresholds changed | `[frozen]`: logic, placement, clock tree, pins, outline, every routing and via layer | | 0 cells added, removed or moved, 26,605 resized (flavour), 0 nets rerouted; every layer unchanged |
| scan shift, 17 chains | every chain shifts | all pass on the final netlist | all pass |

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
    make fourstate       # Icarus four-state reset run
    make synth place     # flow through detailed placement (8 threads)
    make final           # flow to the routed, filled database and the GDS (about 1 h 36 min)
    make leakage         # leakage-recovery ECO on the final database (about 20 min)
    make views           # hand-off views of the ECO database, read back and checked (9 min with -j4)
    make views-commit    # the abstract and timing models into views/, for committing
    make -j4 eco-reports # timing per mode and corner, and TT power, of both databases
    make signoff         # all of the above, both levels' sign-off runs and our own checks
    make eco             # hold ECO on the routed database (not part of make signoff)
    make ci-place        # flow through global placement with the CI checks
    make early           # sign-off --early on the placed database
    make scan-shift      # shift a pattern through all 17 chains (Icarus, four-state)

`make signoff` builds the level to GDS and runs `signoff run
signoff/cpr.toml` with the checks that sign-off does not make: the scan
shift simulation on the final netlist, the four-state run, the Vt mix of the
synthesis, placement, clock-tree, route and final databases (SLVT at most
35%), the floorplan check and the M6 use over the register-file row. It then
runs the leakage ECO, builds the views, runs `signoff run
signoff/cpr_eco.toml` (whose `[[rebuilt]]` holds the committed views to the
new ones), the scan shift on the ECO database and its Vt mix (SLVT at most
35%, RVT at least 30%), and the reports of both databases. Every step runs,
and the target fails if any fails. A stage reruns when its inputs' content
changes. `FLOW_WORK=...` picks another work folder; `make record` and `make
record-eco` renew `runs/signoff.csv`.

From a fresh clone, `make signoff` (without the ECO steps, which came later)
took 1 h 54 min on 8 threads and gave SIGNOFF PASS with the recorded figures
(`signoff-3`). The ECO steps were run one by one on that database
(`leakage-1`, `views-1`, `signoff-eco-1`); `make signoff` with them has not
been run whole from a clone.

The test command is `bash .ci/run`. It runs the function checks and the
flow through global placement side by side, each group's steps in order,
and closes with a count of passed and failed steps. A run on a clean clone
of 75b67e6 took 22 min 14 s (`ci-3`), with other jobs on the machine.

## Tools

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS signs the block off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys,
OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3. Nothing from
the kit is copied into the repository.

## What is open

Nothing fails sign-off at either level, so there is no `signoff/pending`
row. What is left:

- Timing margins are thin: setup +0.43 ps at SS on `cpr` (+1.89 ps on
  `cpr_eco`) and hold +0.83 ps at FF on both. The hold ECO (`make eco`)
  failed in its detailed route because the session extracted the routed
  wires with OpenRCX before routing, which alone gives the router 769,590
  violations (`runs/eco.rst`). The stage now takes its parasitics from the
  final report's SPEF and routes only the changed nets. On `route-2` its
  route fell from 250 violations after the first pass to 66, and had not
  ended clean when the session ended (`eco-9`); the nets in the remaining
  markers must be rerouted too. The stage stays open, and its database is
  not adopted.
- The leakage ECO leaves the clock tree, the clock gates and the 6,683 flops
  at their flavour (LVT for flops and tree). Swapping flops would move the
  tree's load and every hold check, which the slack-based swap cannot judge
  path by path.
- The timing models carry no OCV derate (`write_timing_model` drops
  `set_timing_derate`), and the abstract blocks every layer over the block
  (`doc/integration.rst`).
- Mutants: one survives in the control draw, a bit of the acquisition run
  count written after an X pilot error. A run count is read only once the
  history holds four pilots again, and the first of those pilots clears it,
  so no output shows the mutant, and the flat netlist of the mutants check
  has no name to bind a check to. The clock-gate enable mutants are caught
  only by the column clock check, an extra bench that does not count at a
  release (`tests/README.md`), so a release counts 28 of 30 and 18 of 20.
- `column_enable` disables subcarrier 2 for 200 pilots as the review asked,
  but its generator puts the channel phase back within 6 degrees of its
  quadrant when the subcarrier is enabled again. Left to drift (about 25
  degrees over 200 frames), the subcarrier did not reacquire sequence lock
  in the run. Reacquisition after a long disable with a drifted phase is
  therefore not shown, and the specification does not bound that drift.
- DRC ran on 53 of the die's 264 windows, as sign-off draws them, also at
  release. IR drop is static, with ideal supplies at the M9 pins and the
  register files' power from their Liberty and the specification's 5 mW
  budget, so the register-file figures are estimates.
- CI took 22 min 14 s on a clean clone with other jobs running, against an
  aim of 20 minutes. A whole `make signoff` with the ECO steps has not been
  run from a clone.
