Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it.
Each row gives the failing case found, its severity, the fix in the specification, and the test or run that covers it.
Runs are named by the bench's plusargs (``+test=NAME``); the test plan of the bench describes each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At full rate the inner profile copies are read on even edges and the outer ones on odd edges, so no edge is free in all four copies; a profile write broadcast to all four waits forever and holds the AHB transfer.
     - high
     - Each copy holds the write and takes it on its own next edge without a read, at most two cycles later; the write ends when all four hold it.
     - ``profile``: profile writes during full traffic on all four slices, each AHB transfer within its bound, verdicts switching within two cycles
   * - 2
     - In a reauthentication storm every slice raises an event per cycle, the arbiter takes one per cycle in all, and events are lost after their enables were cleared, so sessions are never reauthenticated.
     - high
     - The sweep writes back only while it holds a credit for the event; FIFO and queue space is reserved for every credit; only new-host events can be dropped, and are counted.
     - ``storm``: reauthentication storm on all slices with a slow drain, every event exactly once against the model
   * - 3
     - The latency table counted one cycle short: the verdict is valid in cycle 9 (inner) and 10 (outer), so three more stations on an outer bus would break the bound.
     - medium
     - Table corrected; at most two more stations on an outer bus.
     - every run prints ``FIGURE latency_cycles``; the specification's bound of 12 is a goal of the sign-off
   * - 4
     - An expiry left the session enable set, so an expired session raised an event on every pass for half the tick range.
     - medium
     - Expiry clears both enables; each deadline fires once until the host sets it again.
     - ``expiry``: sessions expire and are left alone for several passes, exactly one expiry event each
   * - 5
     - A lookup's read edge fell in a maintenance slot.
     - medium
     - Lookups own the edges that end odd cycles and maintenance the even ones; the one write between read and compare is held and forwarded.
     - ``forward``: install, slot write and sweep write to the lookup's index and way at every offset around it
   * - 6
     - After a reset the sweep read unwritten timer words, giving unknown events and session rewrites.
     - high
     - A clearing pass writes zero to all slice memories and profile copies after every core reset; the slice takes no descriptor and answers commands with ERROR until it ends.
     - four-state simulation with no control output unknown after reset; ``reset_core``: core reset in mid-traffic, then an empty table and the first accepted descriptor
   * - 7
     - A single index for all four ways overflows about 95 sets at 1,024 sessions.
     - medium
     - A different hash for each way; install by key with NOFREE; the host relocates a resident on NOFREE; the stated load is 512 sessions per slice.
     - ``load``: random sessions installed to the stated load with relocation, then all found by lookups
   * - 8
     - About 505 nets from the SRAM pin channels to the logic region need 80% of the tracks above and below the banks.
     - high
     - The way logic sits in its bank's pin channel, so only about 60 nets a bank leave it.
     - placement and global route of ``nac_slice`` with no overflow; congestion map in the run records. Detailed routing closes with no violation at both levels (records 009 to 012); pin channels of 13 um took the global route after the tree from 3,584 overflows to 1,633, which lie in the bands that cross bank 1: open (record 012)
   * - 9
     - 300 ps of top insertion plus 280 ps in the slice is 609 ps with the 5% late derate, over the 595 ps limit.
     - medium
     - 260 ps top and 280 ps slice, nominal, 567 ps derated; insertion read at the slow corner with the late derate, skew without derates.
     - the flat clock check on the routed levels at SS and FF (``make targets``): 485.9 ps derated at SS, skew 77.0 ps at SS and 43.6 ps at FF (record 009)
   * - 10
     - The coalescing window kept a key after its event was read, so a later event of the same key was dropped with none queued, and a new-host event dropped at a full queue kept its key.
     - high
     - The window holds a key only while its event waits in the queue: inserted with the queue write, removed by the pop; a pop wins over a duplicate in the same cycle.
     - ``window``: an event popped, then the same key again; the second is queued
   * - 11
     - With the queue full and the host not popping, credits came back on reaching the queue, so expiry events were lost, or else expired sessions stayed authorized.
     - high
     - Credits return on pop or coalescing; an expiry unauthorizes the session without a credit and owes its event by the session's ``notify`` bit.
     - ``storm``: the queue is held full while sessions expire; frames of expired sessions are dropped at once and every event arrives once the host pops
   * - 12
     - In multi-host mode a second host on an authorized port missed and was treated as unknown, because the port held no authorization state.
     - high
     - Each port has an owner (authorized flag, way, index, profile), set by an authorized install and cleared by any write that ends the owner's session.
     - ``policy``: second host forwarded with the owner's profile, dropped after the owner expires
   * - 13
     - The core port delays refer to no stated clock point; at the clock pin with 540 ps of insertion the verdict outputs cannot meet 500 ps.
     - medium
     - Port delays count from the mean clock arrival at the port registers, which integration provides with a balanced chip clock; the block's insertion per corner is handed over.
     - the whole sign-off of each level times every port from ``at_mean_arrival`` with the built tree, and the flat timing check of both levels passes at SS and FF (record 010)
   * - 14
     - A fabric reset during an AHB write cleared address and data while the core side acted on the request, writing a wrong value to a wrong place.
     - high
     - Held address, data and read data have no reset and stay stable until the other side finishes; the reset lengths include that time.
     - ``reset_fabric``: a fabric reset at every offset of a write; ``reset_cross``: a core reset during a read, and each reset at its minimum length at every cycle offset of a transfer
   * - 15
     - The sweep wrote several ways on one edge while a lookup forwards only one write, so a lookup could use its way's old state.
     - medium
     - The sweep writes back one way per maintenance edge, with that way's event and credit.
     - ``forward``: two ways of one index expiring together around a lookup of each
   * - 16
     - The AHB ready was a register with a synchronous reset, so on the first fabric edge of a reset it still read high; the master handed over an address phase that the reset then lost, and its data phase later ended OKAY without effect.
     - medium
     - The ready is gated by the synchronized fabric reset, which falls at once, and by the pin while that reset still holds after a release.
     - every run: ``ahb_hreadyout`` low at every fabric edge inside a fabric reset (seen to fail on the previous RTL in ``reset_fabric`` and ``reset_cross``)
   * - 17
     - After a fabric reset the slave arms on seeing the acknowledge low, which also holds while the core is still busy with a transfer taken before the reset; an answer later than the reset would be taken for the next transfer.
     - low
     - None in the logic: the longest answer of the register block, about 16 core cycles, ends well within the 20 ns minimum reset and the synchronizer's release; the minimum length is stated for this reason.
     - ``reset_fabric``: a fabric reset at every offset of a write, with the next transfers checked

