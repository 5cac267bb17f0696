=============================
Toliman-NEQ integration notes
=============================

``neq_top`` is the upstream burst-mode equalizer of one 100G PAM4 PON port, and the chip carries four instances of
it, one per port. Each instance takes the port's samples from the front end on its west edge and hands soft symbols
to the port's LDPC decoder on its east edge. The MAC's burst map, the fabric's AHB-Lite register port, the fabric
clock and the scan ports are on its north edge. What the ports and registers do is specified in the Toliman-NEQ
interface specification, and the floorplan, clocking and supply are derived in the Toliman-NEQ design plan. Figures
below name the run that measured them.


Outline and placement
=====================

The block is a hard macro of 623.268 by 249.600 um (155,568 um2, 2.497:1), as laid out by the floorplan of release
run 13, the build of release 1.1, and kept unchanged by the ECOs of releases 1.2 and 1.3. Eight instances of the hardened lane ``neq_lane``, each 143.316 by 99.900 um, stand in
two rows of four along a horizontal spine 37.8 um high, which spans y = 105.9 to 143.7 um and holds the top's
standard cells. Lane 2c is placed R0 in the south row and lane 2c+1 mirrored (MX) in the north row of column c, so
every lane faces the spine. The channels between the columns and at the west and east edges are 9.900 to 10.080 um
wide, and those at the south and north edges 6 um.

Each lane holds its two SRAMs (``fakeram_256x128``, 16.72 by 84.00 um) at its west and east edges, ``u_wram0`` at
the west edge in MY and ``u_wram1`` at the east edge in R0, so that the pin edges of both face the logic between
them. Both start 1.2 um from the lane's edge away from the spine and end 14.7 um short of the edge that faces it,
where 43 rows run the whole width of the lane below its pins. In the die the SRAMs span y = 7.2 to 91.2 um in the
south row and y = 158.4 to 242.4 um in the north row, and the SRAMs of neighbouring columns stand on either side
of the channel between them.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Column
     - Lanes
     - ``u_wram0``, x
     - ``u_wram1``, x
   * - 0
     - ``u_lane0``, ``u_lane1``
     - 11.160 to 27.880 um
     - 135.576 to 152.296 um
   * - 1
     - ``u_lane2``, ``u_lane3``
     - 164.520 to 181.240 um
     - 288.936 to 305.656 um
   * - 2
     - ``u_lane4``, ``u_lane5``
     - 317.736 to 334.456 um
     - 442.152 to 458.872 um
   * - 3
     - ``u_lane6``, ``u_lane7``
     - 471.096 to 487.816 um
     - 595.512 to 612.232 um

The block routes signals on M2 to M7 (M1 carries only cell pins and rails) and its supply on M7 to M9. The abstract obstructs M1 to M9 over the die, so
the chip routes no net across an instance and reaches it only at its pins and bumps.

The views describe the block in R0, with the line clock and the samples on the west edge. An instance mirrored about
its vertical axis (MY) keeps its bump sites, because the bump columns are centred on the die. Mirrored about its
horizontal axis (MX or R180), its VDD and VSS bump rows trade places, and the chip's bump assignment must follow.
Rotation by 90 degrees is not supported, because the pins and straps would leave the routing directions of their
layers.


Pins
====

Positions are measured from the die's southwest corner, as placed by the floorplan of release run 13, the build of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 9 37 16 38

   * - Edge
     - Ports
     - Layers
     - Place
   * - west
     - ``smp_data[287:0]``
     - M4 and M6, alternating
     - y = 107.9 to 141.7 um, bit 0 southmost, about 0.12 um apart, centred on the spine's middle (y = 124.8 um)
   * - west
     - ``line_clk``
     - M6
     - y = 3.0 um, at the southwest corner
   * - west
     - ``line_rst_n``
     - M4
     - y = 4.0 um
   * - east
     - ``sym_data[287:0]``, then ``sym_valid``, ``sym_first`` and ``sym_train``
     - M4 and M6, alternating
     - y = 107.9 to 141.7 um, ``sym_data[0]`` southmost
   * - north
     - ``map_*`` (37), ``ahb_*`` (86), ``fab_clk``, ``fab_rst_n``, ``scan_en``, ``scan_mode``,
       ``scan_in[18:0]``, ``scan_out[18:0]``
     - M3 and M5
     - within x = 306.756 to 316.656 um, above the channel between columns 1 and 2, each pin as placed in the
       abstract
   * - south
     - none
     -
     -
   * - over the die
     - ``VDD``, ``VSS``
     - M9 and M8
     - all M9 and M8 straps of the rail are pins (see *Supply*), with short M1, M2 and M7 pieces where the
       rails and M7 straps reach the die's edge

