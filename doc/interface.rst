Interface specification
=======================

The SpGEMM engine multiplies tile-sparse matrices, C = A x B. Operands are
16x16 tiles of BF16 values, products are added in FP32, and every result tile
leaves as a dense FP32 tile. A tile-rows come in on one AXI4-Stream input, B
tile-columns on a second one, and C tiles leave on an AXI4-Stream output. A
512-bit reduction bus of the mesh passes through the block, and a register
ring on its own clock carries the configuration and the counters.

This document gives what you see at the ports and registers of
spgemm_engine, which is enough to write a testbench from. The Python reference
model in model/ is the executable form of the packet and arithmetic rules
below, and it writes the expected C tiles of every test case.

Ports
-----

Every signal on clk is sampled and launched on the rising edge of clk. Every
signal on ring_clk is sampled and launched on the rising edge of ring_clk.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 10 53

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - Core clock, 1.000 ns in functional mode (1.111 ns up to release 1.3), 10 ns in shift mode
   * - rst_n
     - in
     - 1
     - async
     - Core reset, active low
   * - ring_clk
     - in
     - 1
     -
     - Ring clock, 10 ns, asynchronous to clk
   * - ring_rst_n
     - in
     - 1
     - async
     - Ring reset, active low
   * - test_mode
     - in
     - 1
     - static
     - 1 in shift mode, 0 in functional mode
   * - scan_en
     - in
     - 1
     - static
     - Scan shift enable, 0 in functional mode
   * - scan_in
     - in
     - 17
     - clk, ring_clk
     - Scan chain inputs, bits 15 to 0 on clk, bit 16 on ring_clk
   * - scan_out
     - out
     - 17
     - clk, ring_clk
     - Scan chain outputs, same split
   * - s_axis_a_tdata
     - in
     - 256
     - clk
     - A stream beat
   * - s_axis_a_tvalid
     - in
     - 1
     - clk
     - A beat valid
   * - s_axis_a_tlast
     - in
     - 1
     - clk
     - Last beat of an A packet
   * - s_axis_a_tuser
     - in
     - 1
     - clk
     - Restart marker, read only where a header is expected
   * - s_axis_a_tready
     - out
     - 1
     - clk
     - Engine accepts an A beat, driven by a register
   * - s_axis_b_tdata, _tvalid, _tlast, _tuser, _tready
     - as A
     - as A
     - clk
     - B stream, same rules as the A stream
   * - m_axis_c_tdata
     - out
     - 256
     - clk
     - C beat, driven by a register
   * - m_axis_c_tuser
     - out
     - 33
     - clk
     - {error, i[15:0], j[15:0]} of the C tile, on every beat, driven by a
       register
   * - m_axis_c_tvalid
     - out
     - 1
     - clk
     - C beat valid, driven by a register
   * - m_axis_c_tlast
     - out
     - 1
     - clk
     - Beat 31 of a C tile, driven by a register
   * - m_axis_c_tready
     - in
     - 1
     - clk
     - Sink accepts a C beat
   * - rbus_in
     - in
     - 512
     - clk
     - Reduction bus from the west neighbour
   * - rbus_out
     - out
     - 512
     - clk
     - Reduction bus to the east neighbour, rbus_in delayed by exactly two clk cycles
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - Byte offered by the upstream node
   * - ring_in_first
     - in
     - 1
     - ring_clk
     - The offered byte is the first byte of a message
   * - ring_in_data
     - in
     - 8
     - ring_clk
     - Offered byte
   * - ring_out_ready
     - out
     - 1
     - ring_clk
     - This node accepts the upstream byte, driven by a register
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - Byte offered to the downstream node, driven by a register
   * - ring_out_first
     - out
     - 1
     - ring_clk
     - The byte sent is the first byte of a message
   * - ring_out_data
     - out
     - 8
     - ring_clk
     - Byte sent
   * - ring_in_ready
     - in
     - 1
     - ring_clk
     - The downstream node accepts ring_out_data

Port names that begin with ring_in\_ are inputs and names that begin with
ring_out\_ are outputs. The upstream channel therefore transfers on a ring_clk
edge where ring_in_valid and ring_out_ready are both high, and the downstream
channel on an edge where ring_out_valid and ring_in_ready are both high.

Streams
-------

Handshake
~~~~~~~~~

