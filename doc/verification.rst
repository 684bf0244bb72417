=============================
Menkalinan-TFA verification
=============================

Each level has its own testbench, which drives the ports of ``tfa_slice`` or
``tfa_top`` and checks every event record, record word and register against the
reference model in ``tb/model/tfa_model_pkg.sv``. A bench has twelve runs, each
named by its ``+test`` value and, for the random runs, its ``+seed``. A run
passes when its last line is ``BENCH PASS``. Sign-off runs both benches in
Verilator, and ``make sim-slice`` and ``make sim-top`` run them in the
simulator (``make sim-slice-verilator`` and ``make sim-top-verilator`` in
Verilator).

Testbenches
===========

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
   * - ``tfa_slice_tb`` (``tb/slice``)
     - ``workload``, ``shift``, ``collide``, ``cfg_saturated``, ``depth``,
       ``random`` with seeds 1 and 2, ``bidir,far_ooo``, ``stall``,
       ``ranges``, ``passes``, ``zero_window``
   * - ``tfa_top_tb`` (``tb/top``)
     - ``workload``, ``shift``, ``core_reset``, ``backpressure``,
       ``saturation,workload_one_slice``, ``registers``, ``random`` with
       seeds 1 and 2,
       ``ranges``, ``ahb_reset,read_bound``,
       ``handshake_core,handshake_ahb``, ``answer_reset``

A run named by several tests separated by commas runs them one after the other
in one simulation (sections Release 1.2 slice runs and Top runs of release
1.2). The slice's ``zero_window`` and the top's ``read_bound`` and
``answer_reset`` came with release 1.2's rule and were first run on release
1.2's patched copy of the benches. Since release 1.3 the benches carry release
1.2's patches, and these are ordinary runs like the others.

Release 1.2 slice runs
----------------------

Release 1.2 changes the data pass for a one-byte pass into a zero window
(specification, section Data pass). Its test patch of the slice bench changed
the reference model to that rule and added nine case groups. It was written
from the specification and the rule alone, without the RTL patch. Release 1.2
ran the patched bench on the patched RTL and on the RTL of release 1.1. Since
release 1.3 the bench and the RTL carry both patches.

Sign-off takes at most 12 runs per bench, and the 12 runs of release 1.1 already
fill that. The bench therefore takes a comma-separated list in
``+test`` and runs the named tests one after the other in one simulation. Before
each test after the first, the bench lets go of the ports, builds its model and
random generators afresh from the seed and the test's own name, and resets the
slice, so that every test runs as it does alone. ``+test=zero_window`` stands for
the nine case groups in the order of the table below. The twelve runs, the
same as in release 1.2, are these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Tests
   * - ``workload``, ``shift``, ``collide``, ``cfg_saturated``, ``depth``,
       ``stall``, ``ranges``, ``passes``
     - one each, as in release 1.1
   * - ``random`` with seeds 1 and 2
     - ``random``
   * - ``bidir,far_ooo``
     - ``bidir``, then ``far_ooo``
   * - ``zero_window``
     - the nine case groups

In the run list of ``make sim-slice`` and in sign-off's plusargs the shared run
is the word ``bidir,far_ooo``, which is passed unchanged to ``+test``. A group
can still be run alone by its name. The error limit of 20 holds for a whole run, so a test that reaches it
ends the run, and the tests after it in the list are not run.
Flip-flops of the slice without a reset keep what the test before left in
them, where a run of its own starts them unknown, so a fault that shows only from
unknown start values is seen in the first test of a run alone.

