=======================
Toliman-NEQ design plan
=======================

Toliman-NEQ is the upstream burst-mode equalizer of one 100G PAM4 PON port, and a chip carries four of them. Each
line clock cycle a word of 48 samples enters on the west edge and, 12 cycles later, 48 soft symbols leave on the east
edge. Eight identical lanes each equalize six symbols of the word with a 12-12-8-6 network whose hidden layers are
fixed and whose output layer is adapted per burst by a gear-shift LMS. The top builds the lane windows, runs the
burst controller and serves the AHB-Lite register port. What is seen at the ports and registers is specified in
the Toliman-NEQ interface specification, and the network follows E. Roshanshomal et al., "Low-complexity
FPGA-accelerated NN-based adaptive equalizer for 100 Gb/s IMDD PON", ICMLCN 2025, sections III and IV.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Item
     - Name
     - Value
   * - top level and module
     - ``neq_top``
     - one per port
   * - lane level and module
     - ``neq_lane``
     - hardened once, placed as ``u_lane0`` to ``u_lane7``
   * - clocks
     - ``line_clk``, ``fab_clk``
     - 0.9645 ns and 2.5 ns, asynchronous
   * - resets
     - ``line_rst_n``, ``fab_rst_n``
     - active low, one per clock domain
   * - modes
     - ``func``, ``shift``
     - shift runs both clocks at 10 ns with ``scan_en`` and ``scan_mode`` at 1
   * - window size
     - ``TAPS``
     - 12, a default of ``neq_lane`` never overridden at the top (12 to 24 accepted)

Each SDC clock takes the name of its port in both modes, and the lane has only ``line_clk``. The window has 4 past,
6 current and 2 following samples. With another tap count it keeps 6 current and 2 following samples and changes
the number of past samples. The window was planned at 16 taps and cut to 12 after the first synthesis. The
reason and the bit error rates at both lengths are given in *Network and coefficients*, section *Window length*.


Network and arithmetic
======================

The arithmetic below is bit exact, and the RTL and the reference model in ``model/`` follow it alike. The shift
``>>>`` is arithmetic, which is floor division by the power of two, and every accumulator is wide enough never to
wrap.

Window
------

Tap i of lane k (i = 0 to TAPS-1) is sample 6k-(TAPS-8)+i of the word, so taps TAPS-8 to TAPS-3 are the current
samples 0 to 5 and the last two taps are the following samples. The index rule for samples of the previous and next
word and the bit order of ``win_data`` are given in the interface specification, section *Lane neq_lane*.

Hidden layers
-------------

The hidden layers have constant 8-bit signed weights W and biases B, with shifts S1 >= 1, S1B >= 0, S2 >= 1 and
S2B >= 0. Activations are 4-bit unsigned.

::

   acc1[n] = sum(i = 0..TAPS-1)  W1[n][i] * tap[i]  + (B1[n] << S1B)   n = 0..11
   h1[n]   = clamp((acc1[n] + 2^(S1-1)) >>> S1, 0, 15)

   acc2[m] = sum(n = 0..11)  W2[m][n] * h1[n]   + (B2[m] << S2B)       m = 0..7
   h2[m]   = clamp((acc2[m] + 2^(S2-1)) >>> S2, 0, 15)

Output layer and soft symbol
----------------------------

Output neuron j (0 to 5) gives the soft symbol of current sample j from 12 adaptive 14-bit signed weights w[j][i]
and the inputs x[j][i].

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Input i
     - x[j][i]
   * - 0 to 7
     - h2[i], unsigned 0 to 15
   * - 8, 9, 10
     - taps (TAPS-8)+j-1, (TAPS-8)+j and (TAPS-8)+j+1, the current samples j-1, j and j+1 (6-bit signed)
   * - 11
     - constant 8 (bias input)

::

   yacc[j] = sum(i = 0..11)  w[j][i] * x[j][i]                  fits 22 bits signed
   y[j]    = sat6((yacc[j] + 128) >>> 8)                        -32..31, the soft symbol

The decision d[j] is -24 for y < -16, -8 for -16 <= y < 0, +8 for 0 <= y < 16 and +24 for y >= 16.

Update
------

