===================================================================
RC correlation: the top's estimate from global route's track usage
===================================================================

``runs/rc-correlation-3.rst`` found that the top's routed wires lie on the guides' layers with the guides' lengths,
and that the estimate misses on the capacitance per micrometre: a wire between two neighbours at the minimum
spacing has about twice the capacitance of one that runs alone, and ``set_layer_rc`` holds one value per layer. This
attempt differs in kind from the per-layer fits and from the changes to the route: it keeps the route and the
resistance as they are, and gives each net its own capacitance from how full the global route's gcells along its
guides are. It was fitted on one run and judged on two others. It is not adopted.

Method
======

Three routed tops were read, each with its global route database (``grt.odb``), routed database and extraction:

- **release run 11** (commit ``a997996``), the run that the models below were fitted on;
- **release run 12** (commit ``067910b``, build ``c5``), whose stage results equal release run 13's;
- **attempt 1** of ``runs/rc-correlation-3.rst``, release run 11's clock tree routed with M3 and M4 thinned in
  global route.

All three read release run 12's lane views, since release run 11's are no longer kept; the lane's pins and abstract
are the same. The check of ``scripts/rc_correlation.tcl`` then reads -20.39% and 3.05% on release run 11 (its
record: -20.46% and 3.05%) and -28.92% and 3.53% on attempt 1 (record: -28.80% and 3.44%).

The estimate was written with ``estimate_parasitics -global_routing -spef_file`` and read back by the check in its
place. The written file leaves out the capacitance that the estimate puts on the pin nodes: its ``*D_NET`` total
is the whole net's, while its ``*CAP`` entries sum to less (net ``_03929_`` of release run 12: 0.2069 fF against
0.1504 fF). Read back as written, release run 12's check read -21.04% and 5.19%, against +30.56% and 3.98% in the
run. With the difference shared evenly over the net's pins it read +30.57% and 3.98%, so every trial below starts
from that repaired file and only scales each net's capacitances by a factor of its own.

For each net and layer, the guides give the gcells that the net crosses, and for each gcell the share of its tracks
that other nets' guides take (the usage, 0 to 1). Over the nets with at least 10 um of guides, the ratio of
extracted to estimated capacitance follows that usage, on release run 12:

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 54

   * - Main layer
     - Nets
     - Correlation of ratio and usage
     - Mean ratio at a usage under 0.1, from 0.3 to 0.4, and in the highest band
   * - M2
     - 1,380
     - 0.52
     - 0.76, 1.00, 1.20 (0.6 and over)
   * - M3
     - 338
     - 0.77
     - 0.67, 1.05, 1.22 (0.6 and over)
   * - M4
     - 1,268
     - 0.61
     - 0.68, 1.00, 1.14 (0.5 and over)
   * - M5
     - 165
     - 0.79
     - 0.39, 0.73, 0.86 (0.5 and over)
   * - M6
     - 374
     - 0.68
     - 0.70, 1.01, 1.04 (0.4 and over)

Three models of each net's factor were fitted on release run 11 by least squares over the relative error of each
net's capacitance (nets of at least 10 um of guides, clock nets left out):

1. per layer, ``c = a + b * usage``, in place of the layer's value;
2. the layer's value kept on average, moved by ``b * (usage - mean usage)`` relative to it;
3. per layer, ``c = a + b * k``, with k the number of other nets (at most 2) that share at least half of the net's
   gcells on that layer, for runs of 8 gcells and more.

Results
=======

Root mean square of the relative error of each net's capacitance, nets of at least 10 um of guides:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Estimate
     - release run 11 (fitted on)
     - release run 12
     - attempt 1
   * - ``flow/neq_top/rc.tcl``
     - 0.420
     - 0.411
     - 0.440
   * - model 1
     - 0.194
     - 0.195
     - 0.206
   * - model 2
     - 0.339
     - 0.331
     - 0.398
   * - model 3
     - 0.210
     - 0.213
     - 0.208

The check on the 500 worst setup endpoints at SS, worst error and mean absolute error:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Estimate
     - release run 11 (fitted on)
     - release run 12
     - attempt 1
   * - ``flow/neq_top/rc.tcl``
     - -20.39%, 3.05%
     - +30.57%, 3.98%
     - -28.92%, 3.53%
   * - model 1
     - -26.02%, 4.47%
     - -25.18%, 5.21%
     - -40.57%, 3.30%
   * - model 2
     - +23.99%, 3.54%
     - +25.01%, 3.10%
     - +29.69%, 7.98%
   * - model 3
     - -27.35%, 7.64%
     - -27.27%, 8.31%
     - -39.49%, 6.17%

Models 1 and 3 halve the error of each net's capacitance on the runs they were not fitted on, and make the paths
worse: their mean path error is -5.0% and -8.1% on release run 12, where the layer values give -2.2%. The layer
values put on average 19% more capacitance on the long nets than the extraction finds, and the paths still come
out about right on average, so that excess stands for delay that the estimate does not model at all, in the pins'
access and vias. Model 2 keeps the average and moves 3.98% to 3.10% on release run 12, but takes attempt 1 from
3.53% to 7.98%.

What limits it
==============

The worst paths show why the usage does not say which wires run packed. On release run 12:

- ``u_burst.take_entry[25]`` (-20.5% with the layer values): ``map_preamble[9]``'s mouth buffer drives 108.9 um of
  M3 down the middle channel, where the gcells' usage is 0.49. The extraction gives 23.55 fF against 16.38 fF
  estimated, which is 0.214 fF/um, the value of a wire with both neighbours at the minimum spacing. The channel's
  map nets run side by side for the whole channel, and the detailed router lays them on adjacent tracks however
  many tracks are free. Models 1, 2 and 3 put 0.85, 1.27 and 0.81 times the estimate on it.
- ``u_burst.take_entry[9]`` (+30.6%): the hold cell's net runs 104.9 um on M5 at a usage of 0.08, and extracts at
  13.95 fF against 26.21 fF, a wire alone. Models 1 and 3 give it 0.46 and 0.56 times the estimate, near the
  extraction's 0.53, and model 2 only 0.89.

A gcell's usage counts the wires that pass, not how the router orders them within it. Nets that cross a region
together are packed side by side; the same usage made of nets that cross each other is not. The extraction of a
net therefore depends on its neighbours' tracks, which only the detailed route decides. No factor taken from the
guides, per layer or per net, brought a held-out run within 5% and 2%.

``flow/neq_top/rc.tcl`` and the flow are unchanged. The trial's scripts (the estimate written and repaired, the
guides' usage, the three fits, and a copy of the check that reads an estimate from a file) ran outside the
repository and are not kept. The lane was not tried this way.
