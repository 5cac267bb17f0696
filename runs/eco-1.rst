==================================================
ECO 1: automatic CONFIG after every order of resets
==================================================

Release 1.1 left the line domain without a configuration when a fabric reset met a line reset or came before the
automatic CONFIG of a line reset, and ``map_ready`` then stayed 0 until software sent CONFIG. ECO 1 makes the
fabric reset leave a CONFIG owed, so that every order of resets, power-on included, ends with an automatic CONFIG
from the register file's SEED and GEAR (interface specification, *Configuration after a reset* and *When both
resets meet*). The change is one register's reset value in ``neq_cdc``: the flag that owes the line domain a
CONFIG (``resend``) resets to 1. No signal crosses between the domains that did not before. It was made on
release 1.1's routed top, and the lane is release 1.1's.

ECO run 1 was made in one working checkout, not a fresh clone, with one build folder:

- ``make base`` and ``make eco1`` at commit ``e21ce93`` less its last edits (the base, then the ECO);
- ``make signoff THREADS=8`` at ``e21ce93``, which built the ECO again after an edit of its cone script, and
  stopped before sign-off on an unset variable of the driver;
- ``make signoff THREADS=8`` at ``d5b381d``, with local changes to this record, the README and the patch script
  (an unused count and an error text, committed in ``f4d1c71``). The ECO was built a third time because of that
  edit, and sign-off and the own checks ran on that build.

All three builds of the ECO gave the same 33 results (the base's lane, the top's synthesis, patch, rounds and final
files; ``make compare-builds`` against the hashes written after the first).

Bench
=====

Nine new cases, in three runs of the top's bench: each reset alone, the four overlaps (line or fabric first, line
or fabric last), a fabric reset and a line reset during the automatic CONFIG, and power-on. Each reset hits a
running burst with entries queued and register traffic. In the first cycle out of reset each case makes a register
access and offers a map entry, STATUS is read in every fabric cycle through the automatic CONFIG, the cycle at
which ``map_ready`` rises is held between the CONFIG's issue and its completion, READ_STATUS bit 20 is checked,
and later bursts must train with the expected SEED and GEAR, which differ from the configuration before the reset.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Bench
     - Runs
     - Changed RTL
     - Release 1.1's RTL
   * - existing seven runs (regenerated from the changed model)
     - 7
     - pass
     - fail, ``map_ready never rose after a line reset``
   * - the nine reset cases
     - 3
     - pass
     - fail, every case
   * - simulation time of all runs
     -
     - 12.96 s
     - 14.70 s

On release 1.1's RTL, power-on and the four overlaps fail with ``STATUS 0 after 8`` or ``STATUS 4 after c`` (LINE_RST
fell without BUSY, so no automatic CONFIG) and ``map_ready never rose after a line reset``; the fabric reset alone
and the fabric reset during the CONFIG also fail on the soft symbols, since the line domain kept its old
configuration; the line reset during the CONFIG fails on STATUS. The existing runs fail there too, because the model's
start-up no longer sends CONFIG from software. The line reset alone behaves the same in both releases; that case
fails on release 1.1 only in its power-on.

Sign-off's function groups on the changed RTL: top design, bench (10 runs), coverage and mutants passed, and the
lane's design, bench (7 runs), coverage and mutants passed. The top's mutant draw holds one mutant in the logic of
``resend`` (number 90, the constant of its clear, caught by ``+test=ahb``); the inversion of its reset constant is
release 1.1's RTL itself, which every run fails. The one top survivor is number 94 (``!busy`` stuck at 1 in the
automatic CONFIG's guard), listed as unreachable since ``runs/mutants-1.rst``: BUSY is 0 after a fabric reset as
before, so the argument there still holds.

Base
====

``make base`` unpacked commit ``098344d`` from the repository's history into ``build/base/`` and ran its own make
at 8 threads (1 hour 53 minutes on this machine, beside other work). All 36 stage results of both levels equal
``runs/release-13.hashes``:

.. code-block:: text

   neq_top/final.gds            same     a0308d5447f5d4d5 a0308d5447f5d4d5
   PASS: all 36 results are the same

Patch
=====

The changed RTL was synthesised with the base's script and settings (8,089 cells against the base's 8,097, names
of most gates shifted by ABC). ``scripts/eco_cones.py`` compared all 6,884 register inputs, outputs and macro inputs
of the two netlists over 4,096 random patterns:

.. code-block:: text

   endpoints compared: 6884, 4096 random patterns
   changed: register u_cdc.resend$_DFF_P_ D
   registers added: 0, removed: 0
   cone cells to copy: 2

The new cone of ``resend`` has 17 cells. All but two drive nets whose function the layout already has under the
base netlist's name and driver, so two cells were copied and the two gates of the old cone that then drove nothing
were removed:

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Change
     - Cell
     - Place
   * - added
     - ``eco1_11794_`` NOR2xp67
     - (312.012, 127.440) um, in fill
   * - added
     - ``eco1_12168_`` OAI221xp5
     - (311.688, 125.550) um, in fill
   * - removed
     - ``_12192_`` OAI21xp5
     - its sites filled again
   * - removed
     - ``_12193_`` O2A1O1Ixp5
     - its sites filled again

No cell was resized or moved. Two fill cells were taken out under the new cells, and the gaps left by them and the
removed gates took 8 fill cells named after the ECO. The farthest load of a new cell is 2.02 um away. No register
was added, so no flop joined a scan chain or a clock leaf, and the clock tree is the base's.

The first trial copied the whole cone, 17 cells packed against their neighbours next to the fabric domain's
registers, with 37 nets to route. With every other net held, its route kept 10 to 27 shorts through 45 iterations,
between the rerouted nets and held wires over the pins of the dense rows, and was stopped. Reading the nets that the
layout already has cut the patch to 2 cells and 11 nets, and each new cell now keeps 4 sites from any other cell.

