Interface
=========

This manual gives what is seen at the ports and registers of ``nac_top`` and of the slice partition ``nac_slice``.
It is meant to be verified from.
Behaviour inside the units is in the specification, which this manual follows in its terms.
Bit 0 is the least significant bit of every field.
A cycle is a core clock cycle unless a fabric cycle is named.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - north, centre
     - core clock, 1.1 GHz (0.909 ns; 1.0 GHz through release 1.3)
   * - ``clk_fabric``
     - in
     - 1
     -
     - north, centre
     - fabric clock, 400 MHz, asynchronous to the core clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north, centre
     - core domain reset, active low
   * - ``rst_fabric_n``
     - in
     - 1
     - async assertion, fabric release
     - north, centre
     - fabric domain reset, active low, shared with the AHB-Lite master and released after a fabric edge
   * - ``desc<N>_valid``, N = 0 to 3
     - in
     - 1
     - core
     - south, along slice N
     - descriptor offered
   * - ``desc<N>_data``
     - in
     - 96
     - core
     - south, along slice N
     - descriptor, see below
   * - ``desc<N>_ready``
     - out
     - 1
     - core
     - south, along slice N
     - descriptor taken when high together with ``desc<N>_valid``
   * - ``verdict<N>_valid``
     - out
     - 1
     - core
     - north, central third
     - one verdict, one cycle wide; there is no ready
   * - ``verdict<N>_data``
     - out
     - 32
     - core
     - north, central third
     - verdict, see below
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fabric
     - north, central third
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - fabric
     - north, central third
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - fabric
     - north, central third
     - queue not empty, when enabled
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - north, outside the central third
     - scan shift enable and test mode; 0 in functional use
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - 20
     - shift
     - north, outside the central third
     - scan chains: bits 4N to 4N+3 run through slice N, 16 to 18 through the core domain of the top level, 19 through its fabric domain

The descriptor ports follow the valid/ready rule.
``desc<N>_data`` must be stable while ``desc<N>_valid`` is high and ``desc<N>_ready`` is low, and a valid descriptor is not withdrawn.
The verdict port has no back-pressure, because the forwarding lookup always takes a verdict.

Descriptor and verdict
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: ``desc<N>_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 95:80
     - ``tag``
     - frame tag, returned in the verdict
   * - 79:64
     - ``ethertype``
     - 0x888E marks EAPOL and 0x88CC marks LLDP; both are punted on ports 0 to 12 (policy row 2; LLDP from release 1.3)
   * - 63:52
     - ``vid``
     - the frame's VLAN
   * - 51:48
     - ``port``
     - 0 to 11 mGig ports, 12 the uplink; 13 to 15 are invalid
   * - 47:0
     - ``smac``
     - source MAC address

.. list-table:: ``verdict<N>_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:16
     - ``tag``
     - the descriptor's tag
   * - 15:14
     - ``action``
     - 0 forward, 1 drop, 2 punt (3 is not used)
   * - 13:12
     - ``class``
     - 0 assigned, 1 guest, 2 critical, 3 auth-fail
   * - 11:0
     - ``vlan``
     - forward: the VLAN of the selected profile; drop and punt: the descriptor's ``vid``

Verdicts of one slice leave in the order of their descriptors.
``verdict<N>_valid`` is high in cycle 9 after the handshake (cycle 0) for slices 1 and 2, and in cycle 10 for slices 0 and 3.

Slice partition ports
---------------------

All slice ports are on the core clock of the slice (``clk``).
The slice is drawn in R0 with its spine-facing pins on the east edge; slices 2 and 3 are placed mirrored (MY).

.. list-table::
   :header-rows: 1

   * - group
     - signal
     - dir
     - width
     - meaning
   * - clock, reset
     - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; raw core reset, synchronized inside the slice
   * - descriptor
     - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in, out, in
     - 1, 1, 96
     - as at the top
   * - result
     - ``res_valid``, ``res_data``
     - out
     - 1, 40
     - one result per descriptor, high in cycle 5
   * - event
     - ``evt_valid``, ``evt_data``
     - out
     - 1, 76
     - at most one event per cycle
   * - event credit
     - ``evt_credit``
     - in
     - 1
     - returns one credit per cycle in which it is high
   * - tick
     - ``tick``
     - in
     - 15
     - the spine's tick count
   * - command
     - ``cmd_valid``, ``cmd_op``, ``cmd_addr``, ``cmd_wdata``
     - in
     - 1, 3, 12, 32
     - one command, one cycle wide
   * - response
     - ``rsp_valid``, ``rsp_status``, ``rsp_rdata``
     - out
     - 1, 2, 32
     - exactly one response for each command
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     -
     - four scan chains