The three streams follow AXI4-Stream. A beat moves on a clk edge where tvalid
and tready are both high. The engine never makes its tready depend on tvalid
in the same cycle, and s_axis_a_tready, s_axis_b_tready, m_axis_c_tvalid,
m_axis_c_tdata, m_axis_c_tuser and m_axis_c_tlast all come straight from
registers. The input data, valid, last and user ports go straight into
registers. tvalid and tlast also reach, through a few gates, the register
behind tready and the register that follows whether the input is inside a
packet (see `Stopping the inputs`_). Of the stream ports, m_axis_c_tready is the only input that reaches
logic in the same cycle, because it drives the load of the C output register
and the read of the beat buffer in front of it.

Once m_axis_c_tvalid is high, the C beat stays unchanged until it is
accepted. The only exception is a core reset, which drops m_axis_c_tvalid
without a transfer and clears m_axis_c_tlast and m_axis_c_tuser with it. The
engine accepts input beats whether or not the source holds tvalid, but a
source must keep to AXI4-Stream because the engine may take a beat in any cycle
where tready is high.

s_axis_a_tready and s_axis_b_tready are high only while all of these hold:

* the core is out of reset and the configuration has landed since the
  reset (see `Configuration and counters`_),
* STREAM_EN is 1 in the configuration in force in the cycle before, or the
  input is inside a packet, or the other input needs one more of its packets
  (see `Stopping the inputs`_),
* the engine has room for the beat.

Each input has an input register and one skid entry, and its tready is
computed as if a beat arrived in every cycle where tready was high. Whenever
the engine holds the beat at the head of an input for n cycles while a second
beat has arrived behind it, tready is low for n cycles, starting one cycle
after the hold begins. A hold of one cycle, for example an A memory write that
meets an issue read (see `Arbitration and order`_), therefore drops tready for
exactly one cycle. An occupancy beat is always held for a few cycles, so tready
falls behind it whenever the next beat follows at once.

The engine takes the header of a B column only once the whole A row that the
column pairs with has arrived, and it takes the header of an A row with J > 0
only while fewer than four such rows are resident. An A row has arrived once
the engine has taken its last beat. Rows retire as their B
columns are processed. You must therefore drive the two inputs independently,
because a source that waits for one input to accept a beat before it offers
beats on the other can stop both. Any gaps are allowed.

A packet
~~~~~~~~

An A packet carries one A tile-row i and ends with tlast. Bits are numbered
little-endian inside a beat. Element (r, c) of a tile has the linear index
r * 16 + c.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Beat
     - Contents
   * - Header
     - tdata[63:0] tile bitmap over k (bit k set means tile k is present),
       tdata[79:64] i, tdata[95:80] J (the number of B tile-columns to pair
       with this row), other bits 0 and ignored. tuser is the restart marker.
   * - Occupancy
     - One per present tile, in ascending k. Bit r * 16 + c of tdata is set
       when element (r, c) is present.
   * - Values
     - ceil(nnz / 16) beats after each occupancy beat. Value n of the tile, in
       row-major order of the set occupancy bits, is at
       tdata[16 * (n % 16) + 15 : 16 * (n % 16)] of value beat n / 16. The last
       value beat is padded with zeros.

A present tile may have an empty occupancy bitmap. It then has no value
beats. A present element may hold any BF16 value, zeros and special values
included. tuser must be 0 on every beat other than a header, and the engine
ignores it there.

B packet
~~~~~~~~

A B packet carries one B tile-column j in the same layout. Its header holds
the tile bitmap in tdata[63:0] and j in tdata[79:64], and the other header
bits are 0 and ignored. Each present tile follows with its occupancy beat and
value beats as in the A packet.

Pairing and C tiles
~~~~~~~~~~~~~~~~~~~

The B stream carries, in order, the J columns of the first A row, then the J
columns of the next A row, and so on. Each (A row, B column) pair gives one C
tile, and the C tiles leave in the order of the B columns on the B stream. A
row with J = 0 takes no B packet and sends nothing.

Tile k of the A row and tile k of the B column form a matching pair when bit
k is set in both tile bitmaps, whatever their occupancy. For a matching pair
the engine issues every A nonzero, in row-major order, against dense row kk of
the B tile, where kk is the column of the nonzero in the A tile. A B element
that is absent from the occupancy bitmap is +0.0 in the dense row and takes
part in the product like any other value. Every C element starts at +0.0 and
receives its products one FP32 add at a time, in ascending k and then
ascending kk.