The sample and soft-symbol buses stay 2 um clear of the lanes, within the spine's height. ``line_clk`` and
``line_rst_n`` are three times the minimum width of their layers, because the deck allows no even multiple of it.


Supply
======

Bumps
-----

The block is fed from flip-chip bumps that land on its M9, so the chip needs no grid over an instance. Each rail has
a bump every 50 um in both directions under a 16 um pad. The VSS bumps are offset from the VDD bumps by 25 um in
both directions, so the bump rows alternate between the rails every 25 um. The columns are centred on the die's
width and the rows on its height, which gives five rows of each rail and two rows of each over every lane.

.. list-table::
   :header-rows: 1
   :widths: 12 34 34 20

   * - Rail
     - Bump centre x
     - Bump centre y
     - Bumps
   * - VDD
     - 11.634 + 50i um, i = 0 to 12
     - 12.3 + 50j um, j = 0 to 4
     - 65
   * - VSS
     - 36.634 + 50i um, i = 0 to 11
     - 37.3 + 50j um, j = 0 to 4
     - 60

The chip must place a bump of the right rail on each of these 125 sites. Sign-off's drop analysis feeds the
block at these pads only.

Mesh
----

Under each bump, three vertical M9 straps of 2 um stand 6 um apart, so the pad lands on all three. Horizontal M8
straps of 2 um, one every 6.25 um for each rail, cover the whole die, the spine from the top's grid and each lane
from a grid laid over it. Vertical M7 straps of 0.544 um, one every 5.4 um for each rail, cross the whole die and
join the M8 straps to the spine's M1 and M2 rails and to the lanes' M6 straps. Inside a lane the supply runs on M6
and M5 straps down to the M1 and M2 rails. The abstract shows all M8 and M9 straps as pins of their rails, and the ends of the M1 and M2 rails and M7 straps
at the die's edge as well.

Current and drop
----------------

Each rail carries the whole current of the instance: release run 16 (release 1.3) drew 308.7 mW on the workload at TT, 441 mA
a rail, which is 6.8 mA a VDD bump and 7.3 mA a VSS bump on average. The current of the most loaded single bump was
not read out of the analysis.

The static drop limit is 3% of the supply on each rail, counted from the bumps to each cell. The drops of the two
levels add, so the limit is shared out as 1% inside the lane and 2% at the top. Sign-off states the drop as a
share of the typical corner's 0.7 V, at which the power is analysed.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Level
     - Share
     - At 0.7 V
     - Release run 16, sign-off
   * - lane, from its M6 straps to its cells
     - 1%
     - 7 mV
     - 0.253% on VDD, 0.173% on VSS
   * - top, from the bumps to the lanes' straps and the spine's cells
     - 2%
     - 14 mV
     - 1.340% on VDD (at ``u_lane7``), 0.901% on VSS (at ``u_lane5``)
   * - block
     - 3%
     - 21 mV
     -

The block's two shares make up the whole limit, so none of the 3% is left to the chip. The chip must hold each bump
of an instance at the nominal supply, and the drop in its package and bump connections is carried by the chip's
budget, in addition to the block's 3%. The analysis counts 5 mW for each SRAM.


Clocks
======

