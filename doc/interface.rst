========================
Menkalinan-TFA interface
========================

Menkalinan-TFA is seen from outside through four descriptor links from the port
parsers, one export link for event records, an AHB-Lite slave for configuration
and statistics, and the clock, reset and test pins. The slice ``tfa_slice`` has
its own ports inside the top, given in section Slice ports. Every width and field
position below is a constant of the package ``tfa_pkg``. The behaviour behind the
ports is given in the specification.


Top ports
=========

The ports of ``tfa_top`` are declared in the order clock and reset, the four
descriptor links, the export link, AHB-Lite and test. A budget is the largest
time that the logic outside may use, counted from the mean arrival of the clock
at the registers of the level, as an input delay for inputs and an output delay
for outputs. The smallest delay is 0 on every top port. Every port is driven by
``sg13g2_buf_4`` and loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget in func
   * - ``clk``
     - in
     - 1
     - core clock, 115 MHz
     - west
     -
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     - at most 8.695 ns to every flop that it clears
   * - ``descP_valid`` (P = 0 to 3)
     - in
     - 1
     - ``clk``
     - north, port P
     - 3.1 ns
   * - ``descP_ready``
     - out
     - 1
     - ``clk``
     - north, port P
     - 3.1 ns
   * - ``descP_data``
     - in
     - 212
     - ``clk``
     - north, port P
     - 3.1 ns
   * - ``exp_valid``
     - out
     - 1
     - ``clk``
     - south, east end
     - 3.9 ns
   * - ``exp_ready``
     - in
     - 1
     - ``clk``
     - south, east end
     - 3.9 ns
   * - ``exp_data``
     - out
     - 128
     - ``clk``
     - south, east end
     - 3.9 ns
   * - ``ahb_hclk``
     - in
     - 1
     - AHB clock, 100 MHz, asynchronous to ``clk``
     - west
     -
   * - ``ahb_hresetn``
     - in
     - 1
     - ``ahb_hclk``
     - west
     - 4.0 ns
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hmastlock``, ``ahb_hready``
     - in
     - 1 each
     - ``ahb_hclk``
     - west
     - 4.0 ns
   * - ``ahb_haddr``
     - in
     - 12
     - ``ahb_hclk``
     - west
     - 4.0 ns
   * - ``ahb_htrans``
     - in
     - 2
     - ``ahb_hclk``
     - west
     - 4.0 ns
   * - ``ahb_hsize``, ``ahb_hburst``
     - in
     - 3 each
     - ``ahb_hclk``
     - west
     - 4.0 ns
   * - ``ahb_hprot``
     - in
     - 4
     - ``ahb_hclk``
     - west
     - 4.0 ns
   * - ``ahb_hwdata``
     - in
     - 32
     - ``ahb_hclk``
     - west
     - 4.0 ns
   * - ``ahb_hrdata``
     - out
     - 32
     - ``ahb_hclk``
     - west
     - 4.0 ns
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1 each
     - ``ahb_hclk``
     - west
     - 4.0 ns
   * - ``test_mode``
     - in
     - 1
     - static within a mode
     - west
     - held at 0
   * - ``scan_en``
     - in
     - 1
     - scan clocks
     - west
     - held at 0
   * - ``scan_clk_top``, ``scan_clk_s0`` to ``scan_clk_s3``
     - in
     - 1 each
     - scan clocks, 50 MHz
     - west
     -
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``scan_clk_s0`` in test
     - west
     - 3.478 ns (40%)
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``scan_clk_top`` in test
     - west
     - 3.478 ns (40%)

In ``shift`` and ``capture`` every port has 8.0 ns (40% of the 20 ns shift
period) each way. There the top's ports count from ``scan_clk_top``, except
``scan_in``, which counts from ``scan_clk_s0`` because the chains enter slice 0
first. ``scan_en`` is held at 1 in ``shift`` and timed with 8.0 ns in
``capture``. ``rst_n`` is bounded by 12.0 ns in the test modes, where the tester
changes it with the clocks stopped.