Changes after RTL freeze
------------------------

The change of the coalescing window to 16 entries and the segments of top flops ahead of the slice chains were reviewed the same way, against the requirements, the plan and the landed design.
The window's check and insert at 16 entries could not be shown to fail, but its margin could become small if it turned into the worst path, so it is timed again at placement and on the routed layout (run record 013).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - A segment length fixed from the 8-entry netlist (320 flops) leaves the three top-only chains at about 1,052 flops with the 8,277 core flops of the 16-entry top, 18% over the balanced length.
     - low
     - The stitch computes the segment as (top core flops - 3 x slice chain length) / 19 from the netlist it stitches.
     - the chain trace of the routed top and the floorplan and scan check: every core chain within 1% of their mean; the scan flush through all 20 chains
   * - 19
     - Chain tables kept by hand go stale: a tester or a slice pattern retargeted from the slice's own sign-off would shift a slice chain's length into the top's scan input, land it in the segment and the slice's first flops, and miscompare on every chain; inversion now depends on each segment's length.
     - medium
     - The integration notes' chain table (length, clock, inversion, path) is generated from the chain trace of the routed netlists, and the notes say that slice patterns must be padded through the segment or generated flat.
     - the chain trace and the scan flush of the routed netlists, from whose trace the table is written
   * - 20
     - Stitch and scan check assumed chains from port to port inside one level: the RTL ties the slice's scan inputs to the top's ports, so a segment stitched onto the port net forks the chain; ending a chain on the top's ``scan_out`` bit would cut the slice's output off; and the check expected three top chains and could not walk back into a slice.
     - medium
     - The stitch drives the slice's scan input from the segment's last flop and leaves the slice's scan output on its port; the check walks through a slice by its traced chain length and expects 19 core chains and one fabric chain.
     - the floorplan and scan check in CI with its bad input of a bypassed segment; the scan flush through all 20 chains of the routed netlists