The line clock enters on M6 at the southwest corner, 3 um above the south edge, beside the front end. An entry
buffer on a short stack of rows in the corner takes it from the pin, so the chip's driver sees only that buffer's
input. From there a wide trunk runs north in the west channel to the spine and east along it to an H-tree, which
reaches the four columns over equal wire and buffers. The block's constraints drive ``line_clk``, like all inputs,
from a ``BUFx2_ASAP7_75t_R``, and the timing views give the pin's capacitance.

Insertion is measured flat over all registers of both levels at SS with the late derate, from the ``line_clk``
pin. The port budgets below count from the mean arrival at the port registers, so a neighbour sees the block's port
registers clocked that long after the edge at the pin. The chip balances the neighbours' clocks to that arrival, or
takes the difference out of the budgets. The Liberty views carry the insertion as the min and max clock-tree paths
of each clock pin, the lanes' trees included, and the hand-off SDC states it for each corner at its end.

.. list-table::
   :header-rows: 1
   :widths: 44 24 32

   * - Figure
     - Limit
     - Release run 16
   * - ``line_clk`` insertion, latest register, SS
     - 595 ps
     - 582.2 ps (flat clock check)
   * - ``line_clk`` skew over all registers of both levels, SS
     - 100 ps
     - 60.4 ps (flat clock check)
   * - mean ``line_clk`` arrival at the port registers, SS and FF
     -
     - 508.7 ps and 384.7 ps (top sign-off)
   * - ``line_clk`` port register skew, SS
     - 5% of the period, 48.2 ps
     - 16.6 ps (top sign-off)
   * - mean ``fab_clk`` arrival at the port registers, SS and FF
     -
     - 207.0 ps and 124.2 ps (top sign-off)
   * - ``fab_clk`` port register skew, SS
     - 5% of the period, 125 ps
     - 31.5 ps (top sign-off)

The fabric clock enters at the north edge, among the north pins above the channel between columns 1 and 2. A
buffer fixed at the mouth of the channel below the north pins takes it from the pin, so the chip's driver sees only
that buffer's input at the end of the 108 um channel wire, and the fabric clock's tree is built below it. It reaches only the register file and the
fabric half of the command crossing, which stand in the spine below the north pins. The two clocks are
asynchronous, and the block needs no phase relation between them.


Port budgets
============

A budget is the time that the path outside the block may take, counted from the mean clock arrival at the block's
port registers. The block takes the rest of the cycle, less 30 ps of setup uncertainty on ``line_clk`` and 75 ps on
``fab_clk``, with 8 ps of hold uncertainty on both. A neighbour's output must therefore reach each input within the
input budget after the clock edge, and the wire to a neighbour and that neighbour's setup must fit within the output
budget before the next edge. Every minimum is 0, so an input must not change before the edge, and a neighbour's hold
on an output must be met by its wire. The budgets hold for a driver no weaker than ``BUFx2_ASAP7_75t_R`` on each
input and at most 4 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 48 10 8 17 17

   * - Ports
     - Clock
     - Dir
     - Functional mode
     - Shift mode
   * - ``smp_data[287:0]``
     - line
     - in
     - 385 ps
     - 385 ps
   * - ``sym_data[287:0]``, ``sym_valid``, ``sym_first``, ``sym_train``
     - line
     - out
     - 435 ps
     - 435 ps
   * - ``map_valid``, ``map_onu[5:0]``, ``map_start[15:0]``, ``map_preamble[11:0]``, ``map_sync``
     - line
     - in
     - 480 ps
     - 480 ps
   * - ``map_ready``
     - line
     - out
     - 480 ps
     - 480 ps
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hready``, ``ahb_haddr[11:0]``,
       ``ahb_hwdata[31:0]``
     - fabric
     - in
     - 1.1 ns
     - 1.1 ns
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - fabric
     - out
     - 1.25 ns
     - 1.25 ns
   * - ``scan_en``, ``scan_mode``
     - line
     - in
     - 385 ps
     - 4 ns
   * - ``scan_in[17:0]``
     - line
     - in
     - not timed
     - 4 ns
   * - ``scan_out[17:0]``
     - line
     - out
     - 385 ps
     - 4 ns
   * - ``scan_in[18]``
     - fabric
     - in
     - not timed
     - 4 ns
   * - ``scan_out[18]``
     - fabric
     - out
     - 385 ps
     - 4 ns

