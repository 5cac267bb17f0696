===================================================
RC correlation: refits and what a fit cannot reach
===================================================

The RC correlation check compares, on the 500 worst setup endpoints at SS, each path's delay at global route
(the level's per-layer values in ``flow/LEVEL/rc.tcl``) with the same path on the routed extraction. Release run 5
read -7.11% at worst and 2.19% mean absolute error on the lane, and +51.84% and 2.80% on the top, against 5% and
2%. The trials below fit ``scripts/rc_fit.py`` to a run's own databases and run the check again on the same
databases. A fit judged on the run it came from is an in-sample figure: it shows what a per-layer value can reach
at best, not what a new run with it would read.

Lane
====

On release run 5's lane (``scripts/rc_fit.py --level neq_lane`` on its ``grt.odb``, ``route.odb`` and
``route.spef``, the check then run with each fit in place of the committed one):

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - Values
     - Worst
     - Mean absolute
     - From registers (mean)
     - From input ports (mean)
   * - committed (fitted to the reshaped lane's first run)
     - -7.11%
     - 2.19%
     - -0.66%
     - -3.49%
   * - fitted to release run 5, every net by its length
     - -7.44%
     - 2.29%
     - -0.78%
     - -3.68%
   * - fitted to release run 5, the nets of the 500 worst paths weighted
     - +10.14%
     - 2.10%
     - +2.73%
     - +0.83%

The unweighted refit gives nearly the committed values back, so the fit is not stale. Weighting the worst paths'
nets moves every layer's capacitance up by 1 to 18% (M2 0.174 to 0.205 fF/um): the input-port paths then come out
right on average, the register paths 2.7% slow, and the SRAM write-data paths become the worst (+10.14%).

The cause is in the nets, not the layers. The worst path (``line_rst_n`` into the clock gate of output-layer
segment 9) runs through two broadcast nets whose routed capacitance is 10 to 12% over the estimate (13.9 against
15.6 fF and 19.9 against 22.0 fF). ``net1987``, with 17 loads, has the same length routed as in global route (60.3
against 60.0 um), but moved from M2 to M3 and M4 and has 57 V2 cuts against 18 in the guides. The estimate counts
no via capacitance, so every net's pin access is missing from it, and the error follows the number of pins. Over
the whole lane, extracted wire capacitance against the estimate with the committed values:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Pins on the net
     - Nets
     - Extracted / estimated
   * - 2
     - 1,515
     - 0.89
   * - 3
     - 5,968
     - 0.91
   * - 4 to 5
     - 4,587
     - 0.94
   * - 6 to 9
     - 1,130
     - 1.02
   * - 10 to 17
     - 1,427
     - 1.01
   * - 18 and more
     - 632
     - 1.03

The lane's input ports drive its control broadcasts (reset, configuration, segment enables), which are the
many-pin nets, while its register-to-register paths are mostly two- and three-pin nets. One value per layer
serves one kind or the other: about 14% apart between two-pin and many-pin nets, against a limit of 5% on a path.
The tool's estimate takes no capacitance per via or per pin (``set_layer_rc -via`` sets resistance only), so no
setting of the estimate closes this; the lane stays at its committed fit.

Top
===

See ``runs/neq_top-route-6.rst``, pass 7a: with the map inputs' buffers at the channel's mouth the worst error
went from +51.84% to -18.84%, still on the map inputs, whose wires now run 108 um on M3 from the mouth buffers
and carry 0.21 to 0.23 fF/um among the channel's other wires against 0.149 fF/um fitted for M3 over the whole
top. Both refits of the top to pass 7a's own databases, which the fit's guard accepted, read worse than the
committed values on those same databases:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Values on pass 7a
     - Worst
     - Mean absolute
     - From input ports
   * - committed (fitted to the top of commit ``462425f``, worst paths weighted)
     - -18.84%
     - 2.79%
     - 3.22%
   * - fitted to pass 7a, every net by its length
     - -27.69%
     - 5.65%
     - 8.13%
   * - fitted to pass 7a, the nets of the 500 worst paths weighted
     - -21.80%
     - 3.74%
     - 5.16%
