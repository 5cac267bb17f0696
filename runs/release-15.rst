======================================================================
Release run 15: release 1.3's ECO on release 1.2, stopped at its route
======================================================================

Release 1.3 is to carry two RTL corrections at the ports (a dropped read never loads RDATA; ``map_ready`` falls
before the line reset takes hold), the ECO repair's margins in the timer's unit, shift constraints that keep the
registers behind clock gates timed, and coverage in CI, laid out as a functional ECO on release 1.2's routed top
(``make eco2``). This run did not reach sign-off: the ECO's route round failed its gate, on router violations and
on setup. Release 1.2 (release run 14) stays the signed-off release.

Base
====

A fresh clone of commit ``982f988`` with an empty build folder ran ``make base THREADS=8`` from 16:35 to 19:19 UTC,
beside a second build of the same base in the working checkout and the bench runs below. Commit ``134fb9e``'s own
make rebuilt release 1.1 from commit ``098344d`` (``PASS: all 36 results are the same`` against
``runs/release-13.hashes``) and made release 1.2's ECO; ``scripts/stage_hashes.py`` then found all 33 results of
release 1.2 equal to ``runs/release-14.hashes`` (``PASS: all 33 results are the same``). The working checkout's
build of the same base gave the same verdicts.

ECO
===

The clone was moved to commit ``b5844d2`` and ``make signoff THREADS=8`` started at 19:19 UTC. The base was up to
date. The ECO's synthesis and patch passed (the working checkout's patch of the same base was the same, cell by
cell):

.. code-block:: text

   changed: register map_ready$_DFF_P_ D
   changed: register u_cdc.dropped$_DFF_P_ D
   registers added: 0, removed: 0
   patch: 25 cells added, 7 removed, 30 fill cells taken out, 61 nets to route, largest reach 24.50 um

The cells removed are six gates of the two old cones and the hold buffer ``hold12979`` on one of their inputs.

At ``b5844d2`` the held route ran to the end before freeing anything: its first detailed route held 9 violations
at the 15th iteration and ended with 7 after the 57th, shorts on M2 and M3 between the round's nets and held wires
and one against VDD at a power via stack, between x 310 and 327 um and y 122 and 141 um, among cells of ``u_regs``
and ``u_cdc``. Its route of the 7 freed nets again read 14 violations when the run was stopped, about 45 minutes
after the route began. Commit ``437dbbd`` caps the first two passes at 10 and 20 iterations and frees the
held signal nets named in their violations. ``make signoff THREADS=8`` was started again at that commit at 20:07
UTC and stopped at the route round (``eco_route FAIL 564 s``):

.. code-block:: text

   9 router violations: 5 held nets named in them are routed again
   held nets routed again: 5 _00026_ net11773 net11791 net11911 net13006
   3 router violations left, 13971 held nets unchanged
   after eco2_route, extracted:
     FF setup 112.6 ps (tns 0.0), hold -4.5 ps (tns -4.5)
     SS setup -128.2 ps (tns -128.2), hold -2.7 ps (tns -2.7)
   ERROR: eco2_route: 3 router violations in build/eco2/neq_top/eco2_route_drc.rpt
   ERROR: eco2_route: SS setup slack -128.2 ps, 144.1 ps below base's 15.9 ps

The second pass's violations named no held net, and the loop then ended without its third, uncapped pass; commit
``1c0bc92`` mends that. The failure that the route's gate would meet in any case is setup: ``map_sync`` to
``map_ready`` reads -128.2 ps at SS through the copied cone, in which ``_07654_`` (AND5x1, a cell of release 1.2)
drives the new ``eco2_12193_`` (NAND2xp5, 56.3 ps) and ``eco2_12200_`` (AOI211xp5, 104.2 ps at 177 ps of slew) into
the register. On release 1.2's own database (its final SPEF, SS) the worst path into ``map_ready`` reads +82.8 ps
(from ``u_burst.queue_valid[0]``). The patch copies the new synthesis's cells at the sizes of synthesis, and the
repair step keeps every cell of the layout, the new ones included, so that it can only add buffers. An ECO that
puts the line reset synchronizer's output into ``map_ready``'s reset leg, off the ``map_sync`` path, or a repair
that may size the ECO's own cells, is the next step. One probe of the second was made on the patched database
before routing (not committed): with placement estimates the path read -63.8 ps, and a setup repair with every
cell but the ECO's kept stopped on ODB-0370, as it tried to reconnect a kept cell. An RTL form that keeps
``map_ready``'s next state apart from the synchronizer's output as a net of its own (a ``keep`` attribute) made the
patch copy 152 cells instead of 25, since the cone search reuses only nets that the base netlist names; it was
not kept.

Bench cases on release 1.2's RTL
================================

The two new cases were run on release 1.2's RTL with this bench (a Verilator build with sign-off's command line,
``+test=read_drop,map_reset``):

