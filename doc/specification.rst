Specification
=============

mitella-nac gates every ingress frame of a 48-port access switch against its 802.1X and MAC-authentication session table.
The ingress parser hands each frame's descriptor to one of four port-group slices, and the forwarding lookup takes back one verdict per descriptor.
Each slice serves 12 mGig ports and one uplink, holds 1,024 sessions, checks the source MAC and port of each descriptor against them, applies the port's policy and returns forward, drop or punt with a VLAN profile.
A top level, the spine, turns each slice's result into a verdict through a VLAN profile table, collects the slices' events into a punt-event queue, and holds the register block behind a 32-bit AHB-Lite slave.

The block is built on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C, a core period of 0.909 ns) as the top level ``nac_top`` with four copies of one hardened slice partition ``nac_slice``.
Releases 1.0 to 1.3 ran the core clock at 1.0 GHz; release 2.0 is a new layout of every layer for 1.1 GHz, in the same outline and with the same pins.
Ports and registers are listed in the interface manual.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
   * - slice lookup pipeline
     - ``nac_slice``
     - descriptor register, per-way hash, four-way read, forwarding merge and compare, port policy, result register
   * - maintenance scheduler
     - ``nac_slice``
     - grants the maintenance edges to host writes, sweep write-backs, sweep reads and the clearing pass
   * - sweep
     - ``nac_slice``
     - walks the 256 indices, finds due deadlines, writes back one way per edge, raises reauthentication and expiry events under credits
   * - command unit
     - ``nac_slice``
     - staging words, install by key, slot write and read, slice registers
   * - port registers
     - ``nac_slice``
     - control, host mode, profiles and port owner for 13 ports, and the slice's critical flag
   * - result inputs and stations
     - ``nac_top``
     - one register stage on each bus of the outer slices, a spine input register for each slice
   * - profile copies
     - ``nac_top``
     - four copies of the 256-entry VLAN profile table, one per slice, each with its pending write
   * - event path
     - ``nac_top``
     - an event FIFO per slice, a round-robin arbiter, the coalescing window, the punt-event queue and its counters, credit return
   * - register block
     - ``nac_top``
     - spine registers, slice command sequencing, profile access, queue access, tick prescaler
   * - AHB-Lite slave
     - ``nac_top``
     - the fabric-clock slave and the four-phase crossing to the register block

Memories and words
------------------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - contents
   * - session way 0 to 3
     - ``fakeram_256x64``
     - 4 per slice
     - session words
   * - timer bank 0 to 3
     - ``fakeram7_256x32``
     - 4 per slice
     - timer words; bank W belongs to way W
   * - profile copy 0 to 3
     - ``fakeram7_256x32``
     - 4 at the top
     - profile words, copy N serving slice N
   * - punt-event queue
     - ``fakeram_256x128``
     - 1 at the top
     - queue entries, as in the interface manual

Every memory is single-port and reached through a wrapper.
The memory models give undefined read data after a write or without an enable, so the design uses read data only in the cycle after a read.

.. list-table:: Session word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 47:0
     - ``mac``
     - source MAC address
   * - 51:48
     - ``port``
     - port within the slice
   * - 53:52
     - ``state``
     - 0 unauthorized, 1 authorized, 2 held, 3 auth-fail
   * - 61:54
     - ``profile``
     - VLAN profile index
   * - 62
     - ``valid``
     - the slot holds a session
   * - 63
     - ``notify``
     - an expiry event is owed to the host

.. list-table:: Timer word
   :header-rows: 1

   * - bits
     - field
   * - 14:0
     - reauthentication deadline, in ticks
   * - 15
     - reauthentication enable
   * - 30:16
     - session deadline, in ticks
   * - 31
     - session enable

The key of a session is its ``port`` and ``mac``.
A lookup hits a way when the word read is valid and its key equals the descriptor's.

Hash functions
~~~~~~~~~~~~~~

The slice is skewed-associative: each way has its own 8-bit index, so that a session can live in any of four slots and two sessions that collide in one way seldom collide in another.
Let ``k`` be the 52-bit key ``{port, mac}`` and ``r`` be ``k`` rotated left by ``13 W`` bits within 52 bits for way W.
The index of way W is the XOR of the seven bytes of ``{4'b0, r}``, that is ``r[7:0] ^ r[15:8] ^ r[23:16] ^ r[31:24] ^ r[39:32] ^ r[47:40] ^ {4'b0, r[51:48]}``.

Install load
~~~~~~~~~~~~

