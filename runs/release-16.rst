===========================
Release run 16: release 1.3
===========================

Release 1.3 carries two RTL corrections at the ports (a dropped read never loads RDATA; ``map_ready`` falls
before the line reset takes hold), the ECO repair's margins in the timer's unit, shift constraints that keep the
registers behind clock gates timed, and coverage in CI. It is laid out as a functional ECO on release 1.2's routed
top (``make eco2``), with release 1.1's lane. Release run 15 stopped at the ECO's route (``runs/release-15.rst``).
This run signed off both levels.

The ECO before this run
=======================

Three trials of ``make eco2`` ran in the clone of release run 15, on its verified base, before the run.

Gate at the register's input. ``scripts/eco_cones.py`` was given a second way to patch a register: when the new
next-state function is the old one ANDed or ORed with one signal the layout already has, the register keeps its
cone and takes one gate. For ``map_ready`` it found the old function ANDed with the inverted output of the line
reset synchronizer's second stage (``u_line_reset.u_pad_sync.second_stage``), and put an ``INVx1`` and an
``AND2x2`` at the register's D pin. The patch was 13 cells; the held route passed after two passes (6 violations,
3 held nets freed, then 0). Setup into ``map_ready`` read -0.8 ps at SS from ``map_valid``, where the worst path
through that pin reads +42.0 ps in the base's extraction: the ``AND2x2`` took 29.3 ps, and its placement, 6 um from
the register because the fill beside it was too short, loaded the weak ``AOI211xp5`` that ends the old cone with
1.65 fF of wire. Hold into ``map_ready`` read -3.2 ps at FF through the inverter, and the repair step then
stopped:

.. code-block:: text

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_line_reset.u_pad_sync.second_stage$_DFF_P_/QN'.

The repair kept every cell, the ECO's included, so the hold buffer had no load that it was allowed to drive.

Wrong nets in the patch. Simulating the base's own routed netlist next to its synthesis netlist showed that the six
nets which release run 15's patch had read from the layout by name (``_04085_``, ``_03843_``, ``_03822_``,
``_04088_``, ``_04216_``, ``_04117_``) carry other functions in the layout. The base netlist of this ECO is release
1.2's synthesis, while the layout was built from release 1.1's synthesis, whose numbering it shares but whose logic
differs, so the cones of release run 15's patch that read those nets would not have computed the new RTL's
function. The script now takes the values of layout
nets from a simulation of the layout's netlist; on this base no net of the new cones matches one, so the cones
are copied whole (13 cells for ``u_cdc.dropped``).

Gate at the cone's last cell. The gate may also go at an input of the layout's cell that drives the register, and
the patch takes the option with the most setup slack in the base's extraction. For ``map_ready`` the last cell is
``_12214_`` (``AOI211xp5``), whose input C is ``u_cdc.line_configured``'s output:

.. code-block:: text

   gate _gate0_ at map_ready$_DFF_P_/D: setup slack 42.0 ps
   gate _gate0_ at _12214_/B: setup slack 135.3 ps
   gate _gate0_ at _12214_/C: setup slack 708.2 ps
   gate eco2_gate0_ at _12214_/C

An ``OR2x2`` of the two synchronizer outputs drives C, off the path from ``map_sync``. This second trial's route
read +15.9 ps of SS setup, as the base, and +7.7 ps of FF hold, and its repair stopped on the same RSZ-3009. The
SPEF reader had warned on every node of the gate's net (``pin eco2_gate0_:24 not found``): the net had its cell's
name, and a SPEF node ``NET:N`` of such a net reads as a pin of that cell, so the net was timed without its wire.
The gate's nets are now named apart from its cells, and the repair step may resize and buffer the ECO's own
cells.
The third trial passed every stage: route clean, SS setup +15.9 ps and FF hold +9.9 ps in the flow's extraction,
repair with nothing to do. ``signoff run signoff/neq_top.toml`` on it passed every check except ``record``
(``excepted_endpoints: 4569, recorded as 4555``), since it ran without ``--record``, and the own checks passed 17
of 19, RC correlation failing as before. These changes are commit ``ed006a9``.

