=======================
lss_scheduler interface
=======================

The scheduler has two streaming ports on ``core_clk``, one for instructions
from the compiler front end and one for operations to the tile-controller
fabric, a ``tick`` input that marks the fabric's logical cycles, and an
AXI4-Lite slave on ``cfg_clk`` for configuration and status. The behaviour
behind these ports is given in *lss_scheduler specification*.

Release 4.0 adds a 1 GHz grade, in which ``core_clk`` runs at 1 GHz and
``cfg_clk`` at 500 MHz. At the ports it differs from 3.3 in one respect, in
every grade: a late issue is counted in ``LATE_ISSUE`` and sets
``STATUS.err_late_issue`` one cycle after the tick that makes it late (see
`Acceptance rule`_). A ``STATUS`` read can therefore show ``head`` at a late
operation's slot one cycle before ``err_late_issue`` is set, and ``TICKS``
one tick ahead of ``LATE_ISSUE``. The tick rule of release 3.3 is part of the
block (see `Tick`_).

Release 3.1 changes nothing in this document. Its clock gates on the nine
SRAMs and on two register groups (*lss_scheduler specification*, section
Clock gating) change the power, not what is seen at the ports: the same
ports, pins, registers, reset values, cycle timing and order of results as in
3.0. In ``shift`` mode ``scan_en`` opens every gate, so the scan chains shift
as before.

Ports
=====

Every output is driven from a register next to its pin. Every input is
registered at its pin, with these exceptions:

* the clocks,
* the resets, which are registered in their own domain before they fan out,
* ``scan_en``, which is static in each mode,
* ``issue_ready``, which drives only the issue buffer's port-register load
  enable, its two valid bits and a registered copy of the transfer, beside
  the east edge,
* ``instr_valid`` and the AXI4-Lite valid and ready inputs, which reach their
  pin registers through a gate or two of handshake logic.

``issue_ready`` follows the usual valid and ready rule. Registered at the pin,
it would let the block learn of a transfer one cycle late and offer the same
operation for a second edge, which the fabric would take again. The rest of
the buffer's bookkeeping uses a registered copy of the transfer.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 22 10 32

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - Scheduler clock, 1 GHz, 900 or 800 MHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     - Configuration clock, 500, 450 or 400 MHz, same source
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - south
     - Synchronous reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     - south
     - Synchronous reset, active low
   * - ``instr_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - Instruction offered
   * - ``instr_data``
     - in
     - 64
     - ``core_clk``
     - west
     - Instruction
   * - ``instr_ready``
     - out
     - 1
     - ``core_clk``
     - west
     - Instruction can be taken
   * - ``issue_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - Operation offered
   * - ``issue_header``
     - out
     - 64
     - ``core_clk``
     - east
     - Operation header
   * - ``issue_path``
     - out
     - 256
     - ``core_clk``
     - east
     - Path mask, bit t for tile t
   * - ``issue_ready``
     - in
     - 1
     - ``core_clk``
     - east
     - Fabric takes the operation
   * - ``tick``
     - in
     - 1
     - ``core_clk``
     - south
     - Start of the next logical slot
   * - ``s_axi_awvalid``, ``s_axi_awaddr[11:0]``
     - in
     - 1, 12
     - ``cfg_clk``
     - south
     - Write address
   * - ``s_axi_awready``
     - out
     - 1
     - ``cfg_clk``
     - south
     - Write address taken
   * - ``s_axi_wvalid``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in
     - 1, 32, 4
     - ``cfg_clk``
     - south
     - Write data
   * - ``s_axi_wready``
     - out
     - 1
     - ``cfg_clk``
     - south
     - Write data taken
   * - ``s_axi_bvalid``, ``s_axi_bresp[1:0]``
     - out
     - 1, 2
     - ``cfg_clk``
     - south
     - Write response
   * - ``s_axi_bready``
     - in
     - 1
     - ``cfg_clk``
     - south
     - Write response taken
   * - ``s_axi_arvalid``, ``s_axi_araddr[11:0]``
     - in
     - 1, 12
     - ``cfg_clk``
     - south
     - Read address
   * - ``s_axi_arready``
     - out
     - 1
     - ``cfg_clk``
     - south
     - Read address taken
   * - ``s_axi_rvalid``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out
     - 1, 32, 2
     - ``cfg_clk``
     - south
     - Read data and response
   * - ``s_axi_rready``
     - in
     - 1
     - ``cfg_clk``
     - south
     - Read data taken
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 16
     - ``core_clk``, bit 15 ``cfg_clk``
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``core_clk``, bit 15 ``cfg_clk``
     - south
     - Scan chain outputs

