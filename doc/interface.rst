=====================================
Accentor-NIU Interface Specification
=====================================

This document specifies everything that can be seen at the ports of
``niu_top`` and in its registers. The design behind the ports is described in
the Accentor-NIU Design Plan. Every port is synchronous to ``core_clk`` except
the register port, which is synchronous to ``cfg_clk``, and the resets and
scan ports.

A flit is 128 bits. A beat is 256 bits and holds two flits, the older one in
bits 127:0. A block is four consecutive flits of one receive queue, two beats
or 64 bytes. Queue q of core n belongs to ring r = 16n + q.

Ports
=====

Clocks, resets and scan
-----------------------

============== ===== ====== ========= ================================================
Name           Dir   Width  Clock     Meaning
============== ===== ====== ========= ================================================
core_clk       in    1                1041.6 ps (base revision), 1000 ps (B0)
cfg_clk        in    1                10 ns, asynchronous to ``core_clk``
core_rst_n     in    1      async     reset of the ``core_clk`` domain, active low
cfg_rst_n      in    1      async     reset of the register front end, active low
scan_mode      in    1      static    1 in scan shift mode, 0 in functional mode
scan_en        in    1      static    scan enable, also the test enable of every
                                      clock gate
scan_in        in    25     see text  scan chain inputs
scan_out       out   25     see text  scan chain outputs
============== ===== ====== ========= ================================================

``core_clk`` may stop between cycles and start again. The block keeps its
state, and a register access waits for it.

Scan chains 0 to 15 are the lanes' (four per lane, lane 0 first), 16 to 19
the engine's, 20 to 23 the top's ``core_clk`` chains and 24 the top's
``cfg_clk`` chain.

Mesh ports
----------

=================== ===== ====== ========= ====================================================
Name                Dir   Width  Clock     Meaning
=================== ===== ====== ========= ====================================================
mesh_ej_valid       in    1      core_clk  a flit is presented, at most one per cycle
mesh_ej_flit        in    128    core_clk  flit payload
mesh_ej_core        in    2      core_clk  destination core
mesh_ej_queue       in    4      core_clk  destination queue within the core
mesh_ej_credit      out   1      core_clk  one pulse per freed ejection buffer entry
mesh_inj_valid      out   1      core_clk  a flit is sent, only with a router credit in hand
mesh_inj_flit       out   128    core_clk  flit payload
mesh_inj_last       out   1      core_clk  last flit of a message
mesh_inj_credit     in    1      core_clk  one pulse per freed router buffer entry
=================== ===== ====== ========= ====================================================

Core ports
----------

Each core n (0 to 3) has its own set of these ports.

===================== ===== ====== ========= ==================================================
Name                  Dir   Width  Clock     Meaning
===================== ===== ====== ========= ==================================================
coreN_rx_valid        out   1      core_clk  a flit is delivered, only with a credit of its queue
coreN_rx_flit         out   128    core_clk  flit payload
coreN_rx_queue        out   4      core_clk  receive queue of the flit
coreN_rx_credit       in    1      core_clk  one pulse returns one credit of a queue
coreN_rx_credit_queue in    4      core_clk  queue of the returned credit
coreN_tx_valid        in    1      core_clk  a flit is sent, only with an NIU credit in hand
coreN_tx_flit         in    128    core_clk  flit payload
coreN_tx_last         in    1      core_clk  last flit of a message
coreN_tx_credit       out   1      core_clk  one pulse per freed transmit buffer entry
===================== ===== ====== ========= ==================================================

AXI4 master
-----------

All AXI signals are on ``core_clk``. The NIU is the master. Signals of AXI4
that are not listed (lock, cache, protection, QoS, region and user fields)
are not provided.

