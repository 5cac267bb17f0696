# Toliman-NEQ

Toliman-NEQ is the upstream burst-mode neural equalizer of one port of a 100G PAM4 PON OLT receiver, built on ASAP7
at 1.0368 GHz. Every line clock cycle it takes 48 timing-recovered 6-bit samples and, 12 cycles later, delivers 48
6-bit soft symbols to the LDPC decoder (99.5 Gb/s). Eight hardened lanes each evaluate a 12-12-8-6 network with
fixed 8-bit hidden layers and an output layer that a gear-shift LMS adapts per burst, with each ONU's weights kept
in two 256x128 SRAMs per lane. The top builds the lane windows, runs the burst controller on the MAC's burst map
and serves an AHB-Lite register port on the fabric clock.

![Top level of release 1.3 (release run 16) after routing: eight lanes in two rows along the spine, the north pins above the channel between columns 1 and 2 with the rows of the map's input buffers at its mouth, the line clock entering at the southwest corner](runs/neq_top-release-16.png)

## Status

**Release 1.3** is the state of commit `ed006a9`, built by **release run 16** (`runs/release-16.rst`), a clean
clone whose build folder started empty (cloned at `1652572` for its `make base`, which `ed006a9` leaves
unchanged, then moved to `ed006a9`). Its `make base` rebuilt release 1.1 and release 1.2 equal to their
recorded stage hashes (36 of 36 and 33 of 33), and its `make signoff THREADS=8` made the top's functional ECO on
release 1.2 and passed sign-off at both levels:

- the lane, release 1.1's own (the same GDS, netlist and SPEF): **SIGNOFF PASS** (27 checks; `--release`:
  SIGNOFF PASS, 28 checks), setup +2.6 ps at SS and hold +0.6 ps at FF, both thin;
- the top, as an ECO of release 1.2: **SIGNOFF PASS** (30 checks, the frozen, equivalence and rtl checks among
  them; `--release`: SIGNOFF PASS, 31 checks), setup +11.8 ps at SS, hold +9.9 ps at FF in both modes, shift
  mode setup +4,833.6 ps at SS, no routing violation.

Release run 16's own checks passed 17 of 19. RC correlation failed at both levels with release 1.1's figures (lane
-8.18% worst and 2.20% mean absolute error, top +30.56% and 3.98%, against 5% and 2%), so **the requirements'
second exit criterion is not met**: RC correlation stays open in `signoff/pending`, with the attempts listed under
*Release 1.1*. `make handoff` built both levels' hand-off folders from release run 16, on a checkout of commit
`4336a5f` (`ed006a9` with the sign-off figures that the run recorded) without local changes.

**Release run 17** (`runs/release-17.rst`) built release 1.3 again from a second clean clone, of commit `6c8e263`,
which changes only records and documents. Its 33 stage results equal release run 16's, the top's final GDS, netlist
and SPEF among them, both levels passed sign-off again (lane `--release`: SIGNOFF PASS, 28 checks; top `--release`:
SIGNOFF PASS, 31 checks), and its own checks read release run 16's figures, RC correlation failing as there.

Figures in this README come from release run 16 unless a line names another run. The commits after `ed006a9`
add only records and documents.

Earlier releases: release 1.2 (commit `134fb9e`, release run 14), release 1.1 (commit `098344d`, release run 13)
and release 1.0 (commit `7eaa2c5`, release run 10) passed sign-off at both levels on one clean build. Release run
15 (`runs/release-15.rst`) stopped at release 1.3's ECO route. A clean rebuild of release 1.0's flow (commit
`781c9d1`) failed the top's sign-off, and release run 11 (commit `a997996`) failed the top's sign-off on setup and
slew after its ECO had routed the clock trunk again.

## Release 1.3

Release 1.2 had two defects at its ports, and the cases that show them are the reason for changing the RTL after
its freeze again (commit `a721c58`):

- A read that a line reset dropped could still load RDATA. The lane's acknowledge and the line domain's ready
  level cross in separate synchronizers, so the fabric side could see the result and the fall of ready at the
  same edge, and it then set DROPPED and loaded RDATA together. A result seen in that cycle now completes the
  command without DROPPED (`neq_cdc`), so a read either completes with its result in RDATA or is dropped with
  RDATA unchanged (interface specification, STATUS bit DROPPED).