The AXI4-Lite port has no protection signals.

Pin order
---------

The issue port follows the fabric's bit order, which this project defines:
``issue_path[t]`` belongs to tile t = 16 x row + col, with row 0 at the north.

* East edge, from north to south: ``issue_valid``, ``issue_ready``,
  ``issue_header[0]`` to ``issue_header[63]``, then ``issue_path[0]`` to
  ``issue_path[255]``. The path pins therefore run from the north row of the
  grid to the south row.
* West edge, from north to south: ``instr_valid``, ``instr_ready``,
  ``instr_data[0]`` to ``instr_data[63]``.
* South edge, from west to east: ``scan_en``, ``scan_in[0]`` to
  ``scan_in[15]``, ``scan_out[0]`` to ``scan_out[15]``, ``core_rst_n``,
  ``tick``, then ``core_clk`` and ``cfg_clk`` at the centre of the engine
  strip, then
  ``cfg_rst_n`` and the AXI4-Lite channels in the order AW, W, B, AR, R, each
  in the order of the port table.

Instruction port
================

An instruction is transferred at each rising edge of ``core_clk`` at which
``instr_valid`` and ``instr_ready`` are both high. The scheduler samples
``instr_data`` only at a transfer and does not require ``instr_valid`` to stay
high until it is taken. Instructions are handled in the order of transfer.

``instr_ready`` can fall in any cycle. It is low in these cases:

* while the 256-entry intake queue is full,
* in a cycle in which the queue is read into the window,
* while ``core_rst_n`` is low, and until the initialisation after a core reset
  has ended.

Instruction format
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 15 73

   * - Bits
     - Field
     - Meaning
   * - 63:61
     - ``opcode``
     - 0 merge, 1 split, 2 move, 3 measure, 4 inject, 5 to 7 illegal
   * - 60:54
     - ``qubit_a``
     - First operand
   * - 53:47
     - ``qubit_b``
     - Second operand, merge only
   * - 46
     - ``basis_a``
     - Boundary of ``qubit_a`` that the operation uses (0 Z, 1 X)
   * - 45
     - ``basis_b``
     - Boundary of ``qubit_b``, merge only
   * - 44:37
     - ``tile``
     - Destination tile of a move, magic-state port tile of an inject
   * - 36:24
     - reserved
     - Ignored
   * - 23:0
     - ``tag``
     - Returned unchanged in the header

Fields that an opcode does not use are ignored.

Issue port
==========

An operation is transferred at each rising edge of ``core_clk`` at which
``issue_valid`` and ``issue_ready`` are both high. Once ``issue_valid`` is
high, it stays high with ``issue_header`` and ``issue_path`` unchanged until
the transfer or a core reset. ``issue_ready`` may change in any cycle, and it may be high
before ``issue_valid``. One operation can be transferred in every cycle.
``issue_valid`` is low while ``core_rst_n`` is low.

Operations leave in commit order. Operations that share a qubit leave in
instruction order.

.. list-table:: Header
   :header-rows: 1
   :widths: 12 15 73

   * - Bits
     - Field
     - Content
   * - 63:37
     - ``opcode`` to ``tile``
     - Bits 63:37 of the instruction, unchanged
   * - 36:30
     - ``slot``
     - Logical slot in which the fabric must execute the operation
   * - 29:24
     - zero
     -
   * - 23:0
     - ``tag``
     - Tag of the instruction

``issue_path`` has bit t set for each tile on the path, both end tiles
included. For a split or a measure it holds the patch's tile alone.

Acceptance rule
---------------

The fabric must accept each operation before its slot becomes the head. Each
operation is committed at least two slots ahead of the head and is in the
issue buffer at least one full tick period before its slot starts. A fabric
that keeps ``issue_ready`` high always meets the rule. A fabric that makes the
scheduler wait must accept each operation in less than half a tick period from
the cycle in which it is offered, because an operation can wait behind the one ahead of it in the
two-entry buffer.