The error is e[j] = t - y[j]. When the word's train flag is set, t is the level of the reference code in
``win_ref[2j+1:2j]``, mapped as in the interface specification, section *Preamble reference*. Otherwise t is the
decision d[j]. Weight i of neuron j updates as

::

   g     = e[j] * x[j][i]
   delta = g                                   when gear = 0
         = (g + 2^(gear-1)) >>> gear           when gear = 1..15
   w'    = sat14(w + delta)                    -8192..8191

Coefficients
------------

The fixed coefficients come from an offline training of the network on the project's own channel model, quantized
to 8 bits as in section III.B of the reference. They are kept in ``model/coefficients.json``, and
``model/gen_rtl_coeffs.py`` writes them as localparams into ``rtl/neq_coeffs.vh``, which is included inside the
module bodies. The JSON holds the same signed integers under the same names.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Localparam
     - Packing
   * - ``COEF_TAPS``
     - 12, which must equal ``TAPS``, checked at elaboration
   * - ``H1_SHIFT``, ``H1_BIAS_SHIFT``, ``H2_SHIFT``, ``H2_BIAS_SHIFT``
     - S1, S1B, S2, S2B
   * - ``H1_WEIGHT`` [12*COEF_TAPS*8-1:0]
     - neuron n, tap i at bits 8*(n*COEF_TAPS+i) +: 8
   * - ``H1_BIAS`` [12*8-1:0]
     - neuron n at 8*n +: 8
   * - ``H2_WEIGHT`` [8*12*8-1:0]
     - neuron m, input n at 8*(m*12+n) +: 8
   * - ``H2_BIAS`` [8*8-1:0]
     - neuron m at 8*m +: 8
   * - ``OUT_DEFAULT`` [72*14-1:0]
     - default weight of neuron j, input i at 14*(j*12+i) +: 14
   * - ``GEAR_EARLY_DEFAULT``, ``GEAR_LATE_DEFAULT``, ``GEAR_DD_DEFAULT``, ``LATE_START_DEFAULT``
     - reset values of the GEAR register and of the line configuration


Pipeline and latency
====================

A word sampled at edge n passes the registers below. Every lane has the same depth, and near lanes skip no bank.

.. list-table::
   :header-rows: 1
   :widths: 9 8 17 30 36

   * - Register
     - Edge
     - Place
     - Contents
     - Work before it
   * - T0
     - n
     - spine, west end
     - sampled word
     - input delay 385 ps
   * - T1
     - n+1
     - spine, beside each lane column
     - word n, one register a sample, and samples 44 to 47 of word n-1 (the tail)
     - wire from T0
   * - L0
     - n+2
     - lane, at its pins
     - window, reference, ``ctl_*``
     - wire to the lane, and for lane 7 samples 0 and 1 of word n+1 straight from T0
   * - L1
     - n+3
     - lane
     - hidden layer 1 carry-save vectors
     - constant-coefficient carry-save tree over 12 taps
   * - L2
     - n+4
     - lane
     - h1, 12 by 4 bits
     - carry-propagate add, bias, rounding, ReLU and clamp
   * - L3
     - n+5
     - lane
     - hidden layer 2 carry-save vectors
     - carry-save tree over 12 activations
   * - L4
     - n+6
     - lane
     - h2, 8 by 4 bits
     - carry-propagate add, bias, rounding, ReLU and clamp
   * - L5
     - n+7
     - lane
     - six carry-save rows a neuron
     - partial products of the 14-bit weights, which are read here, and the first carry-save levels
   * - L6
     - n+8
     - lane
     - (yacc + 128) >>> 8, 14 bits
     - last carry-save levels and a 22-bit carry-propagate add, the rounding constant folded into the tree
   * - L7
     - n+9
     - lane, at its pins
     - y, and for the pair of the slot the error scaled by the gear
     - saturation, decision, error
   * - S
     - n+10
     - spine
     - soft symbols and flags
     - wire toward the east edge
   * - OUT
     - n+11
     - spine, east end
     - ``sym_*``
     - output delay 435 ps

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Section
     - Cycles
     - Registers
   * - top, entry
     - 2
     - T0, T1
   * - lane
     - 8
     - L0 to L7
   * - top, exit
     - 2
     - S, OUT
   * - sample to soft symbol
     - 12
     - against the limit of 14

