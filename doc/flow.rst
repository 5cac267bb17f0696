=========================
Toliman-NEQ physical flow
=========================

The flow takes a block of the ASAP7 kit from RTL to GDS with Yosys and OpenROAD. It took the lane and the top of
Toliman-NEQ to GDS, and this first release serves the DSP partitions that follow. Each stage is one Tcl script that
reads the previous stage's database and writes a new one, and make reruns a stage when the content of one of its
inputs changes. The scripts of a single level (floorplan, supply grid, clock tree, placement guidance) sit under
``flow/LEVEL/``, and the flow's settings are all in ``flow/settings.tcl``, arranged by stage.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Stage
     - Command
     - Work
   * - set-up
     - ``make setup``
     - Liberty sets and cell lists from the installed kit
   * - synthesis
     - ``make LEVEL-synth``
     - Yosys with LVT cells at SS, hardened blocks as black boxes
   * - floorplan
     - ``make LEVEL-floorplan``
     - outline, macros and pins, scan flip-flops in place of plain ones, taps, supply grid
   * - placement
     - ``make LEVEL-place``
     - global placement, scan chains by location, tie cells, port buffers, repair at SS, legalization
   * - clock tree
     - ``make LEVEL-cts``
     - the level's tree, then setup and hold repair at SS and FF
   * - global route
     - ``make LEVEL-grt``
     - global route, then repair on its parasitics
   * - detailed route
     - ``make LEVEL-route``
     - detailed route and extraction, nothing repaired; a level with a clock trunk routed once more from the
       written database
   * - ECO
     - ``make LEVEL-eco``
     - hold and slew repair on the extracted parasitics, then a new route (the top: of the changed nets, around
       the held clock trunk)
   * - fix
     - ``make LEVEL-fix``
     - where the plan asks for it, hold repaired once more on the ECO's extraction, hold cells on paths that
       miss setup made smaller while their hold margin holds, a buffer halfway along each net whose load is
       still over the slew limit, and only the touched nets routed again; otherwise the ECO's result passes
       through
   * - finish
     - ``make LEVEL-finish``
     - fill, final extraction, netlist and DEF
   * - stream
     - ``make LEVEL-gds``
     - GDS from the final DEF and the kit's cell layouts
   * - views
     - ``make neq_lane-views``, ``make handoff``
     - abstract, timing views per corner, and the hand-off folder of each level


Technology set-up
=================

``make setup`` runs ``flow/kit_setup.tcl``, which writes the set-up into ``build/kit/`` from the kit installed under
``$FLOW_HOME/platforms/asap7``. It only ever leaves things out. It adds no cell, layer, rule or view, and it edits
none of the kit's files. The Liberty files are copied out of their archives unchanged, and the LEF and GDS files are
read where the kit keeps them. The kit's DRC and LVS decks therefore apply to the result unchanged. The set-up stops
when a file or a cell that it names is missing from the kit, so a different kit release fails at once rather than
later in a stage.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Removed or restricted
     - Reason
   * - RVT logic, sequential and complex cells, and the RVT LEF and GDS
     - LVT is the base flavour and SLVT serves timing repair. The RVT buffers and inverters are loaded only so that
       the constraints can drive all inputs from ``BUFx2_ASAP7_75t_R``, and all RVT cells are don't-use.
   * - the SRAM-threshold cell flavour
     - Only LVT and SLVT are in use.
   * - the multi-bit flip-flop libraries that the kit marks as placeholders
     - They are placeholder views, and each plain flip-flop must map to ``DFFHQNx1`` for the scan swap.
   * - all SRAM macros but ``fakeram_256x128``
     - The design uses no other.
   * - SLVT beyond 28% of a level's cells
     - The product line's rule. Each repair checks the share first, stops above the cap, and forbids SLVT cells
       from within half a point of it.
   * - routing layers above each level's range
     - The lane routes signals on M2 to M6 and its clock on M4 to M6, and the top its signals on M2 to M7 and its
       clock on M5 to M7. M1 holds the cell pins and rails only, and M8 and M9 carry the supply. These are
       settings of the flow, not edits of the kit.

Three corners are kept, each with one Liberty set: SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). A
set holds the AO, OA, SIMPLE, INVBUF and SEQ groups in LVT and SLVT, the RVT buffers and inverters, and the SRAM's
single typical view, which all corners use with a larger derate in the constraints. Synthesis reads the LVT
groups at SS only.


Cell lists
==========

The lists are generated from the kit's Liberty and LEF at each set-up, into ``build/kit/kit.tcl`` for the scripts
and one plain file a list for reading. They are described here by family and reason. The files list the cells.

