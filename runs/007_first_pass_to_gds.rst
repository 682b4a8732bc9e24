First pass to GDS
=================

Both levels were taken from placement through the clock tree, global and detailed routing, a routed repair, fill, extraction and streaming (commit e6d1928), and the sign-off command's timing, layout and logic groups were run on each.

Routing
-------

The slice's first detailed route left 10 violations, all between descriptor pins on the south edge and the M5 supply straps (shorts and end-of-line keep-outs on M5).
The pins are now placed with keep-outs over every strap pair at both ends of the slice, and the strap pairs were moved so that the centre line, where the clock pin stands, lies between two pairs.

The top's first route left 731 violations, nearly all at the slices' north and south edges on M6 and V6.
The slice's abstract covers M1 to M5, so the top reaches every slice pin from M6, and with pins at the least pitch every via landed on the same M6 track as its neighbours'::

    violation type: Cut Spacing
        srcs: net:desc0_data[14] net:desc0_data[15]
        bbox = (39.2000, 4.3520) - (39.2320, 4.3840) on Layer V6

Pins six M6 tracks apart (0.384 um) left 50 violations, and pins 0.4 um long, which let the vias stand at different heights, left none.
Extraction of the top had stopped on the unclean route (54 faults of the layout), and ran once the route was clean.

Sign-off findings
-----------------

.. list-table:: ``nac_slice``, sign-off timing, layout and logic groups
   :header-rows: 1

   * - finding
     - cause
     - fix
   * - hold at FF -36.5 ps, 238 endpoints
     - the flow loaded the slow corner alone, so hold was repaired at SS
     - both corners are loaded in every stage and repaired together
   * - clock-pin slew at TT 141 ps, then 80.7 ps (limit 60)
     - each SRAM clock pin (25 fF) had been joined to a register leaf sized for a few flops
     - each SRAM gets a buffer of its own beside a leaf, fed from the net above it
   * - 66 ports without a buffer, then ``rst_n``
     - no port buffering; the reset reaches only asynchronous pins, which port buffering passes by
     - every port is buffered in placement, and the resets get a kept buffer
   * - the gate-level bench could not read the netlist
     - the channel entry buffers had the same names as their nets
     - the buffers are named apart

With those fixed the slice's groups passed but for clock-port skew, which record 009 treats.

.. list-table:: ``nac_top``, first routed build (slow corner figures from the flow, hold from sign-off at FF)
   :header-rows: 1

   * - figure
     - value
   * - router violations
     - 0
   * - setup WNS at SS
     - +24.6 ps
   * - hold at FF
     - -11.8 ps, 11 endpoints, all scan inputs
   * - hold buffers
     - 11,109 (6.8% of the cell area of both levels)
   * - crossings
     - 87 without an entry
   * - unread input
     - ``ahb_htrans[0]``

The crossings were listed (the four-phase request and acknowledge and the interrupt through synchronizers, the held address, data and response as qualified data, the core reset synchronized again in the fabric domain, and each slice's own reset synchronizer), and ``ahb_htrans[0]`` was allowed with its reason.
A routed repair stage (ECO) was added ahead of fill for the last hold misses.
The hold buffers and the scan-input hold misses are the subject of record 008.