The 12 cycles rest on one path. Lane 7 needs samples 0 and 1 of the following word, which it takes from T0 at the
west end into its L0, about 500 um away, in one cycle (about 410 ps of repeated wire at SS, an estimate). If placed
timing cannot hold that path, a register is added to it and the latency becomes 13 cycles for every lane. The
``ctl_*`` inputs and ``win_ref`` are registered in ``neq_burst`` at edge n+1 so that they reach L0 with their
window. The testbench prints the latency as ``FIGURE latency_cycles`` and the sustained output rate as
``FIGURE symbols_per_cycle``.


Adaptation
==========

Each burst word p with its adapt flag set updates the 12 weights of neuron pair p mod 3 (neurons 0 and 1, then 2
and 3, then 4 and 5), so every one of the 72 weights updates every three words. The update uses the error and
inputs of word p and the weights that word p used, and it adds to the register's current value, so updates apply in
the order of p. The three gears (early preamble, late preamble, decision-directed) and LATE_START come from the line
configuration.

Let cycle c be the cycle that ends with the edge loading word p into L5.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - c
     - Weights read into the output-layer products of word p
   * - c+1
     - Rounded sum at L6
   * - c+2
     - y, decision and the error of the slot's two neurons, scaled by 2^(3 - gear[1:0]), at L7
   * - c+3
     - 24 products of the scaled error and the inputs, registered
   * - c+4
     - Shift right by 4*gear[3:2] + 2 with rounding, add and saturation, weight register written at the end of the
       cycle
   * - c+5
     - Word p+5 reads the new weight

Splitting the gear shift this way leaves a 4:1 select in the update cycle, and floor(2g / 2^gear) taken as these two
steps equals the specified rounding for all 16 gears. A weight used by word p is updated by the first word of its
pair's slot, which is p, p+1 or p+2. Its new value is therefore in use 5, 6 or 7 cycles after the use, which meets
the limit of 8 cycles. The controller counts p up to 4095 and holds it there, since p is only compared with P and
LATE_START, and a separate modulo-3 counter gives the slot.


Weight changeover
=================

The cycle table of the changeover is part of the lane's interface and is given in the interface specification,
section *Weight changeover*. The rows read from the SRAMs go straight into the weight registers, one row a cycle
from B+9 to B+12, so no staging registers are needed. Words 10 to 12 then use a partly loaded set, which does no
harm because no word adapts before word 16. Defaults are loaded at B+13, and B+14 and B+15 are spare. The
write-back reads the weight registers while they are stable, because the old period's last update is written at B+3
and no word adapts from B to B+15.

The next period's ``ctl_start`` can be captured at L0 by the edge that ends B+11, so the lane copies the period
fields at B and keeps the current ONU until B+13. A register access reaches the SRAM one cycle after it starts and
is held off only while it would meet the changeover's SRAM cycles B+4 to B+11, so it waits at most 8 cycles, and
back-to-back 16-word periods cannot starve it.

The kit's model of ``fakeram_256x128`` ORs on write, so the project simulates the macro with its own model, which
writes plainly. Read data is used only in the cycle after an enabled read. The SRAM
enables come from scan flip-flops, so ``scan_mode`` holds them low in the wrapper, and shifting leaves the SRAMs
untouched.


Burst controller
================

``neq_burst`` registers the map fields and the transfer. ``map_sync`` is used as it arrives and goes through one
gate into about 24 flip-flops, so that the pulse and the word it marks are sampled at the same edge. The head check
and the period decision work one word ahead of the control stage, which issues ``ctl_*`` at edge n+1 for word n, so
``map_ready`` can count a period start at the edge at which it is decided. The controller holds the four-entry queue, ``line_time``, the head check, the running period (kind, ONU, word count,
slot counter, and whether its ONU was locked at any time), the 64 valid and 64 lock bits, the dropped-entry counter
and the sticky status bits. The preamble reference is PRBS-31 advanced 96 steps a word by a fixed XOR network, with
its state loaded from the seed at the first word of a burst. The state and ``win_ref`` advance only on burst words
and have no reset, so ``win_ref`` is unknown until the first burst. The controller issues ``ctl_*`` and ``win_ref``
aligned with the windows at the lane pins and passes the flags to ``neq_txout`` aligned with the soft symbols. A
period always lasts at least 16 words, which the changeover above relies on.