- `map_ready` was cleared by the stretched line reset only, which acts at edge a+3, so an entry offered at edge
  a+3 was taken by the edge that resets the queue. `map_ready` is now cleared from the line reset synchronizer's
  output one edge earlier and is 0 after edge a+2 (*Resets*), so no entry is transferred while the line
  registers are held in reset.

Two bench cases cover them: `read_drop` sweeps a three-cycle line reset in thirds of a line cycle across READ_ROW
and READ_STATUS (56 reads), and `map_reset` holds `map_valid` at 1 through six line resets, while a check in the
bench fails any map transfer at edges a+3 to r+17 of every line reset in every case. On release 1.2's RTL
`read_drop` failed 5 of its 28 dropped reads (DROPPED 1 with RDATA holding the read's result) and `map_reset`
failed at edge a+3 of 5 resets (`runs/release-15.rst`); on this RTL both pass, in release run 16's sign-off bench
at the top (15 of 15 runs).

Besides the RTL:

- The ECO's repair step passes its margins in ps, the timer's unit, as every other stage does; it passed a
  thousandth of them before (`flow/eco_repair.tcl`).
- The shift constraints hold `scan_en` at 1 on the scan flip-flops' SE pins instead of the port. A clock gate
  whose SE is a constant passes no clock edge in the timer, so with the constant at the port the lane's 1,008
  registers behind its 10 gates and the top's 201 behind its 7 had no shift-mode check (counted on release 1.1's
  final netlists, which this release keeps for the lane); sign-off's shift mode, the flat timing check and the
  hand-off's shift constraints now time them, and the gates' SE and enable pins as well. Release run 16 reads
  shift mode setup +5,294.8 ps (lane) and +4,833.6 ps (top) at SS, into the gates' SE pins.
- CI runs the coverage check with the bench and the mutants at both levels.
- The ECO (`doc/flow.rst`, *Functional ECO on a released top*) reads the layout's nets by simulating the layout's
  own netlist, patches a register whose change is one more AND or OR term with a single gate where its setup slack
  is largest, may resize the ECO's own cells in repair, and routes held nets named in a pass's violations again
  in the next pass, up to three.

The layout is a functional ECO on release 1.2 (`make eco2`): 2 changed registers (`map_ready`,
`u_cdc.dropped`), 14 cells added (13 for `u_cdc.dropped`'s new cone and one `OR2x2` on the reset input of the last
gate of `map_ready`'s cone), 2 removed, none resized or moved, 32 nets routed, 0 router violations after three
held-route passes. Layers M2 to M7 of the final GDS differ from release 1.2's (620, 749, 374, 147, 68 and 12
shapes), and no other. Setup, hold, drop and power read as in release 1.2. The ECO's region is pictured in
`runs/eco-2-region.png`.

## Release 1.2

Release 1.1 left the line domain without a configuration when a fabric reset met a line reset or came before the
automatic CONFIG of a line reset. `map_ready` then stayed 0 until software sent CONFIG, and software could not tell
this from the fabric side, so a port of the receiver stopped taking bursts without an error. This is the reason
for changing the RTL after its freeze (commit `1cd1de3`): the fabric reset now leaves a CONFIG owed (`resend` in
`neq_cdc` resets to 1), so every order of resets, power-on included, ends with an automatic CONFIG from the
register file's SEED and GEAR. The interface specification gives each reset order (*Configuration after a reset*,
*When both resets meet*). Nine new bench cases cover them; they pass on the changed RTL and fail on release 1.1's.

The change is made on release 1.1's routed top, not by a new implementation, and the lane is release 1.1's
(`doc/flow.rst`, *Functional ECO on a released top*). Commit `134fb9e`'s `make base` rebuilds commit `098344d` from
the repository's history and stops unless all 36 stage results equal `runs/release-13.hashes`; its `make eco1` then
patches the top. Release 1.3's base runs that commit's make again. The ECO's footprint in release run 14 (`runs/release-14.rst`, the same
as ECO run 1's in `runs/eco-1.rst`, region pictured in `runs/eco-1-region.png`):

