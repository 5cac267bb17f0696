=========================================
Release run 12: SIGNOFF PASS at both levels
=========================================

``make signoff THREADS=8`` of commit ``067910b`` from a fresh clone with an empty build folder (build ``c5``). Before
its sign-off runs started, the clone's checkout was moved to commit ``6734078``, whose only change is
``signoff/pending`` (the row ``neq_top:routing`` removed), which no stage reads; every stage was built from
``067910b``'s files. The driver's summary (``build/release/summary.txt``), as run:

- Build: every stage passed its gate. The top's ECO: held route 1 violation, 0 after the route in place, trunk
  unchanged (raw paths), SS setup +1.4 ps, FF hold +6.7 ps. Fix round: held route 0, SS +15.9 ps, FF hold +9.9 ps.
- Lane sign-off: **SIGNOFF PASS** (27 passed); setup +2.6 ps at SS, hold +0.6 ps at FF, 285,728 um of wire,
  37.0 mW. ``signoff run signoff/neq_lane.toml --release`` on the same build: **SIGNOFF PASS** (28 passed).
- Top sign-off: **SIGNOFF PASS** (29 passed); setup +11.8 ps at SS, hold +10.1 ps at FF, 0 routing violations,
  411,026 um of wire, clock skew 46.6 ps, port skew 31.5 ps, 308.6 mW, static drop 1.34%. ``--release`` was not
  run on the top, and ``make handoff`` was not run from this build.
- Own checks: 40 of 42 passed. Scan (2 and 19 chains, 0 failed), four-state, LMS loop (7 cycles), flat timing
  (SS setup +6.3 ps, FF hold +8.6 ps, shift mode passed; clock insertion 582.1 ps, skew 60.4 ps), stage margins
  (lane place -4.2, cts -0.5, grt -2.5, route +5.1 ps; top place -16.2, cts -15.9, grt -15.7, route -19.4 ps),
  SLVT share and floorplans passed. RC correlation failed at both levels: lane worst -8.18%, mean absolute error
  2.20%; top worst +30.56%, 3.98% (listed in ``signoff/pending``).

Repeat. ``make compare-builds`` found all 36 stage results of this build equal to those of two other runs together:
build ``c4`` (a clean build of commit ``6f2356f`` on 8 threads, whose lane and top through the detailed route
are equal to this build's, 27 results) and pass 13b (``067910b``'s ECO, fix round and finish on c4's routed top,
run outside make on 6 threads, equal in the remaining 9). No second clean build of ``067910b`` or ``6734078``
has run.

``runs/release-12.hashes`` holds every stage's hash. SHA-256 of the final files:

.. code-block:: text

   neq_lane/final.gds   051a5dad6f27e08b59213c9086871f8487c33daba5d9cb4f279409bbe9212b5c
   neq_lane/final.v     7bc12502766f2079fb848927b513b2b59c183355da89bb1eca072e9e19aac6b0
   neq_lane/final.spef  a91c6fe4525f9b8b72a2bee82eb58bc5b131fd4bb41efa52fc8b21a6d3ab96fc
   neq_top/final.gds    a0308d5447f5d4d5e3eb1308efefc8acf1d85dc34c8f6a24d489100fd8e5790f
   neq_top/final.v      897e1ef3421c2904140ecc47f2022e3500bf0edf56e9003a94fd61fbc5a8e705
   neq_top/final.spef   294637359d57f8457de7fe12d7aa80a56eca4c1a214724b7517d4dfa093414ed

``runs/signoff.csv`` holds the figures that this run's ``--record`` wrote. The pictures
``runs/neq_top-release-12.png`` and ``runs/neq_lane-release-12.png`` are this run's final layouts.