Every directed case is sent twice: once with three idle cycles before each
segment and the record read after each step, and once back to back with
``evt_ready`` toggling in long stretches. A case states its own events, edge,
highest, ranges and counters, and the bench checks every event and record word
against the model as well. The receiver's segments come through another port than
the data.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Group
     - Cases
   * - ``probes``
     - Four probes of the byte at the edge of a zero window, each WINDOW_STALLED
       and never RETRANSMIT, with an empty list, with a range from offset 1 that
       an edge advance would take, and with the edge at ffffffff. One-byte
       passes to a record that has seen no window move the edge. Then 700 random
       segments on eight connections with mostly zero windows, one-byte and SYN
       passes at, below and above the edge, and acknowledgments of edge + 1,
       checked against the model.
   * - ``acked_probe``
     - The rule's second worked case. With the edge at 1000, a probe leaves edge
       1000 and highest 1001, and an acknowledgment of 1001 with the window still
       0 moves the edge to 1001. The same with a range from offset 1, which the
       acknowledgment takes along. A second probe is taken the same way, an old
       byte is a retransmission, and the window opens for in-order data.
   * - ``closed_window``
     - Passes longer than one byte into a zero window, taken as in release 1.1:
       in order (1,460 and 2 bytes), partly old, and one payload byte with FIN
       (L = 2). Out-of-order data with one-byte passes above the edge, touching
       its range and inside it, which leave the list as it was, and a two-byte
       pass that extends the range.
   * - ``scaled_zero``
     - Zero windows with the scales 7, 14 and 0 hold the probe. A window of 1
       with the same scale then lets one byte through without an event, and one
       byte more than it allows is stalled and taken.
   * - ``old_probe``
     - One-byte passes below the edge (RETRANSMIT only) across the sequence
       wrap. Partly old passes of two bytes made of payload, FIN or SYN. A SYN of
       L = 1 at the edge that ends below highest (WINDOW_STALLED, nothing moves),
       and others below the edge, inside a range and touching it. A SYN of L = 1
       that ends beyond highest restarts the record, and one of another tag
       replaces it, after which one-byte passes move the edge again.
   * - ``reopen``
     - The window reopens after a probe that the receiver did not take, with the
       probe taken by the acknowledgment that opens it, to a window smaller than
       the next segment before closing again, and after a probe above the edge,
       which leaves no range.
   * - ``update_order``
     - The rule's first worked case, with edge 1000 and a zero window, a window
       update to 8192 and the segments [1000, 2460), [2460, 3920) and
       [3920, 5380). The update comes after the second segment in one order and
       before the first in the other. Both orders end at edge and highest 5380
       with no range and no OUT_OF_ORDER.
   * - ``held_reads``
     - Twelve configuration reads behind an event queue full of probe events,
       while ``evt_ready`` is held low for up to 400 cycles, each held to the
       read bound below.
   * - ``counterexamples``
     - The record model's four counterexamples (specification, section Model
       checking), pass by pass with the flags and records given there: the held
       longer segment, the probe that moves the edge, the repeated probe below
       the range [2, 4), and the consecutive one-byte segments. Sequence numbers
       are absolute, and every acknowledgment is a pure acknowledgment with
       wscale 0. The spaced case reads edge, highest and ranges after every pass,
       and both cases read all eight words at the end.

Each expectation of the four counterexamples was worked again from the
specification's sections Data pass, Range list and Receiver pass before it was
encoded, and none contradicts them. The last case shows a weakness of the rule
rather than a fault. Its second one-byte segment, one byte above the edge, is
held as well, so it is flagged OUT_OF_ORDER and WINDOW_STALLED, leaves no
range, and the edge passes it only with the acknowledgment of 1007. The case
checks this as the rule states it.

A one-byte pass is never partly old. It lies wholly below the edge, starts at
the edge or starts above it, and ``old_probe`` covers the three. The partly old
cases of the rule are therefore passes of two bytes or more, which the rule leaves
as they were.

The groups of ``zero_window`` and the tests of ``bidir,far_ooo`` print the same
notes as their runs of their own (segments, events, reads, cycles and read
waits), line for line. A copy of the reference model that flags OUT_OF_ORDER only
60,000 bytes or more above the edge failed ``bidir`` and ``far_ooo`` alone with
the same messages as in ``bidir,far_ooo`` and ``far_ooo,bidir``. That copy was
not committed.

On the RTL of release 1.1, the patched bench failed ``zero_window`` and the two
``random`` runs and passed the other nine (release 1.2's run of the patched
bench on the RTL of release 1.1). ``zero_window`` reaches the error limit in
its first group, so the first message of every other group was taken from a run
of that group alone. ``update_order`` passes there, because release 1.1 already
takes passes longer than one byte into a zero window. It fails when the rule is
applied to every length (mutant table below).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run or group
     - First message on the RTL of release 1.1
   * - ``probes``
     - repeated probes, kind 0, spaced: record 64 word 0 read 00010402,
       expected 00010401
   * - ``acked_probe``
     - acknowledged probe, kind 0, spaced: record 128 word 0 read 000003e9,
       expected 000003e8
   * - ``closed_window``
     - data into a zero window, kind 1, spaced: record 196 word 0 read 00040004,
       expected 00040003
   * - ``scaled_zero``
     - event 3: got flags=01 (RETRANSMIT) for the repeated probe, expected
       flags=04 (WINDOW_STALLED)
   * - ``old_probe``
     - old probes and syn, kind 0, spaced: record 320 word 0 read 00000003,
       expected 00000002
   * - ``reopen``
     - window reopens, kind 0, spaced: record 384 word 0 read 00050002,
       expected 00050001
   * - ``held_reads``
     - event 5: got flags=01, expected flags=04, as in ``scaled_zero``
   * - ``counterexamples``
     - record model counterexample 1, spaced: record 32 word 0 read 000003ef,
       expected 000003ee. Each of the four cases fails in its spaced form before
       the error limit ends the run.
   * - ``random``, seed 1
     - record 120 word 0: read b8a741e6, expected b8a741e5
   * - ``random``, seed 2
     - event 1319: got flags=05, expected flags=04