- one register's next state changed (`u_cdc.resend`), and no register was added;
- 2 cells added (NOR2xp67, OAI221xp5) in fill beside their pins, 2 gates removed, none resized or moved, the
  farthest load of a new cell 2.02 um away;
- 11 nets routed again (13 changed nets by sign-off's count, the 2 removed ones included), every one of the other
  14,008 signal nets held as drawn, the clock trunk's patches included, and 0 router violations;
- layers M2 to M7 of the final GDS differ from release 1.1's (154, 181, 77, 35, 19 and 5 shapes), and no other;
- the repair round found nothing to repair; sign-off reads setup +11.8 ps at SS as in release 1.1 and hold +9.9 ps
  at FF (release 1.1: +10.1 ps), 308.74 mW against 308.6 mW.

What stayed open was release 1.1's list below: RC correlation at both levels and the lane's thin slack.

## Release 1.1

Commit `098344d`; release run 13 (`runs/release-13.rst`, stage hashes in `runs/release-13.hashes`, SHA-256 of the
final GDS, netlist and SPEF of both levels in the record). Its layout pictures are byte for byte those of release
run 12, `runs/neq_top-release-12.png` and `runs/neq_lane-release-12.png`. The RTL is that of commit `a9e1b87`, as in
release 1.0.

What changed since release 1.0 (`runs/repeat-1.rst`, `runs/neq_top-eco-1.rst`):

- A build repeats at its thread count. `optimize_mirroring`, whose result followed the session's memory layout,
  is replaced by the flow's own mirroring pass. Release run 13 and build `c8` of the same commit agree in every
  stage result, and with release run 12.
- `make stage-hashes` and `make compare-builds OTHER=...` hash each stage's result by content and name the first
  that differs between two builds or a build and a record.
- The detailed route, ECO, fix round and finish stage fail the build on router violations, nets without wires,
  pins without access point, or slack more than 50 ps below the stage before.
- Pins without access point (DRT-1231) came from routing around kept wires, not from the ECO's cells: each ECO
  round of the lane routes every net again, and a reported pin gets its own net routed again.
- The clock trunk's cells are fixed from the clock tree stage on, and a round fails if any trunk net's raw path or
  shape changes. The top's rounds route the changed nets in a session read from DEF with the trunk held as special
  nets, whose boxes the router reads as drawn once they are stripes, copy the wires back and repair in place.
- The burst map's input buffers are fixed at the channel's mouth from placement on, and the placement margin is
  back at 20 ps. Every stage of both levels lay within 19.4 ps of its final slack in release run 13.
- The hand-off has shift-mode views (SS and FF) of both levels, in which every scan port is timed.
- Every release record lists the SHA-256 of the final GDS, netlist and SPEF of both levels.

What remains open:

- RC correlation at both levels (above). Four kinds of attempt are recorded: per-layer fits
  (`runs/rc-correlation-1.rst`), M2 thinned in the lane's global route and a refit (`runs/rc-correlation-2.rst`,
  -5.46% and 1.57% on a run of its own), the top's packed layers thinned and a spacing rule on its long nets
  (`runs/rc-correlation-3.rst`), and a capacitance for each net from the global route's track usage, fitted on one
  run and judged on two others (`runs/rc-correlation-4.rst`). None met 5% and 2%. The top's worst paths run long
  wires that the detailed router packs side by side or lays alone whatever the gcells' usage, and one value per
  layer lands between the two.
- The lane's slack at sign-off is thin (setup +2.6 ps, hold +0.6 ps into `u_wram0`, an estimate).

## Release 1.0

Release 1.0 is the state of commit `7eaa2c5` as built by **release run 10**, a `make signoff` from a fresh clone
with an empty build folder, recorded in `runs/release-10.rst`. Both levels come from the RTL of commit `a9e1b87`.
**Release run 10 (commit `7eaa2c5`) passed sign-off (SIGNOFF PASS) at both levels**; until release run 12 no other
recorded build passed it at the top. A clean rebuild of commit `781c9d1`, release 1.0's flow, did not give the same
block, and its top failed sign-off (`runs/repeat-1.rst`).

