Outline at RTL freeze
=====================

The specification fixes the flat utilization at 53% at RTL freeze, and the outline at about 5:1.
The routed block of record 008 measured 55.7% flat on a core of 491.0 x 117.7 um (4.2:1): the outline had been sized at 53% of the placed area, and the tree, hold repair, port buffers and routing added to it.

The outline is now a fixed figure: the flat standard-cell and SRAM area of the routed block, 32,181.5 um2, at 53% and 5:1.
That gives a core 110.2 um high, so the slices, which take all but the top's two strips, are 372 rows (100.44 um) high instead of 400.
Their SRAM banks and middle band take 95 um, leaving bands of about 2.7 um above and below, and the slice widens to 106.1 um at its own 53%.
The spine takes the rest, 84.9 um between its channels, against the 53.8 um before.

The thinner bands first moved the slice's tree: a way's hold-register clock gate stood 35 um from its branch's first buffer and drove that wire alone, so its 96 registers came about 60 ps after the slice's mean.
The slice's sign-off failed its port-register skew::

    fail port_skew/func/SS/core_clk: 0.061393 ns (at most 0.05), g_way[3].u_way.held_session[44]$_DFF_P_/CLK at 0.312, mean 0.2506

and the flat skew at SS reached 104.4 ps.
Each clock gate farther than 5 um from its branch's first buffer is now moved beside it after the tree is built, and the tree is evened out again.
Letting the layout resize clock gates was tried first: the slice's routing then took nine minutes and left 31 violations, so that was dropped.

.. list-table:: Both levels at the frozen outline (commit 7cd12f7), project's own checks
   :header-rows: 1

   * - figure
     - 108 um slices (record 008)
     - frozen outline
     - limit
   * - core
     - 491.0 x 117.7 um, 4.2:1
     - 551.4 x 110.2 um, 5.0:1
     - about 5:1
   * - flat utilization
     - 55.7%
     - 52.6%
     - 53%
   * - insertion at SS, derated
     - 544.3 ps
     - 449.6 ps
     - 595 ps
   * - skew at SS and FF, nominal
     - 80.7 and 60.5 ps
     - 63.3 and 50.7 ps
     - 100 ps
   * - flat setup, func, SS
     - +33.9 ps
     - +24.7 ps (+49.7 ps in OpenSTA)
     - 0
   * - flat hold, func, FF
     - +4.1 ps
     - +7.2 ps
     - 0
   * - hold buffers, share of cell area
     - 4.6%
     - 5.4%
     - 10%
   * - SLVT share of cells
     - 7.3%
     - 5.7%
     - 28%
   * - slice insertion at SS, mean and spread, nominal
     - 230.8 ps, 60 ps
     - 251.4 ps, 54 ps
     - 280 ps, 40 ps (budget)
   * - global-route overflow, slice and top
     - 1,072 and 181
     - 3,584 and 7
     -

Both levels route with no router violation.
The slice's global-route overflow rose with the thinner bands; detailed routing nonetheless closes in its first iterations, so the figure is the router's estimate of crowding and is listed as open.
The slice's internal spread of 54 ps is over its 40 ps budget, but the flat skew is inside the limit with 37 ps to spare.
The flat checks of record 008 and the first reading here ran in OpenSTA; they now run in the router's own timer, which gives the same register-to-register slack and clock arrivals within 0.3 ps but counts the port budgets from a mean clock arrival up to 25 ps later, so the worst flat setup path is now ``desc1_ready`` at +24.7 ps.
All slack figures rest on the typical-only SRAM views and are estimates.
