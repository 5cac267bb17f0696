===============================================================
Release run 13: release 1.1, and a second build that repeats it
===============================================================

Two clones of commit ``098344d`` were made from the repository, each with an empty build folder, and
``make signoff THREADS=8`` was started in both within a minute of each other on the same machine, so that they ran
side by side: build ``c7``, **release run 13**, and build ``c8``, the repeat. The checkouts were not changed during
the runs. The flow of ``098344d`` is that of ``067910b`` (release run 12); the commits between them change only
documents and ``signoff/pending``.

Release run 13
==============

The driver's summary (``build/release/summary.txt``):

- Build: every stage of both levels passed its gate. The top's ECO: held route 1 violation, 0 after the route in
  place, SS setup +1.4 ps, FF hold +6.7 ps; fix round: held route 0, SS +15.9 ps, FF hold +9.9 ps, in the flow's
  extraction; the 6 trunk nets kept in both rounds. These are release run 12's figures.
- Lane sign-off: **SIGNOFF PASS** (27 passed); setup +2.6 ps at SS (``u_wctl.phase[1]`` to
  ``u_outlayer.weight_segment[8].u_gate.u_icg/ENA``), hold +0.6 ps at FF (``cfg_row[0]`` to
  ``u_wram0.u_ram/addr_in[0]``, an estimate on the SRAM's typical view), 285,728 um of wire, 37.02 mW, static drop
  0.253% (VDD) and 0.173% (VSS).
- Top sign-off: **SIGNOFF PASS** (29 passed); setup +11.8 ps at SS (``map_sync`` to
  ``u_burst.queue_entry[88]``), hold +10.1 ps at FF, 0 routing violations, shorts or opens, slew at most 318.4 ps
  against 320 ps, 411,026 um of wire, clock skew 46.6 ps, port skew 16.6 ps (``line_clk``) and 31.5 ps
  (``fab_clk``), 308.6 mW, static drop 1.340% (VDD) and 0.900% (VSS).
- ``signoff run signoff/neq_lane.toml --release`` on this build: **SIGNOFF PASS** (28 passed).
- ``signoff run signoff/neq_top.toml --release`` on this build: **SIGNOFF PASS** (30 passed, the levels, goals and
  recorded figures included).
- Own checks: 40 of 42 passed. Scan shift (2 and 19 chains, 28,815 flops, 0 failed), four-state, LMS loop (7
  cycles), flat timing (SS setup +6.3 ps, FF hold +8.6 ps, in both modes), flat clock (insertion 582.1 ps, skew
  60.4 ps), stage margins (lane place -4.2, cts -0.5, grt -2.5, route +5.1 ps; top place -16.2, cts -15.9, grt
  -15.7, route -19.4 ps, within 50 ps), SLVT share (1.13% and 2.08%) and the floorplans passed. RC correlation
  failed at both levels: lane worst -8.18% (``u_outlayer.weight_segment[9].u_gate.u_icg/ENA``), mean absolute
  error 2.20%; top worst +30.56% (``u_burst.take_entry[9]``), 3.98%, against 5% and 2%. It stays in
  ``signoff/pending``, and the requirements' second exit criterion is not met.
- The whole run took 14,241 s (3 hours 57 minutes) beside build ``c8``.

``make handoff`` ran from this build's final databases (``make -j 2 handoff THREADS=4``) and wrote both levels'
folders, 13 files each, the shift-mode views at SS and FF among them. Both manifests name commit ``098344d`` with
no local changes, and list every scan port of each level (``scan_in``, ``scan_en``, ``scan_out``, all bits) as timed
in both shift views.

Repeat
======

``make compare-builds`` (``scripts/stage_hashes.py``) on builds ``c7`` and ``c8``:

.. code-block:: text

   PASS: all 36 results are the same

Both builds' stage hashes also equal ``runs/release-12.hashes`` (release run 12, ``067910b``), and
``runs/release-13.hashes``, written by ``scripts/stage_hashes.py`` in this run's driver and copied unchanged, is
the same list. Build ``c8`` passed both sign-offs as well (lane 27 checks, top 29 checks, SIGNOFF PASS each), and
its own checks gave the same 40 of 42 lines with the same figures. Sign-off's figures of the three builds are the same,
except its power analysis of the top, which read 308.60207, 308.60221 and 308.60211 mW on the same files (release
runs 12 and 13, build ``c8``), and its simulation times.

SHA-256 of the final files of release run 13, equal in build ``c8``. The SPEF carries the time of its writing in its
``*DATE`` line, so its hash is taken without that line (``grep -v '^\*DATE' final.spef | sha256sum``), as the
stage hashes do; the SPEF hashes listed in ``runs/release-12.rst`` include that line and cannot be compared.

.. code-block:: text

   neq_lane/final.gds   051a5dad6f27e08b59213c9086871f8487c33daba5d9cb4f279409bbe9212b5c
   neq_lane/final.v     7bc12502766f2079fb848927b513b2b59c183355da89bb1eca072e9e19aac6b0
   neq_lane/final.spef  e4bc0acd4f510e715a3a6d42703a0875bf6fc8157ad2a47881e0c84aa46cdf9a  (without *DATE)
   neq_top/final.gds    a0308d5447f5d4d5e3eb1308efefc8acf1d85dc34c8f6a24d489100fd8e5790f
   neq_top/final.v      897e1ef3421c2904140ecc47f2022e3500bf0edf56e9003a94fd61fbc5a8e705
   neq_top/final.spef   70e3da3500f73afd5caa5f4f96bbc3739929b6de84cd1ba0943f383cd25750c0  (without *DATE)

The layout pictures that the finish stage wrote are byte for byte those of release run 12, which
``runs/neq_top-release-12.png`` and ``runs/neq_lane-release-12.png`` hold, so no copy was added.

Timing: with the two builds side by side on 15 cores, release run 13 spent 1 hour 11 minutes on the lane's
stages, 1 hour 4 minutes on the top's, and 70 minutes in sign-off (the top's took 54 minutes, 37 in release run
12, which ran alone).