- The lane: **SIGNOFF PASS** (27 checks): setup +15.9 ps at SS, hold +9.9 ps at FF, 0.254% static drop,
  37.02 mW. `signoff run --release` on the same build: SIGNOFF PASS (28 checks).
- The top: **SIGNOFF PASS** (29 checks, the lane's verdict included): setup +8.5 ps at SS, hold +10.0 ps at FF,
  no pin over its slew limit, no short or routing violation, DRC and LVS clean, 1.340% static drop against 2%,
  308.6 mW, and the die-area goal (155,568 um2 against 160,000). `signoff run --release` on the same build:
  SIGNOFF PASS (30 checks, the recorded figures included).
- Own checks: 39 of the run's 41 lines passed, among them flat timing in both modes (+2.5 ps at SS, +10.0 ps of
  hold at FF), flat insertion and skew (562.6 and 59.1 ps), the stage margins of both levels and scan shift through
  all 19 chains. Failed: RC correlation at both levels (lane -12.82% worst, 1.49% mean absolute; top +42.50%,
  4.78%), which stays open (below). While it does, the second exit criterion of the requirements (RC correlation,
  with the figures of `runs/release-10.rst`) is not met.
- `make handoff` built both levels' hand-off folders from this build.

Earlier declarations: release 1.0 was first declared on release run 3 (commit `14388e7`, `runs/release-3.rst`,
-73.3 ps of setup at the top) and then stood on release run 6 (commit `c88fbd2`, `runs/release-6.rst`), whose lane
passed and whose top failed on two slew pins; neither was signed off at the top.

### Release runs 7 to 9

Commit `0e725c8` moves the burst map's 36 input buffers to rows at the mouth of the middle channel, beside the north
pins, so that each drives the channel's 108 um itself (`runs/neq_top-route-6.rst`), and commit `a5bd6c6` removes
the stale `neq_top:slack` row. Pass 7a, a scratch run of the top from its floorplan on release run 5's lane, read
+15.4 ps of setup at SS and +8.0 ps of hold at FF in the flow's extraction, flat timing +4.8 ps at SS and +8.0 ps
at FF in the functional mode, and RC correlation -18.84% at worst (from +51.84%); `signoff` was not run on it.

**Release run 7**, a `make signoff` of commit `a5bd6c6` from a fresh clone (`runs/release-7.rst`), got release run
6's lane again (the same GDS, SIGNOFF PASS). Its top is **not signed off**: SIGNOFF FAIL with 25 checks passed.
Setup passes at +20.9 ps at SS, with no map input among the worst paths any more, but hold misses by 0.07 ps at FF
on one map input (`map_start[6]`), the same two slew pins as in release run 6 fail, and the routes left
one short against the clock trunk and one spacing violation, which fail routing and LVS. Its own checks passed 36 of 41 lines; flat timing failed at SS as in release run 6 (-34.4 ps, into the lanes, no map input among them), RC correlation failed at both levels (top -17.29%, 3.94%), and the top's stage margin at placement failed (-54.9 ps against 50), since the map inputs' buffers reach the mouth only at the clock tree stage.

Commit `84fc0ee` then makes the fix round split each net whose load is still over the slew limit with a buffer
halfway along it. On release run 6's ECO (pass 7b) it removed both slew violations with setup and hold unchanged;
on release run 7's ECO (pass 7c) the flow read +18.7 ps of setup, +4.9 ps of hold and no slew violation. `signoff` on that top (a scratch run, which signs nothing off) passed slack (setup +20.9 ps, hold +0.9 ps) and electrical, and failed only routing and LVS on the short and the spacing violation that the routes had left, and record on its changed figures (`runs/neq_top-route-6.rst`).

**Release run 8**, a `make signoff` of commit `f59d9d3` from a fresh clone (`runs/release-8.rst`), brought the top
through every check of its sign-off (setup +13.4 ps at SS, hold +5.4 ps at FF, no slew pin over its limit, no short
or routing violation, 1.34% static drop) and passed flat timing in both modes (+4.6 ps at SS, +10.0 ps of hold) and
the stage margins at both levels, 37 of 41 lines in all. Its lane, a placement not seen before (15,378 mirrored
instances), failed sign-off by 1.7 ps of setup on one endpoint, which the lane's ECO had no setup repair to take
back, and the top's sign-off failed with it on the levels check. RC correlation failed at both levels (lane
-14.02%, 1.68%; top +47.52%, 5.16%). Commit `1b0c225` gives the lane's ECO that setup repair (+17.0 ps on the same
route); its clean build, release run 9, stopped in the lane's ECO on a pin without access point
(`runs/release-9.rst`), which commit `7eaa2c5` answers by routing every net again.

