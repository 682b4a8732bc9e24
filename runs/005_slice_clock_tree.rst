First clock tree of the slice
=============================

A clock-tree stage was added after the slice's placement (``make cts-nac_slice``), on the sources of commit 7894a22.
It prices clock wires on M5, takes the eight SRAM clock pins off the clock, builds the core tree of LVT buffers with a 10 ps skew bound, hangs each SRAM clock pin on the nearest last-level register net, evens the tree out, then re-reads the constraints with the tree built and repairs setup and then hold with the slice's 6 ps hold margin.

.. list-table:: At SS, over 2,174 flop and SRAM clock pins, clock gates left out
   :header-rows: 1

   * - figure
     - measured
     - budget
   * - insertion, nominal, latest and earliest pin
     - 281.7 and 221.0 ps
     - 280 ps
   * - insertion with the 5% late derate
     - 295.8 ps
     - 294 ps
   * - skew without derates
     - 48.7 ps (late arrivals), 50.6 ps (early)
     - 40 ps
   * - setup WNS and TNS
     - +59.1 ps, 0
     -
   * - worst hold
     - +6.0 ps
     - 6 ps margin
   * - hold buffers
     - 286, 1.3% of cell area
     - under 10%
   * - cells
     - 10,505 (9,880 placed)
     -

The tree alone leaves 37 ps of skew; setup and hold repair widen it to about 50 ps, because repair also resizes the tree.
Larger clusters or a looser skew bound made everything worse: at a bound of 40 ps with clusters of 40, skew reached 191 ps, insertion 402 ps and hold buffers 1,099.
Both budgets are missed, insertion by 1.7 ps and skew by about 10 ps; TT and FF were not read, because the stage loads the slow corner only, and the clock-gate pins, which the tree reaches about 145 ps early, are not in the figures.
Global route does not read this stage yet.