============= ===== ====== =========================================================
Name          Dir   Width  Meaning
============= ===== ====== =========================================================
axi_awvalid   out   1      write address valid
axi_awready   in    1      write address ready
axi_awid      out   6      ring number
axi_awaddr    out   40     block address, 64-byte aligned
axi_awlen     out   8      always 1 (two beats)
axi_awsize    out   3      always 5 (32 bytes)
axi_awburst   out   2      always 1 (INCR)
axi_wvalid    out   1      write data valid
axi_wready    in    1      write data ready
axi_wdata     out   256    beat, older flit in bits 127:0
axi_wstrb     out   32     always all ones
axi_wlast     out   1      second beat of the burst
axi_bvalid    in    1      write response valid
axi_bready    out   1      write response ready
axi_bid       in    6      ring number of the write
axi_bresp     in    2      write response
axi_arvalid   out   1      read address valid
axi_arready   in    1      read address ready
axi_arid      out   6      reorder buffer block slot
axi_araddr    out   40     block address, 64-byte aligned
axi_arlen     out   8      always 1 (two beats)
axi_arsize    out   3      always 5 (32 bytes)
axi_arburst   out   2      always 1 (INCR)
axi_rvalid    in    1      read data valid
axi_rready    out   1      read data ready
axi_rid       in    6      reorder buffer block slot of the read
axi_rdata     in    256    beat
axi_rresp     in    2      read response
axi_rlast     in    1      second beat of the burst
============= ===== ====== =========================================================

Register port
-------------

=========== ===== ====== ========= ===========================================
Name        Dir   Width  Clock     Meaning
=========== ===== ====== ========= ===========================================
reg_req     in    1      cfg_clk   request, four-phase
reg_write   in    1      cfg_clk   1 for a write, 0 for a read
reg_addr    in    8      cfg_clk   word address
reg_wdata   in    32     cfg_clk   write data
reg_ack     out   1      cfg_clk   acknowledge
reg_rdata   out   32     cfg_clk   read data, valid while ``reg_ack`` is high
reg_error   out   1      cfg_clk   error, valid while ``reg_ack`` is high
=========== ===== ====== ========= ===========================================

Port timing
-----------

Input and output delays are counted from the mean clock arrival at the
block's registers, with a minimum of 0, and are the same in both revisions.

================================= =============== ===========================
Ports                             Clock           External delay (ps)
================================= =============== ===========================
``mesh_*``                        core_clk        400
``coreN_*``                       core_clk        450
``axi_*``                         core_clk        500
``reg_*``                         cfg_clk         3500
================================= =============== ===========================

The budgets assume a driver of BUFx4_ASAP7_75t_R strength and a load of
5 fF on every port.

Credit protocols
================

Every credited port works the same way. The sender keeps a count of credits,
which starts at 0 after reset. Each credit pulse (the credit signal high for
one cycle) adds one credit, and each transfer (valid high for one cycle)
consumes one. A sender transfers only while it holds a credit. The receiver
grants its full buffer depth once after reset, as pulses, and then one credit
for every entry it frees. No port has a ready signal, so a receiver takes
every transfer that the credits allow.

=============== ================================ ====================== ==============
Port            Sender and its count             Credit                 Depth
=============== ================================ ====================== ==============
Mesh ejection   router                           ``mesh_ej_credit``     8
Core transmit   core n                           ``coreN_tx_credit``    4 per core
Core receive    NIU, one count per queue         ``coreN_rx_credit``    granted by the
                                                 with ``_queue``        core, at most
                                                                        127 per queue
Mesh injection  NIU                              ``mesh_inj_credit``    granted by the
                                                                        router, at
                                                                        most 31
=============== ================================ ====================== ==============

After ``core_rst_n`` is released, the NIU grants no credit on mesh ejection or
on a core transmit port until its own reset is released, every partition
reports reset done and 16 more ``core_clk`` cycles have passed. The first
credit pulse therefore starts no earlier than at the 22nd rising ``core_clk``
edge after ``core_rst_n`` rises (two synchronizer stages, the top's reset
register, the partition's pin register, 2 cycles to reset done and the
16-cycle wait). The NIU's own credit counts for the router and the cores are 0
after reset and grow only from their grants. The core grants its receive queue
depth for each of the 16 queues once after its reset, no earlier than the
Integration rules allow. A core's depth is at most 127 per queue and the
router's at most 31, because the NIU's count of a queue is 7 bits wide and its
count of router credits 5 bits.

The 8-entry ejection buffer covers a credit loop (NIU and router together) of
up to 8 cycles at one flit per cycle. The 4-entry transmit buffer covers a
loop of up to 4 cycles. The NIU's part is 1 cycle of the ejection loop and 2
cycles of the transmit loop, so the router may send the flit for a credit
pulsed in cycle t as late as cycle t+7, and a core as late as cycle t+2, and
keep one flit per cycle.

Receive ordering
================

The flits of one receive queue are delivered on ``coreN_rx`` in the order in
which they were accepted on ``mesh_ej``, exactly once, whichever path inside
the NIU each one took. The NIU makes no promise about the order of flits of
different queues. A message's flits stay together only in the sense that
they keep their order within the queue. Flits of other queues of the same
core can come between them.