The mutants below were made by hand on scratch copies of the patched RTL, after
the runs were written, in the term that marks a one-byte pass into a zero window
and in its use. Each copy was run in the simulator with the earlier list of
twenty runs, in which every group but ``counterexamples`` was a run of its own.
They were not run again with the twelve runs or with ``counterexamples``. Every
group named below now fails ``zero_window``.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Mutant
     - Change
     - Failing runs and groups
   * - L = 1 dropped
     - every pass into a zero window is held
     - ``probes``, ``closed_window``, ``old_probe``, ``update_order``,
       ``workload``, ``shift``, ``collide``, ``random`` (both seeds)
   * - ``win_valid`` dropped
     - a one-byte pass to a record that has seen no window is held
     - ``probes``, ``old_probe``, ``shift``, ``random`` (both seeds),
       ``ranges``
   * - window test dropped
     - every one-byte pass to a record with a window is held
     - ``probes``, ``scaled_zero``, ``reopen``, ``shift``, ``random`` (both
       seeds)
   * - term on the receiver pass
     - the receiver pass's edge advance is also gated by the term
     - none, because a receiver pass reaches the merge stage with length 0, so
       the term is 0 there and the mutant is equivalent
   * - record's zero window on the receiver pass
     - the receiver pass's edge advance is gated by ``win_valid`` and window 0
       of the record
     - ``probes``, ``acked_probe``, ``reopen``, ``random`` (both seeds)
   * - new zero window on the receiver pass
     - the receiver pass's edge advance is gated by its own window of 0
     - ``probes``, ``acked_probe``, ``shift``, ``collide``, ``random`` (both
       seeds)
   * - term inverted
     - every pass but a one-byte pass into a zero window is held
     - all twenty runs
   * - edge only
     - the range insert is not gated
     - ``probes``, ``closed_window``, ``old_probe``, ``reopen``
   * - ranges only
     - the edge advance is not gated
     - ``probes``, ``acked_probe``, ``closed_window``, ``scaled_zero``,
       ``old_probe``, ``reopen``, ``held_reads``, ``random`` (both seeds)

Configuration read bound
~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification, section Configuration read, counts the 26-cycle
bound from the first edge with ``cfg_req`` at 1, or from the event transfer that
gives a waiting pass its queue entry when that comes later. The slice bench holds
every read of every run to it and fails the run on a longer wait. It finds the
transfer at the slice's ports alone. From the model it counts the events of taken
segments that have not yet been transferred, and the events of the last pass of
the last segment taken. No further segment is taken while that pass waits. While
a read waits and at least ``EVENT_QUEUE_DEPTH`` events of earlier passes are
outstanding, the pass cannot hold an entry, and the transfer after which fewer
remain gives it the entry. ``held_reads`` fails when a read made after the slice
has stopped taking segments, behind a queue held for more than 40 cycles, is not
seen to wait for such a pass. The check replaces the bench's earlier one, which
held only the reads of ``cfg_saturated`` to 26 cycles from the request.

The check was seen to fail on two bad inputs. A copy of the RTL with the slot
wait raised from 16 to 24 cycles failed ``cfg_saturated`` (a read answered 29
cycles after the request), and a copy of the bench that never found the entry
failed ``held_reads`` (a read answered 300 cycles after the request).

Each test prints its longest wait so counted, its longest wait from the request
and the number of reads that waited for a held pass, so a run of several tests
prints these for each. The figures below come from release 1.2's run of the
twelve runs on its patched copy in the simulator, and each test gave the same
figures in its run of its own. The same twelve runs were started in Verilator
with ``make sim-slice-verilator`` in that patched copy, as sign-off runs them,
but the build was stopped at a 25-minute limit while the compiler was still on its
largest generated file (18.2 MB, 24 minutes on it), so no Verilator run of the
patched bench has a result. An earlier build of the patched bench was stopped still
compiling at 50 minutes, and the build of the release 1.1 bench alone took 35
minutes on the same machine.

.. list-table::
   :header-rows: 1

   * - Test
     - Longest wait
     - Longest from the request
     - Reads behind a held pass
   * - ``workload``
     - 6
     - 6
     - 0
   * - ``shift``
     - 8
     - 8
     - 0
   * - ``collide``
     - 6
     - 6
     - 0
   * - ``cfg_saturated``
     - 22
     - 22
     - 0
   * - ``depth``
     - 6
     - 6
     - 0
   * - ``random``, seed 1
     - 13
     - 88
     - 25
   * - ``random``, seed 2
     - 14
     - 96
     - 13
   * - ``bidir``
     - 6
     - 6
     - 0
   * - ``far_ooo``
     - 6
     - 6
     - 0
   * - ``stall``
     - 9
     - 26
     - 1
   * - ``ranges``
     - 6
     - 6
     - 0
   * - ``passes``
     - 8
     - 24
     - 2
   * - ``probes``
     - 7
     - 20
     - 1
   * - ``acked_probe``
     - 6
     - 6
     - 0
   * - ``closed_window``
     - 7
     - 20
     - 1
   * - ``scaled_zero``
     - 6
     - 6
     - 0
   * - ``old_probe``
     - 6
     - 6
     - 0
   * - ``reopen``
     - 8
     - 8
     - 0
   * - ``update_order``
     - 6
     - 6
     - 0
   * - ``held_reads``
     - 10
     - 392
     - 6
   * - ``counterexamples``
     - 6
     - 6
     - 0

