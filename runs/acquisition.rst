Carrier acquisition
===================

Release 1.0 takes its carrier phase error from the 16QAM slicer, and that
error pulls a subcarrier back to a quarter turn only from within about 19
degrees. At power-up, after a core reset and after a column is enabled the
carrier phase can be anything, so a subcarrier can stay without sequence
lock for good. These runs are the reason for changing the RTL after the
freeze (release 1.1, ``rtl/acq``).

``acq-study-2`` is ``python3 model/acquisition_study.py`` with the model at
8875f2b: 2,724 cycle-exact runs of ``Core()`` (release 1.0) and
``Core(acquisition=True)`` (release 1.1), 890 s on 4 processes. The
generator prints the tables below, which are pasted from its output. Every
figure in this record up to the section on release 1.1's limits is from
``acq-study-2`` unless it names another run. The sections from there on
are from ``acq-study-3`` and later runs, which they name.

Earlier runs
------------

The same generator ran twice on earlier release 1.1 models. In
``acq-study-0`` (05344ec, scenario (i) only) an acquiring column's own error
also moved its F. At the common-only weighting all 24 draws of independent
power-up phases locked and then lost lock again, because each column's F
kept the error of its own pull-in, so the own error was taken out of F
(a42bf2c). ``acq-study-1`` (a42bf2c) then stated a power-up bound of only
0.05 degrees per symbol (measured limit 0.09). The carrier mean had no
lanes while every column acquired, so F stayed at 0 until the first lock
and the proportional path alone pulled the phase. The rule that the carrier
mean runs over every enabled column while none is locked (8875f2b) was
added for this, and ``acq-study-2`` is its run.

Set-up
------

The far ends are ``FarEnd`` of ``model/scenarios.py``: random 16QAM data, a
pilot every 64 symbols from each subcarrier's LFSR with a random start state,
noise of 1.2 per component and a common laser walk of 0.05 degrees per
symbol. Every cycle carries a valid symbol. The carrier gains are the reset
value (``CARRIER_GAIN`` = 0x12, kp 2, ki 1), except at 3.6 degrees per
symbol, where we use the gaps case's 0x32 (ki 3). With ki 1 the seven
locked columns of scenario (ii) slipped during the ramp to that offset in
``acq-study-1``. The two weightings are the reset one (``WEIGHT`` = 0x0010,
wc 0, wo 1) and a common-only one (0x0070, own term off).

- Scenario (i), power-up. The configuration is delivered before the first
  pilot, and all eight columns are enabled at it. Each column then starts at
  the swept phase plus up to 2 degrees either way (uniform) and a random
  number of quarter turns.
- Scenario (ii), enable. Columns 1 to 7 start within 6 degrees of a random
  quarter turn and lock within 12 frames. For 3.6 degrees per symbol the
  offset is then ramped in over 16 frames, as in the gaps case. Column 0 is
  enabled next, with its far end at the swept phase when its column reset
  takes effect.
- The small carrier offset is one draw within 0.003 degrees per symbol
  either way, shared by all columns. That is the workload's spread
  (``far_ends`` passes it to ``FarEnd`` in degrees). Separate draws per
  column would add up to 0.4 degrees per frame of drift between columns,
  which a common-only weighting never corrects in either release.

Pilots are counted from the column's enable, so the first pilot that its
corrector sees is pilot 1. A run counts as locked when every column under
test is in sequence lock by pilot 100 and then stays locked for 32 pilots. In
the tables, ``x`` marks a run that locked and lost lock again within that
time, and ``k/8`` a power-up run in which only k columns locked.

Error curves
------------

The mean phase error per lane of data symbols, with the derotator at theta
0 and the far end turned by the phase. The curves are odd about 45 degrees.
The acquisition error takes the diagonal points by the radius of the input
symbol and sign decisions, and counts 0 for the others.

