=========================
Accentor-NIU Design Plan
=========================

Accentor-NIU is the message-overflow network interface of one four-core
cluster. The chip has 32 clusters, and in each of them the block stands
between the cluster's mesh router and its four cores. Flits ejected by the
router are steered to a receive lane, one lane for each core. When a core's
receive queue is full, the lane spills the arriving flits through on-chip
staging to a ring in backing memory (the L2, over AXI4) and later reinjects
them into the core in arrival order. The mesh therefore never waits for a
core, and request-reply traffic cannot deadlock it. The cores' outgoing
messages leave through the same block, arbitrated onto the mesh injection
port.

The block is built in ASAP7. The base revision is signed off at 960 MHz, and
the B0 revision raises ``core_clk`` to 1.0 GHz by timing ECO rounds on the
routed base database. The ports, registers and reset rules are specified in
the Interface Specification. This plan describes how the block works inside,
its floorplan, its clock and power plans, its budgets and how it is verified.

Levels
======

=============== ====================== ============== ==========================================
Level           Instances              Planned cells  Contents
=============== ====================== ============== ==========================================
``niu_top``     1                      20,000         mesh ports, ejection buffer and steering,
                                                      transmit buffers and arbiter, AXI4 pin
                                                      buffers, register port, clock and reset
                                                      distribution
``niu_lane``    4 (``u_lane0`` to      43,000 each    ejection queue with bypass, spill state of
                ``u_lane3``)                          16 queues, staging banks and crossbar,
                                                      reinjection sequencer, drain chain and
                                                      refill chain stages
``niu_engine``  1 (``u_engine``)       22,000         ring descriptors of 64 rings, drain
                                                      scheduling, AXI4 master, refill reorder
                                                      buffer
=============== ====================== ============== ==========================================

The lanes and the engine are hardened partitions, and the top instantiates
them with no parameter override. ``STAGING_BANKS`` is a parameter of both
``niu_lane`` and ``niu_engine``, because the engine paces a lane with fewer
banks (sections Drain and Refill), and the two must be set to the same value. The four lanes are identical. A lane learns
its number from the two-bit strap ``lane_id``, which the top ties to 0, 1, 2
or 3.

The lane parameter ``STAGING_BANKS`` (B below) sets the number of staging
banks, and 2 to 4 are legal. It is fixed at 4 by the 29 SRAM macros of the
requirements and by the four-bank rates (one spilled flit and one reinjected
flit per cycle in every lane), not by the cell estimate. The first synthesis
and placement came out at about 196,000 cells with four banks and 184,000
with two, so no legal value comes near the estimate of 110,000 and the bank
count moves the total by only about 7%. Two banks would give up 8 of the 29
macros and the four-bank rates for no real gain in size. The arithmetic is in
the run record First synthesis and the bank count.

The planned sizes are therefore corrected to the placed counts of the first
full pass: 42,887 cells for a lane (run L9), 21,635 for the engine (run E11)
and 19,852 for the top (run T36), about 213,000 in all. Nothing is padded or
cut to approach the estimate, and sign-off holds each level to twice its
original estimate.

Units and the ordering rule
---------------------------

A flit is 128 bits. A beat is 256 bits and holds two flits of one queue, the
older one in bits 127:0. A block is four consecutive flits of one queue, that
is two beats or 64 bytes. Every drain and every refill moves exactly one
block, and a memory ring holds whole blocks only. Each core has 16 receive
queues, so the block serves 64 queues. Queue q of core n is ring
r = 16n + q, and core n is served by lane n.

The receive side moves flits, not messages. The router delivers the flits of
one message back to back, so keeping per-queue order keeps messages whole,
and the message framing travels in the payload. Only the transmit side
carries a last-flit marker.

The block keeps one ordering rule. The flits of one queue reach the core in
the order in which they were accepted at the mesh ejection port, whichever
path each flit took (bypass, ejection queue, staging or memory ring). No flit
is lost or duplicated.

Normal operation
================

Ejection
--------

The router sends at most one flit per cycle on the mesh ejection port, and
only with a credit in hand. The top holds an 8-entry ejection buffer and
returns one credit for every entry it frees. The destination core field
selects the lane. The top sends a flit to a lane only with a lane credit, on
one shared registered ejection bus (flit and queue) with one valid bit per
lane. When the ejection buffer is empty and the lane has a credit, the flit
passes the buffer without being stored. Each lane has a 4-entry input buffer
and returns a credit to the top for every entry it frees.

A lane that cannot take a flit holds back its credits, the top's buffer
fills, and the router is throttled. This stalls ejection for the whole
cluster, which happens only when a queue's staging tail is full and its drain
cannot proceed (its ring is full or not configured, or memory bandwidth is
exhausted). You must therefore size each ring for its queue's largest
backlog.

Direct path and bypass
----------------------

Each lane keeps, per queue and reset to 0, a spilled-flit count (18 bits), a
direct count (flits admitted to the direct path and not yet written to the
receive output register, 7 bits) and the core's receive credits (7 bits).

A flit of queue q goes direct when spilled[q] is 0, credit[q] is above 0 and
the ejection queue has room. The credit is consumed at admission and
direct[q] is incremented, so the ejection queue never blocks on a full core
queue. The ejection queue holds 64 flits in two ``niu_sram_2p_64x64``
macros (the lower and the upper half of each flit), with each entry's queue
number in flops beside them.

When the ejection queue is empty, including its read pipeline, and the
receive output register is free, a direct flit goes from the decision
register straight into the receive output register. The bypass path has four
registers: the top's ejection input register, the lane input register, the
decision register and the lane's receive output register, which drives
``coreN_rx``. An uncontended flit therefore reaches the core port 4 cycles
after it is presented at the mesh port, against a bar of 5.

Spill decision
--------------

A flit that cannot go direct spills when the tail region T of its queue has a
free slot. The slot is assigned at the decision, in arrival order, and
spilled[q] is incremented. If T is full, the flit waits in the decision
register and the lane input stops.

The decision is one register stage and completes in one cycle for
back-to-back flits of one queue. It reads and updates spilled[q] while
reinjection decrements the count of the queue it serves. When both updates
hit the same queue in the same cycle they are combined by forwarding. A flit
counts as spilled from its decision until the reinjection sequencer writes it
into the receive output register, so the count reaches 0 only when every
spilled flit of the queue has been delivered. The 18-bit count covers the
queue's staging (64 flits) plus the largest ring (2^15 blocks, 131,072
flits), so it never wraps.

Staging regions
---------------

Staging is B banks of 256 words of 128 bits, one ``niu_sram_sp_256x128`` macro
each. Every queue owns a fixed region of 16B slots (64 with four banks): a head
region H of 8B slots, which receives refills, and a tail region T of 8B slots,
which receives spills. Slot s of queue q lies in bank (s + q) mod B at word 16q
+ (s div B), so consecutive slots fall in consecutive banks. Each region is a
circular buffer of whole blocks, and T holds 2B blocks. T can lend one of its
two halves to H, as described below. Spills never write into H, so each queue
keeps its own refill reserve of 8B slots. With two or three banks H can
lend its lower half to T while the core of the queue takes nothing, and its
upper half of 4B slots is then the reserve (section Loan of the lower half
of H).

The oldest flits of a queue are in H, then in its memory ring M, then in T.
Because every queue owns its head region, which is its refill reserve, a
blocked queue can never take another queue's refill space.

Lending of the tail region
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tail region T of a queue can lend one of its two halves of 4B slots to
the head region H. T keeps the half that holds its read pointer and works as
a ring of 4B slots there, and H becomes a ring of up to 12B slots that runs
through the lent half. The sizes follow from the bank count:

=============================================== ======= ======= =======
Item                                             B = 2   B = 3   B = 4
=============================================== ======= ======= =======
Half of T, slots (4B)                            8       12      16
H with a loan, slots (12B)                       24      36      48
Loan and return threshold, flits (2B)            4       6       8
Last slot of H (8B - 1)                          15      23      31
Slots of the lent half, as H numbers them        32-39   32-43   32-47
Most flits and reserved slots for a second lap   20      32      44
=============================================== ======= ======= =======

The halves start at slots 0 and 4B of T, both multiples of B, so the lent
half continues the bank order of H. The slot of H that precedes the lent
half and its first slot lie in consecutive banks, and so do its last slot
and slot 0 of H. The threshold is half of the own half, so that the own half
holds both blocks of a drain and a return is reached from any read position
(a drain moves the read pointer by 4 slots, and one of its positions modulo
4B is then below 2B).

T lends its other half in the first cycle in which all of these hold:

* T holds fewer flits than the threshold.
* No block of T is requested for drain or being read by the drain reader.
* The flits of T and its next write slot lie in its own half, that is, the
  position of the read pointer in its half plus the flit count is below 4B.
* The queue has a committed block that is not yet requested for refill, and
  at least one core credit.

The flit count of T includes every flit that has been given a slot at the
spill decision, so flits still pending in SW count. In the cycle of a loan or
a return the pointers of T already step in the new mode. A spill into
the last position of the own half in the cycle of a loan therefore wraps to
position 0 of that half, which is free because the read pointer is then at
position 2B or above. In the cycle of a return it steps on into the returned
half.

While the half is lent, spills write only the own half of T. A flit that
finds those 4B slots full waits in the decision register and stops the lane
input, as it does when T is full without a loan. Drains go on at the
threshold of 8 flits, which with two banks is the whole own half.

H writes the lent half only with whole refill blocks, in request order. Each
refill request records the slot of its block when it is made, and the block
lands in that slot whatever lap is open when its beats arrive. The writer
enters the lent half only from the end of H, at the refill request that
follows the last slot of H, and only while T has lent a half, holds fewer
flits than the threshold, and one of these holds:

* No lap is open, H holds at least one flit or reserved slot, and the
  reinjection reader is not on the last slot of H.
* One lap is open and H holds at most 12B - 4 flits and reserved slots. This
  opens a second lap behind a reader that is still in the first one.

Otherwise the writer wraps to the start of H, except that with a lap open it
waits at the end of H until that lap closes. While it waits it checks these
conditions again in every cycle, so it can still open a second lap, and once
the lap has closed it either opens a new first lap or wraps. Once inside, the
writer fills the other B - 1 blocks of the lent half whenever the ring of 12B
slots has room, without a new check of T, and then wraps to the start of H. A
lap is counted from the cycle in which its first refill request reserves a
block of the lent half, before the request waits for the chain, until the
cycle in which the reinjection sequencer picks the last slot of the lent half.
The reader steps from the last slot of H into the lent half while a lap is
open and to slot 0 otherwise. The lent half is always the half that does not
hold the read pointer of T, both at the refill request and at the read.

The count of flits and reserved slots in H drops in the cycle in which the
reinjection sequencer picks a flit, before the flit is read. The writer takes
that count and the reader's slot from the state registered at the start of
the same cycle, so a first lap never opens behind a reader that has already
stepped from the last slot of H to slot 0.

T takes the half back in the first cycle in which it holds at least the
threshold of flits,
no lap is open, and its flits and next write slot lie in its own half by the
same test as for the loan. The pointers of T need no change then. The loan,
the return and the writer's entry are all decided on the state registered at
the start of the cycle. The return needs the threshold or more and the entry
fewer, so a spill that brings T to the threshold in the cycle of an entry
leaves the half lent until that lap closes. Because no lap is open at a return,
every refill into the lent half has landed and has been read, and a refill
still in flight can only target H. The return does not touch core credits or
the count of outstanding refill requests.

``core_rst_n`` ends every loan. It clears the loan and the lap count, puts
the reader and the writer of H on slot 0, sets the pointers and counts of T
to 0, and drops every outstanding refill request. The valid bits of the
refill bus are reset in the engine's output register and in the input
register of every lane, so a beat in flight at the reset is dropped and never
lands after the release.

Four requesters share the banks through a crossbar: spill write (SW, k = 0),
drain read (DR, k = 1), refill write (RW, k = 2) and reinjection read (RR,
k = 3). In cycle t requester k owns bank (k + t) mod 4 when that number is
below B, and no bank otherwise, and it accesses only the bank that it owns.
With four banks every requester owns a bank in every cycle, and with B banks
in B of every 4 cycles. A bank whose owner has nothing to do goes to SW.

The requesters use their banks as follows:

* SW keeps up to 4 pending spilled flits. Each carries its assigned slot, and
  SW writes any one whose bank it owns, so writes can complete out of order.
  With four banks it writes the lowest-numbered of those entries. With fewer
  banks it writes the one that it took first, because a bank comes round
  only B times in 4 cycles, and a flit that waited behind younger flits of
  its bank would hold back the drain request of its block.
  A flit that finds no free entry, counting an entry that SW writes in its
  own bank in that cycle, waits in the decision register.
* DR reads the four flits of a block in any order. A block covers four
  consecutive slots, which need not start on a multiple of 4, and therefore
  every bank once with four banks, also across the wrap of T or of an own
  half. With two banks it covers each bank twice, and with three one bank
  twice. DR and RW own
  different banks in every cycle, so a drain read never delays a refill store.
