AHB-Lite slave after a fabric reset (release 2.1.1)
===================================================

On a bus shared with other slaves, where ``ahb_hready`` comes from the interconnect and is high while no data phase is under way, release 2.1's AHB-Lite slave lost the transfers taken on the first two fabric edges after ``rst_fabric_n`` rose and answered them OKAY, and gave IDLEs wait states.
The slave reset its transfer state, ready and address phase from the synchronized fabric reset, which lets go on the second fabric edge after the pin, and its ready in the idle state followed ``armed``, which rose two edges later still.
The top-level testbench ties ``ahb_hready`` to ``ahb_hreadyout``, so its master waits and nothing is lost there.

Test first
----------

``nac_ahb_tb`` (``tb/ahb/``) models the shared bus and was written from the interface manual and the specification.
On release 2.1's RTL every one of its five runs failed, in Verilator and in the four-state simulator alike, at seeds 1 to 3 (commit 39c34f6)::

    PROFILE[191] reads a873b976 well after the NONSEQ write of 12fc taken at e2, which wrote e00f43d0 and ended OKAY at e7 (it held a873b976)
    NONSEQ read of 12fc taken at e2 ended OKAY at e7 with 00000000, expected e00f43d0 (the read before the reset gave 9df890d8)
    IDLE read of 000c taken at e1: ahb_hreadyout 0 ahb_hresp 0 at e2, expected a zero-wait OKAY
    IDLE read of 0000 taken at e2: ahb_hreadyout 0 ahb_hresp 0 at e3, expected a zero-wait OKAY
    IDLE read of 0aa4 taken at e1: ahb_hreadyout 0 ahb_hresp 0 at e2, expected a zero-wait OKAY

Here e1, e2 and e3 are the first three fabric edges after the release, and the ready stayed low from e2 to e6.

Fix
---