Release run 16
==============

A fresh clone of commit ``1652572`` with an empty build folder ran ``make base THREADS=8`` from 21:34 to 23:46 UTC,
beside the trials above. Commit ``134fb9e``'s own make rebuilt release 1.1 from commit ``098344d`` (``PASS: all 36
results are the same``) and made release 1.2's ECO; all 33 of its results were equal to ``runs/release-14.hashes``
(``PASS: all 33 results are the same``). The clone was then moved to commit ``ed006a9``, which changes no input of
the base, and ``make signoff THREADS=8`` started at 23:46 UTC; the base was up to date.

ECO, in the driver's summary: synthesis 23 s, patch 51 s, route 663 s, repair 25 s, fix round 31 s, finish 40 s,
GDS 12 s, each passed its gate.

.. code-block:: text

   changed: register map_ready$_DFF_P_ D
   changed: register u_cdc.dropped$_DFF_P_ D
   registers added: 0, removed: 0
   endpoints gated: 1
   cone cells to copy: 13
   patch: 14 cells added, 2 removed, 17 fill cells taken out, 32 nets to route, largest reach 22.05 um
   10 router violations: 6 held nets named in them are routed again, with the round's nets
   1 router violations: 0 held nets named in them are routed again, with the round's nets
   held nets routed again: 6 _03780_ _03802_ net10745 net11848 net13006 net8255
   0 router violations left, 13993 held nets unchanged
   after eco2_route, extracted:
     FF setup 157.4 ps (tns 0.0), hold 9.9 ps (tns 0.0)
     SS setup 15.9 ps (tns 0.0), hold 17.3 ps (tns 0.0)
   repair: 0 cells added, 0 resized, 0 fill cells taken out

The removed cells are ``_12200_`` (``AO21x1``) and ``_12201_`` (``O2A1O1Ixp5``) of ``u_cdc.dropped``'s old cone.
The final GDS and netlist of the top are byte for byte those of the third trial.

Sign-off and own checks
=======================

The driver's summary (``build/release/summary.txt``), 6,209 s from the start of ``make signoff``:

- Lane sign-off: **SIGNOFF PASS** (27 passed), on the lane of release 1.1, in 677 s. Functional mode setup
  +2.6 ps at SS, hold +0.6 ps at FF (into ``u_wram0``, an estimate); shift mode setup +5,294.8 ps at SS, hold
  +0.6 ps at FF; 37.03 mW; static drop 0.253% (VDD) and 0.173% (VSS).
- Top sign-off: **SIGNOFF PASS** (30 passed; antenna, rebuilt, faults and record not applicable, the last since
  ``--record`` wrote the figures), in 2,455 s. ``frozen`` 7 of 7 (ports, pins, pin order, outline, placement and
  clock tree with 0 changes; the two removed cells listed), ``equiv`` against the changed RTL's synthesis and
  ``rtl`` on the changed RTL passed, and ``bench`` ran 15 of 15, the new cases ``read_drop`` and ``map_reset``
  among them. Functional mode setup +11.8 ps at SS (``map_sync`` to ``u_burst.queue_entry[88]``), hold +9.9 ps at
  FF (``u_cdc.line_was_up`` to the scan input of ``u_cdc.held_opcode[0]``); shift mode setup +4,833.6 ps at SS
  (``scan_en`` to the SE pin of ``u_regs.u_gear_gate``), hold +9.9 ps at FF; 0 routing violations, shorts or
  opens; slew at most 318.4 ps against 320 ps; 411,133.9 um of wire; port skew 16.6 ps (``line_clk``) and
  31.5 ps (``fab_clk``); 308.74 mW; static drop 1.340% (VDD) and 0.901% (VSS). The mutant run left survivor 93,
  ``!busy`` stuck at 1 in ``u_cdc.auto_issue``, argued unreachable in ``runs/release-14.rst``.