* RW keeps up to 4 flits (two beats) and writes any one whose bank it owns,
  from the cycle after the beat is in the refill input register. When two
  of its flits want the same bank, it writes the one of the block that
  lands next, and with fewer banks the one of the half block that lands
  next (section Refill). A beat takes two free entries, counting an entry that RW
  writes in that cycle as free, as for SW. A beat that finds fewer sets the
  lane's error output.
* RR reads sequential slots, which the rotation serves at one per cycle once
  the stream is aligned. With three banks RR, like DR and RW, visits the
  banks in ascending order with one idle cycle in 4, so it reads the slots
  of one queue at 3 flits in 4 cycles.

A reader that wants a slot still pending in SW waits for the write. A slot of
T counts as written once no SW entry holds it. There is no written flag for
each slot, so the slots of a returned half need no clearing.

Loan of the lower half of H
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With two or three banks H can in turn lend its lower half of 4B slots to T
while the core of the queue takes nothing. T then works as a ring of 12B
slots in three parts of 4B, so a queue that spills into a stalled core holds
12B flits in staging. H works meanwhile as a ring of 4B slots in its upper
half and refills only there. Four banks have no such loan.

=============================================== ======= =======
Item                                             B = 2   B = 3
=============================================== ======= =======
Part of the ring, slots (4B)                     8       12
T during the loan, slots (12B)                   24      36
H during the loan, slots (4B)                    8       12
Loan threshold, flits (2B)                       4       6
Return limit, offset in the part plus flits      14      22
=============================================== ======= =======

H lends its lower half in the first cycle in which all of these hold:

* T lends no half, and no lap of H is open.
* H holds no flit and no reserved slot.
* The queue has no committed block waiting for refill and no core credit.
* T holds at least the threshold of flits, and the read pointer of T plus
  its flit count is below 8B, so its flits do not wrap.
* With three banks, T of no other queue of the lane holds a flit.

The last rule keeps three-bank loans to a queue that spills alone. Queues
that spill by turns each turn their own T over in time, and loans among them
only move flits from one queue's staging to another's while the mesh input
waits on the fullest one (section Staging and rates).

In the cycle of the loan the reader and the writer of H move to slot 4B,
the first slot of its upper half, and the pointers of T step in the ring of 12B slots from
the next cycle on. Parts 0 and 1 of the ring are the two halves of T and
part 2 is the lower half of H. Spills, drains and direct reads of T go on as
without the loan, with a spill held in the decision register once T holds
12B flits.

T gives the half back in the first cycle in which all of these hold:

* The queue has a core credit and a committed block, or, with three banks,
  a core credit and no block requested for drain, in memory or in H.
* The reserved slots of H end exactly at the block that its writer fills
  next.
* The flits of T, counted from the start of the part that holds its read
  pointer, fit in that part and the next with 2 slots to spare.
* When the read pointer is not in part 0, the spill writer holds no flit of
  the queue.

No flit moves at the return. The two parts that hold T become its own region
and the third becomes the lower half of H. Each queue keeps a rotation r of 0
to 2, and part p of the ring lies in area (p + r) mod 3 of the areas below,
whatever the mode. At the return r moves on by the part of the read pointer,
and the pointers of T step back by 4B slots for each part. Such a return
takes no spill in its cycle, because the spill writer's entries keep the
slot numbers that they were given. A slot at offset o in its part lies in
row o div B of its area and in bank (s + q) mod B, where s is its slot
number, as without a loan, because every part starts on a multiple of B.

==== ============================== ==================================
Area Words of queue q                Holds at r = 0
==== ============================== ==================================
0    16q + 8 to 16q + 11            lower half of T
1    16q + 12 to 16q + 15           upper half of T
2    16q to 16q + 3                 lower half of H
3    16q + 4 to 16q + 7             upper half of H, never rotated
==== ============================== ==================================

With three banks the ring of T has 36 slots, and the slot fields of the
lane have 5 bits. Slots 32 to 35 are therefore kept as 24 less, with a flag
for each of the read and write pointers of T. Because 24 is a multiple of 3,
the kept number still gives the bank. A spill writer entry holds the kept
number alone, so the check of a drain nominee counts an entry of 8 to 11 as
either slot, and a direct read of T waits for an entry of the same kept
number. Either can only delay a request or a read until the entry is
written.

``core_rst_n`` ends the loan and sets the rotation to 0.

Drain
-----

Drain moves blocks of T to memory only to free T space. A drained block is
the four oldest flits of T that have not been requested yet, counted from the
read pointer of T, so after a direct read from T it need not start on a
multiple of 4. The lane requests a drain of queue q when T holds four such
flits, none of them is pending in SW, and T holds at least 8 flits, requested
ones included. At exactly 8 flits both blocks are therefore requested and T
can run empty. The rest of T covers the time until a requested block is
freed, which Staging and rates derives for lane 0. A lane keeps at most 8
drain requests outstanding.

The drain chain runs through the lanes: ``u_lane0`` feeds ``u_lane1`` and so
on, and ``u_lane3`` feeds the engine. It carries a beat field (valid, ring,
last, 256 data bits) and a request field (valid, kind, ring). Request kind 0
is a drain and 1 a refill. Every lane
forwards what it receives through its input and output registers, which is 2
cycles per lane. A lane inserts its own request only into an empty request
slot and keeps requests waiting otherwise. The chain also carries refill
requests.

The engine answers a drain request with DRAIN_GO or DRAIN_RETRY on the refill
bus. When a DRAIN_GO for ring r is in the lane's refill input register in
cycle g, the lane reads the queue's oldest requested T block in cycles g+1
to g+4 and presents beat 0 in its drain output register in cycle g+6 and
beat 1 (with last set) in g+7. The lane needs two block buffers for this.
DRAIN_GOs to one lane are at least 4 cycles apart and are served in order.

With fewer than four banks the drain reader owns a bank in only B of every 4
cycles, and a block, which holds two flits of one bank at least, can take 8
cycles to read, since every window of 8 cycles holds each bank twice. Such a
lane reads the block in cycles g+1 to g+8 and presents beat 0 in g+10 and
beat 1 in g+11. The engine, built with the same ``STAGING_BANKS``, reserves
its chain slots 4 cycles later than with four banks.

Such a lane reads two blocks at once. In each cycle its reader takes one
pending flit of either granted block, in the bank that it owns or in the
bank of the refill writer when the writer has no flit for it. With three
banks it takes a flit of its own bank first, from the older block first,
and a flit of the writer's bank only when its own bank has none, so that a
slot of the writer never takes the place of one of its own. With two banks
it takes a flit of the older block first, in its own bank before the
writer's. It reports the blocks in grant order, so T frees them in order,
and a queue with both blocks in the reader has 8 of its flits claimed and
its next block starting 8 slots past its read pointer.

Such a lane also keeps its drain requests in bank order. The first slot of
a block lies in bank (s + q) mod 3, and each request must ask for a block
whose first bank follows that of the lane's previous drain request, as the
next block of one queue does. Queues are nominated round robin among those
whose next block fits. A block out of order is requested only when no drain
request of the lane is outstanding and its last DRAIN_GO or DRAIN_RETRY came
in at least 8 cycles before, so its own DRAIN_GO follows the last one by 8
cycles at the least, however fast the engine answers. After a DRAIN_RETRY the
next request waits for the same condition, whatever its bank. The engine
then paces the lane as if all its blocks were of one ring:

* A DRAIN_GO may follow the lane's previous DRAIN_GO after 5 cycles.
* No lane gets more than 3 DRAIN_GOs in any 16 cycles, so three gaps of 5
  cycles never come in a row.
* Each of the 7 DRAIN_GOs that follow a DRAIN_RETRY to the lane waits 8
  cycles after the one before it.

The last rule is needed because the DRAIN_GOs that follow a DRAIN_RETRY move
blocks of the retried queue one block earlier than their requests assumed
(see below), and it covers every request that the lane made before it saw
the DRAIN_RETRY, because at most 8 are outstanding.

The engine sends its DRAIN_GOs to a two-bank lane at least 8 cycles apart.
It paces a lane of either count faster while the lane is idle, that is,
while no refill read of the lane has been issued and not yet delivered, and
the last refill beat of the lane was granted at least 8 cycles before the
cycle in which the DRAIN_GO is chosen. A DRAIN_GO chosen while the lane is
idle is fast:

* With two banks a fast DRAIN_GO may follow a fast one after 5 cycles, and
  the lane gets no more than 3 DRAIN_GOs in any 16 cycles. A DRAIN_GO that
  follows one that was not fast waits 8 cycles.
* With three banks a fast DRAIN_GO may follow the last DRAIN_GO after 5
  cycles without the limit of 3 in 16. The limit still counts it for the
  DRAIN_GOs that are not fast, and the 7 DRAIN_GOs after a DRAIN_RETRY
  still wait 8 cycles each.

The engine grants no refill beat of the lane in the 6 cycles after the one
in which it chose a fast DRAIN_GO, so the lane's next beat reaches the
refill writer after cycle g+8 of that DRAIN_GO. The refill writer then has
nothing to write from cycle g+1 to g+8 of every fast DRAIN_GO, and the
reader has the writer's bank slots. Staging and rates shows that every block
is read in cycles g+1 to g+8 and that two block buffers still suffice. A
block with a flit still unread after cycle g+8 sets the lane's error output.

A DRAIN_GO always moves the oldest block of T, and a DRAIN_RETRY withdraws
the youngest request of its queue, so a queue whose first request is retried
and whose second gets DRAIN_GO still sends its blocks in order. After a
DRAIN_RETRY the lane asks again for that queue no sooner than 64 cycles
later.

The engine schedules every drain beat, so a beat that a lane inserts never
meets a forwarded one. Should this happen, the forwarded beat wins and the
lane sets its error output.

Refill
------

The lane requests a refill of queue q when at least one committed block of q
has not been requested and the next block of H is free. A block is free once
the reinjection sequencer has picked its last flit, and the request can be
issued in the next cycle. Drain and refill requests share the lane's request
register and take turns when both are ready in one cycle. Queues waiting for
a refill are picked round robin, and a picked queue whose next block is not
free passes its turn to the next one, so a queue whose core takes no flits
never holds back the refills of the other queues. The next block is
in the lent half of T when the writer enters it. The request reserves the
block. A
lane keeps at most 12 refill requests outstanding, and a request stays
outstanding until its block has landed in H. A block counts as being in memory
from its drain request until its refill has landed in H.

The queue is picked a cycle ahead of its request, once a single pick of the
reinjection sequencer would free its next block, so the request can follow
the pick that frees the block in the next cycle. With three banks this also
holds for the request that opens a second lap through the lent half. Its
queue is picked when H holds at most 12B - 3 flits and reserved slots, and
the request itself still needs 12B - 4 (section Lending of the tail region).
With two and four banks the pick waits for 12B - 4, so that request comes a
cycle later.

A block lands in H once both of its beats are in and RW holds none of its
flits, and the reinjection sequencer can then pick its flits. With fewer
than four banks the block is also released by halves, because its second
beat comes 2 to 4 cycles after the first and the sequencer reads H in slot
order. Its first two flits can be picked once the first beat is in and RW
holds neither of them, and the last two once the block has landed. Such a
lane also counts a flit that RW writes in a cycle as written in that cycle,
because the sequencer picks it in the next cycle at the earliest and reads
it one cycle after the pick. The RW of such a lane tags each flit with the
beat and the two low bits of the block's place in request order, which is
enough because a block lands within a few cycles of its second beat. With four
banks a block is released whole, in the cycle after its last flit is
written.

The engine returns each block as two beats on the refill bus, at most one
beat to any lane in any two consecutive cycles, because the lane stores a
beat as two flits at one flit per cycle. With fewer than four banks the
refill writer owns each bank once in 4 cycles, and the two flits of a beat
lie in two different banks. With two banks the engine therefore sends at
most one beat to the lane in any 4 consecutive cycles.

A lane with three banks keeps its writer and keeps its refill requests in
bank order, as it does its drain requests. Each request must ask for a block
of H whose first bank follows that of the lane's previous refill request,
and queues are picked round robin among those whose next block fits. A
block out of order is requested only when every beat requested before it
has come in, the last one at least 8 cycles before. The next blocks of H and
of its lent half follow the bank order of their queue whether or not the
writer enters the lent half, so the test made at the pick still holds at the
request. The engine paces the beats to such a lane as if all were of one
ring:

* A beat may follow the lane's previous beat after 2 cycles.
* No lane gets more than 3 beats in any 8 cycles.

Staging and rates shows that the writer's 4 entries then always have room
for a beat. The engine also holds a lane's beats back for 6 cycles after a
fast DRAIN_GO (section Drain). A beat is sent only into space that the lane
reserved, so the refill bus never stalls.

The refill bus is a registered chain through the lanes, the reverse of the
drain chain: the engine's refill output register feeds ``u_lane3``, which
feeds ``u_lane2`` and so on, and the outputs of ``u_lane0`` are left open. It
carries a beat field (valid, ring, 256 data bits) and a message field (valid,
kind, ring). Message kind 0 is DRAIN_GO, 1 DRAIN_RETRY and 2 COMMIT. Each
lane captures the bus in its refill input registers and
drives its refill outputs straight from them, so every lane forwards
everything it receives and adds one cycle per hop. A lane takes a beat or
message only when bits 5:4 of its ring equal its ``lane_id``. Lane n
therefore holds a beat or message in its input register 1 + (3 - n) cycles
after it was in the engine's output register, from 1 cycle for lane 3 to 4
for lane 0. Every beat and message to one lane takes the same path, so the
chain keeps the spacing that the engine gives them.

