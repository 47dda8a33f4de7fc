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
We have not found why the mapping of the carry-save sum grew. The core is
sized from this area, so the outline grew by 1.9 x 1.1 um.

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