=====  ===============  ================  ======================
phase  16QAM, no noise  16QAM, noise 1.2  acquisition, noise 1.2
=====  ===============  ================  ======================
0      0.0              -0.0              0.0
5      13.2             14.0              2.8
10     28.5             27.8              5.6
15     42.0             35.5              8.3
20     -2.0             -2.8              10.7
25     -7.5             -6.6              13.3
30     5.0              0.7               15.8
35     -1.8             -0.1              18.1
40     11.2             9.9               19.6
45     0.0              -0.0              -0.2
=====  ===============  ================  ======================

The 16QAM error without noise crosses zero at 19.0 degrees (unstable) and has
stable zeros at 27.8, 31.6 and 35.9 degrees. With noise they are at 19.5
(unstable), 28.7 and 35.1 (stable), and the one at 31.6 has gone. The pilot
(48, 48) slices as an outer point up to 17.35 degrees. The acquisition error
is positive at every step from 0.25 to 44.75 degrees (smallest 0.14), so it
pulls back to the quarter turn from anywhere within 45 degrees. Its slope at
the quarter turn is 0.56 per degree, a fifth of the 16QAM error's 2.79,
because only half the symbols count and their decisions are signs. An
acquiring column's loop is therefore slower than a locked one's.

Radius classes
--------------

With the bounds of the model and the RTL (r2 < 1344 or r2 >= 3520 is a
diagonal point), the worst chance over phase (1 degree steps) that a
received point lands in the wrong class, summed exactly over the integer
grid of the far end's rounding:

======  ========  ====  =======================
ring    point     r2    worst misclassification
======  ========  ====  =======================
inner   (16, 16)  512   4.5e-30
middle  (48, 16)  2560  1.8e-12
corner  (48, 48)  4608  4.4e-12
======  ========  ====  =======================

None of the 36,100,000 symbols of the noisy curve was misclassified. The
bounds sit halfway between the rings (radius 36.66 against 36.63, and 59.33
against 59.25), which is best for additive noise. The margin that matters is
the gain of the upstream equalizer: every ring stays below 1e-6 from a gain
of 0.965 to 1.050 (phase in 9 degree steps). An outer bound of 3456 would
move that window to 0.955 to 1.040, which is no better, so the bounds stay.

Pull-in
-------

Pilots to lock, scenario (i), all eight columns from the core reset (the
worst column):

=====  =====  =====  =====  =====  ======  ======  ======  ======
phase  reset  reset  reset  reset  common  common  common  common
       small  small  3.6    3.6    small   small   3.6     3.6
       1.0    1.1    1.0    1.1    1.0     1.1     1.0     1.1
=====  =====  =====  =====  =====  ======  ======  ======  ======
0      8      8      none   none   8       8       none    none
3      8      8      none   none   8       8       none    none
6      8      8      none   none   8       8       none    none
9      8      8      none   none   8       8       none    none
12     8      8      none   none   8       8       none    none
15     8      8      none   none   8       8       none    none
18     8      8      none   none   8       8       none    none
21     none   8      none   none   none    8       none    none
24     none   8      none   none   none    8       none    none
27     none   8      none   none   none    8       none    none
30     none   8      none   none   none    8       none    none
33     none   8      none   none   none    8       none    none
36     none   8      none   none   none    8       none    none
39     none   8      none   none   none    8       none    none
42     none   8      none   none   none    8       none    none
45     none   10     none   none   none    10      none    none
48     none   8      none   none   none    8       none    none
51     none   9      none   none   none    9       none    none
54     none   8      none   none   none    8       none    none
57     none   8      none   none   none    8       none    none
60     none   8      none   none   none    8       none    none
63     none   8      none   none   none    8       none    none
66     none   8      none   none   none    8       none    none
69     none   8      none   none   none    8       none    none
72     8      8      none   none   8       8       none    none
75     8      8      none   none   8       8       none    none
78     8      8      none   none   8       8       none    none
81     8      8      none   none   8       8       none    none
84     8      8      none   none   8       8       none    none
87     8      8      none   none   8       8       none    none
=====  =====  =====  =====  =====  ======  ======  ======  ======