The line clock's period is 0.9645 ns and the fabric clock's 2.5 ns in the functional mode, and both run at 10 ns in
the shift mode. With ``scan_en`` at 0 each scan multiplexer selects its data input, so no register captures
``scan_in`` in the functional mode, and those ports are left out of it. The reset ports are asynchronous, and each
feeds only the first flip-flop of its domain's reset synchronizer. The path from ``line_rst_n`` is bounded by one
line period (0.9645 ns) and the path from ``fab_rst_n`` by one fabric period (2.5 ns), both from the pin and without
a hold check.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Timing of the block alone
     - Release run 16
   * - setup at SS, worst slack, both modes
     - +11.8 ps (``map_sync`` to ``u_burst.queue_entry[88]``), top sign-off
   * - hold at FF, worst slack, both modes
     - +9.9 ps (a scan link in ``u_cdc``), top sign-off
   * - setup at SS, flat over both levels, functional mode
     - +7.4 ps, flat timing check
   * - hold at FF, flat over both levels, both modes
     - +8.6 ps in both modes, flat timing check


Resets and start-up
===================

Each domain has an active-low reset port, sampled by the domain's clock through a two-stage synchronizer, and all
flip-flops reset synchronously. A reset port must stay low for at least two cycles of its clock. The line domain's
reset is then held for 16 more line cycles, so that the fabric domain always sees it. With edge r the first edge at
which the port is sampled high again, the line domain works normally from edge r+18 and the fabric domain from edge
r+2. The cycle-level timing and the effect of each reset alone are given in the interface specification, section
*Resets*.

Start-up
--------

After power-on the chip and software take these steps:

1. With both clocks running, hold ``line_rst_n`` and ``fab_rst_n`` low together for at least 4 ``fab_clk``
   cycles. This clears STATUS.EARLY, which no reset of one domain clears.
2. Release both resets, in either order. Drive ``smp_data`` in every cycle from then on, also between bursts,
   because each word's soft symbols need two samples of the following word.
3. The block sends CONFIG by itself with the reset values of SEED and GEAR once both domains are out of reset.
   Software polls STATUS until LINE_RST and BUSY are both 0. A CMD write before that ends with an ERROR response.
4. For other values, software writes SEED and GEAR and issues CONFIG (CMD opcode 6), then polls until BUSY is 0.
   SEED and GEAR written while LINE_RST is still 1 travel with the automatic CONFIG instead.
5. The MAC sends ``map_sync``, which the block accepts from edge r+18 of the line reset and ignores before it. The
   MAC repeats the pulse at intervals of at most 64 words until ``map_ready`` is 1.
6. ``map_ready`` rises once a CONFIG has arrived in the line domain and a ``map_sync`` has been accepted, and the
   MAC then offers map entries.

ONUs start from the trained default weights. To load an ONU's weights, software issues LOCK, writes its 64 rows
(8 lanes, 2 macros, 4 rows) and issues SET_VALID.

After a line reset alone
------------------------

A line reset clears the map queue, the word time, the running burst without its write-back, all valid and lock bits,
the line status and the line configuration. Entries transferred before the reset are lost and must be offered again.
``map_ready`` stays 0 until both of these have happened again after the reset:

* the fabric domain has sent CONFIG by itself, with the SEED and GEAR that software last wrote, and
* a ``map_sync`` has been accepted, no earlier than edge r+18.

LINE_RST falls and BUSY rises in the same cycle for the automatic CONFIG, so a CMD write cannot slip in ahead of it.
A CMD write while it is in flight ends with ERROR and must be repeated once BUSY is 0. An automatic CONFIG that a
further line reset drops is sent again. A command pending at the reset is dropped with STATUS.DROPPED set, and its
outcome is unknown, because a lane may have carried it out just before the reset. A command whose result is seen in
the cycle in which the fabric domain first sees the line domain not ready completes instead, without DROPPED.
Software clears DROPPED and repeats the command. With the valid bits cleared, each ONU starts from the defaults
until software writes its rows again and issues SET_VALID.