Mutation runs
=============

Sign-off's mutants check draws 30 mutants over all modules of a level and 20
more in its control logic, from a fixed seed, and counts a mutant as caught when
a run of the level's bench fails or hangs. A mutant that a proof shows to change
no output is replaced by another draw. The check passes at 85% over all modules
and 70% in control logic.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Slice, all / control
     - Top, all / control
   * - Whole sign-off (run record ``rtl_freeze_signoff``)
     - ``9f196cd``, top again at ``c5d92c3``
     - 30 of 30 / 19 of 20
     - 27 of 30 / 16 of 20
   * - ``signoff run ... --only design,bench,mutants``, both levels side by
       side
     - ``0e688a6``
     - 29 of 30 / 19 of 20
     - 27 of 30 / 16 of 20
   * - ``signoff run ... --only design,bench,mutants``, slice again
     - ``5d204ea``
     - 30 of 30 / 19 of 20
     - not run
   * - ``signoff run ... --only lock,design,bench,mutants,coverage``, top
       with the narrow merge chain and configuration links
     - ``f1699d1``
     - not run
     - 27 of 30 / 16 of 20
   * - Whole sign-off of the ECO configurations on the patched RTL and
       benches (run record ``release_1_2``)
     - ``6397a23``
     - 29 of 30 / 19 of 20
     - 27 of 30 / 16 of 20
   * - ``signoff run ... --only lock,design,bench,mutants,coverage``, top
       with the mended merge node
     - ``1e1d4c6``
     - not run
     - 27 of 30 / 16 of 20
   * - Whole sign-off of release 1.3.1 (run record ``release_1_3_1``)
     - ``908b9b6``
     - 29 of 30 / 19 of 20
     - 27 of 30 / 16 of 20

The second and third runs draw the same mutants. In the second run the slice's
mutant 29 was left a survivor, because its proof reached its time limit while
the top's run shared the machine. In the third the proof ended in 15.4 s and
found the mutant equivalent, and mutant 31 was drawn in its place and failed the
run ``stall``. Two control mutants of the slice that had survived an earlier run
of the same draw are caught since the slice bench checks the clearing count and
resets with the clock stopped. Mutant 91 (the clearing starting one slot late)
fails the run ``stall``, and mutant 106 (the event register without reset) fails
the run ``shift``.

The fourth run draws again wherever the merge nodes, the export and the
configuration path changed, so the top's mutants from 94 on are not those of
the earlier runs. The earlier survivor 93 (the load condition of the request
registers in ``tfa_regs``) no longer exists, the arbiter's ``holdoff`` survivor is
now 94, and mutant 103 in ``tfa_export`` is new. The same run reached 98.5% of
the RTL's lines and 97.6% of its branches, against 98.5% and 97.5% for
release 1.0, and left the same ten points uncovered.

The run on ``1e1d4c6`` draws again where the merge node changed. The export
buffer's clock survivor is now 12 and slice 1's reset stage 16, the export's
write-slot mutant 103 is caught by ``random`` with seed 2, and 102 is new
(section Surviving mutants).

Surviving mutants
=================

Every survivor was worked through from the RTL against the stimulus that the
specification allows. That covers traffic, each reset alone and in mid-traffic,
a reset with the clocks stopped, an access in the first cycle after a reset, and
the test modes. Each was also simulated as a mutated copy of the RTL beside the
true RTL under all twelve runs of its level's bench (``make mutant-lockstep``).
Both designs take the same inputs, and every output port of the two is compared
every 0.5 ns. At commit ``5d204ea`` no survivor changed any output in any run.
The top's survivors of the fourth run were simulated again at commit
``f1699d1``, and none changed any output in any run. The slice's were not run
again, because neither the slice's RTL nor its bench has changed since. The bad
input of ``make mutant-lockstep-selftest``, an identification word one bit off,
showed as mismatches on ``ahb_hrdata`` in ten of the twelve top runs at both
commits.
The lockstep covers only what the benches drive, and the reasons in the tables
below cover the rest. For mutants 16 and 25 of the top, a short simulation of
``tfa_clock_ctrl`` beside its mutated copy, with a reset pulse between two clock
edges and one that spans edges, gave the reset edges stated in the table.