Scenario (ii), column 0 enabled beside seven locked columns:

=====  =====  =====  =====  =====  ======  ======  ======  ======
phase  reset  reset  reset  reset  common  common  common  common
       small  small  3.6    3.6    small   small   3.6     3.6
       1.0    1.1    1.0    1.1    1.0     1.1     1.0     1.1
=====  =====  =====  =====  =====  ======  ======  ======  ======
0      8      8      none   8      8       8       none    8x
3      8      8      none   8      8       8       none    8x
6      8      8      none   8      8       8       none    8x
9      8      8      none   9      8       8       none    8x
12     8      8      none   9      8       8       none    8x
15     8      8      none   9      8       8       none    9x
18     8      8      none   10     8       8       none    9x
21     none   8      none   12     20      9       none    9x
24     none   9      none   10     41      9       none    9x
27     none   9      none   11     43      9       none    10x
30     none   9      none   11     40      9       none    10x
33     none   9      none   11     none    9       none    10x
36     none   9      none   11     none    9       none    10x
39     none   10     none   9      none    10      none    9x
42     none   10     none   9      none    10      none    10x
45     none   10     none   9      81      10      none    10x
48     none   10     none   9      93      10      none    9x
51     none   10     none   9      none    10      none    9x
54     none   10     none   8      none    10      none    10x
57     none   9      none   8      none    9       none    9x
60     none   10     none   8      none    9       none    8x
63     none   9      none   8      none    9       none    8x
66     none   9      none   8      none    9       none    8x
69     none   8      none   8      none    8       none    8x
72     8      8      none   8      none    8       none    8x
75     8      8      none   8      8       8       none    8x
78     8      8      none   8      8       8       none    8x
81     8      8      none   8      8x      8       none    8x
84     8      8      none   8      8       8       none    8x
87     8      8      none   8      8       8       none    8x
=====  =====  =====  =====  =====  ======  ======  ======  ======

.. list-table:: Pull-in range: every phase within this distance of a quarter turn locks and holds
   :header-rows: 1

   * - scenario
     - weighting
     - offset (degrees per symbol)
     - release 1.0
     - release 1.1
   * - (i) power-up
     - reset, common-only
     - small
     - 18 degrees
     - whole quarter turn
   * - (i) power-up
     - reset, common-only
     - 3.6
     - none
     - none (beyond the power-up bound)
   * - (ii) enable
     - reset
     - small
     - 18 degrees
     - whole quarter turn
   * - (ii) enable
     - reset
     - 3.6
     - none
     - whole quarter turn
   * - (ii) enable
     - common-only
     - small
     - 6 degrees
     - whole quarter turn
   * - (ii) enable
     - common-only
     - 3.6
     - none
     - none (locks in 8 to 10 pilots, then loses lock)

In release 1.0 with the common-only weighting some columns enabled at 21 to
48 degrees locked after 20 to 93 pilots. Their phase drifts with the common
term until it happens to come within reach. At 3.6 degrees per symbol
release 1.0 never locks, because the column's F starts at 0.

While column 0 acquired, the seven locked columns had no slip and never
lost lock in any run of scenario (ii). Their largest phase error from the
quarter turn was 2.5 degrees (reset weighting, small offset) and 4.8 degrees
(3.6 degrees per symbol) in release 1.1, against 2.9 and 4.7 in release 1.0.
At the common-only weighting it was 2.5 and 6.9 degrees in release 1.1,
against 10.3 and 11.8 in release 1.0. There column 0's error is in the mean
while it pulls in, and with the own term off nothing holds the locked
columns against it.

Power-up with independent phases
--------------------------------

Each column at its own uniformly drawn phase, 24 draws, small offset:

