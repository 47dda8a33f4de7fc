Synthesis and the subcarrier count
==================================

``synth-1`` was the first synthesis of the full-size RTL with the flow's
settings (Kogge-Stone adders, LVT, RVT and SLVT, ``DFFHQx4`` barred so that
every flop has a scan twin). The flow's own count after synthesis:

::

   cpr size: 84790 cells, 6329 scan-capable flops, 6345 sequential cells
   cpr size: standard cells 10657.6 um2 (flops as scan), macros 1872.6 um2
   cpr size: core 215.568 x 108.000 um at 54%

That is 2.3 times the plan's estimate of 36,600 cells. By module, the
sixteen derotators held 32,634 cells and the sixteen detectors 17,168, so the
four 8 x 7 products of each lane and the detector's decision products are
where the estimate was low.

The detector multiplied the symbol by decisions of +-1 and +-3 with general
multipliers. It was rewritten as one carry-save sum of sign-inverted y and 2y
terms, which saves about 400 cells per column and moved the timing-error stage
from -171 ps to about -60 ps in a unit estimate. With that and the loop
engine's restaging, ``synth-2`` gave (the flow's count; the Vt split is from
``scripts/vt_mix.py`` on the same netlist):

::

   cpr size: 80038 cells, 6787 scan-capable flops, 6803 sequential cells
   cpr size: standard cells 10285.9 um2 (flops as scan), macros 1872.6 um2
   cpr size: core 212.328 x 106.380 um at 54%
   LVT 17143 21.42%   RVT 38671 48.33%   SLVT 24207 30.25%

``synth-adders`` tried the kit's full-adder map on an intermediate RTL: 71,713
cells and 8,739 um2, 13% fewer cells. A unit timing estimate of a registered
24-bit add with that map missed the period by 149 ps, while the Kogge-Stone
version met it, so the flow keeps Kogge-Stone adders.

The subcarrier count stays at 8. Six or seven subcarriers would come nearer
the planned size (they were not synthesized), but the block must carry 16
symbols per cycle, and only eight subcarriers do that. The planned size of about 50,000 placed
cells is therefore missed by roughly 60%; the derotator products are the
first place to look for area.

Registers that synthesis merged
-------------------------------

The first whole sign-off run (``signoff-1``, see ``signoff.rst``) showed
that synthesis had merged registers with equal next-state functions and
stored the loop engine's unpacked arrays as wide memory words, which the rtl
check could not match. The RTL was changed at 5f38dd4 so that no register is
redundant. ``synth-3`` is that RTL (the flow's count):

::

   cpr size: 82002 cells, 6683 scan-capable flops, 6699 sequential cells
   cpr size: standard cells 10508.9 um2 (flops as scan), macros 1872.6 um2
   cpr size: core 214.272 x 107.460 um at 54%
   cpr vt synthesis: LVT 16730, RVT 42095, SLVT 23160 of 81985 cells (SLVT 28.2%)

The slip correctors lost 503 cells and 104 flops with their single history,
but the detectors grew by 2,448 cells (153 each), although their only change
is that one previous-valid flop replaces bit 0 of the two previous decisions.
The next section explains that growth. The core is sized from this area, so
the outline grew by 1.9 x 1.1 um.

.. list-table::
   :header-rows: 1

   * - module (all instances)
     - ``synth-2``
     - ``synth-3``
   * - detectors
     - 14,576
     - 17,024
   * - slip correctors
     - 3,918
     - 3,415
   * - loop engine
     - 9,795
     - 9,820
   * - whole block
     - 80,038
     - 82,002

Detector growth at synth-3
--------------------------

The detectors did not grow because of their RTL change. They grew because
ABC mapped the same carry-save sums into a larger netlist, and how large that
netlist comes out depends on the order in which synthesis builds the adder
tree. We synthesized the block again at 144b710 and at 5f38dd4 with the
flow's settings (``flow/config.mk`` of 5f38dd4, whose synthesis settings have
not changed since the flow was added, and the DONT_USE_CELLS of ``flow.mk``).
Both reruns reproduce ``synth-2`` and ``synth-3`` exactly, with 80,038 and
82,002 cells and 911 and 1,064 cells in every detector, so the figures below
are those of ``synth-2`` and ``synth-3``.