An operation that has not been transferred by the clock edge at which the head
reaches its slot is a late issue. It is still issued, in order, with its
original slot. ``LATE_ISSUE`` counts it once and ``STATUS.err_late_issue`` is
set, at the edge one cycle after the one at which the head reaches its slot
(release 3.3 and older at that edge).

Tick
====

Every ``core_clk`` cycle in which ``tick`` is high is one tick. ``tick`` is
registered at the pin, and the registered tick advances the head by one, clears
the row of the old head and is counted in ``TICKS``. A tick at an edge that
samples ``core_rst_n`` low is ignored, and a tick at the first edge that
samples it high is counted. The tick period is the fabric's logical cycle.
The throughput workload uses 32 ``core_clk`` cycles.

Tick pulses must be at least 8 ``core_clk`` cycles apart. A logical cycle is
far longer, so the rule costs the fabric nothing, and it keeps a commit from
being deferred by more than one tick clear. Release 4.0, like 3.3, commits
every search at that spacing, and the fabric needs no longer period. On
release 3.2 and older, keep the tick period above 150 cycles. Below 46 cycles the longest searches can see more than 3 ticks, and
such a search is sent back for as long as that lasts. Up to 150 cycles a
retry that launches on a tick can be sent back for ever when the period
divides its search time plus one (*lss_scheduler specification*, section
Release history of the rule).

AXI4-Lite port
==============

The port uses 12-bit byte addresses and 32-bit data. Address bits 1:0 are
ignored. The write address and write data may arrive in either order or
together. Writes are carried out in the order in which they are accepted, and a
write has reached its register when its response is given. Responses are OKAY (``00``)
or SLVERR (``10``). A read that gets SLVERR returns zero, and a write that gets
SLVERR changes nothing.

A transfer gets SLVERR in these cases:

* the address is not in the map below,
* a write whose ``s_axi_wstrb`` is not ``1111``,
* a write to a read-only register,
* a ``TILE_MAP`` write, or a ``PATCH`` read or write, unless ``CONTROL.enable``
  is 0 and ``STATUS.idle`` is 1,
* a ``COMMAND`` write with ``ring_clear`` set, under the same condition.

Registers in the ``core_clk`` column are read and written through the register
bridge between the clocks. While ``core_rst_n`` is low, and until the
initialisation after it has ended, an access to such a register, or a
``TILE_MAP`` write, is held. Its address is not accepted (``s_axi_awready`` or
``s_axi_arready`` stays low) and no response is given until both have ended.
Accesses to the other ``cfg_clk`` registers are accepted and answered as usual
in that time. From the first ``cfg_clk`` edge that samples ``cfg_rst_n`` low,
and while it stays low, the port accepts nothing and gives no response.

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 18 13 13 41

   * - Offset
     - Register
     - Access
     - Clock
     - Reset value
   * - 0x000
     - ``CAPABILITY``
     - RO
     - ``cfg_clk``
     - 0x4080_1004 at N = 4
   * - 0x004
     - ``CONTROL``
     - RW
     - ``cfg_clk``
     - 0 (``cfg_rst_n``)
   * - 0x008
     - ``COMMAND``
     - WO, reads 0
     - ``core_clk``
     -
   * - 0x00C
     - ``STATUS``
     - RO
     - ``core_clk``
     - 0x0000_0001 after initialisation, with the scheduler disabled
   * - 0x010
     - ``ISSUED``
     - RO
     - ``core_clk``
     - 0 (``core_rst_n``)
   * - 0x014
     - ``RETRIES``
     - RO
     - ``core_clk``
     - 0 (``core_rst_n``)
   * - 0x018
     - ``UNROUTABLE``
     - RO
     - ``core_clk``
     - 0 (``core_rst_n``)
   * - 0x01C
     - ``LATE_ISSUE``
     - RO
     - ``core_clk``
     - 0 (``core_rst_n``)
   * - 0x020
     - ``TICKS``
     - RO
     - ``core_clk``
     - 0 (``core_rst_n``)
   * - 0x024
     - ``ACCEPTED``
     - RO
     - ``core_clk``
     - 0 (``core_rst_n``)
   * - 0x028
     - ``ILLEGAL``
     - RO
     - ``core_clk``
     - 0 (``core_rst_n``)
   * - 0x030
     - ``ERROR_INSTR_LO``
     - RO
     - ``core_clk``
     - 0 (``core_rst_n``)
   * - 0x034
     - ``ERROR_INSTR_HI``
     - RO
     - ``core_clk``
     - 0 (``core_rst_n``)
   * - 0x100 to 0x13C
     - ``TILE_MAP[0:15]``
     - RW
     - ``cfg_clk``
     - 0 (``cfg_rst_n``)
   * - 0x400 to 0x5FC
     - ``PATCH[0:127]``
     - RW
     - ``core_clk``
     - None, kept through both resets