Reinjection
-----------

The reinjection sequencer picks, round robin, a queue q with spilled[q]
above 0, credit[q] above 0, direct[q] equal to 0 and a readable head flit.
The head flit is read from H. It is read from T only when H is empty and no
block of the queue is requested, in memory or being refilled, and the slot
has been written. The sequencer consumes the credit and reads the flit.
Writing the flit into the receive output register completes it, and
spilled[q] is decremented then.

The direct count keeps a spilled flit from overtaking older direct flits of
its queue that still wait in the ejection queue. The receive output register
serves the direct path (ejection queue or bypass) and reinjection in turn
when both are ready, but a flit reinjected from staging is ready only when
its bank comes round, so reinjection can get as little as one cycle in five
while direct flits wait. Neither waits without bound.

Spill engine
------------

The engine keeps one 64-bit descriptor per ring in a ``niu_sram_2p_64x64``
macro:

=========== ====== ============================================
Field       Bits   Meaning
=========== ====== ============================================
base        28     ring base address bits 39:12
size        4      size code s, the ring holds 2^(s+2) blocks
tail        16     blocks granted for drain (issued)
head        16     blocks freed after refill
=========== ====== ============================================

A valid bit and an error bit per ring are kept in flops and cleared by reset,
because reset cannot clear the macro. The number of outstanding refill reads
of each ring is also kept in flops, and the issued head is the head plus that
number. A ring is full when tail minus head equals 2^(s+2). The address of a
block is base + (pointer mod 2^(s+2)) * 64.

All operations pass one read-modify-write pipeline on the descriptor macro,
with forwarding for back-to-back operations on one ring:

* A drain request is granted (tail incremented) or answered with DRAIN_RETRY
  when the ring is not valid or full.
* A refill request issues a read at the issued head and allocates two
  reorder buffer entries.
* A refill completion increments the head when the block's second beat leaves
  the reorder buffer.
* Configuration commands read or write a descriptor.

The pipeline starts at most one operation per cycle. A configuration command
goes first, then a refill completion, and drain and refill requests take
turns when both wait. A refill starts only while the AR queue, which holds 8
reads, has room for it and for every refill already in the pipeline. With
fewer entries the count of reads still waiting, which drops a cycle after
each AR handshake, would hold back a refill in some cycles although the port
takes an AR in every cycle.

For each granted block the engine sends DRAIN_GO and reserves the two cycles
in which the beats will reach its chain input register. Beat 0 arrives in
cycle go_out + 1 + (3 - n) + 6 + 2(3 - n) + 1 = go_out + 8 + 3(3 - n), where
go_out is the cycle in which the DRAIN_GO is in the engine's refill output
register and n is the lane. The terms are the refill chain to lane n, the
lane's own 6 cycles from its refill input register to its drain output
register, two registers in each lane to the east, and the engine's pin
register. Counted from the cycle in which the GO is chosen, beat 0 arrives
9 + 3(3 - n) cycles later, from 9 cycles for lane 3 to 18 for lane 0, and
beat 1 a cycle after it. The engine keeps an arrival map of 19 cycles for
these reservations and warns the read side one cycle ahead of each arrival.
With fewer than four banks the lane's own part is 10 cycles, so beat 0 arrives
13 + 3(3 - n) cycles after the GO is chosen, from 13 for lane 3 to 22 for
lane 0, and the map holds 23 cycles. A GO is issued only when both arrival
cycles are free, the write data buffer can take the block with every granted
beat still in flight, and the last GO to that lane was at least 4 cycles
earlier, or as the rules of the section Drain allow with fewer banks. For
those rules the engine counts the refill reads of each lane from their entry
into the AR queue to the grant of their second beat, and it keeps the
lane's refill beats from the reorder buffer's read port while the hold after
a fast GO lasts. A held beat waits in the offer register, which the other
lanes share, so a beat of the lane that comes up within those 6 cycles also
holds the other lanes' beats back. The granted address waits in a tag table
until beat 0 arrives, and AW and W then leave in arrival order. Blocks of
different lanes can arrive out of grant order, and AXI4 needs W in AW order,
so the address is not issued at the grant. No burst interleaves. A write
response, OKAY or not, sends COMMIT to the lane. A response other than OKAY
also sets the ring's error bit and the write error status.

The four ``niu_sram_2p_128x64`` macros hold 128 entries of 256 bits. Each lane
owns 32 of the 128 entries. Its first 24 entries hold its 12 block slots of
the refill reorder buffer, and its last 8 entries are part of the drain write
data buffer, which holds 32 beats in all. A refill reads one block into two
reorder entries of its lane (lane n owns slots 16n to 16n + 11, and the ARID
is the slot). Beats are written at their entry as they return and leave in
allocation order within each lane. The lanes are served independently, because
a global order would hold one lane's beats behind another's late read. A read
response other than OKAY sets the ring's error bit and the read error status,
and the data are delivered anyway.

Refill reads only blocks whose write has been committed, and ring space is
freed for drain only after the refill has left the reorder buffer. A read
therefore never passes the write of the same words on AXI. DRAIN_GO,
DRAIN_RETRY and COMMIT share the refill bus message field, one per cycle, and
COMMIT and DRAIN_RETRY wait in small queues.

Transmit
--------

Each core's transmit port has a 4-entry credited buffer at the top. A
round-robin arbiter, which switches only after a flit with last set, drives
the mesh injection port under the router's credits. The NIU's count of
router credits starts at 0.

When the arbiter pops a buffer, the buffer's head is copied into a hold
register beside it, which holds the flit for one cycle and is zero in every
other cycle, reset included. A chain of merge stages from core 3 in the
east to core 0 in the west ORs the four hold registers together, one stage
beside each buffer, so that a single 129-bit bus runs along the south channel
to the injection port and needs no select. At most one hold register is
nonzero in a cycle, because the arbiter pops at most one buffer a cycle.
The flit therefore leaves on ``mesh_inj`` two cycles after its pop, and the
router credit is taken at the pop. The arbiter's decision and the wires
along the channel each have a cycle of their own. With the chain unregistered
and the arbiter's choice selecting the heads, the top placed at -74.3 ps
once each stage stood beside its channel (run T26 of the run records, with
the chain still in the north strip).

The transmit path is placed in the south channel, away from the ejection bus
in the north strip. Each core's buffer, hold register and merge stage stand
at the south end of the side channel east of its lane, and the core's
transmit pins sit on the north edge over the middle of that channel, so the
port wires run straight down it. The buffer entries capture the port
directly, so the input wires must cross the height of the partitions in
what the 450 ps input budget leaves of the cycle. The arbiter and the
injection output registers stand at the south end of the west channel,
beside the ``mesh_inj_*`` pins at the south end of the west edge.

Register port and configuration bus
-----------------------------------

The register port is a four-phase request and acknowledge interface on
``cfg_clk``. The front end carries each request into ``core_clk`` as a level
through ``niu_sync``, the core side executes it and returns a level
acknowledge through ``niu_sync`` with the read data and error held stable.
The registers live in the core domain.

Descriptor and ring status accesses travel to the engine over a registered
configuration bus and back. The lanes have no configuration.

============== ======= ======================================================
Signal         Width   Meaning
============== ======= ======================================================
cfg_valid      1       one command per cycle
cfg_op         2       0 write low half, 1 write high half and commit,
                       2 read configuration, 3 read status
cfg_ring       6       ring
cfg_data       16      data half
cfg_resp_valid 1       response
cfg_resp_error 1       refused
cfg_resp_data  16      data half
============== ======= ======================================================

A read is answered by two responses in consecutive cycles, the low half
first. A commit is answered by one response, with the error set if it was
refused. A write of the low half is not answered. The engine answers every
command within 24 cycles, and a register access takes at most 40
``core_clk`` cycles in the core domain.

Memories
========

================== ========================= ======================= ============ ======
Use                Wrapper                   Kit macro               Size (um)    Count
================== ========================= ======================= ============ ======
Staging bank       ``niu_sram_sp_256x128``   ``fakeram_256x128``     16.72 x 84.0 16
Ejection queue     ``niu_sram_2p_64x64``     ``fakeregfile_64x64``   8.36 x 28.0  8
Ring descriptors   ``niu_sram_2p_64x64``     ``fakeregfile_64x64``   8.36 x 28.0  1
Reorder buffer     ``niu_sram_2p_128x64``    ``fakeregfile_128x64``  8.36 x 33.6  4
================== ========================= ======================= ============ ======

The kit gives these macros a typical view only. Timing through them carries a
10% derate, and every figure below that rests on them is marked as an
estimate. Clock gates (``niu_clock_gate``, on ICGx1) and synchronizers
(``niu_sync``) are also instantiated only through their wrappers. Wide data
registers that load under one enable share a clock gate per group of 32 or
more flops.

Floorplan
=========

The die is a 2:1 rectangle with its long sides north and south. The lanes
stand in one row under their core ports, lane 0 at the west, and the engine
stands at the east end of the row beside the AXI pins. Around and between the
partitions the top's logic is placed in channels at most 12 um wide.

================================ ===================================================
Region                           Contents
================================ ===================================================
West channel                     ejection buffer, steering, injection output, mesh
                                 port registers
North strip                      core port registers, ejection bus to the lanes'
                                 north edges
Channels between partitions      transmit buffer of the lane to the west (south
                                 end), clock taps, drain and refill chain hops,
                                 repeaters
South channel                    transmit merge chain and arbiter, configuration
                                 bus, register port and synchronizers, clock trunk
East channel                     AXI4 pin buffers
================================ ===================================================

.. table:: Top pins by edge

   ======= ================================================================== =====
   Edge    Ports                                                              Pins
   ======= ================================================================== =====
   North   ``coreN_rx_*`` and ``coreN_tx_*``, core 0 at the west end          1076
   West    ``mesh_ej_*`` and ``mesh_inj_*``                                   267
   East    ``axi_*``                                                          690
   South   ``reg_*``, clocks, resets, scan, ``core_clk`` at the southwest      132
           corner
   ======= ================================================================== =====

Every partition port is registered next to its pin, so a path between levels
is a flop, wires and repeaters, and a flop. A lane has its pins on its north
edge (ejection in, core receive out), on its west and east edges at matching
heights (drain chain in on the west and out on the east, refill chain in on
the east and out on the west) and on its south edge (clock, reset, scan,
strap). The refill outputs are the one exception to registering at the pin.
They leave from the refill input registers at the east edge, so their path
crosses the lane and must still leave by the partition's output budget of
350 ps. Inside a lane the staging banks stand in two stacks of
two along the west and east edges, flush with the lane's north and south
edges and mirrored so that their pins face a central column that holds the
crossbar. The two ejection queue macros sit at the north end of that column,
4.32 um below the core's north edge. They block M1 to M4, and the gap above
them leaves the ingress nets from the north pins room to cross the column
below M6. The upper macro holds flit bits 127 to 64 with its pins facing
west, and the lower one, mirrored, holds bits 63 to 0 with its pins facing
east. The 272 north pins stand in flit bit order on every third M5 track
between the bank stacks, from x = 22.140 to 65.100 um, each bit's ejection
input beside its receive output: bits 127 to 64 west of the lane's middle,
the valid, queue and credit pins over the middle, and bits 63 to 0 east of
it. Packed into 26 um by the pin placer, they left the lane's detailed
route unfinished in the corner beside the stack (run R55). The lane's
outline is fixed, so its pins and the top's channels do not move when its
cell count changes.
The engine's five two-port macros stand in one stack along its east edge,
beside the AXI pins, with their pins facing the engine's logic. The engine's
drain chain input and refill outputs are on its west edge, facing lane 3, and
the configuration bus is on its south edge.

The top routes over the partitions only on M7, which runs north to south, so
every east-west net of the top runs in the north strip or the south channel.
This is why the drain chain, the refill requests and the refill bus travel
through the lanes and not at the top. The first global route of the top must
show no overflow in either strip.

Bus plan
--------

Every east-west bus of the top is assigned to a strip or to the lanes by
count. At every cut across a strip, the nets that cross must need at most 70%
of the strip's M4 and M6 tracks after the global router's reserve, counted on
the placed top before routing (``make strip-count``). With the refill bus in
the south channel, the count on the placed top of run T36 failed both strips:

=========== ======================== ====================== ========= ==============================
Strip       Nets at the peak cut     Usable M4 and M6       Share     Main buses
                                     tracks
=========== ======================== ====================== ========= ==============================
North       589                      323                    182.4%    transmit merge chain,
                                                                      ejection bus
South       396                      325                    121.8%    refill bus (272 wires),
                                                                      descriptor and response buses
=========== ======================== ====================== ========= ==============================

One bus therefore runs through the lanes, and the refill bus is the one
chosen. The ejection bus cannot be registered through the lanes, because a
flit must reach the core port at most 5 cycles after the mesh port and the
bypass already uses 4. The refill bus has no such bound, since its beats are
scheduled into reserved space and only the round trips of Staging and rates
grow. Its 272 wires leave the south channel, which then takes the transmit
merge chain from the north strip. The transmit buffers move to the south ends
of the side channels and the mesh injection ports to the south end of the
west edge. The north strip keeps the ejection bus and the core port
registers. The count must pass on the top placed with the new pins before the
top is routed again.