After a fabric reset
--------------------

A fabric reset returns the register file to its reset values, STATUS.EARLY excepted, and leaves the traffic, the
queue, the valid and lock bits and ``map_ready`` alone. Once the line domain is ready again the block sends CONFIG by
itself with the SEED and GEAR that the register file then shows, its reset values unless software has written them
since, so the line configuration always matches what software reads back. Software that wants other values writes
SEED and GEAR and issues CONFIG once LINE_RST and BUSY are 0. A command that the line domain had already accepted is carried out and its
result is lost, and one not yet accepted is discarded without DROPPED. Transfers whose address phase falls in the
reset end with ERROR and set EARLY, which software clears by writing 1 to it.

When both resets meet
---------------------

Whatever the order and overlap of the two resets, and also when a reset of either domain meets the automatic CONFIG,
the block sends CONFIG by itself once both domains are out of reset, with the SEED and GEAR that the register file
shows when it is issued, and ``map_ready`` rises once it has arrived and a ``map_sync`` has been accepted. The
interface specification gives each case (*When both resets meet*). Software after any reset polls until LINE_RST and
BUSY are 0 before its first CMD write; a write that meets the automatic CONFIG ends with ERROR and is repeated. Bit
20 of the line status word (READ_STATUS) shows whether the line domain has received a CONFIG since its last reset.

Scan
====