Register port and crossing
==========================

The register file runs on ``fab_clk``. A CMD write captures the command fields, WDATA0 to WDATA3, SEED and GEAR into
hold registers, sets BUSY and toggles the request. The request toggle crosses to the line domain through
``neq_sync`` (two flip-flops), and the line-side executor in ``neq_cdc`` compares it with its served copy. The
executor runs one command at a time. It drives ``cfg_*`` of the selected lane for row commands and the burst
controller's command inputs for the others, holds the result, and toggles the acknowledge. The acknowledge returns
through ``neq_sync``, and the fabric side then clears BUSY and loads RDATA. Data crosses only while it is held
stable by its sender, so no data bit is synchronized.

Each domain's reset passes its own ``neq_rst_sync`` of two stages. The line domain's copy is held by a counter for
16 cycles after its synchronizer releases it. At the shortest pulse it spans 17 line edges (16.4 ns), over six
fabric cycles, so the fabric domain always sees it. The fabric reset lasts at least two fabric cycles (5 ns),
longer than five line cycles. The request toggle and the fabric reset cross into the line domain, and the
acknowledge toggle, a line-ready level and the line reset cross into the fabric domain, each through ``neq_sync``.

A reset of one domain never looks like a toggle. The line side accepts a command only while it is ready. Ready
falls during the line reset and while the line side sees the fabric reset. While it is low and no command is being
carried out, the acknowledge follows the request, so nothing is replayed. It follows only from eight line cycles
after ready fell, which is longer than two fabric cycles, so the fabric side sees ready low first. Ready rises again
only after eight quiet cycles with the fabric out of reset and the acknowledge unchanged, and only when the
acknowledge equals the request. A command accepted before a fabric reset is carried out, since a lane access is
not abandoned halfway, and the follow rule absorbs its acknowledge. The held command fields and data therefore have
no reset.

The fabric reset clears the request toggle, BUSY, DROPPED and RDATA. After it the fabric side trusts the ready level
only once it has seen it low, because the level seen first may predate the reset. When the fabric side sees the line
domain not ready with BUSY set, it clears BUSY and sets DROPPED, unless the acknowledge is seen in the same cycle,
which completes the command. Later acknowledge changes complete no command. A flag is set by the fabric reset and
when the fabric side sees the line domain go from ready to not ready, and it is cleared when the automatic CONFIG is
issued. While it is set and the line domain is ready and no command is pending, the fabric side issues CONFIG from
the current SEED and GEAR, which travel in bits 63:0 of the held data. LINE_RST is the line domain not ready or this
flag set. Since the fabric reset sets the flag, every order of resets, power-on included, ends with an automatic
CONFIG from the register file's values: after a fabric reset the line domain is trusted only once it has been seen
not ready and then ready, which it always shows, because the line side drops ready while it sees the fabric reset.
The flag is a register of the fabric domain and is set only from fabric-side signals that already cross through
``neq_sync`` (ready), so the flag adds no crossing. The EARLY bit is kept through the fabric reset and is cleared
while both domains are in reset.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Level
     - Unit
     - Job
   * - lane
     - ``neq_hidden1``
     - First hidden layer, the widest adder tree, built first
   * - lane
     - ``neq_hidden2``
     - Second hidden layer
   * - lane
     - ``neq_outlayer``
     - Output layer and weight registers
   * - lane
     - ``neq_lms``
     - Decision, error and gear-shift update
   * - lane
     - ``neq_wctl``
     - Load, write-back and register access of the weight store
   * - top
     - ``neq_window``
     - T0, T1 and the previous-word tail
   * - top
     - ``neq_burst``
     - Map queue, ``line_time``, periods, preamble reference, valid and lock bits, status
   * - top
     - ``neq_regs``
     - AHB-Lite register file
   * - top
     - ``neq_cdc``
     - Both halves of the command crossing, the line-side executor, the line configuration and the reset hold-offs
   * - top
     - ``neq_txout``
     - S and OUT banks for ``sym_data`` and the flags
   * - both
     - ``neq_sync``
     - Two-flip-flop synchronizer (``clk``, ``d``, ``q``)
   * - both
     - ``neq_rst_sync``
     - Reset synchronizer with a stretch parameter, synchronous active-low output
   * - both
     - ``neq_clkgate``
     - ``ICGx2_ASAP7_75t_L`` with ``SE`` on ``scan_en``
   * - lane
     - ``neq_wram``
     - One ``fakeram_256x128``