A C tile (i, j) is 32 beats. Beat 2r + h carries C[r][8h .. 8h+7] as FP32, with
element 8h + e in tdata[32e+31 : 32e]. m_axis_c_tuser is {error, i, j} on every
beat, and tlast is set on beat 31 only. A C tile is sent in full, zeros
included, also when the pair has no matching tile or only tiles with no
nonzero.

Products and throughput
~~~~~~~~~~~~~~~~~~~~~~~

One compute beat is one A nonzero against one half (eight columns) of its
dense B row, so every A nonzero of a matching pair gives two beats and 16
products. The engine counts eight products per compute beat (LANES = 8),
including products with absent B elements. On the workload case (5 A rows with J = 8 over
64 k-tiles, each A and B tile present with probability 0.4 and never empty,
and each element of a present tile present with probability 0.1) the engine
sustains at least 6.4 products per cycle, measured from the first accepted input beat to
the last C beat. Latency through the engine is not specified.

Arithmetic
----------

The rules below are exact. The model and the RTL agree bit for bit on every
C element.

* A BF16 input with exponent 0 and a nonzero mantissa is flushed to a zero of
  the same sign.
* A product of two BF16 values is formed exactly and rounded to FP32. It is
  exact in the normal range. An exponent above the FP32 range gives an
  infinity, and a magnitude below 2^-126 gives a zero, both with the sign
  equal to the XOR of the operand signs.
* Infinity times zero is NaN, and NaN times anything is NaN.
* The FP32 add rounds to nearest, ties to even. A result below 2^-126 in
  magnitude is flushed to zero with the sign of the exact result, and an
  overflow gives an infinity of that sign.
* x + (-x) is +0, (+0) + (-0) is +0 and (-0) + (-0) is -0. Infinity plus an
  infinity of the other sign is NaN, and any NaN operand gives NaN.
* Every NaN result is the canonical quiet NaN 0x7FC00000, whatever the input
  NaN payload.

Note that an A element of infinity or NaN gives NaN against an absent B
element, and that a C element can end at -0 only through a flushed sum,
because it starts at +0.

Malformed packets and capacity
------------------------------

The engine knows the expected length of a packet from its header and its
occupancy beats. A packet whose tlast does not fall on its last expected beat
is malformed. The engine keeps running, marks the C tiles that use the packet
with error = 1 and adds 1 to ERRORS for the packet.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Outcome
   * - tlast early
     - The packet ends at the beat with tlast. A tile counts only when all of
       its beats have arrived. The cut tile and every later tile in the
       bitmap are taken as present and empty. For a B packet this means dense
       rows of +0.0, so matching pairs still issue their A nonzeros and count
       their products.
   * - tlast missing
     - The packet keeps all its tiles. Beats after the expected last beat are
       discarded up to and including the next beat with tlast, and tuser is
       ignored on them.
   * - A row over capacity
     - The A value memory holds 256 lines of 16 values. Every present A tile
       takes ceil(nnz / 16) lines, counted in ascending k. The first tile whose
       lines would go past line 256, and every later tile of the row, are taken
       as empty and their values are dropped. A row of exactly 256 lines fits.
       All C tiles of the row carry error = 1.

A C tile carries error = 1 when its A packet or its B packet had an error.
ERRORS counts at most one per packet. The A bitmap memory holds 64 occupancy
bitmaps, which is a whole A row, so it never overflows. Rows that fit are only
held back by tready until room is free.

Stopping the inputs
-------------------

STREAM_EN = 0 stops both inputs at packet boundaries where nothing that the
engine has taken in still waits for the other input. No half-received packet
is left in the engine, and every A row that it holds has all its B columns,
so the senders can be stopped and restarted cleanly. Each input counts every
beat that it accepts at the port. After an accepted beat with tlast = 0 the
input is inside a packet, and after an accepted beat with tlast = 1 it is
between packets. A core reset leaves it between packets. The landing cycle is
the first clk cycle in which the core's copy of CONTROL holds the new value.
It comes at least two ring_clk periods after the node executes the write, and
at most as late as `Configuration and counters`_ gives.

* tready in the landing cycle is still decided by the old value, so a beat
  accepted in that cycle counts like any other and may start a packet.