Installs place sessions by key.
The stated load is 512 sessions per slice, half the table.
Up to that load a random population of sessions is placed by the install command in nearly every case, because a new session fails only when all four of its slots are held.
An install that finds all four slots held answers NOFREE and changes nothing.
The host then reads the four residents, moves one of them to another of its own free slots with a slot write (moving that slot's resident first where it has no free slot either), and installs again, so a random population of the stated load is always held.
The hash is linear, and the rotations keep bits ``a`` and ``a + 8`` of ``{port, mac}`` (``a`` = 0 to 4) a byte apart in every way, so keys that differ only in such bit pairs have the same four slots, and at most four of them can be held.
At the stated load one move serves in most cases and two in the rest.

Slice pipeline
--------------

A free-running slot bit toggles every cycle from the end of the slice's reset.
A descriptor is accepted only in a cycle with the slot bit at 0 (``desc_ready`` is low in the other cycles), so one descriptor is taken every two cycles at most.
The handshake cycle is cycle 0.

``desc_ready`` is driven from a register placed by the slice's south pins, loaded a cycle ahead from the slot bit and the clearing pass, and gated only by a second synchronizer of the core reset placed beside it (see Resets).
The slice's main reset synchronizer feeds every register of the slice and so reaches the pin late through its buffer tree, and at 0.909 ns the output budget of 379 ps after uncertainty no longer covers that tree and the top's port buffer (design review row 36).

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - descriptor register; hash; session-way address and enable; the four ways sample at the end of the cycle
   * - 2
     - SRAM read; read-data register
   * - 3
     - forwarding merge; four-way compare of MAC and port; hit register
   * - 4
     - port policy; result register (``res_valid`` high in cycle 5)

Edges
~~~~~

The clock edges of the slice's memories are shared.
Lookups own the edges that end odd cycles (the edge at the end of cycle 1 of a lookup), and maintenance owns the edges that end even cycles.
Throughput is therefore one descriptor every two cycles, with or without maintenance, which at 1.1 GHz is 550 M descriptors per second per slice and 2.2 G per second for the block.

On each maintenance edge the scheduler grants one request, in this order: host command (the read or write of an install, a slot write, a slot read), sweep write-back, sweep read, clearing pass.
An install that answers NOFREE leaves its reserved write edge idle.
A host write or sweep write-back writes one session way and its timer bank at one index.
A sweep read reads all four ways and all four timer banks at one index.

Forwarding
~~~~~~~~~~

A lookup sees every write granted before its compare stage.
Exactly one maintenance edge, the one that ends cycle 2, falls between its read and its compare.
The compare stage therefore holds the write of that edge (way, index and session word) and uses it in place of the word read wherever the way matches and the index matches the lookup's index of that way.

Port policy
-----------

Each port has a control, a host mode, four profile indices with three enables, and a port owner.
The slice has a critical flag, set by the host while the authentication server is unreachable.
The decision uses the descriptor, the compare result (hit, and the hit session's state and profile) and these registers, and takes the first row that applies.

.. list-table::
   :header-rows: 1

   * - row
     - condition
     - action
     - class
     - profile
     - new-host event
   * - 1
     - ``port`` above 12
     - drop
     - assigned
     - 0
     - no
   * - 2
     - ``ethertype`` is 0x888E (EAPOL) or 0x88CC (LLDP, IEEE 802.1AB); 0x888E alone before release 1.3
     - punt
     - assigned
     - 0
     - no
   * - 3
     - control force-unauthorized
     - drop
     - assigned
     - 0
     - no
   * - 4
     - control force-authorized
     - forward
     - assigned
     - default
     - no
   * - 5
     - hit, state authorized
     - forward
     - assigned
     - the session's
     - no
   * - 6
     - host mode multi-host, port owner authorized
     - forward
     - assigned
     - the port owner's
     - no
   * - 7
     - hit, state auth-fail, auth-fail enabled
     - forward
     - auth-fail
     - auth-fail
     - no
   * - 8
     - slice critical flag set, critical enabled
     - forward
     - critical
     - critical
     - on a miss
   * - 9
     - guest enabled
     - forward
     - guest
     - guest
     - on a miss
   * - 10
     - otherwise
     - drop
     - assigned
     - 0
     - on a miss

Rows 5 to 10 apply to ports in auto control.
Row 2 punts LLDP (ethertype 0x88CC) as well as EAPOL, under every control mode, from authorized, unauthorized and unknown sources alike, on ports 0 to 12; row 1 still drops either on a port above 12.
LLDP is link-local and addressed to the switch itself: a phone announces its voice VLAN by LLDP-MED before it authenticates, so the switch must see the frame on an unauthorized port, and must not forward it on an authorized one.
Releases 1.2 and earlier punt only 0x888E and treat LLDP as any other frame: dropped on an unauthorized port or in force-unauthorized control, forwarded on an authorized one or in force-authorized control, and raising a new-host event where rows 8 to 10 say so.
The change is one comparison, the one that loads the lookup's read-stage flag (``read_eapol``, which keeps its name); no port, pipeline stage or latency changes.
Release 1.3 made it in the metal layers of release 1.2's slice (see Metal-only changes), and from release 2.0 it is part of the RTL.
In rows 8 to 10 a new-host event is raised only on a miss, and in single-host mode only while the port owner is not authorized, so that a second host on a single-host port is dropped without an event.
The verdict's VLAN is the profile's VLAN for forward, and the descriptor's VLAN for drop and punt.

Port owner
~~~~~~~~~~

In single-host and multi-host mode the port has one owning session.
An install or slot write of a valid, authorized session on a port in either mode makes that slot the port's owner: authorized is set, and the owner's way, index and profile are recorded.
Any write to the owner's slot that leaves it without a valid authorized session of the owner's port clears authorized, whether it comes from the host or from the sweep's expiry.
The owner takes effect for lookups whose policy stage follows the write's edge.
In multi-host mode other hosts on the port are forwarded with the owner's profile while the owner is authorized, and dropped once it expires.

Sweep
-----

The sweep walks the indices in ascending order, from 0 after a core reset to 255, and starts again, so the events of one pass leave in index order.
On a maintenance edge it reads the four ways and four timer banks at its index.
For each way with a valid session it then finds what is due, comparing each enabled deadline ``d`` with the tick count ``t``: ``d`` is due when ``(t - d) mod 2^15`` is below ``2^14``.
It then writes back, one way per maintenance edge, each way that needs it, in any order within the index, so the events of one index come in any order, and moves to the next index when the last such way is written or when none needs it.

.. list-table::
   :header-rows: 1

   * - found in a way
     - write-back
     - event
   * - session deadline due
     - state unauthorized, both enables cleared, deadlines kept; ``notify`` set if no credit is held
     - expiry, if a credit is held
   * - reauthentication deadline due, session deadline not due
     - reauthentication enable cleared, only if a credit is held; the deadlines and the session enable are kept
     - reauthentication, if a credit is held
   * - ``notify`` set
     - ``notify`` cleared, only if a credit is held; the timer word is kept
     - expiry, if a credit is held

Each way takes the first row that applies, and a write-back raises at most one event.
A due session deadline written back with a credit held also clears ``notify``.
The credit is tested, and used, on the write-back's own edge.
An expired session is unauthorized at once, whatever the host does, and its expiry event is owed until a credit is free.
A reauthentication that finds no credit leaves the slot unchanged, and is taken again on a later pass; if the session deadline falls due first, only the expiry event is owed.
Each deadline fires once, until the host sets it again.
A host write to a way and index that the sweep has read but not yet written back cancels that write-back; the sweep reads the index again on its next pass.

A tick is at least 4,096 cycles.
One pass takes at most 256 reads and 1,024 write-backs, or 2,560 cycles without host writes, so a pass never misses a tick.

Credits
~~~~~~~

A slice starts with 8 credits after a core reset.
The spine returns a credit when the queue entry of a reauthentication or expiry event is popped, or when such an event is dropped by the coalescing window.
Credits come back one per cycle on ``evt_credit``.
Space is reserved for every credited event in the FIFOs and the queue, so no reauthentication or expiry event is ever dropped.

Clearing pass
-------------

After a core reset each slice writes zero words to all 256 indices of its eight memories, one index per maintenance edge (512 cycles), and the spine writes zero to the four profile copies.
The pass ends, and ``desc_ready`` is first high, in cycle 514 after the core reset is released, cycle 1 being the cycle that begins at the first clock edge after the release.
Until its pass ends a slice holds ``desc_ready`` low and answers every command with ERROR, and the register block answers profile and slice accesses with ERROR and shows the pass in ``STATUS``.
No lookup or sweep therefore reads a word that was never written, and a core reset empties the session table.

Spine
-----

Verdict path
~~~~~~~~~~~~

Each slice's result enters a spine input register, after one station on the buses of the outer slices.
The input register's profile index addresses that slice's profile copy, the read word is registered, and the verdict is formed and registered at the north edge.

.. list-table:: Latency from the handshake (cycle 0) to ``verdict<N>_valid``
   :header-rows: 1

   * - step
     - inner slice
     - outer slice
   * - slice pipeline, result register loaded at the end of cycle 4
     - 4
     - 4
   * - station between slices
     - 0
     - 1
   * - spine input register
     - 1
     - 1
   * - profile copy samples its address
     - 1
     - 1
   * - profile read-data register
     - 1
     - 1
   * - verdict register
     - 1
     - 1
   * - ``verdict<N>_valid`` high in cycle
     - 9
     - 10

The bound is 12 cycles, so an outer bus can take at most two more stations.

A profile write is held by each copy and written on that copy's next edge without a read, which is at most two cycles away because a copy is read at most every other cycle.
The register block ends the write once all four copies hold it.

Event path
~~~~~~~~~~

Each slice's events enter a 16-entry FIFO.
A reauthentication or expiry event is always accepted; a new-host event is accepted only while the FIFO holds fewer than 8 events, and is otherwise dropped and counted.
A round-robin arbiter takes one event per cycle from the FIFOs into a registered winner, so that while all four FIFOs hold events, any four successive winners come from four different slices.
In the next cycle the coalescing window checks the winner's key (type, slice, port, MAC) against its entries, and the event is either dropped as a duplicate or written to the queue.

From release 2.0 the arbiter registers its decision a cycle before the winner is loaded.
In the cycle after a decision, the chosen FIFO is popped and its head event is loaded into the winner, while the next decision is taken.
A FIFO whose event is in flight in this way requests again only if it holds at least two events, because otherwise its only event would be granted twice, its count would wrap, and a stale entry would reach the window and the queue.
While the queue stalls the winner, the decision in flight is held and no new one is taken.
The order of decisions is that of release 1.3, and each winner follows one cycle later.
The reason is timing: with the decision taken in the winner's own cycle, the select that the FIFOs' counts drive had to reach the read multiplexers of the outer FIFOs and come back to the winner register within one period (run record 017), and at 0.909 ns it does not.

The window has ``COALESCE_ENTRIES`` entries, each holding a key and the queue address of its event.
The entries are kept in a ring of ``COALESCE_ENTRIES`` + 1 slots, and the slot that the insertion pointer names is always free.
Every winner's key and the queue's write address are written into that free slot on the edge that ends the check, whatever the check finds, so the slots' clock gates are enabled by registered signals only.
An insert then marks the slot valid, removes the slot after it, which holds the entry inserted ``COALESCE_ENTRIES`` inserts earlier, and moves the pointer there; a duplicate or a drop for lack of room leaves the valid flags and the pointer as they are.
The keys held are therefore those of the plain ring of ``COALESCE_ENTRIES`` entries, while the match result reaches only data inputs in the check's cycle (design review row 36).
``COALESCE_ENTRIES`` is 16, the planned size, within the accepted 8 to 16.
The size is chosen against the planned size of the whole block (about 112,000 cells placed, 40,000 unique), which the complete design falls well short of at every accepted setting, so the largest window comes nearest; throughput does not depend on it.
The check against 16 keys and the insert must finish in the cycle after the arbiter's registered winner, and the timing of that path at the slow corner is recorded in run record 013 at 1.0 GHz and in run records 019 and 020 at 0.909 ns.
It holds a key only while that event is unread: a key is inserted when its event is written to the queue, in the next entry of a round-robin pointer, and removed when that queue entry is popped.
A duplicate is therefore dropped only while an earlier copy waits in the queue.

The queue holds 256 entries.
New-host events may fill it only up to 224 entries, so the 32 entries left stay free for the slices' 32 credits.
A new-host event that finds no such room is dropped and counted in ``QUEUE_FULL_DROPS``.
The oldest entry is kept in a head register, read by the host in four words and removed by ``QUEUE_POP``.

From release 2.0 the queue, like the window, takes every checked winner as if it were inserted wherever that is unseen: the queue's memory writes the winner's entry at the write address, and the head register takes it when the queue is empty after this cycle, whatever the check finds.
The write address is the first free entry, and a head register that takes an entry without an insert stays invalid, so neither write shows at the ports (``QUEUE_HEAD0`` to ``QUEUE_HEAD3`` read 0 while the queue is empty).
The check's result then reaches only the queue's pointers and valid flag, the window's valid flags and pointer, and the counters, because the memory's enable and the head register's clock gate had taken the last of the check's cycle at 0.909 ns.
The window's head flag of the free slot is also set on every check, by the same rule.

Register block and AHB-Lite slave
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register block runs on the core clock.
The AHB-Lite slave runs on the fabric clock and passes each served transfer to it by a four-phase request and acknowledge.
The slave holds address, direction and write data in registers without reset, raises the request, and ends the transfer when the acknowledge arrives with the read data and the error flag, which the register block holds in registers without reset.
Both sides keep the held words stable until the other side has finished with them, so a transfer is carried out whole or not at all whichever side is reset.
The side that answers arms only after it has seen the request low once after its own reset, so a request left over from before a reset is never carried out.
The slave, after its own reset, starts a new transfer only after it has seen the acknowledge low.
Each crossing uses a two-flop synchronizer behind a wrapper.

The tick prescaler counts ``PRESCALE + 1`` cycles per tick, and the 15-bit tick count is sent to every slice.
Prescaler and tick count restart at 0 when the core reset is released, and a queue entry's tick is the count at its insertion.

Resets
------

Each reset has a synchronizer for each level and domain that uses it: asynchronous assertion, release on the second clock edge.
From release 2.0 each slice has a second synchronizer of its core reset beside its south pins, whose output only gates ``desc_ready``, so that the port is low from the moment the reset is asserted without a path through the main synchronizer's buffer tree.
The slice's ready register is cleared by the main synchronized reset and set again only after the clearing pass, so the two synchronizers need not release on the same edge.
Those synchronizer flops are the only flops with an asynchronous reset, because the kit has no scan flop with an asynchronous reset.
Every other flop with a reset takes it synchronously from the synchronized reset, except the AHB-Lite slave's transfer state, which resets synchronously from ``rst_fabric_n`` itself.
Registers that only hold data, such as the held words of the four-phase handshake and the slave's address phase, have no reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``rst_core_n``
     - 20 ns
     - core domain of the top and all four slices: pipelines, FIFOs, window, queue pointers, counters and registers; then the clearing pass. ``desc<N>_ready`` and ``verdict<N>_valid`` are low, and AHB accesses end with ERROR
   * - ``rst_fabric_n``
     - 20 ns
     - the AHB slave: ``ahb_hreadyout`` low, no transfer accepted, ``irq`` low; address phases are taken again from the first fabric edge after the release
   * - both
     - 20 ns
     - as both rows above

20 ns is 22 core cycles at 0.909 ns (20 at 1.0 GHz) and 8 fabric cycles.
It covers the two-flop synchronizers of both domains, the pipeline of each level, and the four-phase handshake, whose held words are not reset.
The longest answer of the register block, a slice command of about 16 cycles, ends within a fabric reset of that length, so the slave, which arms after its reset on seeing the acknowledge low, never takes an old answer for a new transfer.
The AHB-Lite master shares ``rst_fabric_n``, drives IDLE while it is low and may start a transfer in the first cycle after its release, which follows a fabric edge as the bus protocol requires.
The slave's transfer state, ready and response therefore reset from the pin, and the slave takes every address phase from the first fabric edge after the release, two edges before its synchronized reset lets go.
``ahb_hreadyout`` falls at once with the synchronized reset, so it is low at every fabric edge inside the reset, and it is low at the first edge after the release, from which IDLE and BUSY transfers get a zero-wait OKAY.
A served transfer taken before the handshake is armed waits in its data phase until the synchronizers have settled and the acknowledge has been seen low, and then crosses to the core domain as usual.
The slave's copy of the synchronized core reset is not cleared by the fabric reset, so a transfer taken on the first edges after a fabric release while the core domain is in reset ends with ERROR.
A release that misses the fabric edge only opens the ready one edge later, because the master drives IDLE until that edge.
A transfer whose data phase is under way when the fabric reset starts is abandoned together with the master.

Scan and clock gating
---------------------

Every flop except the reset synchronizers is a scan flop.
Chains are per clock domain and never mixed: four in each slice, and 19 core chains and one fabric chain at the top ports.
Sixteen of the core chains pass through the slices.
Each of them is led by a segment of top-level core flops placed near that slice's side of the spine, and goes on through one chain of the slice.
A segment holds (top core flops - 3 x slice chain length) / 19 flops, computed by the stitch from the netlist, and the other three core chains hold the remaining top core flops, so that every core chain is about as long as the others.
The stitch drives the slice's ``scan_in`` bit from its segment's last flop, not from the top's port, to which the RTL ties it, and the slice's ``scan_out`` bit stays on the top's port.
The chain table of the integration notes gives the lengths and inversion of the routed netlists.
No chain ends on a synchronizer's first stage.
Chains are stitched by location after the first placement, and the flops behind one clock gate stay together in their chain, because each gate's branch of the tree is balanced on its own and every step between branches needs hold buffers in mode ``shift``.
Clock gates are the kit's integrated clock gate behind a wrapper, with ``test_mode`` on its test enable.
In mode ``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns; in mode ``func`` both are 0.

Clocking
--------

The core clock enters at the north edge of the spine.
The top level's tree is a balanced trunk that runs west and east in the north strip and reaches each slice's clock pin at the middle of its north edge, so the pin lies in the same place in R0 and MY.
The outer slices are twice as far from the root as the inner ones, so the inner branches carry matching delay, and each slice pin is balanced against that slice's own measured insertion delay.
The tree builder balances a slice by its latest register, which its timing view gives, and that left the slices' registers about 50 ps ahead of the top's.
The flow therefore reads the slice's mean insertion delay at the slow corner from the slice's final report and puts delay buffers ahead of each slice's clock pin, keeping the count that brings the pin's arrival plus that mean nearest the mean arrival at the top's own registers.
At FF the slices' register arrivals then lie within the top's as well (232 to 268 ps against 231 to 274 ps in run record 016).
The SRAM clock pins hang on the register tree of their level, not on a separate macro tree: each has a buffer of its own beside a register leaf, fed from the net above that leaf, so that its 25 fF pin does not slow the leaf.
The wire to that buffer has the same delay at every corner while the flops' cells speed up, so at FF an SRAM's clock came up to 50 ps after the clock of its write-data flops, and the SRAM's hold requirement of 50 ps then needed delay on every write-data bit.
After the tree, each slice SRAM is therefore fed one level further up the tree, and again, while its worst hold slack at FF gains at least 5 ps, the setup into it at SS stays met and its clock comes no earlier than the slice's earliest flop at SS, which bounds the skew.
The top's SRAMs stay at their leaves, since none of their hold paths needed delay for their clock.
The arbiter's winner register, behind its own clock gate, is clocked one delay buffer (about 20 ps at SS) later than the tree builder placed it, where that keeps it no later than the level's latest register.
Its worst path, from the event FIFOs' counts through the round-robin select and the FIFOs' read multiplexers, lost 59 ps to the clock at release 1.0, while the worst path from it, into the coalescing window, kept 102.4 ps on the routed layout (84.6 ps with the later clock).
After the tree is built, each clock gate farther than 5 um from its branch's first buffer is moved beside it, because a gate left at its enable logic drives that distance alone and makes its branch late.
The fabric clock reaches only the AHB-Lite slave and the fabric side of the synchronizers.

.. list-table:: Clock budgets
   :header-rows: 1

   * - figure
     - limit
     - budget
   * - core insertion delay to any flop or SRAM clock pin, slow corner, 5% late derate
     - 595 ps
     - 280 ps in the slice and 260 ps from the root to a slice pin, 540 ps nominal and 567 ps derated
   * - skew over every core flop and SRAM clock pin of both levels, each corner, without derates
     - 100 ps
     - 40 ps inside a slice, 60 ps for the top's balance
   * - setup uncertainty, core and fabric
     - 30 ps and 75 ps
     -
   * - hold uncertainty
     - 10 ps
     - a slice keeps 6 ps more hold margin for flat timing

Hold closure
~~~~~~~~~~~~

Hold is repaired after the tree on placement estimates and after global routing, with a margin of 6 ps in a slice and 4 ps at the top, and a last time on the extracted parasitics of the routed wires, with a margin of 6 ps at both levels.
Only hold repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67`` in RVT), which give about twice the delay of a ``BUFx2`` for the same area.
Every other step keeps them barred, because they are slow wherever they land, and hold repair leaves 20 ps of setup slack at SS on every path that it lengthens.
The estimates before routing make the hold paths shorter than the routed wires do, so most chains of hold cells come out of routing with more slack than one of their cells gives.
A stage after detailed routing takes such surplus cells out.
It walks each tree of hold cells from its root and takes a cell out where every endpoint that the cell reaches keeps its margin of hold slack at SS and FF (8 ps at both levels) after the delay of the cells already taken out on the way, on the extracted parasitics of the routed layout.
The merged nets are routed again, and the routed repair then mends only the ends that miss its margin, so that it does not pad back what the stage took out.
The routed repair and the surplus stage keep these margins because the final extraction reads hold below the repair's own at both levels: the sign-off's extraction reads a slice's worst hold about 2 ps below the flow's, flat timing reads hold inside a slice a few ps below the slice's own timing, and at the top the final extraction read a scan input's hold 4.6 ps below the repair's.
Before that repair, the routed clock tree is evened out against the tree's sink slew, because routed leaf wires can leave sinks over it (a gated leaf of 11 flops in a slice's pin channel reached 84.5 ps at TT against the limit of 60 ps).
At the top, setup repair before routing aims 20 ps past met timing, because the worst paths, from the event FIFOs into the arbiter, moved by up to 60 ps between global route and the routed layout from one build to the next.