In the RTL ``scan_out`` is tied low, so no mutant can show through the scan
chains at this level. None of the survivors changes a port under any stimulus
that the specification allows, so no test at its own level can catch it, and no
test was added for them.

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 6 18 18 29 29

   * - Mutant
     - Place
     - Mutation
     - Behaviour it changes
     - Why no port shows it
   * - 29 (all)
     - ``tfa_slice_merge``, line 190
     - ``has1`` stuck at 1 in ``inside1``
     - With no second range (``end1`` = 0), a data segment that ends exactly at
       the edge is also found inside range 1.
     - ``inside1`` is read only by ``retransmit``. A segment that ends at the
       edge has ``merge_point_after_edge`` at 0 and is a retransmission in the
       true design as well. The mutant is equivalent, and sign-off proves it so
       when its proof ends within its time limit (section Mutation runs).
   * - 93 (control)
     - ``tfa_slice_scheduler``, line 359
     - ``reading_second`` never reset
     - After a reset the read stage's second-beat flag keeps its old value until
       the next clock edge.
     - Every use of the flag (``cancel``, ``pass_base``, ``pass_time``) is
       qualified by ``reading_valid``, which resets, and the classify registers
       load only with ``pass_valid``. The flag is loaded on every edge, so it is
       fresh on the first edge at which ``reading_valid`` can be 1 again. This
       holds after a reset with the clock stopped too.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 6 18 18 29 29

   * - Mutant
     - Place
     - Mutation
     - Behaviour it changes
     - Why no port shows it
   * - 12 (all)
     - ``tfa_sram_256x64``, line 20, in ``u_export.u_buffer``
     - clock inverted at pin ``A_CLK``
     - The export buffer's SRAM makes each access on the falling ``clk`` edge,
       half a cycle after the registers that drive its pins load, instead of on
       the next rising edge.
     - Every SRAM pin comes straight from a register that changes only on the
       rising edge, so the falling edge sees the values that the next rising
       edge would see. Reads take every other slot, and the slot between is a
       write or idle, during which the SRAM model holds ``A_DOUT``, so the read
       data is still in place at the rising edge that takes it. Only the timing
       changes, and that shows in static timing of a netlist, not at the RTL
       ports. A reset between the two edges can let one more access through.
       Its write goes to a slot that is written again before it is read,
       because the reset clears the buffer pointers, and its read data is never
       taken. In capture the access can fall before the capture edge, which
       only the stitched chains could show.
   * - 16 (all)
     - ``tfa_reset_stage``, line 13, in ``u_clock_ctrl.u_slice1_reset``
     - ``stage2_n`` never reset
     - Slice 1's reset in ``func`` no longer falls with ``rst_n``. It falls after
       the first slice clock edge with ``rst_n`` low, or after the first edge
       after the release when no edge came during the reset. The release comes
       on the same edge as in the true design. In the test modes the reset root
       passes ``rst_n`` itself, so nothing changes there.
     - In the one edge that slice 1 runs longer, the core domain is already in
       reset. The gearbox of slice 1 offers no beat, and its merge node and
       configuration node drop what slice 1 sends. What slice 1 writes to its SRAMs in that
       edge is overwritten by the record clearing before any pass can read it.
       The release, and with it ``init_done`` and the count of edges to a ready
       port, is unchanged.
   * - 25 (all)
     - ``tfa_reset_sync``, line 10, in ``u_clock_ctrl.u_reset_sync``
     - ``stage2`` never reset
     - ``rst_sync_n`` no longer falls with ``rst_n``. Every reset stage still
       clears from the pin, so every domain enters reset at once. When no core
       clock edge comes during the reset (a pulse between edges, or ``clk``
       stopped), the stale 1 passes through the stages. Every domain is then
       released after the second edge, held again after the third and released
       after the fourth, as in the true design.
     - In the one cycle out of reset the slices have only started clearing and
       ``init_done`` is 0, so ``descP_ready``, ``exp_valid`` and ``core_ready``
       stay low. The core's ``req`` synchronizer has restarted, so no AHB
       request is taken. Everything done in that cycle is reset again, and the
       final release is on the same edge. With an edge during the reset the
       synchronizer output is 0 at the release, as in the true design. The test
       modes bypass the stages.
   * - 91 (control)
     - ``tfa_slice_scheduler``, line 155, in ``u_slice1.u_scheduler``
     - the first three terms of ``cancel`` stuck at 0
     - A pass issued on a segment's first beat is no longer cancelled and issued
       again when the second beat has not arrived two cycles later.
     - The gearbox offers a segment only when all four crossbar beats are in
       and puts beat 1 on the port in the cycle after beat 0 is taken. The slice
       keeps ``seg_ready`` at 1 while it holds a first beat without its second,
       so beat 1 is always taken in the next cycle and ``cancel`` never rises
       inside the top. Sign-off's coverage of the top lists the branches under
       ``if (cancel)`` as never taken. The slice's port allows a gap between the
       beats (interface specification, section Segment protocol). The same
       mutation in the slice alone fails the slice bench in the runs
       ``shift``, ``random`` (both seeds) and ``passes``, where events carry
       the sequence number and time of a second beat that had not arrived
       (``make mutant-lockstep-alone`` at commit ``5d204ea``).
   * - 94 (control)
     - ``tfa_xbar_arbiter``, line 55, in ``u_crossbar.u_arbiter3``
     - ``holdoff`` never reset
     - A reset no longer clears the count that keeps slice 3's grants four cycles
       apart. It goes on counting down from its last value, at most 3, on each
       edge.
     - After any reset no request reaches the arbiter until every slice has
       raised ``init_done``, 1,023 edges after the release, because every
       ``descP_ready`` is low until then. By that time the count is 0 in both
       designs.
   * - 102 (control)
     - ``tfa_slice_scheduler``, line 143, in ``u_slice2.u_scheduler``
     - the index compare of ``reverse_present`` inverted
     - A segment whose first beat arrives in the cycle after a data pass was
       issued sees the reverse record as present whenever the issued pass was
       for another record, and as absent when the issued pass created the
       reverse record itself.
     - The second case needs a data pass that creates a record issued in the
       cycle before the first beat of the reverse direction's segment with
       ACK, at the same slice. At the top both segments come through one
       gearbox, one beat a cycle, so they must wait together in its two slots
       while the slice holds ``seg_ready`` low, with the first beat of the
       creating segment in an odd cycle. Every run of the top bench passes
       with the mutant (sign-off's mutation run), and the bench is the
       specification's locked bench, so no top test was added. In the first
       case the present bit is 0, so the index holds no valid record, and the
       extra receiver pass changes nothing but the slot that it takes. The same mutation in the slice alone
       fails the slice bench in the runs ``collide``, ``cfg_saturated`` and
       ``depth`` in Verilator (``make mutant-lockstep-alone``), and in the
       simulator also in ``random`` (both seeds) and ``zero_window``, so it is
       a gap of the top bench, not an equivalent mutant.
   * - 111 (control)
     - ``tfa_ingress``, line 279, in ``u_ingress1``
     - ``beat_index[1]`` forced to 0 while the source is idle
     - None in any reachable state.
     - ``beat_index`` is 0 whenever the source is idle. It resets to 0, and the
       send state returns to idle only on the edge at which ``beat_index`` wraps
       from 3 to 0. Sign-off's proof on the whole top did not decide it within
       its limit, so the mutant stays a survivor.


Known gaps
==========

The top bench checks every record word that a read returns and fails a
transfer that waits more than 5,000 ``ahb_hclk`` cycles, but it holds record
reads to no latency. With the 16-bit merge chain the chain is saturated for a
while in some runs, and a record read then waits with a pass of its slice for an
event queue credit (interface specification, section Configuration read). The
longest AHB wait that the bench prints per run, in Verilator, is given below for
release 1.0, for the narrow configuration path alone and for both changes.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0
     - ``55c86d7``
     - ``f1699d1``
   * - ``workload`` and the runs without reads beside traffic
     - 23
     - 26
     - 26
   * - ``saturation``
     - 26
     - 35
     - 40
   * - ``registers``
     - 23
     - 36
     - 97
   * - ``random``, seed 1
     - 38
     - 37
     - 70
   * - ``random``, seed 2
     - 23
     - 27
     - 75
   * - ``ranges``
     - 54
     - 41
     - 75

The three extra ``ahb_hclk`` cycles in the first row are the four core cycles of
serialization. An instrumented copy of the RTL, which was not kept, measured the
slice's own time from ``cfg_req`` to ``cfg_ack``. Its longest was 46 cycles in
release 1.0 (run ``ranges``), 28 with the narrow configuration path alone and 93
at ``f1699d1`` (run ``registers``, slice 0, which gets the smallest share of a
saturated chain). The
26-cycle bound of the interface specification is therefore exceeded in
release 1.0 already, and more often with the 16-bit chain. Release 1.2 counts
the slice's bound from the event transfer that gives a waiting pass its queue
entry when that comes after the request, and the slice bench holds every read to
it in that form (section Configuration read bound). The top bench holds every
record read with ``exp_ready`` high to a second bound of its own (section Top
runs of release 1.2).

No top run resets the core while a configuration answer is on its way, because
the reads beside traffic are stopped before every core reset and the handshake
runs reset the core during register accesses. A lost reset on the beat counters
of the configuration path (``rsp_beat`` in ``tfa_regs`` and ``answer_beat`` in
``tfa_cfg_node``) would put every later answer out of step, and the benches would
not see it. None of these was drawn in the fourth run. This holds for release
1.1's benches. Release 1.2 adds the run ``answer_reset`` (section Top runs of
release 1.2).