Don't-use, every stage
----------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Cells
     - Reason
   * - all RVT cells
     - loaded only as the constraints' input driver
   * - LVT and SLVT flip-flops with a Q output of drive 4 (``DFFHQx4``, ``DFFLQx4``)
     - The kit's scan flip-flops have only QN, so these have no scan twin.
   * - flip-flops with asynchronous set or reset (``DFFASR*``)
     - no scan twin, and all resets of the design are synchronous
   * - latches (``DHL*``, ``DLL*``)
     - no scan twin, and the design has none
   * - SLVT flip-flops, scan flip-flops and clock gates
     - Flip-flops and clock gates stay LVT, the base flavour.
   * - clock gates of drive 1 (``ICGx1``)
     - A gate drives a branch of the clock tree, and the lane's share of the insertion limit needs a drive of 2
       or more.
   * - the xp33, xp25 and xp2 sizes
     - They drive a third of an x1 or less and give slow edges at SS on any real wire. The xp5 and xp67 sizes
       stay, because most complex gates come in no larger size.

Don't-use, synthesis only
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Cells
     - Reason
   * - scan flip-flops and clock gates
     - Scan flip-flops come from the swap after the floorplan, and clock gates only from the RTL's wrappers.
   * - full and half adder cells (``FAx1``, ``HAxp5``)
     - They give ripple adders, which are slow at SS.
   * - plain flip-flops other than ``DFFHQNx1``
     - Plain flip-flops map to ``DFFHQNx1``, which the scan swap replaces by ``SDFHx1``.
   * - hold buffers, clock inverters and tie cells
     - Each is placed by a separate step.

Cells by job
------------

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - List
     - Cells
     - Reason and use
   * - clock tree
     - the high-drive buffers from x4f to x24 and the clock inverters from x8 to x20, LVT and SLVT, with the LVT
       ``BUFx24`` as root buffer
     - The cells allowed on a clock net. The trees themselves use a subset named in the settings: SLVT
       ``BUFx12f`` in the lane and under the top's register roots, since LVT buffers miss the lane's share of the
       insertion limit at SS, the SLVT twin of the root buffer on the top's trunk, SLVT ``BUFx16f`` for its taps
       and LVT ``BUFx4f`` for its balancing delays. No tree uses inverters.
   * - hold buffers
     - the LVT delay cells ``HB1xp67`` to ``HB4xp67`` and ``BUFx2``
     - Delay cells in the base flavour, kept out of synthesis. The stages do not pass this list to the hold
       repair, which may take any buffer that is not don't-use, SLVT included.
   * - tie
     - ``TIEHIx1`` and ``TIELOx1``, LVT
     - Synthesis maps each constant to one tie cell, and placement then gives each load a tie cell of its own
       within 0.5 um, because a single tie cell drove 16 loads across the lane at 627 ps of slew.
   * - tap
     - ``TAPCELL``, LVT, also used as end cap
     - A tap every 50 um along each row, staggered by 25 um against the neighbouring rows, so a tap stands every
       25 um along each well against the 30 um that sign-off allows.
   * - filler
     - ``FILLERxp5`` and ``FILLER``, with the decaps ``DECAPx1`` to ``DECAPx10``, each in LVT and SLVT
     - The finish stage puts a decap in each row gap where one fits and a filler elsewhere, so the wells run
       unbroken. Both flavours are offered, since a gap takes the implant of its neighbours.
   * - SLVT
     - all SLVT cells of the kit
     - made don't-use by a repair once the SLVT share comes within half a point of the cap

Taps, decaps and fillers are physical only and leave the logical netlists, while tie cells drive nets and stay.


Layer parasitics
================

Before routing, each level estimates its wires with per-layer R and C fitted to its own routed extraction, in place
of the platform's values, which read 35 to 40 ps optimistic at the lane's global route. ``scripts/rc_fit.py``
writes the fit of a level into ``flow/LEVEL/rc.tcl``, which the ``rc_script`` setting names, and the first lines of
that file name the run and the databases it came from.