Port delays refer to the mean clock arrival at the registers of the port's paths.
Integration provides a chip clock balanced to that point, and the block's insertion delay at each corner is handed over with its views, so the 400 ps input and 500 ps output budgets are not spent on the block's own tree.
These delays are the neighbours' own and stay the same in time at 1.1 GHz, so after the 30 ps of setup uncertainty the block has 479 ps from a descriptor pin to its first register and 379 ps from the verdict register's clock to its pin (570 ps and 470 ps at 1.0 GHz).
Slice-to-spine paths are register to register, so the slice's port budgets are shares of the period, taken from the worst of the four slice positions; one set holds in R0 and MY.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Slice port delays are shares of the core period, counted from the mean clock arrival at the slice's registers, and one set holds for every position.
Each spine-facing bus of a slice ends at a register in the neighbouring channel or in the spine: a station for P0 and P3, a spine input register for P1 and P2.
In MY the east pins become west pins facing the same neighbour, so the worst outside path is the same in both orientations.
That path is the channel of at most 12 um plus the reach into the spine, some 40 um of buffered wire (under 60 ps), the receiving register's setup and the 60 ps of skew that the top may leave, well inside the 60% left outside the slice.
The descriptor ports add the top's own budget to the port buffer and the short wire of the south strip, about 50 ps: 450 ps in and 550 ps out at 0.909 ns, written as 50% and 60% of the period (45% and 55% at 1.0 GHz).
That leaves the slice 424 ps from ``desc_valid`` and ``desc_data`` to the descriptor register and 334 ps from the ready register's clock to ``desc_ready``.
The spine-facing shares stay at 40%, 364 ps outside the slice at 0.909 ns, which still covers the channel, the reach into the spine, the receiving register's setup and the top's skew.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - delay outside the slice, share of the period
   * - ``desc_valid``, ``desc_data``
     - in
     - 50%
   * - ``desc_ready``
     - out
     - 60%
   * - ``evt_credit``, ``tick``, ``cmd_valid``, ``cmd_op``, ``cmd_addr``, ``cmd_wdata``
     - in
     - 40%
   * - ``res_valid``, ``res_data``, ``evt_valid``, ``evt_data``, ``rsp_valid``, ``rsp_status``, ``rsp_rdata``
     - out
     - 40%
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40% in both modes