Top runs of release 1.2
-----------------------

Release 1.2's test patch of the top bench closes both gaps. It adds the runs
``read_bound`` and ``answer_reset`` and holds record reads to a latency bound in
every run. Since release 1.3 the bench carries the patch. ``make sim-top`` runs
its twelve runs in the simulator, and ``make sim-top-verilator`` runs them in
Verilator as sign-off runs them.

Sign-off takes at most twelve bench runs per configuration, so the fifteen
tests of the bench share twelve runs. A ``+test`` value may name several
tests separated by commas, and the bench runs them one after another in one
simulation. ``ahb_reset`` and ``read_bound`` share a run, and so do
``handshake_core`` and ``handshake_ahb``. ``answer_reset`` runs alone, because
it takes about 30 s of sign-off's 40 s per run in Verilator. ``workload`` and
``shift`` also run alone, because their FIGURE lines give absolute simulation
times, and ``saturation`` shares its run with ``workload_one_slice``, whose
FIGURE lines are rates (section One slice at the workload rate). The run list of ``make sim-top``
and the bench's plusargs in ``designs/tfa_top.json`` name the twelve runs.

Before each further test of a list, the bench sets all of its variables to their
values at time 0 and starts a new random generator, traffic generator and
scoreboard from the run's seed. It then waits for a falling ``clk`` edge that
lies on a whole ``ahb_hclk`` period, where both clocks stand as at time 0, so the
two clock domains meet at the same offsets as in a run of that test alone. The
test then resets the core and the AHB side at power-on as it does alone, and the
watchdog counts from its start. Each test prints its own summary and number of
mismatches, and the run ends with one ``BENCH PASS`` or ``BENCH FAIL`` for all
of its tests. An unknown name in a list fails the run.