.. list-table:: ``res_data``
   :header-rows: 1

   * - bits
     - field
   * - 39:24
     - ``tag``
   * - 23:22
     - ``action``
   * - 21:20
     - ``class``
   * - 19:12
     - ``profile``, index into the VLAN profile table
   * - 11:0
     - ``vid``, the descriptor's VLAN

.. list-table:: ``evt_data``, and bits 75:0 of a queue entry
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - ``type``
     - 0 new host, 1 reauthentication due, 2 session expired
   * - 5:2
     - ``port``
     -
   * - 13:6
     - ``index``
     - the session's index (0 for a new host)
   * - 15:14
     - ``way``
     - the session's way (0 for a new host)
   * - 63:16
     - ``mac``
     -
   * - 75:64
     - ``vid``
     - the frame's VLAN for a new host, else 0

A slice may send a reauthentication or expiry event only while it holds a credit, and each such event uses one.
A slice holds 8 credits after a core reset.
New-host events use no credit.

A new-host event is sent in the same cycle as the result of the descriptor that raised it.
A reauthentication or expiry event is sent in the second cycle after the edge on which its sweep write-back lands, so a write-back whose event is high in cycle E lands on the edge that ends cycle E - 2, and the lookups taken from cycle E - 4 on see it.

Slice commands
~~~~~~~~~~~~~~

The spine sends a command only when the previous one has been answered.
A command may be sent as early as the cycle in which ``rsp_valid`` answers the previous one, because the slice is idle again in that cycle, and it then sees every effect of the previous command.
A command sent any earlier is ignored and gets no response.
``cmd_addr`` carries ``index`` in bits 7:0, ``way`` in bits 9:8 and ``select`` in bits 11:10; register commands use bits 5:0 as the register address.
The response comes in the same cycle as the command's last effect, and at most 10 cycles after the command when no install or host write is ahead of it.
A slot write, or an install that places its session, writes on the edge that loads its response, so ``rsp_valid`` is high in the first cycle that reads the new word, and the lookups taken from three cycles before it on see that word.
A register write also lands on the edge that loads its response, and a lookup's port policy reads the registers as they stand in its cycle 4.

.. list-table::
   :header-rows: 1

   * - ``cmd_op``
     - command
     - effect
     - ``rsp_rdata``
   * - 0
     - stage write
     - ``cmd_wdata`` into staging word ``cmd_addr[1:0]``: 0 session bits 31:0, 1 session bits 63:32, 2 timer word
     - 0
   * - 1
     - install
     - places the staged session and timer words by key, see below
     - ``{way, index}`` in bits 9:0 on OK, else 0
   * - 2
     - slot write
     - writes the staged session word to way ``way`` at ``index`` and the staged timer word to timer bank ``way`` at ``index``, on one maintenance edge
     - 0
   * - 3
     - slot read
     - reads way ``way`` at ``index``; ``select`` 0 gives session bits 31:0, 1 bits 63:32, 2 the timer word
     - the word
   * - 4
     - register write
     - ``cmd_wdata`` into slice register ``cmd_addr[5:0]``
     - 0
   * - 5
     - register read
     - reads slice register ``cmd_addr[5:0]``
     - the register
   * - 6, 7
     - reserved
     - none
     - 0, status ERROR

.. list-table:: ``rsp_status``
   :header-rows: 1

   * - code
     - meaning
   * - 0
     - OK
   * - 1
     - NOFREE: an install found no free slot and changed nothing
   * - 2
     - ERROR: reserved command or register, ``select`` 3 on a slot read, a stage write to word 3, or the clearing pass has not ended; nothing changed

An install computes the four indices of the staged session's key (``port`` and ``mac``) and reads the four ways on one maintenance edge.
If a valid session of the same key is found, that slot is written.
Otherwise the lowest way whose slot holds no valid session is written.
If all four slots hold other valid sessions, the answer is NOFREE.
The write happens on the next maintenance edge, which no other maintenance can take.

Slice registers
~~~~~~~~~~~~~~~