The descriptor pins stand on the north edge in port order from west to east
(856 pins in all). The AHB outputs come from registers. ``ahb_hresetn`` is
released on an ``ahb_hclk`` edge and is timed as an AHB input. ``scan_out`` is
tied low until the chains are stitched. The mode settings of ``test_mode`` and
``scan_en`` and the scan clock waveforms are given in the specification, sections
Clocking and Test.


Descriptor link
===============

A descriptor transfers on a rising ``clk`` edge at which ``descP_valid`` and
``descP_ready`` are both 1. Nothing else is assumed of the parser. Every
descriptor that transfers is processed, whatever its protocol field.
``descP_ready`` is 0 while the core is in reset, while any slice has not finished
clearing its records and while CTRL.INGRESS_EN is 0. With CTRL.INGRESS_EN at its
reset value of 1, the first descriptor can transfer on the 1,032nd rising ``clk``
edge after the release of ``rst_n``. The release reaches the core and the slices
on the fourth edge (two synchronizer flops and two reset stages), ``init_done``
rises 1,023 edges later, and four register stages bring it to ``descP_ready``. In
``capture`` the reset roots pass ``rst_n`` itself, and the first descriptor can
transfer on the 1,028th rising edge of the scan clocks. ``descP_ready`` also
falls for one cycle after every transfer, so a port takes at most one descriptor
every two cycles, and it stays low while the port's queue of four descriptors is
full.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 211:180
     - ``src_ip``
     - IPv4 source address
   * - 179:148
     - ``dst_ip``
     - IPv4 destination address
   * - 147:132
     - ``src_port``
     - source port
   * - 131:116
     - ``dst_port``
     - destination port
   * - 115:108
     - ``protocol``
     - IP protocol, used only in the hash
   * - 107:76
     - ``seq``
     - sequence number
   * - 75:44
     - ``ack``
     - acknowledgment number
   * - 43:28
     - ``payload_len``
     - TCP payload length in bytes
   * - 27:12
     - ``window``
     - window field as received, unscaled
   * - 11:8
     - ``wscale``
     - shift count in force for this segment's window field, 0 to 14, 0 on SYN
       segments, 15 taken as 14
   * - 7:0
     - ``flags``
     - 7 CWR, 6 ECE, 5 URG, 4 ACK, 3 PSH, 2 RST, 1 SYN, 0 FIN


Export link
===========

An event record transfers on a rising ``clk`` edge at which ``exp_valid`` and
``exp_ready`` are both 1. Once ``exp_valid`` is 1, it stays 1 and ``exp_data``
holds its value until the transfer. ``exp_valid`` is 0 while the core is in reset
and until every slice has finished clearing its records. ``exp_ready`` may stay
low for any time. No record is lost or repeated, and the records of one slice
leave in the order of the passes that made them. The order between slices is
free.

With no other traffic and ``exp_ready`` held high, the record of a lone data pass
transfers 37 to 44 cycles after its descriptor, counted from the rising ``clk``
edge at which the descriptor transfers to the one at which the record transfers.
The record of a lone receiver pass (a pure acknowledgment that starts or ends a
stall) transfers 38 to 45 cycles after it. Each range is the sum of the stages
below, for slice s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - descriptor register, hash, ingress queue, crossbar grant, four crossbar
       beats and gearbox, to the first beat at the slice port
     - 13
   * - slice, from the first beat to ``evt_valid`` (specification, section
       Latency)
     - 6 or 7 for a data pass, 7 or 8 for a receiver pass
   * - merge node of the slice, then two cycles for each node further east, to
       the first beat on the link into the export
     - 1 + 2(3 - s)
   * - export buffer, from that beat to the transfer on ``exp_*``
     - 17