Before ABC the two detectors hold the same logic. Each error is still one
carry-save sum (``$macc_v2``) with the same addends, 12 for the timing error
(eight 12-bit terms and four 1-bit corrections) and 6 for the phase error.
Both versions have 44 flops, because at 144b710 synthesis had already merged
bit 0 of the two previous decisions into one flop
(``previous_decision_i[0]``). The only difference is that the two 3-input ORs
on the previous decisions are gone, which leaves 5f38dd4 with four fewer OR
gates. No constant stopped propagating and no logic was duplicated.

ABC's speed script then rebuilds the adder tree for delay. In ``synth-3`` 22
fewer carries stayed in MAJ cells. They were built from AND, OR and AO/OA
gates instead, and more buffers followed. The Vt mix moved with the mapping,
so the detectors account for 3,200 of the 3,424 RVT cells that the block
gained at ``synth-3``. One detector, from the two runs' ``synth_stat.txt``
(area with the flops as DFFHQNx1):

.. list-table::
   :header-rows: 1

   * - cells of one detector
     - ``synth-2``
     - ``synth-3``
   * - MAJ
     - 63
     - 41
   * - XOR2, XNOR2
     - 185
     - 189
   * - AND, OR, NAND, NOR
     - 249
     - 323
   * - AO, OA, AOI, OAI
     - 225
     - 302
   * - INV
     - 81
     - 80
   * - BUF
     - 64
     - 85
   * - DFFHQNx1
     - 44
     - 44
   * - total
     - 911
     - 1,064
   * - area (um2)
     - 107.95
     - 125.86
   * - LVT, RVT, SLVT
     - 199, 363, 349
     - 190, 563, 311

The spread is as large for one RTL as between the two. We ran the flow's
fine stage and ABC again on the coarse netlist of one detector from each run
with its internal names scrambled 40 times, which changes only the order in
which the adder tree is built. 144b710 gave 935 to 1,157 cells (mean 1,020)
and 5f38dd4 gave 933 to 1,125 cells (mean 1,027). The 911 cells of
``synth-2`` lie below all 40 samples of its own RTL, and the 1,064 of
``synth-3`` lie in the upper third of theirs. Synthesizing ``cpr_detector``
alone with the same script gives two more samples (1,014 cells at 144b710,
1,001 at 5f38dd4), so the standalone numbers do not match the block and the
comparison uses the block runs.

An RTL change is not justified by this growth. Going back to the two bit-0
registers would not give the cells back, since both versions have the same
mean. The detector can vary by about 220 cells (about 3,600 for the block) with
no change to its logic. A later area job could write the carry-save tree as
explicit full adders in a kept submodule, so that ABC maps each one to MAJ
and XOR cells instead of restructuring the tree. That needs a timing check
first, because the full-adder map of ``synth-adders`` missed the period on a
24-bit add.

The evidence, from the reruns of ``synth-2`` (144b710) and ``synth-3``
(5f38dd4) and the name sweep on their coarse netlists:

::

   make -C $FLOW_HOME DESIGN_CONFIG=<5f38dd4>/flow/config.mk CPR_RTL_DIR=<commit>/rtl \
        WORK_HOME=<work> NUM_CORES=1 DONT_USE_CELLS='<as flow.mk>' synth
   cpr size: 80038 cells, 6787 scan-capable flops, 6803 sequential cells    (144b710)
   cpr size: 82002 cells, 6683 scan-capable flops, 6699 sequential cells    (5f38dd4)

   synth_stat.txt, cpr_detector$vreden_cpr.u_column_gen[0].u_column.u_detector_x
         911   107.95 cells                                                  (144b710)
        1064  125.855 cells                                                  (5f38dd4)

   stat just before abc, same module
     316 $_AND_  112 $_MUX_  69 $_NOT_  149 $_OR_  333 $_XOR_  44 DFFHQNx1     (144b710)
     317 $_AND_  112 $_MUX_  69 $_NOT_  145 $_OR_  334 $_XOR_  44 DFFHQNx1     (5f38dd4)

   abc with the flow's arguments on that module alone: 911 and 1064 again,
   also after rename -scramble-name -seed 1..30

   rename -scramble-name -seed 1..40 on the coarse module, then
   synth -run fine: -noabc -extra-map lcu_kogge_stone.v, dfflibmap, abc
     144b710   935 to 1157 cells, mean 1020.4, 110.5 to 132.9 um2, mean 119.5
     5f38dd4   933 to 1125 cells, mean 1027.2, 111.3 to 131.1 um2, mean 120.0

The stat lines before ABC and the coarse netlists come from a copy of the
flow's ``synth.tcl`` with ``stat`` and ``write_rtlil`` added after the
coarse stage and before ``abc``. The timing of the different mappings was
not compared.