Hold and area recovery
----------------------

The plan to recover the hold cells' area at the frozen RTL and outline (release 1.1) was reviewed the same way, with release 1.0's routed netlists and reports and a read-only timing session of the slice at FF.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 21
     - An earlier SRAM clock was bounded by the read path alone. At FF a timer bank's clock (146.0 ps) trails its write-data flop (116.8 ps), so mending its hold by the schedule needs the SRAM clocked about 29 ps earlier at FF and about 50 ps at SS, which takes setup from every path into the SRAM; the install-match path into a session way stood at +23.0 ps at the slice's global route.
     - high
     - An SRAM is clocked earlier only while the setup into it at SS stays met, judged after the tree, at global route and at sign-off; the schedule also keeps it no earlier than the level's earliest flop, which bounds the skew.
     - run record 015: setup into each SRAM at SS on the routed slice (at least 79.1 ps, and 102.6 ps into the two moved SRAMs) and the global-route setup of each trial; sign-off setup of release 1.1 (record 016)
   * - 22
     - The census could not class the largest group: a timer bank's write-data bit has 8.1 ps of clock difference at FF and 75.0 ps of data path, yet needs delay because the SRAM's typical-only view asks 50 ps of hold at every corner, and chains such as a timer bank's ``wd_in[30]`` (seven buffers, 80.9 ps) keep 47.8 ps of routed slack, so about three of their buffers are surplus.
     - medium
     - The census adds the capture pin's hold requirement with its source, and the routed slack at FF against the chain's delay; surplus chains form a class of their own, taken out first by a stage after routing that checks every corner.
     - the census of release 1.0 (record 015) and of release 1.1 (record 016); flat hold at FF and the sign-off hold of both levels after the removal
   * - 23
     - The plan quoted the earlier delay-cell try as a loss of 98.5 ps at the slice's global route; setup went from +23.0 ps to -98.5 ps there, a loss of 121.5 ps.
     - low
     - Quoted correctly.
     - none needed

Spare cells
-----------

The plan to add spare cells at the frozen RTL and outline (release 1.2) was reviewed the same way, with release 1.1's scripts and records and a clean build of its commit.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 24
     - Spares made untouchable before the tree stop it: the tree builder stops on a dont_touch flop, so a dont_touch spare flop placed before the clock tree halts the tree stage of both levels.
     - high
     - Spare gates are fixed and dont_touch from global placement; the spare flop's site is held by a placement blockage and the flop is created there after the tree, then fixed and set dont_touch. The spare check shows every spare present, unmoved, tied and unloaded on the final databases.
     - both levels built through the tree and routing with the spares in place (run record 017); the spare check with its bad inputs of a moved spare and a loaded output
   * - 25
     - Spare scan flops break the project's scan and equivalence scripts: the stage netlist writer stops on a scan input that is not on a chain, the equivalence job refuses registers that its record does not name, the chain trace counts scan flops on no chain, and the stitch finds no clock on a tied clock pin.
     - high
     - The fixed ``spare_`` prefix is passed over by the stage netlist writer, the register record, the chain trace and the stitch, each of which still fails on a non-spare flop that is off a chain.
     - the bad inputs of an unstitched non-spare flop for each script; the routed slice's equivalence, the chain trace and the scan flush of the routed netlists with the spare flops in them
   * - 26
     - The plan named the routed database as the start of later changes, but the signed-off layout is the final one: the stage after routing removes surplus hold cells and the final stage adds fill, so a later change compared with the base layers against the routed database would fail.
     - medium
     - The start is each level's final database of release 1.2, rebuilt exactly from its commit at a pinned thread count.
     - a second build of the release commit from an empty folder whose final reports and DEF match the first (run record 017)
   * - 27
     - The rule to route the top only with its global-route setup met had no way out: release 1.1 read -57.3 ps on the event winner register there and +44.0 ps once routed, two fixes had failed on the tree, and spare clusters on the spine take sites along the path.
     - medium
     - A third fix of the cause is tried and recorded; the path is judged on the routed and extracted layout at SS; its global-route figure must be no worse than -57.3 ps, and if the fix fails the top is routed as in release 1.1 and the path stays open.
     - the winner path at global route and routed, before and after (run record 017)
   * - 28
     - Two clusters in each slice pin channel miss the 25 um reach: at the quarter points, with three more over the logic region, 764 of the slice's cells lie beyond 25 um, the worst 31.7 um in the band between the SRAM rows.
     - low
     - Three clusters in each pin channel, one at the band's height, and the slice's global-route overflow judged with them in place.
     - the spare check's reach per level; the slice's global-route overflow with the clusters in place (run record 017)