Every flip-flop resets synchronously, since the kit's scan flip-flops have no asynchronous reset. Data-path
registers have no reset.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Source
   * - ``line_clk``
     - 0.9645 ns
     - 30 ps
     - 8 ps
     - west edge, south end
   * - ``fab_clk``
     - 2.5 ns
     - 75 ps
     - 8 ps
     - north edge, middle
   * - both in ``shift``
     - 10 ns
     - as above
     - as above
     -

Timing is closed at SS, 0.63 V and 100 C with OCV, and hold also at FF. The line clock enters at the southwest
corner beside the front end, about 103 um below the spine. A short stack of rows in the corner holds the entry buffer beside
the pin, so that the pin's outside driver sees only that buffer. The trunk runs north in the west channel to the
spine's middle and east along it to the spine's centre, where an H-tree splits it to the four columns, so every
column's path has the same wire and the same buffers and the columns stay balanced at every corner and with any
estimate of the wires. The trunk is on M5 and M7 north and south and on M6 east and west, on wide wires of five times the
minimum width (0.12 um on M5, 0.16 um on M6 and M7), since the deck allows no even multiple of the
minimum width and the router's width tables allow nothing between the minimum and these. At SS a strong buffer costs as much as 180 um of that wire, so a stretch gets a repeater only beyond it, and the
trunk's buffers and taps are SLVT. The last branch of each pair of columns drives, for each column, a tap for the
clock pins of its two lanes, which sit at the middle of their spine edges, and a tap that roots the tree of the
column's top registers. The burst map's registers by the north pins get a tree of their own, fed through a buffer
beside the nearest column's tap. The top's registers are balanced to the mean arrival at the lane registers, which
the lane's build writes beside its timing view. The delay buffers of that balancing are LVT.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Line clock insertion
     - Budget
   * - port to lane clock pins
     - 340 ps
   * - lane clock pin to registers
     - 220 ps
   * - reserve
     - 35 ps
   * - total, the specification's limit
     - 595 ps

Skew is at most 100 ps. Insertion and skew are measured flat over all registers of both levels by the project's
script, with the late derate. In release run 1 the lane registers arrive in 535 to 573 ps at SS and the top's in
538 to 612 ps, so insertion misses the limit by 17 ps at one far sink of the top (which the clock tree stage has
since moved to a nearer leaf buffer), and skew (77.1 ps) meets it. The routed trunk is slower than its estimate,
so the port to the lane clock pins takes about 410 ps against the 340 ps budgeted, and the lane takes 124 to 168 ps
against 220. Clock gates are LVT of drive 2 or more, and SLVT clock buffers may be
used within the SLVT share. The fabric clock reaches only the register file and the fabric half of ``neq_cdc``,
which sit in the spine below the north pins. The SDC drives inputs with ``BUFx2_ASAP7_75t_R`` and loads outputs with
4 fF, since the neighbours are on-chip blocks. The constraints treat the two clocks as asynchronous, and the only
paths between them are the synchronizer inputs and the held data, which are bounded by a maximum delay of one period
of the capturing clock (0.9645 ns into the line domain, 2.5 ns into the fabric domain).


Reset, scan and clock gating
============================

Full scan covers both levels. Chains stay in one clock domain, end on no synchronizer's first stage and hold at most
2,500 flip-flops. Each lane's two chains come out to top ports unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Top chain
     - Flip-flops
     - Length
   * - 2k, 2k+1
     - chains 0 and 1 of lane k
     - about 1,660 each, from the 3,319 flip-flops of the first synthesis
   * - 16, 17
     - top, ``line_clk``
     - at most 2,500
   * - 18
     - top, ``fab_clk``
     - at most 2,500

Synthesis maps to plain flip-flops. The flow swaps them for ``SDFHx1`` after floorplanning and stitches the chains
by location after global placement. The kit's scan flip-flop has only an inverted output, so data is inverted at
every link of a chain, and the scan shift simulation expects that.