===========  =========  =================  ===============  ============
release      weighting  all lock and hold  lock, then lost  worst pilots
===========  =========  =================  ===============  ============
1.0          reset      0                  0                -
1.0          common     0                  0                -
1.1          reset      24                 0                11
1.1 in mean  reset      24                 0                11
1.1          common     24                 0                11
1.1 in mean  common     24                 0                11
===========  =========  =================  ===============  ============

Common-only weighting at a large offset
---------------------------------------

At the common-only weighting and 3.6 degrees per symbol, column 0 of
scenario (ii) locks within 8 to 10 pilots at every phase and then loses lock
in every run. F is loaded from column 1 in the apply cycle, but column 0's
first update comes 10 cycles later. In those cycles column 1's F moves with
the common term, by 848 to 1,000 (1.16 to 1.37 degrees per frame). With the
own term off nothing corrects the difference afterwards, and column 0's F
ends the run exactly that far from column 1's:

=========  ======  =====  ======  ========  =========  ==============  ======
weighting  offset  phase  cycles  F change  deg/frame  end difference  pilots
=========  ======  =====  ======  ========  =========  ==============  ======
reset      small   0      10      -14       -0.02      -0.10           8
reset      small   15     10      50        0.07       -0.02           8
reset      small   30     10      16        0.02       0.03            9
reset      small   45     10      -80       -0.11      0.07            10
reset      3.6     0      10      -1040     -1.43      -0.10           8
reset      3.6     15     10      -968      -1.33      0.09            9
reset      3.6     30     10      -816      -1.12      -0.13           11
reset      3.6     45     10      -936      -1.29      -0.23           9
common     small   0      10      -24       -0.03      0.03            8
common     small   15     10      36        0.05       -0.05           8
common     small   30     10      18        0.02       -0.02           9
common     small   45     10      -38       -0.05      0.05            10
common     3.6     0      10      -1000     -1.37      1.37            8x
common     3.6     15     10      -896      -1.23      1.23            9x
common     3.6     30     10      -880      -1.21      1.21            10x
common     3.6     45     10      -848      -1.16      1.16            10x
=========  ======  =====  ======  ========  =========  ==============  ======

At the reset weighting the own term makes up the same step, and the
difference at the end stays within 0.23 degrees per frame. At the small
offset the step is at most 0.11 degrees per frame. The carrier mean's
power-up rule does not change this case, because the seven locked columns
form the carrier mask. At the small offset, the enabled column's F at the
end of the run against column 1's, in degrees per frame, in both releases:

=========  =======  =====  ======  ======  ======
weighting  release  0 deg  15 deg  30 deg  45 deg
=========  =======  =====  ======  ======  ======
reset      1.0      -0.13  -0.03   0.04    -0.06
reset      1.1      -0.10  -0.02   0.03    0.07
common     1.0      -0.21  -0.08   -0.34   -0.35
common     1.1      0.03   -0.05   -0.02   0.05
=========  =======  =====  ======  ======  ======

Power-up carrier offset
-----------------------

Release 1.1, scenario (i), 30 phases at each offset. With the reset gains:

===================  ===========  =============  ============
offset (deg/symbol)  phases held  phases failed  worst pilots
===================  ===========  =============  ============
0.1                  30           0              12
0.2                  30           0              9
0.3                  30           0              14
0.4                  30           0              16
0.5                  30           0              18
0.6                  30           0              20
0.7                  30           0              23
0.75                 30           0              29
0.8                  30           0              32
0.9                  30           0              50
1.0                  30           0              69
1.2                  0            30             -
===================  ===========  =============  ============

The same with a negative offset:

===================  ===========  =============  ============
offset (deg/symbol)  phases held  phases failed  worst pilots
===================  ===========  =============  ============
0.1                  30           0              9
0.2                  30           0              9
0.3                  30           0              13
0.4                  30           0              16
0.5                  30           0              19
0.6                  30           0              21
0.7                  30           0              22
0.75                 30           0              32
0.8                  29           1              32
0.9                  30           0              46
1.0                  30           0              82
1.2                  0            30             -
===================  ===========  =============  ============

The common-only weighting with a positive offset:

