Vreden-CPR specification
========================

Vreden-CPR is the carrier and clock recovery block of a coherent receiver
DSP for 50G-class access and fronthaul pluggables. The chip has one instance,
and all receive traffic passes through it. Upstream, an equalizer and a
subcarrier filter bank deliver one equalized DP-16QAM symbol per subcarrier
and polarization every cycle: eight subcarriers at 1.125 GBd, so 16 symbols
per cycle (72 Gb/s raw). The block removes the residual carrier phase of each
subcarrier, corrects quarter-turn cycle slips with the help of pilots, steers
the upstream interpolator with a timing correction, and passes the FEC
decoder's bus through to the client framer. Ports, registers and the ring
protocol are in ``doc/interface.rst``; this document describes what happens
between the ports.

The block is hardened flat as one level, ``cpr`` (top module
``vreden_cpr``), on ASAP7 at 1.125 GHz at the slow corner (SS, 0.63 V,
100 C). There is no hierarchy in the layout, so sign-off timing is flat.

The RTL is frozen at commit 5f38dd4, whose routed layout passed the whole
sign-off run (``signoff-2`` in ``runs/``). From then on an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit.

This document describes release 1.3 (level ``cpr_fix``), the release that
the chip uses. It is release 1.1 (``rtl/acq`` with the unchanged units of
``rtl/``, ``design_acq.json``) with the patch ``eco/fix.patch``, which
``make fix-rtl`` applies to copies in ``build/rtl-fix``
(``design_fix.json``). Release 1.1 added carrier acquisition from any phase
to release 1.0, for the reason in the acquisition study
(``runs/acquisition.rst``). Releases 1.0 and 1.1 are withdrawn. Where they
differ from release 1.3, one sentence says so.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - count
     - job
   * - input register
     - ``vreden_cpr``
     - 1
     - registers the 258-bit symbol input (stage S0)
   * - derotator
     - ``cpr_derotator``
     - 16
     - complex multiply by the subcarrier's phasor, round, saturate
   * - detector
     - ``cpr_detector``
     - 16
     - 16QAM slicer, phase error, Mueller-Muller timing error, acquisition
       error
   * - radius class
     - ``cpr_radius_class``
     - 16
     - diagonal-point flag of the input symbol
   * - loop engine
     - ``cpr_loop_engine``
     - 1
     - lane sums, mean and weights, eight carrier loops, timing loop
   * - slip corrector
     - ``cpr_slip_corrector``
     - 8
     - pilot sequence acquisition and lock, quarter-turn decisions
   * - delay line
     - ``cpr_delay_ram``
     - 8
     - one ``fakeregfile_64x64`` per subcarrier, X and Y symbols
   * - column
     - ``cpr_column``
     - 8
     - one subcarrier: two derotators, two detectors, slip corrector,
       delay line, output lanes, clock gate
   * - ring node
     - ``cpr_ring_node``
     - 1
     - registers, counters, configuration and snapshot crossings
   * - pass-through
     - ``cpr_passthrough``
     - 1
     - the FEC bus, two register stages

Arithmetic conventions
----------------------

All data are two's complement. ``x >>> k`` is an arithmetic shift right
(floor division by 2^k), ``x <<< k`` a shift left. ``sat8(x)`` clamps to
-128..127, ``sat24(x)`` to -2^23..2^23-1. Phase registers are unsigned 16-bit
and wrap modulo 2^16, where 2^16 is one full turn.

``rnd6(a)`` divides by 64 and rounds to nearest with ties away from zero:
``(a + 32) >>> 6`` for a >= 0 and ``-((-a + 32) >>> 6)`` for a < 0.

``dec(y)`` is the slicer decision on one axis, in units of 16:
3 for y >= 32, 1 for 0 <= y < 32, -1 for -32 <= y < 0, and -3 for y < -32.

``neg(v)`` negates an 8-bit value and saturates, so ``neg(-128) = 127``.

Pipeline
--------

