====
Runs
====

Each row is one run of the flow that decided something. Slack figures are at SS with 5% derates; before the
clock tree they use ideal clocks. The records beside this file give the cause and the fix. The pictures
``neq_top-final.png`` and ``neq_lane-final.png`` are the final layouts of release run 10 (commit ``7eaa2c5``),
``neq_top-release-11.png`` and ``neq_lane-release-11.png`` those of release run 11 (commit ``a997996``),
``neq_top-release-12.png`` and ``neq_lane-release-12.png`` those of release run 12 (commit ``067910b``) and of
release run 13 (commit ``098344d``, release 1.1), whose finish stage wrote the same pictures byte for byte, and
``neq_top-eco-12g.png`` the final layout of pass 12g's top (build c3), ``neq_top-mouth-7.png`` shows release run 7's top at its north edge over the middle channel, with the rows of the map's input
buffers and the channel's wires. ``eco-1-region.png`` shows the region of ECO 1 on release 1.1's top, its two new
cells and eleven routed nets highlighted. ``neq_top-release-14.png`` is the final top of release run 14 (commit ``134fb9e``,
release 1.2). ``neq_top-release-16.png`` is the final top of release run 16 (commit ``ed006a9``, release 1.3), whose
picture release run 17 wrote again byte for byte, and
``eco-2-region.png`` shows the region of its ECO on release 1.2's top, its 14 new cells and routed nets
highlighted, at half the size of the picture that the build writes.

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 10 10 10 10 10 10

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - lane synthesis, 16 and 12 taps
     - synthesis
     - +93 (no wires)
     -
     -
     -
     -
     - 8,166 / 7,946
     - synth-window.rst
   * - lane placement 4
     - placement
     - +50.6
     - 0
     - not run
     - 0
     - not run
     - 5,492 (cells and taps)
     - neq_lane-place-1.rst
   * - top placement 1
     - placement
     - -29.4
     - -42.9
     - not run
     - 0
     - not run
     - 1,788 (spine cells)
     - neq_top-place-1.rst
   * - top placement 2 (12-tap lane)
     - placement
     - +68.6
     - 0
     - not run
     - 0
     - not run
     -
     - neq_top-place-2.rst
   * - lane route 1
     - detailed route
     - -43.3
     - -2,582.5
     - +4.1 (FF)
     - 0
     - 0 (router)
     - 8,482 (with macros)
     - neq_lane-route-1.rst
   * - lane route 2
     - final
     - +6.2
     - 0
     - -8.7 (FF, sign-off)
     - 0
     - 0
     - 8,484 (with macros)
     - neq_lane-route-1.rst
   * - lane sign-off 1
     - sign-off
     - +6.2
     - 0
     - -8.7 (FF)
     - 0
     - 0
     - 5,634 (cells)
     - neq_lane-signoff-1.rst
   * - lane route 3 (fitted RC, ECO)
     - final
     - +17.6
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 8,514 (with macros)
     - neq_lane-route-3.rst
   * - lane sign-off 2
     - sign-off
     - +17.6
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 5,706 (cells)
     - neq_lane-signoff-2.rst
   * - lane sign-off 3 (GDS streamed again)
     - sign-off
     - +17.6
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 5,706 (cells)
     - neq_top-signoff-2.rst
   * - lane route 4 (362 rows)
     - final
     - +27.1
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 5,694 (cells)
     - neq_lane-route-4.rst
   * - lane sign-off 4
     - sign-off
     - +27.1
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 5,694 (cells)
     - neq_lane-route-4.rst
   * - top clock tree trials 1 to 9
     - clock tree
     - +15 to +17
     -
     -
     -
     -
     -
     - neq_top-cts-1.rst
   * - top route, pass 1
     - final
     - -30.7
     - -30.7
     - +10.0 (FF)
     - 0
     - 0 (router)
     -
     - neq_top-route-1.rst
   * - top route, pass 2
     - final
     - +9.3
     - 0
     - -6.9 (FF)
     - 0
     - 0 (router)
     -
     - neq_top-route-1.rst
   * - top sign-off 1 (pass 2)
     - sign-off
     - +8.3
     - 0
     - -7.7 (FF)
     - 0
     - see record
     - 1,833 (top cells)
     - neq_top-signoff-1.rst
   * - top route, pass 3a
     - detailed route
     - +36.4
     - 0
     - -7.8 (FF)
     - 0
     - 3 (router, Rect Only on the trunk)
     -
     - neq_top-route-2.rst
   * - top route, pass 3b
     - ECO
     - +32.8
     - 0
     - +9.9 (FF)
     - 0
     - 29 (router)
     -
     - neq_top-route-2.rst
   * - top route, pass 3c
     - final
     - -3.7 (flow), +2.6 (sign-off)
     - -3.7 (flow)
     - +7.4 (FF)
     - 0
     - 0 (router)
     -
     - neq_top-route-2.rst
   * - top sign-off 2 (pass 3c)
     - sign-off
     - +2.6
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 1,961 (top cells)
     - neq_top-signoff-2.rst
   * - own checks 1
     - checks
     - +11.7 (flat)
     -
     - -45.5 (flat, FF)
     -
     -
     -
     - checks-1.rst
   * - own checks 2
     - checks
     - -10.2 (flat)
     -
     - +9.5 (flat, FF)
     -
     -
     -
     - checks-2.rst
   * - top pass 4a (reshaped)
     - detailed route
     - -38.5
     - -109.4
     - -44.9 (FF)
     - 0
     - 0 (router)
     -
     - neq_top-route-3.rst
   * - top pass 4b (root by the tap)
     - detailed route
     - -68.1
     - -508.6
     - -41.0 (FF)
     - 0
     - 0 (router)
     -
     - neq_top-route-3.rst
   * - release run 1, lane (``462425f``)
     - sign-off
     - +5.5
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 5,698 (cells)
     - release-1.rst
   * - release run 1, top (``462425f``)
     - sign-off
     - -50.3
     - -174.2
     - -3.1 (FF)
     - 0
     - 0
     - 1,668 (top cells)
     - release-1.rst
   * - top pass 5b (resistance-aware route)
     - detailed route
     - -69.3
     - -1,643.5
     - -18.9 (FF)
     - 0
     - 0 (router)
     -
     - neq_top-route-4.rst
   * - top pass 5c (top refit)
     - ECO
     - +19.4 (flow)
     - 0
     - -3.1 (FF, flow)
     - 0
     - 0 (router)
     -
     - neq_top-route-4.rst
   * - top pass 5d (hold margin 20 ps)
     - ECO
     - -109.5 (flow)
     - -7,191.4
     - +6.5 (FF, flow)
     - 0
     - 0 (router)
     -
     - neq_top-route-4.rst
   * - top pass 5e (hold margin 10 ps)
     - ECO
     - -75.7 (flow)
     - -4,073.9
     - -6.7 (FF, flow)
     - 0
     - 0 (router)
     -
     - neq_top-route-4.rst
   * - top pass 5f (fix round on 5e)
     - fix
     - -75.6 (flow)
     - -4,071.9
     - +5.1 (FF, flow)
     - 0
     - 0 (router)
     -
     - neq_top-route-4.rst
   * - release run 3, lane (``14388e7``)
     - sign-off
     - +5.5
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 5,698 (cells)
     - release-3.rst
   * - release run 3, top (``14388e7``)
     - sign-off
     - -73.3
     - -3,834
     - -7.9 (FF)
     - 0
     - 0
     - 1,681 (top cells)
     - release-3.rst
   * - top pass 6a (ECO, touched nets only)
     - ECO
     - -13.8 (flow)
     - -17.3
     - -29.6 (FF, flow)
     - 0
     - 0 (router)
     -
     - neq_top-route-5.rst
   * - top pass 6b (ECO without setup repair)
     - ECO
     - -5.4 (flow)
     - -14.5
     - +6.3 (FF, flow)
     - 0
     - 0 (router)
     -
     - neq_top-route-5.rst
   * - top pass 6c (ECO setup repair, nets estimated)
     - ECO
     - -35.4 (flow)
     - -1,800.6
     - +6.8 (FF, flow)
     - 0
     - 0 (router)
     -
     - neq_top-route-5.rst
   * - top pass 6d (fix round sizing)
     - fix
     - -39.3 (flow)
     - -751.2
     - -2.6 (FF, flow)
     - 0
     - 0 (router)
     -
     - neq_top-route-5.rst
   * - top pass 6e (sizing judged on the extraction)
     - fix
     - -48.0 (flow)
     - -351.3
     - +5.0 (FF, flow)
     - 0
     - 0 (router)
     -
     - neq_top-route-5.rst
   * - top pass 6f (6e on pass 6b)
     - fix
     - -15.7 (flow)
     - -275.0
     - +6.3 (FF, flow)
     - 0
     - 0 (router)
     -
     - neq_top-route-5.rst
   * - top pass 6g (map registers 20 ps later)
     - fix
     - -52.8 (flow)
     - -1,281.6
     - +8.2 (FF, flow)
     - 0
     - 0 (router)
     -
     - neq_top-route-5.rst
   * - top pass 6h (map port wires spaced, M3 to M7)
     - detailed route
     - stopped
     -
     -
     - 0
     - 97 after 7 passes
     -
     - neq_top-route-5.rst
   * - top pass 6i (map port wires spaced, M5 to M7)
     - detailed route
     - stopped
     -
     -
     - 0
     - 69 after 5 passes
     -
     - neq_top-route-5.rst
   * - top pass 6j (hold cells give delay back)
     - fix
     - +11.9 (flow)
     - 0
     - +5.1 (FF, flow)
     - 0
     - 0 (router)
     -
     - neq_top-route-5.rst
   * - release run 5, lane (``d226771``)
     - sign-off
     - +12.1
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 5,701 (cells)
     - release-5.rst
   * - release run 5, top (``d226771``)
     - sign-off
     - -13.5
     - -13.5
     - +5.1 (FF)
     - 0
     - 0
     - 1,682 (top cells)
     - release-5.rst
   * - top pass 7a (map input buffers at the mouth, ``0e725c8``)
     - fix
     - +15.4 (flow)
     - 0
     - +8.0 (FF, flow)
     - 0
     - 0 (router)
     -
     - neq_top-route-6.rst
   * - release run 6, lane (``c88fbd2``)
     - sign-off
     - +5.5
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 5,698 (cells)
     - release-6.rst
   * - release run 6, top (``c88fbd2``)
     - sign-off
     - +9.6
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 1,679 (top cells)
     - release-6.rst
   * - top pass 7b (slow nets split, ``84fc0ee``, on release run 6's ECO)
     - fix
     - -5.4 (flow)
     - -14.7
     - +6.3 (FF, flow)
     - 0
     - 0 (router)
     -
     - neq_top-route-6.rst
   * - release run 7, lane (``a5bd6c6``)
     - sign-off
     - +5.5
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 5,698 (cells)
     - release-7.rst
   * - release run 7, top (``a5bd6c6``)
     - sign-off
     - +20.9
     - 0
     - -0.07 (FF)
     - 0
     - 2 (one short)
     - 1,692 (top cells)
     - release-7.rst
   * - top pass 7c (``84fc0ee``'s fix round on release run 7's ECO)
     - sign-off
     - +20.9
     - 0
     - +0.9 (FF)
     - 0
     - 2 (one short)
     - 1,692 (top cells)
     - neq_top-route-6.rst
   * - top pass 7d (fix round with rules rerouted and the nudge, on release run 7's ECO)
     - fix
     - +7.6 (flow)
     - 0
     - +9.9 (FF, flow)
     - 0
     - 0 (router)
     -
     - neq_top-route-7.rst
   * - top pass 7e (lane views at 200 ps, floorplan to route)
     - route
     - -58.0 (flow)
     -
     - +7.2 (FF, grt)
     - 0
     -
     -
     - neq_top-route-7.rst
   * - top pass 7f (pass 7e to the fix round)
     - fix
     - -75.7 (flow)
     -
     - +5.8 (FF, flow)
     - 0
     -
     -
     - neq_top-route-7.rst
   * - top pass 7g (resistance-aware global route)
     - grt
     - stopped (GRT-0183)
     -
     -
     -
     -
     -
     - neq_top-route-7.rst
   * - top pass 7h (hold cells moved to their loads)
     - eco
     - stopped (machine restarted)
     -
     -
     -
     -
     -
     - neq_top-route-7.rst
   * - release run 8, lane (``f59d9d3``)
     - sign-off
     - -1.7
     - -1.7
     - +9.8 (FF)
     - 0
     - 0
     - 5,702 (cells)
     - release-8.rst
   * - release run 8, top (``f59d9d3``)
     - sign-off
     - +13.4
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 1,790 (top cells)
     - release-8.rst
   * - top pass 8a (M2 capacity 0.6, on release run 8's clock tree)
     - route
     - -22.4 (flow)
     - -77.5
     - -17.3 (FF, flow)
     - 0
     -
     -
     - neq_top-route-8.rst
   * - top pass 8b (CUGR global route)
     - grt
     - stopped (RSZ-0074)
     -
     -
     -
     -
     -
     - neq_top-route-8.rst
   * - lane pass 8c (ECO setup repair, on release run 8's route)
     - eco
     - +17.0 (flow)
     - 0
     - +10.0 (FF, flow)
     - 0
     - 0 (router)
     -
     - release-8.rst
   * - release run 9 (``1b0c225``)
     - lane eco
     - stopped (DRT-1231)
     -
     -
     -
     -
     -
     - release-9.rst
   * - release run 10, lane (``7eaa2c5``)
     - sign-off
     - +15.9
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 5,701 (cells)
     - release-10.rst
   * - release run 10, top (``7eaa2c5``)
     - sign-off
     - +8.5
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 1,782 (top cells)
     - release-10.rst
   * - rebuild A of ``781c9d1``, lane
     - eco
     - stopped (DRT-1231)
     -
     -
     -
     -
     -
     - repeat-1.rst
   * - two builds of ``35bd7fb``, lane
     - route
     - +8.4 (both)
     - 0
     - -0.9 (FF)
     -
     - 0 (router)
     -
     - repeat-1.rst
   * - pass 11a, top (``781c9d1``)
     - place
     - -8.0
     -
     -
     -
     -
     -
     - neq_top-place-3.rst
   * - pass 11b, top (map buffers at the mouth)
     - place
     - +16.6
     -
     -
     -
     -
     -
     - neq_top-place-3.rst
   * - release run 11, lane (``a997996``)
     - sign-off
     - +15.7
     - 0
     - +1.2 (FF)
     - 0
     - 0
     -
     - release-11.rst
   * - release run 11, top (``a997996``)
     - sign-off
     - -4.9
     - -19.4
     - +0.6 (FF)
     - 0
     - 0
     -
     - release-11.rst
   * - pass 11c, top ECO with the trunk kept
     - eco
     - stopped (trunk moved)
     -
     -
     -
     - 2 (router)
     -
     - repeat-1.rst
   * - passes 12a to 12d, top ECO with the trunk held
     - eco
     - stopped by hand (12a, 12b, 12d) or by the trunk check (12c)
     -
     -
     -
     - 50, 69, 0, 3 (router)
     -
     - neq_top-eco-1.rst
   * - pass 12e, top route read back
     - route
     -
     -
     -
     -
     - 5, then 0 (router)
     -
     - neq_top-eco-1.rst
   * - pass 12f, top (``6f2356f``'s rounds, build c3)
     - sign-off
     - -3.0
     -
     - +9.9 (FF, flow)
     - 0
     - 6 (sign-off routing)
     -
     - neq_top-eco-1.rst
   * - pass 12g, top (12f with setup repair and nets routed again in place)
     - sign-off
     - passed
     -
     - +10.1 (FF, flow)
     - 0
     - 198, 11 shorts (sign-off routing)
     -
     - neq_top-eco-1.rst
   * - build c4, lane (``6f2356f``, clean)
     - sign-off
     - +2.6
     - 0
     - +0.6 (FF)
     - 0
     - 0
     -
     - README status
   * - pass 13b, top (``067910b``'s rounds on build c4's route)
     - sign-off
     - +11.8
     - 0
     - +10.1 (FF)
     - 0
     - 0
     -
     - neq_top-eco-1.rst
   * - release run 12, lane (``067910b``, clean)
     - sign-off
     - +2.6
     - 0
     - +0.6 (FF)
     - 0
     - 0
     -
     - release-12.rst
   * - release run 12, top (``067910b``, clean)
     - sign-off
     - +11.8
     - 0
     - +10.1 (FF)
     - 0
     - 0
     -
     - release-12.rst
   * - release run 13, lane (``098344d``, clean, release 1.1)
     - sign-off
     - +2.6
     - 0
     - +0.6 (FF)
     - 0
     - 0
     -
     - release-13.rst
   * - release run 13, top (``098344d``, clean, release 1.1)
     - sign-off
     - +11.8
     - 0
     - +10.1 (FF)
     - 0
     - 0
     -
     - release-13.rst
   * - build c8, lane (``098344d``, clean, the repeat)
     - sign-off
     - +2.6
     - 0
     - +0.6 (FF)
     - 0
     - 0
     -
     - release-13.rst
   * - build c8, top (``098344d``, clean, the repeat)
     - sign-off
     - +11.8
     - 0
     - +10.1 (FF)
     - 0
     - 0
     -
     - release-13.rst
   * - ECO run 1, top (``d5b381d`` with local changes, working checkout, the ECO on release 1.1)
     - sign-off
     - +11.8
     - 0
     - +9.9 (FF)
     - 0
     - 0
     -
     - eco-1.rst
   * - release run 14, lane (``134fb9e``, clean, release 1.2, release 1.1's lane)
     - sign-off
     - +2.6
     - 0
     - +0.6 (FF)
     - 0
     - 0
     -
     - release-14.rst
   * - release run 14, top (``134fb9e``, clean, release 1.2, the ECO on release 1.1)
     - sign-off
     - +11.8
     - 0
     - +9.9 (FF)
     - 0
     - 0
     -
     - release-14.rst
   * - build r2, lane (``134fb9e``, clean, the repeat)
     - sign-off
     - +2.6
     - 0
     - +0.6 (FF)
     - 0
     - 0
     -
     - release-14.rst
   * - build r2, top (``134fb9e``, clean, the repeat)
     - sign-off
     - +11.8
     - 0
     - +9.9 (FF)
     - 0
     - 0
     -
     - release-14.rst
   * - lane, release 1.3's shift constraints (working checkout, release 1.1's lane)
     - sign-off
     - +2.6
     - 0
     - +0.6 (FF)
     - 0
     - 0
     -
     - release-15.rst
   * - release run 15, top (``437dbbd``, release 1.3's ECO on release 1.2)
     - ECO route
     - -128.2
     - -128.2
     - -4.5 (FF)
     -
     - 3
     -
     - release-15.rst
   * - ECO trial, top (gate at ``map_ready``'s input, on release run 15's base)
     - ECO repair
     - -0.8
     - -0.8
     - -3.2 (FF)
     -
     - 0
     -
     - release-16.rst
   * - ECO trial, top (``ed006a9``'s scripts, on release run 15's base)
     - sign-off
     - +11.8
     - 0
     - +9.9 (FF)
     - 0
     - 0
     -
     - release-16.rst
   * - release run 16, lane (``ed006a9``, clean, release 1.3, release 1.1's lane)
     - sign-off
     - +2.6
     - 0
     - +0.6 (FF)
     - 0
     - 0
     -
     - release-16.rst
   * - release run 16, top (``ed006a9``, clean, release 1.3, the ECO on release 1.2)
     - sign-off
     - +11.8
     - 0
     - +9.9 (FF)
     - 0
     - 0
     -
     - release-16.rst
   * - release run 17, lane (``6c8e263``, clean, release 1.3, release 1.1's lane)
     - sign-off
     - +2.6
     - 0
     - +0.6 (FF)
     - 0
     - 0
     -
     - release-17.rst
   * - release run 17, top (``6c8e263``, clean, release 1.3, the ECO on release 1.2)
     - sign-off
     - +11.8
     - 0
     - +9.9 (FF)
     - 0
     - 0
     -
     - release-17.rst