Metal-only change
-----------------

The plan for the first metal-only change (release 1.3, the LLDP punt of policy row 2) was reviewed by reading the plan, release 1.2's scripts, records and Makefile, and the slice's synthesized and final netlists of a clean build of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 29
     - The change's sign-off configurations were not bound to the level's limits: a configuration named ``nac_slice_lldp`` that includes the slice's own limits, or none, passes the lock, since no locked limits file carries its name.
     - high
     - Locked limits of the change's names, equal to the levels' own; each configuration of the change includes the file of its own name, which the lock then requires.
     - the lock check of both configurations of the change in CI
   * - 30
     - The top's levels check would read the base slice's run, which ``make signoff`` also leaves under the sign-off folder, and judge the base slice's GDS; the targets check would take its drop from the base runs.
     - medium
     - The top's macro entry for the slice in the change's configuration names the changed slice's LEF, GDS and Liberty and the report of the changed slice's run; the targets check of the change reads the drop of the change's runs.
     - the top's sign-off run of the change, with the levels check on the changed slice's GDS; the targets check on the changed design (run record 018)
   * - 31
     - The equivalence job refuses the changed netlist: it takes every spare out of the compared copy and stops where a spare's output drives a net, and after the change the used spares drive ``read_eapol``'s input; dropping the refusal alone would leave that input undriven.
     - medium
     - The job reads the change's list of used spares, keeps them as logic, and takes out only spares that are still tied and unloaded.
     - the routed changed slice proved against the patched RTL; a bad case whose list leaves a used spare out, which must fail
   * - 32
     - ``make signoff`` could rebuild the wrong base unnoticed: the Makefile's default was 4 threads, release 1.2 was built at 8, and a build at another count is another layout, on which every frozen comparison of the change would still pass.
     - high
     - The default is 8 threads, and the change stops unless both final DEFs have the digests of run record 017.
     - the change's target on a clean checkout; a bad input of a slice DEF with one cell moved, which must stop it
   * - 33
     - Mutants and coverage of the changed RTL were left to ``make signoff``, which runs outside CI, so a landing whose bench no longer caught a mutant of the new comparison would pass CI.
     - medium
     - CI applies the patches to a copy and runs both configurations of the change with the function groups (lock, design, bench, coverage, mutants), side by side with the base configurations.
     - CI on every landing; the bench's own mutant run of the two ethertype constants and the comparison

1.1 GHz speed grade
-------------------

