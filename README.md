# Menkalinan-TFA

Menkalinan-TFA is a TCP retransmission and zero-window analyzer for a four-port
1 Gb/s network probe, in IHP SG13G2 at 115 MHz. Four port parsers deliver
212-bit segment descriptors. The top hashes each descriptor to a flow with a
direction-symmetric CRC-32 and dispatches it through a 4x4 crossbar to one of
four identical slices. A slice keeps 512 one-way connection records in four
512x64 SRAMs, classifies every data segment as new, retransmitted, out-of-order
or window-stalled, tracks the receiver's window and the zero-window stall time,
and reports anomalies as 128-bit event records. The top merges the events into
a 256x64 export buffer that drains on a valid/ready link. Configuration,
statistics and indirect record reads sit behind a 32-bit AHB-Lite slave. The
slice is a hardened block placed four times under the top, with full scan on
five staggered shift clocks, and both levels are signed off in the modes
`func`, `shift` and `capture`.

![Routed top: north band, four slices, west and east columns](doc/images/top_routed.png)

The picture shows the routed top of release 1.3.1 (5,774.88 x 1,194.48 um, the
outline of release 1.1), drawn by `make doc-images`. The north band holds the
ingress units, the crossbar, the merge chain and the configuration path, with
the four slices below it and the control and export columns at the ends.

## Targets and results

Figures are from release 1.3.1, commit `908b9b6`: `make signoff` on a clean
checkout, then `make handoff` and `signoff run --release` at both levels (run
record `release_1_3_1`, recorded in `runs/signoff.csv`). Release 1.3.1 is a new
layout of the top with its merge node mended, on release 1.3's slice, whose
layout is unchanged. Sign-off figures are the `signoff` command's, on the routed layouts with
its own extracted parasitics and 5% OCV. The project's figures are taken on the
hand-off views, whose parasitics are sign-off's.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner with 5% OCV | 115 MHz | worst slack slice +0.658 ns, top +0.330 ns (release 1.3 +0.844) | sign-off `slack` |
| Hold at every corner and mode | met | worst slack slice +0.044 ns, top +0.089 ns (fast corner) | sign-off `slack` |
| Flat timing across the hierarchy | met in every mode and corner | worst setup +0.331 ns (func, slow), hold +0.090 ns (fast), capture setup +4.648 ns | flat-timing script |
| Top's side of each slice link | at most 2.36 ns (30% of the period less the 0.25 ns insertion allowance) | longest 2.26 ns (slice 1's `evt_valid`), every link of every slice within it | link-budget script |
| Slice rate, back-to-back segments of one connection | at least 500 per 1000 cycles | 500 | slice bench, run `workload` |
| Slice port to slice event, worst slot parity | at most 8 cycles | 7 | slice bench, run `workload` |
| Four ports of minimum frames, sustained | at least 5.95 M segments/s | 5.95 with flows over all slices, and 5.95 with every flow in one slice (offered rate, all accepted) | top bench, runs `workload` and `workload_one_slice` |
| Static IR drop, functional workload | slice 0.3%, top 1.3% | slice 0.032%, top 0.255% | sign-off `ir` |
| Static IR drop, random-fill shift | slice 0.3%, top 1.3% | slice 0.027%, top 0.582% (estimate: the slices count with the 21.1 mW of their own shift run) | sign-off `ir`, workload `shift` |
| Scan ports | 40% of the shift period | 8.0 ns each way, the tester changing `scan_in` up to 8 ns after a `scan_clk_s0` rise and strobing `scan_out` at each `scan_clk_top` rise (integration manual, section Shift and capture), met in `shift` and `capture` | sign-off `slack`; shift simulation at those edges |
| Five shift phases' insertion | within 0.8 ns | 0.505 ns (slow), 0.365 (typ), 0.281 (fast) | flat-timing script |
| Slice mean insertion against the top core | within 0.25 ns | -0.058 to +0.054 ns over the corners | flat-timing script |
| Hold buffers | under 10% of cell area | slice 3.80%, top 4.32% of cell area without spares (slice 3.71%, top 4.23% with them) | hold-share script |
| Chains balanced, lockup latch at every phase crossing | within 10% | 16 chains of 1,227 to 1,232 flops with 212 spare flops among them, 4 latches each; shift simulation passes every chain | shift simulation on the final netlists |
| No control output unknown after reset | none | none at either level | four-state simulation |
| Utilization at RTL freeze | 52% slices, 55% top logic | the outline of release 1.1 is kept; on release 1.3.1's final layouts slice 53.2% with spares (52.0% without), top logic 56.5% (55.3% without) | outline script |
| Global route of the placed top | no overflow | 7 tracks over derated capacity (open; release 1.3 10), none on a spare's net; detailed routing clean | `make groute-top` |
| Channels between slices | at most 30 um | 30 um | floorplan check |
| Line and branch coverage | at least 90% | slice 100% / 100%; top 98.5% / 97.6% | sign-off `coverage` |
| Mutants caught | 85% all, 70% control | slice 29/30 (mutant 29 is equivalent, its proof reached its time limit), 19/20; top 27/30, 16/20 | sign-off `mutants` |
| Placed cells over all levels | about 75,000 | 83,329 after placement (4 x 14,069 + 27,053), 2,824 of them spares; 94,608 routed (4 x 15,660 + 31,968), fill aside | cell count of the databases |
| DRC, LVS, antennas, routing | clean | clean at both levels, the kit's main and extra rules | sign-off `drc`, `lvs`, `antenna`, `routing` |
| Spare cells | the specification's counts by type; every standard cell within reach of a group, every record-loop register of a select spare | slice 456 (14 groups, 16 select-row segments), top 1,000 (50 groups), all inputs tied; farthest cell 313.9 um from a group (bound 330) in the slice, 246.6 um (250) at the top; farthest loop register 116.2 um from a select spare (150) | floorplan and scan check |