Register fields
---------------

Bits that are not listed read as zero and are ignored on writes.

.. list-table::
   :header-rows: 1
   :widths: 18 12 20 50

   * - Register
     - Bits
     - Field
     - Meaning
   * - ``CAPABILITY``
     - 7:0
     - ``engines``
     - Engine count N
   * -
     - 15:8
     - ``grid_side``
     - 16
   * -
     - 23:16
     - ``qubits``
     - 128
   * -
     - 31:24
     - ``ring_slots``
     - 64
   * - ``CONTROL``
     - 0
     - ``enable``
     - 1 lets the scheduler run. It starts once no engine, commit or
       issue-buffer entry is busy and no initialisation, ring clear or
       patch-map rebuild runs. Moves awaiting release do not delay it. 0
       stops dispatch at once, and the operations in flight finish.
   * - ``COMMAND``
     - 0
     - ``ring_clear``
     - 1 writes all ring rows as empty
   * -
     - 1
     - ``error_clear``
     - 1 clears the three sticky error bits
   * - ``STATUS``
     - 0
     - ``idle``
     - Scheduler disabled, with no engine, commit or issue-buffer entry busy
       and the release queue empty
   * -
     - 1
     - ``running``
     - ``core_clk`` copy of ``CONTROL.enable``
   * -
     - 2
     - ``init_busy``
     - Ring initialisation, ring clear or patch-map rebuild in progress
   * -
     - 3
     - ``err_unroutable``
     - Sticky, an operation was retired as unroutable
   * -
     - 4
     - ``err_late_issue``
     - Sticky, an operation was issued late
   * -
     - 5
     - ``err_illegal``
     - Sticky, an operation was rejected as illegal
   * -
     - 14:8
     - ``head``
     - Current head slot
   * -
     - 20:16
     - ``window``
     - Valid window entries, 0 to 16
   * - ``ISSUED``
     - 31:0
     - count
     - Operations pushed into the issue buffer
   * - ``RETRIES``
     - 31:0
     - count
     - Commit collisions, and failed searches that lead to a retry or a
       return to the window. An operation retired as unroutable counts only
       in ``UNROUTABLE``.
   * - ``UNROUTABLE``
     - 31:0
     - count
     - Operations retired as unroutable
   * - ``LATE_ISSUE``
     - 31:0
     - count
     - Late issues
   * - ``TICKS``
     - 31:0
     - count
     - Ticks seen
   * - ``ACCEPTED``
     - 31:0
     - count
     - Instructions transferred on ``instr_*``
   * - ``ILLEGAL``
     - 31:0
     - count
     - Operations rejected as illegal
   * - ``ERROR_INSTR_LO``
     - 31:0
     - instruction
     - Bits 31:0 of the most recently recorded instruction that was retired
       as unroutable or rejected as illegal. Illegal operations are rejected
       in window order, so the record need not follow program order. The
       reserved bits 36:24 of the instruction read as zero.
   * - ``ERROR_INSTR_HI``
     - 31:0
     - instruction
     - Bits 63:32 of that instruction
   * - ``TILE_MAP[w]``
     - 2i+1:2i
     - code
     - Tile 16w + i (0 routing, 1 magic-state port, 2 reserved, 3 defective)
   * - ``PATCH[q]``
     - 7:0
     - ``tile``
     - Tile of the patch of qubit q
   * -
     - 8
     - ``orientation``
     - 0 when the Z boundaries face north and south
   * -
     - 9
     - ``valid``
     - The qubit has a patch

Counters are 32 bits wide and wrap. ``PATCH[q]`` is at 0x400 + 4q, and a write
goes to both copies of the table. A ``PATCH`` read returns the current entry,
including the tile of each move that has left through the issue port. A move
that a core reset drops from the issue buffer never reaches the table, and its
patch keeps its old tile. The patch table has no reset.
Write all 128 entries before the first enable. ``STATUS.init_busy`` is seen high
only during a ring clear or a rebuild at enable, because accesses are held
during the initialisation after a core reset.

