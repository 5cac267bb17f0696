===========================================
Release run 17: release 1.3, a second build
===========================================

Release 1.3 had been built from a clean clone once, by release run 16. This run builds it again to show that the
release repeats from committed files.

A fresh clone of commit ``6c8e263``, which differs from ``ed006a9`` only in records and documents, ran
``make base THREADS=8`` from 02:50 to 05:12 UTC with an empty build folder, and then ``make signoff THREADS=8``.
Commit ``134fb9e``'s own make rebuilt release 1.1 from commit ``098344d`` (``PASS: all 36 results are the same``)
and made release 1.2's ECO, whose 33 results equal ``runs/release-14.hashes`` (``PASS: all 33 results are the
same``).

ECO
===

The driver's summary: synthesis 29 s, patch 71 s, route 902 s, repair 25 s, fix round 31 s, finish 39 s, GDS 12 s,
each passed its gate. The route took 239 s longer than in release run 16 and did the same work:

.. code-block:: text

   10 router violations: 6 held nets named in them are routed again, with the round's nets
   1 router violations: 0 held nets named in them are routed again, with the round's nets
   held nets routed again: 6 _03780_ _03802_ net10745 net11848 net13006 net8255
   0 router violations left, 13993 held nets unchanged
     FF setup 157.4 ps (tns 0.0), hold 9.9 ps (tns 0.0)
     SS setup 15.9 ps (tns 0.0), hold 17.3 ps (tns 0.0)

The build's ``build/release/stage_hashes.txt`` is byte for byte ``runs/release-16.hashes`` (all 33 results), and
the top's final files have the SHA-256 sums that release run 16 recorded:

.. code-block:: text

   neq_top/final.gds    d721ddd35370fb63c8563df18ce8a4d41c16de7fab6ad67ce76937d6f8a51bef
   neq_top/final.v      8028c2feddb2fc434a32a2e8cec38762e232514323fca0f5a9f00f015bfeb2b5
   neq_top/final.spef   d465187e5b2f3d91453cc524b095778fa53462b98371d35ce7fa99e1955a5a67  (without *DATE)

Sign-off and own checks
=======================

- Lane sign-off: **SIGNOFF PASS** (27 passed) in 777 s, setup +2.6 ps at SS and hold +0.6 ps at FF, as in release
  run 16. ``signoff run signoff/neq_lane.toml --release``: **SIGNOFF PASS** (28 passed).
- Top sign-off: **SIGNOFF PASS** (30 passed; antenna, rebuilt, faults and record not applicable) in 2,717 s, setup
  +11.8 ps at SS, hold +9.9 ps at FF, 308.74 mW, 8,103 cells in synthesis. The mutant run left
  survivor 93 (``!busy`` stuck at 1 in ``u_cdc.auto_issue``), as in release run 16. ``--record`` wrote the 16
  figures into ``runs/signoff.csv`` and left the file as committed. ``signoff run signoff/neq_top.toml
  --release``: **SIGNOFF PASS** (31 passed, the recorded figures compared), in 4 threads beside the own checks.
- Own checks: 17 of 19 passed, with release run 16's figures. Stage hashes (33 results), GDS layers (M2 to M7
  differ from release 1.2's, 620, 749, 374, 147, 68 and 12 shapes, 1,050 placements added and 660 removed, no cell
  changed), scan shift (2 and 19 chains, 28,815 flops, 0 failed), four-state, LMS loop (7 cycles), flat timing (SS
  setup +7.4 ps and FF hold +8.6 ps in the functional mode, SS setup +4,646.0 ps and FF hold +8.6 ps in the shift
  mode), flat clock (insertion 582.2 ps, skew 60.4 ps), stage margins, SLVT share (1.13% and 2.08%) and the
  floorplans passed. RC correlation failed at both levels (lane worst -8.18%, mean absolute error 2.20%; top worst
  +30.56%, 3.98%), and stays in ``signoff/pending``.

Not done in this run: ``make handoff`` was not run on this build.

Timing: the base took 2 hours 22 minutes, with CI beside it for 12 minutes; ``make signoff`` took 1 hour 59 minutes (7,141 s).