Port P (0 to 12) has three registers at slice register addresses 4P to 4P+2.
Register addresses 4P+3, 52 to 62 and any not listed are reserved and answer ERROR.
Every register resets to 0.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
   * - 4P
     - ``PORT_CONTROL``
     - 1:0 control (0 auto, 1 force-authorized, 2 force-unauthorized, 3 acts as 2); 3:2 host mode (0 single-host, 1 multi-host, 2 multi-auth, 3 acts as 2); 4 guest enable; 5 auth-fail enable; 6 critical enable
   * - 4P+1
     - ``PORT_PROFILES``
     - 7:0 default profile; 15:8 guest profile; 23:16 auth-fail profile; 31:24 critical profile
   * - 4P+2
     - ``PORT_OWNER``
     - 31 authorized; 17:16 owner way; 15:8 owner index; 7:0 owner profile
   * - 63
     - ``SLICE_FLAGS``
     - 0 critical: the authentication server is unreachable

Bits not listed read 0 and ignore writes.
The staging words keep their value between commands, and a core reset clears them.
``PORT_OWNER`` can be written by the host; the slice also sets and clears it as the specification's port owner rule states.

Top-level registers
-------------------

The register block is reached over the AHB-Lite slave.
Only word accesses (``ahb_hsize`` = 2) to word-aligned addresses are served; any other access gets an ERROR response and has no effect.
An address that is not listed gets an ERROR response.
A read of a write-only register returns 0 and sends nothing to a slice, and bits not listed read 0 and ignore writes.
A core reset clears every register to 0, ``PRESCALE`` excepted.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - bits
   * - 0x0000
     - ``ID``
     - R
     - 0x4E41_4331
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0 interrupt enable
   * - 0x0008
     - ``STATUS``
     - R
     - 0 clearing pass running; 1 queue not empty; 16:8 queue occupancy (0 to 256)
   * - 0x000C
     - ``PRESCALE``
     - RW
     - 15:0 cycles per tick less one; a written value below 4095 is stored as 4095; reset 4095; a write takes effect at once, and a tick that has already counted the new value ends in the next cycle
   * - 0x0010
     - ``TICK``
     - R
     - 14:0 tick count
   * - 0x0020
     - ``NEWHOST_DROPS``
     - R, write clears
     - new-host events dropped because a slice's event FIFO had no room
   * - 0x0024
     - ``DUPLICATES``
     - R, write clears
     - events dropped by the coalescing window
   * - 0x0028
     - ``QUEUE_FULL_DROPS``
     - R, write clears
     - new-host events dropped because the queue had no unreserved room
   * - 0x0030 to 0x003C
     - ``QUEUE_HEAD0`` to ``QUEUE_HEAD3``
     - R
     - bits 31:0 to 127:96 of the oldest queue entry; 0 when the queue is empty
   * - 0x0040
     - ``QUEUE_POP``
     - W
     - any write removes the oldest entry; no effect when the queue is empty
   * - 0x0400 + 0x40 S + 0x00, 0x04, 0x08
     - ``SLICE<S>_STAGE0`` to ``STAGE2``
     - W
     - staging words of slice S (stage write command)
   * - 0x0400 + 0x40 S + 0x0C
     - ``SLICE<S>_COMMAND``
     - W
     - 18:16 operation (1 install, 2 slot write, 3 slot read); 13:12 select; 9:8 way; 7:0 index
   * - 0x0400 + 0x40 S + 0x10
     - ``SLICE<S>_RESULT``
     - R
     - 1:0 status of the last command of slice S; 17:16 and 15:8 the way and index of the last install
   * - 0x0400 + 0x40 S + 0x14
     - ``SLICE<S>_RDATA``
     - R
     - the word of the last slot read of slice S
   * - 0x0800 + 0x100 S + 4 A
     - slice S register A
     - RW
     - as in the slice register table
   * - 0x1000 + 4 I
     - ``PROFILE[I]``, I = 0 to 255
     - RW
     - 11:0 VLAN; 31:12 stored and read back