===================  ===========  =============  ============
offset (deg/symbol)  phases held  phases failed  worst pilots
===================  ===========  =============  ============
0.1                  30           0              12
0.2                  30           0              9
0.3                  30           0              14
0.4                  30           0              16
0.5                  30           0              18
0.6                  30           0              20
0.7                  30           0              23
0.75                 30           0              25
0.8                  30           0              32
0.9                  30           0              50
1.0                  30           0              69
1.2                  0            30             -
===================  ===========  =============  ============

and with a negative one:

===================  ===========  =============  ============
offset (deg/symbol)  phases held  phases failed  worst pilots
===================  ===========  =============  ============
0.1                  30           0              9
0.2                  30           0              9
0.3                  30           0              13
0.4                  30           0              16
0.5                  30           0              19
0.6                  30           0              21
0.7                  30           0              22
0.75                 30           0              26
0.8                  30           0              30
0.9                  30           0              46
1.0                  30           0              81
1.2                  0            30             -
===================  ===========  =============  ============

With the gaps case's gains (0x32, ki 3), positive offset:

===================  ===========  =============  ============
offset (deg/symbol)  phases held  phases failed  worst pilots
===================  ===========  =============  ============
0.5                  30           0              12
0.75                 30           0              14
1.0                  30           0              19
1.25                 30           0              36
1.5                  30           0              100
2.0                  0            30             -
===================  ===========  =============  ============

While every column acquires, the carrier mean now averages the acquisition
errors of all eight, so F learns the common offset before the first lock.
At the reset gains every phase locks and holds up to 0.75 degrees per
symbol for either sign, and up to 1.0 for a positive one. The common-only
weighting holds every phase up to 1.0 for either sign. The pilots to lock
grow with the offset, from 16 at 0.4 degrees per symbol to 25 to 32 at 0.75
and 69 to 82 at 1.0. At 1.2 no column locks by pilot 100 in any run. A
larger ki reaches further: with ki 3 every phase holds up to 1.0 degrees
per symbol within 19 pilots, and up to 1.5 within 100.

Apart from the runs in which no column locked by pilot 100 (150 runs, every
run at 1.2 degrees per symbol and at 2.0 with ki 3), one run failed. It is
the only run in which some columns locked and the others did not. Its F
error against the offset and its phase from the quarter turn at the end of
the run:

=========  ====  ======  =====  ======  ==========  ==============  ================  ==============
weighting  gain  offset  phase  result  first lock  locked F error  unlocked F error  unlocked phase
=========  ====  ======  =====  ======  ==========  ==============  ================  ==============
reset      0x12  -0.8    27     1/8     14          0.1             -13.6 to -13.6    -39.2 to -33.0
=========  ====  ======  =====  ======  ==========  ==============  ================  ==============

In that run (-0.8 degrees per symbol, phase 27) one column locked at pilot
14, and from then on the carrier mean was that column's error alone. At
the reset weighting the locked column's own term also moves its own F,
which reached the offset (0.1 degrees per frame off at the end of the run).
The seven columns still acquiring take only the mean into their F, and
their F ended 13.6 degrees per frame short. The proportional path holds
their phase 33 to 39 degrees from the quarter turn against that, beyond
the 17.35 degrees up to which a pilot slices as an outer point, so they
never lock. The common-only weighting keeps every F equal and had no such
run.

We state the power-up bound as 0.4 degrees per symbol (1.25 MHz at 1.125
GBd), a little over half the measured limit of 0.75. Within it the worst
case over three draws of far ends is 17 pilots.

Pilots to lock
--------------

Worst pilots to lock among the release 1.1 runs within the stated bound.
A run is counted as held if it kept lock for 32 pilots and as lost if it
lost lock again. The draws 1 and 2 repeat the sweep with other far ends.