We count time in core cycles as ``doc/interface.rst`` defines them, and name
the register stages by the cycle in which they hold a symbol. A symbol
presented at the input in cycle *n* is in stage S*k* in cycle *n* + 1 + *k*.

.. list-table:: Carrier-loop stage table
   :header-rows: 1
   :widths: 10 25 65

   * - stage
     - unit
     - register contents
   * - S0
     - input register
     - ``sym_in_*`` as captured
   * - S1
     - derotator
     - the four partial products of each lane, the lane's radius flag
   * - S2
     - derotator
     - derotated symbol *y* of each lane, the lane's radius flag
   * - S3
     - detector
     - phase error *e* and timing error *t* of each lane, pilot decision,
       acquiring flag ``a_s`` of each subcarrier
   * - S4
     - loop engine
     - masked per-subcarrier sums ``own_s`` and ``tpair_s``, lane count
   * - S5
     - loop engine
     - partial sums
   * - S6
     - loop engine
     - totals ``sum_c``, ``sum_t`` and their lane counts
   * - S7
     - loop engine
     - products with the reciprocal ``R[n]``
   * - S8
     - loop engine
     - ``mean``, ``tmean``; ``own_s`` delayed to here
   * - S9
     - loop engine
     - weighted error ``E_s``; timing loop state
   * - S10
     - carrier loop
     - NCO phase ``theta_s`` and frequency ``F_s``
   * - S11
     - carrier loop
     - phasor ``(C_s, S_s)``

The phasor register in cycle *k* multiplies the S0 content of cycle *k*.
A symbol in the input register in cycle *t* changes ``theta_s`` in cycle
*t* + 10 and the phasor in cycle *t* + 11, so the carrier loop takes 11
cycles, one less than the 12 that the laser linewidth budget allows. The
extra stage S8 was added so that the reciprocal multiply and the weighting
each have a cycle of their own. The bench measures the figure
``carrier_loop_cycles`` from the ports. The radius and acquiring flags
travel in registers beside these stages.

Derotator
~~~~~~~~~

Each lane multiplies its S0 symbol (xI, xQ) by the phasor (C, S) of its
subcarrier, which represents exp(j theta) with a unity of 64:

| aI = xI * C - xQ * S
| aQ = xI * S + xQ * C
| yI = sat8(rnd6(aI)), yQ = sat8(rnd6(aQ))

S1 holds the four products, S2 holds *y*.

Detector
~~~~~~~~

From the S2 symbol *y* of a lane, with dI = dec(yI) and dQ = dec(yQ):

| e = yQ * dI - yI * dQ   (decision-directed phase error, 11 bits)
| t = (yIp * dI - yI * dIp) + (yQp * dQ - yQ * dQp)   (Mueller-Muller, 12 bits)

where (yIp, yQp, dIp, dQp) are the symbol and decisions of the previous
valid symbol of the same lane. They are reset to 0 and are updated in every
cycle in which S2 holds a valid symbol, after *t* has used them. S3 holds *e*
and *t*, computed in every cycle, valid or not.

Acquisition detector
~~~~~~~~~~~~~~~~~~~~

The 16QAM error pulls the carrier phase back to a quarter turn only from
within about 19 degrees, and it has further stable points near 28 and 35
degrees, where the pilots are no outer points and the column never locks.
A subcarrier whose slip corrector is not in sequence lock is therefore
acquiring (``a_s``), and its detectors use only the eight diagonal points,
the inner ring (radius 22.6) and the corners (67.9). Their error with sign
decisions keeps the same sign from 0 to 45 degrees either side of a quarter
turn, so it pulls back from any phase.

Each lane classes its input symbol (xI, xQ) by radius in S0, before the
derotator, so the class does not depend on the carrier phase:

| diagonal = (xI * xI + xQ * xQ < 1344) or (xI * xI + xQ * xQ >= 3520)

The bounds lie halfway between the rings (middle ring 50.6). The flag is
registered into S1 beside the partial products and carried to S2 beside the
derotated symbol, one flag per lane in each stage. The detector then takes