The fit estimates all nets of a global-routed database once per layer, with only that layer at 1 fF/um. It then
fits each signal net's extracted capacitance and resistance (OpenRCX with the kit's extraction rules), less its
vias, to those lengths by least squares. By default the fit weighs nets by their length, so the long nets that set
path delay govern it. Given the worst paths of the correlation check, it weighs each net instead by the number of
those paths that it lies on. The clock nets are fitted separately, and their M5 value, the layer on which the tree
is estimated, becomes the clock wire. The vias keep the extraction's values, and a layer without wire keeps the
platform's. The routed database must hold exactly the cells of the global-routed one, so a fit is taken from the
detailed route and never from the ECO or finish stage, which add and resize cells. A fit is refused when a
capacitance lies outside the span that the extraction rules give the layer, from an isolated wire to one between
dense neighbours, when a resistance lies outside two thirds to twice the rules' value, or when the fit explains
less than 90% of the variance.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Layer
     - Lane R (ohm/um)
     - Lane C (fF/um)
     - Top R (ohm/um)
     - Top C (fF/um)
     - Platform R (ohm/um)
     - Platform C (fF/um)
   * - M1
     - platform's
     - platform's
     - platform's
     - platform's
     - 70.42
     - 0
   * - M2
     - 49.20
     - 0.1742
     - 36.60
     - 0.1648
     - 46.23
     - 0.1845
   * - M3
     - 42.24
     - 0.1742
     - 44.17
     - 0.1486
     - 36.33
     - 0.1540
   * - M4
     - 22.66
     - 0.2042
     - 17.01
     - 0.1829
     - 20.31
     - 0.1894
   * - M5
     - 20.04
     - 0.1843
     - 19.33
     - 0.2337
     - 19.30
     - 0.1716
   * - M6
     - 12.03
     - 0.2043
     - 12.73
     - 0.1996
     - 11.86
     - 0.1761
   * - M7
     - platform's
     - platform's
     - platform's
     - platform's
     - 12.53
     - 0.1470
   * - signal wire before global route
     - 31.98
     - 0.1871
     - 24.54
     - 0.1864
     - 32.32
     - 0.1733
   * - clock wire before global route
     - 18.82
     - 0.1406
     - 18.03
     - 0.1739
     - 51.40
     - 0.1445

The lane's values come from lane route 4, the first run of the 362-row lane, weighted by length. The top's come
from release run 1 (commit ``462425f``), weighted by its 500 worst paths. Nets on a non-default rule (the top's
clock trunk) are estimated at the normal width but routed on their rule's, so they enter neither fit; with them in,
the top's clock fit read 0.63 times the rules' M5 resistance and was refused. M1 carries only the cell pins and rails. A layer with
under 1% of a level's wire keeps the platform's values: the lane has no wire on M7, and the top has 0.04% there,
over the lanes.

The correlation is measured by ``scripts/rc_correlation.tcl`` on the 500 worst setup endpoints at SS in the
functional mode. Each path's delay at global route, counted from its launching clock pin or input arrival, is
compared with the same path routed and extracted, and both databases must hold the same cells. The worst error must
stay within 5% and the mean of the absolute errors within 2%.

.. list-table::
   :header-rows: 1
   :widths: 12 26 14 28 20

   * - Level
     - Run
     - Values
     - Worst endpoint
     - Mean absolute error
   * - lane
     - first routed run
     - platform's
     - -7.21%
     - 3.02%
   * - lane
     - lane route 3
     - lane fit
     - +6.45% (``u_wram0.u_ram/addr_in[7]``)
     - 1.06%
   * - top
     - second routed pass
     - lane fit
     - +42.8% (``u_lane0/cfg_onu[3]``)
     - 6.65%
   * - top
     - third routed pass
     - lane fit
     - +47.9% (``u_burst.take_entry[0]``)
     - 5.95%
   * - top
     - third routed pass
     - its own fit, weighted by its worst paths
     - -31.1%
     - 4.05%
   * - lane
     - lane route 4
     - its own fit
     - +4.53% (``u_wram1.u_ram/we_in``)
     - 0.90%
   * - top
     - pass 4a
     - its own fit
     - -26.3% (``u_burst.take_entry[11]``)
     - 4.48%
   * - lane
     - release run 1
     - lane route 4's fit
     - -14.30% (``u_wram1.u_ram/wd_in[9]``)
     - 2.00%
   * - top
     - release run 1
     - pass 4a's fit
     - -26.75% (``u_lane7/win_data[71]``)
     - 7.22%
   * - top
     - release run 1, the same databases
     - the fit taken from them
     - +45.74% (``u_burst.take_entry[16]``)
     - 3.62%
   * - lane
     - release run 10
     - lane route 4's fit
     - -12.82% (``u_wram1.u_ram/wd_in[8]``)
     - 1.49%
   * - top
     - release run 10
     - release run 1's fit
     - +42.50% (``u_burst.take_entry[3]``)
     - 4.78%
   * - lane
     - build of commit ``781c9d1``
     - lane route 4's fit
     - +5.81% (``u_wram1.u_ram/we_in``)
     - 1.60%
   * - lane
     - its own run, M2 at 0.65 in global route
     - lane route 4's fit
     - -5.46% (``u_outlayer.weight_segment[9].u_gate.u_icg/ENA``)
     - 1.57%
   * - lane
     - its own run, M2 at 0.65 in global route
     - fitted to the run above, worst paths weighted for capacitance
     - +8.23% (``u_wram0.u_ram/addr_in[5]``)
     - 1.44%
   * - lane
     - release run 13, the build of release 1.1
     - lane route 4's fit, in use
     - -8.18% (``u_outlayer.weight_segment[9].u_gate.u_icg/ENA``)
     - 2.20%
   * - top
     - release run 13, the build of release 1.1
     - release run 1's fit, in use
     - +30.56% (``u_burst.take_entry[9]``)
     - 3.98%