Each lane has 10 clock gates on its weight registers. Each gated segment lies within one neuron pair and one SRAM
row, so a row load and a pair update both write whole segments, and a segment's gate opens for a load of its row,
an update of its pair or a load of the defaults, which includes every edge of the line reset. The register file has
7 gates (SEED, GEAR, CMD and WDATA0 to WDATA3), which also open during the fabric reset. Their test enable is
``scan_en``, which opens every gate during shift. ``scan_mode`` holds the SRAM enables low, and at the top it opens
the AND gates through which the lanes' chains reach ``scan_out[15:0]``, so that in functional mode those outputs
are 0.


RTL freeze
==========

The RTL of both levels is frozen at commit ``a9e1b87``. Its last change gates the lanes' scan outputs with
``scan_mode``, after the top's global route showed a functional path of 200 ps too long from a far lane's chain to
the north edge. From that commit on, an RTL change needs a reason from a report, a review or a failing test.


Floorplan
=========

The outline is about 2.5:1. The lanes stand in two rows of four along a horizontal spine, with lane 2c in the south
row and lane 2c+1 in the north row of column c, counted from the west. The south row is placed R0 with its pins up
and the north row MX with its pins down, so every lane faces the spine.

Main sizes
----------

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Item
     - Figure
     - Derivation
   * - lane core height
     - 97.74 um, 362 rows
     - The lane stands taller than its macros (84.00 um), so that at 2.5:1 the spine, and not the lane, gives
       way. 357 rows is the least that keeps the die within its area goal of 160,000 um2 (a spine of at most
       about 43.5 um), and 362 rows leaves room for the spine's buses. The rows above the macros are ordinary rows.
   * - lane standard cells
     - 5,451 um2 with the scan swap
     - 48,982 cells with the two macros, 3,319 of them flip-flops, in the synthesis of the 12-tap lane (release
       run 1), counted with ``SDFHx1`` in place of every plain flip-flop.
   * - lane width
     - 143.316 um
     - The floorplan script sizes the rows so that cells and taps fill 52% of the rows outside the macro halos:
       5,494 um2 over 10,564 um2 (52.01%). The macros stand on the core's south edge, and their halos take 319
       rows beside them, so the core is 141.156 um wide, with a margin of 1.08 um on each side.
   * - channels
     - 10 um
     - between columns and at the west and east edges, 6 um at the north and south edges, at most 12 um
   * - die width
     - 623.268 um
     - 4 lanes of 143.316 um and 5 channels of about 10 um, each lane placed on the 0.144 um grid of the M3 and
       M5 tracks
   * - spine
     - 37.80 um
     - the height left for 2.5:1, which is 623.268 / 2.5 less two lanes of 99.90 um and two edge channels of
       6 um, rounded up to whole pairs of rows. It holds 124 rows of the top's cells. The die is 623.268 by
       249.60 um (2.497:1, 155,568 um2).

These figures are those of the reshaped floorplan's first run. The lane is about 75% above the 28,000 cells and
4,400 um2 that the plan estimated. The estimate counted the registers and the constant-coefficient trees of the
hidden layers but under-counted the output layer, whose 72 products of a variable 14-bit weight and its input, with
their carry-save trees, dominate the lane. The window length hardly matters (50,724 cells at 16 taps).

The first full pass kept the lane at its macros' height (86.40 um with its margin), so 2.5:1 left a spine of
99.36 um holding 1,961 um2 of the top's cells, 2.8% of its area, in a die of 710.1 by 284.2 um (201,782 um2).

Starting utilization is the standard cells after the scan swap, with taps, over the rows outside the macro halos,
at the start of placement. The project's floorplan script reports it, since the sign-off figure counts the macros.

The spine holds the top's cells, its repeaters and the clock trunk, and carries the east-west buses on M2, M4 and
M6. At its middle it carries about 800 east-west nets (the 288 samples and lane 7's two samples, the soft symbols
of columns 0 and 1, the ``cfg_*`` fields and write data, the read data of four lanes, the reference codes of
columns 2 and 3, and the shared ``ctl_*``). M2 has six signal tracks in a 0.27 um row (about 22 a micrometre), M4
one every 0.048 um and M6 one every 0.064 um, about 59 tracks a micrometre together, so the buses need about 27 um
at half the tracks. The 37.8 um spine leaves about 10.8 um for the top's cells, the clock trunk and the supply
vias. Global routing of the reshaped top decides whether that holds.