============================  ====  ==========  ====  ==========
runs                          held  worst held  lost  worst lost
============================  ====  ==========  ====  ==========
power_up reset small          30    10          0     -
power_up reset 3.6            0     -           0     -
power_up common small         30    10          0     -
power_up common 3.6           0     -           0     -
enable reset small            30    10          0     -
enable reset 3.6              30    12          0     -
enable common small           30    10          0     -
enable common 3.6             0     -           30    10
power_up reset 0x12 0.1       30    12          0     -
power_up reset 0x12 0.2       30    9           0     -
power_up reset 0x12 0.3       30    14          0     -
power_up reset 0x12 0.4       30    16          0     -
power_up reset 0x12 -0.1      30    9           0     -
power_up reset 0x12 -0.2      30    9           0     -
power_up reset 0x12 -0.3      30    13          0     -
power_up reset 0x12 -0.4      30    16          0     -
power_up common 0x12 0.1      30    12          0     -
power_up common 0x12 0.2      30    9           0     -
power_up common 0x12 0.3      30    14          0     -
power_up common 0x12 0.4      30    16          0     -
power_up common 0x12 -0.1     30    9           0     -
power_up common 0x12 -0.2     30    9           0     -
power_up common 0x12 -0.3     30    13          0     -
power_up common 0x12 -0.4     30    16          0     -
power_up reset small, draw 1  30    9           0     -
power_up reset 0.4, draw 1    30    16          0     -
power_up reset -0.4, draw 1   30    17          0     -
enable reset small, draw 1    30    10          0     -
enable reset 3.6, draw 1      30    13          0     -
power_up reset small, draw 2  30    9           0     -
power_up reset 0.4, draw 2    30    17          0     -
power_up reset -0.4, draw 2   30    16          0     -
enable reset small, draw 2    30    10          0     -
enable reset 3.6, draw 2      30    12          0     -
============================  ====  ==========  ====  ==========

The power-up runs at 3.6 degrees per symbol lie far beyond the bound and
lock in none. The enable at 3.6 degrees per symbol with the common-only
weighting is the limit described above. The worst case that holds is 17
pilots, at power-up at 0.4 degrees per symbol (draw 2) and at -0.4 (draw
1), against 13 in ``acq-study-1`` within its bound of 0.05. We state
N = 20. The eight pilots before the earliest possible lock are a fixed
part of every figure.

Acquiring columns in the carrier mean
-------------------------------------

The model's study keyword ``acquiring_in_mean`` puts acquiring columns
into the carrier mean also once a column is locked. Release 1.1 with it
(in) and without it (out):

========  =========  ======  ================  ===================  ===============  ==================
scenario  weighting  offset  out: held, worst  out: locked columns  in: held, worst  in: locked columns
========  =========  ======  ================  ===================  ===============  ==================
power_up  reset      small   30/30, 10                              30/30, 10
power_up  common     small   30/30, 10                              30/30, 10
enable    reset      small   30/30, 10         0, 0, 2.5, 2.3       30/30, 10        0, 0, 2.6, 2.5
enable    reset      3.6     30/30, 12         0, 0, 4.8, 4.0       30/30, 11        0, 0, 4.6, 4.0
enable    common     small   30/30, 10         0, 0, 2.5, 2.3       30/30, 10        0, 0, 3.2, 3.2
enable    common     3.6     0/30, -           0, 0, 6.9, 6.9       0/30, -          0, 0, 6.9, 6.9
========  =========  ======  ================  ===================  ===============  ==================

The locked columns' figures are the slips, the runs in which one of them
lost lock, their largest phase error over all phases, and that at 45
degrees. Joining the mean changes neither pull-in nor lock. It only moves
the locked columns by an acquiring column's error divided by the lane count,
which raised their largest phase error at 45 degrees from 2.3 to 3.2 degrees
at the common-only weighting. Acquiring columns stay out of the mean once a
column is locked.

Limits of these runs
--------------------