On the lane the fit brought the mean within its limit, and the worst endpoints left are SRAM address and write-data
inputs, whose wires global route overestimates. The top missed both limits with the lane's fit. In its second
routed pass the worst endpoints were long nets into the lanes' configuration and window pins, which global route
laid on lower layers than the router. The guard of that time held each fitted value within two thirds to 1.5 times
the platform's and refused the top's first fit of its own, although those values lay within the span of the
extraction rules. The guard now holds the values to the rules themselves.

Release run 1 rebuilt the lane with lane route 4's fit, and the lane came out differently placed: its own fit then
read -14.30% on the SRAM write-data inputs (the global route estimated their wires 14% short) and a mean absolute
error of 2.00%, on the limit. The lane was left at that fit, since its sign-off passes with 5.5 ps of setup and a
refit changes its placement again. On the top, the same run's worst path ran along the spine on M2, where a long
wire lies between the cells' local wiring: its extracted capacitance was about a third over the old fit, with the
resistance as fitted. Fitted on that run, M2's and M3's resistance and M5's and M6's capacitance rose. On the same
databases the new fit's mean error is -0.45% and its mean absolute error 3.62%; the worst endpoints left are map
inputs whose wires run alone down the channel between columns 1 and 2, which a per-layer value fitted mostly on the
dense spine estimates up to 46% too slow. One value a layer cannot serve both, and the top stays outside both
limits.


Stage margins
=============

