=================================================================
Release run 14: release 1.2, and a second build that repeats it
=================================================================

Two clones of commit ``134fb9e`` were made from the repository, each with an empty build folder, and
``make signoff THREADS=8`` was started in both within a minute of each other on the same machine, so that they ran
side by side: build ``r1``, **release run 14**, and build ``r2``, the repeat. The checkouts were not changed during
the runs. The flow of ``134fb9e`` is that of ``faabef1``; the commit between them changes only documents.

Each build rebuilt release 1.1 from commit ``098344d`` (``make base``), compared its 36 stage results with
``runs/release-13.hashes``, made the top's functional ECO on it (``make eco1``), signed off both levels and ran the
own checks.

Release run 14
==============

The driver's summary (``build/release/summary.txt``):

- Base: **PASS** in 6,325 s. ``PASS: all 36 results are the same`` against ``runs/release-13.hashes``.
- ECO: synthesis of the changed RTL, patch, held route, repair, fix round, finish and GDS passed their gates in
  5 min 33 s. The patch found one changed register and no added or removed one, and reports ``2 cells added,
  2 removed, 2 fill cells taken out, 11 nets to route, largest reach 2.02 um``; the held route reports ``0 router
  violations left, 14008 held nets unchanged``. These are ECO run 1's figures (``runs/eco-1.rst``).
- Lane sign-off: **SIGNOFF PASS** (27 passed), on the lane of release 1.1; setup +2.6 ps at SS, hold +0.6 ps at
  FF (into ``u_wram0``, an estimate), 37.03 mW.
- Top sign-off: **SIGNOFF PASS** (30 passed), with ``frozen`` (7 of 7: ports, pins, pin order, outline,
  placement, clock tree with 0 changes; 2 cells added, 2 removed, 0 resized, 0 moved, 13 nets rerouted by its
  count), ``equiv`` against the changed RTL's synthesis and ``rtl`` on the changed RTL. Setup +11.8 ps at SS
  (``map_sync`` to ``u_burst.queue_entry[88]``), hold +9.9 ps at FF, 0 routing violations, shorts or opens, slew
  at most 318.4 ps against 320 ps, 411,031.5 um of wire, port skew 16.6 ps (``line_clk``) and 31.5 ps
  (``fab_clk``), 308.74 mW, static drop 1.340% (VDD) and 0.901% (VSS). The mutant run left one survivor (below).
- ``signoff run signoff/neq_lane.toml --release`` on this build: **SIGNOFF PASS** (28 passed).
- ``signoff run signoff/neq_top.toml --release`` on this build: **SIGNOFF PASS** (31 passed, the levels, goals and recorded figures included).
- Own checks: 17 of 19 passed. Stage hashes (33 results), GDS layers (M2 to M7 differ, 154, 181, 77, 35, 19 and 5
  shapes, as expected), scan shift (2 and 19 chains, 28,815 flops, 0 failed), four-state, LMS loop (7 cycles),
  flat timing (SS setup +6.3 ps, FF hold +8.6 ps, in both modes), flat clock (insertion 582.1 ps, skew 60.4 ps),
  stage margins (lane place -4.2, cts -0.5, grt -2.5, route +5.1 ps; top place -16.2, cts -15.9, grt -15.7,
  route -19.4 ps, within 50 ps), SLVT share (1.13% and 2.08%) and the floorplans passed. RC correlation failed at
  both levels with release run 13's figures: lane worst -8.18%, mean absolute error 2.20%; top worst +30.56%,
  3.98%, against 5% and 2%. It stays in ``signoff/pending``, and the requirements' second exit criterion is not
  met.
- The driver's 30 lines: 28 passed, the two RC correlation lines failed, in 11,846 s (3 hours 17 minutes) beside
  build ``r2``.