* From the cycle after landing, an input inside a packet keeps tready high
  whenever the engine has room for a beat as `Handshake`_ states, counting
  every beat accepted before that cycle. The packet therefore goes on at full
  rate, and tready falls in the cycle after the edge that accepts its tlast
  beat.
* Between packets, an input takes one more whole packet only when the other
  input needs it. The B input takes the next B packet while an A row that has
  arrived in full still lacks some of its B columns. The A input takes the
  next A packet while the engine waits with a B header for an A row that has
  not arrived. In both cases tready rises once the engine has taken every beat
  that the input holds, and it is then high in every other cycle until the
  first beat of the packet is accepted. The packet goes on as above.
* Work already taken in goes on and C tiles keep leaving. COUNT_EN is not
  involved.

The A input is closed from the first cycle in which, with STREAM_EN = 0 in
force, both inputs are between packets with tready low and the B input holds
no beat that the engine has not taken. The B input is closed from the first
cycle after that in which it is between packets with tready low, the engine
has taken every beat that the A input accepted, and every A row that has
arrived has all its B columns. The stop is complete when both inputs are
closed. Counted at the ports from the restart marker after the last core
reset, the B input has then accepted exactly the B columns that the accepted
A rows ask for (the sum of their J), so both streams stop at the same row
boundary. A closed input stays closed until STREAM_EN = 1 lands, and tready
rises in the cycle after that whenever the engine has room (see
`Handshake`_).

The STATUS register shows A_CLOSED from the cycle after the A input is
closed, and B_CLOSED from the cycle in which the B input is closed, so
B_CLOSED is never set without A_CLOSED. During a stop it reads 0x0 while the
A input may still take packets, 0x1 while the B input takes the columns of
the rows that have arrived, and 0x3 once the stop is complete. Both bits are
0 while STREAM_EN = 1 is in force, and both are 1 from a core reset until a
configuration with STREAM_EN = 1 lands. STATUS comes from the latest
snapshot (see `Configuration and counters`_), so count 23 ring_clk periods
from the edge that sends the first byte of the write done of CONTROL before
you trust a read of STATUS. That edge comes at least one ring_clk edge after
the node executed the write, so the value lands at most 10 ring_clk periods
and four clk periods after it (for a write executed after a core reset
before the configuration has landed; 9 periods and four clk periods for any
other write), and a read returns values at most 12 ring_clk periods and one
clk period old, both with the edges that metastable synchronizer stages add:
22.5 ring_clk periods in all at the functional clocks (run bounds-1.6c).
Because a closed input stays closed, a later read cannot show a stop that
has not happened.

A stop completes wherever in either stream the value lands, as long as the
sources keep offering their ordinary streams (the A rows in order, and the B
columns of each row in order) and the C sink keeps taking C beats. From the
landing cycle, both inputs are closed within

  T = 256 + 4 (a + b) + sum over p in P of (w_p + 40 t_p + 48) + s + g

clk cycles, where the counts are taken from the landing cycle to the cycle
in which the stop completes:

* a and b are the beats that the A and B inputs accept,
* P holds the pairs whose B column the B input accepts before the stop
  completes and whose C tile has not left in full by the landing cycle,
* w_p is the number of compute beats of pair p, two for each A nonzero of a
  matching tile (see `Products and throughput`_), and t_p the number of
  tiles present in the B column of pair p,
* s counts the cycles in which m_axis_c_tvalid is high and m_axis_c_tready
  is low,
* g counts, for each input, the cycles in which its tready is high and its
  tvalid is low.