Concurrent requests
===================

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says that the order is free, either outcome is correct.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Commit write and tick clear on the ring, same cycle
     - The tick clear is written first. The commit compares its slot with the
       new head and writes one cycle later, or retries if the slot is now
       closer than 2 to the head.
   * - Engine free-map read and a write to ring copy A (commit, tick clear,
       initialisation, ring clear), same cycle
     - The write goes first. The read is issued one cycle later and returns the
       row after the write.
   * - Two commits to one slot, back to back
     - The second reads copy B in the cycle after the first writes it and sees
       the first path.
   * - Commit raising a scoreboard entry and a tick raising the same entry
     - The commit value is kept. It lies at least 3 slots after the new head,
       later than the tick's H + 2.
   * - ``PATCH`` write over AXI4-Lite and a move's patch-table write
     - Cannot meet. ``PATCH`` accesses need the scheduler disabled and idle,
       and a move writes in the cycle after it leaves through the issue port,
       while the issue buffer still counts as busy.
   * - ``PATCH`` access and a patch-map rebuild
     - OKAY, with the current entry for a read. A rebuild at enable runs on
       when ``CONTROL.enable`` is cleared before it ends (``STATUS`` idle 1 and
       ``init_busy`` 1), and an access then meets it. The access delays the
       rebuild by one cycle, and the rebuilt map holds every entry as the
       rebuild read it. A write marks the table as changed, so the next enable
       rebuilds the map again. A rebuild after a core reset holds the access.
   * - Dispatch read of the patch table and a move's write, same cycle
     - The write goes first and the read waits one cycle. Both cannot address
       the same entry, because no operation on the moving qubit is ready
       before the move's write.
   * - ``TILE_MAP`` write while the scheduler is enabled or still finishing
       operations
     - SLVERR, no change. The engines keep the copy loaded at the last
       enable.
   * - Intake queue write and window read, same cycle
     - The read has priority, and ``instr_ready`` is low in that cycle.
   * - Access to a ``core_clk`` register, or a ``TILE_MAP`` write, during a
       core reset or the initialisation after it
     - Held until both have ended, then carried out.
   * - Access to a ``core_clk`` register in flight when ``core_rst_n`` falls
     - Completes either with its result from before the reset or after the
       initialisation, as if issued then. The order is free.
   * - Any access in flight when ``cfg_rst_n`` falls
     - No response is given. A write that had already reached its register
       takes effect, otherwise it is lost. The order is free.
   * - ``CONTROL.enable`` set to 1 while the scheduler is still busy, or during
       a ring clear or initialisation
     - OKAY. The scheduler starts once no engine, commit or issue-buffer
       entry is busy and no initialisation, ring clear or patch-map rebuild
       runs. Moves awaiting release do not delay it.
   * - ``CONTROL.enable`` cleared while operations are in flight
     - OKAY. Dispatch stops at once, and ``STATUS.idle`` rises when the
       engines, commit, the issue buffer and the release queue are empty.
   * - ``ring_clear`` while the scheduler is enabled or not idle
     - SLVERR, no change, and ``error_clear`` in the same write is not done.
   * - ``ring_clear`` during a ring clear already running
     - OKAY or SLVERR, the order is free. The ring ends empty either way.
   * - Tick during a ring clear or initialisation
     - The head advances and the tick is counted. Whether the row clear or the
       sweep writes that row last is free.
   * - ``error_clear`` and a new error of the same kind, same cycle
     - The new error wins, and its sticky bit stays set.
   * - Counter read and an increment of that counter, same cycle
     - The read returns the value before or after the increment. The order is
       free, and the increment is never lost.
   * - Unroutable retirement and illegal rejection, same cycle
     - Cannot meet. Dispatch handles one of them in a cycle, and
       ``ERROR_INSTR`` keeps the later one.
   * - ``ERROR_INSTR_LO`` and ``ERROR_INSTR_HI`` read while a new error arrives
     - The two reads can return halves of different instructions. Read them
       while the scheduler is idle, or check that ``UNROUTABLE`` and
       ``ILLEGAL`` did not change across the two reads.
   * - Read and write to one register, both outstanding
     - The order is free. AXI4-Lite orders reads and writes only among
       themselves.
   * - Transfer on ``issue_*`` at the edge at which the head reaches the slot
       of that operation
     - Not a late issue.