The slice's share depends on whether the first beat arrives in an even or an
odd cycle of its slot schedule, and it is the share that the specification
holds to a target of at most 8 cycles. The export buffer gathers the eight
beats into two words, writes each in a write turn, reads both back in the read
turns that follow and registers the record at the port. The slot schedules of
the slices and the turns of the export buffer start together at the release of
the reset, so the first beat of a lone record always meets the buffer in the
same turn, and its first word waits one cycle for its write turn. Neither the
port nor the crossbar arbiter changes the figure, because an idle arbiter grants
a request two cycles after it rises. For a data pass, slice 3 is the fastest,
with 37 cycles when the first beat arrives in an even cycle, and slice 0 the
slowest, with 44 when it arrives in an odd one.

Event record
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:120
     - flags
     - see the flag table below
   * - 119:118
     - slice
     - slice that made the event
   * - 117:116
     - port
     - ingress port of the segment
   * - 115:107
     - index
     - record index of the pass, {flow, direction of the stream}
   * - 106:104
     - zero
     -
   * - 103:88
     - length or window
     - ``payload_len`` for a data pass, ``window`` for a receiver pass
   * - 87:64
     - stall duration
     - microseconds on STALL_END, otherwise 0
   * - 63:32
     - sequence or acknowledgment
     - ``seq`` for a data pass, ``ack`` for a receiver pass
   * - 31:0
     - timestamp
     - TIME when the ingress registered the descriptor, in microseconds

.. list-table::
   :header-rows: 1

   * - Flag bit
     - Name
     - Set when
   * - 0
     - RETRANSMIT
     - the data is old, partly old or already held in a range
   * - 1
     - OUT_OF_ORDER
     - the data starts above the edge and is not a retransmission
   * - 2
     - WINDOW_STALLED
     - the data reaches beyond the receiver's scaled window
   * - 3
     - STALL_START
     - the receiver advertises a zero window
   * - 4
     - STALL_END
     - the receiver opens the window after a stall
   * - 5
     - NEW_CONN
     - a data pass created the record
   * - 6
     - REPLACED
     - the created record replaced one with another tag
   * - 7
     - RECEIVER_PASS
     - the event comes from a receiver pass

The exact conditions are given in the specification, section Classification. A
data pass event carries a subset of flags 0 to 2, or flag 5 alone or with flag 6.
A receiver pass event carries flag 7 with exactly one of flags 3 and 4.

From release 1.2 a one-byte data pass into a zero window moves neither the edge
nor the ranges. The events of a repeated zero-window probe of the same byte
therefore carry WINDOW_STALLED each time and not RETRANSMIT, as long as the
window stays zero and no acknowledgment covers the byte. In release 1.1 the
first probe moved the edge and every later one carried RETRANSMIT. A repeated
one-byte pass above the edge into a zero window likewise carries OUT_OF_ORDER
again where release 1.1 flagged RETRANSMIT. Each pass still makes one event, so
SLICE_EVENTS and EXPORT_RECORDS count as before.


AHB-Lite slave
==============

The slave takes a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are 1 (NONSEQ or SEQ). IDLE and BUSY transfers and cycles with
``ahb_hsel`` low get a zero-wait OKAY. ``ahb_hburst``, ``ahb_hprot`` and
``ahb_hmastlock`` are ignored, and each beat of a burst is served as a single
transfer. Accesses are 32 bits wide. A transfer of another ``ahb_hsize`` is
served as a word access to the aligned word, so a narrower write writes all 32
bits of ``ahb_hwdata``.

Every transfer crosses to the core domain, so the data phase holds
``ahb_hreadyout`` low for several cycles. For every register but REC_WORD the
core raises ``ack`` one cycle after its synchronized ``req`` rises, and the
transfer completes at most 6 ``ahb_hclk`` cycles plus 6 core cycles after the
edge that takes its address phase. When it follows another transfer at once,
the AHB side dropped the earlier ``req`` one ``ahb_hclk`` cycle before that
edge, and the earlier ``ack`` falls at most 3 core cycles later. The AHB side
sees the fall and raises ``req`` within 3 more ``ahb_hclk`` cycles, the core
raises ``ack`` 3 core cycles after that (2 for the ``req`` synchronizer and 1
for the ``ack`` register), and 4 ``ahb_hclk`` cycles pass from ``ack`` to the
completing edge (two synchronizer stages, the response register and the
sampling edge). At 115 MHz and 100 MHz the bound is 112.2 ns, so the data phase
has at most 10 wait states. A REC_WORD read waits for the slice and has the
longer bound of section Configuration read, and the first transfer after an
AHB reset waits until the slave is ready (below). The transfer then ends in one
of two ways:

* an OKAY response, with ``ahb_hreadyout`` 1 and ``ahb_hresp`` 0 for one cycle
  and the read data on ``ahb_hrdata``
* an ERROR response, with ``ahb_hresp`` 1 for two cycles and ``ahb_hreadyout`` 0
  in the first and 1 in the second

A transfer ends with ERROR when the core domain is in reset or any slice is still
clearing its records, whatever its address. This includes the first transfers
after a core reset. The outcome of a reset during a transfer is given in the
specification, section Resets during an access. ``ahb_hreadyout`` is 1 while
``ahb_hresetn`` is low. After ``ahb_hresetn`` rises, a transfer may start on the
next ``ahb_hclk`` edge and gets wait states until the slave is ready.


Registers
=========

Byte addresses are on ``ahb_haddr[11:0]``, and every register is 32 bits wide
and word aligned. An address not listed reads 0 and ignores writes, with OKAY. A
write to a read-only register is ignored with OKAY. Bits not listed read 0 and
ignore writes. Every register lives in the core domain and takes its reset value
on a core reset. An AHB reset changes none of them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
   * - 0x000
     - ID
     - RO
     - 0x54464101
   * - 0x004
     - CTRL
     - RW
     - 0x00000001
   * - 0x008
     - STATUS
     - RO
     - see below
   * - 0x00C
     - TB_DIV
     - RW
     - 0x00000072 (114)
   * - 0x010
     - TIME
     - RO
     - 0
   * - 0x020, 0x024, 0x028, 0x02C
     - PORT_SEGS0 to PORT_SEGS3
     - RO
     - 0
   * - 0x030, 0x034, 0x038, 0x03C
     - SLICE_EVENTS0 to SLICE_EVENTS3
     - RO
     - 0
   * - 0x040
     - EXPORT_RECORDS
     - RO
     - 0
   * - 0x080
     - REC_SEL
     - RW
     - 0
   * - 0x0A0 + 4w (w = 0 to 7)
     - REC_WORD0 to REC_WORD7
     - RO
     -

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Meaning
   * - ID
     - 31:0
     - ID
     - constant 0x54464101
   * - CTRL
     - 0
     - INGRESS_EN
     - 1 lets the ingress accept descriptors. When 0, every ``descP_ready`` is 0.
   * - STATUS
     - 0
     - INIT_DONE
     - every slice has cleared its records
   * - STATUS
     - 7:4
     - SLICE_INIT_DONE
     - bit 4 + s is the ``init_done`` of slice s
   * - TB_DIV
     - 15:0
     - TB_DIV
     - core cycles per microsecond minus one
   * - TIME
     - 31:0
     - TIME
     - timebase in microseconds since the core reset, wrapping
   * - PORT_SEGSp
     - 31:0
     - count
     - descriptors accepted at port p, wrapping
   * - SLICE_EVENTSs
     - 31:0
     - count
     - events that slice s delivered at its event port, wrapping
   * - EXPORT_RECORDS
     - 31:0
     - count
     - records transferred on ``exp_*``, wrapping
   * - REC_SEL
     - 8:0
     - INDEX
     - record index for REC_WORD
   * - REC_SEL
     - 10:9
     - SLICE
     - slice for REC_WORD
   * - REC_WORDw
     - 31:0
     - word
     - word w of the selected record (section Record words)

STATUS can only be read while every slice has finished clearing, because a read
before that ends with ERROR. A successful read therefore returns 0x000000F1.

Record words
------------