The chain gives each lane these partition pins, 272 in each direction. At
the top, the engine's refill outputs drive ``refill_in_*`` of lane 3, and the
``refill_out_*`` of each lane drive ``refill_in_*`` of the lane to its west.
The outputs of lane 0 are left open. The engine's refill outputs keep their
names and move to its west edge.

=========================== =========== ====== ======
Port                        Direction   Width  Edge
=========================== =========== ====== ======
``refill_in_beat_valid``    in          1      east
``refill_in_beat_ring``     in          6      east
``refill_in_beat_data``     in          256    east
``refill_in_msg_valid``     in          1      east
``refill_in_msg_kind``      in          2      east
``refill_in_msg_ring``      in          6      east
``refill_out_beat_valid``   out         1      west
``refill_out_beat_ring``    out         6      west
``refill_out_beat_data``    out         256    west
``refill_out_msg_valid``    out         1      west
``refill_out_msg_kind``     out         2      west
``refill_out_msg_ring``     out         6      west
=========================== =========== ====== ======

The lane's existing refill input registers drive the outputs, so the chain
adds no flops to the lanes, and the top's 272-flop refill register is
removed. The cost is latency, one cycle per hop instead of one top register
for all lanes:

============================================== ============ ============
Lane 0, cycles                                 Top register Lane chain
============================================== ============ ============
Engine output register to lane input register  2            4
GO chosen to drain beat 0 at the engine        16           18
Drain round trip, request to last block read   21           23
Refill round trip, idle L2                     34           36
Mesh port to core port through the bypass      4            4
============================================== ============ ============

Lane 3 is a cycle faster on the same paths (1 cycle from the engine and 9
from a GO to its beat 0), lane 2 is unchanged and lane 1 is a cycle slower.
Lane 0 is the worst case both before and after, and its margins are checked
in Staging and rates.

Clock plan
==========

``core_clk`` enters at the southwest corner, where the cluster clock spine
lands. Each partition has its clock pin in the middle of its south edge, so
the five pins stand in one line over the south channel. The port drives a
root buffer beside it, and the root drives a trunk in that channel, one
trunk buffer under each partition pin, chained from west to east. Each
trunk buffer drives the next hop and a tap buffer beside it, and nothing
else, so that a hop of 97 um stays near 45 ps. The tap drives its
partition's pin and the roots of the top's regions nearest to it. The trunk
nets keep double spacing on M4 to M7. The kit's width table allows no
double width on those layers, so the trunk's wire resistance is that of a
minimum-width wire. Each partition's branch at the top is padded to the
common target less that partition's own latency, so that flop arrivals
match across levels, lane 3 and the engine included. The top's own flops
are balanced to the same total.

No top layer below M7 crosses a partition, so the top's registers get one
tree for each region: the west channel, each side channel, the east
channel, the north strip and one stretch of the south channel for each trunk
point. Each region's root stands at the foot of its channel or stretch and
hangs on the nearest tap, and the north strip's root is reached by relays up
the middle side channel. Each clock gate is fed from the tap of the region
that holds its registers, so that a gated branch and the registers that it
captures from share their path from the trunk. The top's clock gates are
sized up to ICGx4 in LVT, as in the partitions. The tree builder moves each
gate to the root of the tree that it drives, so each gate feed is moved to
the centre of its gates once the tree is built.

Inside a partition the clock pin drives two buffers that stand beside it,
the root of the register tree and the root of the clock gates. The gates are
sized up to ICGx4 in LVT and hang in groups of up to four on feed buffers,
each group within 15 um in a lane and 30 um in the engine. In a lane the
feeds hang on a spine up the central column, with a relay every 60 um. Each
branch (a gate and its subtree, or the ungated register tree) is padded at
its head toward the latest branch. Macro clock pins hang on the register
tree, each through a BUFx8 of its own beside its nearest leaf, not on a tree
of their own. Every register hangs on a tree buffer within 30 um of it, so
that its clock slew stays within 60 ps at TT, and a leaf whose registers
read over 50 ps at SS on the placement estimate takes the next larger
buffer.

``cfg_clk`` (10 ns) is asynchronous to ``core_clk`` and clocks only the
register port front end and its synchronizers.

Insertion delay and skew are measured flat through both levels at every flop
and macro clock pin, at SS and FF, with the sign-off derates. Insertion is
the latest arrival under the late derate and must be at most 600 ps. Skew is
the spread of arrivals at one corner under one derate and must be at most
100 ps. The split of the insertion between the trunk and each partition is
derived under Clock insertion and skew.

Power plan
==========

The partitions build their grid from M1 rails to M5 and M6 straps, with their
supply pins on M6. The top's grid uses M7 straps over the partitions, joined
to the partitions' M6 pins, and is fed where the chip's M8 grid lands on M7.
Partitions route signals and supplies up to M6, and the top up to M7. The
top's M7 straps are 0.544 um wide, with a ``VSS`` and ``VDD`` pair every
8.056 um from x = 3.256 um. The pitch is a twelfth of the lanes' 96.672 um
pitch, so one pair stands over the middle of every lane and another
within 0.3 um of the engine's middle, where the drop analysis joins each
partition's current to its M6 pins, and every pair stands at least 2.2 um
from every partition edge, where the top reaches the partitions' side
pins on M6. With a pair every 9.72 um, lane 3's middle stood 1.55 um from
the nearest strap, about 2 mA a pin crossed that M6 at 1.3 ohm/um, and the
top's drop read 1.62% on ``VDD`` against its 1.5% share (run SO29). At
10.8 um the engine's node dropped 1.54% on ``VSS`` (run SO25). At 8.64 um
three straps stood within 0.4 um of a lane's edge, and the top's detailed
route stopped at 55 spacing markers on M6 (run R42). The top's own
straps below M7 stop 1 um short of each partition's west edge, so that the
partitions' west pins are reached on their own tracks. On the east edges the
same gap cut the channels' M6 straps off their ``VSS`` feed, and the top's
trial D20 dropped 9.3% there.

Static IR drop is computed with 4 mW for each 256x128 macro and 2 mW for each
two-port macro, added to the logic's power on the workload run.

The core's M5 and M6 straps stand in pairs every 5.4 um. A memory draws its
current from M4 bars across its width, and at that pitch a two-port macro
8.36 um wide is crossed by only one or two M5 straps of each net, which put
the partitions' worst drop at a memory (1.8 to 1.9% in the first sign-off
runs). Every memory therefore has M5 straps of its own every 1.08 um, joined
to its M4 bars and to the M6 straps above (0.50% on the lane in run SO5).

Budgets
=======

The main sizes and margins follow. Every figure in this section is planned,
and those that rest on the SRAMs' typical-only views are marked as
estimates.

Outline
-------

A partition's utilization is its standard-cell area, taps included, over its
core area less its macros' area, taken at the floorplan on the scan netlist.
The lanes start at 52% and the engine at 54%.

The height is set by the lane's bank stacks, two banks of 84.0 um plus the
halo between them, which gives about 170 um. The engine's stack of one
28.0 um and four 33.6 um macros is 162.4 um tall, which leaves 7.6 um for
four gaps (about 1.9 um each) in the same height.

=========================== ========================= =========================
Item                        Lane                      Engine
=========================== ========================= =========================
Standard cells (planned)    about 3,000 um2           about 2,750 um2
Cell area at utilization    3,000 / 0.52 = 5,770 um2  2,750 / 0.54 = 5,090 um2
Macro area                  4 x 1,404.5 + 2 x 234.1   234.1 + 4 x 280.9
                            = 6,086 um2               = 1,358 um2
Core area                   11,856 um2                6,450 um2
Width at 170 um             about 70 um               about 38 um
=========================== ========================= =========================

The row of partitions is then 4 x 70 + 38 = 318 um wide. The die height is
170 um plus the north strip and the south channel at 12 um each, 194 um, so
the 2:1 die is 388 um wide. That leaves 388 - 318 = 70 um for the six side
channels, about 11.7 um each. These sizes close only together: at a height of
170 um the row must be at least 316 um wide, or the side channels exceed
12 um.

These outline figures are planned values. They are recomputed from the
partitions' areas after the first synthesis, and the flow records the
arithmetic. If the lanes come out much smaller, the banks are rearranged (for
example one row of four along the lane's south edge) so that the height is
free again, and the die is closed to 2:1 with every channel at 12 um or less.
The outline and pins are fixed at RTL freeze.

RTL freeze
----------

The RTL is frozen as of the commit that declares this subsection. Later
RTL changes need a reason from a report, a review finding or a failing
test. The outline below is the one that the partitions and the top are
built on (runs D37, D38 and T54). The lane's width is fixed in its
floorplan, and the engine's follows from its cell area at 54%, which grew
with the AR queue of 8 reads.

=========================== ==============================================
Item                        Size and place (um)
=========================== ==============================================
Die                         443.880 x 221.940, 2:1
Lane (4 instances)          87.264 x 198.180, at x = 9.216, 105.744,
                            202.224 and 298.752, y = 11.904
Engine                      39.312 x 198.180, at x = 395.232, y = 11.904
Side channels               9.216 (west), 9.216 to 9.264 between
                            partitions, 9.336 (east)
North strip, south channel  11.856 and 11.904
=========================== ==============================================

The partitions came out larger than the estimates above (lane 17,208 um2
and engine 7,620 um2 of die, runs SO4 and SO3), so the die is wider than
the 388 um first derived, and the channels are set by the die's 2:1 shape rather than by
the 12 um bound.

The top's first global route (run G7) overflows by 166,036 track
segments, nearly all in the cells of the routing grid just inside the
partitions' outlines beside the side channels, while the north strip and
the south channel stay within their tracks (peak use 89.5% on M4). The
channels of 9.6 to 9.8 um carry too few vertical tracks for the
partitions' side pins, and the top uses only 6.7% of M7. The partitions'
outlines are fixed here; the die may still widen at 2:1, and the partition
pins that feed the strips may move, if the top's route needs it. Neither
changes the RTL.

Three RTL changes followed freeze, each with its reason from a report.
Before the first, the transmit heads met in one 512-bit multiplexer at the
injection port, so four flit buses ran along the north strip, and the top's
global route overflowed there (runs G10 and G11 in the run records, 101,504
before and 72,814 after). The merge chain of Transmit replaced it, with the
same behaviour at the ports. The second holds each popped head in a
register beside its buffer and merges the held heads by an OR (runs T27 to
T30), which delays an injected flit by one cycle.

The third change moved the refill bus into the lanes as a chain (section Bus
plan), because a count of the nets that must cross the top's strips on the
placed top (run T36) read 182% of the north strip's usable tracks and
122% of the south channel's. It adds the lanes' ``refill_in_*`` and
``refill_out_*`` ports, removes the top's 272-flop refill register, and
moves the engine's DRAIN_GO offsets and arrival map from 17 to 19 cycles,
with the same behaviour at the block's ports. The lane came out 425 cells
larger, so at its starting utilization (51.8% at the floorplan, run L11,
and the engine's 54.2%, run E13) it is 0.432 um wider, and the side
channels narrow to match on the same die; the outline above is updated to
it (runs L11 and T40). The routed
partitions, their sign-off and timing ECO runs, and the top's placement and
route were made before it and are redone on the changed RTL.

The runs at freeze call for no other change of the RTL. The lane's drain output
mux, whose select register drives about 220 loads, misses by 38.3 ps at
the sign-off period (run SO4), and repair on the routed parasitics reached
+0.3 ps at 1000 ps without new logic (run X1), so it is left to the timing
ECO, with duplicating the select register as the fallback. The engine's
worst paths run from AXI ready inputs into clock-gate enables and miss by
at most 35.7 ps (run SO3), a budget that repair can close as well. The
timing ECO by threshold swaps has since met setup and hold at the sign-off
period on both partitions (runs SO7 and SO8), so the fallback is not
needed.

Channel tracks
--------------

M2, M4 and M6 run east to west. In a 12 um strip the kit's tracks give:

========= ====================== ============ ===================
Layer     Pitch                  Tracks       After 25% derating
========= ====================== ============ ===================
M2        7 tracks per 0.27 um   311          233
M4        48 nm                  250          187
M6        64 nm                  187          140
========= ====================== ============ ===================

M2 is shared with the top's own cells in the strip, so the through-routes are
counted against M4 and M6, 327 tracks. The north strip carries the ejection
bus to the lanes (128 flit, 4 queue, 4 valid and 4 credit wires, 140 in all).
The south channel carries the transmit bus to the arbiter (about 130), the
configuration bus (25 wires out and 18 back) and about 12 reset, status and
error wires, besides the clock trunk. The refill bus (272 wires) runs through
the lanes, as described under Bus plan, and the count of that subsection is
the check on the placed top.

Timing
------

Every level is placed, repaired and routed against 1000 ps, and the base
revision is signed off at 1041.6 ps, so the B0 ECO starts with 41.6 ps of
margin. RTL freezes once placed timing at SS, after OCV and uncertainty, is
within 5% of 1000 ps (worst slack no worse than -50 ps).

A path between levels loses, of its 1000 ps, 30 ps of setup uncertainty, up
to 100 ps of skew, and the OCV spread on the part of the two clock paths that
they do not share. Such paths meet only on the top's trunk, so up to about
550 ps of each clock path is not shared, and the 5% early and late derates
take up to about 55 ps. About 815 ps remain for the launching flop, the wires
and repeaters, and the capturing flop's setup. The partition constraints
divide this between the levels.

A partition's timing view carries no OCV derate on the partition's own
cells, and its input arcs are characterized without the slew of the top's
long wires. Flat timing therefore read lane 3's ejection inputs 42.3 ps
worse than the top did on the views (D32). The top's flow repairs its paths
into the partitions with 75 ps of setup uncertainty instead of 30 ps, and
the hand-off constraints keep 30 ps. On D34, built with that margin, no
partition input misses setup in flat timing.

On a path through an SRAM, the clock-to-output of 218 ps and the setup of
50 ps become about 240 ps and 55 ps under the 10% derate (estimates). Logic
is pipelined to about 12 to 15 gate levels between flops.

Clock insertion and skew
------------------------

The insertion limit of 600 ps applies under the 5% late derate, so the
nominal tree must stay within 600 / 1.05 = 571 ps. Skew is taken under one
derate, so the nominal spread of arrivals must stay within 100 / 1.05 =
95 ps.

The trunk's delay follows from the kit's SS Liberty for a BUFx12f in LVT and
from the M6 resistance and capacitance of the flow's RC settings (11.9 ohm
and 0.176 fF per um). Each trunk buffer is loaded by the wire of its hop, the
next trunk buffer (2.3 fF) and its tap. The tap is about 6 um of wire and the
partition's two root buffers, about 5.6 fF. A hop of 96.5 um then costs
about 33 ps in the buffer and 12 ps in the wire (Elmore), so the trunk adds
about 0.47 ps per um. The port's driving cell of the constraints (BUFx4 in
RVT) reaches the first trunk buffer, 55 um away, in 61 ps. Each partition
may then take the nominal limit less its tap for its latest flop.