A flit presented on ``mesh_ej`` in cycle t appears on ``coreN_rx`` in cycle
t+4 when the path is uncontended, that is when the ejection buffer is empty,
the lane has a credit, the queue has no spilled flit, the core holds a
credit for the queue, and the lane's ejection queue and receive output
register are free. A stream of such flits, one per cycle, keeps this latency.
The bar for this latency is 5 cycles.

Outcomes where requests meet
============================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A flit of queue q arrives while earlier flits of q are spilled or being
       reinjected.
     - The flit spills behind them and is delivered after them.
   * - A flit of queue q reaches the spill decision in the cycle in which the
       last spilled flit of q is written to the receive output register.
     - The reinjected flit is delivered first. The new flit can go direct or
       spill. Its latency is not held to the 4-cycle figure.
   * - A flit of queue q finds no credit for q while older flits of q wait in
       the ejection queue (or finds the ejection queue full).
     - The flit spills and is reinjected only after every older direct flit of
       q has been delivered.
   * - A receive credit for queue q returns in the cycle in which a flit of q
       needs it at the spill decision.
     - No credit is lost or counted twice. Whether that flit uses the returned
       credit is free. If it does not, it spills and the credit serves a
       later flit. The order is the same either way.
   * - The NIU returns an ejection credit in the cycle in which the router
       sends a flit.
     - Both take effect. The router's count goes up by one and down by one.
   * - Direct flits and reinjected flits are both ready for one core.
     - They are served in turn when both are ready, but a flit reinjected from
       staging is ready only when its bank comes round, so reinjection can get
       as little as one cycle in five while direct flits wait. Neither waits
       without bound.
   * - Drain and refill of the same ring are in flight.
     - Both proceed. A read covers only blocks whose write response has
       returned, and a block's ring space is written again only after its
       read has completed, so no read overtakes or follows the wrong write.
       Order is kept.
   * - Two rings' bursts go to the same L2 address (overlapping rings).
     - The NIU does not detect overlap, and AXI orders nothing between
       different IDs. The data delivered for both queues are undefined. Rings
       must not overlap each other or other data.
   * - A RING_CONFIG write selects a ring that has a block in memory or in
       flight.
     - The write is refused with ``reg_error`` = 1 and has no effect. Traffic
       of the ring continues.
   * - A RING_CONFIG write selects an empty ring while a drain request of its
       queue reaches the engine.
     - The engine takes the two in some order. If the drain is granted first,
       the ring is no longer empty and the write is refused. Otherwise the
       drain uses the new descriptor.
   * - A RING_CONFIG write selects a ring while the refill that empties it
       completes.
     - The engine takes the two in some order. The write is refused if it
       comes first and accepted otherwise.
   * - A drain request meets an invalid or full ring.
     - The request is refused, STATUS bit 2 is set and the flits stay in
       staging. The lane asks again no sooner than 64 cycles later. If the
       queue's staging tail fills, ejection stops for the whole cluster until
       the ring has room or is configured.
   * - A write response or read response is not OKAY.
     - Traffic continues. The block counts as written, or its data are
       delivered as returned. The ring's error bit and STATUS bit 0 (write)
       or bit 1 (read) are set. The affected flits keep their place in the
       order, and their payload is undefined. A write response covers the
       four flits of its block and a read response the two flits of its beat.
       The delay from the response to STATUS and RING_STATUS is not
       specified, and the event is never lost.
   * - Read data return out of order or interleaved across IDs.
     - Refill data leave the reorder buffer in request order. No effect is
       visible at the core ports.
   * - A RING_STATUS read meets a drain grant or a refill completion of the
       selected ring.
     - The block count is returned either before or after the change. The
       order is free.
   * - A STATUS read and a new error event fall in the same cycle.
     - The event is not lost. It is either returned by this read or set for
       the next one.
   * - Two or more cores have transmit flits ready.
     - The arbiter serves them round robin in core order, starting after the
       core served last, and switches only after a flit with ``last`` set, so
       messages never interleave on ``mesh_inj``. A flit taken on
       ``coreN_tx`` in cycle t can win arbitration from cycle t+1 and leaves
       on ``mesh_inj`` two cycles after it wins.
   * - A sender transfers a flit without a credit (for example in the first
       cycle after a reset).
     - This breaks the protocol and the outcome is not defined. A sender that
       keeps the protocol has no credit then.
   * - Two lanes' drain beats meet in one slot of the drain chain, a
       refill beat reaches a lane in the cycle after the previous one or
       finds fewer than two free entries in its refill writer, or, with three
       banks, a drained block still has a flit unread 8 cycles after its
       DRAIN_GO.
     - This cannot happen in a correct NIU. The lane sets its error output,
       STATUS bit 3 reads 1 until reset, and a block may be lost.

