First synthesis of both levels
==============================

Both levels were synthesized at full size at the slow corner, from the RTL of commit 6978a15, with the slices black-boxed at the top level.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - estimate
   * - ``nac_slice``
     - 8,061
     - 2,221
     - 24,000
   * - ``nac_top``, without the slices
     - 16,959
     - 8,390
     - 16,000

The slice is a third of its estimate.
Its state lives in the eight SRAMs, and the logic around them is a four-stage lookup pipeline, four 52-bit compares, the sweep's held words and 13 sets of port registers, about 2,200 registers in all.
The estimate has no breakdown that shows where the other 16,000 cells were expected, and no function of the specification is missing, so the figure stands and nothing was added.
The flat block therefore holds about 49,000 cells at synthesis, against about 112,000 planned.

The top level is 6% over its estimate at 16 coalescing entries.
Most of its registers are the event FIFOs (4 x 16 entries of 76 bits), the profile and queue head registers and the stations of the outer slices.
