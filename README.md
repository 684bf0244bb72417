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

The picture shows the routed top of release 1.1, which releases 1.2 and 1.2.1 keep
(5,774.88 x 1,194.48 um), drawn
by `make doc-images`. The north band holds the ingress units, the crossbar, the
merge chain and the configuration path, with the four slices below it and the
control and export columns at the ends.

## Targets and results

Figures are from release 1.2.1, commit `bf96260`: `make signoff` on a clean
checkout, then `make handoff` and `signoff run --release` on the ECO
configurations at both levels (run record `release_1_2_1`, recorded in
`runs/signoff.csv`). Release 1.2.1 is release 1.2 with a frozen check at the top
that runs. Release 1.2 is an ECO of release 1.1's routed slice, and the top's
layout is release 1.1's. Sign-off figures are the `signoff` command's, on
the routed layouts with its own extracted parasitics and 5% OCV. The project's
figures are taken on the hand-off views, whose parasitics are sign-off's.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner with 5% OCV | 115 MHz | worst slack slice +0.610 ns (release 1.1 +0.612), top +0.661 ns | sign-off `slack` |
| Hold at every corner and mode | met | worst slack slice +0.085 ns, top +0.081 ns (fast corner) | sign-off `slack` |
| Flat timing across the hierarchy | met in every mode and corner | worst setup +0.529 ns (func, slow), hold +0.081 ns (fast), capture setup +3.069 ns | flat-timing script |
| Slice rate, back-to-back segments of one connection | at least 500 per 1000 cycles | 500 | slice bench, run `workload` |
| Slice port to slice event, worst slot parity | at most 8 cycles | 7 | slice bench, run `workload` |
| Four ports of minimum frames, sustained | at least 5.95 M segments/s | 5.95 (offered rate, all accepted) | top bench, run `workload` |
| Static IR drop, functional workload | slice 0.3%, top 1.3% | slice 0.035%, top 0.264% | sign-off `ir` |
| Static IR drop, random-fill shift | slice 0.3%, top 1.3% | slice 0.028%, top 0.585% (estimate: the slices count with the 20.9 mW of their own shift run) | sign-off `ir`, workload `shift` |
| Five shift phases' insertion | within 0.8 ns | 0.612 ns (slow), 0.451 (typ), 0.367 (fast) | flat-timing script |
| Slice mean insertion against the top core | within 0.25 ns | -0.087 to +0.128 ns over the corners | flat-timing script |
| Hold buffers | under 10% of cell area | slice 4.08%, top 4.65% | hold-share script |
| Chains balanced, lockup latch at every phase crossing | within 10% | 16 chains of 1,212 to 1,220 flops, 4 latches each; shift simulation passes every chain | shift simulation on the final netlists |
| No control output unknown after reset | none | none at either level | four-state simulation |
| Utilization at RTL freeze | 52% slices, 55% top logic | slice 51.8% (52.3% with the ECO's cells); top logic as a whole 55.7% (north band 55.6%, west column 55.8%, east column 56.7%) | outline script |
| Global route of the placed top | no overflow | 19 tracks over derated capacity (open); detailed routing clean | `make groute-top`, run record `top_outline_1_1` |
| Channels between slices | at most 30 um | 30 um | floorplan check |
| Line and branch coverage | at least 90% | slice 100% / 100%; top 98.5% / 97.6% | sign-off `coverage` |
| Mutants caught | 85% all, 70% control | slice 29/30 (mutant 29 is equivalent, its proof reached its time limit), 19/20; top 27/30, 16/20 | sign-off `mutants` |
| Placed cells over all levels | about 75,000 | 80,457 after placement (4 x 13,565 + 26,197); 92,636 routed (4 x 15,422 + 30,948), fill aside | cell count of the databases |
| DRC, LVS, antennas, routing | clean | clean at both levels, the kit's main and extra rules | sign-off `drc`, `lvs`, `antenna`, `routing` |
| ECO of the slice (release 1.2) | no start cell moved, cells added and removed under 2%, only the touched nets rerouted, setup within 0.10 ns of +0.612 ns | 224 cells added (2% is 303), none removed, resized or moved, 455 nets rerouted, the 455 whose pins changed; placement, pins, pin order, outline and clock tree kept | sign-off `frozen` and its goals |
| Top kept in the ECO (release 1.2.1) | no cell added, removed, resized or moved, no net rerouted; netlist, placement, pins, pin order, outline and clock tree kept | 0 added, removed, resized and moved, 0 nets rerouted, every kept item unchanged; final DEF and netlist equal release 1.1's byte for byte | sign-off `frozen` and its goals; `make eco-top-kept` |

## RTL freeze and outline

The RTL is frozen at commit `b8cd5dd`. Later RTL changes carry a reason from a
report, a review or a failing test in their commit message. Release 1.1 changed
the top's RTL alone, to narrow its merge chain and configuration path (pending
row `outline-top-logic`, run record `top_closure`); the slice's RTL and every
port of both levels are as frozen. Release 1.3 takes release 1.2's signed-off ECO into the slice's
merge stage (`rtl/slice/tfa_slice_merge.sv`, the zero-window probe), so its RTL is the
function that release 1.2 signed off; no port changes. The outline that 52% utilization in the
slices and 55% in the top's logic gives, from the outline script (`make
outline`) on the final databases, is kept in `flow/settings/outline.txt`, and
both floorplans take it from there. The specification's limits hold the die
areas to the frozen outline of release 1.0 as goals, which release 1.1 meets
with a smaller die.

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
placement, clock trees, routing, the ECO stage, GDS and the hand-off views of
both levels; the project's checks on the final netlists (shift simulation,
four-state simulation, flat timing, hold-buffer share, outline); RTL freeze;
the integration notes (`doc/integration.rst`); release 1.0; the top's logic
at 55% (release 1.1); sign-off's parasitics in the hand-off and the flow's
extraction made equal to them (run record `parasitics_correlation`); release
1.1; release 1.2, the zero-window probe rule as an ECO of the slice (patches in
`eco/`, run records `slice_eco` and `release_1_2`), with the configuration read
bounds stated and asserted at both levels and a top run that resets the core
during a configuration answer; release 1.2.1, the top's frozen check of release
1.2 (run record `release_1_2_1`).

Sign-off: release 1.2.1 gave SIGNOFF PASS at `tfa_slice_eco` and at
`tfa_top_eco`, in the whole runs and in `signoff run --release`, and both
hand-off manifests name a whole run that passed. The drop checks in the shift
workload at both levels and every project check on the hand-off views passed.
Release 1.2 itself stays open at the top, whose frozen check sign-off refused
(run record `release_1_2`). Release 1.1 stays signed off.

Open:

- CI (`make ci`) took 1,448 s (12 steps passed) on commit `507a114` on an
  otherwise idle machine, and 1,575 s on `bf96260` beside release 1.2.1's
  `make signoff`, against its 20-minute aim. The ECO configurations' function
  checks take about 15 minutes of it.
- The global route of the placed top overflows its derated capacity by 19
  tracks (north band 9, east column 6, west column 1, elsewhere 3), where the
  design review (rows TFA-R1, TFA-R3, TFA-R17 and TFA-R18) asks for none. Every
  overflow is a single gcell over by 1 to 3 tracks, 6 of them where merge node
  3's beat logic meets the export at the top of the east column. Detailed
  routing of both levels leaves no marker. Listed in `signoff/pending`.
- Placed cells: 80,457 after placement against about 75,000, with
  `EVENT_QUEUE_DEPTH` at its floor of 4; the specification's planned sizes were
  corrected rather than the function cut. The ECO adds 224 cells to each slice.
- One slice fed from all four ports takes 173 segments per 1000 cycles, below
  the plan's 250 and 3.3 times the required rate.
- Seven of the top's mutants survive sign-off's mutation run (13, 17, 25, 91,
  94, 103 and 111), as in release 1.1. Each is listed in the verification
  document, section Surviving mutants, with an argument over the RTL that it
  changes no port under the stimulus that the specification allows. These are
  arguments, not proofs. The slice's mutant 29 is equivalent, but its proof
  reached its time limit in the release run, so it counted as a survivor (29 of
  30). Sign-off's draw held no mutant of the new term. Mutants of it made by hand
  (the length, window or win_valid test dropped, the term inverted, or moved to
  the receiver pass's advance) each fail runs of the patched slice bench, and one
  that adds the term as written to the receiver pass changes nothing, because a
  receiver pass carries length 0.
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
- In the benches of release 1.2, tests that share a run (sign-off takes at most
  12 runs a bench) start each later test from the design's unreset flip-flops as
  the test before left them, and a run stops at its error limit in its first
  failing test.
- The bound on a top record read with `exp_ready` high (154 wait states for
  slice 0) is an argument over the RTL; the runs reached 139 to 143.
- Figures at the typical corner rest on the kit's typical SRAM views, and the
  top's shift-workload drop on the slices' stated shift power: both are
  estimates. The RTL check's 104 ingress hash registers rest on random cycles.

## Release 1.2.1

Release 1.2.1 is commit `bf96260`. It keeps release 1.2's layouts, RTL, benches
and slice configuration, and starts the top's frozen check from release 1.1's
final top database. Sign-off refuses release 1.1's final DEF as a start, since
it is the final layout itself, and its OpenROAD cannot read the router's own
database (schema 0.139 against 0.129), so `make eco-top` reads that DEF into an
OpenROAD database for it. The top's goals allow no cell added, removed,
resized or moved and no net rerouted. On a clean checkout, with the
specification's locked limits beside it, `make signoff SIGNOFF_ARGS=--record`
(2 h 59 min on 8 threads), `make handoff` and `signoff run --release` on the ECO
configurations gave SIGNOFF PASS at `tfa_slice_eco` (30 passed whole, 31 in the
release run) and at `tfa_top_eco` (31 and 32), and both hand-off manifests name
a whole run that passed. The top's frozen check found no change in any kept
item, and every other figure equals release 1.2's (run record
`release_1_2_1`). `make signoff` and `make handoff` on this checkout rebuild
release 1.2.1.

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

![ECO'd slice: the patch's cells in red, the nets it routed in blue](doc/images/slice_eco.png)

The picture shows the ECO'd slice, drawn by `make eco-image`: release 1.1's
cells in grey, the patch's 224 cells in red, and the wires of the 455 nets that
the ECO routed in blue, with the SRAM column on the west side.

## Release 1.1

Release 1.1 is commit `2267840`. It is rebuilt and signed off by `make
signoff-1.1` and `make handoff-1.1` on the checkout of release 1.2 or 1.2.1,
whose frozen sources are release 1.1's, or by `make signoff` and `make handoff` on a checkout
of `2267840`. On a clean checkout of it, with the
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

- `signoff run` with `lock,design,bench,mutants,coverage` at both levels, on
  release 1.1's configurations and, after `make eco-src` makes the patched copy,
  on release 1.2's ECO configurations;
- the slice flow through detailed placement (`make place-slice`) with the stage
  check that fails on an unconstrained endpoint, a constraint that matches
  nothing, an illegal macro or an unconnected supply (`make place-check-slice`),
  and its self-test;
- the equivalence proof of the placed slice netlist against the RTL
  (`make equiv-slice-placed`);
- `signoff run --early` on the placed slice and the synthesized top;
- the floorplan and scan check with its self-test.

`make signoff` builds release 1.2.1: it rebuilds release 1.1's databases of both
levels from the frozen sources to GDS, applies the slice ECO (`make eco-slice`)
and makes the top's views and GDS again with the ECO'd slice and the start
database of the top's frozen check (`make eco-top`),
compares the top's layout with release 1.1's (`make eco-top-kept`), tables the
slice's port arcs (`make eco-port-arcs`), runs `signoff run` whole on
`signoff/tfa_slice_eco.toml` and then on `signoff/tfa_top_eco.toml`, each followed
by that level's hand-off views, runs sign-off's power and drop checks in the
shift workload at both levels, reads the hand-off views in a plain timing session
(`make handoff-check`) and runs the project's checks on them (`make test-scripts
TEST_STAGE=final`). With `THREADS=8` it took 2 h 59 min for release 1.2.1, most
of it the top's DRC with the kit's extra rules, which runs on one thread.
`make signoff-1.1` runs release 1.1's own sign-off (76 minutes to about 3 hours,
run record `release_1_1`). `make model-eco` runs the Murphi models of the
patched copy, and `make sim-slice-eco` and `make sim-top-eco` its benches.

The slice's mutant 29 is equivalent to the RTL, and its proof has a time limit.
On an idle machine the proof finishes and sign-off counts 30 of 30 mutants
caught; on a loaded machine it can reach the limit, and the mutant then counts
as a survivor (29 of 30, still above the 85% bar), as in the runs of releases 1.2 and 1.2.1.

`make handoff` writes release 1.2.1's views, release 1.2's but for the commit named in the constraints (`make handoff-1.1` release 1.1's),
for each level, into `build/handoff/LEVEL/`: the GDS, the
final database (ODB and DEF), the netlist, LEF, Liberty and SPEF at slow, typ
and fast, SDC for `func`, `shift` and `capture`, and the chain definitions, all
listed in `MANIFEST.sha256`. The SPEF is sign-off's, from the level's whole
sign-off run (the ECO configuration's for release 1.2), which must have been
made from the same layout. The SDC names
the register clock pins that the port budgets count from, so it reads in a plain timing session with no other file.
The integration notes describe every view.

Other targets: `make synth`, `make gds-slice`, `make gds-top`,
`make groute-top`, `make sim-slice`, `make sim-top`, `make model` (outside CI),
`make doc-images`, `make outline`, `make integration-tables` and
`make integration-drop-map` (tables and picture of the integration notes),
`make mutant-lockstep` (about 50 minutes, outside CI), `make band-cuts` (nets
across the top's bands at each cut, beside the band's tracks) and `make
parasitics-correlation` (the flow's extraction against sign-off's).

The build folder `build/` is created by the first run; a link to a cache folder
works too.

## Tools

The `signoff` command (version 1.6d) is required: it is the project's sign-off,
configured in `signoff/` for each level, and only SIGNOFF PASS counts as signed
off. Synthesis, layout, simulation and the equivalence check use the team's
tools, whose versions, options and steps are in [tools/README.rst](tools/README.rst).
OpenROAD draws the pictures, runs the floorplan check, extracts the routed layouts as sign-off does and writes the database that the top's frozen check starts from, OpenSTA reads the
hand-off views, KLayout merges the GDS, and ImageMagick reduces the pictures. The kit is IHP SG13G2 as installed under
`$PDK_ROOT`.

## Repository

| Folder | Contents |
|---|---|
| `eco/` | release 1.2's patches of the frozen RTL, testbenches and record model, which `make eco-src` applies to a copy under the build folder |
| `doc/` | specification, interface, design review table, verification, netlist checks, integration manual with its generated tables |
| `rtl/` | package, wrappers, slice and top RTL |
| `tb/` | reference model, slice and top testbenches |
| `model/` | Murphi models of the record and the slice pipeline |
| `sdc/` | constraints by level and mode |
| `flow/` | layout scripts by stage, settings by stage, the outline |
| `scripts/` | floorplan, chain, shift, four-state, flat-timing, hold-share and outline checks, CI and sign-off drivers |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tests/` | inputs of the project's own checks |
| `tools/` | everything that names the team's tools |