.. table:: Trunk delay to each partition pin at SS, nominal, minimum-width M6

   ========== ================= ============ ============ ==================
   Partition  Along the channel Planned tap  Built tap    Share of the
              from the port     delay (ps)   delay, run   partition (ps)
              (um)                           K64 (ps)
   ========== ================= ============ ============ ==================
   lane 0     51                98           107.2        473
   lane 1     148               143          151.0        428
   lane 2     244               188          199.9        383
   lane 3     341               231          239.9        340
   engine     413               261          282.2        310
   ========== ================= ============ ============ ==================

The built trunk (run K64, placement estimate, before padding) follows the
derivation within 9 to 21 ps. The difference is the tap buffer, which the
derivation leaves out and which keeps each hop free of its tap's loads:
with the pins and the regions on the trunk nets themselves, each hop took
about 95 ps and the engine's pin stood at 402 ps (run K62).

The engine, farthest from the port, has the smallest share. Its tree of run
K58 reads 256.7 ps at the latest register or macro clock pin and 234.3 ps on
the mean, and the lane's tree of run K57 reads 279.2 ps and 256.6 ps (SS,
nominal, placement estimate, after the stage's repair). The common target is
the largest sum of tap delay and mean latency, 261 + 234 = 495 ps from the
engine against 488 ps from lane 3, so every other branch is padded up to it.
The latest flop, 23 ps after its partition's mean, then stands at about
518 ps nominal, or 544 ps with the late derate, 56 ps inside the limit. The
spread inside one partition (45.6 ps in run K57 and 43.0 ps in run K58) and
one 20 ps pad step stay within 95 ps.

.. table:: Partition trees at SS, nominal, before and after the rebuilt gate feeds

   ============= ================== ============ ============ =====================
   Run           Latest (ps)        Mean (ps)    Spread (ps)  On the global route,
                                                              99% of pins (ps)
   ============= ================== ============ ============ =====================
   K52, lane     331.1              298.0        66.1         278.7 to 357.5
   K57, lane     279.2              256.6        45.6         250.0 to 301.4
   K51, engine   393.5              360.7        48.0         365.4 to 428.5
   K58, engine   256.7              234.3        43.0         229.0 to 292.1
   ============= ================== ============ ============ =====================

These figures rest on the placement estimate, which takes every clock wire at
the M5 figure. The global router keeps only the non-leaf clock nets on the
clock layers M4 to M6 and routes the leaves from M2, whose thin wires have
about twice the resistance of M5. On the global route the same trees read
12 to 19 ps later on the mean and 28 to 43 ps later at the late end of 99% of
the pins, and a few lane registers behind a detoured leaf later still. The
routed partitions of the first pass read their mean arrival 28 to 37 ps
below their placement estimate (the views of runs D12 and D11 against K52
and K51), so the routed trees are expected to read below the figures above,
and the top pads to their routed latency. The flat timing of the routed
levels decides.

The top's trunk runs on M6 and M7 at double spacing, and on the M5
estimate its far end read up to 55 ps slower than routed and extracted
(run D21), so the top pads its branches on an M6 estimate, which read the
same tree within 12 ps below and 28 ps above its routed arrivals. The
remaining error puts core 3's transmit entries about 25 ps early, and the
spread through both levels reads 155.3 ps at SS (run D25).

What the routed clock leaves is mended in the timing ECO on the routed
database, by thresholds alone so that no wire moves. A hold miss gets its
capture leaf and the buffer above it at the next faster threshold, and a
branch whose registers stand on average more than 40 ps after the mean,
none of them before it, gets faster clock buffers one level a pass from
the top down, and a branch more than 40 ps before it slower ones. On the
top this took the port registers from 55.3 ps after the mean (run SO29)
to within 42.7 ps of it (run SO32), inside the B0 revision's 50 ps, and
the spread through both levels to 129.9 ps at SS (run D28). The rest of
that spread lies between the input port registers, which lead the mean
for their hold, and the lanes' own 74 ps of spread.

Hold at the input ports is checked once more after the timing ECO, at FF
alone. Every earlier stage times SS and FF in one session, where the
constraints pick the register that the budgets count from at SS, while
sign-off picks it at FF, one corner a run. On the top the flow read
+4.9 ps of hold at core 2's receive credit input where sign-off read
-11.0 ps (run D34). The hold ECO gives each
input port under 10 ps of hold at FF a delay cell on the port's own net,
where setup at SS keeps 150 ps, and routes the new nets with every other
wire held, so that the long wires from the port buffers keep their routes
(run D36).

On the built trunk the common target was set by the top's own gated AXI
data registers, at 537.7 ps before padding (run K64), 51 ps after the
engine's branch (486.4 ps), because each of those gates clocks about 300
registers along the east channel. The branches were padded toward 532.6 ps.

IR drop
-------

The limit of 3% per rail is shared between the levels because their drops
add: 1.5% inside a partition and 1.5% on the top's grid. At the SS supply of
0.63 V each share is 9.45 mV per rail. A lane's macros draw
4 x 4 + 2 x 2 = 20 mW (about 32 mA) and the engine's 5 x 2 = 10 mW (about
16 mA), before logic power. The top's grid carries the current of every
partition, at least 90 mW (about 143 mA) of macro power plus all logic power,
within its own 9.45 mV.

Staging and rates
-----------------

With four banks every requester owns one bank per cycle, so a lane can take
one spilled flit per cycle while it reinjects one flit per cycle, even when
every flit passes through memory (four staging accesses per flit). With B
banks each requester owns a bank in B of every 4 cycles. Drain, refill and
reinjection are then limited to B/4 of a flit per cycle (750 per 1,000
cycles with three banks, 500 with two), while spill writes also take the
banks whose owners are idle. These are the bars restated for fewer banks.

A lane with two banks keeps the request rules of four banks, and the
engine's pacing (one DRAIN_GO in 8 cycles and one refill beat in 4 to each
lane, sections Drain and Refill) matches what its drain reader and refill
writer can take in their own bank slots. Driven by an engine that answers at
once, as in the lane bench, it reinjects from memory at 500, and it drains
at 750 while it has no refill in flight, when the reader also takes the
writer's bank slots (make lane-bench on ded54a4).

A lane with three banks keeps the request rules of four banks, and its T and H
hold 24 slots each, H 36 while T lends it a half and T 36 while it borrows
the lower half of H. A block of four flits puts two of
its flits in one of the three banks, which DR and RW each own once in 4
cycles, so a single block can take 8 cycles to read or write, and blocks
that all start in one bank go no faster than one in 8 cycles. Blocks of one
queue go faster. Consecutive DRAIN_GOs of one ring move consecutive slots of
T, because a DRAIN_GO moves the oldest block of its queue and no flit is read
from T directly while a block of the queue is in memory. Consecutive refill
beats of one ring fill consecutive slots of H in the same way. The slots of
one queue run through the banks in ascending order, as DR, RW and RR visit
them, also across the lent half and across the wrap of an own half of 12
slots, which start on multiples of 3, so 3 blocks of one queue hold exactly 4
flits of each bank.

The lane gives blocks of different queues the same property by the bank
order of its requests (sections Drain and Refill). Each block then starts in
the bank after the first bank of the block before it, so its four flits take
the banks that the next four slots of one queue would take, and any run of
DRAIN_GOs or refill beats to the lane holds the flits of each bank that a
run of one ring would hold. The engine paces by that order without knowing
the bank of any block. The bounds below count the flits of each bank and
hold for every run in bank order.

The drain reader visits each bank once in every 4 cycles and takes the flits
of one bank in grant order, one a visit, so the k-th flit of a bank is read
within 4k cycles of the DRAIN_GO from which that bank has had flits waiting.
m consecutive blocks of one ring hold 4m consecutive slots, at most
⌈4m/3⌉ of them in one bank, and the pacing puts the m-th DRAIN_GO at least
16⌊(m - 1)/3⌋ + 5((m - 1) mod 3) cycles after the first. 4⌈4m/3⌉ never
exceeds that span by more than 8, so every block is read by the 8th cycle
after its own DRAIN_GO. Any block of a run at gaps of 5, 5 and 6 cycles can
need all 8, depending on the phase of the rotation and the bank in which
the run starts. A block out of order comes 8 cycles or more after the last
DRAIN_GO, when the reader is empty, and so does each of the DRAIN_GOs that
follow a DRAIN_RETRY. A DRAIN_RETRY for the older of two requests of a queue
makes the DRAIN_GO of the younger one move the older block, which starts one
bank before the block that the request assumed, so a run that crosses a
DRAIN_RETRY is not in bank order. The DRAIN_GO two before
any DRAIN_GO is at least 10 cycles earlier, so at most two blocks are ever
in the reader, and a new block takes the buffer whose beat 1 leaves in the
cycle of its DRAIN_GO.

The refill writer also visits each bank once in every 4 cycles and writes
whenever it holds a flit of the bank that it owns. m consecutive beats of one
ring hold 2m consecutive slots, at most ⌈2m/3⌉ of them in one bank, and the
pacing puts the m-th beat at least 8⌊(m - 1)/3⌋ + 2((m - 1) mod 3) cycles
after the first. Each beat is therefore written within 6 cycles of its
arrival. The flits of k beats take at most 4⌈2k/3⌉ cycles, never more than
the least span of k + 2 beats, so when a beat arrives every beat before the
previous one is written. The writer holds at most one other beat then, and
its 4 entries suffice because the entry written in the beat's own cycle
counts as free (section Staging regions). Counted on the registered entries
alone, a beat could find only one free entry, as the third beat of a run at
gaps of 2 cycles does in some phases. In the lane bench's ``refill_rate``
case at three banks 1,574 beats find room only by that entry (make
lane-bench on baeb140). A beat out of order comes 8 cycles or more after
the last one, when the writer holds nothing after that cycle's write.

While a lane is idle (section Drain) its drain reader also has the refill
writer's bank slots. In phase t of the rotation the reader owns bank t + 1
and the writer bank t + 2, where those are below B. With three banks the
reader then has a bank in every cycle: bank 1 or 2 in phase 0, bank 2 in
phase 1, bank 0 in phase 2 and bank 0 or 1 in phase 3, 4 reads in 4 cycles
against the 4 flits in 5 cycles of the fast spacing. Taking its own bank
first keeps every own slot in use wherever the own-slot reader above would
use it, so the bounds above still hold for DRAIN_GOs that are not fast,
whatever the writer does. With two banks the reader has bank 1 in phase 0,
none in phase 1, bank 0 in phase 2 and either bank in phase 3, 3 reads in 4
cycles, which is exactly what 3 DRAIN_GOs in 16 cycles ask for, so it must
not leave a read unused while a flit of its banks waits. Taking the older
block first in either bank does this, and the reader then needs the 8
cycles after a DRAIN_GO that was not fast before it can take fast ones.

These bounds were checked by an enumeration of the reader's states, cycle
by cycle, over every spacing, phase and first bank that the rules allow,
with the writer's slots free from g+1 to g+8 of every fast DRAIN_GO and free
or taken at will in every other cycle. Every block is read by cycle g+8
(7,710 states with two banks, 17,428 with three), and two DRAIN_GOs with one
between them are at least 10 cycles apart, so two block buffers suffice.
With two banks, fast DRAIN_GOs without the limit of 3 in 16 or 5 cycles
after one that was not fast leave a flit unread, and so does taking the
own bank first.