A stop that waits for data which the sources do not offer, or for a C sink
that has stopped taking beats, does not complete until that data or that
room comes. STATUS then stays at 0x0 or 0x1. Writing STREAM_EN = 1 or a core
reset ends the wait.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - STREAM_EN = 0 lands in the cycle of an accepted tlast beat
     - The beat ends the packet. tready is low in the next cycle, and the
       input takes no beat of the next packet unless the other input needs
       that packet as above.
   * - The tlast beat is accepted before the landing cycle
     - The input is between packets when the value lands. tready in the
       landing cycle was set by STREAM_EN = 1, so the next packet's first beat
       may still be accepted there (the next row of this table).
   * - STREAM_EN = 0 lands in the cycle of the next packet's first beat
     - tready in that cycle was set by STREAM_EN = 1, so the beat is accepted
       and starts a packet, which runs to its tlast beat. A source that must
       not start a packet after the write has to hold its header back until
       STATUS shows the input closed, and must then still offer what the
       other input's packets need.
   * - The skid entry is full when STREAM_EN = 0 lands
     - tready stays low until the engine has room, exactly as without the
       stop. The input then takes the rest of its packet as above.
   * - A B header waits for its A row (B ahead of A)
     - The A input takes whole A packets until the row that the header pairs
       with has arrived, rows with J = 0 included. The B input then takes the
       rest of that row's columns, and both inputs close at the row boundary.
   * - An A header with J > 0 waits while four rows are resident (A ahead
       of B)
     - The B input keeps taking the columns of the resident rows. They retire
       as their C tiles are computed, the header is taken, the row arrives,
       and the B input then takes its J columns before it closes.
   * - A occupancy or value beats wait for free A bitmap entries or A value
       lines
     - The resident rows hold them until their B columns have been
       processed, so the B input takes those columns as in the previous row
       and the A packet then completes.
   * - A B packet waits for the scheduler to take its events
     - The issue queue and the C slots free as compute beats issue and C
       tiles leave, so the stop waits for the C sink. Cycles in which the
       sink holds m_axis_c_tready low are added to the bound as s.
   * - STREAM_EN = 0 during the restart after a core reset
     - Beats that an input discards while it waits for tuser = 1 still count,
       so if the first beat accepted after the reset had tlast = 0, the input
       takes beats up to the next tlast beat. Discarded packets ask for no B
       columns. The discard goes on after STREAM_EN = 1 lands, and the next
       header with tuser = 1 is still needed. A configuration that lands with
       STREAM_EN = 0 after a core reset keeps both inputs closed from the
       start.
   * - A malformed packet
     - The boundary is the accepted beat with tlast = 1, whatever the header
       says. A packet with tlast early ends at that beat, and one with tlast
       missing keeps the input inside the packet until a beat with tlast = 1
       arrives (see `Malformed packets and capacity`_). A malformed A row
       still asks for its J columns.
   * - STREAM_EN = 1 lands before the stop completes
     - Both inputs work as if no stop had been asked for, from the cycle
       after landing, and a closed input reopens. If STREAM_EN = 0 lands again
       later, a new stop starts under the same rules. Values that the
       configuration handshake skips (see `Configuration and counters`_)
       never land and have no effect.
   * - Core reset during a stop
     - The reset drops the stop with everything else in the core, and both
       inputs are between packets. After the reset the core receives CONTROL
       from the ring side, so with STREAM_EN = 0 there the inputs stay closed
       and STATUS reads 0x3 once a snapshot has followed. Until the first
       snapshot after the reset, reads return the snapshot from before it.
   * - Ring reset during a stop
     - CONTROL returns to 0x3 and reaches the core again, so the stop is
       abandoned and the inputs reopen as in `Ring reset alone`_. STATUS reads
       0 until the first snapshot after the reset.

Releases 1.1 and 1.2 stop each input at its own next packet boundary and
nothing more. There, a packet that waits for data of the other, already closed
input never completes, and STATUS stays at 0x1 or 0x2. They read the same ID
as release 1.3, so a driver that must work with both waits for 0x3 with a
time limit and, on a time-out, restarts and stops again at a row boundary of
both streams.

Registers
---------

Ring messages
~~~~~~~~~~~~~

The nodes of all engines form a chain on ring_clk. A message is exactly six
bytes, and ring_in_first and ring_out_first mark its first byte.

===== ==================================================
Byte  Contents
===== ==================================================
0     {op[1:0] in bits 7:6, hop[5:0] in bits 5:0}
1     register address
2..5  32-bit data, least significant byte first
===== ==================================================

The ops are 0 (write request), 1 (read request), 2 (write done) and 3 (read
done). Every node stores a whole message and then sends it on.

* A request with hop not 0 goes on with hop - 1.
* A request with hop = 0 is executed by this node and goes on as a done
  message (op 2 or 3) with hop 0 and its address byte unchanged. A read done carries the register value in
  bytes 2 to 5, a write done carries the data as sent.
* A done message goes on unchanged.

A node holds one message at a time. ring_out_ready is low from the edge that
takes the last byte of a message to the edge that sends its last byte.
ring_out_valid rises at the first edge after the one that took the last byte.
Framing errors are resolved as follows. A byte with first = 1 that arrives
while a message is part-collected drops the part and starts a new message. A
byte with first = 0 while no message is open is dropped. A ring reset drops a
part-collected message, and a message cut while leaving this node is dropped by
the downstream node when the next first byte reaches it.

