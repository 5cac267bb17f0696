=====================================================
Release run 6: ``make signoff`` on commit ``c88fbd2``
=====================================================

``make signoff`` ran from a fresh clone of commit ``c88fbd2`` with an empty build folder, on 8 threads for the
build, 8 cores for sign-off and 4 threads for the checks, from 02:36 UTC. Against release run 5 the commit adds
the fix stage's give-back of hold delay (commit ``d37bfb5``), which pass 6j had shown to take release run 5's one
setup miss to +18.7 ps at sign-off.

The run's driver was stopped by mistake at 04:29 UTC, after the last build stage and during the lane's sign-off,
together with the first start of release run 7, whose command line it shared. ``make signoff`` was started again
in the same folder at 04:31: every build stage was found up to date by its inputs' content and not rebuilt, and
the sign-off runs and the checks ran from the start. The build's stage times below are those of the first start;
the second start's summary lists the stages as up to date.

Lane placement
==============

The lane's placement came out different from release run 5's, with the machine otherwise idle while it ran: the
two placement logs agree line by line up to ``optimize_mirroring``, which mirrored 15,381 instances here and
15,380 in release run 5, and the databases differ from there on. The lane's sign-off figures are release run 3's
to the last digit (setup +5.5 ps, hold +9.3 ps, 37.007 mW); that run's build folder is no longer on the machine,
so its logs were not compared. Release run 7's first start mirrored 15,380 and its second 15,381. The flow runs
``optimize_mirroring`` after placement and after the clock tree, and that step does not repeat on the same input
at the same thread count.

Build
=====

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Stage
     - Time (s)
     - Note
   * - kit set-up
     - 3
     -
   * - lane: synthesis, floorplan, placement
     - 44, 26, 267
     -
   * - lane: clock tree, global route
     - 74, 270
     -
   * - lane: detailed route, ECO, fix, finish
     - 916, 465, 2, 93
     - ECO +5.9 ps at SS, hold +10.0 ps at FF
   * - lane: views, GDS
     - 86, 6
     -
   * - top: synthesis, floorplan, placement
     - 22, 90, 82
     -
   * - top: clock tree, global route
     - 37, 155
     - +15.1 and +19.6 ps at SS after repair
   * - top: detailed route
     - 1,295
     - +8.3 ps at SS, hold +2.2 ps at FF, extracted
   * - top: ECO, fix, finish, GDS
     - 1,886, 631, 35, 10
     - ECO -5.4 ps at SS (six endpoints, ``map_sync`` into ``u_burst.queue_entry``) and +6.3 ps of hold at FF
       after every net was routed again, 29 hold buffers; the fix round found no hold cell on a setup miss and
       left both figures as they were

The top's stages ran beside pass 7a (``runs/neq_top-route-6.rst``), on 4 threads, from the top's floorplan on.

Sign-off
========

Lane: **SIGNOFF PASS**, 27 checks passed, 701 s: setup +5.5 ps at SS, hold +9.3 ps at FF, 37.01 mW, the figures of
release run 3's lane.

Top: **SIGNOFF FAIL**, 27 checks passed, 2,229 s.

- slack: setup **+9.6 ps** at SS (``map_sync`` into ``u_burst.queue_entry[86]``) and hold +6.3 ps at FF, where
  the flow's own extraction read -5.4 ps; the check failed only on its pending row ``neq_top:slack``, under which
  nothing failed any more (commit ``a5bd6c6`` removes it).
- electrical: two pins over the slew limit at every corner and in both modes, ``_11512_/A2`` at 365.5 ps and
  ``_11135_/A2`` at 351.4 ps at SS against 320 ps, as in release run 3. Each is the one load of a 152 um wire
  on M2 from a placement buffer (``place5759``, ``place5748``, ``BUFx5_ASAP7_75t_SL``) at the spine's east end. The
  ECO's electrical repair ran on the detailed route's wires, and its full new route laid these two nets on M2;
  the fix round read them at 373 ps and its electrical repair, which takes the nets it changes at the wire-load
  model (``EST-0027``), resized five other cells and left them.
- clocks (slew 38.9 ps at TT), static drop (1.339% VDD, 0.900% VSS), power (308.42 mW), the die-area goal
  (155,568 um2), DRC, LVS, equivalence, gate-level simulation, mutants and the levels check passed.

Own checks
==========

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Check
     - Result
     - Figure
   * - scan shift, lane and top
     - PASS
     - 2 chains of 3,319 flops; 19 chains, 28,815 flops
   * - four-state
     - PASS
     - 1,077 line and 411 fabric cycles, 503 burst words
   * - LMS loop
     - PASS
     - 7 cycles, limit 8
   * - flat timing, SS functional
     - FAIL
     - -32.5 ps on 32 endpoints: ``u_cdc.command_opcode[0]`` into the SRAM of ``u_lane6`` and ``u_lane7``
       (-32.5, -29.3 ps) and their ``cfg_rdata`` registers (-21.5 ps), and ``u_window.tail[3]`` into
       ``u_lane0/window_l0[3]`` (-25.3 ps): paths into the lanes, which this lane's placement left slower
       than release run 5's
   * - flat timing, FF functional and shift; SS shift
     - PASS
     - hold +6.3 ps in both modes; +5,291.8 ps
   * - flat clock
     - PASS
     - insertion 584.9 ps (limit 595), skew 58.1 ps (limit 100)
   * - RC correlation, lane
     - FAIL
     - worst -14.30% (``u_wram1.u_ram/wd_in[9]``: 365.1 ps at global route, 426.0 ps routed), mean absolute
       2.00%; from registers 1.12%, from input ports 3.66%
   * - RC correlation, top
     - FAIL
     - worst +47.44% (``u_burst.take_entry[3]``: 252.7 against 171.4 ps, a map input), mean absolute 3.36%
   * - stage margins, lane and top
     - PASS
     - lane -7.7, -1.4, -5.7, -23.8 ps; top -30.9, +5.5, 0.0, +8.7 ps (placement, clock tree, global route,
       detailed route against the final slack)
   * - SLVT share
     - PASS
     - lane 1.21%, top 2.06% (cap 28%)
   * - floorplan, lane and top
     - PASS
     - every target met

37 of the run's 41 lines passed; the second start took 4,738 s from sign-off to the last check. Failed: the top's
sign-off, flat timing at SS in the functional mode, and RC correlation at both levels.

Release sign-off and hand-off
=============================

``signoff run --release`` on this build, each level with an output folder of its own, on 4 cores beside release
run 7: the lane **SIGNOFF PASS** (28 checks, its recorded figures included). The top **SIGNOFF FAIL** with 28 checks passed, the levels
check and the recorded figures among them: it failed on the same two slew pins and on the stale ``neq_top:slack``
row, as the build's own sign-off did.

``make handoff`` built both hand-off folders from this build's final databases (11 files a level with their
manifests); the manifests name commit ``c88fbd2`` "with local changes", the ``runs/signoff.csv`` that the
run's ``--record`` wrote into the clone.