Placement, clock tree, global route and detailed route each carry a setup margin, which stands for what that stage's
timing does not see yet. The first three repair setup to that margin past zero, and the detailed route only reports
against it. Each margin is set from the recorded runs so that the stage's worst slack at SS less its margin lies
within 50 ps of the final extracted worst slack, and ``make LEVEL-stage-margins`` checks that on a finished level.
The hold margins are not part of that check.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 66

   * - Stage
     - Setup
     - Hold
     - Reason
   * - placement
     - 20 ps
     - none
     - Placement sees neither the clock tree's skew nor the routing detours, so its margin stands above the clock
       tree's. Release runs 8 to 11 ran with 10 ps, lowered when the top's placement still timed the
       burst map's inputs from buffers in the spine. With those buffers fixed at the channel's mouth from placement
       on (pass 11b), the top's placement read -3.4 ps less 20 ps, against -18.0 ps less 10 ps before (pass 11a).
   * - clock tree
     - 15 ps
     - 10 ps
     - The tree is real from here on, but the wires are still placement estimates, and the setup margin stands for
       the detours that remain. Hold aims 10 ps past zero at both corners, because the SRAM inputs need about
       50 ps of hold and the lane's hold reads a few picoseconds worse across the hierarchy than alone.
   * - global route
     - 25 ps
     - 10 ps
     - Global-route parasitics see the route's length and layers, but neither the detailed router's detours nor
       coupling. With the fitted values the routed lane read 21 ps worse once extracted than at global route.
       With the platform's values the loss had been 34 to 39 ps, and the margin 45 ps.
   * - detailed route
     - 5 ps
     - none
     - Nothing is repaired in this stage. The margin stands for the difference between the flow's extraction and
       sign-off's, and is only reported.
   * - ECO
     - 10 ps
     - 10 ps
     - Hold is repaired on the extracted parasitics, 10 ps past zero, for the same reason as at the clock tree.
       At the top the hold repair leaves 20 ps of setup, and electrical repair aims 35% under the slew limit (a
       new route raised long nets' slew by up to 43%). While the top's ECO routed every net again, its setup
       repair read +42.5 ps before the new route and -75.7 ps after it (release run 3), and +45.8 against
       -35.4 ps with its new nets estimated from placement (``runs/neq_top-route-5.rst``), so it had none; it
       now routes again only the nets it changes, and pass 12f without the repair read +0.9 ps after the ECO
       and -3.0 ps at sign-off, so it repairs setup 10 ps past zero as the lane does. Both repair with the
       layer fit as the estimate of their new nets. The lane's hold repair then leaves 5 ps: release run 8's lane left an ECO without it 1.7 ps short and failed sign-off on that
       path, and the same ECO with the repair read +17.0 ps on that route (``runs/release-8.rst``). A hold margin of 20 ps at the top found 1,323 endpoints, inserted 1,304
       hold buffers and cost 118 ps of setup once routed, so it stays at 10 ps. The top's fix round repairs hold
       10 ps past zero on the ECO's routed result: at 5 ps it read +3.7 ps after its route and sign-off -0.07 ps
       on ``map_start[6]`` (release run 7). Hold repair puts its buffer at the driver and, in the ECO, takes the
       new nets at the wire-load model, so a hold cell that lands further than 20 um (``hold_cell_reach``) from
       the mean of its loads moves to them before legalization: in pass 7f a ``HB4xp67`` beside ``map_valid``'s
       buffer at the channel's mouth drove the channel's 105 um, and the routed path missed setup by 140.8 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Worst setup slack at SS less the margin
     - Lane, release run 13
     - Top, release run 13
     - Lane, release run 10
     - Top, release run 10
     - Lane, lane route 4
     - Lane, release run 1
     - Top, release run 1
   * - placement
     - -1.6 ps
     - -0.3 ps
     - -4.3 ps
     - -33.0 ps
     - -7.9 ps
     - -1.8 ps
     - -34.1 ps
   * - clock tree
     - +2.1 ps
     - 0.0 ps
     - +1.8 ps
     - +3.3 ps
     - +0.5 ps
     - +4.5 ps
     - +1.1 ps
   * - global route
     - +0.1 ps
     - +0.2 ps
     - +0.3 ps
     - +1.0 ps
     - 0.0 ps
     - +0.2 ps
     - +5.6 ps
   * - detailed route
     - +7.7 ps
     - -3.5 ps
     - -24.2 ps
     - -5.9 ps
     - +21.8 ps
     - -17.9 ps
     - -52.9 ps
   * - final, extracted
     - +2.6 ps
     - +15.9 ps
     - +15.9 ps
     - +6.8 ps
     - +27.1 ps
     - +5.9 ps
     - -50.3 ps
   * - largest distance from the final slack
     - 5.1 ps
     - 19.4 ps
     - 40.1 ps
     - 39.8 ps
     - 35.0 ps
     - 23.8 ps
     - 55.9 ps

Release run 13, the build of release 1.1, ran with the margins of the stage table above (20 ps at placement);
release run 10 ran with 10 ps at placement, and the columns of lane route 4 and release run 1 with 20 ps. In release
run 13 every stage of both levels lay within 19.4 ps of its final slack: the top's placement read 19.7 ps against
its 20 ps margin, now that the burst map's input buffers stand at the channel's mouth from placement on, and its
detailed route, which has no repair, stood 19.4 ps under the final slack that the ECO and fix round's setup repair
reached. In release run 10 the lane's detailed route stood 40.1 ps under the final slack, since the lane's ECO
repairs setup on the extraction, and the top's placement 39.8 ps, since placement then timed the burst map's inputs from buffers in
the spine that moved to the channel's mouth only at the clock tree stage.

In release run 1 the top's clock tree and global route stood 51.4 and 55.9 ps above its final slack, because its
global route estimated the long spine nets with the old RC fit and lost 78 ps to the detailed route (see *Layer
parasitics*). The margins were left as they are: with the top's refit, pass 5c lost 16 ps between global and
detailed route. The ECO's setup repair, which aimed 45 ps past zero and was meant to stand for the rest, was
taken out after release run 3, whose new route after it lost 118 ps.

The top's final figure of the third routed pass is the flow's extraction after its second ECO, and sign-off read
+2.6 ps on the same database.


Timing views of a hardened level
================================

``flow/lane_views.tcl`` writes the lane's abstract and its Liberty view at each corner from its final database
and extraction, and ``flow/top_views.tcl`` the top's hand-off views, the lanes entering by their own. Each corner
is written in a session of its own: with several corners loaded, every view takes the slow corner's
clock-to-output, which hides hold misses at the level above. The constraints are read with ``set_driving_cell``
ignored, since ``write_timing_model`` counts an input's driving cell into every arc from that pin.

The views are scalar: each setup or hold check at an input is taken at one transition, the one that the session
gives that input. With none given, the lane's view took 243 ps of setup at ``cfg_write`` while the routed top
delivered 474 ps of slew to that pin (up to 1.28 ns at others, since nothing limited a lane's pin), and flat timing
read 101 ps less slack there than the top did (release run 7). ``flow/view_inputs.tcl`` therefore takes each data
input's setup at the level's view slew (``lane_input_slew``, 200 ps; ``top_input_slew``, 100 ps) and its hold at
none, the pessimistic side of each, and writes that slew into the view as each data input's ``max_transition``.
The level above then repairs every net into a pin to that slew, and sign-off's electrical check holds it there. At
200 ps the lane's slow view takes 286 ps of setup at ``cfg_write``. Clock inputs keep no limit.


Routing in the ECO and the fix round
====================================

The lane's ECO rounds (``flow/eco.tcl``) route all signal nets again on the guides of a new global route. Routed
again around the kept wires of the other nets, the router stopped on pins of kept nets that it found without access
point (DRT-1231). The lane of a rebuild of commit ``781c9d1`` stopped so at
``u_outlayer.weight_segment[2].segment_weights[10]/SE``, the pin of release run 9's lane, although no new or moved
cell stood within 3 um of that flop and pin access alone, on the routed and on the legalized database, found
access for every pin. The same routed database with no cell changed and only the ECO's 102 nets freed stopped at
the same pin, and went past it once the pin's own net (``net4851``) was freed as well. A pin that the router still
finds without access point therefore gets its own net routed again, up to five times, unless it belongs to the
trunk, which fails the round.

The top's rounds route again only the nets that they change: new nets, nets with other pins, and nets with a pin
on a new, resized or moved cell (``flow/neq_top/eco.tcl``). Routed afresh, release run 11's fix round laid nine of
placement's 152 um buffer-chain nets on M2 alone, 331 to 363 ps of slew at SS against 320, where its repair had
seen them within the limit.

The clock trunk is placed once and routed once. Its buffers and the cells it drives are fixed and kept from
repair from the clock tree stage on, and its six nets keep the routing stage's wires on their non-default rule
(0.12 um on M5, 0.16 um on M6 and M7). Release run 11 routed the trunk again in each round, and its ECO moved the
top's register trees 29 ps apart at SS: ``map_sync`` into ``u_burst.queue_entry[74]`` fell from +4.0 ps after the
detailed route to -31.8 ps. Kept as ordinary nets, the trunk was still moved by the router (pass 11c, and pass 12c
with only the changed nets routed). A round fails if any trunk shape changes. ``runs/neq_top-eco-1.rst`` records
the passes behind the steps below:

- The route stage of a level with a trunk routes once more from its own written database, in a session of its
  own. Read back, release run 11's trunk showed the router 5 violations (minimum width and rectangles only, on M5)
  that its route had ended without; the second route clears them while the trunk may still change, and read back
  again it shows none.
- A round's route runs in a session read from the round's DEF (``flow/held_route.tcl``), with the trunk held as
  special nets, whose shapes the router routes round and never rips up. Each held box is a stripe: the router
  reads a special box of shape type NONE as a path that runs on by half its width past each end, so that the
  trunk's M6 pieces reached 80 nm past their ends, and the held route stopped at 106 violations that sign-off did
  not see (pass 13a). Held as stripes, the same route ended at 1 violation, a short between two signal nets, after
  its 8 iterations.
- The round copies the route's wires back into its database by appending each wire, compares each copy with the
  route's, raw path and shapes, and fails on any difference. It then routes in its own session with the trunk as
  ordinary nets, which repairs what the held route left (1 violation in pass 13b).
- That route in place must not be what lays wires beside the trunk. Its check holds the neighbours of the trunk's
  0.12 um M5 pieces to the spacing of thin wires, as if it read the trunk from the database at its layers'
  default width: on build c4 of commit ``6f2356f`` it found none of the 6 M5 spacing violations that sign-off
  found (at ``net8449`` and ``net8599`` 63.7 nm corner to corner, against the 72 nm that the LEF's width table
  gives a 0.12 um wire), and all of them once the trunk's wide pieces were added to it as patches; with those patches, its repair rerouted the
  trunk. Before pass 13a the held route left 106 violations, and the route in place relaid their nets beside the
  trunk (pass 12f: 6 sign-off violations; pass 12g, with those nets freed: 198 and 11 shorts).
- The trunk check compares each trunk net's raw stream, patches included, and its shapes. Up to release 1.1 it
  read only the first ``count`` entries of the stream, which on the top are fewer than its ``length`` (29 of 67
  on ``_00000_`` of release run 13), so the vias and patches at the end of a wire went unchecked. It now reads
  the whole stream.
- The held route needs a session of its own: held as special nets in the round's database, read from ``.odb``,
  30 of the lane's nets stopped the router on DRT-0053.

Nets that the router leaves in violation lose their wires and are routed again, up to twice. No cell is moved
for a violation.

Stage gates
===========

The detailed route, the ECO, the fix round and the finish stage each end with a gate that fails the stage, and
with it ``make signoff``, on a broken result: a violation left in the router's report, a signal net of two pins or
more without wires, a pin without access point, or SS setup or FF hold slack more than ``stage_slack_drop`` (50 ps)
below the stage before it. A failed stage's database is kept as its output with ``.failed`` appended, so that make
starts again from the stage before it.

Functional ECO on a released top
================================

Releases 1.2 and 1.3 change the top's function on the previous release's routed top instead of building it
again: release 1.2 patched release 1.1 with the scripts of commit ``134fb9e`` (its ``make eco1``), and release
1.3 patches release 1.2. ``make eco2`` builds release 1.3 from committed files in the steps below, with the lane
of release 1.1 unchanged, and ``make signoff`` runs them with sign-off and the own checks. The record of the first
ECO run is ``runs/eco-1.rst``.

Base
  ``make base`` unpacks the sources of commit ``134fb9e`` from the repository's history into ``build/base/`` and
  runs that commit's own ``make eco1`` there at 8 threads, the thread count of its record. That make unpacks
  commit ``098344d`` into ``build/base/build/base/``, builds release 1.1 with its own make, compares its 36 stage
  results with that release's hashes, and patches its top as release 1.2. This make then compares release 1.2's
  33 results with ``runs/release-14.hashes`` and stops the build on any difference. The bases' sources are taken
  from the history and not kept in the tree, so a clone without history cannot build them.

Patch
  The changed RTL is synthesised with the base's own script and settings. ``scripts/eco_cones.py`` then simulates
  the base's synthesis netlist and the new one from the same random values at registers, input ports and macro
  outputs, matched by name (4,096 patterns a net), and lists each register input, output port and macro input
  whose function differs. Equal values are not a proof; sign-off's equivalence check proves the final netlist
  against the new synthesis. For each changed input it takes the new cone back to registers, ports, macro
  outputs and nets whose function the layout already has under the base netlist's name and driver, so that only
  the part of the cone that is new is copied. The values of the layout's nets come from simulating the layout's
  own netlist, since the base netlist of a second ECO is the first ECO's synthesis, in which the same names can
  stand for other logic.

  A register input whose new function is its old one ANDed or ORed with one signal that the layout already has,
  in either polarity, keeps its cone instead and takes one gate (``AND2x2`` or ``OR2x2``, with an ``INVx1`` where
  the signal is inverted). The gate goes either at the register's input or at an input of the layout's cell that
  drives it, wherever the function comes out right, and ``flow/eco_patch.tcl`` takes the pin with the most setup
  slack in the base's extraction. A copied cone has synthesis sizes, while the base's cone was sized by repair:
  copied, ``map_ready``'s cone read -128.2 ps of SS setup after routing (``runs/release-15.rst``), and a gate at
  its input -0.8 ps, where an ``OR2x2`` on the reset input of its last gate leaves the path as it was
  (``runs/release-16.rst``).

  ``flow/eco_patch.tcl`` finds each object by name in the routed top, adds the cells, reconnects the changed
  inputs and removes the gates that then drive nothing, back to registers, ports and macros. A register that the
  change adds is refused, since the script joins no new flop to a scan chain or a clock leaf.

Placement
  Each new cell goes to the centre of its pins, found by relaxation when new cells drive each other, and from
  there to the nearest run of sites in a row that holds only fill and keeps 4 sites from every other cell. Only
  the fill under it is removed, the rest of that gap is filled again with cells named after the ECO, and no
  other cell moves. Packed against their neighbours, the first trial's 17 cells left the route 10 to 27 shorts
  that no iteration removed, since the pins of a dense row have no free track above them once every other wire
  is held.

Route
  ``flow/eco_route.tcl`` routes only the nets without wires, which are the nets that the patch changed, in a
  session read from DEF with every other signal net held as a special net: path shapes, vias and the router's
  patches, each patch as a box of its own (``wire_patches`` in ``flow/route_repair.tcl``). The held route runs
  to the end and frees the nets left in violation. When a pass leaves violations, the held signal nets that they
  name, never a clock net or the trunk, lose their wires and are routed again with the round's nets in the next
  pass, up to three; the first two stop after 10 and 20 iterations, the last runs to the end.
  The routes are copied back, and the round fails on a held wire whose raw stream or shapes changed, on a router
  violation or on a net without wires.

Repair
  ``flow/eco_repair.tcl`` keeps every cell of the base as it is and repairs hold and then setup, with margins
  capped at the base's own worst slack, so that no path that the base passed is touched. Only the ECO's own
  cells are left free for repair to resize or to buffer, since a hold buffer needs a load that it may drive.
  New buffers and resized cells go into the fill as in the patch, and a second route round routes their nets.

Finish
  ``flow/eco_finish.tcl`` writes the final database, DEF, netlist and SPEF, and compares the result with the
  base: cells added, removed, resized and moved, fill, nets new, removed and routed again, and wire by layer
  (``final_eco2.rpt``), with a picture of the ECO's region. ``make eco2-gds-diff`` compares the final GDS with the
  base's, layer by layer (``scripts/gds_diff.py``).

Sign-off reads the resynthesised netlist as ``files.synth``, so its equivalence check proves the final netlist
against the changed RTL's synthesis, and its rtl check reads the changed RTL. Its ``[frozen]`` section starts
from the base's final top and keeps its ports, pins, pin order, outline, placement and clock tree. The gates that
the patch removes are listed as exceptions.

``make handoff`` writes the hand-off folders from the ECO's folder ``build/eco2/``: the top's final files of the
ECO and the lane's of release 1.1, to which ``build/eco2/neq_lane`` links. Each manifest checks the flow inputs
that its level's last stage read against those on disk: the top's from the ECO's finish stamp in this checkout,
the lane's from release 1.1's finish stamp in ``build/base/build/base/``.

Repeatable builds
=================

A build of one commit at one thread count gives the same block each time. ``make stage-hashes`` hashes every
stage's result by content: a database as the DEF and global-route guides written from it, SPEF and Liberty
without their date lines, netlists and GDS as they stand. ``make compare-builds OTHER=FOLDER`` compares the build
with another build, or with a release's recorded hashes, and names the first result that differs. A database file
itself is not compared byte by byte, since the order of its pin access points, which the router computes on
several threads, differs between identical builds.

OpenROAD's ``optimize_mirroring`` gave different results on the same placement (15,377 or 15,378 mirrored cells
in the lane, in otherwise identical logs). It keeps its candidates' nets in a table keyed by pointer, so its result follows
the session's memory layout, which the threaded steps before it change from run to run. Run alone on the saved
placement it repeated in four sessions, with address-space randomization on and off (``setarch -R``) and after
other allocations. The flow mirrors cells with a pass of its own (``flow/mirror_cells.tcl``) that visits the
cells in database order and mirrors a cell about its vertical axis where that shortens its nets' bounding boxes.
On the lane's placement it shortened them by 1.20% (nets of up to 100 pins), where ``optimize_mirroring`` shortened
all nets by 1.23%.

Figures of this block and what a new partition refits
=====================================================

The set-up and the cell lists belong to the kit and the product line, and a new partition takes them as they are.
Three of their reasons come from this design rather than the kit. All resets are synchronous, no latch is used, and
the clock gates' drive of 2 or more keeps the lane's share of the insertion limit. A partition that needs
asynchronous resets or latches cannot take the scan swap either, and reviews the lists before its first run. The
settings below were measured on Toliman-NEQ, and a new partition starts from them and refits each one on its runs.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Setting
     - Value
     - Basis, and what a new partition does
   * - per-layer R and C
     - see above
     - Each level's own routed run. A new level needs a ``flow/LEVEL/rc.tcl`` before its first placement and
       starts from the lane's values. Once it has been routed, ``scripts/rc_fit.py --level LEVEL --run NAME``
       fits its own from that run, and ``scripts/rc_correlation.tcl`` checks the fit before the margins are set.
   * - stage margins
     - 20, 15, 25 and 5 ps
     - This block's runs. Keep them for the first pass, then set each from the new partition's routed runs with
       the stage margin check.
   * - hold margins
     - 10 ps
     - The SRAM inputs' 50 ps of hold and the lane's loss across the hierarchy. Keep them until the new
       partition's sign-off shows how far its hold reads from the flow's.
   * - placement density
     - 0.68
     - After repair the lane's cells needed about 57% of the free rows, and a target of 0.62 spread them over the
       whole lane and doubled the wire. Set about ten points over the new partition's share.
   * - repair fanout and slew margin
     - 24 loads, 20%
     - Extracted slews came out up to 12% over the estimates on nets of 60 loads and more, and the LMS
       pair-select nets of 69 loads broke the limit. Keep until the new partition's extraction shows otherwise.
   * - clock tree buffers and clustering
     - SLVT ``BUFx12f``, 20 sinks in 40 um
     - The lane's share of the insertion limit. Choose from the clock-tree list against the new partition's budget.
   * - synthesis target and load
     - 964 ps, 2.1 fF
     - The line clock's period, and four ``BUFx2`` inputs on each output of the mapped logic. Set the target to
       the new partition's period.
   * - top-level keys
     - see the settings
     - A fresh global route after each repair (an incremental route stopped on GRT-0228), a new route of all nets in
       the ECO, a named port buffer (``BUFx4f``) kept by all later repairs, the ECO's hold and slew targets (20 ps of
       setup left by the hold repair, 35% under the slew limit), the fix round's hold margin (10 ps) and its slew buffer (``BUFx6f``). In ``flow/neq_top/``: the burst map's input buffers fixed at placement in rows at
       the channel's mouth beside the north pins (``mouth_rows.tcl``), the lanes' scan-in buffers fixed in the
       spine's top rows below the channel, far clock sinks moved to the nearest leaf buffer after the tree is built. Each answers a
       failure of this top, and a new top takes them only if it meets the same one.
   * - input slew of the timing views
     - 200 ps (lane), 100 ps (top)
     - The slew at which each view's setup checks are taken, and each data input's limit in the view. Set it
       from what the level above can hold its nets to: a lower figure costs the level above buffers, a higher
       one setup in the view.
   * - tap distance, layer adjustment, SLVT cap, chain limit
     - 25 um, 0.25, 28%, 2,500
     - The kit's rule, the stock global-route reduction and the product line's rules, the same for all partitions.