Register map
~~~~~~~~~~~~

A read of an unmapped address returns 0. A write to an unmapped address or to
a read-only register has no effect, but it is still answered with a write
done.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 14 52

   * - Addr
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ID
     - RO
     - 0x53470208
     - Identification. Bits 31:16 are 0x5347, bits 15:8 the revision and
       bits 7:0 the number of lanes (8). Revision 0x01 is release 1.0, which
       closes the inputs at once, and revision 0x02 is releases 1.1 to 1.6,
       which stop them at packet boundaries.
   * - 0x01
     - CONTROL
     - RW
     - 0x00000003
     - Bit 0 STREAM_EN allows s_axis_a_tready and s_axis_b_tready. Bit 1
       COUNT_EN lets the counters count. Other bits read 0 and ignore writes.
   * - 0x02
     - SCRATCH
     - RW
     - 0x00000000
     - Free for the ring master
   * - 0x03
     - CONFIG_ACTIVE
     - RO
     - 0
     - CONTROL as in force in the core, from the latest snapshot
   * - 0x04
     - STATUS
     - RO
     - 0
     - Bit 0 A_CLOSED and bit 1 B_CLOSED are set while the input is closed
       (see `Stopping the inputs`_). Other bits read 0. From the latest
       snapshot
   * - 0x10
     - PRODUCTS
     - RO
     - 0
     - Products counted, eight per compute beat as each compute beat
       issues, wraps at 2^32
   * - 0x11
     - C_TILES
     - RO
     - 0
     - C tiles sent, counted when the beat with tlast is accepted
   * - 0x12
     - A_ROWS
     - RO
     - 0
     - A tile-rows retired, counted when the row's last C tile has been handed
       to the drain, or at the header for J = 0
   * - 0x13
     - ERRORS
     - RO
     - 0
     - Malformed or oversized packets, one per packet, counted when the row
       or column ends in ingest, before the first C tile that carries its
       error leaves

The counters start at 0 on a core reset and wrap. CONFIG_ACTIVE and the four
counters come from the latest snapshot, as does STATUS, so they read 0 after a ring reset
until the first snapshot has arrived.

Configuration and counters
--------------------------

The master copy of CONTROL lives on the ring side. The core uses its own copy,
which a four-phase request and acknowledge handshake brings over. The
handshake signals and the core's request for the configuration cross through
two-flop synchronizers, and the data is held in a register that takes no
reset.

* A write to CONTROL marks the master copy dirty. A dirty copy is sent as soon
  as the previous handshake has completed, so the core always ends with the
  last value written, although it may skip intermediate ones.
* The core asks for the whole configuration only after it has left a core
  reset, and it lands only a value that the ring side loaded in answer to that
  request. A value held in the handshake through the core reset is
  acknowledged and dropped. The stream inputs stay closed until the
  configuration has landed, which takes 3 to 6 ring_clk periods after the core
  leaves reset, or at most 14 when a handshake was open through the reset or
  the ring side loads a dirty value without the core's request as that request
  reaches it, so that the answer needs a second whole handshake. The 14
  include the edges that metastable synchronizer stages add.
* A write takes effect in the core at most 10 ring_clk periods and four clk
  periods after the node executes it (8 periods and three clk periods when
  no synchronizer stage resolves late): a write executed in the ring cycle
  in which the previous value is loaded waits for that whole handshake
  before its own value is loaded. A write executed after a core reset,
  before the configuration has landed, takes at most 11 ring_clk periods and
  four clk periods (9 and three when none resolves late): the ring side can
  load it just before the core's request reaches it, and the core then
  acknowledges and drops it, so it is sent again in a second whole
  handshake. A write executed during a core reset, or overtaken by one
  before it lands, lands with the configuration that the core asks for after
  the reset (bullet above). CONFIG_ACTIVE shows the value once a snapshot
  has followed.
