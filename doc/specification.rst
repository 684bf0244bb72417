============================
Menkalinan-TFA specification
============================

Menkalinan-TFA watches the TCP traffic of a four-port 1 Gb/s network probe for
retransmissions, out-of-order data and zero-window stalls. Each port parser
delivers one 212-bit descriptor per TCP segment. The top logic hashes every
descriptor to a flow and passes it to one of four identical slices. A slice keeps
a record for each direction of a connection in SRAM, classifies each segment
against it, updates it and reports anomalies as 128-bit event records. The top
merges the events of the four slices into an export buffer that drains on a
valid/ready link. Configuration, statistics and indirect reads of the records are
served by a 32-bit AHB-Lite slave. The block is built in IHP SG13G2 and runs at
115 MHz.

The ports, the field layouts and the registers are given in the interface
specification. This document gives the function, the structure and the budgets
behind them.


Levels
======

The design has two levels. The slice is hardened once and placed four times in
the top, which holds the common logic and the export buffer.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own placed cells (planned)
     - SRAMs
   * - top
     - ``tfa_top``
     - 1
     - 26,800
     - one ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (export buffer)
   * - slice
     - ``tfa_slice``
     - ``u_slice0`` to ``u_slice3``
     - 14,100 each
     - four ``RM_IHPSG13_1P_512x64_c2_bm_bist`` each

The outline was first planned with 15,000 cells for each level, about 75,000
placed cells and 17 SRAMs in all. The planned sizes above are the placed counts of
the first placement at the chosen queue depth (run record ``placement_115mhz``),
83,400 placed cells over all levels before clock tree synthesis and hold repair.
The first synthesis
of the full RTL (``make synth``, functional constraints at the slow corner, event
queue depth 8) gave 12,587 cells per slice with its SRAMs and 23,764 for the
top's own logic with the export SRAM, 74,112 cells in all. Scaled by trial
placements of earlier netlists, that is about 97,000 placed cells (an estimate,
without clock tree and hold repair). The top's own logic is most of the excess.

The slices are instantiated by name, without a generate loop and without
parameter overrides. Widths, field positions and the event queue depth
``EVENT_QUEUE_DEPTH`` are constants of the package ``tfa_pkg``. The depth was
planned as 8 and is accepted anywhere from 4 to 16. It was left open because it
moves the size more than any other choice. Each entry is 128 flops in each slice,
and the first synthesis measured about 235 cells per entry and slice, or about
1,250 placed cells over the four slices. The package therefore sets the depth to
4, which comes nearest the planned size at about 92,000 placed cells (an
estimate). Both levels have the timing modes ``func``, ``shift`` and
``capture``.


Data flow
=========

Each descriptor link has an ingress unit under its pins. The unit registers the
descriptor, orders its two endpoints, computes the flow hash, stamps the
microsecond timebase and places a reduced 192-bit descriptor in a queue of four
entries. Every descriptor is accepted whatever its protocol field, and the slices
see the protocol only through the hash.

Two hash bits select the slice. The dispatch crossbar is a 4x4 switch of 48-bit
paths with one round-robin arbiter per slice. A reduced descriptor crosses it in
four beats. A gearbox above each slice collects the four beats and presents them
to the slice port as two 96-bit beats. The crossbar keeps the order of each
port, and the order between ports is free.

Events leave each slice on its north edge as whole 128-bit records and enter a
merge chain along the north band. The chain has one node per slice and carries
16-bit beats from west to east, eight per record. Node n writes n into the slice
field of the records of its own slice and takes turns between records from
upstream and records of its own slice. The last node feeds the export buffer in
the east column, a single-port 256x64 SRAM used as a FIFO of 128 records of two
words each, and the export gathers four beats into each word. The buffer drains
on ``exp_valid``, ``exp_ready`` and ``exp_data``.

The AHB-Lite slave, the handshake crossing, the register block and the timebase
sit in the west column. The registers and the timebase are in the core clock
domain, so every AHB access crosses the handshake. A narrow configuration path
along the north band carries indirect record reads from the register block to the
slices. A request travels east in two 7-bit beats and the answer west in four
8-bit beats, most significant first.


Flow hash
=========

The endpoints of a segment are A = (``src_ip``, ``src_port``) and
B = (``dst_ip``, ``dst_port``), each compared as the 48-bit unsigned number
{ip, port}. The direction bit ``dir`` is 1 when A is greater than B and 0
otherwise. The lower endpoint is called lo and the higher one hi. The hash input
is the 104-bit word {lo_ip, hi_ip, lo_port, hi_port, protocol}, so both
directions of a connection give the same hash.

The hash is a CRC-32 with the following parameters:

* polynomial 0x04C11DB7, not reflected, the input shifted in from bit 103 down
  to bit 0
* initial value 0xFFFFFFFF
* no final XOR

This is the CRC-32/MPEG-2 of the 13 input bytes taken most significant first.
The package function ``tfa_pkg::flow_crc32`` computes it, and the RTL and the
reference model both call it. The hash bits are used as follows.

.. list-table::
   :header-rows: 1

   * - Hash bits
     - Use
   * - 1:0
     - slice
   * - 9:2
     - flow (8 bits)
   * - 25:10
     - tag (16 bits)
   * - 31:26
     - not used

The record index of a data pass is {flow, dir}. The vectors below were computed
from the definition with a short script written for this document, independently
of the RTL and of the package function.

.. list-table::
   :header-rows: 1

   * - Segment
     - Hash
     - Slice
     - Flow
     - Tag
     - dir, data pass index
   * - hash input all zero
     - 0xBE9DD10F
     - 3
     - 0x43
     - 0xA774
     -
   * - 10.0.0.2 port 80 to 10.0.0.1 port 40000, protocol 6
     - 0x9DEAD6CB
     - 3
     - 0xB2
     - 0x7AB5
     - 1, 0x165


Records
=======

A slice holds 512 one-way records. A record follows the byte stream that one
endpoint of a connection sends, so a connection uses the two records {flow, 0}
and {flow, 1} of one slice. A slice therefore tracks 512 one-way streams, which
is 256 connections with data in both directions. One record per connection
cannot follow both directions, because each direction has its own sequence space
and its own receiver window.

Three 512x64 SRAMs hold the record words and a fourth holds the counters, all at
the record index. The layout is that of ``tfa_pkg::record_t`` and
``tfa_pkg::counters_t``.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - 63:32
     - ``edge_seq``
     - next in-order sequence number expected (the edge)
   * - 0
     - 31:0
     - ``highest``
     - one past the highest sequence number seen
   * - 1
     - 63:48, 47:32
     - ``r0_start``, ``r0_end``
     - range r0 as offsets from the edge
   * - 1
     - 31:16, 15:0
     - ``r1_start``, ``r1_end``
     - range r1 as offsets from the edge
   * - 2
     - 63:48
     - ``window``
     - last window field of the receiver, unscaled
   * - 2
     - 47:44
     - ``wscale``
     - shift count for ``window``, 0 to 14
   * - 2
     - 43:28
     - ``tag``
     - hash bits 25:10 of the connection
   * - 2
     - 27
     - ``valid``
     - record in use
   * - 2
     - 26
     - ``win_valid``
     - ``window`` and ``wscale`` have been set by a receiver pass
   * - 2
     - 25
     - ``stall_active``
     - the receiver advertises a zero window
   * - 2
     - 24
     - ``dir``
     - low bit of the record index
   * - 2
     - 23:0
     - ``stall_start``
     - low 24 bits of the timestamp at which the stall began, in microseconds
   * - counters
     - 63:48
     - ``retransmissions``
     - segments flagged RETRANSMIT
   * - counters
     - 47:32
     - ``out_of_order``
     - segments flagged OUT_OF_ORDER
   * - counters
     - 31:0
     - ``stall_time_us``
     - total zero-window time in microseconds

Every counter saturates at all ones. After reset every record and counter word is
zero (section Record clearing).

Each slice also has 512 present bits in flip-flops, one per record index. They
are cleared by reset, set when a data pass to their index is issued and never
cleared otherwise. A data pass always leaves a valid record, so a present bit of
0 means that the index holds no record.


Classification
==============

Passes
------

The slice turns each segment into zero, one or two record passes, in this order:

1. A data pass on record {flow, dir}, when ``payload_len`` is greater than 0 or
   SYN is 1. Its length is L = ``payload_len`` + SYN + FIN, and it covers the
   sequence numbers from ``seq`` up to end = ``seq`` + L.
2. A receiver pass on record {flow, !dir}, when ACK is 1 and the present bit of
   that record is 1. The sender of the segment is the receiver of that stream, so
   the pass carries the segment's ``ack``, ``window``, ``wscale`` and timestamp.

A segment without a pass is accepted and dropped. Examples are a pure
acknowledgment to a stream that was never seen and a lone RST. A FIN without data
and without SYN makes no pass. RST, PSH, URG, ECE and CWR take no part in the
classification.

The present bits let a one-way bulk stream take one pass per segment, although
every one of its segments carries ACK = 1. A receiver pass to an index whose
present bit is 1 but whose record has another tag does nothing.

Serial-number arithmetic
------------------------