Lane
----

Inside a lane, macro 0 stands at the west edge in orientation MY and macro 1 at the east edge in R0, both on the
south edge, so both pin edges face the logic between them and 43 rows run the whole width above them. All lane
signal pins lie on the edge that faces the spine, in data order, on M5 and M3, with the clock pin at the middle.
The 320 pins (72 of them the window) share the 137.2 um of that edge between the halos at its ends, about 0.43 um
a pin over two layers, so pins do not set the lane width.

Top pins
--------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Edge
     - Ports
     - Placement
   * - west
     - ``smp_data`` (288), ``line_clk``, ``line_rst_n``
     - samples on M4 and M6 centred on the spine, ``line_clk`` (M6) and ``line_rst_n`` (M4) at the southwest corner, 3 and 4 um above the south edge
   * - east
     - ``sym_data`` (288), ``sym_valid``, ``sym_first``, ``sym_train``
     - M4 and M6, centred on the spine
   * - north
     - ``map_*`` (37), ``ahb_*`` (86), ``fab_clk``, ``fab_rst_n``, scan (40)
     - around the middle, reaching the spine through the channel between columns 1 and 2

At minimum pitch the 288 west pins take 6.9 um on M4 and 9.2 um on M6, which leaves room for wider spacing within
the spine height. The 165 north pins cross the 10 um channel to the spine, which has about 277 tracks on M3 and
208 on M5.

The burst map's 36 inputs are budgeted from the mean clock arrival, which flat over both levels lies later than
at the top alone, so their wire down the channel must not be left to the port's outside driver. Thirteen rows of
50 um in the north edge channel, centred on the middle channel, hold their input buffers (``BUFx12f``) beside
the pins, so that each buffer drives the channel's 108 um itself. The rows have their own taps and the top
grid's rails.

The rows and their rails are made with the floorplan, but the rows leave the database for global placement,
which keeps to the core. Placement brings them back once the ports have their buffers, with a tap at each end and
every 25 um, and fixes each map input's buffer on the free site nearest its pin, so that placement and every later
stage time the map inputs from the same buffers. In pass 11b (see the stage margins below) the 36 buffers
took the top eight rows between x = 307.85 and 316.60 um, each within 1.5 um of its pin's x. A blockage keeps
the other north ports' buffers out of the rows while placement legalizes, so those stay in the spine. Later
repairs place cells in the rows too: in the final top of pass 7a (``runs/neq_top-route-6.rst``) the rows held the
36 input buffers, 60 other buffers and 11 hold cells besides taps, decaps and fill.

Routing and power
-----------------

The lanes route signals on M2 to M6 and carry their supply straps on M5 and M6, which are the lane's supply pins.
M1 carries only the cell pins and rails. The top routes signals on M2 to M7, and over the lanes only M7, so every east-west top net stays in the spine. The top's grid uses M8
and M9 and joins the lanes' M6 through M7. The top is fed from flip-chip bumps at a 50 um pitch for each rail,
under 16 um pads, in rows every 25 um that alternate between the rails, as many as the die's height holds and
centred on it: five of each on the 249.6 um die, two of each over every lane. M7 straps (0.544 um, every 5.4 um a
rail) cross the whole die and the lanes' M6 straps. M8 straps cover the die as well, over the spine from the
core's grid and over each lane from the lanes' own grid: 2 um wide, every 6.25 um a rail. Each bump sits on three
2 um M9 straps 6 um apart, and the bump columns are centred on the die. M8 and M9 read 0.4 ohm a square, so every
lane needs M8 over it: fed from the spine's M8 alone, a lane's 53 mA ran along 90 um of M7 and the top's second
pass dropped 22% of the supply. The third pass, with M7 every 10.8 um, M8 every 12.5 um, two M9 straps a bump and
bump rows counted from the die's origin, dropped 3.31% (VDD) and 2.80% (VSS). Its losses by layer were M8 1.9 mW,
M9 1.0 mW and M7 0.8 mW, so the mesh was made denser on all three.

