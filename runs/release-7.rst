=====================================================
Release run 7: ``make signoff`` on commit ``a5bd6c6``
=====================================================

``make signoff`` ran from a fresh clone of commit ``a5bd6c6`` with an empty build folder, on 8 threads for the
build, 8 cores for sign-off and 4 threads for the checks, from 04:31 UTC. Against release run 6 the commit moves
the burst map's input buffers to rows at the mouth of the middle channel (commit ``0e725c8``,
``runs/neq_top-route-6.rst``) and removes the stale ``neq_top:slack`` row. A first start on commit ``0e725c8`` was
stopped in its lane's global route to take that row out; release run 6's driver was stopped with it by mistake
(``runs/release-6.rst``). Release run 6's sign-off, checks and release sign-offs shared the machine with this
run's build.

Its lane's placement mirrored 15,381 instances, as release run 6's did, so this lane is release run 6's lane, not
the one pass 7a had used (its sign-off figures below are release run 6's to the last digit).

Build
=====

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Stage
     - Time (s)
     - Note
   * - kit set-up
     - 4
     -
   * - lane: synthesis, floorplan, placement
     - 53, 33, 347
     -
   * - lane: clock tree, global route
     - 96, 361
     -
   * - lane: detailed route, ECO, fix, finish
     - 1,145, 491, 2, 97
     - ECO +5.9 ps at SS
   * - lane: views, GDS
     - 81, 6
     -
   * - top: synthesis, floorplan, placement
     - 29, 94, 84
     -
   * - top: clock tree, global route
     - 33, 145
     - +17.7 and +14.0 ps at SS after repair; 36 input buffers moved to the mouth rows
   * - top: detailed route
     - 1,102
     - -20.5 ps at SS (``u_cdc.command_lane[0]`` into ``u_cdc.line_result[18]``, then ``map_sync`` into
       ``u_burst.queue_entry``, -18.2 ps), hold -21.2 ps at FF, extracted
   * - top: ECO, fix, finish, GDS
     - 1,437, 750, 34, 12
     - ECO +18.5 ps at SS and -16.0 ps of hold at FF after every net was routed again (40 hold buffers); the fix
       round inserted 28 hold buffers and read +18.6 ps and +3.7 ps; two loads over the slew limit in the flow's
       extraction, ``_11512_/A2`` at 369.8 ps and ``_11695_/A2`` at 355.1 ps

Sign-off
========

Lane: **SIGNOFF PASS**, 27 checks passed, 810 s: setup +5.5 ps at SS, hold +9.3 ps at FF, 37.01 mW; its GDS is
byte for byte release run 6's.

Top: **SIGNOFF FAIL**, 25 checks passed, 2,384 s.

- slack: setup passes at **+20.9 ps** at SS (``u_burst.queue_valid[0]`` into ``u_burst.queue_entry[86]``, a register
  path: no map input is the worst any more). Hold misses by 0.07 ps at FF on one endpoint of 5,451,
  ``map_start[6]`` into ``u_burst.take_entry[6]``: with its buffer at the mouth the map input arrives earlier, and
  the fix round's hold margin of 5 ps in the flow's extraction (+3.7 ps after its new route) was not enough
  against sign-off's.
- electrical: the same two loads over the slew limit as in release run 6 (``_11512_/A2`` 369.8 ps and
  ``_11695_/A2`` 355.1 ps at SS against 320 ps), which this commit's fix round does not yet split (commit
  ``84fc0ee`` does, pass 7b).
- routing and LVS: one short on M5 between the clock trunk net ``clock_trunk_node_0_3_out`` and
  ``u_window.t1_bank[153]`` at (312.06, 123.53) um, and one M3 spacing violation between VSS and ``net8459`` at
  (299.06, 122.56) um. The ECO's full new route ended with that spacing violation, the fix round's route of the
  touched nets ended with it too, and neither stage stopped on it; the short is in no router report of the flow.
- clocks (slew 42.8 ps at TT), static drop (1.339% VDD, 0.900% VSS), power (308.44 mW), the die-area goal, DRC,
  equivalence, gate-level simulation, mutants and the levels check passed.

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
     - -34.4 ps on 34 endpoints, the same paths as in release run 6: ``u_cdc.command_opcode[0]`` into the SRAMs
       of ``u_lane6`` and ``u_lane7`` (-34.4, -31.9 ps) and ``u_window.tail[7]`` into ``u_lane0/window_l0[7]``
       (-28.3 ps); no map input fails
   * - flat timing, FF functional and shift; SS shift
     - PASS
     - hold +3.8 ps in both modes; +5,380.8 ps
   * - flat clock
     - PASS
     - insertion 581.9 ps (limit 595), skew 68.0 ps (limit 100)
   * - RC correlation, lane
     - FAIL
     - worst -14.30%, mean absolute 2.00% (release run 6's lane)
   * - RC correlation, top
     - FAIL
     - worst -17.29% (``u_burst.take_entry[9]``, 108.5 ps at global route against 131.2 ps routed, a map input
       from its mouth buffer), mean absolute 3.94%; from input ports 6.17%, from registers 2.45%
   * - stage margins, lane
     - PASS
     - -7.7, -1.4, -5.7, -23.8 ps (placement, clock tree, global route, detailed route against the final slack)
   * - stage margins, top
     - FAIL
     - placement -54.9 ps (limit 50), clock tree -15.9, global route -29.6, detailed route -44.1 ps: placement
       reads -36.3 ps less its margin, since the map inputs' buffers move to the mouth only at the clock tree
       stage, and the final slack came out at +18.6 ps
   * - SLVT share
     - PASS
     - lane 1.21%, top 2.25% (cap 28%)
   * - floorplan, lane and top
     - PASS
     - every target met

36 of the run's 41 lines passed, in 11,379 s. Failed: the top's sign-off, flat timing at SS in the functional
mode, RC correlation at both levels, and the top's stage margin at placement.