Sequence and acknowledgment numbers are compared as 32-bit serial numbers. A
number a is less than b when a - b, taken as a signed 32-bit number, is
negative. The other compares are built from this one: a > b is b < a, and
a <= b is not b < a. RFC 1982 leaves the compare undefined at a distance of
exactly 2\ :sup:`31`, where both a < b and a > b hold here. A segment that ends
exactly 2\ :sup:`31` above the edge is therefore flagged OUT_OF_ORDER, not
RETRANSMIT. Differences used as offsets are taken modulo 2\ :sup:`32`. The
package function ``tfa_pkg::seq_lt`` gives the compare.

Data pass
---------

When the record is not valid, or its tag differs from the segment's tag, or the
segment carries SYN and ends beyond ``highest``, the data pass creates the
record. The last case is a new connection on the same 5-tuple, whose initial
sequence number lies above everything the old one sent, as a host accepts a new
SYN in TIME-WAIT (RFC 1122, section 4.2.2.13). A SYN sent again, or a late copy
of the old SYN, ends at or below ``highest`` and is classified like any other
segment, as a retransmission. Creating sets:

* edge = end, highest = end, both ranges empty
* window = 0, wscale = 0, win_valid = 0, stall_active = 0, stall_start = 0
* tag and dir from the segment, all counters cleared

The event carries NEW_CONN, and also REPLACED when the record was valid with
another tag. No other flag is set on a created record. The counters and any open
stall of the record that is replaced or restarted are lost with it.

When the record is valid and the tags are equal, the segment is classified
against the record before any update. Each flag is decided on its own.

.. list-table::
   :header-rows: 1

   * - Flag
     - Condition
   * - RETRANSMIT
     - end <= edge (all old), or seq < edge (partly old), or the segment lies
       wholly inside a range (see below)
   * - OUT_OF_ORDER
     - seq > edge and RETRANSMIT is not set
   * - none
     - seq = edge (in order)
   * - WINDOW_STALLED
     - win_valid = 1, L > 0, end > edge, and end - edge is greater than
       window << wscale, both taken as 32-bit unsigned numbers

A segment lies wholly inside a range [start, end) when the range is not empty,
seq - edge >= start and end - edge <= the range's end. WINDOW_STALLED combines
with the other flags and also catches a zero-window probe. Because the probe
does not move the edge (below), a probe of the same byte that is repeated while
the window stays zero and no acknowledgment covers it is flagged WINDOW_STALLED
each time, and not RETRANSMIT. The serial compare end > edge keeps a segment
that lies wholly below the edge from being flagged, since its unsigned
difference end - edge would wrap to a large number.

The record is then updated in the order below. In release 1.2, steps 1 and 2
apply except for a one-byte pass into a zero window, which is a data pass with
L = 1 to a record with win_valid = 1 and window = 0, whatever wscale. Steps 3
and 4 apply to every pass.

1. When end > edge and seq <= edge, the edge moves to end and the ranges are
   rebased.
2. When seq > edge, the range [seq - edge, end - edge) is inserted into the list.
3. When end > highest, highest = end.
4. ``retransmissions`` counts RETRANSMIT and ``out_of_order`` counts
   OUT_OF_ORDER.

A receiver drops data sent into a zero window, so the byte of a zero-window
probe is not taken, and the edge must not pass it. A longer segment into a zero
window is taken as before, because a sender sends one only after it has seen
the window open, and the window update may reach the slice after the data when
the two directions arrive on different ports (section Requests that meet).

A one-byte pass into a zero window is classified like any other pass and makes
its event under the same rule. A one-byte pass above the edge inserts no range
either, so a repeat of it is flagged OUT_OF_ORDER again, and not RETRANSMIT.
Record creation is unchanged, even when L = 1. The receiver pass is
unchanged as well. When the receiver takes the probe, its acknowledgment
(a = edge + 1, window still 0) moves the edge in step 4 of section Receiver
pass, and the window stays zero.

For example, take a record with the edge and ``highest`` at 1000 and a window
of 0. A probe covering 1000 to 1001 is flagged WINDOW_STALLED, the edge stays at
1000 and ``highest`` becomes 1001. The same probe again is flagged
WINDOW_STALLED again and leaves the record as it was. An acknowledgment 1001
with the window still 0 then moves the edge to 1001 and makes no event, because
the stall is already open.

A data pass makes an event when RETRANSMIT, OUT_OF_ORDER or WINDOW_STALLED is
set, and always when it creates a record.

Range list
----------

The two ranges hold data seen above the edge, as offsets from the edge. A range
[start, end) satisfies 1 <= start < end <= 65535 and is empty when its end is 0.
When both ranges are set, r0 is the one nearer the edge, and the two neither
overlap nor touch. A lone range is held in r0, and an empty range has start and
end 0.

A range is inserted in three steps:

1. Offsets above 65535 are clipped to 65535. A range whose clipped start is 65535
   is dropped. Offsets are never reduced modulo 2\ :sup:`16`, so the list never
   claims bytes that were not seen.
2. The new range merges with every range that it overlaps or touches (for example
   [10, 20) and [20, 30) give [10, 30)).
3. When three ranges remain, the two nearest the edge are kept and the farthest
   is dropped.

When the edge advances by d bytes, in a data pass or in a receiver pass, the
ranges are rebased:

1. Every offset drops by d.
2. A range that now ends at or below the edge is removed.
3. A range that now starts at or below the edge moves the edge to its end and is
   removed. The other range is then rebased by this further advance in the same
   way.

For example, with the edge at 1000, a segment covering 1500 to 1600 leaves
r0 = [500, 600). A segment covering 1000 to 1500 then moves the edge to 1500,
r0 becomes [0, 100), and the edge moves on to 1600 with the list empty.

Receiver pass
-------------

A receiver pass changes nothing when the record is not valid or its tag differs.
Otherwise, with acknowledgment a, window w, scale c and timestamp t:

1. window = w, wscale = c, win_valid = 1.
2. When w = 0 and stall_active = 0, stall_active is set, stall_start takes
   t[23:0], and the pass makes a STALL_START event.
3. When w is not 0 and stall_active = 1, stall_active is cleared, the duration
   (t[23:0] - stall_start) modulo 2\ :sup:`24` is added to ``stall_time_us``, and
   the pass makes a STALL_END event that carries the duration.
4. When a > edge and a <= highest, the edge moves to a and the ranges are
   rebased. The record thus follows the receiver past data that the probe did
   not see. This step sets no flag.
5. When a > edge and a > highest, the edge and ``highest`` both take a and
   both ranges are emptied. The receiver then holds data that the probe never
   saw, and the record restarts from the receiver's word (design review, row
   TFA-R15). This step sets no flag either.

Events of a receiver pass also carry RECEIVER_PASS. A receiver pass that neither
starts nor ends a stall makes no event.

The window scale is the shift count in force for the segment's window field, as
the port parser tracks it. It is 0 on SYN segments, and the ingress maps the
value 15 to 14. Because stall_start keeps 24 bits, a stall duration is exact up to
2\ :sup:`24` microseconds (about 16.8 s) and wraps beyond that.

Tags
----

The tag tells apart connections that share a flow index. A data pass with another
tag replaces the record and reports REPLACED. A receiver pass with another tag
does nothing and makes no event. The present bit stays set in both cases.

Event record
------------

A pass makes at most one event, and that event carries every flag of the pass.
Its contents depend on the kind of pass.

.. list-table::
   :header-rows: 1

   * - Field
     - Data pass
     - Receiver pass
   * - flags
     - RETRANSMIT, OUT_OF_ORDER, WINDOW_STALLED, or NEW_CONN with REPLACED
     - STALL_START or STALL_END, with RECEIVER_PASS
   * - length or window
     - ``payload_len``
     - ``window``
   * - stall duration
     - 0
     - the duration on STALL_END, otherwise 0
   * - sequence or acknowledgment
     - ``seq``
     - ``ack``
   * - timestamp, port, record index
     - of the segment and the pass
     - of the segment and the pass
   * - slice
     - 0 at the slice port, filled in by the merge chain
     - 0 at the slice port, filled in by the merge chain

The bit positions are given in the interface specification, section Event
record. The events of one slice leave it in pass order.


Slice pipeline
==============

The slice takes one pass every two cycles, including back-to-back passes of one
record index. A segment arrives as two 96-bit beats, and the first beat carries
the flow, direction, tag, flags and lengths. The passes of a segment are decided
from the first beat alone, so the SRAM read starts before the second beat
arrives.

The four SRAMs are read together on the clock edges that start even cycles and
written together on those that start odd cycles. A pass is read, its data
registered beside the SRAM pins, classified in the first update stage, merged in
the second and placed in the forwarding register. The forwarding register passes
the record to the write-back register, which drives the SRAM inputs for the next
write edge. The table follows one pass whose first beat is valid in an even cycle
0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - SRAM edge at its start
     - Work in the cycle, registered at its end
   * - 0
     - read (older pass)
     - first beat at the slice port, passes decided, record index registered
   * - 1
     - write (older pass)
     - second beat at the slice port, index at the SRAM address pins
   * - 2
     - read
     - SRAM access (6.4 to 6.6 ns at the slow corner), data into the read
       register, forwarding selects decided from registered index compares
   * - 3
     - write
     - classify stage, with the serial compares of seq, end, edge, highest and
       ack, range containment and the window check
   * - 4
     - read
     - merge stage, with the range list, edge advance, window, stall time and
       counters, result into the forwarding register and the event register
   * - 5
     - write
     - record into the write-back register, event into the queue or around an
       empty queue into the port register
   * - 6
     - read
     - ``evt_valid`` at the slice port, write-back register at the SRAM inputs
   * - 7
     - write
     - record written to the SRAMs