Ring format in memory
=====================

Each queue's ring is a contiguous area of whole blocks in the L2 address
space. You give its base and size in RING_CONFIG.

=================== ===================================================
Item                Rule
=================== ===================================================
Base                RING_CONFIG bits 27:0 give address bits 39:12, so a
                    ring starts on a 4 KiB boundary
Size                code s (0 to 13), 2^(s+2) blocks of 64 bytes,
                    from 4 blocks (256 bytes) to 32,768 blocks (2 MiB)
Block address       base + (pointer mod 2^(s+2)) * 64
Pointers            head and tail are 16-bit block counts that wrap at
                    2^16
Occupancy           (tail - head) mod 2^16, full at 2^(s+2)
=================== ===================================================

Within a block the flits lie in acceptance order at rising addresses:

============== ======== ==================
Bytes          Beat     Flit
============== ======== ==================
0 to 15        0        first (oldest)
16 to 31       0        second
32 to 47       1        third
48 to 63       1        fourth
============== ======== ==================

Each beat is little-endian, so bits 127:0 of a beat are its lower 16
bytes. A block never crosses a 4 KiB boundary, so no burst does. The ring
must lie within the 40-bit address space, and its area must not be used by
anything else while the ring is valid. Size codes 14 and 15 must not be
written, and their outcome is not defined. The ring's contents stay in memory
after refill and are not cleared.

A full ring stops drain for its queue. You must size each ring for its
queue's largest backlog, because a queue whose ring is full and whose staging
tail is full stops ejection for the whole cluster.

AXI4 use
========

Every transfer is one block: an INCR burst of two 32-byte beats at a 64-byte
aligned address, with all write strobes set. A write carries the ring number
as its ID, so the writes of one ring complete in issue order. A read carries
the index of its reorder buffer block slot (16n to 16n + 11 for lane n) as its
ID, so the L2 can return reads in any order and interleave their beats. At
most 48 reads are outstanding. Write data follow the order of the write
addresses without interleaving.

The NIU reads a block only after the write response for it has returned, and
it writes a block's ring space again only after the read of that block has
completed. The L2 must therefore make a write visible to later reads once it
has sent the write response, which is the ordinary meaning of that response.

Any response other than OKAY (SLVERR, DECERR, or EXOKAY, which the NIU never
asks for) counts as an error. The NIU does not retry. It handles the block as
if the response had been OKAY and records the error in STATUS and in the
ring's RING_STATUS error bit.

The NIU may hold ``axi_bready`` or ``axi_rready`` low. The L2 must follow the
AXI4 handshake rules on every channel. During and after ``core_rst_n`` the
NIU has no transaction outstanding, because the L2 is reset with it.

Register access
===============

An access is a four-phase handshake on ``cfg_clk``:

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The NIU raises ``reg_ack`` with ``reg_rdata`` and ``reg_error`` valid.
3. The requester drops ``reg_req``.
4. The NIU drops ``reg_ack``. The requester can then start the next access.

``reg_rdata`` has no meaning for a write. The front end carries the request
into the ``core_clk`` domain as a level through a synchronizer, and the core
side returns a level acknowledge through a synchronizer with the read data and
error held stable. The core side takes at most 40 ``core_clk`` cycles to
answer. With the synchronizers and the front end's registers (about 5
``cfg_clk`` cycles) and those 40 cycles (about 4.2 ``cfg_clk`` cycles at
1041.6 ps), ``reg_ack`` goes high no later than at the 12th rising
``cfg_clk`` edge after ``reg_req`` rises while ``core_clk`` runs, and low no
later than at the 12th edge after ``reg_req`` falls.

An access completes with ``reg_error`` = 1 and no effect when the core domain
is in reset when it starts, or enters reset before the acknowledge reaches the
front end. The front end answers such an access itself. An access that starts
while ``core_rst_n`` is low, 4 ``cfg_clk`` cycles or more after it fell,
completes with ``reg_error`` = 1. One that starts earlier may complete either
way. An access whose acknowledge has reached the front end completes normally,
even if the core domain is reset before ``reg_req`` falls.

