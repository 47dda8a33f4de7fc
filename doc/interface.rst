Vreden-CPR interface
====================

The block ``vreden_cpr`` has two clock domains. Everything that carries
symbols runs on ``core_clk`` (1.125 GHz). The register ring runs on
``ring_clk`` (250 MHz), which has no phase relation to the core clock. This
document gives what is seen at the ports and in the ring registers, with
enough detail to verify the block from the outside. The algorithm behind the
symbol ports is in the specification (``doc/specification.rst``). Both
describe release 1.3 (level ``cpr_fix``).

Cycle numbering
---------------

Core cycle *n* is the interval between rising edges *n* and *n+1* of
``core_clk``. A port input presented in cycle *n* is captured at edge *n+1*.
A port output "in cycle *n*" is the value that the output holds from just
after edge *n* until edge *n+1*. All latencies below are counted in these
cycles.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 14 44

   * - port
     - dir
     - edge
     - clock
     - function
   * - ``core_clk``
     - in
     - north
     - (clock)
     - core clock, 888.889 ps
   * - ``core_rst_n``
     - in
     - north
     - async
     - core reset, active low, synchronized inside
   * - ``sym_in_valid``
     - in
     - north
     - core
     - a symbol time is present on every lane
   * - ``sym_in_pilot``
     - in
     - north
     - core
     - the symbols of this cycle are pilots (with ``sym_in_valid``)
   * - ``sym_in_data[255:0]``
     - in
     - north
     - core
     - 16 lanes of 16 bits, lane *l* in bits ``16l+15:16l``
   * - ``tcorr_valid``
     - out
     - north
     - core
     - ``tcorr_data`` is meaningful (0 during core reset)
   * - ``tcorr_data[15:0]``
     - out
     - north
     - core
     - timing correction for the upstream interpolator
   * - ``sym_out_valid``
     - out
     - south
     - core
     - ``sym_in_valid`` delayed by *L* = 132 cycles
   * - ``sym_out_pilot``
     - out
     - south
     - core
     - ``sym_in_pilot`` delayed by *L* = 132 cycles
   * - ``sym_out_data[255:0]``
     - out
     - south
     - core
     - corrected symbols, same lane layout as the input
   * - ``fec_in_valid``
     - in
     - east
     - core
     - pass-through valid
   * - ``fec_in_data[255:0]``
     - in
     - east
     - core
     - pass-through data
   * - ``fec_out_valid``
     - out
     - west
     - core
     - ``fec_in_valid`` delayed by exactly 2 cycles, 0 in core reset
   * - ``fec_out_data[255:0]``
     - out
     - west
     - core
     - ``fec_in_data`` delayed by exactly 2 cycles
   * - ``ring_clk``
     - in
     - west
     - (clock)
     - ring clock, 4 ns
   * - ``ring_rst_n``
     - in
     - west
     - async
     - ring reset, active low, synchronized inside
   * - ``ring_in_valid``
     - in
     - west
     - ring
     - a message is present on ``ring_in_data``
   * - ``ring_in_data[31:0]``
     - in
     - west
     - ring
     - ring message from the previous node
   * - ``ring_out_valid``
     - out
     - west
     - ring
     - a message is present on ``ring_out_data``
   * - ``ring_out_data[31:0]``
     - out
     - west
     - ring
     - ring message to the next node, 0 when not valid
   * - ``scan_en``
     - in
     - south
     - (test)
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - south
     - (test)
     - test mode, 0 in functional mode
   * - ``scan_in[16:0]``
     - in
     - south, west
     - (test)
     - chain inputs: bits 15 to 0 south (core), bit 16 west (ring)
   * - ``scan_out[16:0]``
     - out
     - south, west
     - (test)
     - chain outputs, tied low in the RTL and driven after stitching

Lane layout
~~~~~~~~~~~

Lane *l* = 2 *s* + *p* carries subcarrier *s* (0 to 7) in polarization *p*
(0 for X, 1 for Y). Within a lane, bits 7:0 hold I and bits 15:8 hold Q,
both in 8-bit two's complement. The upstream equalizer must scale the
constellation to the 16QAM levels of the table below, and the block slices
with the thresholds given there. The phasor inside the block has a unity
scale of 64.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - 16QAM levels on each axis
     - -48, -16, +16, +48
   * - slicer thresholds
     - -32, 0, +32 (a value equal to a threshold goes to the higher level)
   * - outer (pilot) points
     - (+48, +48), (-48, +48), (-48, -48), (+48, -48)
   * - headroom of an outer point turned onto an axis
     - 48 x 1.414 = 68, well inside 127

Symbol stream
~~~~~~~~~~~~~