Every test of a shared run printed the same lines as in a run of its own
(release 1.2's runs of the patched bench, simulator), and the same held in
Verilator for both shared runs. All six FIGURE lines are printed once each. The
table gives each run's wall time on a shared machine in release 1.2's runs. The
simulator's come from the twelve runs on release 1.2's patched copy.
Verilator's come from ``make sim-top-verilator`` in that patched copy, except
those of ``ahb_reset,read_bound`` and ``answer_reset``,
which ran the same build directly with the same plusargs. In that build
``read_bound,answer_reset`` as one run took 31.8 s, too close to the limit.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulator (s)
     - Verilator (s)
   * - ``workload``
     - 1.7
     - 1.2
   * - ``shift``
     - 1.3
     - 0.9
   * - ``core_reset``
     - 2.5
     - 1.7
   * - ``backpressure``
     - 1.8
     - 1.3
   * - ``saturation``
     - 1.7
     - 0.9
   * - ``registers``
     - 1.4
     - 1.1
   * - ``random``, seed 1
     - 1.0
     - 0.6
   * - ``random``, seed 2
     - 1.1
     - 0.6
   * - ``ranges``
     - 1.8
     - 1.6
   * - ``ahb_reset,read_bound``
     - 7.4
     - 3.8
   * - ``handshake_core,handshake_ahb``
     - 2.3
     - 1.8
   * - ``answer_reset``
     - 21.7
     - 31.6

Every REC_WORD read that ends OKAY with no reset during it, and with
``exp_ready`` high at every ``clk`` edge from 16 cycles before its address phase
to its completion, is held to the bound of its slice (interface specification,
section Configuration read). A longer wait fails the run. The bench takes the
slice from the last REC_SEL write that ended OKAY, and the largest bound when a
write may or may not have landed. Each run prints the number of such reads per
slice and the longest wait.

In ``read_bound`` each port sends only to its own slice, so no slice waits behind
another at the ingress. The traffic is mostly retransmissions that carry an
acknowledgment, whose data pass makes an event and whose receiver pass takes a
queue credit as well. With every port offering in every cycle and ``exp_ready``
high, the run reads 96 records of slice 0 that the traffic no longer touches (768
REC_WORD reads) and checks every word. It fails unless the chain moved one record
every eight cycles during the reads. With seed 1 in the simulator the chain moved
6,877 records in 55,019 cycles, 860, 860, 1,719 and 3,438 of them from slices 0
to 3, which are the shares of the specification, section Merge chain and export
buffer.

In ``answer_reset`` the bench places a core reset within a configuration answer
from the top's ports alone, so the run holds on the synthesized and final
netlists as well. For each slice s in turn, with the ports quiet, it first makes
eight REC_WORD reads of a written record and counts the ``clk`` edges from the
``ahb_hclk`` edge that takes the address phase to the edge that completes the
read. The shortest and longest count give the sweep. The ``ack`` register is at
least 5 edges (four ``ahb_hclk`` periods at the ``clk`` period) before the
completing edge, and the answer's beats leave the slice's node 5 + s edges
before the ``ack`` register (interface specification, section Links along the
north band). ``rst_n`` then falls k edges after the address phase for every k
from 13 + s edges before the shortest count to 2 edges after the longest,
at 17%, 50% and 83% of the ``clk`` period, and is held for 2 to 6 cycles. The
address phase is asynchronous to ``clk`` and the sweep covers the counts' spread,
so every position of the reset within the answer's beats is hit.

A reset that falls more than 6 edges before the shortest count comes before the
``ack`` register can be set and must end the transfer with ERROR (specification,
section Resets during an access). Every later reset may end OKAY, then only with
the read's own word, or ERROR. After every reset the run waits for the core,
checks the reset values, sends traffic again and reads all eight words of one
written record of every slice, through the same beat counters. With seed 1 the
reads took 21 to 23, 23 to 26, 25 to 28 and 26 to 29 cycles for slices 0 to 3,
the same in the simulator and in Verilator. In both, of the 243 resets, 141 ended ERROR and 102 OKAY with the read's own
word, no reset that had to end ERROR ended OKAY, and every later read returned
the right words. For slice 0 the last ERROR came 18 edges after the address
phase and the first OKAY at 18 edges and 83%.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice 0, simulator
     - Slice 0, Verilator
     - Slices 1 to 3, simulator
   * - ``read_bound``, seed 1
     - 139 of 154
     - 139 of 154
     - 23, 25, 26
   * - ``read_bound``, seed 2
     - 143 of 154
     - not run
     - 23, 25, 26
   * - ``answer_reset``
     - 21
     - 21
     - 23, 25, 26
   * - ``workload``
     - 21
     - stopped at the first
       model mismatch
     - 23, 25, 26
   * - ``saturation``
     - none
     - stopped at the first
       model mismatch
     - 40, 25, 26

The table gives the longest wait in ``ahb_hclk`` cycles of the reads held to the
bound, on the release 1.2 RTL. ``workload`` and ``saturation`` fail there on the
reference model (see below) and gave the same waits on the release 1.1 RTL. The
bounds of slices 1 to 3 are 156, 102 and 76. The other earlier runs make no such
read in the simulator, because ``exp_ready`` is random or low while they read,
and ``handshake_core`` made two of slice 2 in Verilator, the longer waiting 23
cycles. An instrumented copy of the bench, which was not kept, measured in
``read_bound`` (seeds 1 and 2, simulator) the gaps between records leaving the
slices' event queues at 64, 64, 32 and 16 cycles at most for slices 0 to 3, as
derived, and slice 0's time from ``cfg_req`` to ``cfg_ack`` at 142 and 147
cycles at most, against the derived 158.

Each new check was seen to fail on a bad input, in copies that were not kept.
With one queue credit instead of two in the bound (97 wait states for slice 0),
``read_bound`` fails at 110. With the saturating traffic on port 0 alone the
chain moved one record every 10.02 cycles and the run fails its saturation
check. A copy of ``tfa_regs`` in which ``rsp_beat`` keeps its value through a
reset fails ``answer_reset`` (seed 1, simulator) at the reset 14 edges and 17%
after the address phase of a slice 0 read, with every later word out of step by
a beat. A copy of ``tfa_cfg_node`` in which ``answer_beat`` keeps its value fails
it at the reset 13 edges and 50% after the address phase of a slice 0 read, with
a later read that waits more than 5,000 cycles. A copy in which the AHB side
ignores ``core_ready`` while it waits and the register block never sets the
error bit failed the ERROR check of an earlier version of the run and was not
run against the sweep from the ports.

A copy in which ``sending`` keeps its value through a reset passes
``answer_reset`` with the sweep as well (seed 1, simulator). After the release the node sends a whole four-beat answer,
which the register block drops because no read waits, and ``rsp_beat`` wraps
back to 0. No later answer is out of step, so that lost reset cannot be seen at
the ports, unlike the other two counters.

On the release 1.2 RTL the earlier runs that send one-byte passes into a zero
window fail at export records and record words until the reference model takes
the zero-window probe rule (eight of the twelve in the simulator, nine in
Verilator). None of them failed on the read bound. The patched bench on the
release 1.1 RTL passed all twelve earlier runs and both new ones, each new run
with seeds 1 and 2, in the simulator. That was before ``answer_reset`` took the
sweep from the ports, which has not run on the release 1.1 RTL.

One slice at the workload rate
------------------------------

The top run ``workload_one_slice`` offers the workload with every flow in one
slice and two events a segment. Each port opens one connection (a SYN from
endpoint A, then a SYN with ACK from endpoint B), and the four connections hash
to slice ``seed % 4``. Each port then sends one descriptor every 77.28 core
cycles (1.488 M segments/s), the ports a quarter of an interval apart, with
``exp_ready`` high. Every descriptor is sent by A with ACK and PSH, 1 to 6 bytes
of payload 100 to 2,000 below A's edge, so its data pass is RETRANSMIT, and an
acknowledgment at B's edge with a window that is 0 and open in turn, so its
receiver pass on B's record starts or ends a stall. That is 0.1035 events a
cycle from one slice. The run measures the accepted rate over 240 descriptors a
port after 30 and prints FIGURE ``top_one_slice_msps``, which the
specification's limits hold at 5.95 or more. It fails when a descriptor waits
more than two intervals behind its schedule.

The run shares sign-off's run ``saturation,workload_one_slice`` and also runs in
``make sim-top``. Its FIGURE line gives a rate, not a simulation time, so it may
share a run. With seed 1 in the simulator it accepts 5.95 M segments/s with no
descriptor more than one cycle late, alone and after ``saturation``. On release
1.3's RTL, whose merge node looked at its slice's next record two cycles after
the last beat of the one before, it failed at 5.84 M segments/s with a
descriptor 358 cycles behind its schedule.