A read of REC_WORDw sends a configuration read of word w of record REC_SEL.INDEX
to slice REC_SEL.SLICE and completes when the slice answers. The word is taken
from the record and counters as the slice holds them after every pass of the
segments that it took before the read. This is the word map of
``tfa_pkg::cfg_word``. The meaning of each field is given in the specification,
section Records.

.. list-table::
   :header-rows: 1

   * - w
     - Bits 31:0
   * - 0
     - ``edge_seq``
   * - 1
     - ``highest``
   * - 2
     - {``r0_start``, ``r0_end``}
   * - 3
     - {``r1_start``, ``r1_end``}
   * - 4
     - {``window``, ``tag``}
   * - 5
     - {``stall_start[23:0]``, ``wscale[3:0]``, ``valid``, ``win_valid``,
       ``stall_active``, ``dir``}
   * - 6
     - {``retransmissions``, ``out_of_order``}
   * - 7
     - ``stall_time_us``

From release 1.2 the ``retransmissions`` counter in word 6 no longer counts
repeated zero-window probes, and ``out_of_order`` counts every repeat of a
one-byte pass above the edge into a zero window. While a probe is held, word 0
returns an edge that stays at or below the probe's sequence number, and word 1
returns a ``highest`` beyond it. The edge passes the byte when the sender sends it again
after the window opens or when the receiver acknowledges it.


Slice ports
===========

Every port of ``tfa_slice`` is timed on the slice's ``clk``. Each functional
port links to a register of the top (the gearbox for ``seg_*``, the merge node
for ``evt_*``, the configuration node for ``cfg_*`` and the reset stage for
``rst_n``). The budgets below are the largest delays outside the slice. The
smallest is -0.25 ns on every port, the insertion allowance between the levels.
In ``shift`` and ``capture`` every port has 8.0 ns each way. The budgets are
derived in the specification, section Slice port budgets.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Budget in func
   * - ``clk``
     - in
     - 1
     - north, west end of the logic column
     -
   * - ``rst_n``
     - in
     - 1
     - north, west end of the logic column
     - 2.6 ns
   * - ``test_mode``
     - in
     - 1
     - north, west end of the logic column
     - held at 0
   * - ``scan_en``
     - in
     - 1
     - north, west end of the logic column
     - held at 0
   * - ``scan_in``
     - in
     - 16
     - west
     - 3.478 ns (40%)
   * - ``scan_out``
     - out
     - 16
     - east
     - 3.478 ns (40%)
   * - ``seg_valid``, ``seg_first``
     - in
     - 1 each
     - north
     - 2.6 ns
   * - ``seg_data``
     - in
     - 96
     - north
     - 2.6 ns
   * - ``seg_ready``
     - out
     - 1
     - north
     - 2.6 ns
   * - ``evt_valid``
     - out
     - 1
     - north, east end
     - 2.6 ns
   * - ``evt_ready``
     - in
     - 1
     - north, east end
     - 2.6 ns
   * - ``evt_data``
     - out
     - 128
     - north, east end
     - 2.6 ns
   * - ``cfg_req``
     - in
     - 1
     - north, east end
     - 2.6 ns
   * - ``cfg_addr``
     - in
     - 12
     - north, east end
     - 2.6 ns
   * - ``cfg_ack``
     - out
     - 1
     - north, east end
     - 2.6 ns
   * - ``cfg_rdata``
     - out
     - 32
     - north, east end
     - 2.6 ns
   * - ``init_done``
     - out
     - 1
     - north, east end
     - 2.6 ns

``clk`` is the slice's domain clock from the top's clock mux. ``rst_n`` comes
from the top's last reset stage after the ``test_mode`` mux. It is asserted
asynchronously and released on ``clk``, and in the test modes it is the
``rst_n`` pin of the top, bounded by 12.0 ns. ``scan_out`` is tied low in the
RTL. ``init_done`` rises on exactly the 1,023rd rising ``clk`` edge after the
release of ``rst_n``, whether or not the clock ran during the reset. By then the
slice has cleared its 512 records and counters but for the last write, which takes
the next edge, before any pass can read (specification, section Record clearing).
It stays 1 until the next reset.

Slice beats
-----------