The runs are of the model only, with no invalid cycles and no equalizer gain
error in the loop (the gain enters only the radius figures). Each phase of a
sweep has one draw of far ends, except the three draws behind N. A lock that
is lost after the 32 pilots that follow it is not seen. Beyond the stated
bound the offset sweep has one draw of far ends, and its failed run at -0.8
degrees per symbol lies among 29 that held, so the measured limit of 0.75
is not sharp. The timing loop was not examined.

Release 1.1's limits
--------------------

Two cases of release 1.1 were seen only briefly in ``acq-study-2``: the
common-only enable at 3.6 degrees per symbol, and power-up beyond the
stated 0.4 degrees per symbol. ``acq-study-3`` looks at both more closely.
It is ``python3 model/acquisition_study.py --study tracking --releases 1.1``
at 9e39a16, with release 1.1's model unchanged since 8875f2b: 3,960 runs,
1,040 s on 4 processes.

Scenario (iii) is scenario (ii) watched for 1,000 pilots after column 0's
first lock instead of 32, at 0 and at 3.6 degrees per symbol. Scenario (i)
is swept from 0.4 to 1.2 degrees per symbol in steps of 0.1, for both signs
and both weightings, with three draws of far ends at each of the 30 phases.
Draw 0 has the far ends of ``acq-study-2``.

Common-only enable at 3.6 degrees per symbol
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Column 0 locks at pilot 8 to 11 in every run, loses lock at pilot 32 to 35
(25 at phase 18), and then goes on losing and regaining lock, 29 or 30
times within the 1,000 pilots. At its first lock its F differs from column
1's by 0.87 to 1.42 degrees per frame, the step that column 1 made in the
10 cycles before column 0's first update. Phase 45, pilot by pilot:

=====  ========  =========
pilot  1.1 lock  1.1 phase
=====  ========  =========
1      no        -26.9
4      no        -6.3
7      no        -1.2
9      yes       -0.2
10     yes       0.6
13     yes       3.3
16     yes       6.4
19     yes       9.1
22     yes       12.6
25     yes       18.0
28     yes       21.3
31     yes       24.5
33     no        26.4
34     no        19.6
37     no        5.4
40     no        2.9
42     yes       1.5
43     yes       1.3
=====  ========  =========

The phase moves away from the quarter turn by about 1.1 degrees per frame.
From pilot 25 on it is beyond the 17.35 degrees within which a pilot slices
as an outer point, and the eighth bad pilot in the corrector's 16-pilot
window drops the lock at pilot 33. The acquisition detector then pulls the
phase back with the column's own error, the column locks again at pilot 42,
and the cycle repeats about every 34 pilots. The seven locked columns had
no slip and never lost lock (largest phase error 7.1 degrees).

The long watch also shows a slower form of the same fault at 0 degrees per
symbol. At the common-only weighting 12 of the 30 runs lost lock within the
1,000 pilots, which the 32 pilots of ``acq-study-2`` could not show. There
the F that column 0 misses at the enable comes from the laser walk alone,
so its phase drifts more slowly. At the
reset weighting the own term closes the difference, and every run held at
both offsets.

Power-up beyond 0.4 degrees per symbol
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs failed of the 90 at each offset, the failed runs as phase/draw, and
the worst pilots to lock among the others. Reset weighting, positive and
negative offsets:

======  ======  =============================================================  =====
offset  1.1     1.1                                                            1.1
        failed  phase/draw                                                     worst
======  ======  =============================================================  =====
0.4     0/90                                                                   17
0.5     0/90                                                                   20
0.6     0/90                                                                   21
0.7     0/90                                                                   23
0.8     0/90                                                                   35
0.9     0/90                                                                   55
1       0/90                                                                   79
1.1     31/90   12/0 30/0 33/0 36/0 39/0 42/0 60/0 72/0 75/0 78/0 and 21 more  100
1.2     90/90   all                                                            -
======  ======  =============================================================  =====

======  ======  ============================================================  =====
offset  1.1     1.1                                                           1.1
        failed  phase/draw                                                    worst