The idle rule leaves the writer empty before g+1. The lane's last beat was
granted 8 cycles or more before the fast DRAIN_GO was chosen, leaves the
engine's refill output register 2 cycles after its grant, takes the same
path to the lane as the DRAIN_GO and is written within 6 cycles of its
arrival. The hold then keeps the next beat out until the reads are done: a
beat granted 7 cycles after the DRAIN_GO was chosen reaches the writer in
cycle g+9. A lane that refills is never idle, so it keeps the pacing of a
busy lane for drain and refill alike, and the hold delays a lane's refill by
at most 6 cycles when its first refill read after a quiet spell comes up
just behind a fast DRAIN_GO.

Driven by an engine that answers at once, as in the lane bench, a
three-bank lane reinjects from memory at 750, and it drains at one block in
5 cycles while it has no refill in flight, for one queue and for queues that
take turns, so ``refill_rate`` and ``refill_rings_rate`` read 750 and
``drain_rate`` and ``drain_rings_rate`` 800 against the bar of 750 (make
lane-bench on ded54a4). Reinjection cannot go higher, because the engine
cannot see what the other requesters of the lane do, and with all four busy
each one has exactly its own 3 bank slots in 4 cycles. Drain goes higher
only while the writer is idle, which the engine knows from the refills that
it sends.

The bank order costs the lane little where queues take turns by blocks. The
next block of queue q starts in bank (s + q) mod 3, so queues whose next
blocks lie in different banks can follow each other, and a queue that fits
once keeps fitting for its following blocks. Where no queue fits, the lane
waits for its outstanding requests, about one round trip of the chains. Two
queues refilled side by side change queue once in every three blocks, where
they alternated before.

A block of T is freed in the cycle after the drain reader reads its last
flit, all four slots at once. With an idle engine, lane 0 frees a block 29
cycles after the spill decision of its fourth flit:

============================================================== ======
Lane 0 drain, from the decision of a block's fourth flit        Cycles
============================================================== ======
Count register, drain candidate, nomination and check            4
Request register and drain output register                       2
Drain chain to the engine's pin register                         7
Request queue to the descriptor pipeline                         1
Descriptor pipeline and answer queue, DRAIN_GO chosen            5
DRAIN_GO in the engine's refill output register                  1
Refill chain to lane 0's refill input register                   4
Four reads of the block                                          4
Count of T drops                                                 1
Total                                                            29
============================================================== ======

At one spilled flit per cycle T then holds the block's 4 flits and the 27
decided after its fourth, 31 of its 32 slots. The drain threshold of 8 flits
matters only when a spill starts, because at full rate every block is
requested as soon as its fourth flit is counted. When the request waits a
cycle or two longer, T is full for a cycle and the next flit waits in the
decision register. The drain path of lane 0 therefore has no spare cycle.
Lane n is 3n cycles faster on the two chains.

While T lends a half it holds 4B flits. A queue that spills at full rate gets
the whole of T back once the open lap of H has been read, so a queue whose
core is slow keeps T at 4B slots until then.

A lane keeps at most 12 refill requests of 4 flits outstanding, and H holds 48
flits while T lends a half. The refill request for a block is issued in the
cycle after the pick that frees it, or one cycle later when a drain request
of the lane takes the request register in that cycle. At one flit per cycle
the sequencer comes back to the block's first slot 45 cycles after the pick
that freed it, so the refill round trip, from the request to the pick of the
block's first flit, must be at most 44 cycles, and 43 while the lane also
drains. For lane 0 the round trip is 35 + L cycles, where L counts from the
AR handshake at the NIU's AXI port to the first R beat there:

============================================================== ======
Lane 0 refill, from the request                                 Cycles
============================================================== ======
Request register and drain output register                       2
Drain chain to the engine's pin register                         7
Request queue to the descriptor pipeline                         1
Descriptor pipeline to the AR queue                              4
AR queue and the top's AR register to the port                   2
L2, AR handshake to the first R beat                             L
Top's R register, capture, reorder buffer write and read,        5
refill output register
Refill chain to lane 0's refill input register                   4
Second beat, refill writes and landing in H                      7
Readiness register and bank phase to the first pick              3
Total                                                            35 + L
============================================================== ======

An operation ahead in the descriptor pipeline adds a cycle, and the landing
and the first pick take one or two cycles less when the banks come round
early. An L2 that answers in the cycle after the handshake (L = 1) gives 36
cycles. The rates hold for an L2 that returns the first beat of a read within
5 cycles of its AR handshake. A lane's reinjection from memory keeps one flit
per cycle while that latency is at most 8 cycles.
Lane n is again 3n cycles faster. The workload run's L2 model answers a read
1 to 5 cycles after its handshake.

Without a loan H keeps its own 32 slots, and the round trip must then be at
most 28 cycles. This happens when one queue spills and reinjects from memory
at once. Its T stays near full with a drain always outstanding, so it never
lends. In lane 0 the next block in the same slots of H is then picked last
1 + (35 + L) + 3 = 39 + L cycles after the block before it, which limits
the queue to 32 / (39 + L) flits per cycle, 800 per 1,000 cycles with
L = 1. The workload run's bars are therefore measured on traffic in which
the reinjecting queue takes no spill. In lane 0, queue 9 of core 0 reinjects
its memory backlog while every ejected flit spills into queue 3, which
reinjects nothing during the measurement. Lanes 1 to 3 are then measured
one at a time from memory while core 0 takes direct flits.

With fewer banks the same bounds hold at B/4 of a flit per cycle, with the
sizes of the section Lending of the tail region. Reinjection from memory
runs through a loan, so H holds 12B slots, and the sequencer comes back to a
block's first slot 12B - 3 picks after the pick that freed it, 42 cycles
with two banks and 44 with three. The refill round trip must then be at
most 41 and 43 cycles. The first eight rows of the refill table do not
depend on the bank count, and the engine's pacing of beats adds up to a
cycle to them, so lane 0 holds a block's first beat in its refill input
register 25 + L to 26 + L cycles after the request. The rest depends on
the bank count:

* With two banks the sequencer picks the block's first flit 6 cycles after
  that beat, because the block is released by halves (section Refill). The
  second beat, 4 cycles behind the first, is written while the first two
  flits are read. The round trip is then 31 + L to 32 + L cycles, and lane
  0 keeps 500 for an L2 that answers within 9 cycles. Beyond that it reads
  480 with L = 10 and 461 with L = 11 and 12. The figure falls in steps,
  because the beats to a two-bank lane keep a grid of 4 cycles.
* With three banks the engine sends at most 3 beats in any 8 cycles, which
  is just the rate of the sequencer. The sequencer therefore follows the
  beats and has no landed flits to spare. A flit that lands a cycle after
  the phase in which the sequencer reads its bank costs it a whole rotation
  of 4 cycles, and the pause comes back one lap later through the request
  that it delays. At 750 the 36 slots of H turn over in exactly 48 cycles,
  so every block must be requested in the cycle after the pick that frees
  it, including the block that opens a second lap through the lent half
  (section Refill). Lane 0 then picks the first flit of every block 43
  cycles after its request with L = 11, 7 cycles after the block's first
  beat reaches it, and keeps 750 for an L2 that answers within 11 cycles.
  It reads 691 with L = 12.

The two-bank cycle counts and figures for L other than 8 come from a
monitor of lane 0 in a copy of the top-level testbench on the RTL of
04815a0. The three-bank cycle counts come from the same monitor on the RTL
of 1a673e6 with the change of 21e259c. The three-bank figures come from
``make system-banks`` on 21e259c, whose bench was also run by hand with
``+read_cycles`` of 9, 10 and 12. A loan cannot give H more than 12B
slots. With two banks T keeps 8 slots for the two blocks of a drain, and
with three the lent part must be a multiple of 12 slots to keep the bank
order. Lane n is 3n cycles faster.

T of its own 8B slots cannot hold one queue that spills into a stalled
core at B/4. With two banks lane 0 frees a drained block 33 cycles after the
decision of its fourth flit (the drain table with 8 cycles of reads), so the
4 blocks of T turn over in 36 cycles, 16/36 or 444 per 1,000 cycles. With
three banks lane 0 frees a block 30 to 33 cycles after the decision of its
fourth flit (5 to 8 cycles of reads), and the 6 blocks of T turn over in 33
to 36 cycles, 667 to 727. While lane 0 refills nothing its reader also takes
the writer's bank slots and reads a block in 4 to 6 cycles with two banks
and 4 or 5 with three, so T turns over in 32 to 34 cycles, 470 to 500 with
two banks and 727 to 750 with three. Even a block read in 4 cycles leaves T
of 8B slots exactly at B/4.

Such a queue therefore borrows the lower half of H (section Loan of the
lower half of H), and T holds 12B slots, 24 with two banks and 36 with
three. The same turnover then allows 24/36 and 36/33 of a flit per cycle, so
the pacing of the DRAIN_GOs bounds the queue: B/4 while the lane refills
(one DRAIN_GO in 8 cycles with two banks, 3 in 16 with three), and while it
refills nothing 3 blocks in 16 cycles with two banks and one in 5 with
three, 750 and 800 per 1,000 cycles. At three banks lane 0 then gets a
DRAIN_GO after every 5 or 6 cycles, with T full between them, and a queue
that spills while another queue of the lane reinjects from memory runs at
exactly 3 DRAIN_GOs in 16 cycles. Its ejection over the 5,000 cycles of
``test=workload`` counts 937 or 938 blocks, depending on the phase of the
span, and reads 749 or 750. Lanes 1 to 3 are 3n cycles faster on the two
chains. Spills that alternate between queues of lane 0 reach the same
limits without a loan, because each queue's T then has time to turn over,
and a three-bank lane lends only to a queue that spills alone. The input
takes the flits of the queues by turns and waits on a queue whose T is
full, so loans of different sizes among the queues would only move flits
from one T to another, and ``test=interleave`` read up to 11 flits in 1,000
cycles less with them.

One queue that spills and reinjects from memory at once never lends, so T
and H keep 8B slots each, 16B in all. A slot of T is held from the spill
decision until the drain reader frees its block, about 33 cycles with
two banks and 30 to 33 with three after the decision of the block's fourth
flit. A slot of H is held from the pick that frees it until the pick of
its next flit, about 33 + L cycles with two banks and 36 + L with three for
the block's first flit. Both add 1.5 flit times on average for the other flits
of the block. At a rate of r flits per cycle and L = 1 the queue therefore
needs about 67r + 3 slots with two banks and about 68r + 3 with three,
against the 32 and 48 that it owns. That allows at most about 430 and 660
flits per 1,000 cycles, whatever the division between T and H, so only
more staging for each queue would meet B/4. ``test=single_queue_reinject``
reads 400 and 600 (make system-banks on ded54a4).

The whole NIU at fewer banks reads as follows (make system-banks on
ded54a4). Every functional run passes at both counts. In
``test=workload`` every ejected flit spills into queue 3 of lane 0 while
queue 9 of the same lane reinjects from memory, so queue 3 borrows the lower
half of H and its drain runs at the pacing of a lane that refills. With three
banks that pacing is exactly the bar, and the figure reads 749 or 750 by the
phase of the span. The interleaved ejection alternates four queues of each
lane, which refills nothing then, so the drain reader takes them at the idle
lane's limit, 3 DRAIN_GOs in every 16 cycles with two banks and one in every
5 with three. The run counts the flits accepted at the mesh port over 2,000
cycles, and the flits that the lane and the top hold at the two ends of that
span differ by a few, so the figure can read a few flits below the limit.

========================================================== ========== ==========
Figure, flits per 1,000 cycles                              2 banks    3 banks
========================================================== ========== ==========
``test=workload``, ejection                                 500        749
``test=workload``, reinjection of the slowest lane          500        750
``test=interleave``, ejection                               750        800
``test=interleave``, reinjection                            500        750
``test=interleave``, two lanes from memory                  500        750
``test=interleave``, every lane spilling alone              750        799 to 800
``memory_reinject``, each lane alone                        500        750
``memory_reinject``, lane 0 with L = 8 (two banks) or 11    500        750
``two_lane_reinject``, ejection                             700        800
``two_lane_reinject``, lanes 1 and 2                        500        750
``single_queue_reinject``                                   400        600
Bar                                                         500        750
========================================================== ========== ==========

The refill bus and the AXI read channel carry one beat, two flits, per cycle
for the cluster. A drained block costs the descriptor pipeline one of its
operations and a refilled block two (the request and the completion), so a
lane that reinjects from memory at one flit per cycle needs half an
operation per cycle and the cluster spilling one flit per cycle a quarter.
Two lanes can therefore reinject from memory at full
rate while nothing spills, with an L2 that answers every read after the same
number of cycles, but only one and a half while the cluster spills
at one flit per cycle. Beyond that, drain requests wait in the pipeline, T
fills, and both ejection and reinjection fall below one flit per cycle.
With a latency that varies per read, the read channel idles in cycles that
the two lanes never make up.

