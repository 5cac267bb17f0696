=====================================================
Top route, pass 7a: map input buffers at the mouth
=====================================================

Release runs 5 and 6 both left the top's last setup misses on the burst map's inputs (``runs/release-5.rst``,
``runs/release-6.rst``). Those inputs' pins sit on the north edge over the channel between columns 1 and 2, and
their buffers stood in the spine, 108 um down the channel, so the port's outside driver (``BUFx2``, from the
constraints) drove the channel's wire: in release run 5's flat timing ``map_sync`` took 95.6 ps over 29.6 fF and
reached its buffer with 239 ps of slew, and the buffer (``BUFx12f``) then took 46.6 ps. The same wire set the top's
worst RC-correlation error (+51.84%), since its capacitance varies with the wires beside it.

Change
======

Commit ``0e725c8`` adds 13 rows of 925 sites (50 um) in the north edge channel, centred on the middle channel,
from the lanes' 2 um halo to one row below the die's edge (``flow/neq_top/mouth_rows.tcl``). Like the corner rows
of the clock's entry buffer they get their rails at the floorplan and leave until the clock tree stage, where they
come back with a tap at each end and every 25 um. That stage then moves the buffer of each of the 36 map inputs
(``map_valid``, ``map_onu``, ``map_start``, ``map_preamble``, ``map_sync``) to the top mouth row at its pin's x,
as ``BUFx12f_ASAP7_75t_SL``, and keeps the port's net from repair; the stage's legalization gives each its site.
A first try kept the buffer itself from repair instead, and hold repair then stopped (``RSZ-3009``) when it tried
to buffer the port's net ahead of it.

Pass 7a ran the top from its floorplan with this commit's flow on release run 5's lane (the same lane views and
GDS), on 4 threads, beside release run 6.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Note
   * - clock tree, after repair
     - +28.0
     - +9.5
     - 36 input buffers moved to the mouth rows
   * - global route, after repair
     - +26.1
     - +9.3
     - no overflow; the map inputs +35.9 ps (``map_sync`` into ``u_burst.queue_entry[99]``), against +14.0 ps
       for the whole top in release run 5
   * - detailed route, extracted
     - -5.7
     - -8.8
     - ``u_cdc.held_data`` into the lanes' configuration pins; 0 violations
   * - ECO, all nets routed again
     - +17.6
     - -13.1
     - 35 hold buffers
   * - fix round, final
     - +15.4
     - +8.0
     - no hold cell on a setup miss to give delay back

In flat timing at SS, ``map_sync`` now reaches the output of its first inverter in the spine 114.9 ps after its
budget (9.8 ps to the mouth buffer, 19.4 ps in it, 52.7 ps in the channel's wire and 33.0 ps in the inverter, whose
input sees 160 ps of slew), against 159.3 ps in release run 5 (95.6, 46.6, 2.2 and 14.9 ps).

Own checks on pass 7a's final databases with release run 5's lane (``scripts/flat_timing.tcl``,
``scripts/rc_correlation.tcl``):

- flat timing in the functional mode: setup +4.8 ps at SS and hold +8.0 ps at FF, no endpoint failing, where
  release run 5 read -24.9 ps on 28 endpoints;
- RC correlation at the top: worst -18.84% (``u_burst.take_entry[1]``, 188.2 ps at global route against
  231.9 ps routed), mean absolute 2.79%; from input ports 3.22%, from registers 2.33%. The map wires from the
  mouth buffers run 107 to 114 um on M3 in both databases (the guides and the routed wires agree), but routed
  among the channel's other wires they carry 0.21 to 0.23 fF/um against the 0.149 fF/um fitted for M3 over the
  whole top (24.4 against 17.7 fF on ``map_start[1]``). Refits of the top to this pass are in
  ``runs/rc-correlation-1.rst``.

``signoff`` was not run on pass 7a, since release run 7 on commit ``0e725c8`` was started from a fresh clone once
the fix round had passed; that run is its test.

Pass 7b: slow nets split in the fix round
=========================================

Release runs 6 and 7 failed sign-off's slew limit on two loads (``_11512_/A2`` at 365.5 ps at SS against
320 ps in release run 6), each the one load of a 152 um wire on M2 from a placement buffer (``BUFx5``) at the
spine's east end, which the ECO's new route had laid on M2. In the flow's extraction after the ECO they read 373
and 359 ps, and the fix round's electrical repair, which takes the nets it changes at the wire-load model there
(``EST-0027``), resized five other cells and left them. Upsizing the driver in place does not reach the limit
(``BUFx12f`` still 342 ps), since the wire's own resistance sets the slew.

Two tries on release run 6's ECO database, fix round only:

- a placement estimate beneath the ECO's extraction, so that repair sees the nets it changes with wire: repair
  then buffered 41 nets (32 buffers) for the 46 loads within 20% of the limit, the slew violations were gone,
  and setup at SS went from -5.4 to -15.4 ps once those nets were routed again (``map_sync`` into the burst
  queue). With the slew margin at zero the same repair found the two loads and changed nothing. Not kept.
- commit ``84fc0ee``: after hold repair the fix round reads the loads over the limit from the extraction and puts
  a ``BUFx6f`` halfway between each such net's driver and the load. On release run 6's ECO it split the two
  nets; the routed result read no slew violation, setup -5.4 ps and hold +6.3 ps at FF, as before the round.

Pass 7c: the fix round of commit ``84fc0ee`` on release run 7's ECO
====================================================================

Release run 7 (``runs/release-7.rst``) failed at the top on the two slew pins, on hold by 0.07 ps at one map input,
and on a short and a spacing violation left by the routes. The fix round of commit ``84fc0ee`` was run on that
run's ECO database and extraction, with its lane (4 threads, beside the run's own checks): it repaired hold, split
the two slow nets (``net5759`` and ``net5704``), and its route of the touched nets ended, like the ECO's and the
run's own fix round's, with one violation. The flow read +18.7 ps of setup at SS, +4.9 ps of hold at FF and no
slew violation.

``signoff run signoff/neq_top.toml`` on that top, with release run 7's lane run beside it: **SIGNOFF FAIL** with 27 checks passed. Slack
passed (setup +20.9 ps at SS, hold +0.9 ps at FF), and so did electrical (no pin over the slew limit), clocks, DRC,
the static drop, power and the levels check. Routing and LVS failed on the same M5 short against the clock trunk
and the same M3 spacing violation as release run 7. The spacing violation is the one the ECO's full new route
reported at its end and the fix round's route of the touched nets did not mend; the short is in no router report of
the flow, so the stage that made it is not known, and record failed on the figures that changed against the recorded ones
(setup +20.9 against -13.5 ps). A scratch run, not a ``make signoff``: it signs nothing off. What is left at the
top is that one short and spacing violation, and a hold margin of under 1 ps.