## Targets and results

Figures from release run 16 (commit `ed006a9`); `runs/signoff.csv` holds the figures that its `--record` wrote.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 48 soft symbols a cycle, 99.5 Gb/s | 48 a cycle, 99.53 Gb/s | both sign-offs' bench |
| Latency, samples to soft symbols | at most 14 cycles | 12 cycles | bench |
| LMS loop, weight use to update in use | at most 8 cycles | 7 cycles | LMS loop bench |
| Line clock, setup at SS | 0.9645 ns | lane +2.6 ps; top +11.8 ps; flat +7.4 ps | sign-off, flat timing |
| Hold at FF | 8 ps uncertainty | lane +0.6 ps into `u_wram0` (estimate); top +9.9 ps; flat +8.6 ps | sign-off, flat timing |
| Lane size | about 28,000 cells | 48,980 cells after synthesis, 45,976 signed off (buffers and ties aside) | lane sign-off |
| Top size | about 12,000 cells | 8,103 after synthesis, 7,707 signed off (buffers and ties aside) | top sign-off |
| Die area (goal) | at most 160,000 um2, about 2.5:1 | 623.268 x 249.600 um, 155,568 um2, 2.497:1 | top sign-off, floorplan check |
| Lane starting utilization | 52% | 52.01% | floorplan check |
| Channels | at most 12 um | 9.900 to 10.080 um, 6.0 um north and south | floorplan check |
| Insertion delay, skew | 595 ps, 100 ps | flat at SS: 582.2 ps, 60.4 ps | flat clock check |
| Clock slew at the registers | 60 ps at TT | lane 42.5 ps, top 29.8 ps | sign-off |
| Slew limit | 320 ps; the views' data inputs 200 ps (lane) and 100 ps (top) | lane 294.1 ps; top 318.4 ps | sign-off |
| Static IR drop | 3% (1% lane, 2% top) | estimates: lane 0.253% (VDD), 0.173% (VSS); top 1.340% (VDD), 0.901% (VSS) | sign-off |
| Power on the workload, TT | | estimates: lane 37.03 mW; top 308.7 mW | sign-off |
| RC correlation | 5% per path, 2% mean | lane -8.18%, 2.20%; top +30.56%, 3.98% (not met) | RC correlation check |
| Stage margins | each stage within 50 ps of the final slack | lane within 5.1 ps; top within 19.4 ps | stage margin check |
| SLVT share | at most 28% of cells | lane 1.13%, top 2.08% | SLVT check |
| Scan | chains of at most 2,500 flops, each shifted | 19 chains through both levels, longest 1,660 flops, all shifted | scan shift check |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 99.8% and 99.6% | sign-off |

The figures marked as estimates rest on the kit's SRAM model, which has a typical view only, and on the 5 mW
counted for each SRAM, as the Toliman-NEQ integration notes explain in section *Estimates*.

## What is closed and what is open

Closed, on release run 16: the specification (doc/interface.rst, doc/plan.rst) and its reviews
(doc/design_review.rst), the reference model, the RTL of both levels (frozen at commit `a9e1b87`, with the changes
of releases 1.2 and 1.3), the testbench with coverage and mutants at both levels, the floorplan within its area
goal, releases 1.1 and 1.2 rebuilt equal to their records, release 1.3's functional ECO on release 1.2's routed
top, SIGNOFF PASS at both levels in one clean `make signoff` and with `--release`, the shift mode timed through
every clock gate at both levels, the top's supply mesh within its drop limit, its clock trees within their slew
limit, the hand-off views of both levels in both modes (`make handoff`), and these own checks: the ECO's GDS
layers, scan shift through all 19 chains, the four-state check, the LMS loop, flat timing in both modes, flat
insertion and skew, the stage margins of both levels, SLVT share, and the floorplan and scan targets. Release
run 17 built release 1.3 a second time from a clean clone, with the same 33 stage results as release run 16.