Drain beats and read beats share the write port of the reorder buffer. A
drain beat that goes straight to W is not written into the buffer. A read
beat that meets a drain beat written into the buffer waits in a hold
register, and ``axi_rready`` is held low only when the capture and hold
registers may both be full at a drain arrival. One lane can therefore
reinject from memory at one flit per cycle while the cluster spills at one
flit per cycle.

The drain chain carries 256 bits per
cycle, twice the cluster's highest spill rate.

ECO and threshold voltage
-------------------------

A B0 ECO round may add, resize or move at most 3% of each level's instances.
At the corrected planned sizes (42,887 cells for a lane, 21,635 for the
engine and 19,852 for the top, runs L9, E11 and T36) that is about 1,287
instances for a lane, 649 for the engine and 596 for the top. A 256-bit bus
whose bits all need two changes would take 512 of a lane's 1,287, so the
base must not leave wide buses near critical.
SLVT cells are at most 25% of each level, and the base revision keeps them at
or below 22% to leave Vt swaps for B0.

An ECO round works on the routed database and changes only the threshold
voltage of cells (``make eco``). Each flavor of an ASAP7 cell has the same
footprint and pins, so the routed wires stay valid and no net is routed
again. Cells on failing setup paths move to a faster threshold, SLVT
included, and cells on failing hold paths at FF move to a slower one when
they keep 40 ps of setup slack at SS. A round that also needs new buffers,
for slew for example, needs a detailed route of their nets, which the flow
does not yet do without routing the whole block again. The base round
swapped 65 cells of the lane and 185 of the engine (runs X5 and X6), well
within the 3% that a B0 round may change.

Resets and modes
================

``core_rst_n`` and ``cfg_rst_n`` each pass a plain two-stage ``niu_sync``
with no asynchronous clear in their own domain, so both assertion and release
are synchronous. The synchronized core reset is registered once more at the
top and drives the partitions' ``rst_n`` inputs, and each partition registers
it once at its pin. Every flop has a synchronous active-low reset, or none for
data whose valid bit is reset, because ASAP7 has no scan flop with an
asynchronous reset.

Each partition drives ``rst_done`` high from the second cycle after its
registered ``rst_n`` is high. The top waits until its own reset is released
and every partition reports done, then waits 16 more cycles to cover the
release spread of its neighbours, and only then grants credits on mesh
ejection and on the core transmit ports. A lane waits 16 cycles after its
``rst_done`` rises, so its four input credit pulses start 18 cycles after it.
What each reset does, its minimum length and the
rules for the neighbours are given in the Interface Specification, sections
Resets and Integration rules.

=========== ================ ============= =============================
Mode        ``scan_mode``    ``scan_en``   Clocks
=========== ================ ============= =============================
``func``    0                0             ``core_clk`` 1041.6 ps (base)
                                           or 1000 ps (B0), ``cfg_clk``
                                           10 ns
``shift``   1                1             both clocks at 10 ns
=========== ================ ============= =============================

Every flop is on a scan chain. A chain holds one clock domain, and no chain
ends on a synchronizer's first stage. Each partition has the four chains
whose ``scan_in`` and ``scan_out`` ports its RTL declares, balanced to within
one flop, with at most 1,600 flops a chain, which is 16 us a load at 100 MHz.
A lane has 6,311 scan flops, so its chains hold 1,577 or 1,578 flops, and the
engine's hold 1,190 to 1,193 (chain reports of runs L6 and E8). The top has
four ``core_clk`` chains and one ``cfg_clk`` chain. ``scan_mode`` has no logic in the RTL and is kept as a
port that the constraints set in each mode. Scan is inserted after synthesis.

Verification and sign-off
=========================

The specification and the reference model come before the RTL. The
self-checking top-level testbench is written from the specification by an
engineer other than the RTL's authors. Its reference model checks every flit
at the core ports against the ordering rule, every transmitted message at the
mesh injection port, and every register access. The router and core models
grant their first credit only after they have seen the NIU's first credit
pulse, and the L2 model applies a write only when it sends its response
(delayed 0 to 200 cycles), returns reads out of order across IDs and can
answer SLVERR.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Covers
   * - ``test=workload``
     - sustained traffic, the throughput and bypass latency figures, activity
       for power
   * - ``test=ordering``
     - direct count, late decrement, multi-flit messages into a full core
       queue
   * - ``test=interleave``
     - spill and reinjection rates with four queues interleaved, then two
       lanes reinjecting from memory at once (``test=two_lane_memory_rate``
       alone)
   * - ``test=axi``
     - late write responses, reads out of order, error responses
   * - ``test=ring_full``
     - smallest ring until the router stalls, blocked queue, then a queue
       whose head region frees beside a queue of the same core whose core
       takes nothing (``test=refill_blocked_neighbour`` alone)
   * - ``test=core_reset``
     - ``core_rst_n`` alone in mid-traffic, reconfiguration, first access
       after reset, neighbours released early
   * - ``test=cfg_reset``
     - ``cfg_rst_n`` alone in mid-access, first access after it
   * - ``test=reg_sweep``
     - core reset at minimum length over every cycle of a read and a write,
       both resets together
   * - ``test=credits``
     - credits from zero, no grant before reset done and the wait
   * - ``test=transmit``
     - arbitration at message boundaries, fairness, router credits
   * - ``test=random,seed=1`` and ``test=random,seed=2``
     - mixed random traffic, credit stalls, ring sizes and register accesses

Every run also checks that STATUS bit 3 (lane error) is 0 at its end. The
workload run prints the figures that the sign-off limits hold:

======================================== ============================================ =============
Figure line                              Meaning                                      Bar
======================================== ============================================ =============
``FIGURE eject_flits_per_kcycle N``      flits accepted at the ejection port per      at least 1000
                                         1,000 cycles, every flit spilling
``FIGURE reinject_flits_per_kcycle N``   flits reinjected per 1,000 cycles by the     at least 1000
                                         slowest lane while the cluster takes one
                                         flit per cycle
``FIGURE bypass_latency_cycles N``       worst uncontended mesh port to core port     at most 5
                                         latency through the bypass
======================================== ============================================ =============

The interleave run prints ``interleave_eject_flits_per_kcycle`` and
``interleave_reinject_flits_per_kcycle`` and fails if either is below 1000.
Its two-lane part builds a memory backlog in queue 2 of core 0 and queue 11
of core 2, and then in queue 0 of core 0 and queue 9 of core 2, with nothing
else ejected. The cores take every flit at once. The L2 model answers each
read of the first pair 2 cycles after its handshake in handshake order, and
each read of the second pair 2 or 3 cycles after its handshake in any order.
Each pair runs four rounds of 1,000 cycles, with the second lane started 0,
2, 4 and 6 cycles after the first, because the relative phase of the two
lanes changes the result. The run prints
``memory_rate_ringR_flits_per_kcycle`` for the slowest round of each ring and
fails if one is below 1000.

The same runs, with random seeds 3 and 4 added, are made on the whole NIU
with its lanes and engine built at two or three staging banks (``make
system-banks``), and every rate figure is then held to the bar restated for
that count in Staging and rates. At those counts ``test=ordering`` leaves
out the lending cases, which count blocks and slots at four-bank sizes,
``test=axi`` keeps each spill episode within what its held queue can absorb,
and the drain and watchdog limits are doubled. Lending at two and three
banks is therefore exercised only by the rate, random and other functional
runs, with every flit checked, and no run checks its counts of blocks and
laps.

Lane bench
----------

The lane bench (``make lane-bench``) drives one ``niu_lane`` at its partition
ports, with a model of the engine on the drain chain and the refill bus, at
``STAGING_BANKS`` of 2, 3 and 4 (``make lane-bench STAGING_BANKS=2`` for one
count). The model answers a drain request with DRAIN_GO 2 cycles after it,
sends COMMIT 4 cycles after the second drain beat, and returns the first
beat of a refill 2 cycles after its request and the second as soon as the
beat spacing allows. It spaces DRAIN_GOs and refill beats to the lane as the
engine does for that bank count (sections Drain and Refill), and it takes
the lane as idle while no refill request is outstanding and its last refill
beat was sent 7 cycles before or earlier. It checks that no DRAIN_GO comes
sooner than a busy lane allows unless the lane is idle, that no refill beat
follows a fast DRAIN_GO within 8 cycles, that
drain beats follow their DRAIN_GO by the fixed offset of the section Drain
for that bank count, that refill requests ask only for committed blocks,
that no more than 8 drain and 12 refill requests are outstanding, and that
every drained block holds four consecutive flits of its queue. The bench
checks every flit at the core port against its queue's arrival order and
fails a case in which the lane's error output is set. It ends each case by
answering every request and delivering every flit, and then holds the lane
in reset until the next case.

The rate cases run 1,000 cycles before they measure and then count over
3,200 cycles. That span is a whole number of the engine's pacing periods at
every bank count (4, 8 and 16 cycles), so a lane that runs at exactly its
bar reads the bar whatever the phase in which the span starts.

The ring cases (``drain_rings`` and ``refill_rings``) run 4 rounds from
reset, and each round holds the engine's answers 0 to 3 cycles longer, so
that the first DRAIN_GO or refill beat meets every phase of the bank
rotation. In ``drain_rings`` the second block of queue 0 and the first of
queue 1 start in the same bank at three banks, so the lane must ask for
queue 2 before queue 1 to keep its blocks in bank order, and the DRAIN_GOs
of different rings then follow each other at the least spacing. In
``refill_rings`` the lane requests the refills of the two queues mostly by
turns and sometimes two of one queue in a row, and at three banks by runs of
three blocks of one queue between the changes that the bank order allows, so
refill beats of one ring and of another follow each other at their least
spacing.

In the retry cases the model holds its answers until both drain requests of
the queue have reached it, answers the first with DRAIN_RETRY, and grants
every request after the retries. No other request of the queue is then in
flight. The model counts the wait from the cycle in which the DRAIN_RETRY is
in the lane's refill input register to the next drain request of the queue
in the lane's drain output register, and a wait below 64 cycles is an error.
Because the queue gets no core credit until its blocks are in memory, every
block drained from it must start with its oldest flit not yet drained, and
the model checks that too. Each retry case runs 64 rounds from reset, with
the answers held back 0 to 63 cycles more in each round, so that the
DRAIN_RETRY arrives in 64 consecutive cycles.

.. list-table:: Lane bench cases, B staging banks
   :header-rows: 1
   :widths: 18 52 30

   * - Case
     - Traffic
     - Expected
   * - ``drain_pair``
     - 8 flits into queue 6 without core credit, no answer from the engine
       until the case ends
     - 2 drain requests
   * - ``drain_limit``
     - 8 flits into each of queues 1, 3, 5, 7, 9 and 11 in that order, no
       answer, then answers
     - 8 requests outstanding, 12 in all, requested for queues 1, 1, 3, 3,
       5, 5, 7, 7, 9, 11, 9, 11, or 9, 9, 11, 11 at the end at three banks
   * - ``drain_rate``
     - every flit of queue 2 spills, each request answered 2 cycles later
     - B/4 of a flit per cycle at the least (Staging and rates)
   * - ``drain_rings``
     - 8 flits into each of queues 0, 1 and 2 in that order without core
       credit, answers held until all 6 drain requests are in, then
       credits, in 4 rounds
     - in each round requests for queues 0, 0, 1, 1, 2, 2, or 0, 0, 2, 2,
       1, 1 at three banks, 6 blocks drained and refilled in order with 2
       changes of ring between DRAIN_GOs
   * - ``refill_head``
     - 8B + 24 flits of queue 5 without credit, then credits while refills
       go unanswered
     - 2B blocks in the head region with four banks and B with fewer, which
       keep only the upper half of H while T borrows the lower one, 4 flits
       delivered for each of those blocks, then one refill request for each
       committed block up to 3B while T lends and 2B when it does not, at
       most 12
   * - ``refill_queues``
     - 8 flits into each of queues 8 to 11 in that order with one block of
       each committed, then both blocks, then 8 flits into each of queues 12
       to 14, refills unanswered
     - drain requests for queues 8, 8, 9, 9 and so on to 14, 14, at three
       banks with 10 before 9 and 14 before 13, then 4, 8 and 12 refill
       requests outstanding
   * - ``refill_rate``
     - a memory backlog of 1100B + 100 flits of queue 3, then every credit
       returned
     - B/4 of a flit per cycle at the least
   * - ``refill_rings``
     - 2B + 18 blocks of each of queues 0 and 1, by turns, without core
       credit, then credits with refills held until min(12, 4B) are
       requested, in 4 rounds
     - in each round every flit delivered in order, and at least half the
       blocks refilled after the hold follow a beat of the other ring, a
       third at three banks
   * - ``drain_retry``
     - 8 flits into queue 7 without core credit, DRAIN_RETRY for the first
       request and DRAIN_GO for the second, then 4 more flits and every
       request granted, then credits, in 64 rounds
     - in each round the first block drained holds the four oldest flits,
       the next request at least 64 cycles after the DRAIN_RETRY, 4
       requests, 3 blocks drained and refilled in order
   * - ``drain_retry_both``
     - 8 flits into queue 12 without core credit, DRAIN_RETRY for both
       requests, then every request granted, then credits, in 64 rounds
     - in each round the next request at least 64 cycles after the second
       DRAIN_RETRY, 4 requests, 2 blocks drained and refilled in order