Full scan covers both levels in 19 chains, each within one clock domain and none ending on a synchronizer's first
stage. In the shift mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 10 ns, with the tester driving
and strobing the scan ports 4 ns from the clock. ``scan_en`` also enables all clock gates. ``scan_mode`` holds the
SRAM enables low, so shifting never reaches the SRAMs, and opens the gates through which the lanes' chains reach
``scan_out[15:0]``. After shifting, ``scan_mode`` stays 1 until both resets have taken hold (see *Resets* in the
interface specification), since the shifted state could otherwise write SRAM rows in the cycles before the reset.
In the functional mode, with ``scan_mode`` at 0, ``scan_out[15:0]`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - Chains
     - Clock
     - Flip-flops
     - Length in release run 13
   * - 2k and 2k+1
     - ``line_clk``
     - chains 0 and 1 of lane k
     - 1,660 and 1,659
   * - 16 and 17
     - ``line_clk``
     - the top's line-clock flip-flops
     - 931 and 930
   * - 18
     - ``fab_clk``
     - the top's fabric-clock flip-flops
     - 402

The chains are stitched by location after placement, so the order within a chain is in the netlist only. The kit's
scan flip-flop ``SDFHx1`` has only an inverted output, so the data is inverted at each link of a chain, and the
pattern generator must read the chains from the netlist. The scan shift simulation of release run 16 shifted all
19 chains, 28,815 flip-flops, through both levels' final netlists.


Power
=====

Power is analysed at the typical corner (0.7 V, 25 C) on the testbench's sustained workload, 48 soft symbols a
cycle at 1.0368 GHz, with the final netlist and extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Release run 16, sign-off
   * - one instance, eight lanes included
     - 308.7 mW
   * - one lane
     - 37.03 mW
   * - allowance for the 16 SRAMs of an instance, 5 mW each, included above
     - 80 mW


Views and corners
=================

``make handoff`` writes the views of both levels from the final databases of a completed build, and starts no flow
stage. From release 1.2 on these are the ECO's top and release 1.1's lane (Toliman-NEQ physical flow, *Functional
ECO on a released top*). The chip takes the folder ``build/handoff/neq_top/``. The folder ``build/handoff/neq_lane/`` holds the same
views of the lane, which a flat analysis reads together with the top's.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``neq_top.gds``
     - Layout, the lanes' layout included. The SRAMs stay empty cells, because the kit has no layout for them.
   * - ``neq_top.lef``
     - Abstract: outline, signal pins, all M8 and M9 supply straps as pins, and M1 to M9 obstructed over the
       die.
   * - ``neq_top_SS.lib``, ``neq_top_TT.lib``, ``neq_top_FF.lib``
     - Timing views of the functional mode, one corner each, with the insertion of both clocks as clock-tree
       paths. They leave out the driving cell of the inputs, which the chip supplies. Their checks are scalar:
       each data input's setup is taken at 100 ps of transition and its hold at none, and each data input
       carries 100 ps as its ``max_transition``, which the chip's nets into the block must meet at every corner.
       The clock inputs carry no such limit.
   * - ``neq_top_shift_SS.lib``, ``neq_top_shift_FF.lib``
     - Timing views of the shift mode at SS and FF, with both clocks at 10 ns and ``scan_mode`` at 1. The
       shift constraints hold ``scan_en`` at 1 at the scan flip-flops' SE pins, but these views leave it free,
       so that they give the setup and hold of ``scan_en`` at the scan flip-flops and clock gates besides those
       of ``scan_in[18:0]``, and the clock-to-output of ``scan_out[18:0]``. With ``scan_en`` free, the paths into the data inputs of the scan
       flip-flops are timed at 10 ns as well, as in a capture cycle at the shift clock. The lanes enter by
       their own shift views of the same corner. Clock-tree paths, input transition and slew limits are as
       in the functional views.
   * - ``neq_top.v``
     - Netlist without taps, decaps and fillers. Tie cells stay, and the lanes are instances of ``neq_lane``.
   * - ``neq_top_physical.v``
     - Netlist with all cells and their supply connections.
   * - ``neq_top_SS_rcmax.spef``
     - Extraction of the final database, for the slow corner.
   * - ``neq_top_FF_rcmin.spef``
     - Extraction from the same rules in a separate session, for the fast corner. The kit's rules hold a single
       RC model, so it gives the same parasitics as the slow corner's.
   * - ``neq_top.func.sdc``, ``neq_top.shift.sdc``
     - Constraints of each mode on the final database, with propagated clocks, the port budgets referenced to the
       register nearest each clock's mean arrival, and the insertion of each clock at SS and FF stated at the end.
       The shift constraints hold ``scan_en`` at 1 at the scan flip-flops' SE pins and not at the port, since a
       timer passes no clock edge through a clock gate whose SE is a constant, so that every register behind a
       gate keeps its shift-mode checks; the gates' SE and enable pins are timed.
   * - ``manifest.json``
     - Size and SHA-256 of each file, the database and flow inputs it came from, the commit and whether the
       checkout had local changes, the clock-tree paths of each view, the scan ports timed in the shift
       views, the pins by edge and the supply straps. The hand-off stops if ``scan_en`` or a bit of
       ``scan_in`` lacks a setup or hold arc in a shift view, or a bit of ``scan_out`` its clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Corner
     - Conditions
     - Use
   * - SS
     - 0.63 V, 100 C
     - timing with the maximum RC
   * - TT
     - 0.70 V, 25 C
     - power and static drop
   * - FF
     - 0.77 V, 0 C
     - timing with the minimum RC

Timing is analysed at SS and FF with 5% on-chip variation on all cells and nets, late and early, and setup is closed
at SS and hold at FF as well.


Estimates
=========

The kit models the SRAM (``fakeram_256x128``) with a single typical view at 0.7 V and 25 C, which the block uses at
all corners with twice the derate (10%) on the SRAM's arcs. The kit has no layout for it, and the power analysis
adds 5 mW for each SRAM to what that view gives. The following therefore rest on that model and are estimates:

* the setup and hold figures of paths into or out of an SRAM, at SS and at FF, including the SRAM inputs' hold
  of about 50 ps,
* the clock insertion and skew at the SRAM clock pins, which stop at the pin,
* the power of both levels, in which each SRAM counts 5 mW more than its view gives, whatever its activity,
* the static drop, which rests on that power,
* DRC and LVS, which see each SRAM only by its LEF pins and obstructions.

The kit's simulation model of the SRAM ORs the written data into the row, so a chip-level simulation must use the
model of the macro that the block's testbench uses, which writes plainly.