The slave's bus side (transfer state, ready, response and request) now resets synchronously from ``rst_fabric_n`` itself, its ready is high in the idle state, and a served transfer taken before the handshake is armed waits in its data phase (commit ff94a76).
The ready is gated by the synchronized reset, which falls at once with the pin, or by the pin while that reset still holds; a gate by the pin alone was not re-evaluated by Verilator when the bench changed the pin (it merged the assignment into the fabric clock's update), and the locked top-level bench then saw the ready high at the first edge inside a reset.
The ready's register resets to 0, so the ready is low at the first edge after the release, which the locked bench checks.
With the change all five runs passed, and so did the locked bench's twelve runs and the benches of the event path and the ports.

A review of the change by simulation and by timing the routed top found three faults (design review rows 49 to 51).
A write taken at e1 or e2 while ``rst_core_n`` was still low waited for the handshake and was carried out once the core left its reset, because the slave's copy of the core reset was cleared by the fabric reset and masked until it settled; that copy now runs through a fabric reset (commit 7e838d9).
The interface manual's count of four fabric edges after ``rst_core_n`` rises, on which an access still ends with ERROR, was wrong: the first two always do, the third only where the core domain's synchronizer releases after the first, and the fourth never.
The fabric reset's hold exception also covered its new synchronous path into the transfer state, and now covers the synchronizers' asynchronous pins only.
The bench gained the runs ``core_held`` and ``core_release`` (commit da7ff8f); ``core_held`` fails on the first form of the change::

    BENCH FAIL at 1700.798 ns of core_held: NONSEQ write of 0004 taken at e1 with rst_core_n low (released 3.568 ns after rst_fabric_n) ended OKAY at e11
    BENCH FAIL at 1700.798 ns of core_held: CONTROL reads 00000001 after the clearing pass, after the NONSEQ write of 0004 taken at e1 with rst_core_n low ended OKAY

The project's four-state run had read ``ID`` as the first access after both resets' release and expected OKAY; that access is now taken while the fabric side still sees the core reset, and the run expects ERROR for it, as the interface manual says, and reads ``ID`` next.
The top's sign-off lists the pin's crossing into the transfer state (scheme ``other``, with its reason) ahead of the reset entry, and its crossings check passed.
The constraints bound the pin's path to ``ahb_hreadyout`` by one fabric period as an AHB output, since the reset ports' one core period leaves no room for the output's delay.

Layout
------

The slice does not change: its final DEF has release 2.1's digest (``f7464b774f9e...``), and its sign-off was run again on this build.
The top was laid out again at 8 threads in release 2.1's outline, pins and macro places.

.. list-table:: The top at global route after the tree, and routed (the flow's own figures at SS and FF)
   :header-rows: 1

   * - build
     - overflow
     - tightest spot
     - setup, global route (ps)
     - hold, global route (ps)
     - setup and hold, final (ps)
   * - release 2.1, rebuilt from commit 60ab0f4 (final DEF ``87da0a25248c...``, as recorded)
     - 0
     - not read
     - not read
     - not read
     - +30.4, +6.3
   * - first form of the change (commit ff94a76)
     - 0
     - 95% at (263.3, 47.9) um
     - +34.9
     - +6.0
     - +31.5, +6.2
   * - second form (commit 7e838d9)
     - 6 (M2 1, M4 1, M6 4)
     - 100% at (258.8, 47.9) um
     - +22.0
     - +4.2
     - +31.6, +6.4
   * - each slice's event FIFO held to its side of the queue by a region (trial, not kept)
     - 53,959
     - 299% at (236.0, 63.8) um
     - not read
     - not read
     - not routed
   * - soft blockage over the rows above the queue (commit b882581)
     - 0
     - 99% at (259.9, 50.2) um
     - +78.9
     - +4.8
     - +32.5, +6.3

The six overflows of the second form stood at the queue's north-west corner, over the queue at y = 86 um and in its north halo at y = 95 to 96 um.
About 520 nets cross the spine from one side of the queue to the other, most of them in the event path (slice 1's FIFO had been placed east of the queue, so its event bus crossed the queue and the arbiter's winner crossed back to the window by the queue's pins).
They cross on M6 over the queue and on M2 and M4 above its north edge, and they gather at that end: counted from the route guides, M6 over the queue held 43 of them in the 6 um below its north edge and 8 to 25 in each lower band.
Holding each FIFO to its slice's side with placement regions broke global placement (clumps of 70 to 80% beside empty bins, 53,959 overflows), so regions were not kept.
A soft blockage over the first 4 um of rows above the queue's north halo leaves those rows' M2 and M4 to the crossing nets; the rows had held cells at 22 to 33% of their area.
With it the top routes globally with no overflow after the tree and no overflow after the repair's route, and the detailed router reports no violation.
The tightest spot, at the queue's pin edge, stays close to full (99%) and is the first place to read in a later change.

The top's clock tree came out about 22 ps later at every sink than in release 2.1 (flat, at SS: insertion 423.9 ps against 401.9 ps nominal, the earliest sink 363.2 ps against 340.5 ps), with the same spread.
The tree builder took the second level of the trunk down through the channels at mid-height (``clkbuf_2_0__f_clk_core`` at (113.5, 65.3) um) where release 2.1's ran in the north strip at (116.9, 106.9) um, and the root buffer stands 5 um from the clock pin instead of beside it.
The first build of this record read 466.0 ps with the derate (the second was not read), so the later tree comes with the top's new placement rather than with the blockage.
It stays within the bound of 595 ps, and nothing in the flow holds the trunk to the north strip.

Sign-off
--------

The sign-off runs the AHB-Lite bench, like the other benches of the project, in its coverage and mutant checks on the RTL; its bench and gate-level checks run the locked top-level bench alone, so the AHB-Lite bench was not run on the netlists.
The sign-off command ran whole on each level of the build of commit b882581, slice first, the top with ``--record``::

    SIGNOFF PASS nac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nac_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first whole run of the top on this layout failed its levels check, because the slice's GDS had been streamed again (with the same DEF) after the slice's own run, and so its power and drop left the slices out (34.8 mW and 1.42%); its coverage and mutant runs also failed, because the AHB-Lite bench printed its summary on the line of ``BENCH PASS``, which those runs need alone (commit 21c7ac8).
A whole run on the first form's layout had failed the same three checks, its levels check because the slice's run had judged the RTL before the slave's change.
``runs/signoff.csv`` holds the top's figures of the passing run.

The top's mutant draw caught 29 of 30 over all modules and 18 of 20 in control logic, and its survivors are of the kinds listed before (the queue memory's enable held high, the lookup's read index held, and the slave's idle term in its accept condition); the slice's draw did not change.
The project's own checks passed on this build: the targets check, the routed coalescing window (+32.5 ps), the floorplan and scan check, the four-state run on the RTL, and CI's checks on a clean clone with an empty home folder (23 minutes, beside the sign-off runs).

.. list-table:: Release 2.1.1 against release 2.1 (sign-off of both levels, ``make targets``, ``make window-path`` and ``make spare-check``)
   :header-rows: 1

   * - figure
     - bound
     - release 2.1.1
     - release 2.1
   * - setup and hold, the top's sign-off
     - no violation
     - +47.1 and +5.8 ps
     - +37.2 and +5.3 ps
   * - flat setup at SS, ``func`` and ``shift``
     - no violation
     - +32.5 ps (the arbiter's winner into the window) and +4,674.3 ps
     - +30.4 and +4,679.8 ps
   * - flat hold at FF, both modes
     - no violation
     - +6.2 ps
     - +7.0 ps
   * - raw core reset's flat recovery at SS
     - no violation
     - +63.6 ps (slice 3's port synchronizer)
     - +208.9 ps
   * - insertion at SS with the late derate, skew at SS and FF
     - 595 ps, 100 ps
     - 445.1 ps, 46.0 and 30.7 ps
     - 422.0 ps, 43.3 and 30.0 ps
   * - hold cells
     - under 10%, at most 389.05 um2
     - 2,351 cells, 184.3 um2, 1.6%
     - 2,299 cells, 181.8 um2, 1.5%
   * - static drop, levels added
     - 3%, slice 0.8%, top 2.2%
     - 2.286% and 1.874% (top 2.040% and 1.603%)
     - 2.285% and 1.874% (top 2.040% and 1.604%)
   * - utilization, flat, spares included
     - 53.0%
     - 52.25%
     - 52.29%
   * - the top's spares, share and reach
     - 1.5% to 2.5%, 25 um
     - 1.81% and 22.8 um
     - 1.80% and 22.8 um
   * - power at TT
     - reported
     - 233.7 mW, 4.80 mW of leakage
     - 233.6 mW, 4.80 mW

``make signoff`` from a clean checkout of commit 367cc62 (the flow of b882581 with this record's first draft and the documents added), with an empty home folder and 8 threads, took 73 minutes; both final DEFs came out with the digests of the working build (``f7464b774f9e...`` and ``f4d3b134e6c8...``), both levels ended SIGNOFF PASS with the record check comparing against ``runs/signoff.csv``, and every one of the project's own checks passed (the targets check and its bad inputs, the scan flush of all 20 chains with its bad netlists and a spare cluster, the four-state run on the RTL and the routed netlists, the routed equivalence of both levels, the views against the routed block, the spare check and the floorplan and scan check on the final databases)::

    SIGNOFF PASS nac_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nac_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a checkout that stands alone; it passes in the working checkout, where ``signoff run --release`` then ran on each level, one at a time, on the same layouts::

    SIGNOFF PASS nac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The recovery of the raw core reset into slice 3 fell by 145 ps: the input is timed from the mean clock arrival, which the later tree moved by about 22 ps, and the route from the north pins to slice 3's reset pin came out as a chain of seven x2 and x3 repair buffers (440 ps for about 220 um).
It is met, and nothing in the flow shapes that chain.

Not run or still open
---------------------

The DRC deck reads a sample of the windows (36 of the slice's 121 and 135 of the top's 672 a run); release 2.1's slice was read at seeds 1 to 4 (run record 023), and this record ran no further seeds, since the slice did not change.
The SRAM views are typical-only, so every slack, power and drop figure above is an estimate.