``make lane-bench-selftest`` runs the bench with one rule of the model
broken, selected by ``LANE_BENCH_BREAK``, and fails unless exactly the listed
cases fail and every error is the one that the broken rule causes. For the
three window breaks the first error of every case or round that goes wrong
must be the lane's error output, and for ``refill_hold`` the model's own
check or the lane's error output. The stale flits that the lane then sends
to memory or to the core may follow it.

.. list-table:: Lane bench self-test
   :header-rows: 1
   :widths: 14 10 44 32

   * - Break
     - Banks
     - The model expects
     - Cases that must fail
   * - ``offset``
     - 2
     - drain beats at the four-bank offset, so every beat is 4 cycles late
     - every case, ``drain_pair`` by the drains answered as the case ends
   * - ``go_window``
     - 3
     - DRAIN_GOs 5 cycles apart without the limit of 3 in 16 cycles while
       the lane refills, so a block still has a flit unread after cycle g+8
       and the lane sets its error output
     - ``drain_rate``, ``refill_rings``, ``drain_rings_rate``,
       ``refill_rings_rate``
   * - ``beat_window``
     - 3
     - refill beats 2 cycles apart without the limit of 3 in 8 cycles, so a
       beat finds fewer than two free writer entries and the lane sets its
       error output
     - ``drain_limit``, ``drain_rate``, ``drain_rings``, ``refill_head``,
       ``refill_queues``, ``refill_rate``, ``refill_rings``,
       ``drain_rings_rate``, ``refill_rings_rate``
   * - ``fast_window``
     - 2
     - fast DRAIN_GOs 5 cycles apart without the limit of 3 in 16 cycles,
       more than the reader takes in its own and the writer's bank slots
     - ``drain_rate``, ``refill_rate``, ``refill_rings``,
       ``drain_rings_rate``, ``refill_rings_rate``
   * - ``refill_hold``
     - 2, 3
     - refill beats within 8 cycles of a fast DRAIN_GO, which the model's
       check reports, and at two banks the lane's error output follows
     - ``drain_limit``, ``drain_rate``, ``drain_rings``, ``refill_head``,
       ``refill_rate``, ``refill_rings``, ``drain_rings_rate``,
       ``refill_rings_rate``
   * - ``idle``
     - 2, 3
     - the lane idle while it refills, which the model's check of every
       fast DRAIN_GO reports
     - every case but ``drain_pair``, ``drain_retry`` and
       ``drain_retry_both``
   * - ``youngest``
     - 4
     - the youngest requested block after a DRAIN_RETRY, so the first block
       drained after it starts 4 flits early
     - ``drain_retry``, ``drain_retry_both``
   * - ``wait``
     - 4
     - a wait of 200 cycles after a DRAIN_RETRY, longer than the lane takes
       in these cases
     - ``drain_retry``, ``drain_retry_both``

Protocol models
---------------

The ordering, reserve and credit rules are checked in two Murphi models with
the rumur checker, run by ``make model`` outside CI. Each flit is numbered by
the count of older flits of its queue that are still undelivered, so a flit
that reaches the core must carry 0, and a lost, duplicated or overtaking flit
is caught when it is delivered. Both models check that credits and counts are
conserved and, as a liveness property, that every accepted flit can still
reach the core from every reachable state, which is how a deadlock shows.

.. list-table:: Model contents and sizes
   :header-rows: 1
   :widths: 14 54 32

   * - Model
     - Contents
     - Sizes
   * - message
     - One lane and the engine with two queues of one core: the head region,
       memory ring and tail region of each queue, drain and refill requests,
       DRAIN_GO, DRAIN_RETRY and COMMIT, drain and refill beats, write
       responses and reads answered in any order, the reorder buffer,
       reinjection and core credits. The core can stop serving one queue
       until it receives a flit of the other. A message or beat that a state
       does not expect is an error.
     - blocks of 2 flits, head region 1 block, tail region 2 blocks, drain
       threshold 2 blocks, ring 1 block, core depth 1, ejection queue 1,
       2 entries in every channel
   * - pipeline
     - The lane input register, the decision register, the credit, direct
       and spilled tables, a two-entry ejection queue with its read register,
       one staging slot with the reinjection read register, and the receive
       output register with its alternation. One rule firing is one clock
       cycle, with any arrival and any core release in that cycle, and
       credits return through a register.
     - two queues, core depth 2

.. table:: Model runs (4 threads)

   ============================= ============ ========== ======================
   Run                           States       Time (s)   Result
   ============================= ============ ========== ======================
   message                       3,853,288    132        no error
   pipeline                      4,290        below 1    no error
   ============================= ============ ========== ======================

The message model has a lending variant (``message-lend``), in which queue 0
lends as above and queue 1 receives no flits. Staging slots are modelled by
position. A spill or refill beat that hits a written slot, and a read of an
unwritten slot, is an error. The model also checks that the written slots
match the flit counts of H and T.

.. list-table:: Lending variant
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Size
   * - Regions
     - blocks of 2 flits, H of 1 block, T of 4 blocks in halves of 2 blocks
   * - Thresholds
     - drain at 2 blocks, lend and return at 3 flits, which is more than the
       block that a drain leaves behind and less than a half, as 8 is in the
       lane
   * - Other sizes
     - ring of 2 blocks, core depth 2, ejection queue 1, 2 entries in every
       channel

.. table:: Model runs (2 threads)

   ============================= ============ ========== ======================
   Run                           States       Time (s)   Result
   ============================= ============ ========== ======================
   message                       3,853,288    254        no error
   message-lend                  652,798      44         no error
   pipeline                      4,290        below 1    no error
   ============================= ============ ========== ======================

The lending variant reaches every case that the rules above separate: a
first and a second lap, a refill in flight into the lent half while T holds 8
flits or more, a drain while T lends, a spill that waits for a full own half,
and a return while H still holds flits and T then spills into the former lent
half. It found no error in the lane's rules. Each fault variant below stops at
its first error, so its state count depends on the thread count.

.. list-table:: Fault variants of lending
   :header-rows: 1
   :widths: 24 50 12 14

   * - Variant
     - Violation found
     - States
     - Testbench case
   * - message-lend, lap closed one read early
     - Staging slot overwritten. The reader takes the first flit of the last
       lent block while its second refill beat is still in the reorder buffer,
       and T takes the half back. Five spills then wrap T into the former
       lent half, and the late beat lands on a spilled flit.
     - 291,123
     - ``test=ordering`` and ``test=lend_slow_lap``, core slow during a
       lap, spills resuming
   * - message-lend, first lap opened with H empty
     - Staging slot read before written. T lends, H is empty with its writer
       at the end of H, and the next refill goes to the lent half while the
       reader waits at slot 0.
     - 30,279
     - ``test=ordering`` and ``test=lend_empty_head``, refill into an
       empty H after a loan starts

The lending variant leaves out the following. Queue 1 receives no flits, so
two queues lending at once and their messages interleaved on the chain and
the refill bus are not covered. The message model without lending covers the
interleaving, and the loan state is per queue. The model takes the loan and
the return as free steps, whereas the lane takes them in the first cycle in
which they are allowed, so it checks a superset. Steps are atomic, so the
cases that exist only within one cycle are not covered: a first lap opened
while the reader takes slot 31, the read of slot 47 one cycle after the lap
count drops, and the pointer moves in the cycle of a loan or return. A spill
decided in the cycle of the return takes a slot in the own half, and the
first slot of the former lent half is written two cycles after the pick of
slot 47 at the earliest, so the last case is safe by construction. As in the
model without lending, T frees space by whole blocks and drains aligned
blocks only, whereas the lane frees each slot at its read and drains the four
oldest flits from any read position. H holds one block, so the reader is
never inside H when a first lap opens. With two banks the lane's threshold of 4 flits equals one
block, a relation that the model's thresholds do not reach.

The message model was first run with a ring of 2 blocks, a core depth of 2
and a two-entry ejection queue. It had explored 22.7 million states when it
was stopped at 5 minutes, so it was cut to the sizes above. A drain and a
refill of one ring are therefore never in flight on different blocks, and
that case rests on ``test=axi``. The message model also leaves out ring
configuration (every ring is valid, and DRAIN_RETRY comes only from a full
ring), error responses, the 64-cycle retry wait, the timing of beats on the
chain and the refill bus, and the spill writer's pending flits and bank
schedule. Its queues arrive independently, whereas in the NIU a flit that
waits for tail space stops the lane input, which is the cluster stall that
this plan accepts. The pipeline model leaves out the bank schedule and the
top's buffers.

``make -C model faults`` runs four variants, each with one fault selected by
a constant, and fails unless each finds its violation. A variant that breaks
a safety rule stops at its first error, so its state count depends on the
thread count. All four finished within 60 seconds on 4 threads.

.. list-table:: Fault variants
   :header-rows: 1
   :widths: 20 8 44 10 18

   * - Variant
     - Case
     - Violation found
     - States
     - Testbench case
   * - message, one refill reserve shared by the queues
     - SR1
     - Deadlock. The core stops serving queue 1 until a flit of queue 0
       arrives, queue 1 refills into the shared reserve, and the next block
       of queue 0 can never leave memory.
     - 1,500,904
     - ``test=ring_full``, blocked queue
   * - message, spilled count decremented when the refill lands
     - DR2
     - The spilled count disagrees with the flits held at the first refill
       beat that lands.
     - 16
     - ``test=ordering``, arrival after the last refill beat and a lone flit
       after a staging-only spill
   * - message, refills take their block from the tail region
     - DR6
     - Deadlock. The ring of queue 0 holds one committed block, spills fill
       the tail region, the refill finds no space and every drain is retried
       for a full ring.
     - 236,476
     - ``test=ring_full``, smallest ring
   * - pipeline, no direct count
     - DR1
     - Order. Flit A of one queue takes its last credit and waits in the
       ejection read register, and the next flit B of that queue spills. A
       credit returns, the sequencer reads B, and the alternation gives the
       receive output register to B before A.
     - 3,838
     - ``test=ordering``, back-to-back flits across the last credit

Model findings
~~~~~~~~~~~~~~

The pipeline model found no overtaking without the direct count until the
ejection queue's read register was included. Without that register the
alternation serves a waiting direct flit before a spilled flit can be
written, read and loaded. The read register is part of the lane, and a
longer ejection queue only widens the window, so the direct count stays.

The early decrement of DR2 did not reorder flits in the message model. A
first form of that variant also decremented tail region flits at
reinjection and allowed for the early decrement in its count check. It
explored all 3,853,253 of its states without an error and was stopped by the
time limit in its liveness check. The drain threshold keeps a full block in the tail
region behind every block in memory, and those flits stay counted until they
are reinjected, so the count cannot reach 0 while the head region holds
flits. The count itself is still wrong, so the variant now checks it and
fails at the first refill. With the decrement only at refill landing, flits
reinjected straight from the tail region are never subtracted, and the queue
would stay in spill mode and lose the bypass. The rule of this plan (decrement
at the write into the receive output register) is kept.

Writing the models required these rules, which the RTL must follow:

* The spill decision sees the spilled count after the same cycle's
  reinjection decrement and a credit that lands in the same cycle. The order
  is kept either way, so the RTL may also decide on the older values.
* A flit is admitted direct only when the ejection queue has an entry for it
  after the same cycle's read, so the decision register never waits for the
  ejection queue.
* A staging slot is assigned at the decision and written one cycle later.
  The sequencer reads only a written slot.
* The alternation records the source of every load of the receive output
  register, and when both sources are ready the other one wins.
* The lane counts a block in memory from its drain request until its refill
  lands, and requests a refill only for a block whose COMMIT it has
  received, so the engine never sees a refill request for an uncommitted
  block.
* A drain takes the oldest tail block only when none of its flits has been
  reinjected. Reinjection reads the tail region only when the head region is
  empty and no block of the queue is requested, in memory or being refilled.

Sign-off
--------

Sign-off is the installed ``signoff`` command, with one configuration for
each level (``niu_lane``, ``niu_engine`` and ``niu_top``), each including its
locked limits. The partitions are run first, then the top.

.. table:: Where each item is checked

   ========================================= ==================================================
   Item                                      Check
   ========================================= ==================================================
   Function, ordering, resets, registers     testbench runs on RTL, synthesized and final
                                             netlists, from random and all-ones starts
   Coverage and mutants                      ``signoff`` on the testbench runs
   Protocol order, reserve, deadlock         Murphi models (``make model``)
   Equivalence, crossings, structure         ``signoff``
   Setup and hold in both modes, SS and FF   ``signoff`` with extracted parasitics and 5% OCV
   Clock insertion and skew across levels    the project's flat timing script
   Placement, routing, grid, IR drop, DRC,   ``signoff`` per level
   LVS
   Scan chains                               the project's scan shift simulation
   No unknown control output after reset     the project's four-state Icarus simulation
   Utilization, keep-outs, pin sides, macro  CI floorplan check on the placed database
   orientation, layers, chains, aspect
   ========================================= ==================================================

CI runs the lock, design and testbench checks, mutants, and the flow through
global placement of a lane, which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply.
The full rebuild to GDS with both revisions and the sign-off of every level
run outside CI.