The static IR drop limit of 3% per rail is shared out as 1% in the lane (7 mV of the 0.7 V supply at which
sign-off judges the drop) and 2% at the top (14 mV), since the drops of the two levels add. Each SRAM counts 5 mW.


Flow and stage margins
======================

The flow is Yosys and OpenROAD Tcl, one script per stage, each saving a database, driven by make. A set-up script
writes the cell lists and Liberty sets from the installed kit at build time, removing and never adding, so the
kit's DRC and LVS decks apply unchanged. LVT is the base flavour for flip-flops, the trunk, taps and tree buffers are SLVT, and SLVT is
kept under 28% of cells.

The per-layer R and C used before routing are fitted to the extraction of this block. On the 500 worst setup
endpoints the post-global-route path delay must lie within 5% of the routed, extracted figure, with a mean error
within 2%.

Placement, clock tree, global route and detailed route each carry a setup margin in the flow settings. A stage's
margin stands for what its timing view does not yet see: the clock tree and routing detours at placement, the
routing at clock tree, the detailed-route detours and coupling at global route, and the difference to sign-off
extraction at detailed route. Each margin is set from that reason and written beside it. Placement sees less than
the clock tree stage, so its margin is never smaller than the clock tree's, and no margin is lowered to meet the
check. The stage's worst slack less its margin must lie within 50 ps of the final extracted worst slack. The
project's check (``make neq_lane-stage-margins``, likewise for the top) reads each stage's summary and the final one.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Stage
     - Margin
     - What it stands for
   * - placement
     - 20 ps
     - the clock tree's skew and the routing detours
   * - clock tree
     - 15 ps
     - the routing detours
   * - global route
     - 25 ps
     - the detailed router's detours and coupling (the lane's extraction read 21 ps below global route)
   * - detailed route
     - 5 ps
     - the difference between the flow's extraction and sign-off's

The table below gives each stage's worst setup slack at SS less its margin. Release run 10 (commit ``7eaa2c5``)
ran with 10 ps at placement. Its figures are the flow's own extraction, and sign-off read +15.9 ps on the lane
and +8.5 ps on the top. The last two columns are two passes of the top from one floorplan of commit ``781c9d1``,
on views of that commit's lane written from its detailed route, since that build stopped in the lane's ECO.
Pass 11a ran the flow of that commit, which moves the map's input buffers to the mouth rows at the clock tree
stage, with 10 ps at placement. Pass 11b fixes them there at placement and ran with 20 ps. Neither pass was
routed in detail, so neither has a final slack of its own.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Stage
     - Lane, release run 10
     - Top, release run 10
     - Top, pass 11a
     - Top, pass 11b
   * - placement
     - -4.3 ps
     - -33.0 ps
     - -18.0 ps
     - -3.4 ps
   * - clock tree
     - +1.8 ps
     - +3.3 ps
     - +2.1 ps
     - +2.1 ps
   * - global route
     - +0.3 ps
     - +1.0 ps
     - -5.0 ps
     - +2.1 ps
   * - detailed route
     - -24.2 ps
     - -5.9 ps
     - not run
     - not run
   * - final, extracted
     - +15.9 ps
     - +6.8 ps
     - not run
     - not run

In release run 10 every stage of both levels lies within 50 ps of its final slack, the furthest being the lane's
detailed route (40.1 ps below it) and the top's placement (39.8 ps below). The top's placement then timed the
burst map's inputs from buffers in the spine, and pass 11a shows the cause: its worst path runs from
``map_sync``, whose port driver takes 96.8 ps over the channel's wire to a ``BUFx4f`` in the spine (176 ps of
slew there), into ``u_burst.queue_entry[78]`` at -8.0 ps. In pass 11b the same input reaches its buffer
at the mouth in 9.9 ps, the worst path from a map input has +27.9 ps, and the placement's worst path is
``u_burst.prbs_state[11]`` at +16.6 ps. Against release run 10's final slack of the top, pass 11b's stages
stand 10.2 ps (placement), 4.7 ps (clock tree) and 4.7 ps (global route) below it. The lane has not run at 20 ps
since release run 7, where its placement stood 7.7 ps below its final slack.
At the top the ECO routes every net again and repairs hold and slew only, since a setup repair before that new
route was undone by it (release run 3 lost 118 ps after that repair).
