Clock balance between the levels and scan order
===============================================

The project's flat clock check, which reads every core flop and SRAM clock pin of both levels in one timing session, gave 136 ps of skew at SS against the limit of 100 ps, with the slices at 108 um (commit e6d1928 and its follow-ups).

Nominal arrivals at SS, in ps::

    hist slice 400 842     hist top 450 440
    hist slice 420 3233    hist top 470 3274
    hist slice 440 410     hist top 490 583
    hist slice 460 18      hist top 510 7

The tree builder balances a slice's clock pin by the latest register that the slice's timing view gives, so the top's registers arrived about 50 ps after the bulk of the slices' registers.
The flow now reads the slice's mean insertion delay at SS from the slice's final report and puts delay buffers (BUFx2, about 15 ps each) ahead of each slice's clock pin until the pin's arrival plus that mean equals the mean arrival at the top's own registers; two to four buffers went in per slice.

The top's 11,126 hold buffers sat almost all on scan inputs: chains were stitched by location only, and each step between two clock-gate branches, which the builder balances one by one, needed hold padding.
The stitch now keeps the flops behind one clock gate together in their chain, in the order in which the path first meets them.

.. list-table:: Flat figures and hold buffers, slices at 108 um
   :header-rows: 1

   * - figure
     - before
     - scan order
     - scan order and slice balance
   * - skew at SS, nominal
     - 136.2 ps
     - 136.2 ps
     - 80.7 ps
   * - skew at FF, nominal
     - 84.9 ps
     - 84.9 ps
     - 60.5 ps
   * - insertion at SS, derated
     - 556.2 ps
     - 556.2 ps
     - 544.3 ps
   * - top's hold buffers
     - 11,126
     - 4,115
     - 2,923
   * - flat setup and hold, func, SS and FF
     -
     -
     - +33.9 ps and +4.1 ps

The flat figures were read in OpenSTA. They rest on the typical-only SRAM views and are estimates.