.. code-block:: text

   BENCH FAIL read_drop: trial 15 READ_STATUS, reset 1.37 line cycles after the CMD write: DROPPED 1 and RDATA 00310001, expected 00300000
   BENCH FAIL read_drop: trial 17 READ_STATUS, reset 1.65 line cycles after the CMD write: DROPPED 1 and RDATA 00310001, expected 00300000
   BENCH FAIL read_drop: trial 19 READ_STATUS, reset 1.96 line cycles after the CMD write: DROPPED 1 and RDATA 00310001, expected 00300000
   BENCH FAIL read_drop: trial 32 READ_ROW, reset 4.40 line cycles after the CMD write: DROPPED 1 and RDATA 13579bdf, expected 00300000
   BENCH FAIL read_drop: trial 34 READ_ROW, reset 4.71 line cycles after the CMD write: DROPPED 1 and RDATA 2468ace0, expected 00300000
   case read_drop: 28 reads completed and 28 dropped, resets -1.04 to 7.99 line cycles after the CMD write
   BENCH FAIL map_reset: map entry transferred at edge a+3 of a line reset (record 96, ...)
   BENCH FAIL map_reset: map entry transferred at edge a+3 of a line reset (record 133, ...)
   BENCH FAIL map_reset: map entry transferred at edge a+3 of a line reset (record 170, ...)
   BENCH FAIL map_reset: map entry transferred at edge a+3 of a line reset (record 207, ...)
   BENCH FAIL map_reset: map entry transferred at edge r+0 of a line reset (record 244, ...)
   BENCH FAIL 10 mismatches in 2 of 2 cases

The reset of record 244 is three cycles long, so its edge r+0 is its edge a+3. ``signoff run signoff/neq_top.toml
--only bench`` on release 1.2's RTL with this bench passed 14 of its 15 runs; the failing one is the new cases'.
The bench-wide map check made no earlier case fail on that RTL. On the changed RTL the same build gave ``case
read_drop: 33 reads completed and 23 dropped`` and passed both cases, and ``signoff run --only
lock,design,bench,coverage,mutants`` passed at both levels (top: bench 15 of 15, coverage, mutants with one
survivor, number 93, the ``!busy`` guard of ``u_cdc.auto_issue`` argued unreachable in ``runs/release-14.rst``;
lane: bench 10 of 10, coverage, mutants with its five control survivors of ``runs/mutants-1.rst``).

Shift constraints
=================

A probe (OpenSTA, not committed) counted the register clock pins that no clock edge reaches in shift mode, on
release 1.1's final netlists, which release 1.2 keeps for the lane and patches at the top:

.. code-block:: text

   lane, release 1.2's shift constraints: 3321 register clock pins, 1008 see no clock
   lane, these shift constraints:         3321 register clock pins, 0 see no clock
   top,  release 1.2's shift constraints: 2271 register clock pins, 201 see no clock
   top,  these shift constraints:         2271 register clock pins, 0 see no clock

The flat timing check's own count of unclocked pins took the infinite arrival of such a pin for a number;
commit ``e85461b`` counts it as unclocked.

``signoff run signoff/neq_lane.toml`` in the working checkout, on release 1.1's lane (the lane that release 1.3
keeps) with these constraints: **SIGNOFF PASS** (28 passed; frozen, antenna, rebuilt, levels, goals and faults
not applicable). Functional mode as before: setup +2.6 ps at SS, hold +0.6 ps at FF. Shift mode, the weight
registers behind the lane's gates among its endpoints: setup +5,294.8 ps at SS (``scan_en`` into the gates' SE
pins), hold +25.9 ps at SS, +16.6 ps at TT and +0.6 ps at FF (into ``u_wram0``, as in the functional mode). The
top's shift mode was not signed off on a release 1.3 layout, since none was made. ``signoff run --only slack`` on
release 1.2's top, the database that release 1.3 patches, with these constraints (a scratch copy of
``signoff/neq_top.toml`` naming release 1.2's files, run from the working checkout): slack PASS, 30 of 30 items;
shift mode setup +4,833.6 ps at SS (``scan_en`` into the SE pins of the register file's gates), hold +18.8 ps at
SS, +17.3 ps at TT and +9.9 ps at FF; functional mode setup +11.8 ps at SS and hold +9.9 ps at FF, release 1.2's
figures.

CI
==

``.ci/run`` in a fresh clone of commit ``b5844d2``, with coverage in both function groups: 13 passed, 0 failed, in
885 s (top function 702 s, lane function 360 s).

Third pass
==========

``make eco2 THREADS=8`` at commit ``1c0bc92`` in the same clone ran the route round again from the patch. The
first two passes gave the same result (9 violations, 5 held nets freed, then 3 violations naming no held net), and
the third, uncapped pass came down from 347 violations to between 1 and 3 and stayed there through its 24th
iteration (2 at the 16th, 3 at the 24th), so the run was stopped as not converging. The setup loss into
``map_ready`` would have failed the round's gate in any case.

Timing: the base took 2 hours 44 minutes beside a second build of it; the ECO's route round took 45 minutes at
``b5844d2`` (stopped), 9 minutes 24 s at ``437dbbd`` (failed) and 37 minutes at ``1c0bc92`` (stopped).