So pass i of a back-to-back run is read on the edge that starts cycle 2i + 2 and
written on the edge that starts cycle 2i + 7. A first beat that is valid in an
odd cycle waits one cycle for its read slot (section Latency).

Forwarding
----------

When pass i is classified, in cycle 2i + 3, passes i - 1 and i - 2 have not yet
been written. Pass i - 1 sits in the forwarding register and pass i - 2 in the
write-back register. The classify stage therefore takes its record, youngest
first, from the forwarding register, the write-back register or the read
register, whichever is the latest holder of the same index. The selects are
compared one cycle early from registered indices, so no address compare lies on
the record update loop. The loop runs from the forwarding register through
classify and merge back to the forwarding register, two register stages with no
multicycle path.

Event queue
-----------

The event queue holds ``EVENT_QUEUE_DEPTH`` entries of 128 bits. Every pass
reserves one entry when it is issued. The reservation is released at
classification when the pass makes no event. Otherwise it is held until the
event enters the queue, and the event then takes the entry. At most two passes
are issued and not yet classified at any time. A pass is issued only when the
free entries cover it and the reservations already held. An event enters the
head of the queue, or goes straight to the port register when the queue is
empty. A stream that makes no events is thus never throttled by the depth, and
the depth of 4 still takes one pass every two cycles while the queue drains.

Configuration reads
-------------------

A configuration read of one record word uses a read slot like a pass, goes
through the same forwarding selects and returns the word as the record and
counters stand after every pass issued before it. A read takes the next free read
slot. When 16 cycles have passed without one, the slice holds ``seg_ready`` low
for one segment slot and takes that slot, so a read costs at most one segment
slot. The port protocol is given in the interface specification, section
Configuration read.

Record clearing
---------------

After reset the slice writes an all-zero record and all-zero counters to every
index from 0 to 511, one index per write slot, in 1,024 cycles. Counting the
rising ``clk`` edges after the release of ``rst_n``, the first edge starts the
clearing and ``init_done`` rises on exactly the 1,023rd, whether or not the clock
ran during the reset. After a release on a clock edge, as in ``func``,
``init_done`` is therefore 1 from the 1,023rd cycle after the release. The cycle
that edge starts is an even cycle of the slot schedule (section Slice pipeline),
so a first beat valid at once takes its read slot without waiting. The last
clearing write, to index 511, takes the next edge, and that beat's read comes one
edge later still. ``seg_ready`` stays low until ``init_done`` rises, so no pass
meets the clearing.


Top units
=========

Ingress
-------

Each ingress unit holds ``descP_ready`` low while the core is in reset, while any
slice has not raised ``init_done`` and while CTRL.INGRESS_EN is 0. It keeps
``wscale`` at 14 when the descriptor carries 15, and builds the reduced descriptor
whose layout is given in the interface specification, section Slice beats.

Crossbar and gearboxes
----------------------

The crossbar paths span up to 4.5 mm. Every path that spans more than one slice
width is registered at both ends, and its flow control is registered too
(credits, or a registered ready with a skid buffer), so no combinational path
crosses the strip. The paths are 48 bits wide because four 48-bit paths need
about 200 wires across the middle of the north band, and four 96-bit paths would
need about 400. Each slice's arbiter grants one port for a whole segment of four
beats and moves round-robin between the ports that wait.

Merge chain and export buffer
-----------------------------

Each merge node passes records from upstream and records of its own slice in
turns, so neither side starves. When the chain is saturated, slices 0 to 3 get
one eighth, one eighth, one quarter and one half of its rate. The chain moves
one record every eight cycles. A node raises ``evt_ready`` from its own
registers in the cycle of the last beat of its slice's record. At the next
record boundary a record from upstream goes first when the last record was the
slice's own, and the slice's record when the last came from upstream and the
slice's ``evt_valid`` was already high in the cycle before. With nothing from
upstream waiting, the slice's ``evt_valid`` starts its record at once, so a lone
slice also sends one record every eight cycles. The turn reads a registered copy of ``evt_valid``,
which keeps the path from the slice's ``evt_valid`` within the top's share of
the link (section Slice port budgets). The workload uses at most 83% of that rate
(section Rates), so the shares matter under back-pressure and in bursts above
the workload. A record read does not overtake a pass that waits for an event
queue credit, so while the chain is saturated the reads of slice 0 wait longest.
The export buffer writes two words per record and reads two words per record
through its single port. Writes and reads take turns, and a record is read only
after both its words are written. The buffer moves one record every four cycles
each way, twice the chain's rate. When it holds 128 records the chain waits,
which in turn holds the slices' event ports. ``exp_valid`` stays low until every
slice has raised ``init_done``.

Registers and timebase
----------------------

The register block sits in the core domain. Its map is given in the interface
specification, section Registers. The timebase counts core cycles from 0 to
TB_DIV and then advances TIME by one, so the reset value 114 gives microseconds
at 115 MHz. A new TB_DIV applies at once. When it is below the running count,
the current microsecond ends in the next cycle. TIME is 32 bits wide and wraps
after about 71.6 minutes. The ingress stamps the TIME value at which it registers
a descriptor.

AHB handshake
-------------

The AHB side takes a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are 1. It captures the address and direction in the address
phase and the write data in the data phase, holds ``ahb_hreadyout`` low and
raises the level ``req``. The request fields (address, direction, write data) and
the core's read data sit in holding registers without reset, each loaded only at
its own step of the handshake, so the reset of either side cannot corrupt them.
The request fields are loaded in the cycle in which ``req`` rises.

The core side passes ``req`` through a two-flop synchronizer (``tfa_sync2``) and
acts only on its rising edge. The register that holds the previous value of the
synchronized ``req`` resets to 1, but the synchronizer resets to 0, so the first
edge after a core reset clears it, and a ``req`` that stayed high across the reset
can be taken once it has passed the synchronizer. Such a request performs
nothing, because the core makes no write and no record read while
``core_ready`` is low, which it is from the reset until every slice has raised
``init_done``, and it is answered with the error bit set. Otherwise the core
performs the access, loads the read data
holding register and an error bit, and raises the level ``ack``. It drops ``ack``
when the synchronized ``req`` is low.

``ack`` and ``core_ready`` (the core out of reset and every slice's ``init_done``
high) reach the AHB side through ``tfa_sync2``. The AHB side completes the
transfer with OKAY, or with ERROR when the error bit is set, once it sees
``ack``. It then drops ``req`` and waits for ``ack`` to fall before it takes
another request. When it sees ``core_ready`` low at the start of a transfer or
while a request waits for ``ack``, it completes that transfer with a two-cycle
ERROR response and drops ``req``.

A REC_WORD read keeps the core busy until the slice answers. When the
synchronized ``req`` falls during that time, the core finishes the read without
raising ``ack`` and discards the word, and it then takes the next rising ``req``
as a new request. An answer can therefore never complete a later transfer.


Clocking
========

The design has six clock domains. The clock and test control in the west column
has one ``tfa_clock_mux`` per domain, which selects the functional clock when
``test_mode`` is 0 and the domain's scan clock when it is 1.

.. list-table::
   :header-rows: 1

   * - Domain
     - Functional clock
     - Test clock
     - Contents
   * - core
     - ``clk``
     - ``scan_clk_top``
     - ingress units, crossbar, gearboxes, merge chain, export, registers,
       timebase, core side of the handshake
   * - slice i (i = 0 to 3)
     - ``clk``
     - ``scan_clk_si``
     - ``u_slicei``
   * - AHB
     - ``ahb_hclk``
     - ``scan_clk_top``
     - AHB slave, AHB side of the handshake

In ``func`` the five core-domain muxes all pass ``clk``, so the slices and the top
core form one synchronous clock. Each domain clock leaves its mux on its own
trunk, and the functional clock and the scan clock share every buffer after the
mux. Balancing the trunks for functional timing therefore also matches the shift
phases and keeps the capture skew small. The mean insertion delay at each slice's
registers is held within 0.25 ns of the top core's at every corner. The AHB
domain is asynchronous to the core, and its only crossings are the handshake
synchronizers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Rising, falling edge
   * - ``clk``
     - func
     - 8.695 ns (115 MHz)
     - 0, 4.348 ns
   * - ``ahb_hclk``
     - func
     - 10.0 ns, asynchronous to ``clk``
     - 0, 5 ns
   * - ``scan_clk_s0``
     - shift
     - 20 ns
     - 0, 10 ns
   * - ``scan_clk_s1``
     - shift
     - 20 ns
     - 4, 14 ns
   * - ``scan_clk_s2``
     - shift
     - 20 ns
     - 8, 18 ns
   * - ``scan_clk_s3``
     - shift
     - 20 ns
     - 12, 22 ns
   * - ``scan_clk_top``
     - shift
     - 20 ns
     - 16, 26 ns
   * - all five scan clocks
     - capture
     - 20 ns
     - 0, 10 ns, in phase