| e = yQ * dI - yI * dQ   (not acquiring)
| e = yQ * sI - yI * sQ   (acquiring, lane's S2 flag set)
| e = 0   (acquiring, flag clear)

with sI = 1 for yI >= 0 and -1 for yI < 0, and sQ likewise. ``a_s`` is
the corrector's lock register in the cycle in which the detector computes,
so the pilot that completes acquisition still gets the acquisition error,
and the symbols behind it get the 16QAM error. After a loss of lock the
column acquires again. The timing error always uses the 16QAM decisions.
``a_s`` is registered in S3 beside the column's errors and travels down the
loop pipeline with ``m_s``.

Loop engine
~~~~~~~~~~~

Each symbol carries a tag for each subcarrier: the subcarrier's enable in
force when the symbol was in S0. In S4 a subcarrier counts only if the S3
symbol is valid and its tag is set (``m_s``):

| own_s = m_s ? e_X + e_Y : 0
| tpair_s = m_s ? t_X + t_Y : 0
| sum_t = sum of tpair_s, n = 2 * (number of s with m_s)

The carrier mean takes the subcarriers of the symbol that are in lock, or
every enabled subcarrier of the symbol while none of them is. Its sum and
lane count run over the carrier mask ``c_s``:

| l_s = m_s and not a_s
| c_s = (any l_s set) ? l_s : m_s
| sum_c = sum of own_s with c_s set, n_c = 2 * (number of s with c_s)

Both means divide with the reciprocal table
``R[n] = floor(4096 / n + 0.5)`` for n = 1 to 16 and ``R[0] = 0``:

| mean = (sum_c * R[n_c] + 2048) >>> 12
| tmean = (sum_t * R[n] + 2048) >>> 12

A plain shift would be no average for 12 or 14 lanes (one subcarrier
disabled, or six subcarriers fitted), and the loop gains would change with
the lane count. With the table, ``R[n]`` is 2048, 1024, 683, 512, 410, 341,
293 and 256 for the even counts that occur.

At power-up every column acquires, so the mean averages their acquisition
errors and F learns the common carrier offset before the first lock. From
the first lock on, the mean takes the locked columns only, and an acquiring
column no longer moves them. ``sum_t``, ``n`` and ``tmean`` run over every
``m_s``.

Each subcarrier has two weighted errors, one for the phase step and one for
the frequency step. Both add the common (laser) term and the subcarrier's
own term, each with a ring-set power-of-two weight:

| E_s = w(mean, wc) + w(own_s >>> 1, a_s ? 1 : wo)
| G_s = w(mean, wc) + (a_s ? 0 : w(own_s >>> 1, wo))
| w(x, c) = (c == 7) ? 0 : x >>> c

``own_s``, ``m_s`` and ``a_s`` travel from S4 to S8 beside the sums.
``E_s`` and ``G_s`` are in S9, and are used only when ``m_s`` is set in S9
(``ev_s``).

An acquiring column thus pulls its phase with its own error at the weight
shift 1 whatever the ring sets, even with the own term off (wo = 7). Its own
error stays out of F, so that F moves with the common term alone until
lock. Acquiring columns therefore take equal frequency steps, and columns
that start from one F keep it until they lock. For a subcarrier in lock G_s
equals E_s. Note that E_s and G_s follow ``a_s`` and not ``c_s``, so an
acquiring column's own error stays out of F also while the mean runs over
every column. At wo = 7, G_s is w(mean, wc) for every column, acquiring or
locked.

Release 1.0 has no acquiring flag. Its mean runs over every ``m_s``, and
E_s = G_s = w(mean, wc) + w(own_s >>> 1, wo).

Carrier loops
~~~~~~~~~~~~~

Each subcarrier has a second-order loop with a 16-bit NCO phase
``theta_s`` and a 24-bit frequency register ``F_s`` (phase steps in units of
1/256 of the NCO's least significant bit). In every cycle *k*:

| theta_s(k+1) = theta_s(k) + (v0(k) and tag_s(k) ? F_s(k) >>> 8 : 0) - (ev_s(k) ? E_s(k) <<< kp : 0)
| F_s(k+1) = ev_s(k) ? sat24(B_s(k) - (G_s(k) <<< ki)) : B_s(k)

where v0 and tag_s belong to the symbol in S0 in cycle *k*, and the base
B_s(k) is F_s(k) except at the common-only weighting (below). The NCO
therefore advances by its frequency term once for each valid symbol that
enters the derotator, and the error corrections apply when they leave the
loop pipeline. An earlier plan advanced the NCO when errors left the
pipeline, which after a gap in valid put the phase up to ten symbols ahead at
a carrier offset. The phasor follows one cycle later:

| C_s(k+1) = cos16(theta_s(k)), S_s(k+1) = sin16(theta_s(k))

The table is a quarter wave of 65 entries, ``T[i] = min(63, floor(64 *
sin(i * pi / 128) + 0.5))`` for i = 0 to 64. With j = theta[15:8], q =
j[7:6] and i = j[5:0], ``sin16`` is T[i], T[64 - i], -T[i] and -T[64 - i]
in quadrants 0 to 3, and ``cos16(theta) = sin16(theta + 0x4000)``. A column
reset sets theta to 0 and the phasor to (63, 0). It sets F to 0 at a core
reset and loads it at an enable (see Columns, enable and disable).

At the common-only weighting (wo = 7) every enabled column steps its F from
the F of one column *f*, the follow source, so B_s(k) = F_f(k). *f* is the
lowest enabled column in sequence lock, or while none is locked the lowest
enabled column. The source and the set of followers are chosen a cycle
ahead and registered: in cycle *k* - 1, from the enables and ``wo`` of the
``CFG`` of cycle *k* and the lock registers of cycle *k* - 1. A core reset
and the column's own reset at an enable take precedence. G_s is then the
common term for every column, so all enabled columns hold one F. Only in
the cycles after an enable, before the new column's first tagged symbol
reaches S9, do the steps differ. A column then differs from the source by
at most one cycle's step, and the difference never builds up, because every
follower starts from the source's F again in each cycle. Release 1.1
steps every column from its own F at every weighting.

Timing loop
~~~~~~~~~~~

One second-order loop with a 24-bit frequency register ``Ft`` and a 16-bit
phase ``tau`` updates in every cycle in which the S8 lane count is not zero:

| Ft(k+1) = sat24(Ft(k) + (tmean <<< tki))
| tau(k+1) = tau(k) + (Ft(k) >>> 8) + (tmean <<< tkp)   (modulo 2^16)

``tmean`` and the lane count are the S8 values of cycle *k*, so ``tau`` is
in S9 beside ``E_s``. ``tcorr_data`` is ``tau`` and leaves the block from its register every
cycle. Both registers reset to 0 on a core reset only.

Configuration in the core
~~~~~~~~~~~~~~~~~~~~~~~~~

The core holds the configuration in force (``CFG``: enables, ``kp``,
``ki``, ``wc``, ``wo``, ``tkp``, ``tki``) and at most one delivered set
that is pending. If S0 holds a valid pilot in cycle *k* and a set was
pending in cycle *k*, ``CFG`` takes the pending set in cycle *k* + 1. Every
stage uses the ``CFG`` of the cycle in which it computes. The pilot itself
and all earlier symbols carry the old enables as tags, and the first symbol
of the next frame carries the new ones. Core reset sets ``CFG`` to the
register reset values of ``doc/interface.rst`` (all subcarriers disabled)
and drops the pending set.

Columns, enable and disable
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each subcarrier column runs on its own clock gate. When a subcarrier is
enabled by a new set at the pilot in S0 in cycle *k*, its column is reset in
cycle *k* + 1 with its gate open: the derotators, detectors, slip corrector,
delay-line pointers and the subcarrier's carrier loop start again from their
reset values. Its first symbol is the first symbol of the next frame, and it
joins the sums when that symbol reaches S4, so that no symbol that entered
before the enable is counted. The column reset also clears the valid markers
of the pilot and the symbols before it that are still in the column's S1 and
S2. They update no detector register, so the first symbol of the next frame
finds the previous symbol and decisions at 0.

The newly enabled column's F_s is loaded from the lowest column *j* that
is enabled in the configuration in force and in the new one and is in
sequence lock. If none of them is in lock, *j* is the lowest column enabled
in both sets, and if there is none, F_s is 0, as after a core reset. F_j is
taken as it is in the apply cycle *k* (before that cycle's update). A column
enabled beside locked ones thus starts at their carrier offset, one enabled
beside acquiring ones shares their F as at power-up, and its phase starts
at 0. Release 1.1 loads F only from a locked column, and otherwise 0.

When a subcarrier is disabled, its gate stays open until the last tagged
symbol has left S3, and then closes. The gate is also held open through the
whole core reset, so every column resets. Slip and pilot-error signals of
a column are masked with the tag of their pilot, and its lock flag with its
enable in ``CFG``, on the free-running clock, so a column whose clock stops
with an event register set adds nothing to the counters, and its ``LOCK``
bit reads 0.

The output lanes of subcarrier *s* in cycle *u* are zero unless the
subcarrier was enabled for every input cycle from *u* - *L* to *u* - 2
(that is, ``CFG`` enables in cycles *u* - *L* + 1 to *u* - 1). A lane also
reads zero in every cycle where ``sym_out_valid`` is 0. The core reset
clears the lane registers, so every lane is 0 from the first edge of a core
reset, the edge that also clears ``sym_out_valid``. Releases 1.0 and 1.1
clear the lanes one cycle later.

Carrier acquisition
-------------------

A subcarrier acquires when its carrier loop has brought the phase near a
quarter turn, so that the pilots slice as outer points, and the slip
corrector has then found the pilot sequence (at the earliest on the 8th
pilot after the column's reset). Release 1.0, without the acquisition
detector, does this only from a phase within about 18 degrees of a quarter
turn (``acq-study-2``).

The block meets the following bound. From any carrier phase, at the
workload's noise (1.2 per component) and laser walk (0.05 degrees per
symbol), every enabled subcarrier reaches sequence lock within 20 pilots,
at power-up within a carrier offset of 0.4 degrees per symbol (1.25 MHz at
1.125 GBd), and after an enable at any offset that the locked columns
track. An enable made while no enabled subcarrier is in lock has the
power-up bound. Pilots are counted from the column's enable. The bench
checks the figure ``acquisition_pilots`` against 20.

The block falls short of that bound in two cases, and in each a wider
bound holds (``acq-study-14`` to ``acq-study-17``).

At power-up at 0.4 degrees per symbol, every enabled subcarrier reaches
sequence lock within 22 pilots. Up to 0.3 degrees per symbol the bound of
20 holds at power-up.

An enable made while no enabled subcarrier is in lock falls short for a
column that is still acquiring when the enable is made. The new columns
load the right F, but their errors from random phases join the carrier
mean, which runs over every enabled column while none is locked. That slows
how fast the F of the column already acquiring learns the offset, and it
can pull a column that has just locked out of lock again. Within a carrier
offset of 0.4 degrees per symbol, such a column holds sequence lock from
at most 26 pilots after its own enable, and it can lose a lock taken at
its 8th pilot before then. Every other column of such a sequence meets the
bound of 20.

At power-up the carrier mean runs over every enabled column until the first
one locks, so F learns the common offset from the acquisition errors. The
measured limit at the reset gains is 0.75 degrees per symbol, where the
pilots to lock reach 32. Beyond it a further limit appears at the reset
weighting. Once the first column locks, the mean is that column's error
alone, and its own term also moves its F. When its F has reached the
offset, the F of the columns still acquiring can be left short, and the
proportional path then holds their phase beyond the 17 degrees up to which
a pilot slices as an outer point. In ``acq-study-2`` one run at -0.8 degrees
per symbol ended this way, with seven columns 13.6 degrees per frame short
and 33 to 39 degrees from the quarter turn. A column enabled beside locked
ones starts from their F, and the offset does not matter.

With the own term off (wo = 7, as in ``WEIGHT`` = 0x0070), a column
corrects its phase and frequency only with the common term, so nothing
would close a difference between its F and the others'. The NCO advances by
F >>> 8, so two columns whose F lie on either side of a multiple of 256
turn apart by one phase step per symbol, about 0.35 degrees per frame,
until they lose lock. The follow source of the carrier loops gives every
enabled column one F at that weighting, whether the weighting is written
while the columns are in lock or a column is enabled under it.

Cycle-slip corrector
--------------------

Pilots and their sequence
~~~~~~~~~~~~~~~~~~~~~~~~~

A pilot is one of the four outer points. Its quadrant q is 0 for
(+48, +48), 1 for (-48, +48), 2 for (-48, -48) and 3 for (+48, -48), so a
quarter turn counterclockwise adds one to q. Both polarizations of a
subcarrier carry the same pilot point.

The far end draws each subcarrier's pilots from a 7-bit Fibonacci LFSR with
the polynomial x^7 + x^6 + 1: a step computes b = s[6] xor s[5] and shifts
it in, s = {s[5:0], b}. Each pilot takes two steps, and its first bit b1 and
second bit b0 give the quadrant q = 2 b1 + b0. Every nonzero start state is
allowed. The receiver does not know the far end's state, so it acquires it.

With this map no quarter turn of a valid pilot sequence is another valid
sequence. We checked every start state and every turn of 1, 2 and 3 quarters
(``model/pilot_map_check.py``): after the history holds four pilots, a wrong
turn predicts at most three pilots in a row correctly. Four correct
predictions in a row therefore fix both the sequence and the absolute
quadrant.

Slicing a pilot
~~~~~~~~~~~~~~~

The corrector looks at the S2 symbol of both lanes when S2 holds a valid
pilot with the subcarrier's tag set. For each polarization it slices with
``dec``. The pilot is an outer point if both decisions are +-3, and its
received quadrant ``qr`` follows the signs. A pilot that is no outer point
is a pilot error for that polarization.

Acquisition
~~~~~~~~~~~

After a column reset and after a loss of lock the corrector is in
acquisition with the fill count and every ``c_k`` at 0, so it locks at the
earliest on the 8th pilot after the one that dropped lock. It keeps four
hypotheses k = 0 to 3 for the quarter turn of X,
each with a 7-bit history ``H_k`` and a run count ``c_k``, and a fill count
shared by all four. On each pilot:

1. If the X pilot is an error, the fill count and every ``c_k`` are cleared.
2. Otherwise, for each k the candidate quadrant is (qr_X + k) mod 4 with bits
   (b1, b0). The prediction from ``H_k`` is p1 = H[6] xor H[5], then, after
   shifting p1 in, p0 = H'[6] xor H'[5]. If the fill count is 4 and
   (p1, p0) equals (b1, b0), ``c_k`` counts up, else it is cleared. Then
   ``H_k = {H_k[4:0], b1, b0}``, and the fill count counts up to 4.
3. If some ``c_k`` reaches 4, the corrector enters lock with the lowest such
   k. Its LFSR takes ``H_k``, ``r_X`` becomes k, and ``r_Y`` becomes
   (q - qr_Y) mod 4 with q = (qr_X + k) mod 4, or 0 if the Y pilot is an
   error. This pilot counts no slip.

The RTL keeps only ``H_0``, the history of the received X quadrants. ``H_k``
is ``H_0`` with each 2-bit field turned by k (plus k, mod 4) and bit 6, the
low bit of an older field, flipped with k's low bit. Every bit of a history
comes from the last four pilots, so this equals the ``H_k`` above whenever the
fill count is 4, the only time a history is read.

During acquisition every decision is (0, 0): no rotation is applied until
the corrector is in sequence lock. The pilot that completes acquisition also
decides (0, 0), so its turns first apply to the frame of the next pilot.

Lock
~~~~

On each pilot in lock the LFSR takes two steps and gives the expected
quadrant q. For each polarization p whose pilot is an outer point, the new
quarter turn is (q - qr_p) mod 4. If it differs from ``r_p`` that is a slip
of p, and ``r_p`` takes it. A polarization whose pilot is an error keeps
``r_p``. The turn is decided for X and Y separately because the
decision-directed detector lets the two polarizations lock a quarter turn
apart on the shared phasor.

A pilot is bad if either polarization had a pilot error or a slip. The
corrector counts bad pilots in windows of 16 pilots. The windows follow
each other from the first pilot after the one that entered lock, and the
count starts from 0 in each. When the count reaches
8 inside a window, the far end has restarted its sequence or a frame was lost
upstream, and the corrector drops lock, clears ``r_X`` and ``r_Y``, and
acquires again. That pilot's decision is (0, 0). Otherwise the decision is
(r_X, r_Y).

Events: a pilot with a pilot error in either polarization is one pilot-error
event, in acquisition and in lock. A pilot in lock with a slip in either
polarization is one slip event. The lock flag is the sequence lock state.

Delay line and quarter turn at the exit
---------------------------------------

Each column stores its derotated X and Y symbols (S2) in a
``fakeregfile_64x64``. A word holds two consecutive symbol times of X and Y
(32 bits each). The write side writes half a word every cycle through the bit
mask, and the read side reads one whole word every second cycle, so the line
holds 128 symbol times and advances every cycle, valid or not. The word
addressing keeps write and read apart by at least one word, which gives the
largest delay that avoids a collision. The valid and pilot markers travel
beside the line in one flop line shared by all columns. A symbol presented
in cycle *n* leaves in cycle *n* + *L*, with *L* = 132.

At the exit each polarization is turned by the quarter turn decided at its
frame's pilot:

| r = 0: (I, Q)   r = 1: (neg(Q), I)   r = 2: (neg(I), neg(Q))   r = 3: (Q, neg(I))

The decision of a pilot presented in cycle *a* is ready for output cycles
from *a* + *K* on, with *K* = 6. Let pilots *j* = 1, 2, ... of a column,
counted since its last reset, be presented in cycles *a_j*. The quarter turn
used in output cycle *u* is the decision of the largest *j* for which
*a_j* + *K* <= *u* and pilot *j* - 1 has already left, that is
*a_(j-1)* + *L* < *u* (always true for *j* = 1). With no such *j* the turn
is (0, 0).

A frame of 64 valid symbols with *g* invalid cycles inside has
*a_j* - *a_(j-1)* = 64 + *g*. It leaves whole with its own quarter turn if
the decision is ready when the previous pilot has left, which holds for
*g* <= *L* + 1 - *K* - 64 = 63. A frame with more invalid cycles leaves its
first symbols with the previous frame's turn, until its own decision is
ready.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``core_clk``
     - 888.889 ps
     - everything except the ring side of ``cpr_ring_node``
   * - ``ring_clk``
     - 4 ns
     - the ring side of ``cpr_ring_node``
   * - column clocks
     - gated from ``core_clk``
     - one ``ICGx1`` per column, behind ``cpr_clock_gate``

Each reset port passes through its own two-flop synchronizer
(``cpr_sync``); every other flop has a synchronous reset, because ASAP7 has
no scan flop with an asynchronous reset. Data registers on the symbol paths
have no reset, since every consumer qualifies them with a valid bit. The
output lane registers are the exception (see Columns, enable and
disable).

Configuration crosses into the core as a shadow copy and a request level
that is synchronized (four-phase handshake): the shadow is held until the
core's acknowledge has been seen, so the core can capture it in any cycle in
which its synchronized request is high. Counters cross back the same way: the
core captures a snapshot on the request, and the ring side copies it when it
sees the acknowledge. The ring side also synchronizes the core's ready bit
and starts a transfer when it rises. That synchronizer and its edge detector
reset to 1, so a ring reset alone starts no transfer.

What a reset of one domain alone does is given in ``doc/interface.rst``.

Scan
----

Scan is full. After the floorplan every flop is swapped to ``SDFHx*`` and the
chains are stitched by location after global placement: 16 core chains, two
for each column, with ports on the south edge, and one ring chain on the west
edge. Both shift at 100 MHz on the two clock ports. ``scan_en`` drives the
test enable of every clock gate. ``test_mode`` selects the reset ports
directly in place of their synchronizers, so that a capture cycle sees a
controllable reset; it is held at 0 in the functional mode. The scan ports are
declared in the RTL with outputs tied low.

Size
----

The planned size is release 1.0's measured one: 82,002 cells after
synthesis, 6,683 of them flops, with 10,509 um2 of standard cells when every
flop is counted as its scan twin (run ``synth-3`` in ``runs/``), and 80,514
cells after detailed placement (run ``place-4``). The derotators (16 lanes of
four 8 x 7 products) and the detectors hold most of it.

The plan first estimated 36,600 synthesized and about 50,000 placed cells.
The first synthesis of the full-size RTL gave 84,790 cells, and rewriting the
detector's decision products as one carry-save sum of sign-inverted y and 2y
terms brought it to 80,038 (``synth-2``). Taking out the registers that
synthesis merged (see the slip corrector's single history above) gave the
netlist that is hardened now. The detectors came out 2,448 cells larger in
that run, which is the spread of the mapper's speed script on the same sums,
not the RTL change (``runs/synth.rst``).

The number of subcarriers stays at 8 (``NUM_SUBCARRIERS`` in
``rtl/cpr_pkg.sv``), because the block must carry 16 symbols per cycle, which
takes all eight. A synthesis with the kit's full-adder map gave 13% fewer
cells, but its ripple adders miss the period in the carrier-loop and
derotator stages, so the flow keeps the Kogge-Stone adders.

Floorplan
---------

The core is sized from the synthesized area at the starting utilization of
54%: (10,509 + 8 x 234) um2 / 0.54 = 22,929 um2. At an aspect ratio of 2:1
with the long edges north and south, that is 214.3 x 107.5 um (23,026 um2),
rounded to whole sites and rows, inside a 2.16 um margin (a whole number of
rows, sites and M4 tracks, so that macros flush with the core edge keep their
pins on track). The die is 218.6 x 111.8 um (24,434 um2).

.. list-table::
   :header-rows: 1

   * - region
     - x from core edge
     - holds
   * - west strip
     - 0 to 20 um
     - ring node, its synchronizers, pass-through stage 2
   * - column *s*
     - 20 + 24.3 *s* um, 24.3 um wide
     - subcarrier *s*: derotators, detectors, slip corrector, delay line
   * - centre of the columns
     - around 118 um
     - loop engine sums, mean and timing loop
   * - east edge
     - last few um
     - pass-through stage 1

The eight register files stand in one row on the south core edge, flush
with it, at a pitch of 21 um, centred on the columns. Each is mirrored (MY)
so its pin edge faces east into a 10 um channel that holds its write and read
registers and the hold buffers; the east side lies nearer the middle of the
register file's own column, and the read data drops straight to that
column's ``sym_out`` pins. Symbols enter on the north edge above their
column and leave on the south edge below it. The FEC pins are spread over
the full height of the east and west edges and cross on M6 at the height of
their own registers, away from the macro row, whose M6 tracks carry the
straps over the register files.

In release 1.0, after detailed placement every column region holds between
38% and 57% of its free area in cells, and the west strip 39% (run
``place-4``), under the 65% that leaves room for the clock tree and repair.

Power grid
----------

M1 and M2 carry the standard-cell rails. M5 and M6 straps cover the core,
and a macro grid puts M5 over each register file's M4 supply pins with M6
straps crossing every register file. An M8 and M9 mesh sits above, and its M9
straps are the block's supply pins. Signals route on M1 to M7 only. The static
drop must stay under 3% of the supply on each rail with 5 mW per register
file.