Floorplan
---------

The block lies between the ingress parser to the south and the forwarding lookup to the north, with the slices in the order P0 P1, spine, P2 P3 from west to east, and P2 and P3 mirrored (MY).
The outline follows from a utilization of 53%: the standard-cell area of both levels, taps included, plus the SRAM area, over the core area.
The die is 5:1.

Inside a slice, drawn in R0, the eight SRAMs stand in four two-high columns, and their pins face either the one pin channel or the logic region.
From west to east: timer banks 0 and 1, mirrored so that their pins face east; the pin channel of 12 um; timer banks 2 and 3, whose pins face west; session ways 0 and 1, mirrored; the logic region; session ways 2 and 3, whose pins face west; and a strip of 5 um along the east edge for the east pins' buffers.
The SRAMs block M1 to M4, so a net crosses an SRAM column only on M2 or M4 through the column's free height: 100.44 - 2 x 42 = 16.44 um, a band of 12.0 um between its two SRAMs and strips of 2.16 and 2.28 um above and below them, which hold 531 horizontal tracks after the router's adjustment of 0.25.
The ways carry most of the SRAM traffic (the lookup key, the staged session word, the compares, the forwarding merge and the words read for the host), about 300 nets for each pair of ways, so they face the logic region directly and their logic is placed there without crossing a column.
The timer logic (deadline compares, the sweep's held timer words and the timer write data) is placed in the pin channel, and each net from outside that feeds several cells there enters it through one buffer placed in the channel; its nets cross timer banks 2 and 3 and ways 0 and 1, and the east pins' nets cross ways 2 and 3.
Release 2.0's floorplan, two banks of a way column and a timer column facing each other across a channel each, sent both banks' traffic across the column next to the logic region, which needed 518 of its 531 tracks (run record 021); this floorplan needs at most 232 (run record 022).
The descriptor pins are on the south edge below the logic region and the ways around it, the spine-facing pins on the east edge, and the clock pin in the middle of the north edge, so that it lies in the same place in both orientations.
The reset pin (x 64.86 um, north) and the ready pin (x 79.07 um, south) lie over the logic region, so the reset synchronizers and the ready register stand in its edge rows beside them, outside the pin channel.

The spine holds profile copies 0 and 1 on its west side and 2 and 3 on its east side, each with its pins facing inwards, and the queue in the middle.
Verdict, AHB-Lite and interrupt pins are on the north edge over the spine, inside the central third; the descriptor pins lie on the south edge along their slices; scan pins are on the north edge outside the central third; clocks and resets are at its centre.
Macros are placed in R0 or MY only, on the placement grid, with halos of at least 2 um.
Over a slice the top has only M2 and M4 for wires along the north and south strips, beside the clock trunk, the buses to the outer slices and their repeaters, so the spine's own logic is kept out of the strips over the slices by soft placement blockages: global placement leaves them alone, and repair buffers, port buffers, the trunk and the spare clusters may still stand there.
The verdict registers stand in the north strip under their pins, in a region that reaches one channel's width (10.6 um) past the outermost verdict pins, so that the 66 registers of each pair of slices, whose pins lie within 7 um at either end of the spine, spread over the strip of the inner channel.
With the spine's logic spread into the strips over the inner slices, release 2.0's top overflowed 117 times after the tree, 112 of them in the north strip (run record 021).

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - item
     - size
   * - standard cells of both levels (four slices and the top, taps included) and SRAMs, at freeze
     - 32,181.5 um2
   * - core of ``nac_top``, at 53% of that area
     - 551.4 x 110.2 um, 5.0:1
   * - south and north strips
     - 4.3 um and 5.4 um high
   * - each slice
     - 106.1 x 100.4 um (372 rows)
   * - channels P0/P1, P1/spine, spine/P2 and P2/P3
     - 10.6 um
   * - spine between its channels
     - 84.9 um

The area at freeze is that of the routed block of run record 009, and it is a fixed figure in the top's floorplan settings, so the outline no longer moves with the netlist.
The slice's height is what the outline leaves between the top's strips: its two-high SRAM columns and their middle band take 96 um, and strips of about 2.2 um remain above and below them.
The slice's width followed from its own cells and SRAMs at 53% at freeze, and is now a fixed figure in the slice's floorplan settings, as the top's area is.
The spine takes the rest of the die.

RTL freeze
~~~~~~~~~~

The RTL is frozen with the outline above (run record 009).
From then on an RTL change needs a reason from a report, a review or a failing test, and the bench's coverage of lines and branches is held at 90% or more on every landing.

.. list-table:: Changes after RTL freeze
   :header-rows: 1

   * - change
     - reason
     - record
   * - ``COALESCE_ENTRIES`` from 8 to 16
     - The size was first read against the top level's planned 16,000 cells, but the sizing rule refers to the planned size of the whole block, which every accepted setting falls well short of, so the planned 16 comes nearest. The one-cycle check and insert at 16 entries is a named risk that the hand-off must show met.
     - 013
   * - segments of top flops ahead of the slice chains
     - The three top-only core chains held 2,581 flops each against the slices' 541, so they set the shift time alone. The segments bring every core chain to about 891 flops, and the stitch and the floorplan and scan check follow the chains through the slices (design review rows 10 to 12).
     - 013
   * - the slice's outline a fixed figure
     - The outline is frozen, and deriving it from the netlist would move it with any change of the slice's cells.
     - 013
   * - LLDP in policy row 2, from release 2.0
     - Release 1.3 made the change in the metal layers of release 1.2; release 2.0 is a new tape-out of every layer, so the comparison is carried into the RTL.
     - 019
   * - ``desc_ready`` from a register by the south pins, with a synchronizer of its own, from release 2.0
     - At 0.909 ns the path from the slice's main reset synchronizer through its buffer tree and the top's port buffer no longer fits the 379 ps that the output delay leaves (design review row 36).
     - 019
   * - the arbiter's decision registered a cycle ahead of the winner, from release 2.0
     - The select that the FIFOs' counts drive went out to the outer FIFOs' read multiplexers and back to the winner register within one period (run record 017); a FIFO with its only event in flight does not request again (design review row 37).
     - 019
   * - the coalescing window in a ring of ``COALESCE_ENTRIES`` + 1 slots, from release 2.0
     - The match result enabled the entries' clock gates in the check's cycle, and the gates' early clock took about 114 ps of that path at the tree at 1.0 GHz (design review row 36); each key is now written into a free slot on every check, the queue's memory and head register take every checked winner where that is unseen, and the match reaches only data inputs.
     - 019

Sizes
~~~~~

The plan's sizes were estimates made before any RTL, and the first synthesis of the complete design corrected them.
The slice keeps its state in its SRAMs, and no function of the slice is missing.

.. list-table:: Sizes, planned and corrected
   :header-rows: 1

   * - level
     - planned
     - corrected
   * - ``nac_slice``
     - 24,000 cells
     - 8,300 cells at synthesis
   * - ``nac_top`` without slices, 16 coalescing entries
     - 16,000 cells
     - 16,963 cells at synthesis (run record 013)
   * - whole block, placed
     - about 112,000 cells, 40,000 unique
     - 78,468 cells placed and 42,324 unique after layout (run record 013)

The utilization in the frozen outline is 53.3% after layout (run record 013), inside the utilization check's band of 52% to 54%.

Spare cells
-----------

Both levels carry spare clusters at the frozen RTL and outline, so that a later change of function can be made in the metal layers alone.
A cluster holds 17 RVT cells in the sizes that the flow allows and a tie-low cell of its own, about 2.11 um2 in all:

.. list-table:: Cluster contents
   :header-rows: 1

   * - cells
     - instances (prefix ``spare_NN_``)
   * - ``TIELOx1``
     - ``tie``, whose output ``spare_NN_tie_lo`` drives every input of the cluster (41 loads)
   * - two ``INVx1``, one ``BUFx2``
     - ``inv_0``, ``inv_1``, ``buf``
   * - two ``NAND2x1``, two ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``, ``and2``, ``or2``
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - ``aoi21``, ``oai21``, ``aoi22``, ``oai22``
   * - ``NAND3x1``, ``NOR3x1``, ``XOR2x1``
     - ``nand3``, ``nor3``, ``xor2``
   * - ``SDFHx1``
     - ``flop``, with clock, data, scan input and scan enable on the tie net

Every spare output is left unconnected, and every spare instance name starts with ``spare_``.
The spare flop is on no scan chain and on no clock; the change that uses it joins its clock pin to a leaf of the tree.

The gates and tie cells are placed after the first global placement, on legal sites next to each cluster's target, fixed and set dont_touch, with the tie net.
The flop's site beside its cluster is held by a placement blockage until the clock tree is built, and the flop is then placed there, fixed and set dont_touch, because the tree builder stops on an untouchable register.
Repair, the tree and the surplus stage therefore leave every spare where it was placed, and the surplus stage removes only cells named as hold cells.
The database records each spare's place when it is created, and the project's spare check compares the final database against that record.

Clusters stand on a grid over each level's rows, so that every standard cell lies within 25 um of a cluster's centre.
In a slice there are three clusters in the pin channel, one at the height of the routing band between the SRAM rows and one a third of the way from either end of the core to it, and fifteen in three columns of five over the logic region, the east ways and the east strip.
At the top there are 13 clusters along each of the north and south strips, three in each narrow channel between slices, and a grid of four by three over the spine and its channels.
Spare cells take between 1.5% and 2.5% of each level's own standard-cell area, counted apart from the function's cells.
They count into the utilization, and into no cell count, hold-cell figure or SLVT share of the reports and the targets check.

The scripts that walk scan flops (the stitch, the stage netlist writer, the register record of the equivalence job and the chain trace) pass over the ``spare_`` prefix, and still stop on any other flop that is off a chain.

Metal-only changes
------------------

A change of function after tape-out is made on the final slice database of the release before it, in the metal and via layers alone, from the spare cells of that database.
The frozen RTL, testbench, scripts, outline and pins stay as released, so that make rebuilds the earlier release's databases byte for byte at 8 threads; the change lives in a folder of its own under ``eco/``, as a patch of the RTL, a patch of the testbench and the script that applies it, and make applies the patches to a copy of the sources in the build folder.
The script builds the base, stops unless both final DEFs have the released digests, synthesizes the patched copy with the release's settings, compares the two synthesized netlists register by register and stops unless the registers whose next state differs are exactly those that the change names.
The changed next-state cone is mapped onto the spare mix's cell types alone, and built from the unused spares nearest to the register and its leaves; no cell is added, removed, moved or resized, the spare flops stay unused, and the old cone stays in place, cut from the register.
Only the nets whose pins change are routed again; every other net keeps its wires.
Release 1.3 (the LLDP punt of policy row 2) was the first such change, on release 1.2's base.
Release 2.0 carries that change in its RTL, and the next change starts from release 2.0's final databases, whose DEF digests its run record gives.

Power
-----

The static drop limit of 3% per rail is shared between the levels, because their drops add: 0.8% inside a slice and 2.2% in the top's grid above it.
Each macro is accessed in a fixed share of cycles, so its power follows the clock, and at 1.1 GHz the SRAMs are counted at 3.3 mW per session way, 2.2 mW per timer bank or profile copy and 5.5 mW for the queue.
Releases up to 1.3 shared the limit as 1% and 2%, with 3.0, 2.0 and 5.0 mW; at 1.1 GHz the top's drop of release 1.3 (1.864% of 2%) rises with the current by about the clock ratio to about 2.05%, while its straps are already the widest that route, and the slice's 0.49% rises to about 0.54%, inside 0.8% (design review row 34).
The top is fed at the chip's bumps, 50 um apart on each rail, each with a 16 um pad that joins the M9 straps of its rail beneath it.
The block expects one row of bumps along its horizontal centre line, with the rows 50 um above and below it, because the slices draw their current there in the drop analysis.
M9 is thin (about 0.4 ohm a square) and no M8 or M9 strap may be wider than 2 um, so the top's M8 and M9 mesh has 2 um straps at a pitch of 6 um.
The top's drop analysis sees a slice as one load fed at the middle of each of its M5 straps, on the slices' centre line.
A VDD and a VSS M6 strap of the top pass on either side of that line, so each strap's current reaches the top's grid within 0.2 um, and the M7 straps stand at half the M6 pitch (5.4 um) so that every M6 strap meets one within 2.7 um.
An SRAM's M4 supply rails stop 33 nm from its signal pins, inside the 40 nm M4 spacing, so a slice strap that crosses an SRAM at its pin edge has no vias there.
Slices use M1 to M5 for signals and supply; the top uses M1 to M7 for signals and M8 and M9 for its power mesh.
Hold buffers are kept under 10% of the cell area by balanced trees, delay cells and the surplus stage, and SLVT cells under 28% of the cells by using RVT and LVT first and SLVT only in repair.
