=========================
Toliman-NEQ design review
=========================

The plan was reviewed against the requirements before design work began, and again later, and every fault shown
with a failing case was fixed in the plan and the specification.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 31 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A burst with no successor entry stayed open for thousands of words, sent noise with ``sym_valid`` high,
       adapted on it and wrote the result back.
     - high
     - An entry with preamble length 0 starts an idle period that ends the burst with its write-back.
     - ``+test=map``
   * - DR-2
     - An entry reaching the queue head after its start matched only after a 65,536-word wrap and stalled every
       entry behind it.
     - high
     - Starts are compared by modular difference, and late, far and close entries are dropped, counted and
       flagged.
     - ``+test=map``
   * - DR-3
     - The word time had no relation to the MAC's, so a reset shifted every start and the preamble reference.
     - high
     - ``map_sync`` sets the word time, and ``map_ready`` stays low after a line reset until it has been accepted.
     - ``+test=sync``
   * - DR-4
     - A reset of one domain made the command handshake replay the last SRAM write or take a cleared toggle as a
       new command.
     - high
     - Each receiver takes the sender's toggle as served during the other domain's reset and hold-off, and the
       surviving side clears BUSY and sets DROPPED, unless the acknowledge is seen in the cycle in which the
       reset is seen, which completes the command.
     - ``+test=reset_command``
   * - DR-5
     - A zero-wait ERROR could not cancel the next address phase.
     - high
     - OKAY takes no wait state, ERROR takes two cycles.
     - ``+test=ahb`` (its protocol checker runs in every run)
   * - DR-6
     - A write whose address phase came while the fabric reset was still synchronized was lost with OKAY.
     - high
     - Such a transfer ends with ERROR, and STATUS.EARLY survives the fabric reset.
     - ``+test=ahb``, ``+test=sync``
   * - DR-7
     - 32-bit writes merged into rows of one valid bit per ONU, spreading unknown bits and marking an ONU valid
       before all lanes were written.
     - medium
     - Rows are written whole from four staged words, and only a write-back or a command sets the valid bit.
     - ``+test=valid``
   * - DR-8
     - A register command released at a burst start met the lane's load reads.
     - medium
     - ``neq_wctl`` serves the changeover first and holds the ``cfg_*`` access until the SRAMs are free.
     - ``+test=changeover``
   * - DR-9
     - The 12-cycle latency needed lane 7 to take the next word's first samples from T0, a path the plan did not
       state.
     - medium
     - The path and its budget are stated, with 13 cycles for every lane as the fallback.
     - ``+test=workload`` (``FIGURE latency_cycles``), and the T0 to lane 7 path in the top's placement path
       report
   * - DR-10
     - The named registers and adders leave too little area for the other cells, so the lane started at 61% or
       the outline grew to 2.78:1.
     - high
     - The lane keeps 84.24 um of height and takes its width from synthesis at 52%, and the spine sets 2.5:1.
       OR-2 later set the lane at 362 rows, still at 52%, so that the spine gives way.
     - lane synthesis (48,941 cells), lane floorplan run (52.0%, 172.48 um), top floorplan run (2.499:1)
   * - DR-11
     - The base of the 52% starting utilization was undefined and read anywhere from 52% to 66.8%.
     - medium
     - Starting utilization is post-scan standard cells with taps over the rows outside the halos, reported by
       the floorplan script.
     - floorplan check script on the placed lane
   * - DR-12
     - The 595 ps insertion limit left no room for the lane tree, putting gated registers at 605 to 670 ps
       (estimate).
     - medium
     - 340 ps to the lane pins, 220 ps in the lane, 35 ps reserve, LVT clock gates of drive 2 or more, SLVT clock
       buffers allowed.
     - flat clock check (the top's second routed pass misses it: 692.8 ps, see the sign-off's pending list)
   * - DR-13
     - With staging and a load step in the 16-word guard, the first burst word met a half-loaded weight set.
     - medium
     - The changeover runs in the first 16 words of the new period. Rows go straight into the weight registers at
       B+9 to B+12, defaults at B+13, and B+14 and B+15 are spare before adaptation starts at word 16.
     - ``+test=changeover``
   * - R2-1
     - A dropped idle marker left ONU 5's burst running on noise for hundreds of updates per weight, and the
       result was written back as valid.
     - high
     - A dropped entry becomes a cancel marker that ends the running burst without write-back and starts an idle
       period. A cancel marker waiting at the head survives ``map_sync`` and falls due at once.
     - ``+test=map``, ``+test=valid``, and ``+test=sync`` for the marker that outlives ``map_sync``
   * - R2-2
     - After a line reset alone the line domain trained against the default seed and gears while the register
       file still held the programmed ones.
     - high
     - The fabric side sends CONFIG by itself after a line reset alone, and ``map_ready`` stays low until a
       CONFIG has arrived since the line reset. Up to release 1.1 software sent it after power-on (see HR-6).
     - ``+test=sync``
   * - R2-3
     - After ``map_sync`` a queued entry for an old start blocked the queue for 19.4 us, and the word that the
       pulse marks was undefined.
     - high
     - ``map_sync`` discards the queue, the word sampled with the pulse is word 0, and an entry transferred with
       the pulse uses the new time.
     - ``+test=sync``
   * - R2-4
     - A single ``map_sync`` sent right after the line reset fell inside the synchronizer delay, and ``map_ready``
       never rose.
     - high
     - The pulse is accepted from 18 cycles after ``line_rst_n`` rises, and the MAC repeats it at most every 64
       words until ``map_ready`` is 1.
     - ``+test=sync``
   * - R2-5
     - A two-cycle line reset could fall between two fabric edges, leaving BUSY set for ever.
     - high
     - The line domain's reset is stretched to 16 line cycles after release.
     - ``+test=sync``
   * - R2-6
     - A write-back between software's row writes left an ONU with a weight set that nobody trained.
     - medium
     - A LOCK command makes the ONU's bursts start from the defaults until SET_VALID, and a burst during which the
       ONU was locked at any time is not written back.
     - ``+test=valid``
   * - R3-1
     - With rows in the spine alone, the clock pin at the die's corner reached its first buffer over 92 um of
       wire from the pin's outside driver (93 ps), and registers reached 600 ps against 595.
     - high
     - A short stack of rows in the corner holds the entry buffer beside the pin. Moving the pin up to the spine
       would have left the specification's corner.
     - top clock tree run (trunk report), flat insertion check
   * - R3-2
     - A linear trunk balanced near columns with delay buffers. Global route estimates the wide trunk at the
       normal width, so the far column fell 320 ps behind and the T1 tail to lane 0 missed setup by 110 ps.
     - high
     - An H-tree from the spine's centre gives every column the same wire and buffers.
     - top clock tree and global route runs, flat insertion check
   * - R3-3
     - The soft symbols' 435 ps output budget seemed to leave the output bank at 560 ps of insertion too little
       time.
     - none
     - No change. Port budgets count from the mean clock arrival at the port registers, which the output bank
       shares.
     - sign-off port budgets at the top
   * - R3-4
     - A 5% late derate on 560 ps of insertion takes 28 ps of the 35 ps reserve, and the plan did not say whether
       the limit is derated.
     - medium
     - Insertion is measured with the derate, as sign-off times the clock paths, and the budget is measured
       from the routed runs.
     - flat insertion check
   * - OR-1
     - Bump rows counted from the die's origin fit only four VDD rows into a die under 257 um high, so the
       smaller outline had 48 VDD bumps against 70 and about 10.3 mA a bump, with every lane still drawing
       37 mW.
     - high
     - Bump rows are placed from the die height, every 25 um alternately for each rail, five of each on a
       249.6 um die and two of each over every lane, and the mesh over the lanes is made denser (M7 every
       5.4 um, M8 every 6.25 um, three M9 straps under each bump).
     - sign-off's IR check on the reshaped top, with the drop map: release run 1, 1.339% on VDD and 0.900% on
       VSS against 2% (``runs/neq_top-drop-release-1.png``)
   * - OR-2
     - An area goal of 165,000 um2 admitted a lane of 351 rows with a spine 13 um taller than its buses and
       cells need.
     - medium
     - The goal is 160,000 um2, which needs lanes of 357 rows or more (a spine of at most about 43.5 um).
       The lane stands 362 rows high.
     - sign-off's goal check, floorplan check (rows, die area, spine): release run 1, 155,568 um2 against
       160,000, all floorplan targets met
   * - OR-3
     - The spine's track count took M2 at one track every 0.036 um, which overstated its room for buses.
     - low
     - M2 has six signal tracks in a 0.27 um row, so M2, M4 and M6 give about 59 tracks per um and the 800
       nets at the spine's middle need about 27 um at half the tracks. Global-route congestion on the chosen
       outline decides the row count.
     - the top's global-route overflow and congestion on the reshaped floorplan: release run 1, no overflow on
       any layer, M2 at 20.4% and M4 at 23.0% of the die's derated tracks (the lanes' area included)
   * - HR-6
     - A fabric reset that met a line reset, or came before the automatic CONFIG of a line reset, left the line
       domain without a configuration. ``map_ready`` stayed 0 until software sent CONFIG, and software could not
       tell from the fabric side that this had happened, so a port stopped taking bursts without an error.
     - high
     - The fabric reset leaves a CONFIG owed, so every order of resets, power-on included, ends with an automatic
       CONFIG from the register file's SEED and GEAR. Made as a functional ECO on release 1.1's routed top.
     - ``+test=power_on,line_alone,fabric_alone``, ``+test=line_first_line_last,line_first_fabric_last,``
       ``fabric_first_line_last,fabric_first_fabric_last``, ``+test=fabric_in_config,line_in_config`` (each
       failing on release 1.1's RTL); sign-off's frozen, equivalence and rtl checks on the ECO
   * - HR-9
     - The held-route session held the clock trunk's paths but not its patches, and the trunk check read only
       the first part of each wire's raw stream, so an ECO that must keep every other wire could not promise it.
     - low
     - A held net keeps its patches as boxes of their own, decoded from the wire, and the check compares each
       wire's whole raw stream. The ECO's route holds every net that it does not change.
     - the ECO's route rounds (every held net compared after the route) and its report of nets routed and wire
       changed by layer (``runs/eco-1.rst``)