Setup uncertainty is 3% of each period (0.261 ns for ``clk``, 0.3 ns for
``ahb_hclk`` and 0.6 ns for the scan clocks), and hold uncertainty is 50 ps.
Sign-off adds a 5% on-chip variation derate.

Timing is closed at the func periods above. Both clocks may run slower, at any
frequencies at which two ``clk`` periods are shorter than seven ``ahb_hclk``
periods (with a 100 MHz ``ahb_hclk``, a ``clk`` above 28.6 MHz), and TB_DIV is
then set to the core cycles per microsecond less one (section Registers and
timebase). The limit comes from an AHB reset that meets a request which the
core has just taken. The core can still raise ``ack`` for that request on the
second ``clk`` edge after ``ahb_hresetn`` falls, through the second ``req``
synchronizer stage and then the ``ack`` flop. After the release the AHB side
raises a new ``req`` on the ninth ``ahb_hclk`` edge at the earliest, and only
when its synchronizer found ``ack`` low on each of the first seven edges
(section AHB reset alone). A late ``ack`` that rises before the seventh edge is
therefore either seen, which holds the new request back, or has already fallen
with the old request finished. One that rose later would complete the new
transfer with the old request's data.

Scan phases
-----------

Every scan chain runs from ``scan_in`` through slice 0, 1, 2 and 3 and then
through the top's own flops back to ``scan_out``. The slices therefore take the
first four phases and the top, with the AHB domain, the last. Each crossing goes
forward by 4 ns within one shift cycle, and the lockup latch at the end of each
slice segment holds the old bit while its launching clock is high for 10 ns,
longer than the 4 ns to the capturing edge.

The top cannot take the first phase. Its crossing from slice 3 would then land in
the next shift cycle, and the lockup latch would hold a bit of its own. Every
chain would be one bit longer than its flops, and an unload would repeat the last
captured bit of slice 3 (design review, row TFA-R11). The five phases also spread
the shift current over five steps 4 ns apart. Their insertion delays must match
within 0.8 ns, judged by the earliest and latest register of each phase. The
``scan_clk_top`` tree of the AHB domain in the west column is padded after its mux
to the top core's mean insertion for this reason.

In shift the phases leave the functional paths between the top and the slices as
little as 4 ns (slice 3 at 12 ns into the top at 16 ns, and the top at 16 ns into
slice 0 at 20 ns). During a shift ``scan_en`` holds every flop on its scan input
and the SRAM enables are held low, so nothing is captured from a functional pin.
Those paths are therefore timed against one shift period in that mode, while the
chain hops keep their phase timing. In capture the five clocks are in phase and
every path has the full 20 ns.


Test
====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0 (case)
     - 0 (case)
     - ``clk``, ``ahb_hclk``
   * - shift
     - 1 (case)
     - 1 (case)
     - five scan clocks in five phases
   * - capture
     - 1 (case)
     - timed as an input
     - five scan clocks in phase

``test_mode`` is static within a mode. Each level has 16 chains. Each slice splits
its flops into 16 segments of equal length, and the top does the same with its
own flops, so the chains stay balanced within 10%. A lockup latch
(``sg13g2_dllrq_1``, transparent while its launching clock is low, reset tied
inactive) ends each slice segment at ``scan_out``. It captures the old value in
shift and still passes data in capture. No chain crosses phases more than 8 ns
apart, because a latch on the launching phase cannot protect a wider crossing. No
chain ends on the first stage of a synchronizer.

Every clock gate is ``sg13g2_slgcp_1`` behind ``tfa_clock_gate``, with its test
enable on ``scan_en``. The SRAM wrappers hold the memory, read and write enables
low while ``scan_en`` is 1, so a shift never operates an SRAM. The chains are
stitched after synthesis, and ``scan_out`` is tied low in the RTL.


Resets
======

The core reset ``rst_n`` is asserted asynchronously. Its release passes a
two-flop synchronizer (``tfa_reset_sync``) in the west column and then two
registered stages to each slice and to the top core. At the root of each tree,
after the last stage, a ``tfa_reset_root`` mux selects ``rst_n`` itself when
``test_mode`` is 1. The tester therefore controls every reset in test, and
shifting data through a reset stage never resets a domain. Each slice's reset is
released on its own clock.

In the test modes the tester applies and releases ``rst_n`` with the clocks
stopped, so a slice's reset may see no clock edge at all. Every slice flop that
holds control state (valid bits, the slot toggle, the clearing count, credits,
queue pointers and fill, present bits) therefore resets asynchronously, and a
reset with the clock stopped must leave all of them cleared, as one with the
clock running does. When the clock runs again the slice offers no event from
before the reset, clears its records and raises ``init_done`` on the count of
section Record clearing, and classifies the segments that follow as after any
other reset.

``ahb_hresetn`` resets the AHB domain directly, with asynchronous assertion and
release. The master releases it on an ``ahb_hclk`` edge, so it is timed as an
AHB input, and the first transfer after the release is seen. It has no stage, so
its tree root is the pin itself.

Core reset alone
----------------

A core reset clears the core domain and the four slices. CTRL, TB_DIV and REC_SEL
return to their reset values, the statistics and TIME restart at 0, and
descriptors and events in flight are lost. The slices clear their present bits at
once and their records in the following 1,024 cycles. Every ``descP_ready`` and
``exp_valid`` stays low until every slice has raised ``init_done``. Every AHB
access completes with ERROR until ``core_ready`` reaches the AHB side. The AHB
domain keeps running.

AHB reset alone
---------------

An AHB reset clears the AHB side of the handshake and drops ``req``.
``ahb_hreadyout`` is 1 and ``ahb_hresp`` is OKAY during the reset. The core,
its configuration and the traffic carry on unchanged. After the release the AHB
side takes no new request until its synchronized ``ack`` has been low for eight
consecutive ``ahb_hclk`` cycles. Two cycles would not do, because the AHB reset
also clears the side's own ``ack`` synchronizer, which then shows ``ack`` low for
two cycles whatever the core drives. Eight cycles cover the synchronizer, the
core's reaction to a falling ``req`` and the way back. The ``core_ready``
synchronizer restarts with the AHB reset too, so ``core_ready`` is judged only
after these eight cycles. A transfer in that time gets wait states, not an
error.

Resets during an access
-----------------------

The outcome of each reset alone at each step of the handshake is as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Core reset
     - AHB reset
   * - Idle (``req`` and ``ack`` low)
     - Later transfers get ERROR until ``core_ready`` is seen.
     - Nothing is lost.
   * - ``req`` raised, not yet taken by the core
     - The access is never performed, because the core makes no write and no
       record read while ``core_ready`` is low, and answers a request that it
       takes then with the error bit. The AHB side sees ``core_ready`` low and
       answers ERROR.
     - The transfer is abandoned on the bus. If the rising ``req`` has already
       reached the core's synchronizer, the core performs the access with its own
       address and data from the holding registers. Otherwise it is not performed.
   * - Access taken by the core, ``ack`` not yet seen by the AHB side
     - The bus gets ERROR. A write may have happened and then been cleared by the
       reset. If the AHB side sees ``ack`` before ``core_ready`` falls, the
       transfer completes OKAY, and a read returns its own data from the holding
       register.
     - The access completes in the core with its own address and data, and its
       result is discarded. The core drops ``ack`` once it sees ``req`` low.
   * - Transfer completed, ``ack`` still high
     - ``ack`` clears with the reset, and the AHB side goes on to the next
       transfer, which gets ERROR until ``core_ready`` is seen.
     - The AHB side waits for ``ack`` low in eight consecutive cycles before it
       takes another request.

