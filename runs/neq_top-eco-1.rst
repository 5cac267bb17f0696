=====================================================
Top ECO 1: the clock trunk held through the ECO route
=====================================================

The top's clock trunk (six nets on the ``clock_wide`` rule, 0.12 um wide on M5 and 0.16 um on M6 and M7) is to be
routed once and kept. Release run 11 routed it again in its ECO and fix round, and pass 11c, with the trunk kept out
of the route as ordinary nets, still had the router move it. The passes below all start from release run 11's
routed top (commit ``a997996``, build ``c1``), run the ECO of the flow named in each row on 4 or 6 threads, and
change nothing before the route: the ECO repaired 144 nets (39 hold buffers and the slew repair) in each.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Pass
     - Route
     - Result
   * - 12a
     - Trunk held as special nets in a session read from DEF (``flow/held_route.tcl``); all 13,966 other
       signal nets routed again
     - 1,732 violations after the first iteration, 50 from the sixth on (40 shorts with VDD and VSS on M3 in the
       spine's middle, 11 spacing, 2 end of line). Stopped by hand at the eighth iteration.
   * - 12b
     - As 12a, only the 144 changed nets routed again, 13,822 kept
     - 745 after the first iteration, 69 from the fifth to the seventh. 66 of them name a trunk net: spacing
       on M5 and M6 between the held trunk and kept wires that the routing stage had laid and that its router had
       passed against the same trunk as an ordinary net (for example ``clock_trunk_node_0_3_out`` at
       (221.1, 119.5) um). Stopped by hand.
   * - 12c
     - The 144 changed nets routed again in the ECO's own session, the trunk as ordinary nets
     - 666 after the first iteration, 0 at the end (about 19 minutes). The router laid 40 kept nets again and
       rerouted 13 um of ``clock_trunk_repeater_1_out`` between x = 59.0 and 72.7 um at y = 125 um (its M6
       replaced by M3 and M4 jogs and an M7 piece, 281 shapes to 276). The round's trunk check stopped it.
   * - 12d
     - As 12b, the held route stopped after 8 iterations (69 left), its wires copied back (13,963 nets, each
       equal to the route's), then routed in the ECO's own session with the trunk as ordinary nets
     - 7 violations after the first iteration, 3 from the sixth on, all "rectangles only" on M6 of
       ``clock_trunk_repeater_1_out`` at (63.3, 125.25) um, the trunk's own shapes. Stopped by hand.
   * - 12e
     - Release run 11's routed top read back and routed again, nothing changed
     - 5 violations on M5 (2 minimum width, 3 rectangles only) after the first iteration, 0 after 12 minutes,
       ``clock_trunk_repeater_1_out`` changed and the other five trunk nets not. That result read back and routed
       again showed 0 violations after the first iteration, with every trunk shape unchanged.

The router reads violations in the trunk that it routed without (12e), and clears them by rerouting a piece of the
trunk (12c), or cannot clear them at all when it may not touch it (12d). Against the held trunk its check counts
spacing that the same wires pass against the trunk as an ordinary net (12b), and its repair does not end.

Adopted in commit ``6f2356f``:

- The route stage of a level with a trunk routes once more from its own written database in a session of its own
  (``flow/route.tcl``), so that the trunk is cleared while it may still change, as in 12e.
- The top's ECO and fix round route again only the nets that they change (``flow/neq_top/eco.tcl``). Routed
  afresh, release run 11's fix round laid nine of placement's 152 um buffer-chain nets on M2 alone, which read 331
  to 363 ps of slew at SS against 320 at sign-off.
- The route of those nets runs as in 12d: held, 8 iterations, wires copied back and compared, then repaired in the
  round's own session. A round still fails if a trunk shape changes.

After these builds the routing at the trunk stays open. The route in place passes wires beside and over the
trunk that sign-off fails (12f, 12g), and the held route does not clear them in 8 iterations. The step of 12g that
routes the held route's violating nets again in place is not kept; the setup repair at the top's ECO is.

The copy's comparison was seen to fail: with the copy of ``ahb_haddr[0]`` replaced by one of its M4 segments, one end
moved by one database unit, the copy stopped with ``the copied wire of ahb_haddr[0] differs from the route's``.

Build ``c3``
============

Passes 12f and 12g ran the ECO, fix round and finish stage on a top placed, clock-treed and routed from a clone
of commit ``d57c063`` (mouth buffers at placement, placement margin 20 ps) on 8 threads, whose lane is identical,
stage by stage through the detailed route, to the clean build ``c4`` of commit ``6f2356f`` (``make
compare-builds``). Its routed top was read back and routed again as ``flow/route.tcl`` of ``6f2356f`` does (0
violations at the first iteration, SS setup +1.5 ps). The rounds ran on 6 threads, outside make.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Pass
     - Flow
     - Result
   * - 12f
     - commit ``6f2356f``: the changed nets held-routed and repaired in place, no setup repair at the top
     - ECO: 179 nets routed again, 106 violations left by the held route, 0 after the route in place, trunk
       unchanged, 14 kept nets laid again, SS setup +0.9 ps, FF hold +6.8 ps. Fix round: 16 nets split for
       slew, SS +1.0 ps, FF hold +9.9 ps, no pin over the slew limit. Sign-off: electrical passed (its pending
       row then fails the check), setup -3.0 ps at SS from ``map_sync`` into ``u_burst.queue_entry[88]`` (13
       endpoints), and 6 M5 spacing violations between the trunk and nets that the held route had left in
       violation (``net8449``, ``net10398``, ``net8426``, ``net8507``, ``net8599``), which the route in place
       had passed.
   * - 12g
     - as 12f, with the nets named in the held route's violations routed again in place, and setup repaired
       10 ps past zero at the top's ECO
     - ECO: setup repair read +12.7 ps (one cell resized), 48 hold buffers, 181 nets routed again, 106
       violations left by the held route and their 26 nets routed again in place, 0 violations, trunk unchanged,
       SS setup -4.4 ps (one endpoint), FF hold +8.8 ps. Fix round: one of 3 hold cells on setup misses made
       smaller, 16 nets split for slew, 209 violations left by the held route and 20 nets routed again in place,
       SS +10.1 ps, FF hold +10.1 ps. Sign-off: slack and electrical passed (each failed only on its pending
       row), routing failed with 198 violations between the trunk and the nets routed in place, among them 11
       shorts (``clock_trunk_node_0_3_out`` to ``net8463`` on M5 at (226.5, 124.6) um), which LVS found as 2
       shorted groups. The router's own check had passed them.

Build ``c4``
============

Passes 13a and 13b ran on the clean build ``c4`` of commit ``6f2356f`` (8 threads), whose top failed sign-off's
routing check on 6 M5 spacing violations between the trunk and 5 nets, as 12f had. The probes and rounds ran on 4
or 6 threads, outside make.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Pass
     - What was run
     - Result
   * - 13a
     - Sign-off's routing check (``--only routing``) on c4's routed top before the ECO, and the router's check
       (``drt::check_drc``) on c4's final top in a box round the 6 markers, as routed, with the trunk's rule
       given the LEF table's spacing (72 nm on M5, M6 and M7), and with each of the trunk's 694 pieces wider
       than its layer's minimum added again to its net as a patch
     - Before the ECO: 0 routing violations. The router's check: none of the 6 as routed and none with the
       rule's spacing; all 6 with the patches. At ``net8599`` a patch of the net ends 59 nm above and 24 nm
       beside a 0.12 um trunk piece on M5: 63.7 nm corner to corner, where the width table asks 72. With the
       patches, the router's repair cleared the 6 and rerouted ``clock_trunk_repeater_2_out``, so the patches
       are no way to route.
   * - 13a
     - c4's held route of the ECO (its DEF and trunk list, 8 iterations, 6 threads) with the held boxes as
       before; with keep-outs round each wide held box; with the nets of the remaining violations freed and
       routed again in the held session; and with the held boxes as stripes
     - As before: 106 left (69 on M6, 36 on M5), many of them markers a few nm wide at the end of a held M6
       piece 80 nm (half its width) past the piece's true end: the router reads a special box of shape type NONE
       as a path that runs on past each end. Keep-outs: 351 left. Freed and routed again: 114. Stripes: 1,297
       after the first iteration, 72, 34, 18, 3, 1 after the eighth (a short on M2 between ``_04594_`` and
       ``net13145``). Adopted in commit ``067910b``, with the trunk check on raw paths.
   * - 13b
     - The ECO, fix round and finish of commit ``067910b`` on c4's routed top, then the top's sign-off
     - ECO: setup repair to +12.7 ps, 48 hold buffers, 181 nets routed again, held route 1 violation, route in
       place 0, trunk unchanged (raw paths), 1 kept net laid again, SS setup +1.4 ps, FF hold +6.7 ps. Fix
       round: 16 nets split for slew, held route 0 violations, 0 kept nets laid again, SS +15.9 ps, FF hold
       +9.9 ps. Sign-off: routing passed (0 violations; only its pending row failed), slack (SS setup +11.8 ps,
       FF hold +10.1 ps), electrical, drc, lvs, clocks (skew 46.6 ps) and every other design check passed;
       levels and record failed, since this folder held no sign-off run of the lane (the top's power counted
       without the lanes', 12.5 mW). Wire 411,026 um.