Registers
=========

The registers are 32 bits wide, at word addresses, and live in the
``core_clk`` domain. Bits not listed read 0 and ignore writes.

======= ============= ============ =========== ===========================================
Addr    Name          Access       Reset       Content
======= ============= ============ =========== ===========================================
0x00    ID            RO           0x4E495501  block identifier
0x01    STATUS        RO, clear    0           error summary (below)
                      on read
0x02    SCRATCH       RW           0           32 bits with no effect
0x03    RING_SELECT   RW           0           bits 5:0 ring for RING_CONFIG and
                                               RING_STATUS
0x04    RING_CONFIG   RW           0           descriptor of the selected ring (below)
0x05    RING_STATUS   RO           0           state of the selected ring (below)
other                              0           reads return 0 with ``reg_error`` = 1,
                                               writes have no effect and return
                                               ``reg_error`` = 1
======= ============= ============ =========== ===========================================

A write to ID, STATUS or RING_STATUS has no effect. Its ``reg_error`` is not
specified.

STATUS
------

===== ================ ==========================================================
Bit   Name             Meaning
===== ================ ==========================================================
0     write_error      a write response was not OKAY, cleared by the read
1     read_error       a read response was not OKAY, cleared by the read
2     ring_refused     a drain was refused for an invalid or full ring, cleared
                       by the read
3     lane_error       OR of the lanes' error outputs, a level that the read
                       does not clear, 0 in a correct NIU
===== ================ ==========================================================

RING_CONFIG
-----------

======== ======== ===================================================
Bits     Name     Meaning
======== ======== ===================================================
27:0     base     ring base address bits 39:12
31:28    size     size code s, the ring holds 2^(s+2) blocks
======== ======== ===================================================

A write sets the selected ring's base and size, clears its head and tail and
makes the ring valid. It is refused with ``reg_error`` = 1 and no effect
unless the ring is empty, that is no block of it is in memory or in flight.
A write does not change the ring's error bit. A read returns the last
accepted value, or 0 if the ring is not valid.

To configure ring r, you write r to RING_SELECT and then the descriptor to
RING_CONFIG. A queue whose ring is not valid keeps its spilled flits in
staging, and its drain requests are refused until you configure the ring.

RING_STATUS
-----------

======== ======== ====================================================
Bits     Name     Meaning
======== ======== ====================================================
15:0     blocks   blocks in the ring, tail minus freed head, including
                  blocks being written or read
30       error    a response for this ring was not OKAY, cleared only
                  by ``core_rst_n``
31       valid    the ring is configured
======== ======== ====================================================

Resets
======

Both resets are asynchronous inputs. Each passes a two-stage synchronizer
without asynchronous clear in its own domain, so assertion and release both
take effect on clock edges, and every flop has a synchronous reset. Both
clocks must therefore run while their resets are low.

What each reset does
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Every flit in the NIU is discarded, in the ejection buffer, the
       transmit buffers, the lanes and staging. Every ring loses its contents
       and configuration (valid and error bits clear, RING_CONFIG reads 0),
       so you must configure the rings again. AXI transactions in flight are
       abandoned, and the L2 is reset with the NIU. STATUS, SCRATCH and
       RING_SELECT return to 0. All credit counts return to 0 and credits are
       granted again as described under Credit protocols. A register access
       in progress ends as described under Register access.
   * - ``cfg_rst_n`` alone
     - Only the register front end is reset, and ``reg_ack`` goes low. An
       access that has already reached the core domain completes there as it
       would have, and one that has not is dropped. The requester gets no
       acknowledge for it, so it cannot tell which happened. After release the
       front end takes no new request until it has seen the core side's
       acknowledge low, so a stale acknowledge is never taken as the answer
       to a new access. The core domain and its traffic are not affected.
   * - Both
     - The effects of ``core_rst_n``, and no access in progress is
       acknowledged.