A request that the core has taken always completes in the core with its own
address and data, whatever the AHB side does. A transfer never completes OKAY
with data of another access.


Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two or three passes of one record index in flight (back to back, or one
       pass apart)
     - Each pass sees the record left by every earlier pass, through the
       forwarding selects. The result equals issuing the passes one at a time in
       order.
   * - A data pass and a receiver pass to one index (two segments of opposite
       direction)
     - They are processed in issue order like any two passes. A receiver pass
       issued after a data pass that creates the record finds it present and
       valid.
   * - Configuration read against traffic to the same record
     - The read is ordered after every pass of the segments that the slice took
       before the read was issued, and before every pass of later segments.
       Its position against segments still on their way is free, so a read
       during traffic returns the record after some prefix of its passes.
   * - Two ports sending to one slice
     - The slice's arbiter grants whole segments round-robin. The order of each
       port is kept and the order between ports is free. This includes the two
       directions of one connection seen on two ports, which are classified in
       the order in which the slice takes them.
   * - A window update and the sender's data after it (two directions of one
       connection on two ports)
     - Either order gives the same record. For example, with the edge at 1000
       and a window of 0, the receiver opens the window to 8192 and the
       sender's segments 1000 to 2460, 2460 to 3920 and 3920 to 5380 follow.
       When the slice takes the first two segments before the update, they are
       flagged WINDOW_STALLED and still move the edge, because only a one-byte
       pass into a zero window is held (section Data pass). In both orders the
       edge and ``highest`` end at 5380 with the window at 8192, and no segment
       is flagged OUT_OF_ORDER.
   * - A one-byte zero-window probe against the window update that opens the
       window (two ports)
     - The outcome depends on the order. A probe classified before the update
       is held and flagged WINDOW_STALLED, and the edge stays until the sender
       sends the byte again or the receiver acknowledges it. If the receiver
       took the byte, the sender's next segment lies above the edge and is
       flagged OUT_OF_ORDER until that acknowledgment arrives. A probe
       classified after the update is taken and moves the edge without a flag.
   * - A one-byte zero-window probe against the receiver's acknowledgment of it
       (a = edge + 1, window still 0, two ports)
     - A probe classified first is held and flagged WINDOW_STALLED, and the
       acknowledgment then moves the edge past it (section Receiver pass, step
       4). An acknowledgment classified first moves the edge to a, and the
       probe then lies wholly below the edge and is flagged RETRANSMIT alone.
       Both orders leave the same edge, ``highest`` and ranges, and only the
       second counts a retransmission.
   * - Two slices' events at a merge node
     - The node takes turns between upstream and its own slice. The records of
       one slice keep their order, and the order between slices is free.
   * - Export buffer read against write
     - The single port takes turns between writes and reads. A record is offered
       on ``exp_*`` only after both its words are written, records leave in the
       order written, and none is lost or repeated. A full buffer holds the
       merge chain.
   * - Event queue full
     - The slice stops issuing passes and holds ``seg_ready`` low. No event is
       dropped.
   * - Write to CTRL.INGRESS_EN against descriptors
     - The order is free. Every descriptor that transfers is processed.
   * - Register read against a counter or TIME update in the same cycle
     - The order is free. The value read is the one before or after the update.
   * - REC_SEL write followed by a REC_WORD read
     - AHB transfers are served one at a time in bus order, so the read uses the
       selection just written.
   * - AHB access against a core or AHB reset
     - See section Resets during an access.


Floorplan
=========

The die is a strip of about 5:1 between the port MAC complex to the north and the
capture subsystem to the south. The sizes below are the first estimates, with the
outline of each release beside them. The columns are sized by their own cells at
55% utilization and the north band by what is left of the room that holds the
top's logic as a whole at 55%, in whole rows. The outline is written by the
outline script from the final databases and then kept.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Size (estimate)
     - Release 1.0
     - Release 1.1
   * - north band
     - four ingress units under their pins, dispatch crossbar, gearboxes, and
       from release 1.1 the merge chain and the configuration path
     - about 110 um tall
     - 181.44 um
     - 200.34 um
   * - slice row
     - slices 0 to 3 from west to east, all R0, plain channels between them
     - slices about 1,300 x 950 um, channels at most 30 um
     - 1,332.48 x 956.34 um, 30 um
     - 1,331.04 x 956.34 um, 30 um
   * - south band
     - merge chain, configuration path (release 1.0 only)
     - about 40 um tall
     - 60.48 um
     - none
   * - west column
     - clock and test control, reset synchronizer and stages, AHB slave,
       handshake, registers, timebase
     - about 100 um wide
     - 108.00 um
     - 110.88 um
   * - east column
     - export buffer turned a quarter turn with its pin edge facing west, export
       control
     - about 250 um wide
     - 217.44 um
     - 217.44 um

The width is 100 + 4 x 1,300 + 3 x 30 + 250, about 5,650 um, and the height
110 + 950 + 40, about 1,100 um (5.1:1). The links along the bands are narrow
enough for their wiring to fit over the cells of the bands, so no strip is kept
for routing alone. A global route of the placed top shows whether the band
wiring fits. In release 1.0 the south band was held at 60.48 um by the wires
along it, and stood at 27%. Release 1.1 narrows those links and moves them into
the north band, and its die is 5,774.88 x 1,194.48 um (4.8:1). The export buffer (784.48 x 118.78 um) turned a quarter turn is about
119 um wide and 784 um tall, which leaves about 130 um of the east column for the
export control.