The input is sampled every cycle. ``sym_in_valid`` marks cycles with
symbols. A frame is the 64 valid symbol times that end with a pilot
(``sym_in_valid`` and ``sym_in_pilot`` both 1). The pilot marker is common
to all subcarriers. Cycles without ``sym_in_valid`` may fall anywhere, and
the block handles at most 63 invalid cycles inside one frame (see the
specification, delay line). Beyond that the frame's first symbols leave with
the previous frame's quarter turn.

The corrected stream leaves *L* = 132 cycles after it arrived: the symbol
presented in cycle *n* leaves in cycle *n* + 132, with its valid and pilot
markers. ``sym_out_data`` is 0 in every cycle in which ``sym_out_valid`` is
0. A lane of subcarrier *s* in output cycle *u* also carries 0 unless
subcarrier *s* was enabled for every input cycle from *u* - 132 to *u* - 2
(the enable in force for an input cycle is the one that tags its symbol). So a disabled subcarrier shows zeros, and a newly
enabled one shows zeros until its first symbols have passed the delay line.

``tcorr_data`` carries the timing loop's phase in every cycle. It changes
only on cycles in which the timing loop takes a valid error. ``tcorr_valid``
is 0 while the core is in reset and 1 otherwise (see Core reset alone for
the cycles).

Pass-through
~~~~~~~~~~~~

``fec_out_valid`` and ``fec_out_data`` equal ``fec_in_valid`` and
``fec_in_data`` of two cycles earlier. The data bits pass regardless of the
valid bit. ``fec_out_valid`` is 0 while the core is in reset and in the two
cycles after, so no word that entered during reset is passed on as valid.

Ring
----

Every ring cycle carries at most one 32-bit message in each direction. The
node passes every message through with a fixed latency of two ring cycles:
a message on ``ring_in`` in ring cycle *r* leaves on ``ring_out`` in ring
cycle *r* + 2. Requests for this node leave in that same slot as their
response. Every other message, requests for other nodes and all responses,
leaves unchanged. The node never drops, adds or reorders a message, so the
ring master sees every request return in the order it was sent, and needs
no back-pressure.

.. list-table:: Message format
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:30
     - kind
     - 0 read request, 1 write request, 2 read response, 3 write response
   * - 29:26
     - node
     - target node; this block answers node 2
   * - 25:24
     - reserved
     - passed unchanged, 0 in responses
   * - 23:16
     - address
     - register address
   * - 15:0
     - data
     - write data; in a response, the register's value after the access

