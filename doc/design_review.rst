============================
Menkalinan-TFA design review
============================

The architecture was reviewed before design work by working concrete cases
through it: pin and wire counts against the floorplan, timing budgets across the
level boundary and the corners, the clock, reset and power plans, and the
design's own hazards. Each row below is a fault shown by such a case, with the
fix now in the specification or the reason for none, and the test or run that
covers it. Rows TFA-R11 to
TFA-R13 come from a second reading of the architecture. Rows TFA-R14 and TFA-R15
are counterexamples of the record model (the specification, section Model
checking), and row TFA-R16 was found while that model was written. Rows
TFA-R17 to TFA-R21 come from a reading of the release 1.1 changes (a south band
of 8 rows and sign-off's parasitics in the flow and the hand-off) against the
figures of release 1.0. Rows TFA-R22 to TFA-R25 come from a reading of the
release 1.2 change against the requirements and the released project, with
cases worked through the rule, the ECO and its sign-off, and row TFA-R26 from
release 1.2's sign-off of the top. Rows TFA-R27 to TFA-R30 come from a reading
of the architecture's release 1.3 changes (spare cells in the base layers, and
release 1.2's patches taken into the RTL, benches and record model) against the
project's checks and release 1.2's fix, and row TFA-R31 was found while the
spare cells were specified. Later changes
to the architecture are reviewed the same way and added here.

Runs of the slice and top testbenches are named by their ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TFA-R1
     - A merge chain of 64-bit beats, with its valid, ready, beat marker, slice
       number and the configuration path, needs about 89 wires at every cut of
       one slice width. A south band 25 um tall gives 118 raw tracks on Metal3
       and Metal5, about 79 after derating and straps, so the band does not
       route.
     - high
     - 16-bit beats, eight per record, one record every eight cycles against
       at most 11.9 M events/s at the workload. Configuration requests in two
       7-bit beats and answers in four 8-bit beats, 35 wires along the band in
       all. From release 1.1 both links run in the north band and there is no
       south band.
     - global route of the placed top, run record ``top_outline_1_1``: the
       35 wires fit the north band (worst cut 435 nets against 537 tracks);
       19 tracks over the derated capacity remain, single gcells, and stay
       open; detailed routing leaves no marker
   * - TFA-R2
     - A first beat in an odd cycle waits for its read slot. With the event
       formed after the merge stage and registered again at the port, a lone
       segment needs 8 cycles, and a 64-bit event port adds a ninth for the
       second half of the record. The target of 8 has no margin.
     - medium
     - The event is formed in the merge stage and enters the queue head or goes
       around an empty queue. The slice event port carries all 128 bits. The
       latency is 6 cycles from an even cycle and 7 from an odd one.
     - slice testbench run ``workload``, ``FIGURE slice_latency_cycles`` as the
       worst of both parities, held to at most 8
   * - TFA-R3
     - Four two-beat 96-bit crossbar paths put about 400 wires across the
       middle of the north band, most of its Metal3 and Metal5 tracks at a
       height of 130 um. A band tall enough to route them leaves the top's cells
       well under 55% utilization.
     - high
     - 48-bit paths of four beats, one segment every four cycles per slice, 4.8
       times the four ports' rate even when every flow goes to one slice. A
       gearbox above each slice feeds its two-beat port. Every top region is
       sized by its own cells at 55%.
     - cell areas of the first synthesis, the floorplan check of utilization,
       global route of the placed top, run record ``top_outline_1_1``: 9
       tracks over the derated capacity remain in the north band and stay
       open; the top's logic as a whole stands at 55.7% in release 1.1
       (49.5% in release 1.0, whose south band was held taller for its
       wiring)
   * - TFA-R4
     - TopMetal2 runs east to west, so a slice's current reaches it only
       through about 13 um TopMetal1 straps in the channels over about 1.1 mm.
       That drops about 0.55% with the SRAMs idle and over 1% when scan data
       toggles their enables, against a top share of 1.1%. The slice's own drop
       is far below its 0.5%.
     - medium
     - Share of 1.3% for the top and 0.3% for a slice, 1.6% in all at the
       workload's power. The SRAM wrapper holds its enables low while
       ``scan_en`` is 1. One full-width VDD and one VSS strap in every channel.
     - sign-off IR analysis in the shift and the functional workload at both
       levels
   * - TFA-R5
     - In shift the AHB domain takes ``scan_clk_top`` through a short tree in
       the west column (about 0.5 to 0.8 ns), while the top core's tree reaches
       the east column at about 2.2 ns. The registers of that phase spread over
       about 1.5 ns, more than the 0.8 ns window.
     - medium
     - The AHB tree is padded after its mux to the top core's mean insertion,
       and each phase is judged by its earliest and latest register.
     - the flat-timing script's table of the least and greatest insertion per
       phase and corner
   * - TFA-R6
     - The test bypass of the reset sat at the synchronizer, before the
       registered stages. In a random-fill shift the first 0 that enters a stage
       resets a whole slice, which then unloads zeros. In capture the tester
       cannot reset the slices at all.
     - high
     - A ``test_mode`` mux at the root of every reset tree, after the last
       stage.
     - shift simulation through every chain on the final netlists with random
       data, with a reset case in capture mode. Runs ``shift`` of the slice and
       top testbenches on the RTL.
   * - TFA-R7
     - AHB-Lite releases HRESETn on an HCLK edge, and the master may start a
       transfer on the next edge. A two-flop release holds the slave in reset
       for two more cycles with HREADYOUT high, so a write is lost and a read
       returns reset data.
     - high
     - ``ahb_hresetn`` resets the AHB domain directly and is timed as an AHB
       input. The handshake takes no new request after the reset until no stale
       acknowledge can remain.
     - top testbench run ``ahb_reset``, with a write and a read in the first
       cycle after ``ahb_hresetn`` rises, in mid-traffic. Run ``core_reset`` for
       the core side.
   * - TFA-R8
     - An AHB reset 5 ns after a write request rises clears the held address
       and data while the core's synchronizer still passes the request, so the
       core writes reset data to a reset address. A core reset 5 ns after a read
       acknowledge completes the read OKAY with cleared data.
     - medium
     - The request fields and the read data sit in holding registers that no
       reset clears. The specification gives the outcome of each reset at each
       step of the handshake.
     - top testbench runs ``handshake_core`` and ``handshake_ahb``, each reset
       applied at offsets from 0 to 20 ns after the request and after the
       acknowledge rise
   * - TFA-R9
     - With events written in cycle 6 and two events possible per segment, a
       queue of depth 4 admits two segments and then waits for the first to
       retire. That is about 250 to 330 segments per 1,000 cycles even for an
       in-order stream with an empty queue.
     - medium
     - One event record per pass, carrying all its flags. An entry is reserved
       only for a pass issued and not yet classified, and released at
       classification when the pass makes no event.
     - slice pipeline model at depth 4, slice testbench run ``depth`` and
       ``FIGURE slice_seg_per_kcycle`` at the chosen depth
   * - TFA-R10
     - At one segment every two cycles, passes take every read slot and their
       writes every write slot. The next free read slot never comes for a
       configuration read, ``ahb_hreadyout`` stays low and the fabric hangs.
     - medium
     - After 16 cycles without a free slot the slice holds ``seg_ready`` low for
       one segment slot and serves the read in it.
     - slice testbench run ``cfg_saturated``, with an assertion on the longest
       wait and the rate with and without reads
   * - TFA-R11
     - With the top's shift phase at 0 ns and slice 3 at 16 ns, the crossing
       from slice 3 to the top lands in the next shift cycle. The lockup latch
       then holds a bit of its own, so every chain is one bit longer than its
       flops. An unload repeats the last captured bit of slice 3 and a load of
       the defined length leaves its last bit behind.
     - high
     - Slices at 0, 4, 8 and 12 ns and the top with the AHB domain at 16 ns, so
       every crossing goes forward by 4 ns within one shift cycle.
     - shift simulation through every chain on the final netlists (to be
       built)
   * - TFA-R12
     - A request and its response on one connection share one record. The data
       of the response is compared against the sequence space of the request,
       so every response segment is flagged, and the window of one direction is
       applied to the data of the other.
     - high
     - One-way records keyed by flow and data direction, a data pass on the
       sender's record and a receiver pass on the opposite record, present bits
       to keep a one-way stream at one pass per segment.
     - slice testbench run ``bidir`` and top testbench run ``random``, with data
       from both sides of each connection
   * - TFA-R13
     - Out-of-order data more than 64 KB above the edge does not fit a 16-bit
       offset. Cut to 16 bits it marks the wrong bytes as seen. When the probe
       misses a segment, the hole is never filled, the edge stays where it is
       and every later segment of the stream is flagged OUT_OF_ORDER.
     - high
     - Offsets above 65535 are clipped, and a range that starts beyond is
       dropped, never cut. A receiver pass whose acknowledgment lies between
       the edge and the highest byte seen moves the edge to it.
     - slice testbench run ``far_ooo``
   * - TFA-R14
     - A record has a known window and the sender retransmits data wholly below
       the edge (data 1000 to 1300 seen, window 1000 from the receiver, then
       1000 to 1100 again). The difference end - edge, taken as unsigned, wraps
       to nearly 2\ :sup:`32`, so the retransmission is also flagged
       WINDOW_STALLED, whatever the window.
     - medium
     - WINDOW_STALLED also needs end > edge as a serial compare.
     - record model runs ``record`` (passes) and ``record-first-rules`` (fails
       as it must), and slice testbench runs ``random`` and ``passes`` checked
       against the reference model
   * - TFA-R15
     - The probe misses the tail of a stream but sees its acknowledgments. Every
       acknowledgment lies beyond ``highest``, so the edge stays behind. After
       2\ :sup:`31` bytes the serial compares change sign, every later segment
       is flagged RETRANSMIT and the edge never moves again.
     - medium
     - An acknowledgment beyond ``highest`` sets the edge and ``highest`` to
       it and empties both ranges (specification, section Receiver pass, step
       5). The record model passes with it.
     - record model run ``record``; slice testbench run ``far_ooo`` with
       directed cases (no, one and two ranges, and an acknowledgment at
       ``highest``)
   * - TFA-R16
     - A connection closes and a new one opens on the same 5-tuple with another
       initial sequence number. The record keeps its tag, so the new
       connection's data is classified against the old edge and reported as
       retransmitted or out-of-order. Restarting on any SYN that ends away from
       the edge would instead let a late copy of the old SYN wipe a live record.
     - medium
     - A SYN that ends beyond ``highest`` creates the record again, as a host
       takes a new SYN in TIME-WAIT; a SYN sent again or a late copy is a
       retransmission (specification, section Data pass).
     - slice testbench run ``passes`` with directed cases (restart above
       ``highest``, SYN below the edge, the same SYN again, a late copy of the
       first SYN, a restart during a stall)
   * - TFA-R17
     - A south band of 8 rows (30.24 um, 55.5% for the top's logic) offers
       about 97 tracks after the router's adjustments. Cutting only the
       configuration answers still leaves 58 wires and the 16 chain returns
       along it, 76% of supply, where release 1.0 already overflowed at 62%.
     - high
     - Cut the band's demand to about half of its 8-row supply: configuration
       requests and answers as beats, 16-bit merge-chain beats where the export
       rate holds, chain returns through the north band. Judge each cut
       against a per-cut table of demand by kind and supply by layer.
     - per-cut tables of the placed top (run records ``band_cuts_release_1_0``
       and ``top_outline_1_1``): at 8 rows the band's worst cut still carried
       130 nets against 97 tracks (511 tracks over), and the narrower links
       left the top's logic at 53.9%, so release 1.1 takes the fallback of
       row TFA-R18
   * - TFA-R18
     - Without a south band the north band may grow by 8 rows at most to stay
       at 55%, and the moved cells alone fill them, so the chain and
       configuration wires land on a band that already overflows by 5 tracks.
     - high
     - The same wire cuts and the same per-cut table apply to that floorplan.
     - global route of the placed top without a south band, run record
       ``top_outline_1_1``: with the narrow links the north band grows by 4
       rows, its worst cut carries 435 nets against 537 tracks, and 9 tracks
       over remain in it (19 over the whole top)
   * - TFA-R19
     - Lowering Metal3's adjustment in the band from 0.5 to 0.2 raises its
       8-row supply from about 97 to about 119 tracks and would clear the
       overflow with no change to the layout, so the measure itself moves.
     - medium
     - Judge with the adjustments of release 1.0. A changed adjustment in a
       band is accepted only with its reason and a detailed route of that band
       at its new height with no marker.
     - global routes of run record ``top_outline_1_1``, all with the
       adjustments of release 1.0; a lower Metal3 adjustment in the south
       band was tried once and not kept, so no adjustment changed
   * - TFA-R20
     - An extraction that matches the top's mean ``clk`` arrival within 20 ps
       can still read the ``scan_en`` trunk 0.70 ns optimistic in ``capture``
       and the slice's port paths 270 ps off, while the phase window is judged
       at its earliest and latest registers and the top's hold at the fast
       corner has only +0.063 ns.
     - medium
     - Hand off sign-off's own parasitics and read them in the phase,
       insertion and flat-timing tables. Correlate the flow's extraction with
       sign-off's at both levels and every corner on phase extremes, slice
       mean insertion, the ``scan_en`` trunk, port paths within 37 ps and hold
       slack.
     - correlation table of run record ``parasitics_correlation``; phase,
       insertion and flat-timing tables on sign-off's parasitics for release
       1.0 (same record) and release 1.1 (run record ``release_1_1``)
   * - TFA-R21
     - Each chain's top segment returns from slice 3 (x about 5,500 um) to its
       ``scan_out`` pin on the west edge. Metal1 to Metal5 are blocked over
       the slices, so a local stitch in the south band still leaves every
       return crossing every cut of one band.
     - medium
     - The returns run through the north band, among the top's own flops
       there, and are counted in that band's table.
     - per-cut table of the north band (run record ``top_outline_1_1``: 13
       to 38 scan nets at each cut, none below the slices); shift simulation
       through every chain on the final netlists (run record
       ``release_1_1``)
   * - TFA-R22
     - A late window update turns the sender's next segments into false
       events if every data pass into a zero window is held. With the edge at
       1000 and a window of 0, the receiver opens the window to 8192, but the
       two directions arrive on different ports and the slice takes the
       segments 1000 to 2460 and 2460 to 3920 before the update and 3920 to
       5380 after it. The edge stays at 1000, and the second and third
       segments are flagged OUT_OF_ORDER.
     - medium
     - Only a one-byte pass into a zero window is held. A longer segment is
       taken as in release 1.1, because a sender sends one only after it has
       seen the window open (specification, section Data pass).
     - slice bench run ``zero_window``, case groups ``update_order`` (both orders
       of a window update and the data after it) and ``counterexamples``; the
       record model's run ``record-hold-all``, which must fail; the
       specification, section Requests that meet
   * - TFA-R23
     - No fixed bound on a configuration read holds in every case. With
       ``exp_ready`` low for 2,000 cycles the export buffer fills and the merge
       chain stops. Slice 0's event queue fills and its held pass waits, so a
       read of slice 0 waits until ``exp_ready`` rises. An instrumented copy
       of release 1.1's RTL measured 93 cycles from ``cfg_req`` to
       ``cfg_ack`` against the bound of 26 with the chain saturated (top
       testbench run ``registers``, verification document, section Known
       gaps).
     - medium
     - The 26-cycle bound counts from the cycle in which the slice's held
       pass takes its event queue entry (interface specification, section
       Configuration read). The top has a second bound with
       ``exp_ready`` held high, derived from slice 0's share of a saturated
       chain. Both bounds are asserted.
     - assertions in every run of the patched slice and top testbenches; slice
       bench case group ``held_reads`` (run ``zero_window``), top bench runs
       ``ahb_reset,read_bound`` and ``answer_reset``
   * - TFA-R24
     - The integrator's views of the slice are to stay unchanged, but no check
       shows it. An ECO route that lets the router move neighbouring nets and
       the clock trunks shifts the insertion at the ports and breaks the count
       of rerouted nets.
     - medium
     - Only the nets that the patch touches are routed, with every other net
       held. The slice's port arcs in its three Liberty views are tabled
       before and after the ECO, and the integration manual states which views
       change. The top's ECO sign-off with the new slice views shows that the
       top still closes.
     - sign-off's frozen figure of rerouted nets with its goal in the slice's
       ECO configuration, the table of port arcs of release 1.2's run
       (integration manual, section Release 1.2), the top's ECO sign-off
   * - TFA-R25
     - One engineer could write the RTL term and the expected results alike. A
       term placed on the rebase advance that the receiver pass shares would
       keep the acknowledgment of a probe (edge 1000, ``highest`` 1001,
       acknowledgment 1001, window 0) from moving the edge, in the RTL and in a
       model written to match it, and every check would pass.
     - medium
     - The test patch is written from the specification apart from the RTL
       patch. Its new runs are seen to fail on release 1.1's RTL, and the
       locked testbench files stay unchanged beneath it. A directed run checks
       that the acknowledgment moves the edge.
     - case group ``acked_probe`` of slice bench run ``zero_window``, and the
       patched testbench on release 1.1's RTL with its failures recorded
       (verification document)
   * - TFA-R26
     - Release 1.2's top configuration never compared its layout with release
       1.1's. Its frozen table started from release 1.1's final top DEF, which
       is the ECO's final DEF byte for byte, and sign-off refuses a start that
       is the final layout itself. The top's bench, its two new runs and its
       GDS belong to the ECO, so the configuration needs a frozen check and
       goals of its own, and the top's release run failed without them.
     - medium
     - The frozen table starts from release 1.1's final top database (ODB), a
       separate file of the same layout, and keeps the netlist, placement,
       pins, pin order, outline and clock tree. Sign-off's OpenROAD cannot read
       the router's database schema (0.139 against its 0.129), so at release
       1.2.1's commit ``make eco-top`` read release 1.1's final top DEF into
       an OpenROAD database for it. Goals hold cells added,
       removed, resized and moved and nets rerouted at 0. ``make
       eco-top-kept`` gave the integration manual's comparison of the top's
       unchanged views in release 1.2.1.
     - sign-off's ``frozen`` check and its goals in the whole and release runs
       of ``tfa_top_eco`` (run record ``release_1_2_1``)
   * - TFA-R27
     - Spare flops with their clock, scan enable and reset tied fail the
       project's own checks. With the 40 such flops that the architecture
       first gave a slice, the stage check fails on its warning of unclocked
       registers, the floorplan and scan check fails its counts of ``scan_en`` loads and of chained flops, and
       the chain script stops on registers that are in no chain. No chain
       definitions are then written, and without them there is no shift
       simulation and no hand-off manifest.
     - high
     - A spare flop is a full member of its domain. It is a sink of its
       domain's clock tree, is stitched into the chain of its phase and has
       its reset pin on its domain's reset net, and only its data pin is tied
       (specification, section Spare cells). Every project script reads the
       spares, and the self-test of each has a case with a spare.
     - the stage check, the floorplan and scan check and the shift
       simulation on release 1.3's placed and final netlists, in release
       1.3's whole sign-off run (run record ``release_1_3``)
   * - TFA-R28
     - Folding release 1.2's bench patches into the benches changes seven
       locked files under ``tb/``. With the lock kept, release 1.3's lock check fails
       in CI and in every sign-off run. With the lock replaced before release
       1.2.1's run, that run fails its lock check. With the lock removed,
       nothing holds the benches.
     - high
     - Release 1.2.1 is signed off first. The locked testbenches are replaced
       with release 1.2's patched benches when release 1.3 starts, and an
       earlier release is signed off again from its own commit against the
       lock of its own time.
     - ``signoff lock`` in release 1.2.1's whole run (run record
       ``release_1_2_1``) and in release 1.3's whole sign-off run (run record
       ``release_1_3``)
   * - TFA-R29
     - Groups alone cannot carry the one fix that this block has needed.
       Release 1.2's fix in the record update loop took 96 two-input selects,
       15 gates for its term and about 113 buffers. In the architecture's
       first plan the six groups near the loop hold 6 selects and 6 buffers,
       and 96 selects built from NAND2 cells would take 288 of them, where the
       slice had 40. The loop's two 192-bit registers alone fill about
       51,000 um2 of placement area.
     - medium
     - Rows of 96 ``sg13g2_mux2_2`` and 32 ``sg13g2_buf_4`` stand among the
       forwarding and classify registers, and the term's gates and the other
       buffers come from the groups (specification, section Spare cells). The
       integration manual, section Spare cells, names the fixes that need new
       base layers.
     - the floorplan and scan check's spare counts and its distance from every
       record-loop register to the nearest select spare, in release 1.3's
       whole sign-off run (run record ``release_1_3``)
   * - TFA-R30
     - A spare flop whose clock or scan enable a metal-only fix joins later
       becomes a ninth load. The ``scan_en`` tree fills at least 98% of its
       leaves to the fanout of 8 and is dont_touch, and the clock tree's
       leaves are clustered at 8. In release 1.2, ``merge_record[67]`` and
       ``merge_record[90]`` failed sign-off's electrical check at a fanout of 9
       (run record ``slice_eco``).
     - medium
     - The spare flops' clock, scan enable and reset are connected before the
       trees are built, so the trees count them as loads, and a fix connects
       only a spare flop's data pin and output.
     - sign-off's electrical check and the stage check on release 1.3, in its
       whole sign-off run (run record ``release_1_3``)
   * - TFA-R31
     - The architecture gave a spare group one tie-low cell. The library's
       ``default_max_fanout`` is 8, and a group has 30 free inputs, so one tie
       would drive nearly four times its limit.
     - medium
     - Four ``sg13g2_tielo`` cells in every group, each with a tie net of its
       own, and three in every segment of the slice's select rows
       (specification, section Spare cells).
     - sign-off's electrical check and the floorplan and scan check's spare
       counts, in release 1.3's whole sign-off run (run record
       ``release_1_3``)