Inside a slice the four SRAMs (784.48 x 191.34 um each, pins on one long edge)
form one column on the west side. They stand as two facing pairs, an R0 SRAM
above an MX one, so that each pair shares one pin channel. The read registers,
the write hold buffers and the tie cells are placed in these channels, and the
logic column lies east of the SRAMs. Utilization is the standard-cell area over
the core area less the macros and their halos. It is 52% in each slice and 55% in
each top region at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
   * - top
     - north
     - ``desc0_*`` to ``desc3_*``, in port order from west to east (856 pins)
   * - top
     - south, east end
     - ``exp_*``
   * - top
     - west
     - ``clk``, ``rst_n``, ``ahb_*``, ``test_mode``, ``scan_en``, ``scan_clk_*``,
       ``scan_in``, ``scan_out``
   * - slice
     - north
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` at the west end of the
       logic column, where the trunks from the west column arrive, then
       ``seg_*``, then ``cfg_*``, ``init_done`` and ``evt_*`` in bit order in one
       span of 253 um at the east end (release 1.1; on the south edge in release
       1.0)
   * - slice
     - west
     - ``scan_in``, through the SRAM pin channels
   * - slice
     - east
     - ``scan_out``


Spare cells
===========

From release 1.3 both levels carry spare cells in their base layers, so that a
later fix can be made in metal alone. Spares are created after global
placement and before scan stitching and detailed placement, each in free space
found by a density query near its planned place, and are named
``spare_<level>_<group>_<cell>``. The group is ``g`` and two digits for a group
and ``r`` and two digits for a segment of the slice's select rows. The cell is
its kind and an index (``inv0``, ``nand1``, ``mux5``, ``flop0``, ``tie2``).

A group holds the cells below. The plan gave a group one tie-low cell, but the
library limits every output to a fanout of 8, and a group has 30 free inputs,
so it has four. Tie net ``k`` of a group is named
``spare_<level>_<group>_lo<k>``.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Use in a fix
   * - ``sg13g2_inv_2``
     - 2
     - inversion, a polarity fix
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
     - any small function
   * - ``sg13g2_and2_2``, ``sg13g2_or2_2``
     - 1 each
     - a gated term without inversion
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - a compare bit
   * - ``sg13g2_mux2_2``
     - 1
     - a select
   * - ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``
     - 1 each
     - a term added to an existing one
   * - ``sg13g2_buf_4``
     - 1
     - a repair of a long or loaded net, or a split of a full leaf
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a new register
   * - ``sg13g2_tielo``
     - 4
     - the group's ties

A segment of the slice's select rows holds six ``sg13g2_mux2_2``, two
``sg13g2_buf_4`` and three ``sg13g2_tielo``. The sixteen segments stand among
the record-loop registers (``u_merge.fwd_record`` and
``u_classify.merge_record``, 384 flops), one at the centre of each of sixteen
clusters of those registers, because the registers follow the SRAM data pins
and spread over most of the logic column and both pin channels.

.. list-table:: Spares of each level
   :header-rows: 1

   * - Cell
     - Slice (14 groups, 16 row segments)
     - Top (50 groups)
   * - ``sg13g2_inv_2``
     - 28
     - 100
   * - ``sg13g2_nand2_2``
     - 28
     - 100
   * - ``sg13g2_nor2_2``
     - 28
     - 100
   * - ``sg13g2_and2_2``
     - 14
     - 50
   * - ``sg13g2_or2_2``
     - 14
     - 50
   * - ``sg13g2_xor2_1``
     - 14
     - 50
   * - ``sg13g2_xnor2_1``
     - 14
     - 50
   * - ``sg13g2_mux2_2``
     - 110
     - 50
   * - ``sg13g2_a21oi_2``
     - 14
     - 50
   * - ``sg13g2_o21ai_1``
     - 14
     - 50
   * - ``sg13g2_buf_4``
     - 46
     - 50
   * - ``sg13g2_sdfrbpq_1``
     - 28
     - 100
   * - ``sg13g2_tielo``
     - 104
     - 200
   * - all
     - 456
     - 1,000

The slice's twelve logic groups stand on a grid of three columns and four
rows over the logic column, and one group stands in each SRAM pin channel,
at 38% of the channel's length from its west end, where the channel's cells
are farthest from the logic column. The top's groups stand in one row along
the middle of the north band, 46 groups at a pitch of about 125 um, and two in
each of the west and east columns, at a fifth and three fifths of the column's
height from its foot.

Every free input of a spare is on a tie net of its own group, every
combinational spare and tie cell is dont_touch, and combinational outputs
are left open. A spare flop is a member of its domain like any other
register. Its clock pin is on the core clock ahead of the clock tree, so it
becomes a sink of that tree, its reset pin is on the reset net of most of the
core clock's registers, its scan enable is on ``scan_en`` ahead of the
``scan_en`` tree, and its scan data and output are stitched into the chain of
its phase. Only its data pin is tied, so it holds 0 in ``func``, shifts like
any other chain member in ``shift``, and captures 0 in ``capture``. A spare
flop is left free of dont_touch, since the clock tree builder will not take a
dont_touch sink. A metal-only fix therefore connects only a spare flop's data
pin and output. Timing repair may size a spare flop up like any other flop
(three of the top's were ``sg13g2_sdfrbpq_2`` after detailed placement), so the
counts take spare flops by function.

The floorplan and scan check holds each level's placed spares to the counts
above and to two distances, each measured from cell centre to the nearest
group's centre, and derived from the placement above with about 10% margin
for legalization.

.. list-table::
   :header-rows: 1

   * - Bound
     - Slice
     - Top
   * - standard cell to the nearest group
     - 330 um (a channel's west end, 290 um from its group)
     - 250 um (a column's foot, 195 um below its lower group)
   * - record-loop register to the nearest select spare
     - 150 um (sixteen clusters over about 730 by 560 um)
     - none

Power
=====

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Grid
   * - slice
     - Metal1 to Metal5
     - Metal1 rails, Metal5 straps that also cross the SRAMs' Metal4 supply pins,
       TopMetal1 stripes as the slice's supply pins
   * - top
     - Metal1 to TopMetal1
     - Metal1 rails and Metal5 straps in its own regions, TopMetal1 straps in its
       regions and in every channel, TopMetal2 straps from east to west over the
       whole die

The chip grid feeds five taps per rail on TopMetal2, spread along the north edge
only. Each channel between slices carries one VDD and one VSS TopMetal1 strap as
wide as the channel allows, about 13 um each.

The static drop limit is 2% per rail at 1.25 times the power of each workload.
Static drop scales with current, so the limit at the workload's own power is
2% / 1.25 = 1.6%. The drops of the two levels add, so the limit is split as 1.3%
for the top, from the taps to the slice pins and the top's cells, and 0.3% for a
slice, from its pins to its cells. The top takes the larger share because its
current travels the height of the strip. TopMetal2 runs east to west, so the
north-to-south path of about 1.1 mm runs only through TopMetal1 in the channels
and columns, and the southern halves of the slices and the columns see the most
drop. Two workloads are judged at both levels: the sustained minimum-frame
workload in ``func``, with the activity of the top testbench's workload run, and
a random-fill shift through all chains in ``shift``.

The channel drop is estimated as follows. TopMetal1 has 0.021 ohm per square in
the kit's technology LEF, so a 13 um strap 1.1 mm long has about 85 squares and
1.8 ohm. A first estimate puts the shift current at about 8 mA per slice with
the SRAMs idle. If each slice
takes half its current through each neighbouring channel, a channel strap carries
about 8 mA drawn evenly along its length, which drops 8 mA x 1.8 ohm / 2, about
7 mV or 0.6% of 1.2 V. With the SRAM enables toggling from scan data the current
about doubles, which would take most of the top's 1.3%. This is an estimate,
recomputed from the real channel widths before the outline is frozen, and it is
why the SRAM wrappers hold their enables low in shift.


Budgets
=======

SRAM read path
--------------

The SRAM read path binds the slice. The kit's slow Liberty of the 512x64 SRAM
gives about 6.4 to 6.6 ns from the clock to the read data for the clock slews and
output loads of a placed design. With a 5% derate
the access is 6.93 ns, and 8.695 - 6.93 - 0.26 (uncertainty) leaves about 1.5 ns,
or about 1.3 ns after the setup time of the read register. The read registers
therefore sit beside the SRAM pins and nothing else lies on that path. SRAM input
hold reaches 1.05 ns at the slow corner, so the write data, address and enables
come from registers and get delay cells in the pin channels.

Rates
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Capacity
     - Demand
   * - Slice
     - one pass every two cycles, 57.5 M passes/s, or 28.75 M segments/s when
       every segment has two passes
     - 5.95 M segments/s when every flow hashes to one slice
   * - Crossbar path to one slice
     - one segment every four cycles while a gearbox slot is free; 178 segments
       per 1000 cycles (20.5 M segments/s) with all four ports offering to one
       slice (top testbench run ``saturation``)
     - 5.95 M segments/s (ratio 3.4)
   * - Merge chain
     - one record every eight cycles, 14.4 M records/s
     - at most 11.9 M events/s at the workload, with two events per segment
       (ratio 1.2)
   * - Export buffer
     - one record every four cycles each way, 28.75 M records/s
     - as the merge chain (ratio 2.4)

The demand is four ports of minimum frames at 1 Gb/s, 1.488 M segments/s each
and 5.95 M segments/s in all. A crossbar path holds two credits, one for each
gearbox slot. The measured rate implies that a credit comes back about eleven
cycles after its grant (four beats, the registers at both ends of the link, the
gearbox and the slice port), so a saturated path carries two segments in about
eleven cycles rather than one in four. The round trip was inferred from the rate
and the RTL's structure, not traced in simulation. A third slot would reach one in four, for about 1,500 more cells over
the four gearboxes; the demand does not need it. The run ``saturation``
measures 178 segments per 1000 cycles in Verilator and in the simulator, a little
below the 181 that it gave with a merge chain of 32-bit beats (commit
``55c86d7``). The difference is taken to be the saturated slice's event queue
waiting for the chain, which was not traced. Back-pressure travels from ``exp_ready`` through the
export buffer, the merge chain and the slices' event queues to ``seg_ready`` and
``descP_ready``, and nothing is dropped on the way.

Latency
-------

From the first beat's ``seg_valid`` to ``evt_valid`` at the slice ports, a lone
data pass that makes an event takes six cycles when its first beat is valid in
an even cycle of the slot schedule (cycle 0 in the table of section Slice
pipeline) and seven when it is valid in an odd one. The target is at most eight.
A lone receiver pass (a pure acknowledgment that ends a stall, for example) is
issued from the held segment rather than from the arriving first beat, so it
takes one cycle more, seven or eight.

Slice port budgets
------------------

Every functional slice port links to a register of the top, and both ends run on
``clk`` through trees whose mean insertion is matched within 0.25 ns. The top
keeps 30% of the period (2.6 ns) on each link and the slice has the rest. On the
top's side a flop gives its output in about 0.3 ns and a buffer takes about
0.15 ns at the slow corner (kit Liberty). The gearbox puts one beat select behind
its registers, and the configuration path runs up to 4.5 mm along the north
band, about 1.2 ns of buffered wire. With the 0.25 ns insertion allowance the
longest top side comes to about 1.8 ns of the 2.6 ns, and the slice keeps
8.695 - 2.6 - 0.261 = 5.83 ns for its own side. The smallest delay of -0.25 ns
makes hold at a port hold whichever level's clock arrives first. The top's
side of every link must therefore take at most 2.36 ns of the slow corner, from
the slice pin to a top register's data pin with its setup time, or from a top
register's clock pin to the slice pin. The layout flow holds this bound while it
repairs setup, and the link-budget check measures it on the final layout
(netlist checks, section Link budgets). The reset stage of each slice and the
registers behind ``init_done`` sit in the west column, so ``rst_n`` and
``init_done`` run up to 4.5 mm of buffered wire and take most of the share.

Links and wiring
----------------

The crossbar and merge chain links span up to 4.5 mm, about 1.2 ns of buffered
wire at the slow corner, so they are registered at both ends. Along the band
the merge chain takes 18 wires (valid, 16 data bits and the credit return), the
configuration requests 8 (valid and 7 data bits) and the answers 9 (valid and 8
data bits), 35 wires at every cut between two nodes, against 82 with the wider
links of release 1.0. With them a south band of 8 rows (30.24 um) left the top's
logic at 53.9%, because narrowing also took cells out of the band, and 6 rows
overflowed the global route, so release 1.1 places both links in the north band
(run record ``top_outline_1_1``). Each slice's merge and configuration nodes sit
in the north band over that slice's event pins, and every scan chain returns to
the west edge through the north band. The AHB outputs come from registers. The port budgets are given in
the interface specification, section Top ports.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Where it is measured
   * - One pass every two cycles in the slice
     - slice testbench run ``workload``, ``FIGURE slice_seg_per_kcycle`` of at
       least 500 for back-to-back segments of one connection
   * - At most 8 cycles from slice port to slice event
     - slice testbench run ``workload``, ``FIGURE slice_latency_cycles``, the
       worst of both slot parities
   * - Four ports at 5.95 M segments/s sustained
     - top testbench run ``workload``, ``FIGURE top_msps`` of at least 5.95
   * - Static drop per rail
     - sign-off IR analysis in both workloads at both levels
   * - Utilization, channels, pin sides, macro orientation, chains, layers
     - the project's floorplan and scan check in CI
   * - Insertion of the five shift phases within 0.8 ns, flat timing
     - the project's flat-timing script
   * - Hold buffers under 10% of cell area
     - the project's script on the final databases
   * - Chains within 10%, a lockup latch at every phase crossing, shift through
       every chain
     - the project's shift simulation on the final netlists


Changes from the first architecture
===================================

.. list-table::
   :header-rows: 1

   * - Item
     - First architecture
     - This specification
     - Reason
   * - Shift phases
     - top at 0 ns, slices at 4, 8, 12 and 16 ns
     - slices at 0, 4, 8 and 12 ns, top and AHB domain at 16 ns
     - design review, row TFA-R11
   * - Records
     - one record per connection, 512 connections per slice
     - one record per direction, data and receiver passes, present bits
     - design review, row TFA-R12
   * - Data beyond 64 KB above the edge
     - not stated
     - clipped or dropped, and the receiver's acknowledgment moves the edge
     - design review, row TFA-R13
   * - Events
     - at most one per segment
     - at most one per pass, an entry reserved per pass
     - the two passes of a segment update two records, and each event names
       one record
   * - One-byte data pass into a zero window
     - moves the edge or inserts a range like any data pass (releases 1.0 and
       1.1), so a repeated probe of the same byte is flagged RETRANSMIT
     - moves neither the edge nor the ranges (release 1.2, section Data pass)
     - the receiver drops a probe into a zero window, and longer segments stay
       as before because the window update may reach the slice after the data
       (design review, rows TFA-R22 and TFA-R25)

Release 1.2 makes only the last change. It was made as an ECO on the routed
database of the slice, and the top takes the slice's new views. The ECO is
described in the integration manual. Release 1.3 carries the change in the RTL
of a new layout of both levels.


Model checking
==============

The record update is the ordering and replay logic of the slice, so two Murphi
models check it at the smallest sizes at which requests collide. ``make model``
translates each model with rumur, compiles the checker with ``-O2 -mcx16`` and
runs it on 4 threads with a limit of 300 s. It prints one line per run with the
state count and PASS or FAIL, and it fails on an assertion, an invariant, a
deadlock, a liveness property, a cover that is never reached, or a time-out. It
runs outside CI. Each check was seen to fail once on a deliberately broken copy
of its model, 12 copies of the record model and 11 of the pipeline model, each
caught by the check it aimed at. The three properties that release 1.2 adds
and its cover of a repeated probe were seen to fail in the same way (section
Results). Since release 1.3 the record model carries the zero-window probe,
and ``make model`` checks it together with those properties and that cover.

Record model
------------

``model/record.m`` takes the segments of one connection as messages against one
one-way record. It covers the data pass and the receiver pass of section
Classification, both ranges, the window, the stall state and a second
connection whose data pass replaces the record on the same index. The
classification and update are written as the RTL computes them, with serial
compares and unsigned differences at the model's width. Beside them the model
keeps the absolute value of every sequence number it has sent.

In release 1.2 the model's data pass holds a one-byte pass into a zero window,
as section Data pass states. Such a pass is classified as before and moves
``highest``, but the edge and both ranges stay as they were. The constant
``PROBE_LENGTH`` (1) is the longest pass that is held, so that a broken copy can
hold every pass into a zero window. A held probe does not count as seen data.

A message is unexpected, and an error, when it lies half the sequence space or
more from the edge or from ``highest``, because no serial compare can then be
decided. After every pass the model checks the following properties:

* the edge never moves backward
* ranges never overlap, touch each other or touch the edge, and no offset
  exceeds the clip limit
* every byte that the edge passes was seen in a data pass or acknowledged, and
  every byte of a range was seen. In release 1.2 the edge passes the byte of a
  held probe only on an acknowledgment, and the property holds in that form.
* the flags equal those of a reference function that applies the rules of
  section Classification over unbounded integers to the decoded record
* the range list after an insertion or an edge advance equals the one computed
  from the set of covered offsets (merged, clipped, the two ranges nearest the
  edge kept)
* STALL_START and STALL_END alternate within the lifetime of a record

Release 1.2 adds three properties:

* a one-byte data pass into a zero window leaves the edge and both ranges
  unchanged
* a repeated probe of the same byte into a zero window is flagged WINDOW_STALLED
  and never RETRANSMIT, as long as no other data pass and no acknowledgment
  beyond that byte came in between
* OUT_OF_ORDER is never flagged while the byte at the edge has been covered by a
  data pass other than a held probe

The first is checked against the rule itself rather than the model's update, and
the third catches a false OUT_OF_ORDER behind a held segment. Four covers make
sure that the messages reach the new cases: a repeated probe, a held probe
acknowledged with the window still zero, a window that opens after a held probe,
and a segment of two or three bytes into a zero window.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Record model
     - Design
   * - sequence numbers
     - 5 bits, serial compare at 5 bits
     - 32 bits
   * - clip limit of range offsets
     - 6
     - 65535
   * - sender window above the lowest unacknowledged byte
     - 7 bytes
     - up to 2\ :sup:`30` bytes
   * - old duplicates below it
     - up to 2 bytes
     - any
   * - segment length L
     - 1 to 3
     - 1 to 65537
   * - window and scale
     - window 0 or 2, scale 0 or 1
     - 16 bits, scale 0 to 14
   * - acknowledgment
     - from one byte below the highest seen to the last byte sent
     - any

Four-bit sequence numbers were too few, because a clip limit that admits three
ranges, with a window that reaches past it, does not fit in half of a space of
16 numbers. The probe may miss any data segment, so acknowledgments can cover
data that it never saw. The model leaves out timestamps, the stall duration,
the counters and their saturation, the fields of the event record, the
difference between SYN, FIN and other segments (only the length L is
modelled), tags other than its own and one other, and more than one connection
per record. It does not know whether the receiver took a probe, and it treats
every held probe as dropped until an acknowledgment covers it.

Pipeline model
--------------

``model/pipeline.m`` follows the slice pipeline cycle by cycle. Reads sample the
SRAMs at the edge that ends an odd cycle and writes land at the edge that ends
an even cycle, so segment i is read in cycle 2i + 2 and written in cycle
2i + 7, as in section Slice pipeline. The model holds the segment register at
the port, the read register, the classify register, the forwarding and
write-back registers with youngest-first selects registered one cycle early,
the event register, the event queue, configuration reads with the stolen slot
after 16 cycles, the present bits and the record clearing after reset. A record
is represented by a version number, and a sequential shadow model counts the
passes of each index in issue order. One start state allows a reset at any
edge. The other never resets and carries the deadlock check.

The model checks the following properties:

* every classification sees the version left by the last pass issued before it
  on that index, and never a record that was not cleared
* every write to an index carries exactly the next version, so writes land in
  order and each pass is written once
* a configuration read returns the version left by every pass issued before it
* ``cfg_ack`` rises at most 21 cycles after the slice samples ``cfg_req`` high,
  and is never given to one request twice
* the event queue never overflows
* the receiver pass is issued exactly when the sequential model issues it
* from every state the slice can return to idle (initialized, no segment held,
  pipeline and queue empty, no configuration read) when its neighbours
  cooperate, which excludes deadlock

.. list-table::
   :header-rows: 1

   * - Quantity
     - Pipeline model
     - Design
   * - record indices
     - 3 (both directions of one flow and one direction of another)
     - 512
   * - records cleared after reset
     - 3
     - 512
   * - ``EVENT_QUEUE_DEPTH``
     - 4
     - 4
   * - stolen slot for a configuration read
     - after 16 cycles
     - after 16 cycles
   * - record versions
     - 8, kept relative to the stored record
     - record contents

The model leaves out the record contents, so whether a pass makes an event is a
free choice at classification. It also leaves out the event contents, the
order between slices, the latency and rate figures (the slice testbench
measures them), the top's side of the configuration path and the beat data.
The bound of 21 cycles counts from the edge at which the slice samples
``cfg_req`` under the decisions below. The port bound in the interface
specification, section Configuration read, is the one that the testbench holds
the design to.

Results
-------

.. list-table::
   :header-rows: 1

   * - Release
     - Run
     - Rules
     - States
     - Time
     - Result
   * - 1.1
     - ``record``
     - as now specified, with both changes below
     - 194,461
     - 29 s
     - PASS
   * - 1.1
     - ``pipeline``
     - reservation held until the event enters the queue
     - 2,475,530
     - 106 s
     - PASS
   * - 1.1
     - ``record-first-rules``
     - as first written, without both changes below (must fail)
     - 392 (the checker stops at the first error)
     - under 1 s
     - FAIL, WINDOW_STALLED differs from the reference function
   * - 1.2
     - ``record``
     - a one-byte pass into a zero window held
     - 797,053
     - 156 s
     - PASS
   * - 1.2
     - ``pipeline``
     - model unchanged
     - 2,475,530
     - 135 s
     - PASS
   * - 1.2
     - ``record-first-rules``
     - as first written, with the hold (must fail)
     - 286 (the checker stops at the first error)
     - under 1 s
     - FAIL, WINDOW_STALLED differs from the reference function
   * - 1.2
     - ``record-hold-all``
     - every pass into a zero window held (must fail)
     - 2,436 (the checker stops at the first error)
     - under 1 s
     - FAIL, OUT_OF_ORDER flagged although the byte at the edge was seen

The release 1.1 rows come from ``make model`` on 4 threads, which passes only
when the first two runs pass and the third fails. The release 1.2 rows come from
release 1.2's run of the same target on its patched copy, on 4 threads at the
commit that added the record model's patch (commit 2b2d203), which also
required ``record-hold-all`` to fail on the property named in the table. That
run was made on another machine, where ``make model`` of release 1.1 found the
same state counts in 37 s and 142 s, so times compare only within one release.
Since release 1.3 ``make model`` makes the four runs of the release 1.2 rows,
with the same requirement. The record model of release 1.2 has
about four times the states of release 1.1, because a held probe lets
``highest`` run ahead of the edge while the window is zero. Its run takes about
half of the limit of 300 s, and nothing was cut from the model to fit.

The record model found two faults in the rules as first written, and each has
a testbench case:

* A retransmission that lies wholly below the edge was flagged WINDOW_STALLED
  whenever the window was known, because ``end - edge`` taken as unsigned wraps.
  The condition end > edge now in section Data pass removes it.
* An acknowledgment beyond ``highest`` leaves the edge behind. When the probe
  misses the tail of the data but sees the acknowledgments, the lag grows until
  the serial compares change sign after 2\ :sup:`31` bytes. From then on every
  segment is flagged RETRANSMIT and the edge never moves again. The proposed
  change sets the edge and ``highest`` to the acknowledgment and empties both
  ranges when the acknowledgment lies beyond ``highest``. It is now step 5 of
  section Receiver pass, in the RTL and in the reference model.

The reservation rule of section Event queue could also be read as ending the
reservation at classification for a pass that makes an event. Under that
reading the event holds no entry while it waits in the event register, and the
model shows the queue overflowing at depth 4 with five back-to-back events. The
rule is therefore that the reservation is held until the event enters the
queue, and with it the model finds no overflow.

The record model of release 1.2 passed at its first run, so the rule as
specified gave no counterexample against the properties above. Broken copies of
the model and a stricter property gave the four cases below, and each is to be a
directed run of the slice testbench. Sequence numbers are the model's plus 1000.
Every acknowledgment is a pure acknowledgment of the stream's receiver with
wscale 0, and the first data pass creates the record. The flags and the record
after each pass are those of release 1.2, and ranges are given as offsets from
the edge.

* Held longer segment (run ``record-hold-all``). A copy that holds every pass
  into a zero window leaves the edge at 1005 after pass 3 and flags pass 4
  OUT_OF_ORDER.
* Probe moves the edge (a copy with ``PROBE_LENGTH`` 0, the release 1.1 update).
  The property that a one-byte pass into a zero window leaves the edge and the
  ranges unchanged fails at pass 3, where release 1.1 moves the edge to 1006.
* Repeated probe (a copy with ``PROBE_LENGTH`` 0 and without that property).
  Release 1.1 moves the edge to 1004 at pass 4 and flags the repeat at pass 5
  RETRANSMIT.
* Consecutive one-byte segments (the rule as specified, with a stricter property
  that counts a held probe as seen data). Pass 4 is flagged OUT_OF_ORDER,
  although release 1.1 flags no OUT_OF_ORDER here. This is the weakness given
  at the end of section Decisions, and the run shows it rather than a fault.

The last three were development runs and are not part of ``make model``. A
further copy that never records a held probe stopped on the cover of a repeated
probe (1,026,141 states, 173 s). The WINDOW_STALLED half of the repeated-probe
property was not seen to fail on its own, because a copy that breaks it is
stopped first by the reference function of the flags. No broken copy was made
for the other three covers.

.. list-table::
   :header-rows: 1

   * - Case
     - Pass
     - Flags
     - Record after the pass
   * - held longer segment
     - 1: data [1002, 1005)
     - NEW_CONN
     - edge 1005, highest 1005
   * -
     - 2: ack 1000, window 0
     - STALL_START
     - edge 1005, highest 1005
   * -
     - 3: data [1003, 1006)
     - RETRANSMIT, WINDOW_STALLED
     - edge 1006, highest 1006
   * -
     - 4: data [1006, 1007)
     - WINDOW_STALLED
     - edge 1006, highest 1007
   * - probe moves the edge
     - 1: data [1002, 1005)
     - NEW_CONN
     - edge 1005, highest 1005
   * -
     - 2: ack 1000, window 0
     - STALL_START
     - edge 1005, highest 1005
   * -
     - 3: data [1005, 1006)
     - WINDOW_STALLED
     - edge 1005, highest 1006
   * - repeated probe
     - 1: data [1000, 1003)
     - NEW_CONN
     - edge 1003, highest 1003
   * -
     - 2: data [1005, 1007)
     - OUT_OF_ORDER
     - edge 1003, highest 1007, r0 [2, 4)
   * -
     - 3: ack 1000, window 0
     - STALL_START
     - edge 1003, highest 1007, r0 [2, 4)
   * -
     - 4: data [1003, 1004)
     - WINDOW_STALLED
     - edge 1003, highest 1007, r0 [2, 4)
   * -
     - 5: data [1003, 1004)
     - WINDOW_STALLED
     - edge 1003, highest 1007, r0 [2, 4)
   * - consecutive one-byte segments
     - 1: data [1002, 1005)
     - NEW_CONN
     - edge 1005, highest 1005
   * -
     - 2: ack 1000, window 0
     - STALL_START
     - edge 1005, highest 1005
   * -
     - 3: data [1005, 1006)
     - WINDOW_STALLED
     - edge 1005, highest 1006
   * -
     - 4: data [1006, 1007)
     - OUT_OF_ORDER, WINDOW_STALLED
     - edge 1005, highest 1007
   * -
     - 5: ack 1005, window 2
     - STALL_END
     - edge 1005, highest 1007
   * -
     - 6: ack 1007, window 2
     - none
     - edge 1007, highest 1007

Ranges not given are empty. The traces of the checker end at the pass that
fails, and passes 5 and 6 of the last case were added to show the recovery. The
flags and records were computed from the rules of section Classification with a
short script written for this document, not taken from the traces, which show
the broken copies.

The two worked cases of review row TFA-R22 were worked by hand from the rule and
not found by the checker. The first, three segments of 1460 bytes around a late
window update, is the held longer segment at full size, and a copy that holds
every pass flags [2460, 3920) and [3920, 5380) OUT_OF_ORDER. The second, a probe
acknowledged with the window still zero, is reached by the model as a cover.

Decisions
---------

The following points were not settled by the rules above when the models were
written. The models take them as stated here, and the RTL must follow them or
be checked again.

* The slice holds one segment at its port. ``seg_ready`` comes from registered
  state and is 1 while that register is empty or waits for beat 1. A pass
  issues in a read slot only if beat 1 is held or transfers at that edge.
  Otherwise the slot is free.
* The receiver pass is decided with the data pass of its segment, or in the
  segment's first slot when it has no data pass, from the present bits. These
  already hold every earlier data pass, because the next beat 0 is taken only
  after the last pass of the previous segment. A deeper port buffer must decide
  in the slot.
* A segment with no pass is dropped in its read slot, and that slot is free for
  a configuration read.
* The priority in a read slot is a configuration read that has waited 16
  cycles, then a pass, then a waiting configuration read. The stolen slot keeps
  the segment in the port register, which holds ``seg_ready`` low for that
  slot.
* The wait counts cycles from the edge at which the slice samples ``cfg_req``
  high. ``cfg_ack`` is registered at the classify edge of the read, which gives
  the 21-cycle bound. The slice takes a new request only after it has sampled
  ``cfg_req`` low.
* A configuration read passes classify and merge like a pass that changes
  nothing. It loads the forwarding register without a write or an event, so the
  forwarding select needs no exception for reads. A design in which reads do
  not load the forwarding register must leave them out of the select, or a
  later pass takes the record of another index.
* The forwarding register holds its contents when no pass merges, and the
  write-back register copies it at every odd edge. A fresh bit makes the SRAM
  write happen exactly once per pass.
* The selects are registered at the even edge. The forwarding select compares
  with the classify register and the write-back select with the write-back
  register.
* A pass issues only when the queue count plus the reservations, both before
  the edge, plus one is at most ``EVENT_QUEUE_DEPTH``. Full rate therefore needs
  at most ``EVENT_QUEUE_DEPTH`` - 2 queued events. With more, in-order segments
  also wait while the queue drains.
* The top raises ``cfg_req`` only after ``init_done``, because its register
  block answers ERROR before that.
* A replacement during an open stall ends the stall without STALL_END and drops
  its time.

Two further weaknesses of the rules were seen while the record model was
written. In release 1.1 a repeated one-byte zero-window probe of the same byte
is flagged WINDOW_STALLED only the first time, because the first probe moves the
edge although the receiver dropped it, and the later probes are flagged
RETRANSMIT. Release 1.2 holds a one-byte pass into a zero window instead (section
Data pass, review row TFA-R22). The hold is decided on the length alone, so it
also holds a one-byte segment that the receiver takes. When the window update
reaches the slice after the sender's next data, or the receiver takes a probe
and its acknowledgment arrives after the next segment, the segments after the
held byte are flagged OUT_OF_ORDER until an acknowledgment moves the edge past
it (the case of consecutive one-byte segments in section Results). Holding
every pass into a zero window would flag full-size segments in the same way
whenever the window update is late, so only one-byte passes are held. A reused
5-tuple with a new initial sequence number kept its
tag and was classified against the old edge; a SYN that ends beyond ``highest``
now creates the record again (section Data pass). A new connection whose initial
sequence number lies below the old one's is still classified against the old
record. The record model does not
distinguish SYN, so it does not cover that rule.