No port accepts a transfer while the logic behind it is in reset. From the
sixth ``core_clk`` edge after ``core_rst_n`` falls (up to three edges in the
synchronizer, one in the top's reset register, one in the partition's pin
register and one for the output flop) until the core domain leaves reset, the
NIU drives every valid and credit output low, ignores ``mesh_ej_valid``,
``coreN_tx_valid`` and ``coreN_rx_credit``, and holds every AXI valid and
ready output low. A transfer in the cycles before that edge may complete or be
discarded, and the neighbours lose it in their own reset. After the release no
credit pulse starts before the 22nd rising ``core_clk`` edge, so no flit can
arrive before every level behind the port is running. While the core domain is
in reset, the front end answers every access with ``reg_error`` = 1. While
``cfg_rst_n`` holds the front end in reset, ``reg_ack`` is low and ``reg_req``
is ignored.

First access after a reset
--------------------------

After ``core_rst_n`` rises, the router and the cores hold no credit, so no
flit can be accepted before the first grant. A register access that starts
within 4 ``cfg_clk`` cycles of the release may still see the core domain in
reset and complete with ``reg_error`` = 1 and no effect (the core domain
leaves reset a few ``core_clk`` cycles after the pin, and its state reaches
the front end through a ``cfg_clk`` synchronizer of up to three edges). A
later access is served normally.

After ``cfg_rst_n`` rises, an access that starts at once is held until the
core side's acknowledge is low and is then served normally. The delay is at
most one access time.

Minimum lengths
---------------

=============== ======================================================
Reset           Minimum time low
=============== ======================================================
``core_rst_n``  32 ``core_clk`` cycles and 3 ``cfg_clk`` cycles
``cfg_rst_n``   3 ``cfg_clk`` cycles
=============== ======================================================

A reset that is asserted and released asynchronously can meet its first and
last clock edge in the synchronizer's setup window. Of three edges inside the
low time, at least the middle one samples it cleanly, so the synchronized
reset is low for at least one cycle. This sets 3 cycles of the reset's own
clock as the floor. The top's reset register and the partitions' pin
registers delay the reset by one cycle each but do not shorten it, so every
flop behind them also sees at least one active edge.

One active edge is enough for every pipeline. Every control flop (valid bits,
credit counts, pointers, handshake states) is cleared by that edge, and data
registers without reset are guarded by a valid bit that is. No pipeline has
to drain during reset, and no transfer in flight has to finish, because the
neighbours on the credited ports and the L2 are reset by the same signal.

The register handshake spans both clocks and needs more. The front end learns
of a core reset through a ``cfg_clk`` synchronizer, so the core domain's
reset state must stay low for 3 ``cfg_clk`` cycles (30 ns). If the front end
missed a core reset, the core side would wait after its reset for
``reg_req`` to fall while the front end waited for an acknowledge, and the
access would never complete. The core domain's reset state is the input
delayed, and the synchronizer can shorten it by one ``core_clk`` cycle. 32
``core_clk`` cycles last 33.3 ns at 1041.6 ps and 32 ns at 1000 ps, which
covers 30 ns plus that cycle in both revisions. Both conditions apply, so if
``cfg_clk`` runs slower than 100 MHz the 3 ``cfg_clk`` cycles are the longer
one.

Neither reset has to outlast a register access, although the core side may
take up to 40 ``core_clk`` cycles to answer. A core reset abandons the access
in the core domain, and the front end answers it with an error. A
``cfg_clk`` reset leaves the core side to finish on its own, and after release
the front end waits for the acknowledge to be low. That wait, not the reset
length, keeps a stale acknowledge from being taken. 3 ``cfg_clk`` cycles are
therefore enough for ``cfg_rst_n``, which clears only the front end's own
flops.

Integration rules
=================

These rules are part of the interface, and the credit and reset outcomes
above hold only when they are kept:

* The router's port logic, the cores' port logic and the L2's AXI port must
  be reset by ``core_rst_n`` together with the NIU, each through its own
  synchronizer. Their port logic must leave reset within 16 ``core_clk``
  cycles of the NIU, so that it counts the NIU's first grant.
* Every credit count starts at 0 on both sides of a link. The NIU waits 16
  cycles after every level reports reset done before its first grant. The
  router grants its first injection credit, and core n its first receive
  credit, only after it has seen the NIU's first pulse on ``mesh_ej_credit``
  or ``coreN_tx_credit`` respectively.
* The register port requester must be reset by ``cfg_rst_n``, so that
  ``reg_req`` is low when the front end leaves reset and an interrupted
  access is not taken as a new one.
* A core grants at most 127 receive credits per queue, and the router at most
  31 injection credits.
* Each ring must be configured before its queue spills beyond its staging
  tail, and rings must not overlap.