A read request turns into a read response with the register's value. A
write request updates the register and turns into a write response with the
register's value as read after the write. Addresses not in the map read as 0
and ignore writes, and still get a response.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 6 10 58

   * - addr
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - RO
     - 0x5C01
     - block identifier
   * - 0x01
     - ``ENABLE``
     - RW
     - 0x0000
     - bits 7:0, subcarrier enables
   * - 0x02
     - ``CARRIER_GAIN``
     - RW
     - 0x0012
     - bits 2:0 ``kp``, bits 6:4 ``ki`` (power-of-two gains)
   * - 0x03
     - ``WEIGHT``
     - RW
     - 0x0010
     - bits 2:0 common weight ``wc``, bits 6:4 own weight ``wo`` (7 =
       off, and then all enabled subcarriers share one F, see the
       specification's carrier loops)
   * - 0x04
     - ``TIMING_GAIN``
     - RW
     - 0x0010
     - bits 2:0 ``tkp``, bits 6:4 ``tki``
   * - 0x05
     - ``COMMAND``
     - WO
     - 0x0000
     - write bit 0 = 1 to clear every counter; reads 0
   * - 0x06
     - ``STATUS``
     - RO
     - 0x0000
     - * bit 0, core out of reset
       * bit 1, configuration delivered, 1 when a transfer has ended since
         the last ring reset and the last core reset, and none is in
         progress or waiting
       * bit 2, transfer in progress or waiting, falls at most 16 ring
         cycles after the last write while the core stays out of reset
   * - 0x07
     - ``LOCK``
     - RO
     - 0x0000
     - bits 7:0, sequence lock of each subcarrier (from the snapshot); an
       enabled subcarrier whose bit is 0 is acquiring with the diagonal
       points
   * - 0x10 + *s*
     - ``SLIP_COUNT[s]``
     - RO
     - 0x0000
     - quarter-turn slips of subcarrier *s* (from the snapshot)
   * - 0x18 + *s*
     - ``PILOT_ERROR_COUNT[s]``
     - RO
     - 0x0000
     - pilot errors of subcarrier *s* (from the snapshot)

Unused bits read as 0. The counters are 16 bits wide and saturate at
0xFFFF. Reserved fields of writable registers are ignored on write.

Configuration delivery
~~~~~~~~~~~~~~~~~~~~~~

The registers ``ENABLE``, ``CARRIER_GAIN``, ``WEIGHT`` and
``TIMING_GAIN`` live on the ring side. Every write to one of them (and every
write of 1 to ``COMMAND`` bit 0) starts a transfer of the whole set to the
core. A transfer also starts when the ring side sees the core leave reset,
which it does after every legal core reset (see Core reset alone), so the
core gets the configuration again. Within 7 ring cycles of the end
of a core reset the set is held in the core, and within 13 ring
cycles ``STATUS`` bit 2 reads 0 again. A transfer takes at most 8 ring
cycles from the write's request entering the node to the set being held in
the core. A write during a transfer starts another one after it, and its set
is held in the core at most 16 ring cycles after its request entered the
node. ``STATUS`` bit 2 is 1 while a transfer is in progress or waiting.

The core does not use a delivered set at once. It applies the set in the
cycle after the next valid pilot leaves its input register, so that the new
enables, gains and weights start with the first symbol of the next frame.
A configuration delivered while no traffic flows stays pending until the
first pilot. A counter clear is the exception: it acts as soon as it is
delivered.

Counters and snapshot
~~~~~~~~~~~~~~~~~~~~~

The counters live in the core. A pilot of subcarrier *s* adds one to
``PILOT_ERROR_COUNT[s]`` if either polarization's pilot is no outer point,
and one to ``SLIP_COUNT[s]`` if either polarization's quarter turn changed
while in sequence lock. Events of a disabled subcarrier are never counted,
and its ``LOCK`` bit is 0. A clear and an event in the same cycle leave the
counter at 0.

The ring side reads the counters through a snapshot. It requests a new
snapshot whenever the previous one has arrived, so every read returns values
that are at most 16 ring cycles old. Reads never wait for the core.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ring write and core update of the same setting
     - the core only reads configuration, so the ring write always stands;
       the core takes it at the next frame boundary after delivery
   * - two ring writes before a transfer ends
     - both land; the second starts another transfer, and the core ends
       with the later values
   * - counter clear and counter increment in one core cycle
     - the counter is 0
   * - snapshot and counter increment in one core cycle
     - the snapshot holds the value before the increment
   * - ring read of a counter while a snapshot is being taken
     - the read returns the previous complete snapshot
   * - delay-line write and read of one memory word in one cycle
     - never happens; the addressing keeps them apart, and an assertion in
       ``cpr_delay_ram`` checks it
   * - ring access while the core is in reset
     - completes normally; configuration reads return the ring registers,
       counter reads the last snapshot taken before the reset, ``STATUS``
       bit 0 reads 0; writes are delivered once the core leaves reset
   * - ring message while the ring side is in reset
     - dropped; ``ring_out_valid`` is 0 during the ring reset and for two
       ring cycles after it

Resets
------

Both resets are asserted low and may be asserted at any time. Each passes
through its own two-flop synchronizer. ``core_rst_n`` must be held low for at
least 4 core cycles, and ``ring_rst_n`` for at least 4 ring cycles.

Core reset alone
~~~~~~~~~~~~~~~~

Every core register is reset, every subcarrier column included (their clock
gates are held open during the reset). The core returns with all subcarriers
disabled, the default gains and weights, zero counters and no sequence
lock. If ``core_rst_n`` is first seen low in cycle *a*, the synchronized
reset rises in cycle *a* + 2, and ``sym_out_valid``, ``fec_out_valid``,
``tcorr_valid`` and ``tcorr_data`` are 0 from cycle *a* + 3. If
``core_rst_n`` is first seen high in cycle *m*, the synchronized reset falls
in cycle *m* + 2, and the input of cycle *m* + 2 is the first that the core
takes. ``tcorr_valid`` is 1 again from cycle *m* + 3. ``sym_out_valid`` and
``fec_out_valid`` stay 0 until valid input has passed through again. Input
symbols and pass-through words presented during the reset are lost. The ring
side keeps its registers, sees ``STATUS`` bit 0 fall, and delivers its
configuration again once the core is out of reset. The core's ready bit,
which the ring side synchronizes on ``ring_clk``, is 0 from cycle *a* + 3 to
cycle *m* + 14, so it stays 0 for 12 core cycles longer than the
synchronized reset and the ring side sees every legal core reset. In
releases 1.0 and 1.1 the ready bit is 0 only during the reset, and the ring
side can miss a reset of 4 core cycles.

Ring reset alone
~~~~~~~~~~~~~~~~

Every ring-side register returns to its reset value, and messages are dropped
as listed above. The core is not disturbed. It keeps its last configuration
and traffic goes on with it, until the next write after the ring reset starts
a transfer of the whole register set, reset values included. Until then the
configuration registers read their reset values, which may differ from what
the core uses. ``STATUS`` bit 1 reads 0 until a transfer has ended. No
transfer starts from the ring reset itself. The counters read 0 until the
first snapshot after the reset, at most 16 ring cycles after it ends.