## RTL freeze and outline

The RTL is frozen at commit `b8cd5dd`. Later RTL changes carry a reason from a
report, a review or a failing test in their commit message. Release 1.1 changed
the top's RTL alone, to narrow its merge chain and configuration path (pending
row `outline-top-logic`, run record `top_closure`); the slice's RTL and every
port of both levels are as frozen. Release 1.3 takes release 1.2's signed-off ECO into the slice's
merge stage (`rtl/slice/tfa_slice_merge.sv`, the zero-window probe), so its RTL is the
function that release 1.2 signed off; no port changes. Release 1.3.1 changes the top's merge node
(`rtl/top/tfa_merge_node.sv`), so that a lone slice's records leave it one every eight cycles, as
the chain's rate requires (run record `release_1_3_1`); no port changes. The outline that 52% utilization in the
slices and 55% in the top's logic gives, from the outline script (`make
outline`) on the final databases, is kept in `flow/settings/outline.txt`, and
both floorplans take it from there. The specification's limits hold the die
areas to the frozen outline of release 1.0 as goals, which release 1.1 meets
with a smaller die. Release 1.3 keeps release 1.1's outline, and its spares
take the slice to 53.2% and the top's logic to 56.8% of it (52.0% and 55.6%
without them, outline script on release 1.3's final databases).

| Item | Release 1.0 (um) | Area (mm2) | Release 1.1 (um) | Area (mm2) |
|---|---|---|---|---|
| Slice die | 1,332.48 x 956.34 | 1.274 | 1,331.04 x 956.34 | 1.273 |
| Top die | 5,777.76 x 1,236.06 | 7.142 | 5,774.88 x 1,194.48 | 6.898 |
| North band | 5,757.60 x 181.44 | 1.045 | 5,754.72 x 200.34 | 1.153 |
| South band | 5,757.60 x 60.48 | 0.348 | none | |
| West column | 108.00 x 971.46 | 0.105 | 110.88 x 971.46 | 0.108 |
| East column | 217.44 x 971.46 | 0.211 | 217.44 x 971.46 | 0.211 |

Release 1.1 has no south band. Its merge chain (16-bit beats) and configuration
path (requests in 7-bit beats, answers in 8-bit beats) run in the north band,
each slice's event and configuration pins lie in one span at the east end of
its north edge, and every scan chain returns to the west edge through the north
band. The south band at 8 rows overflowed its global route by 511 tracks
(run record `top_outline_1_1`).

## Status

Closed: the specification, interface, review table and verification document;
the reference model and the Murphi models (`make model`); the RTL of both
levels at full size with `EVENT_QUEUE_DEPTH` = 4; the slice and top testbenches
with coverage and mutants; constraints for `func`, `shift` and `capture` at both
levels; synthesis, floorplan, power grid, scan insertion and stitching,
placement, clock trees, routing, GDS and the hand-off views of both levels; the
project's checks on the final netlists (shift simulation, four-state
simulation, flat timing, the top's share of the slice links, hold-buffer share,
outline); RTL freeze; the
integration notes (`doc/integration.rst`); releases 1.0, 1.1, 1.2 (the
zero-window probe rule as an ECO of the slice) and 1.2.1; release 1.3, which
folds release 1.2's patches into the RTL, benches and record model, ends the ECO
chain, and places spare cells at both levels (specification and integration
manual, sections Spare cells; run record `release_1_3`); release 1.3.1, a new
layout of the top whose merge node passes a lone slice's records at the chain's
rate, with one tester timing on the scan ports that the constraints, the
integration manual and the shift simulation share (run record
`release_1_3_1`); CI within its 20-minute aim: `make ci` passed its 9 steps in
914 s on commit `908b9b6` and 687 s on `df383dc`, each beside a release run of `make signoff` (967 s on `b94ef00` on an otherwise idle machine).

Sign-off: release 1.3.1 gave SIGNOFF PASS at `tfa_slice` and at `tfa_top` in
the whole runs (29 and 30 passed) and in `signoff run --release` (30 and 31
passed), and both hand-off manifests name a whole run that passed. Every step of `make signoff` passed: both builds, both whole runs and hand-offs, the drop checks in the shift workload at both levels, `make handoff-check`, every project check on the hand-off views with its self-test, and the floorplan, scan and stage checks with theirs. A first run of
`make signoff` on `df383dc` passed every step but the floorplan and scan check
of the top, whose farthest cell lay 263.9 um from a spare group against 250; the
spare groups of the top's columns were moved up in `908b9b6`, and the run above
was made on that commit (run record `release_1_3_1`).

Open:

- The global route of the placed top overflows its derated capacity by 7
  tracks (north band 6, west column 1), where the design review (rows TFA-R1,
  TFA-R3, TFA-R17 and TFA-R18) asks for none. Each is a single gcell over by 1
  track, none on a spare's net. Release 1.3 overflowed by 10 and release 1.1 by
  19. Detailed routing of both levels leaves no marker. Listed in
  `signoff/pending`.
- Placed cells: 83,329 after placement against about 75,000, with
  `EVENT_QUEUE_DEPTH` at its floor of 4 and 2,824 spare cells; the
  specification's planned sizes were corrected rather than the function cut.
- The stage check of the placed top (`make place-check-top`, outside CI and the
  whole run) fails on six inputs without an input delay (`rst_n`,
  `scan_clk_s0` to `scan_clk_s3`, `scan_clk_top`), which reach the test-mode
  clock and reset selects; sign-off's `constrained` check passes them. Its
  spare-flop items pass.
- The spare cells are specified with four ties a group, where the plan gave
  one, because of the library's fanout limit of 8 (design review, row
  TFA-R31). No metal-only fix has been made with them.
- One slice fed from all four ports takes 178 segments per 1000 cycles, below
  the plan's 250 and 3.4 times the required rate.
- Seven of the top's mutants survive sign-off's mutation run (12, 16, 25, 91,
  94, 102 and 111), and the slice's 93. The slice's mutant 29 is equivalent,
  but its proof can reach its time limit on a loaded machine, and it then
  counts as a survivor (29 of 30). Each survivor is listed in the verification
  document, section Surviving mutants. For all but one there is an argument
  over the RTL that it changes no port under the stimulus that the
  specification allows; these are arguments, not proofs. Mutant 102 (slice 2's
  `reverse_present` compare inverted) does change the top's ports in a case
  that the locked top bench does not make, two segments of one connection's
  two directions waiting together in a gearbox; the slice bench catches the
  same mutation.
- The layout flow holds the top's share of the slice links as constraints of
  its own only while it repairs setup, because such a bound cuts the hold paths
  through the slice pins; the link-budget script measures the result.
- `sending` in `tfa_cfg_node` keeping its value through a core reset is not seen
  by the top bench: the node then sends one whole answer that `tfa_regs` drops.
- Weaknesses of the rules, kept as specified: a record replaced during an open
  stall drops its stall time. With release 1.2's rule, one-byte segments that
  follow a held probe, or a probe that the receiver took before its window
  update reached the slice, are flagged OUT_OF_ORDER until an acknowledgment
  moves the edge, a repeated one-byte pass above the edge into a zero window is
  flagged OUT_OF_ORDER each time, and an acknowledgment of a probe classified
  before the probe makes the probe RETRANSMIT (specification, sections Data pass
  and Requests that meet).
- In the benches, tests that share a run (sign-off takes at most 12 runs a
  bench) start each later test from the design's unreset flip-flops as the test
  before left them, and a run stops at its error limit in its first failing
  test.
- The bound on a top record read with `exp_ready` high (154 wait states for
  slice 0) is an argument over the RTL; the runs reached 139 to 143.
- Figures at the typical corner rest on the kit's typical SRAM views, and the
  top's shift-workload drop on the slices' stated shift power: both are
  estimates. The RTL check's 104 ingress hash registers rest on random cycles.

## Release 1.3.1

Release 1.3.1 is commit `908b9b6`. Its top's merge node raises `evt_ready` in
the cycle of the last beat of its slice's record and starts the slice's next
record at once when nothing from upstream waits, so a lone slice's records
leave one every eight cycles where they left one every ten. The top bench's
run `workload_one_slice`, the workload with every flow in one slice, failed at
5.84 M segments/s before the change and passes at 5.95 after it. The top was laid
out again from that RTL with release 1.3's outline, pins, floorplan and spare
plan, and the slice keeps release 1.3's layout. The layout flow now holds the
top's share of every slice link while it repairs setup, and `make link-budget`
measures it on the hand-off views. The scan ports have one tester timing, the
one that the shift and capture constraints time: `scan_in` changes up to 8 ns
after a `scan_clk_s0` rise and `scan_out` is strobed at each `scan_clk_top`
rise, as the integration manual states and the shift simulation drives. On a
clean checkout, with the specification's locked limits beside it, `make signoff
SIGNOFF_ARGS=--record` (1 h 46 min on 8 threads), `make handoff` and `signoff run
--release` gave SIGNOFF PASS at both levels (run record `release_1_3_1`). The
integration manual's tables and drop map are written from that build.

## Release 1.3

Release 1.3 is commit `7153a4e`. Its RTL, benches and record model carry
release 1.2's four patches, so its function is the one that release 1.2 signed
off, and the locked testbenches are release 1.2's patched benches. Both levels
were laid out again with release 1.1's outline, pins, floorplan, power grid,
clock structure and scan architecture, and with spare cells created after
global placement: 456 in each slice (14 groups of 20 cells, and 16 segments of
select rows among the record-loop registers) and 1,000 at the top (50 groups).
The spare flops are members of the core clock's domain, chained and on its
reset, so a metal-only fix connects only their data pin and output.
On a clean checkout, with the specification's locked limits beside it, `make
signoff SIGNOFF_ARGS=--record` (3 h 30 min on 8 threads), `make handoff` and
`signoff run --release` gave SIGNOFF PASS at both levels (run record
`release_1_3`). Setup slack rose at both levels against release 1.2.1 (slice
+0.658 ns, top +0.844 ns), hold stays positive (+0.044 and +0.078 ns), and the
placed top's global route overflows by 10 tracks against 19.

![Routed slice with its spares marked by kind](doc/images/slice_spares.png)

The picture shows the routed slice of release 1.3, drawn by `make
spare-images`, with the spares by kind and a frame round each group and
select-row segment. `doc/images/top_spares.png` shows the top's.

An earlier release is rebuilt from its own commit. The locked testbenches are
now release 1.2's patched benches, and the benches of releases 1.0 to 1.2.1
differ from them (releases 1.2 and 1.2.1 held their bench changes as patches
in `eco/`), so on those commits sign-off's lock check no longer passes beside
the present lock. Each was signed off against the lock of its own time, in the
run that its record names.

## Release 1.2.1

Release 1.2.1 is commit `bf96260`. It keeps release 1.2's layouts, RTL, benches
and slice configuration, and starts the top's frozen check from release 1.1's
final top database. Sign-off refuses release 1.1's final DEF as a start, since
it is the final layout itself, and its OpenROAD cannot read the router's own
database (schema 0.139 against 0.129), so `make eco-top` on that commit reads that DEF into an
OpenROAD database for it. The top's goals allow no cell added, removed,
resized or moved and no net rerouted. On a clean checkout, with the
specification's locked limits beside it, `make signoff SIGNOFF_ARGS=--record`
(2 h 59 min on 8 threads), `make handoff` and `signoff run --release` on the ECO
configurations gave SIGNOFF PASS at `tfa_slice_eco` (30 passed whole, 31 in the
release run) and at `tfa_top_eco` (31 and 32), and both hand-off manifests name
a whole run that passed. The top's frozen check found no change in any kept
item, and every other figure equals release 1.2's (run record
`release_1_2_1`). `make signoff` and `make handoff` on a checkout of `bf96260`
rebuild release 1.2.1.

## Release 1.2

Release 1.2 is commit `3fa5b7d`, rebuilt by `make signoff` and `make handoff`
on a checkout of that commit. On a clean checkout, with the
specification's locked limits beside it, `make signoff SIGNOFF_ARGS=--record`
(3 h 33 min on 8 threads, most of it the top's DRC with the kit's extra rules),
`make handoff` and `signoff run --release` on the ECO configurations gave SIGNOFF
PASS at `tfa_slice_eco` (31 passed in the release run) and SIGNOFF FAIL (31 passed; failed: frozen, sign-off's refusal of a start equal to the final layout, which release 1.2.1 mends) at
`tfa_top_eco`. The `make signoff` run was started on `6397a23`, whose hand-off
rule named the sign-off folder wrongly; `3fa5b7d` fixes only that rule and two
documents, and the hand-off, its check, the netlist checks and the release runs
ran on it (run record `release_1_2`). The integration manual, section Release
1.2, says which hand-off views change.

## Release 1.1

Release 1.1 is commit `2267840`. It is rebuilt and signed off by `make
signoff` and `make handoff` on a checkout of `2267840` (or by `make
signoff-1.1` and `make handoff-1.1` on a checkout of release 1.2 or 1.2.1). On a clean checkout of it, with the
specification's locked limits beside it, `make signoff SIGNOFF_ARGS=--record`
(76 minutes on 8 threads), `make handoff` and `signoff run --release` at both
levels gave SIGNOFF PASS at `tfa_slice` (30 passed) and at `tfa_top` (31
passed), 87 minutes in all. The release leaves out the kit's extra DRC rules,
as it does for every design over 10,000 cells; the whole runs ran them and
passed. Nothing was refused. The hand-off carries sign-off's own parasitics,
and its manifest names the sign-off run they came from. The run, its figures
against release 1.0 and the hand-off file list are in run record `release_1_1`.

## Release 1.0

Release 1.0 is commit `198059f`. It is rebuilt by checking out that commit and
running `make signoff` and `make handoff`; the locked limits and testbenches are
the same as for release 1.1. Its release run gave SIGNOFF PASS at both levels
(run record `release_1_0`). Its hand-off carried the router's own extraction,
which read less delay than sign-off's, and its hand-off constraints name
reference registers picked on that extraction. Its flat timing and phase
figures were taken again on sign-off's parasitics (run record
`parasitics_correlation`) and still meet their targets: worst setup +0.651 ns,
hold +0.063 ns, the five phases within 0.774 ns (slow), 0.551 (typ) and 0.412
(fast), and the slices' mean insertion from -0.076 to +0.166 ns. Its top logic
stood at 49.5% against 55%, and its global route overflowed by 21 tracks.

## Build and test

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs, with a count of passed and failed steps at the end:

- `signoff run` with `lock,design,bench,mutants,coverage` at both levels;
- the slice flow through detailed placement (`make place-slice`), spares
  included, with the stage check that fails on an unconstrained endpoint, a
  constraint that matches nothing, an illegal macro, an unconnected supply or a
  spare flop without a clock (`make place-check-slice`), and its self-test;
- the equivalence proof of the placed slice netlist, spares included, against
  the RTL (`make equiv-slice-placed`);
- `signoff run --early` on the placed slice and the synthesized top;
- the floorplan and scan check, spare counts, ties and distances included, with
  its self-test.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff
run` whole on `signoff/tfa_slice.toml` and then on `signoff/tfa_top.toml`, each
followed by that level's hand-off views, runs sign-off's power and drop checks
in the shift workload at both levels, reads the hand-off views in a plain timing
session (`make handoff-check`), runs the project's checks on them with their
self-tests (`make test-scripts test-scripts-selftest TEST_STAGE=final`), and the
floorplan, scan and stage checks with theirs. With `THREADS=8` it took 1 h 46 min
for release 1.3.1.