The plan for release 2.0 (the same block at a core period of 0.909 ns, in the same outline and with the same pins, and with the LLDP punt in the RTL) was reviewed by reading the requirements, the plan, release 1.3's documents, records, limits, constraints and bench, and the clock-tree report of a clean build of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 34
     - The top's share of the static drop fails at 1.1 GHz. Release 1.3's top drops 1.864% on VDD against its 2% share; with the SRAMs at 1.1 times their power and the cells' power from the workload at the new period, leakage being 4.8 of 213.4 mW, the drop rises by about 1.098 to about 2.05%, and the top's straps are already the widest that route (run record 010).
     - high
     - The 3% per rail is shared as 0.8% in the slice (about 0.54% at 1.1 GHz) and 2.2% at the top, in the locked limits; the sum stays at 3%.
     - the sign-off's drop check at both levels, and the targets check's drop summed through both levels at 3% with each level's share
   * - 35
     - The locked bench fixes the latency: it fails any verdict that is not exactly 9 cycles from the inner slices or 10 from the outer ones, and its model fixes the slice's read and forwarding cycles, so the earlier allowance of up to two more stations on an outer bus fails every run with traffic on that slice, and the two spare cycles had been counted twice.
     - high
     - Release 2.0 keeps every stage of the verdict path and of the slice; long paths are fixed inside their stages, and a path that would need a new stage stops the work and is reported with its figures.
     - the locked bench's latency check on the RTL and on both netlists (the sign-off's bench and gate-level runs)
   * - 36
     - Placed timing is the wrong gate for the RTL fixes. The coalescing window's endpoints are the entries' clock-gate enables, which lost about 114 ps at the tree at 1.0 GHz (+189.5 ps placed, +75.7 ps after the tree, +30.2 ps routed), and ``desc<N>_ready`` left the slice through the top's port buffer with no register (+44 ps flat at 1.0 GHz); at 0.909 ns both pass a placed gate of 45 ps and fail routed (about -60 ps and -47 ps).
     - high
     - The gate is timing at SS after the tree with propagated clocks, and at global route; the window's match is kept off the clock-gate enables in the check's cycle, and ``desc<N>_ready`` comes from a register by the south pins.
     - the window's and the ready path's slack after the tree, at global route and routed, before and after the change (run record 019)
   * - 37
     - A registered arbiter decision pops a lone event twice: if the decision is registered and the FIFO is popped a cycle later while its request is still a non-zero count, a FIFO holding one event is granted again in the next cycle, popped at zero, and its count wraps; stale entries then reach the window and the queue, and credits come back twice.
     - medium
     - A registered decision discounts the grant in flight: a FIFO whose only event is in flight does not request.
     - the event bench's runs of a single event from one slice and none from the others, and of pairs from two slices; the FIFO's underflow and the arbiter's assertions in every run

Slice floorplan at 1.1 GHz
--------------------------

The plan for release 2.1 (a new floorplan of the slice inside its frozen outline and pin places, and a reworked north strip at the top, to remove the global-route overflow of both levels and the slice's drop at the pin channels' row ends) was reviewed by reading the requirements, the plan, release 2.0's records, scripts and settings, and the global-route logs, congestion reports, drop report and final DEFs of a clean build of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 38
     - Resizing the band, the strips or the pin channels adds no routing room. With the SRAMs at y = 2.16 and 56.16 um, every two-high column leaves 100.44 - 2 x 42 = 16.44 um for horizontal wires however that height is split, and 3,474 of release 2.0's 3,622 overflows are horizontal (M2 1,823, M4 1,651); the nets of bank 0's channel cross bank 1's columns on their way to the logic region, and the channel counts that the plan quoted came from an earlier 108 um slice.
     - high
     - The cause is restated with release 2.0's figures; a candidate must change which logic sits on which side of a column, and is screened by the nets that must cross each SRAM column against its horizontal tracks (at most about 85%) before it is judged at global route.
     - the cut-line count of every SRAM column for release 2.0 and for each candidate (run records 021 and 022)
   * - 39
     - The top's global route also overflows after the tree (117 at release 2.0: M2 35, M4 61, M6 21, all horizontal, in the north strip beside the spine), so a target of no overflow at either level fails there too, and no document listed it.
     - high
     - The top's north strip and channels are read and reworked like the slice, with up to three candidates of their own; the overflow stays listed until it is gone.
     - the targets check's overflow of both levels, with a bad input; the top's global-route report before and after (run records 021 and 022)
   * - 40
     - Flipping an SRAM conflicts with the floorplan check, which fails any SRAM that is not R0 or MY and any bank whose ways do not face its timer banks at the same height, and a flipped SRAM at the 2.16 um step has its first M4 pin half a track off.
     - medium
     - SRAMs stay R0 or MY; a floorplan that flips one changes the check's orientation and facing rules with it, each with a bad input, and puts a flipped SRAM's bottom at y = 1.08 + 2.16m um.
     - the floorplan check on the chosen floorplan in CI, with a bad input for each changed rule
   * - 41
     - Keeping the reset synchronizers by ``rst_n`` conflicts with the drop-location target: the pin stands over bank 1's pin channel, so with the synchronizers in the channel the worst drop is at the channel's east row end (VDD 0.680%), and with them outside it the raw reset's flat recovery at slice 3 fell to -7.9 ps.
     - medium
     - The floorplan gives ``rst_n`` and ``desc_ready`` logic rows outside every pin channel, at least 3 um deep and within a few um of each pin, with the SRAM clock buffers' sites clear of them, or feeds the channels' row ends from a strap or a via stack.
     - the slice's drop report with its worst instance and place; the flat raw-reset recovery at every slice
   * - 42
     - Candidates were not compared on area, with about 6 um2 of room left in each slice: release 2.0 stands at 52.96% of 60,747.5 um2 and every um2 of the slice counts four times, so a rebuilt SRAM tree and new hold cells at the SRAM inputs can use up the room before the targets check sees it.
     - medium
     - Every candidate is compared on the slice's cell area at global route, taps and spares included, against release 2.0's plus about 6 um2; room may be made by moving the spares toward the 1.5% floor while the 25 um reach holds.
     - the slice's cell area of each candidate in the run record; the targets check's utilization