* The landing bounds above and the snapshot age below are counted through
  the RTL of both crossings, clock edge by clock edge (runs bounds-1.6b and
  bounds-1.6c in the project's run records).

The counters and the core's configuration travel the other way as one
132-bit snapshot {STATUS[1:0], CONFIG_ACTIVE[1:0], PRODUCTS, C_TILES, A_ROWS,
ERRORS},
refreshed continuously by the same kind of handshake. CONFIG_ACTIVE crosses as
its two defined bits, as does STATUS, and their other bits read 0. The core loads the snapshot
register only while its request and the synchronized acknowledge are both low,
and never during a core reset. All six values of one snapshot come from the
same clk cycle. Outside a core reset, a ring read returns values that the
core held at most 12 ring_clk periods and one clk period earlier, with the
edges that metastable synchronizer stages add (9 periods and one clk period
when none resolves late), so you should wait that long after the last event
before you read the final counts. Two reads can return values from different
snapshots.

STREAM_EN = 0 stops both stream inputs at packet boundaries, as `Stopping the
inputs`_ gives. COUNT_EN = 0 freezes the four counters.

Resets
------

Each domain has its own reset pin. The pin is synchronized by two flops for
assertion and for release, so nothing reaches an output from the pin without a
clock edge. The synchronizer output (rst_early) clears the handshake outputs
of its domain, and the domain's logic is reset by rst_early delayed by one more
flop (rst). The handshake outputs therefore go low one clock edge before the
logic behind them enters reset, and they stay low until one edge after it has
left reset, so no port takes a transfer while the logic behind it is in
reset. Every control flop resets synchronously. The reset is part of the enable
of every clock gate in front of resetting flops, and the gate latency is
counted in the minimum lengths below.

=========== ========================================== ====================================
Domain      Outputs cleared by rst_early                Logic reset by rst
=========== ========================================== ====================================
clk         s_axis_a_tready, s_axis_b_tready,           ingest, scheduler, issue, datapath
            m_axis_c_tvalid, m_axis_c_tlast,            control, accumulator written bits,
            m_axis_c_tuser                              drain, counters, core side of both
                                                        crossings
ring_clk    ring_out_ready, ring_out_valid              ring node (ring_out_first included),
                                                        CONTROL, SCRATCH, ring side of both
                                                        crossings
=========== ========================================== ====================================

Minimum lengths
~~~~~~~~~~~~~~~

The limits below assume both clocks are running at their functional
frequency.

============ ===================================================
Pin          Must stay low for at least
============ ===================================================
rst_n        64 clk periods and 5 ring_clk periods
ring_rst_n   8 ring_clk periods
============ ===================================================

The lengths are derived as follows.

* Inside either domain, the pin needs two synchronizer edges (three if the
  first stage goes metastable), one edge for the delay flop, one edge for a
  clock gate to open on its reset term and one edge at which the gated flops
  take the reset. That is six edges.
* A core reset must also hold the snapshot data register until the ring side
  has seen the core's request fall, because the ring may sample the data up
  to that moment. The request falls at the fourth clk edge after the pin, about
  5 ns, and the ring needs up to three ring_clk edges to see it low, about 30 ns.
  Five ring_clk periods (50 ns) cover that with more than a period of margin.
  At 1.000 ns, 50 ns is 50 clk periods. The figure of 64 clk periods rounds this
  up and keeps 14 cycles of margin for the phase between the two clocks (19 at
  the 1.111 ns clock of releases 1.0 to 1.3).
* A ring reset needs the six edges above, and two ring_clk periods more so
  that the configuration request, which falls with the ring reset, has been
  seen low on clk and the core's acknowledge has followed it down before the
  ring side may load new configuration data.

Core reset alone
~~~~~~~~~~~~~~~~

* s_axis_a_tready, s_axis_b_tready and m_axis_c_tvalid fall on the third clk
  edge after rst_n falls (fourth with a metastable first stage), and the logic
  enters reset at the next edge. m_axis_c_tlast and m_axis_c_tuser are
  cleared at the same edge.
* All A rows, B columns and C tiles in the engine are dropped. A C tile cut in
  mid-transfer never gets its tlast, and the next C beat after the reset is
  beat 0 of a new tile.
* Each input stream then discards beats until one with tuser = 1, which it
  takes as a header (the restart marker). The source must set tuser = 1 on the
  first A packet and the first B packet that it sends after the reset, and
  restart both streams at a row boundary, because the first A row after the
  reset pairs with the first B column after it. At any other time tuser on a
  header is ignored. The engine after power-up is in the same state, so the
  first packets after power-up carry the marker too.
* The core asks for the configuration once it has left reset, and the tready
  outputs stay low until it has landed (see `Configuration and counters`_).
* The counters restart from 0, and CONFIG_ACTIVE reads 0 until the
  configuration has landed and a snapshot has followed. Reads return the
  snapshot from before the reset until the first snapshot after it. Snapshots
  taken before the configuration has landed show STATUS = 0x3, because the
  core's copy of CONTROL is 0 while it waits.
* The ring side keeps running. CONTROL and SCRATCH keep their values and
  messages pass as usual.
* The reduction bus is not touched.

Ring reset alone
~~~~~~~~~~~~~~~~

* ring_out_ready and ring_out_valid fall on the third ring_clk edge after
  ring_rst_n falls (fourth with a metastable first stage). A message held by the node is dropped.
* CONTROL and SCRATCH return to their reset values. The master copy is dirty
  after the reset, so the core receives CONTROL = 0x3 again and takes it
  without a core reset, within the bound that `Configuration and counters`_
  gives for a write, counted from the edge at which the node leaves reset. A
  stream closed by STREAM_EN = 0 therefore reopens.
* CONFIG_ACTIVE, STATUS and the counters read 0 until the first snapshot after the
  reset arrives. They then show the core's counters, which a ring reset does
  not clear.
* The core keeps working on its streams.
* After ring_rst_n rises, the node leaves reset at the third ring_clk edge and
  ring_out_ready rises one edge later, at the fourth ring_clk edge (fifth with
  a metastable first stage). The node can take a byte at the next edge.

Both resets
~~~~~~~~~~~

When both pins are low for their minimum lengths, whatever the state before,
the engine ends in its reset state. The order in which the pins rise is free.
The core opens its stream inputs once it has received the configuration from
the ring side, so it waits for whichever reset ends later.

Test mode
~~~~~~~~~

With test_mode = 1 both synchronizers pass their pin straight through, so the
scan controller owns the resets. scan_en = 1 forces every clock gate open and
turns every flop into part of a scan chain. The engine's function is not
defined in shift mode, and rbus_out then shows scan data.

Reduction bus
-------------

rbus_out is rbus_in delayed by exactly two clk cycles, bit for bit, in every
cycle of functional mode. The two stages have no reset and no other logic, so
a core reset, a ring reset or any engine traffic leaves the bus untouched.
After power-up rbus_out is unknown until two clk edges have passed. Bit n
enters on the west edge and leaves on the east edge at the same height.

Arbitration and order
---------------------

Where two requests can meet on one memory, port or message slot, the outcome
is fixed as in the table. None of these cases changes a result, and none of
them is visible at the ports beyond a gap in tready.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Resource
     - Requests that meet
     - Outcome
   * - A value memories (u_aval_ram_0 and u_aval_ram_1, single port), A
       bitmap memory and tile pointer memory
     - An issue read and an ingest write in one cycle
     - The read goes first. Ingest holds its beat, or its tile pointer write,
       for the cycle, and s_axis_a_tready falls as `Handshake`_ states.
   * - Dense B memories (u_bden_ram_0 and u_bden_ram_1)
     - A compute beat of half h and a B expansion write
     - The beat reads macro h, and expansion writes only macro 1 - h in that
       cycle. Beats alternate halves, so each macro is free every other cycle
       while beats flow and both are free when none does. A dense B slot is
       written again only after the last beat that reads it has issued.
   * - Accumulator read ports
     - A datapath read and a drain read
     - The datapath has bank h in a cycle that issues a beat of half h. The
       drain uses the other bank's port then, or either port when no beat
       issues.
   * - Accumulator half-row in flight
     - A beat that reads a half-row written by a beat issued two to five
       cycles earlier
     - The sum is forwarded, youngest first, from the adder output, the sum
       register or two history registers. A read never takes a stale value
       from the macro, and no result relies on the macro's read-during-write
       behaviour.
   * - C slots
     - A new C tile and a slot not yet drained
     - The scheduler waits until the drain has read the whole slot. There are
       eight slots.
   * - Ring node
     - A message arriving while another is held
     - Store-and-forward, one message at a time. ring_out_ready stays low and
       the upstream node holds its byte.
   * - Configuration handshake
     - A CONTROL write while a previous value is in transit
     - The dirty bit resends the newest value after the transfer completes.
   * - Snapshot handshake
     - A ring read while a snapshot lands
     - The read returns either the old or the new snapshot value, never a mix.
   * - Counters
     - Several events in one cycle
     - Every event is counted.