The ingress builds a reduced descriptor of 192 bits, which is {beat 0, beat 1} of
the slice port. The crossbar carries it in four 48-bit beats, beat k holding bits
191 - 48k down to 144 - 48k, and the gearbox turns them back into the two slice
beats.

.. list-table::
   :header-rows: 1

   * - Beat 0 bits
     - Field
   * - 95:88
     - flow (hash bits 9:2)
   * - 87
     - dir
   * - 86:71
     - tag (hash bits 25:10)
   * - 70:69
     - ingress port
   * - 68:61
     - flags
   * - 60:45
     - ``payload_len``
   * - 44:29
     - ``window``
   * - 28:25
     - ``wscale``, 0 to 14
   * - 24:0
     - zero

.. list-table::
   :header-rows: 1

   * - Beat 1 bits
     - Field
   * - 95:64
     - ``seq``
   * - 63:32
     - ``ack``
   * - 31:0
     - timestamp in microseconds

Segment protocol
----------------

A beat transfers on a rising ``clk`` edge at which ``seg_valid`` and
``seg_ready`` are both 1. A segment is always beat 0 with ``seg_first`` = 1 and
then beat 1 with ``seg_first`` = 0. The slice may hold ``seg_ready`` low between
the two beats. ``seg_ready`` is 0 while ``init_done`` is 0. A beat 1 that does not
follow a beat 0 is a protocol error, and its outcome is not specified. With no
contention the slice takes one pass every two cycles, so a segment with two
passes takes two read slots.

Event protocol
--------------

An event transfers on a rising ``clk`` edge at which ``evt_valid`` and
``evt_ready`` are both 1. Once ``evt_valid`` is 1, it stays 1 and ``evt_data``
holds its value until the transfer. The slice field of ``evt_data`` is 0, and
events leave in pass order.

Configuration read
------------------

The top raises ``cfg_req`` with ``cfg_addr`` and holds both until it sees
``cfg_ack``. ``cfg_addr[11:3]`` is the record index and ``cfg_addr[2:0]`` the word
of section Record words. The slice answers with ``cfg_ack`` high for one cycle
and ``cfg_rdata`` valid in the same cycle. The top drops ``cfg_req`` in the cycle
after ``cfg_ack``. The slice starts a new read only after it has seen ``cfg_req``
low, so it never answers one request twice.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``cfg_req``
     - ``cfg_addr``
     - ``cfg_ack``
     - ``cfg_rdata``
   * - 0
     - 1
     - address
     - 0
     -
   * - 1 to n - 1
     - 1
     - address
     - 0
     -
   * - n
     - 1
     - address
     - 1
     - word
   * - n + 1
     - 0
     -
     - 0
     -

The read takes the next free read slot of the slice. When 16 cycles pass without
one, the slice holds ``seg_ready`` low for one segment slot and serves the read in
that slot. A read never overtakes a pass of a segment that the slice has already
taken. Such a pass needs an event queue entry, and it waits for one while at least
``EVENT_QUEUE_DEPTH`` events of earlier passes are still in the slice, so the read
waits as long as ``evt_ready`` is held low. The pass takes its entry at the event
transfer after which fewer than ``EVENT_QUEUE_DEPTH`` such events remain.

``cfg_ack`` is 1 at most 26 cycles after the first rising edge at which
``cfg_req`` is 1, or after the rising edge of that event transfer when it comes
later. The bound is made of 16 cycles of waiting for a free slot, 2 cycles for
the stolen segment slot and 8 cycles through the read pipeline.

The returned word reflects every pass of the segments taken before the read, as
given in the specification, section Requests that meet.