The slice's mutant 29 is equivalent to the RTL, and its proof has a time limit.
On an idle machine the proof finishes and sign-off counts 30 of 30 mutants
caught; on a loaded machine it can reach the limit, and the mutant then counts
as a survivor (29 of 30, still above the 85% bar).

`make handoff` writes the views of each level into `build/handoff/LEVEL/`: the
GDS, the final database (ODB and DEF), the netlist, LEF, Liberty and SPEF at
slow, typ and fast, SDC for `func`, `shift` and `capture`, the chain
definitions and the spare cell list (`tfa_LEVEL_spares.tsv`), all listed in
`MANIFEST.sha256`. The SPEF is sign-off's, from the level's whole sign-off run,
which must have been made from the same layout. The SDC names the register
clock pins that the port budgets count from, so it reads in a plain timing
session with no other file. The integration notes describe every view and how
a metal-only fix uses the spares.

Other targets: `make synth`, `make gds-slice`, `make gds-top`,
`make groute-top`, `make sim-slice`, `make sim-top`, `make model` (outside CI),
`make doc-images`, `make spare-images`, `make outline`, `make
integration-tables` and `make integration-drop-map` (tables and picture of the
integration notes), `make mutant-lockstep` (about 50 minutes, outside CI), `make
band-cuts` (nets across the top's bands at each cut, beside the band's tracks)
and `make parasitics-correlation` (the flow's extraction against sign-off's).

The build folder `build/` is created by the first run; a link to a cache folder
works too.

## Tools

The `signoff` command (version 1.6d) is required: it is the project's sign-off,
configured in `signoff/` for each level, and only SIGNOFF PASS counts as signed
off. Synthesis, layout, simulation and the equivalence check use the team's
tools, whose versions, options and steps are in [tools/README.rst](tools/README.rst).
OpenROAD draws the layout pictures and extracts the routed layouts as sign-off does,
OpenSTA reads the hand-off views, KLayout merges the GDS and draws the spare
pictures, and ImageMagick reduces the pictures. The kit is IHP SG13G2 as installed under
`$PDK_ROOT`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, verification, netlist checks, integration manual with its generated tables |
| `rtl/` | package, wrappers, slice and top RTL |
| `tb/` | reference model, slice and top testbenches |
| `model/` | Murphi models of the record and the slice pipeline |
| `sdc/` | constraints by level and mode |
| `flow/` | layout scripts by stage, settings by stage, the outline |
| `scripts/` | floorplan, chain, shift, four-state, flat-timing, hold-share and outline checks, the spare list and pictures, CI and sign-off drivers |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tests/` | inputs of the project's own checks |
| `tools/` | everything that names the team's tools |