The top's mutant survivor is number 94, ``!busy`` stuck at 1 in the guard of the automatic CONFIG
(``u_cdc.auto_issue``). The guard is redundant in the changed RTL: ``resend`` rises only in the fabric cycle in
which the line side is seen to go down, and in that cycle ``busy`` falls, while neither the automatic CONFIG nor a
CMD write (``fab_cmd_ready`` needs ``resend`` low) can set ``busy`` until ``resend`` has fallen again. A fabric
reset sets ``resend`` and clears ``busy``. So ``busy`` is never 1 while ``resend`` is 1, and no stimulus can tell
the mutant from the design. This argument is by reading the RTL, not by a proof.

``make handoff`` ran from this build's final databases (``make -j 2 handoff THREADS=4``) and wrote both levels'
folders, 13 files each, the shift-mode views at SS and FF among them, in 22 minutes. Both manifests name commit
``134fb9e`` with no local changes and no flow input changed since the build, and list every scan port of each
level (2, 1 and 2 bits of ``scan_in``, ``scan_en`` and ``scan_out`` in the lane, 19, 1 and 19 at the top) as timed
in both shift views. The lane's folder is made from release 1.1's lane database, the top's from the ECO's.

Repeat
======

``make compare-builds OTHER=/var/cache/toliman/r2`` (``scripts/stage_hashes.py``) on builds ``r1`` and ``r2``:

.. code-block:: text

   neq_top/final.spef           same     4a249186980f9980 4a249186980f9980
   neq_top/final.gds            same     7b2303bea9b46145 7b2303bea9b46145
   PASS: all 33 results are the same

``runs/release-14.hashes`` is build ``r1``'s ``build/release/stage_hashes.txt``, written by
``scripts/stage_hashes.py`` in the driver and copied unchanged; build ``r2``'s file is byte for byte the same.
Build ``r2`` rebuilt the base equal to ``runs/release-13.hashes`` as well, passed both sign-offs (lane 27 checks,
top 30 checks, SIGNOFF PASS each) and gave the same 17 of 19 own check lines with the same figures.

SHA-256 of the final files of release run 14, equal in build ``r2``. The lane's three files are release 1.1's
(``runs/release-13.rst``). The SPEF hashes are taken without the ``*DATE`` line.

.. code-block:: text

   neq_lane/final.gds   051a5dad6f27e08b59213c9086871f8487c33daba5d9cb4f279409bbe9212b5c
   neq_lane/final.v     7bc12502766f2079fb848927b513b2b59c183355da89bb1eca072e9e19aac6b0
   neq_lane/final.spef  e4bc0acd4f510e715a3a6d42703a0875bf6fc8157ad2a47881e0c84aa46cdf9a  (without *DATE)
   neq_top/final.gds    7b2303bea9b461450cd27078c4c1a8a4c9d1f65d77ce611fa3f176e8595b9ac9
   neq_top/final.v      e488fd27c3b3f70b539603059dfd4e3aa2422635965275bc55cbba9c609a5c9d
   neq_top/final.spef   4a249186980f99801b016bdabf3c3727ad04697e31bfa84adf3bfd0fef23925d  (without *DATE)

The ECO's region picture that the build wrote is byte for byte ``runs/eco-1-region.png``. The top's final layout
is ``runs/neq_top-release-14.png``.

Found in this run
=================

The top's GDS holds the shapes of every kit cell that the lane also uses twice. ``flow/stream_gds.py`` reads the
kit's GDS into the top's cells and then the lane's GDS, which carries its own copy of those cells, and KLayout adds
the second copy's shapes to the cell of the same name. A count on the base's top GDS gave 131 kit cells with twice
the shapes of the kit's GDS and 9 (used at the top only) with the same count; the lane's GDS has the kit's count in
all 131. The copies lie exactly on each other, so the geometry is unchanged, and DRC and LVS passed on it in
release runs 13 and 14, but the file is larger than it needs to be. The same count on release 1.2's top GDS gives the same
131 and 9 cells, since the ECO streams its GDS with the same script. The script is not changed in this release.

Timing: with the two builds side by side on 15 cores, release run 14 spent 1 hour 45 minutes on the base,
6 minutes on the ECO, 53 minutes in sign-off (the top's took 40 minutes) and 34 minutes on the own checks.