A write to a read-only register is ignored and ends with OKAY.
A write to ``SLICE<S>_COMMAND`` whose operation is not 1, 2 or 3 ends with ERROR and sends nothing to the slice.
``SLICE<S>_RESULT`` bits 1:0 take the status of every command sent to slice S, bits 17:8 change only on an install answered OK, and ``SLICE<S>_RDATA`` changes only on a slot read answered OK.
The drop counters are 32 bits and wrap; a write clears a counter but keeps the drops counted in the same cycle.
After a core reset ``STATUS`` bit 0 stays 1 until the profile copies are cleared and each slice has answered a ``SLICE_FLAGS`` read with OK; until then every access from 0x0400 to 0x0BFF and from 0x1000 to 0x13FC ends with ERROR.
After a pop, ``QUEUE_HEAD0`` to ``QUEUE_HEAD3`` and ``QUEUE_POP`` wait up to three cycles while the new head is read.

A queue entry holds the event fields in bits 75:0, the slice number in bits 77:76 and the tick count at its insertion in bits 92:78; bits 127:93 are 0.

A write to a slice command, staging or slice register address is carried out by that slice, and the AHB transfer ends when the slice answers.
An answer of ERROR ends the transfer with an ERROR response.
An answer of NOFREE ends it with OKAY, and ``SLICE<S>_RESULT`` tells the host.
A profile write ends once all four profile copies hold the new word, within 12 fabric cycles of its address phase when no other transfer waits.
A profile read returns copy 0.

AHB-Lite behaviour
~~~~~~~~~~~~~~~~~~

Every transfer with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high is served; IDLE and BUSY transfers get a zero-wait OKAY.
A served transfer waits (``ahb_hreadyout`` low) while it crosses to the core domain and back.
An ERROR response takes two cycles, the first with ``ahb_hreadyout`` low and ``ahb_hresp`` high, the second with both high.
Only one transfer is in the core domain at a time.

``irq`` is the queue-not-empty status, synchronized to the fabric clock, AND the interrupt enable.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a lookup and an install, slot write or sweep write to the lookup's way and index
     - the lookup sees every write granted on a maintenance edge before its compare stage: a write on the edge that ends cycle 0 or earlier is in the SRAM when it is read, and the write on the edge that ends cycle 2 is held and replaces the read word at the compare. A write on the edge that ends cycle 4 or later is not seen.
   * - a host install or slot write and a sweep write-back to the same way and index
     - the host write wins and the sweep write-back of that way is cancelled, with no event and no credit used; the sweep takes the index again on its next pass
   * - two maintenance requests on one edge
     - one is granted in the order: host command (install, slot write, slot read), sweep write-back, sweep read, clearing pass
   * - a profile write and the four copies' reads
     - each copy takes the write on its next edge that has no read, at most two cycles after the write reaches it; verdicts of different slices can change profile up to two cycles apart; the write ends when all four copies hold it
   * - a queue insert and a pop in the same cycle
     - both happen; a pop of an empty queue has no effect; the entry popped is the oldest, never the one being inserted
   * - a new-host event and a pop in the same cycle
     - the room for new-host events (224 entries) is judged on the occupancy before the pop
   * - an event whose key (type, slice, port, MAC) is held in the coalescing window
     - the event is dropped and counted in ``DUPLICATES``, also where the queue has no room for it; a reauthentication or expiry event returns its credit
   * - a duplicate event and the pop of the entry that holds its key, in the same cycle
     - the pop wins: the key leaves the window and the event is queued as a new one
   * - a new-host event at a full event FIFO or at a queue with no unreserved room
     - the event is dropped and counted in ``NEWHOST_DROPS`` or ``QUEUE_FULL_DROPS``; the host's next frame raises it again
   * - an install that finds its four slots held by other sessions
     - NOFREE, and nothing changes; the host moves one resident to another of its slots with a slot write and installs again
   * - two valid sessions of one key in different ways (only a slot write can make them)
     - the lowest way's session is used
   * - any AHB access while the core domain is in reset, including accesses sampled on the first two fabric edges after ``rst_core_n`` rises, and on the third where the core domain's synchronizer releases after the first of them
     - ERROR response, no effect
   * - a profile or slice access while the clearing pass runs
     - ERROR response, no effect
   * - any AHB transfer while ``rst_fabric_n`` is low, and the first transfers after its release
     - not accepted while the pin is low: ``ahb_hreadyout`` is low at every fabric edge inside the reset and at the first edge after the release. Every address phase is taken from that first edge on. IDLE and BUSY get a zero-wait OKAY, and a served transfer waits in its data phase until a handshake that the reset cut off has finished, and is then carried out