- Own checks: 17 of 19 passed. Stage hashes (33 results), GDS layers (M2 to M7 differ, 620, 749, 374, 147, 68
  and 12 shapes, 1,050 placements added and 660 removed, which are the new cells and the fill around them), scan
  shift (2 and 19 chains, 28,815 flops, 0 failed), four-state, LMS loop (7 cycles), flat timing (SS setup
  +7.4 ps, FF hold +8.6 ps in the functional mode; SS setup +4,646.0 ps, FF hold +8.6 ps in the shift mode), flat
  clock (insertion 582.2 ps, skew 60.4 ps), stage margins (lane place -4.2, cts -0.5, grt -2.5, route +5.1 ps;
  top place -16.2, cts -15.9, grt -15.7, route -19.4 ps, within 50 ps), SLVT share (1.13% and 2.08%) and the
  floorplans passed. RC correlation failed at both levels with release 1.1's figures (lane worst -8.18%, mean
  absolute error 2.20%; top worst +30.56%, 3.98%, against 5% and 2%); it stays in ``signoff/pending``, and the
  requirements' second exit criterion is not met.

``signoff run signoff/neq_lane.toml --release`` on this build: **SIGNOFF PASS** (28 passed).
``signoff run signoff/neq_top.toml --release``: **SIGNOFF PASS** (31 passed, the recorded figures included).

``runs/release-16.hashes`` is this build's ``build/release/stage_hashes.txt``, copied unchanged. Its 20 results of the lane,
which is release 1.1's, are those of ``runs/release-14.hashes``. SHA-256 of the final files; the lane's are release 1.1's,
and the SPEF hashes are taken without the ``*DATE`` line:

.. code-block:: text

   neq_lane/final.gds   051a5dad6f27e08b59213c9086871f8487c33daba5d9cb4f279409bbe9212b5c
   neq_lane/final.v     7bc12502766f2079fb848927b513b2b59c183355da89bb1eca072e9e19aac6b0
   neq_lane/final.spef  e4bc0acd4f510e715a3a6d42703a0875bf6fc8157ad2a47881e0c84aa46cdf9a  (without *DATE)
   neq_top/final.gds    d721ddd35370fb63c8563df18ce8a4d41c16de7fab6ad67ce76937d6f8a51bef
   neq_top/final.v      8028c2feddb2fc434a32a2e8cec38762e232514323fca0f5a9f00f015bfeb2b5
   neq_top/final.spef   d465187e5b2f3d91453cc524b095778fa53462b98371d35ce7fa99e1955a5a67  (without *DATE)

The top's final layout is ``runs/neq_top-release-16.png``, and the ECO's region ``runs/eco-2-region.png``.

``make -j 2 handoff THREADS=4`` ran from this build's final databases after the clone was moved to commit
``4336a5f``, which adds only ``runs/signoff.csv`` as written by the run, and wrote both levels' folders, 13 files
each, in 6 minutes. Both manifests name ``4336a5f`` with no local changes and no flow input changed since the
build, and list every scan port of each level (2, 1 and 2 bits of ``scan_in``, ``scan_en`` and ``scan_out`` in
the lane, 19, 1 and 19 at the top) as timed in both shift views. The lane's folder is made from release 1.1's lane
database, the top's from the ECO's.

Not done in this run: no second clean build of release 1.3 was made, so that it repeats is shown only by the third
trial above, whose final GDS and netlist are the same bytes. The top's GDS still holds the lane's kit cells twice
(``runs/release-14.rst``), since ``flow/stream_gds.py`` is unchanged.

Timing: the base took 2 hours 12 minutes beside the trials; ``make signoff`` took 1 hour 43 minutes (ECO 14
minutes, lane sign-off 11, top sign-off 41, own checks 36), with the lane's ``--release`` run beside the top's
sign-off and the top's ``--release`` run beside the own checks.