Route and repair
================

.. code-block:: text

   11 nets to route, 14008 nets held
   14008 nets held as special nets, 313915 shapes
   11 routed nets copied, each equal to the route's
   0 router violations left, 14008 held nets unchanged

The held route went from 53 violations after its first pass to 0 after its ninth iteration (122 to 152 s). Every held net's raw stream and shapes were the
same after the route, the clock trunk's included, and its patches were held as boxes of their own. Release run 13's
top holds 21,909 patches in all. Nets routed again: the two new nets, and nine nets that gained or lost a pin
(``_00025_``, ``_00026_``, ``_03428_``, ``_03851_``, ``_03903_``, ``_05189_``, ``_05191_``, ``net11802``,
``net11941``). Two nets went with the removed gates (``_03000_``, ``_03733_``). Wire of those nets by layer, from
``final_eco1.rpt``:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - Before (um)
     - After (um)
     - Whole top before (um)
     - Whole top after (um)
   * - M2
     - 21.72
     - 23.32
     - 142,549.04
     - 142,550.64
   * - M3
     - 42.41
     - 41.48
     - 69,290.96
     - 69,290.04
   * - M4
     - 22.22
     - 13.97
     - 140,883.93
     - 140,875.67
   * - M5
     - 18.26
     - 11.25
     - 20,199.36
     - 20,192.36
   * - M6
     - 0.25
     - 10.24
     - 40,693.95
     - 40,703.94
   * - M7
     - 3.04
     - 14.37
     - 158.82
     - 170.14
   * - vias
     - 243
     - 287
     - 158,428
     - 158,472

The repair round found no hold or setup violation within its margins (hold 9.9 ps, setup 5.0 ps, capped at the
base's own worst slack) and added no cell, so the fix round had no net to route.

Timing
======

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Flow's extraction
     - Base
     - After the ECO
     - New cells' paths
   * - SS setup (ps)
     - +15.9
     - +15.9
     - +913.6
   * - FF hold (ps)
     - +9.9
     - +9.9
     - +20.2

The new cells' paths end at ``u_cdc.resend``, a register of the 400 MHz fabric clock.

GDS
===

``make eco1-gds-diff`` (``scripts/gds_diff.py``) on the base's and the ECO's final GDS of the top:

.. code-block:: text

   layer         number kind       base    other  only base  only other
   M2              20/0 shapes    55038    55050         71          83  differs
   M3              30/0 shapes    56150    56153         89          92  differs
   M4              40/0 shapes    20613    20628         31          46  differs
   M5              50/0 shapes    29791    29808          9          26  differs
   M6              60/0 shapes    23022    23035          3          16  differs
   M7              70/0 shapes      825      828          1           4  differs
   placements in neq_top: base 339756, other 339806, added 207, removed 157
   cells below neq_top: 167 in both, 0 changed, 0 only in base, 0 only in other
   PASS: GDS DIFF: 6 layers differ (M2 154 shapes, M3 181, M4 77, M5 35, M6 19, M7 5), 207 placements added, 157 removed, 0 cells changed

Only the top's signal layers M2 to M7 differ. The placements added and removed are the two cells, the fill and the
vias, which this flow streams as cells of their own. Both scripts were seen to fail on bad input: the GDS
comparison with M2 and M3 alone expected (``FAIL: ... not expected on M4, M5, M6, M7``), on a file that is not GDS
and on the other inputs that its tests list; the cone comparison on two equal netlists (``FAIL: no register or
output differs between the netlists``), a truncated netlist and a missing file.

``runs/eco-1-region.png`` shows the region, with the two new cells and the eleven routed nets highlighted.

Sign-off
========

``make signoff THREADS=8`` at ``d5b381d`` with the local changes named above, sign-off on 8 cores:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - lane
     - SIGNOFF PASS, 27 checks (680 s); the lane is release 1.1's
   * - top
     - SIGNOFF PASS, 30 checks (2,265 s): frozen (7 of 7, with the two removed gates as its one exception),
       equivalence against the changed RTL's synthesis, rtl, mutants; setup +11.8 ps at SS, hold +9.9 ps at FF
       (release 1.1: +10.1 ps), worst hold path ``u_cdc.line_was_up`` to ``u_cdc.held_opcode[0]``; cells added
       2, removed 2, nets rerouted 13 by sign-off's count; power 308.74 mW, IR drop 1.340%, clock skew 46.6 ps,
       wire 411,031.5 um

Sign-off counts 13 rerouted nets where the flow's report counts 11 routed and 2 removed. The own checks had
finished stage_hashes (33 results), gds_diff, scan_lane, scan_top (19 chains, 28,815 flops) and four_state, each
passing, when the machine was shut down; the other twelve (lms_loop, the four flat timing checks, flat clock, RC
correlation, stage margins, SLVT share and floorplan at each level) have no result from this run. Release
run 14 and its repeat ran them all on clean builds of commit ``134fb9e`` (``release-14.rst``).

Not checked or open
===================

- Equal simulated values are not a proof that a register's function is unchanged. Sign-off's equivalence check
  proves the final netlist against the new synthesis.
- The patch script refuses a change that adds a register. Joining a new flop to the nearest scan chain and clock
  leaf is not written, since this change needs none.
- In the line reset during the automatic CONFIG, a second reset that starts at line edge r+27 makes the fabric side
  issue the CONFIG in the cycle in which it sees the line domain not ready, so LINE_RST never falls while BUSY
  rises. The bench case starts its second reset at r+31, inside the window that its crossing depths give.
- The fabric reset during the automatic CONFIG never drops the first CONFIG on this RTL, so the branch in which
  the line domain does not carry it out is not reached.