======  ======  ============================================================  =====
-0.4    0/90                                                                  17
-0.5    0/90                                                                  19
-0.6    0/90                                                                  21
-0.7    0/90                                                                  22
-0.8    1/90    27/0                                                          33
-0.9    0/90                                                                  50
-1      0/90                                                                  82
-1.1    46/90   0/0 15/0 24/0 33/0 45/0 48/0 54/0 57/0 63/0 69/0 and 36 more  100
-1.2    90/90   all                                                           -
======  ======  ============================================================  =====

Common-only weighting:

======  ======  =============================================================  =====
offset  1.1     1.1                                                            1.1
        failed  phase/draw                                                     worst
======  ======  =============================================================  =====
0.4     0/90                                                                   17
0.5     0/90                                                                   20
0.6     0/90                                                                   21
0.7     0/90                                                                   23
0.8     0/90                                                                   32
0.9     0/90                                                                   55
1       0/90                                                                   79
1.1     31/90   12/0 30/0 33/0 36/0 39/0 42/0 60/0 72/0 75/0 78/0 and 21 more  100
1.2     90/90   all                                                            -
======  ======  =============================================================  =====

======  ======  ============================================================  =====
offset  1.1     1.1                                                           1.1
        failed  phase/draw                                                    worst
======  ======  ============================================================  =====
-0.4    0/90                                                                  17
-0.5    0/90                                                                  19
-0.6    0/90                                                                  21
-0.7    0/90                                                                  22
-0.8    0/90                                                                  31
-0.9    0/90                                                                  50
-1      0/90                                                                  81
-1.1    46/90   0/0 15/0 24/0 33/0 45/0 48/0 54/0 57/0 63/0 69/0 and 36 more  100
-1.2    90/90   all                                                           -
======  ======  ============================================================  =====

Every run locked and held up to 1.0 degrees per symbol, except one. That
is the run at -0.8 degrees per symbol, phase 27, draw 0 (the run of
``acq-study-2``). One column locked at pilot 14, and the seven others ended
13.6 degrees per frame short of the offset and 33 to 39 degrees from the
quarter turn, so they never locked. At 1.1 degrees per symbol 31 and 46 of
the 90 runs failed for a different reason. The first column locked only at
pilot 93 to 100, and the others were still acquiring when the run ended at
pilot 100, with F within 0.6 degrees per frame of the offset and the phase
within 4 degrees of the quarter turn. At 1.2 no column locked by pilot 100.
The runs in which some columns locked, from the generator (the ones at 1.1
degrees per symbol shortened to their range):

=========  ======  ========  =========  ==========  ==============  ================  ==============
weighting  offset  runs      locked     first lock  locked F error  unlocked F error  unlocked phase
=========  ======  ========  =========  ==========  ==============  ================  ==============
reset      -0.8    27/0      1/8        14          0.1             -13.6             -39.2 to -33.0
reset      1.1     17 runs   1 to 7/8   94 to 100   0.2 to 0.5      0.2 to 0.6        -0.9 to 0.2
reset      -1.1    28 runs   1 to 7/8   93 to 100   0.0 to 0.2      -0.4 to 0.2       0.9 to 2.9
common     1.1     17 runs   1 to 7/8   94 to 100   0.2 to 0.5      0.2 to 0.5        -1.1 to 0.1
common     -1.1    28 runs   1 to 7/8   93 to 100   0.0 to 0.2      -0.2 to 0.2       1.0 to 3.8
=========  ======  ========  =========  ==========  ==============  ================  ==============

F errors are in degrees per frame against the offset, and phases in degrees
from the quarter turn, at the end of the run.

The stuck form of the fault thus appeared in 1 of the 1,080 runs at the
reset weighting from 0.5 to 1.0 degrees per symbol. It needs a first lock
while the other columns' F is still far from the offset, and the reset
weighting's own term then moves the locked column's F alone. The
common-only weighting moves every F by the same common term and had no
such run. Release 1.1's bound therefore stays at 0.4 degrees per symbol.