Open in `signoff/pending`:

- RC correlation at both levels: release run 16 read -8.18% and 2.20% at the lane
  (`u_outlayer.weight_segment[9].u_gate.u_icg/ENA`) and +30.56% and 3.98% at the top (`u_burst.take_entry[9]`),
  against 5% and 2%, as release runs 13 and 14 did. While this stays open, the requirements' second exit criterion is not
  met. The attempts and what limits them are listed under *Release 1.1*.

Known weaknesses: the lane's slack at sign-off is thin (setup +2.6 ps at SS, hold +0.6 ps at FF, the hold into an
SRAM input and therefore an estimate); the top's stage margins read -16 to -19 ps against the final slack (within
the 50 ps limit); the top's GDS holds the shapes of the 131 kit cells that the lane also uses twice, lying on each
other, because `flow/stream_gds.py` adds the lane GDS's copy of those cells to the kit's (`runs/release-14.rst`;
DRC and LVS pass on it, but the file is larger than needed); twelve flip-flops of each lane hold carry-save bits
that synthesis finds constant; the prefix adder and carry-save code is repeated in `neq_outlayer` and `neq_lms`;
the ECO's patch script refuses a change that adds a register, and it copies a changed cone that is not one term
more than the old at the sizes of synthesis (release run 15 read -128.2 ps into `map_ready` so); the ECO's scripts repeat the opening lines of the
stage scripts and the finish stage's extraction and reports (`flow/eco_finish.tcl` beside `flow/finish.tcl`),
which a change of one must follow in the other; one control mutant survives at the top and five in the lane,
argued unreachable in `runs/mutants-1.rst` (the top's again for the changed RTL in `runs/release-14.rst`); setup
repair on the routed top stops on a segmentation fault unless an estimate lies beneath the extraction, and
repair's estimates of the nets it changes then miss the routed result by 40 to 80 ps; the lane's ECO rounds route
all nets again, 16 to 20 minutes a round.

### RTL freeze

The RTL is frozen at commit `a9e1b87`, whose last change gates the lanes' scan outputs with `scan_mode` after the
top's global route showed a 200 ps functional path to the north edge. From this commit on, an RTL change needs a
reason from a report, a review or a failing test. Two changes followed, each for failing bench cases: commit
`1cd1de3` for release 1.2 (`neq_cdc`, the automatic CONFIG after every order of resets, reason under *Release
1.2*) and commit `a721c58` for release 1.3 (`neq_cdc`, a dropped read never loads RDATA; `neq_burst`, `neq_rst_sync`
and `neq_top`, `map_ready` falls before the line reset takes hold; reason under *Release 1.3*).

## Using it

The flow needs the tools installed on the build machine: Yosys with read_slang, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, Python 3 with numpy, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

    make ci                       # the test command: checks, testbench, placement of the lane, early sign-off
    make signoff                  # everything from an empty build/: releases 1.1 and 1.2 rebuilt, release 1.3's ECO, both sign-offs, every own check
    make base                     # release 1.2 by commit 134fb9e's own make (which rebuilds release 1.1 from 098344d), checked against its recorded stage hashes
    make eco2                     # the top's functional ECO on release 1.2, and eco2-gds-diff for its GDS layers
    make handoff                  # the hand-off folder of each level under build/handoff/, from the final databases
    python3 model/train.py && python3 model/gen_rtl_coeffs.py   # retrain and regenerate the coefficients

`make signoff` prints one line a stage and a check, writes them to `build/release/summary.txt` and ends non-zero
if any failed; it took 1 hour 43 minutes on 8 threads in release run 16 after its `make base` (2 hours 12 minutes). Single stages
are `make LEVEL-STAGE` (for example `make neq_top-route`), and `signoff run signoff/neq_lane.toml` or `signoff/neq_top.toml` signs off one level.

Build results go to `build/`. Documents: doc/interface.rst (ports and registers), doc/plan.rst (the implementation
plan, floorplan and clocking), doc/network.rst (channel model, training, bit error rates), doc/design_review.rst
(review findings and their tests), doc/integration.rst (notes for chip integration), doc/flow.rst (the physical
flow's reference).