AHB-Lite slave after a fabric reset
-----------------------------------

The change of the AHB-Lite slave's reset (release 2.1.1: the bus side resets from ``rst_fabric_n`` itself and takes every address phase from the first fabric edge after the release) was reviewed by reading the requirements, the specification, the interface manual and the changed RTL and constraints, by simulating the block with a bench of the review's own around both resets, and by timing the routed top at FF with the reset ports' hold exception lifted.
Three faults were shown, and a set of statements that the change had left stale; the design and the documents were fixed as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 22 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 49
     - Both resets low, ``rst_fabric_n`` released first and ``rst_core_n`` 5 ns later: a write of ``CONTROL`` taken at the second fabric edge after the fabric release, while the core pin is still low, waits for the handshake to arm and is then carried out and answered OKAY, because the slave's copy of the core reset was cleared by the fabric reset and masked until it settled. The interface manual answers ERROR to any access while the core domain is in reset.
     - medium
     - The slave's synchronizer of the core reset is not cleared by the fabric reset, and the core reset is judged from it without a mask.
     - ``nac_ahb_tb`` ``core_held``: both resets, the core pin released 0 to 7.5 ns after the fabric pin, and a write taken at each of the first three edges (ERROR and no effect while the core pin is low; seen to fail on the first form of the change)
   * - 50
     - The core reset row of the interface manual gave four fabric edges after ``rst_core_n`` rises on which an access still ends with ERROR. Released 50 ps after a fabric edge, the core domain's synchronizer lets go before the next edge and the slave sees it two edges later, so a write taken at the third or fourth edge is carried out.
     - low
     - The row gives the first two edges, and the third where the core domain's synchronizer releases after the first of them.
     - ``nac_ahb_tb`` ``core_release``: a core reset alone released at five offsets in the fabric cycle, with a write taken at each of the first four edges
   * - 51
     - The hold exception of the reset ports also covered the fabric pin's new synchronous path into the slave's transfer state, so a release taken on the edge before it (a lost hold race) would open the ready at the first edge after the release, which the documents and the top-level testbench forbid; neither the flow nor the sign-off checked it (+24.4 ps at FF with the exception lifted).
     - low
     - The fabric reset's hold exception covers the synchronizers' asynchronous pins only.
     - the top's sign-off timing, which then times hold from ``rst_fabric_n`` into the slave's transfer state
   * - 52
     - Stale statements: the integration notes had both resets released synchronously inside the block, the port table gave ``rst_fabric_n`` as asynchronous only, the specification had every other flop reset from the synchronized reset (the slave's address phase now has none), this table's row 16 named the synchronized reset alone, the constraints' comment had the pin open the ready on its release, and the test plan of the AHB-Lite bench quoted the old row of the interface manual.
     - low
     - Each statement is written again to say what the design does.
     - none needed