At the top a REC_WORD read of slice s has a fixed bound while ``exp_ready`` is
held high from at least 16 core cycles before its address phase. It is counted
from the ``ahb_hclk`` edge that takes the address phase to the edge that completes
the transfer. The export buffer then never holds the chain, and a saturated merge
chain moves one beat per cycle. Each merge node takes a record from upstream and
one of its own slice in turn, so a record of slice 0 or 1 leaves at least once
every R = 64 cycles, of slice 2 every 32 and of slice 3 every 16. The slice stops
taking segments 16 cycles into the wait, and the segment it holds then has at most
two passes. Each can wait for an event queue credit, which returns one to two
cycles after a record of the slice leaves, so ``cfg_ack`` comes at most 26 + 2(R +
2) cycles after ``cfg_req`` (cycle n in the table above). The configuration path
adds 9 + 2s core cycles to the fourth answer beat and the ``ack`` register
(section Links along the north band) and the ``req`` synchronizer 2. When the
transfer follows another at once, the AHB side first waits for the earlier ``ack``
to fall, at most 3 core cycles and 2 ``ahb_hclk`` cycles. Raising ``req`` takes
one ``ahb_hclk`` cycle, and four more pass from ``ack`` to the completing edge
(two synchronizer stages, the response register and the sampling edge). The bound
is thus 6 ``ahb_hclk`` cycles plus 14 + 2s + 26 + 2(R + 2) core cycles. At 115 MHz
and 100 MHz it comes to the following, where the wait states are the ``ahb_hclk``
cycles of the data phase with ``ahb_hreadyout`` low.

.. list-table::
   :header-rows: 1

   * - Slice
     - R (cycles)
     - ``cfg_req`` to ``cfg_ack`` (cycles)
     - Core cycles in all
     - Bound
     - Wait states
   * - 0
     - 64
     - 158
     - 172
     - 1,555.5 ns
     - 154
   * - 1
     - 64
     - 158
     - 174
     - 1,572.9 ns
     - 156
   * - 2
     - 32
     - 94
     - 112
     - 1,033.8 ns
     - 102
   * - 3
     - 16
     - 62
     - 82
     - 773.0 ns
     - 76

With ``exp_ready`` held low the export buffer fills, the chain stops, and a read
of slice 0 can wait without bound behind a pass that has no queue credit.


Links along the north band
==========================

The merge nodes and the configuration nodes sit in the north band, one of each
over every slice's event pins, and the register block feeds the configuration
path from the west column. In release 1.0 they sat in a south band, with a
32-bit chain and 32-bit answers. Every link between two nodes is registered at both ends.

.. list-table::
   :header-rows: 1

   * - Link
     - Direction
     - Wires
     - Beats
   * - merge chain
     - east
     - 18: valid, 16 data, credit (west)
     - 8 per record, bits 127:112 first
   * - configuration request
     - east
     - 8: valid, 7 data
     - 2 per read
   * - configuration answer
     - west
     - 9: valid, 8 data
     - 4 per word, bits 31:24 first

A merge node holds a credit for each of the four entries of the input buffer at
the far end of its link, so the chain carries one beat per cycle, and a record
takes eight cycles. The export collects four beats into each 64-bit word of its
buffer, word 0 holding bits 127:64.

A configuration request is beat 0 {slice, index[8:4]} and then beat 1
{index[3:0], w} in the next cycle. Every node passes both beats east when the
slice lies further east, and the node of that slice raises ``cfg_req`` in the
cycle after beat 1. The node registers ``cfg_rdata`` at ``cfg_ack`` and sends it
west in the four following cycles. Nodes further west pass each beat on in the
next cycle, and the register block completes the read with the fourth beat.
From the cycle in which the register block takes a REC_WORD read to the cycle
of the fourth beat, a read of slice s takes 8 + 2s core cycles plus the cycles
from ``cfg_req`` to ``cfg_ack`` (section Configuration read). Serialization
accounts for four of them, one for the second request beat and three for the
later answer beats. One read is open at a time.


Release 1.2
===========

Release 1.2 changes one classification rule of the slice, given in the
specification, section Data pass. No port, register, field position or timing
budget changes. What an integrator sees is confined to the flags of repeated
zero-window probes, the record's retransmission and out-of-order counters and the edge read while a
probe is held (sections Event record and Record words). The slice was changed
by an ECO on its routed database, and the integration manual names the views
that change.
