===========================
Laxfield-VOQ specification
===========================

Laxfield-VOQ is the host-write virtual output queue of one PCIe Gen5 x16
port. It sits between the receive DMA pipeline (the sender) and the PCIe
write engine, and keeps one queue of 64-byte cells per stream, so a
translation fault on one tenant stops only that tenant's streams. The block
is eight identical queue slices (``voq_slice``, instances ``u_slice0`` to
``u_slice7``) around a spine that holds the top logic (``voq_top``). One
cell enters and one leaves per cycle at 1.0 GHz.

The ports, registers and the outcome of requests that meet in one cycle are
given in the Laxfield-VOQ interface. This document covers how the block
works and why its sizes are what they are.

Data flow
=========

A cell travels through the block as follows.

1. The sender drives ``in_valid`` with a 9-bit global stream number, a
   64-bit descriptor and 512 bits of payload. It may only do so while it
   holds a credit for that stream.
2. The top registers the cell at the west edge, decodes the slice from
   ``in_stream[8:6]`` and sends it east on one ingress bus, through one
   register stage per column of two slices.
3. The slice registers it, takes a free cell number from one of its two
   payload banks, writes payload and descriptor there and links the cell
   behind the tail of the stream's list.
4. A deficit round-robin (DRR) arbiter picks a stream. The dequeue loop
   follows the stream's head through the next-pointer macro, and the
   payload read is queued and issued. When the payload is in the slice's
   egress buffer, the slice raises ``out_commit``.
5. The egress arbiter in the middle of the spine grants one slice per
   cycle. The granted slice drives its cell onto the egress chain, which
   ORs the slices together column by column and ends in the output FIFO at
   the east edge, which drives ``out_*`` under valid/ready.
6. Each cell that leaves the queue (its payload read is issued, or it is
   dropped by a flush) frees its cell number and sends a credit back to the
   sender through the top's credit merge, unless the credit goes to the
   slice's pool (see `Credits`_).

The global stream number is ``{slice[2:0], local}``. Slices 0 to 3 form the
north row and 4 to 7 the south row, each numbered west to east, and column
``c`` holds slices ``c`` and ``c+4``.

Sizes
=====

``STREAMS`` (streams per slice) is the one sizing parameter. It may be set
from 48 to 80, and every width and register range follows from it. The
slice trial synthesis (runs/slice-trial-synthesis.rst) counted 34,004 cells
at 64 streams and 28,828 at 48, against the estimate of 25,000, so the RTL
is set to 48, the allowed value nearest the estimate. The table gives both
sizes. All cell counts in this
document are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Item
     - At 64
     - At 48
     - Rule
   * - ``STREAMS``
     - 64
     - 48
     - 48 to 80
   * - local stream width ``SW``
     - 6
     - 6
     - ``clog2(STREAMS)``, 7 at 80
   * - global stream width ``GSW``
     - 9
     - 9
     - ``3 + SW``
   * - ``CELLS`` per slice
     - 512
     - 512
     - two banks of 256, cell number ``{bank, address[7:0]}``
   * - payload and descriptor
     - 512, 64
     - 512, 64
     - bits
   * - ``RESERVE``
     - 4
     - 4
     - credits per stream
   * - ``CAP``
     - 32
     - 32
     - credits per stream
   * - pool after reset
     - 256
     - 320
     - ``CELLS - RESERVE * STREAMS``
   * - ``CRD_FIFO_DEPTH``
     - 8
     - 8
     - per slice, in the top's credit merge
   * - ``ADVERTISE_DELAY``
     - 64
     - 64
     - ``clk`` cycles after a slice leaves reset
   * - DRR quantum
     - 8 bits
     - 8 bits
     - one register per stream, in cells

At 64 streams every local number is a valid stream. At 48, local numbers 48
to 63 name no stream and raise the "unknown stream" error.

Latency
=======

The architecture fixes two latencies. A cell to an empty, unfaulted stream
in an idle block reaches ``out_valid`` within 16 cycles, and one stream's
back-to-back dequeue takes one cycle per cell.

The table counts register by register, with edge 1 being the edge at which
the west input register samples ``in_valid``.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Edge
     - Register
     - Where
   * - 1
     - west input register
     - top, west edge
   * - 2
     - column register
     - top, within 50 um of its column
   * - 3
     - slice input register
     - slice, beside its pins
   * - 4
     - payload write and queue state
     - slice, enqueue and next-pointer write
   * - 5
     - DRR pick
     - slice
   * - 6
     - pointer and payload reads issued
     - slice, addresses registered into the macros
   * - 7
     - payload in the egress buffer, ``out_commit`` raised
     - slice
   * - 8
     - commit at the arbiter
     - top, middle of the spine
   * - 9
     - grant at the slice
     - slice input register
   * - 10
     - slice output register
     - slice
   * - 11, 12
     - chain registers
     - top, spine
   * - 13
     - output register at the east edge (``out_valid``)
     - top, output FIFO

Grants to the two east columns reach their slices one edge later, and
their cells pass one chain register fewer, so a slot granted to any slice
reaches the output register a fixed number of cycles after the grant
decision.

The sign-off figure ``idle_latency_cycles`` is the number of cycles from
the cycle in which ``in_valid`` is high at the port to the first cycle in
which ``out_valid`` is high with that cell. With the table above it is 13,
which leaves 3 cycles against the limit of 16. The testbench measures it
into a slice of column 0 and of column 3, north and south.

Throughput
==========

The link carries 32 GT/s on 16 lanes with 128b/130b encoding, which is
504 Gb/s of payload. One 512-bit cell per 1.0 ns cycle is 512 Gb/s, so the
egress may lose at most one cycle in 64 (504/512 = 98.4%). Three loops must
each be covered by enough buffering for one cell per cycle. We count each
one from the register that spends a slot to the first register that can
spend the same slot again.

Egress buffer
-------------

A slice reserves an egress buffer slot when its loop serves a cell, and the slot
is free again when the cell moves to the slice output register.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Step
   * - p
     - cell served by the loop, slot reserved
   * - p+1
     - payload read issued
   * - p+2
     - payload in the egress buffer, commit raised
   * - p+3
     - commit at the arbiter
   * - p+4
     - grant at the slice
   * - p+5
     - cell in the slice output register, slot released
   * - p+6
     - first serve that can use the slot

One slice alone therefore needs 6 slots to run at one cell per cycle. Each
payload read that waits one cycle for a bank write stretches the loop by a
cycle for that slot, so the RTL gives the buffer 8 entries (``E``): 6 for
the loop and 2 so that an occasional bank clash does not cost a cycle of
egress.

Output FIFO
-----------

The egress arbiter only grants with a credit from the output FIFO, and a
credit comes back when the FIFO pops an entry.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Step
   * - g
     - grant registered at the arbiter, credit spent
   * - g+1
     - grant at the slice input register
   * - g+2
     - slice output register
   * - g+3, g+4
     - chain registers
   * - g+5
     - output FIFO entry written, ``out_valid`` high
   * - g+6
     - entry popped (``out_ready`` high)
   * - g+7
     - credit back at the arbiter
   * - g+8
     - first grant that can spend the credit

The loop is 8 cycles, so 8 credits give one cell per cycle. The FIFO holds
one cell more than the loop (``F`` = 9, the output register and 8 entries),
and the arbiter starts with 9 credits. With fewer credits ``C`` the rate
falls to ``C/8`` of a cell per cycle, for example 6 credits give 384 Gb/s.

Credit merge
------------

Each slice sends owed credits to a FIFO of ``CRD_FIFO_DEPTH`` = 8 entries in
the top and counts the free entries itself. A slice sends at edge ``c``;
the column register takes it at ``c+1``, the FIFO at ``c+2``, the pop
registers ``crd_valid`` at ``c+3``, ``crd_taken`` passes the column register
at ``c+4`` and the slice input register at ``c+5``, and the slice can send
on that entry again at ``c+6``. Six cycles are needed for one credit per
cycle from a single slice, and 8 entries cover them with two to spare. The
credit port carries at most one credit per cycle for the whole block, so
when several slices owe credits (after reset, or during flushes in several
slices) the owed counters in the slices hold the backlog. No credit is lost.

Credits
=======

The sender keeps a credit counter per stream and sends a cell only with a
credit in hand. Each ``crd_valid`` pulse gives one credit to ``crd_stream``.
The 512 cells of a slice are shared by its streams: each stream has a
reserve of ``RESERVE`` = 4, and the rest form the slice's pool, which the
slice lends to streams that are sending.

Account
-------

For each stream ``s`` the slice keeps:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Counter
     - Meaning
   * - ``owe[s]``
     - credits granted to ``s`` and not yet sent on ``crd_valid``
   * - ``held[s]``
     - credits sent and not yet used by a cell or returned
   * - ``queued[s]``
     - cells linked in the stream's list
   * - ``alloc[s]``
     - ``owe + held + queued`` plus the stream's served cells still in the
       read queue

and ``P``, the number of credits in the pool. The rules are:

* After reset: ``owe[s]`` = 4, ``held[s]`` = 0, ``queued[s]`` = 0 and
  ``P`` = ``CELLS - 4 * STREAMS`` (320 at 48 streams, 256 at 64).
* A cell arrives for ``s``: if ``held[s]`` = 0 the cell is dropped and
  status bit 0 is set. Otherwise ``held[s]`` decreases and ``queued[s]``
  increases. If ``s`` is not faulted, ``alloc[s]`` < 32 and ``P`` > 0, the
  slice also lends one credit (``P`` decreases, ``owe[s]`` increases).
* A cell departs when it leaves the read queue, with its payload read
  issued or, for a dropped cell, without one.
  Its credit goes back to ``s`` (``owe[s]`` increases), unless
  ``alloc[s]`` > 4 and ``P`` = 0, in which case it goes to the pool
  (``P`` increases, ``alloc[s]`` decreases). This is how the pool is
  reclaimed from streams that borrowed when it runs dry.
* A credit return (``crd_ret_valid`` for ``s``) is accepted if
  ``held[s]`` > 0 and ``alloc[s]`` > 4: ``held[s]`` decreases and ``P``
  increases. Otherwise it is ignored and status bit 4 is set.

The sum of ``alloc[s]`` over all streams plus ``P`` is 512 at every cycle,
and no ``alloc[s]`` exceeds 32, so the payload banks cannot overflow. The
reserve is kept as well: no rule takes ``alloc[s]`` below 4.

When several of these happen to one stream in one cycle, the slice applies
them in the order departure, arrival (with lending), credit return, and each
condition reads the value left by the ones before it. At most one cell
departs per cycle. For a sender that keeps the rules below, the order never
changes the outcome: a return is only sent with at least 5 credits in hand,
so the stream's allocation stays at or above 4 whatever else happens in that
cycle (the message model checks this). The order matters for a sender that
breaks the rules. For example, with ``held[s]`` = 1 a cell and a return in
one cycle give an accepted cell and a refused return.

A credit sent on ``crd_valid`` moves from ``owe`` to ``held`` one edge after
the credit output register takes it. Credit returns travel with the cells
through the same registers, so a return can never overtake a cell of its
stream. The message model shows why this matters: if a return could arrive
after a cell that the sender sent later, the cell's departure can return
its credit to the pool first, the return is then refused, and the slice
keeps counting a credit that the sender has given up. The stream then holds
one credit less for good.

Lending and the credit loop
---------------------------

A stream alone can run at line rate only if it holds at least as many
credits as its credit loop is long. Counted for one cell of an idle stream:
the cell is in the west register at edge 1, its payload read is issued at
edge 6 (the credit is owed), the slice sends it at 7, the column register
takes it at 8, the merge FIFO at 9 and the west credit register at 10. The
sender registers it at 11 and can launch a cell on it at 12. The loop is
therefore about 12 cycles with a sender that turns a credit round in two
cycles. ``CAP`` = 32 covers it with 20 cycles to spare for a slower sender
or a busy credit merge.

Lending grows a sending stream by one credit per accepted cell, so a stream
starting from its reserve of 4 reaches 32 after 28 cells. With the pool of
256, nine streams of one slice can be at the cap together (9 x 28 = 252).
The pool of 320 at 48 streams serves eleven.

Return rule
-----------

A stream that stops sending would otherwise keep up to 28 lent credits for
ever and leave the pool dry for the others. The sender must therefore
return, through ``crd_ret_valid`` and ``crd_ret_stream``, every credit
above 4 that it holds for a stream that has no cell waiting, at most one
credit per cycle on the port.

Advertisement
-------------

The sender's counters start at zero with the same reset as the block. A
slice waits ``ADVERTISE_DELAY`` = 64 ``clk`` cycles after its reset
synchronizer releases and then sends each stream's reserve as owed credits.
The eight slices together owe 8 x 48 x 4 = 1,536 credits, and the port
carries one per cycle, so the advertisement lasts at least 1,536 cycles.
The order of the credits is free. The sender must be out of reset before
the first credit appears.

Slice
=====

Enqueue
-------

The slice input register holds each cell for one cycle. At edge 4 the
payload (four 128-bit lanes) and descriptor are written to one bank, the
previous tail's next-pointer entry is written with the new cell number, and
the tail (or head, for an empty queue) and count are updated. The new cell's
own entry is left as it is until the cell gets a successor, since the loop
never reads the entry of a list's last cell. A write never waits, because
ingress has no ready.

Bank choice
-----------

Each payload bank is single port, so a write and a read of one bank cannot
share a cycle. The enqueue picks the bank as follows, using the fault state
after any event of the same cycle:

1. A cell of a stream that is faulted at enqueue goes to the emptier bank
   (bank 0 on a tie), even if that makes the cycle's payload read wait.
2. Otherwise the cell goes to the bank that the payload read does not use
   in that cycle, if that bank has a free cell. When no read is issued in
   that cycle, it goes to the emptier bank (bank 0 on a tie).
3. Otherwise it goes to the other bank, and the read waits one cycle.

A bank whose next free number is still on its way out of the free list's
prefetch counts as full for that cycle. The bank is chosen before the credit
check, so a cell dropped for lack of credit still makes a read of its bank
wait.

Rule 1 keeps faulted cells, which can sit for a long time, spread over both
banks. Without it a long fault fills one bank, every later write goes to
the bank that holds the healthy streams' cells and meets their reads, and
those streams lose half their rate.

While one bank is full, every write goes to the other bank. In the worst
case every read also needs that bank (for example when the full bank holds
only faulted cells), so that bank does one write and one read per cell
through the slice. Its one port per cycle then carries half a cell per
cycle, 256 Gb/s for that slice, until the full bank drains. This is a stated
limit. Credits throttle the sender to it, no cell is lost, and the other
slices are not affected. The testbench reports the slice's rate in this
case.

Free lists and next pointers
----------------------------

Each bank has a free list in one ``fakeregfile_64x64`` (a circular list of
256 cell numbers, four 16-bit entries to a word). A push writes one whole
entry through the bit mask, with the cell number in bits 7:0 and bits 15:8
at 0, and the testbench's model of the macro stops the run on a write that
masks only part of an entry. After reset a counter
hands out fresh numbers 0 to 255, so reset does not have to fill the list.
A freed number is appended at the list's tail. The freed cell's credit must
cross the credit merge, the sender and the ingress pipeline before it can
bring a new cell, so the list needs no write-to-read bypass.

Next pointers live in one ``fakeregfile_128x64``: 512 entries of 16 bits,
indexed by cell number, four to a word and written with the bit mask. Bits
8:0 hold the next cell, bit 9 is a spare for parity (written 0) and bits
15:10 are 0. The last cell of a list has an entry that is never read.

DRR
---

DRR serves the streams that are non-empty, unfaulted and have no flush
drops pending. A stream's turn serves up to its quantum of cells (register
value 0 acts as 1) and ends early when the stream becomes empty or
ineligible. When no other stream is waiting, the turn starts again. The
next turn goes to the next eligible stream in increasing local number after
the last one picked, wrapping at ``STREAMS``. Because every cell has the same
size, a turn never carries a deficit forward, so only the current stream's
count is kept. A stream's share among backlogged streams is its quantum
over the sum of their quanta: with quanta 32 and 8, two backlogged streams
get 80% and 20% of the slice. A quantum written through the ring takes
effect at the stream's next turn.

The shares only hold if the credits come back in the same proportion.
Lending keeps about 27 owed credits per busy stream waiting for the credit
port, which carries one credit a cycle, so the sender's credits and not DRR
would set the rates if the port served the streams in plain round-robin
(quanta 32 and 8 then gave 50% each in a trial). The slice therefore sends
its owed credits in turns of up to the stream's quantum, like the cells.

The pick is made one cycle ahead: a pick register holds the stream whose
turn comes next and its prefetched head cell. A cell served by the loop
needs a free egress buffer slot and room in the read queue.

Dequeue loop
------------

The dequeue loop is the one single-cycle loop of the design. Each cycle it
serves at most one cell and issues that cell's next-pointer read. Two lanes
share it: the DRR lane serves the stream whose turn it is, and the drop lane
walks the list of one flushing stream (see `Faults and flush`_). The read
address comes either from the word that the macro has just returned (the
lane served at the last edge goes on) or from a flop (the lane's held next
cell, or the pick register). The path is the macro's clock to
output, the lane select, one 2:1 choice and the macro's address setup.
Nothing else may join it, because the parity check will be added here (see
`Parity ECO`_) and the loop keeps at least 150 ps of setup slack for it.

These bypasses keep the loop correct:

* A read of a next pointer in the cycle in which it is written takes the
  write data. Example: stream A holds one cell ``a1``. In one cycle ``a1``
  is served and ``a2`` arrives, so the read of ``next(a1)`` meets the write
  of ``next(a1) = a2``.
* A stream's head flop is refreshed two edges after the stream was served,
  from a registered copy of the macro word. The pick and the drop lane
  therefore take the head of a stream served at the last edge from the
  word, and of one served at the edge before from its registered copy.
  Example: A has quantum 2 and cells ``a1`` to ``a4``, B has one cell
  ``b1``. The order is ``a1 a2 b1 a3 a4``. When the pick for A's second
  turn is made, A's head flop still holds ``a2``, and ``a3`` comes from the
  copy of the word that read ``next(a2)``.
* An enqueue to a stream that has just become empty writes its head flop,
  and wins over a refresh left over from the stream's last served cell.

Served cells go through a read queue of 4 entries, so a read that waits for
a bank write does not stop the loop. The first cell of a DRR turn is read
straight from the pick register when the queue is empty. A dropped cell
passes the queue without a read. Cells leave the queue head one per cycle,
and that is when they depart: the cell number goes back to its free list and
the credit account counts the departure. When the payload is captured in
the egress buffer, the slice pulses ``out_commit``. The top counts commits
and grants each slice only cells it has committed, so a read that waited
can never miss a granted slot.

Faults and flush
================

``flt_event`` carries FAULT (0), RESUME (1) or FLUSH (2). Code 3 is
reserved, ignored and sets status bit 2.

The top registers ``flt_*`` at the north edge above the middle channel.
The slice is decoded from that register, and one register per column then
holds the event beside its two slices. The 550 ps input delay therefore
only has to cover the wire from the pin to the north edge register.

* FAULT: the stream takes part in no DRR pick from the next cycle. A cell
  already picked (served, or waiting in the pick register) still leaves. A
  FAULT on a faulted stream changes nothing.
* RESUME: the stream is eligible again. A RESUME of an unfaulted stream
  changes nothing.
* FLUSH: drops every cell queued in the stream at the cycle it is applied,
  whatever the fault state, and leaves the fault state as it is. The cell
  served in that cycle and a cell waiting in the pick register leave
  normally, and a cell enqueued in that cycle is kept. A second FLUSH before
  the first finishes drops the whole queue as it stands then.

A faulted stream keeps receiving cells while the sender holds credits for
it, but the slice lends it nothing more, so it holds at most its current
allocation.

A faulted stream keeps its cells, up to its allocation (at most 32), until a
RESUME or FLUSH, and no departure returns its lent credits to the pool.
Streams that fault at the cap can therefore hold a slice's whole pool: at 48
streams, eleven at the cap and one more hold its 320 credits. A healthy
stream that then sends alone in that slice runs on its reserve of 4, which
turn round in a credit loop of about 11 cycles, so it gets about 0.36 cells
per cycle. Three such streams together fill the slice, and the other slices
keep line rate. Nothing stalls, and no cell is lost.

Drops take the dequeue loop without a payload read or an egress slot. The
drop lane serves one flushing stream at a time, the lowest-numbered first.
When both lanes have a cell to serve, the loop alternates between them, so
the other streams of the slice keep at least half of its dequeue rate. When
only one lane has work, it takes every cycle. Each drop is a departure for
the credit account. For example, a FLUSH of 32 queued cells
of one stream takes 64 cycles while another stream of the slice is
backlogged, and that stream gets a cell every second cycle meanwhile.

Where the queue ends
--------------------

The queue ends at the DRR pick. A cell that has been picked is on its way
out and leaves after a FAULT or FLUSH of its stream. The write engine must
accept these cells without waiting for a RESUME, or every stream behind
them stops (the message model finds this deadlock). Counted at the ports
from the cycle after the event, the cells of one stream that still leave
are at most

    N = L + P + E + G

with ``L`` = 3 the cells that leave the block while the event travels from
the ports to the slice input register, and, when the event is applied
there, ``P`` = 1 the pick register, ``E`` = 8 the egress buffer (served cells
in the read queue already hold a slot there) and ``G`` = 9 the cells that
the top's arbiter has granted and the write engine has not yet taken. ``G``
is the arbiter's 9 credits for the output FIFO with its output register;
the registers between the slice and the FIFO (the slice output register and
two chain registers, one fewer for the east columns) carry only granted
cells, so they count within it. The bound is 21 cells.

Errors
======

Errors never stop the block. A cell without a credit or for an unknown
stream is dropped, and a refused credit return, an event for an unknown
stream or a reserved event code is ignored. Each sets a sticky bit in the
status register of the slice concerned (Laxfield-VOQ interface, section
Registers).

Control ring
============

Registers live in the ``clk`` domain, where they are used. The ring runs
on ``ring_clk`` and passes 8-bit frames from the south-edge input register
through slices 0 to 7 to the south-edge output register. Each node forwards
every byte with one ``ring_clk`` cycle of latency. A hop count in the first
byte of a frame addresses a slice, and each node decrements it, so hop
count ``k`` reaches slice ``k``.

The addressed node accepts a write or read only if its handshake is idle
and its ``clk`` domain is out of reset. It carries the access to ``clk``
with a four-phase request and acknowledge handshake through two-flop
synchronizers, holding address, data and command stable in ``ring_clk``
flops while the request is high. On the ``clk`` side the read data is loaded
into a holding register at the same edge at which the acknowledge rises,
and it stays there while the acknowledge is high. A read's data is captured
in the ring domain when the acknowledge reaches the ring side, and is
returned by the next frame that addresses the slice. The node is busy until
the handshake is back at rest, two or three ``ring_clk`` cycles later, so
the frame that carries the data can itself be refused. At the 5:1 clock
ratio the synchronizer hides a slip of one or two ``clk`` cycles in that
order from the ports, so ``make formal`` proves the order on the node
itself, at 5:1 and with the ring clock drifting between 4:1 and 6:1. The
frame format, the register map and the rules for software are in the
Laxfield-VOQ interface, sections Control ring and Registers.

Resets
======

Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop ``voq_reset_sync`` in that domain of each slice
and of the top. The logic behind it uses a synchronous reset, because the
kit has no scan flop with an asynchronous reset. In ``test_mode`` the
synchronized reset is replaced by the port. The windows below hold for any
phase of the release and for the port delays that the top's constraints
allow (1 ns for ``rst_n``, 5 ns for ``ring_rst_n``).

``rst_n`` alone
   Every ``clk``-domain register returns to its reset value: queues empty,
   credit account back to its reset values, quanta 1, status 0, egress
   buffers and output FIFO empty. Cells in flight are lost. From the first
   ``clk`` edge after ``rst_n`` falls, ``out_valid`` and ``crd_valid`` are 0.
   While ``rst_n`` is low and for up to four cycles after it rises,
   ``in_valid``, ``crd_ret_valid`` and ``flt_valid`` are ignored. Ring
   accesses to a slice are refused (ack 0) until its ring node has seen
   ``rst_n`` high for two ``ring_clk`` edges: a frame whose byte 0 reaches
   the node at the fourth ``ring_clk`` edge after ``rst_n`` rises or later
   is accepted. The ring keeps running. A read accepted before ``rst_n``
   falls may return its data, from before or after the reset, or none, so
   software reads again after a ``rst_n``. Each slice starts its
   advertisement 64 cycles after its own synchronizer releases, and the
   credit then crosses the credit merge, so ``crd_valid`` rises no earlier
   than 64 cycles after ``rst_n`` rises.

``ring_rst_n`` alone
   The ring nodes and links go idle, and from the first ``ring_clk`` edge
   after ``ring_rst_n`` falls until up to four ``ring_clk`` cycles after it
   rises, ``ring_out_data`` and ``ring_out_sof`` are 0 and bytes in flight
   or at ``ring_in_data`` are lost, so the first frame after a ring reset
   starts in the fifth ``ring_clk`` cycle after ``ring_rst_n`` rises or
   later. The registers keep their values. An
   access whose request had already reached the ``clk`` side completes there
   and a read's data is discarded. No access is performed twice, and none
   that was not accepted is performed.

Both
   Each domain behaves as when reset alone, in any order of assertion and
   release.

Minimum lengths
---------------

A reset must last long enough to bring the ring handshake to rest inside
its own length, so that the domain comes out of reset with nothing of an
abandoned access still in flight.

``rst_n`` must be low for at least 8 ``clk`` cycles. The ring node sees
``rst_n`` through a reset synchronizer of its own on ``ring_clk``, which
clears at once, and it drops its request at the next ``ring_clk`` edge, at
most 5 ns later. The request synchronizer on the ``clk`` side shows the drop
two ``clk`` edges after that, so by 7 ns the handshake is at rest and 8
cycles cover it. A request that is still high when the ``clk`` side leaves
reset is never served, so a shorter reset does not break the handshake, but
it leaves the first access after reset waiting for the old request to fall.

``ring_rst_n`` must be low for at least 4 ``ring_clk`` cycles (20 ns). The
request clears at the first ``ring_clk`` edge (5 ns), the ``clk`` side sees
it fall and drops its acknowledge within three ``clk`` cycles (3 ns), and the
ring side's acknowledge synchronizer needs two ``ring_clk`` edges to show
the drop, which ends by about 18 ns. A ring node that leaves reset after
that finds its handshake idle and accepts the first access at once, and it
never takes the acknowledge of an abandoned access for a new one.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.0 ns
     - everything but the ring nodes
   * - ``ring_clk``
     - 5.0 ns
     - ring nodes, ring links and the south-edge ring registers
   * - both in shift mode
     - 10 ns
     - scan shift with ``scan_en`` = 1 and ``test_mode`` = 1

``ring_clk`` is asynchronous to ``clk``. The only crossings are the ring
node handshakes (request, acknowledge and the held address, data and read
data), the ring side's view of the ``clk``-domain reset and the reset
synchronizers themselves.

The top's ``clk`` tree drives the spine registers and the eight slice clock
pins. It reaches each slice pin earlier by the slice's own insertion delay,
so the registers beside a slice's pins and the top's column and chain
registers see the same clock edge. The slice's port budget below depends
on this. ``ring_clk`` has a small tree of its own. The wide data registers
(egress buffer and output FIFO entries) are clock gated through
``voq_clock_gate``, and every gate is enabled by ``scan_en`` in shift.

The top's ``clk`` tree is deep, and the reason is the floorplan. The tree
builder roots it near the middle of its 10,095 sinks (x = 368 um), so the
clock first runs from the west pin to the middle through nine buffers 47 um
apart (the 50 um buffer distance), which takes 238 ps at SS. Seven more
levels run along the spine to each end at about 0.6 ps per um. The slice
``clk`` pins hang at level 16 and are reached at 474 to 484 ps, and the
spine registers come 225 to 285 ps later, at 698 to 768 ps, because the
slices' own insertion delay (``max_clock_tree_path``, 230 to 262 ps at SS)
must be matched. So the latency is the time to reach the farthest slice pin
at x = 731 um plus the slices' insertion delay, and the ingress registers
beside the pin pay the most, since their clock runs 368 um east and back. A
designed trunk along the spine was tried (see runs/) and gained nothing: a
buffered clock wire within the slew limit covers the spine no faster.

Every pin of both clock trees (buffers, clock gates, register and macro
clock pins) is held to 60 ps of slew at every corner and in both modes. Each
level's constraints state this once, as ``set_max_transition -clock_path
60``, and ``make signoff`` reads the slew at every tree pin of the routed
layouts at SS, TT and FF and fails where one is over. It reads parasitics
from the same open extractor as sign-off's timing, which gives every wire
its layer's default resistance per um whatever rule it is drawn on, so a
wide wire earns no credit. 60 ps is 6% of the ``clk`` period and the bar
that sign-off puts on clock pins at the typical corner. We build the trees
to meet it at SS, where every cell and wire is slowest, so the faster
corners follow. Three places need care. A regfile has a write and a read
clock pin, and each pin gets a clock buffer of its own. A payload macro's
clock pin is 42 or 84 um from the rows in front of it, so its sink buffer
stands at the macro's foot and drives the wire up the channel to a pin
buffer in the clock pocket at the top of the channel (see the floorplan).
``ring_clk`` enters at the south edge, about 166 um of wire below the spine,
so the port drives a buffer in a pocket of rows beside its pin, and a
repeater in the channel rows halfway up drives the rest of the trunk.

The ring ports' budgets count from the mean ``ring_clk`` arrival over every
ring register, and nearly all ring registers sit inside the slices. The top
delays the whole ring tree and then each early slice pin, so that the
``ring_clk`` edge at a slice never comes before the ``clk`` edge there. The
top's own ring output registers would then be clocked well ahead of the
slices' ring registers, and the ``ring_out_*`` ports have no hold budget, so
these registers get delay buffers of their own until they are within 10 ps
of the slices' ring registers at SS and FF. The top alone cannot see this
miss, since it sees only the slice pins. Flat timing does.

Scan
====

Scan uses the kit's SDFH flops, which have only a QN output, so each flop
inverts the shifted data and a chain's polarity alternates along it. The
flops are swapped in after the floorplan and stitched by location after a
first global placement. Behind the clock tree the top orders each chain's
own flops again, so that the flops of one leaf net run as one piece. A hop
between two leaves pays on-chip variation on the part of the tree that the
two flops do not share, and each such hop took a hold buffer.

A slice has four chains (``scan_in[3:0]``, ``scan_out[3:0]``). The top has
eight, and top chain ``k`` passes through the four chains of slice ``k``
and an eighth of the top's own flops. A chain keeps to one clock domain or
crosses with a lockup latch. In ``test_mode`` the synchronized resets
follow their ports.

Floorplan
=========

The top is a rectangle of 840 x 385.6 um with four slices north and four south
of an east-west spine. North slices are placed R0 and south slices MX, so
every slice has its pins on the edge that faces the spine.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Position
   * - south row, slices 4 to 7
     - y = 5 to 167.8 um, placed MX
   * - spine
     - y = 167.8 to 217.8 um
   * - north row, slices 0 to 3
     - y = 217.8 to 380.6 um, placed R0
   * - columns 0 to 3
     - x = 4.992, 214.992, 424.992, 634.992 um (on the M5 track grid),
       200 um wide, 10 um channels
   * - ingress and credit pins
     - west edge, at the spine
   * - egress pins
     - east edge, at the spine
   * - ``flt_*`` pins
     - north edge, above the middle channel
   * - ``ring_*`` and test pins
     - south edge
   * - fault capture registers
     - top rows of the spine under the middle channel, where the ``flt_*``
       wires from the north edge end
   * - ring clock pocket
     - 13 rows in the south margin, 50 um wide under the middle channel,
       for the ``ring_clk`` port buffer
   * - channel rows
     - 606 rows up the south middle channel, 9.1 um wide, from the pocket
       to the spine, with taps and fill and the ``ring_clk`` trunk's
       repeater halfway up

Slice size
----------

A slice holds 13 macros.

.. list-table::
   :header-rows: 1
   :widths: 35 15 25 25

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - 11,236
   * - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - 1,404
   * - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6
     - 281
   * - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.0
     - 468
   * - total
     - 13
     -
     - 13,390

The architecture's estimate of 25,000 cells with scan in about 3,600 um2 gave
a slice of 200 x 152 um. Synthesis at 48 streams gives about 29,000 cells in
4,730 um2, so at the starting utilization of 56% the core needs
(13,390 + 4,730) / 0.56 = 32,350 um2. The slice is therefore 200 x 162.8 um,
whose core of 198.9 x 161.7 um starts at 56.3%. The width follows from the payload
macros: four pairs of ``fakeram_256x128`` and one pair of ``fakeram_256x64``
stand along the far edge, 10 x 16.72 = 167 um, which leaves about 33 um for
the five pin channels between the macros of each pair and the gaps at the
ends. The height is the 84 um macros plus a band of about 78 um for the
three regfiles and the logic. It is chosen so that the macros, whose
y position sits on a 2.16 um grid to keep their pins on the routing tracks,
end 1.04 um below the far edge.

In each pair, bank 0's macro is placed MY (pins east) and bank 1's macro R0
(pins west), with one pin channel between them, so every bit of a 128-bit
lane runs straight from both macros' pins into one channel and down to the
spine edge. Bits 128k to 128k+127 of ``in_data`` and ``out_data`` sit on
the spine edge below pair ``k``. The next-pointer regfile sits at the centre
of the band beside the queue state and DRR, with the free-list regfiles on
either side. The area around the next-pointer macro keeps room for the
parity ECO.

A payload macro's clock pin sits at the top of its pin edge, 84 um (42 um
for the ``fakeram_256x64``) above the rows in front of the macro. Each pin
channel therefore ends in a clock pocket of eight rows (2.16 um) at its top,
under the two clock pins, 0.54 um clear of both macros, with taps, rails and
one M5 strap pair across it. Each pocket holds the pin buffers of its two
macros and nothing else until fill, so each 25 fF clock pin is driven over
about a micron of wire, and the long wire up the channel carries only a pin
buffer's input. Other cells stay out of the pockets because a single strap
pair feeds each of them, and hold buffers for the macro inputs at the top of
the channel would otherwise gather there.

All slice pins are on the spine edge on M5. The slice has about 1,224 pins
(two 583-bit data ports, the credit, fault, commit and grant signals, the
ring and test pins), which is one pin per 0.16 um, or one per three M5
tracks at the 48 nm pitch.

Spine and channels
------------------

The spine carries one ingress bus east (``in_*`` and ``crd_ret_*``, about
600 wires) and one egress chain east (about 590 wires), not a bus from each
slice, because eight slices' buses would not fit between the rows. With the
per-slice credit, commit, grant, fault, ring and scan links, the busiest cut
has about 1,250 horizontal wires. M4 (48 nm pitch) and M6 (64 nm pitch) give
36.5 tracks per um together, so 1,250 wires need 34 um of tracks. With 70%
of the tracks left for signals after the power straps and the vias down to
the spine registers, the spine is 50 um tall.

The channels between slices are 10 um wide (12 um at most). They carry no
slice pins. The middle channel brings ``flt_*`` from the north edge to the
spine, 168 um of wire that only the sender's cell drives, so these nets are
routed at three times the minimum spacing to keep their slew at the input
buffers under the 320 ps limit at SS. In the south the channel carries the
``ring_clk`` trunk. Rows run up the
south middle channel from the ring clock pocket to the spine, so that the
top's rows leave no gap in y, which sign-off's placement check cannot read.
They stay closed to placement until fill and hold only taps, fill cells and
the trunk's repeater halfway up.

Slice port budget
=================

Every slice port is registered beside its pin inside the slice, and every
spine register that talks to a slice sits within 50 um of it, except the
arbiter and the chain. The clock tree aligns the slice's registers with the
spine's, so one set of input and output delays serves all eight placements.
The flow places the top to honour it. Minimum delays are 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 34

   * - Ports
     - Clock
     - Input
     - Output
     - Top side
   * - ``in_*``, ``crd_ret_*``, ``flt_*``, ``crd_taken``
     - ``clk``
     - 0.25 ns
     -
     - column register within 50 um
   * - ``crd_valid``, ``crd_stream``
     - ``clk``
     -
     - 0.25 ns
     - column register within 50 um
   * - ``out_grant``
     - ``clk``
     - 0.55 ns
     -
     - arbiter, up to 420 um away
   * - ``out_commit``
     - ``clk``
     -
     - 0.55 ns
     - arbiter, up to 420 um away
   * - ``out_valid``, ``out_stream``, ``out_desc``, ``out_data``
     - ``clk``
     -
     - 0.55 ns
     - OR stage to the next chain register, up to 420 um
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2.0 ns
     - 2.0 ns
     - neighbour slice or south-edge register
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - shift
     - 30%
     - 30%
     -

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs load 4 fF.

The numbers come from the wire lengths. The arbiter sits at x = 420 um, and
the farthest slice pins are at the die's east and west ends, about 420 um
away. A buffered wire of that length with a register's clock to output and
the OR stage takes about 0.45 ns at the slow corner, so 0.55 ns leaves the
slice 1.0 - 0.55 - 0.03 = 0.42 ns for its side of the path, which is one
register and a pin buffer. For the column links of 50 um, 0.25 ns covers
the register and the wire with margin. The ring ports have 2.0 ns of a
5.0 ns period.

Power
=====

The slice grid is M1 rails with M5 and M6 straps. M2 followpins, joined to
the M1 rails every 0.54 um, halve the rails' resistance, and the M5 straps
stand 5.4 um apart with an extra pair inside every row end at a macro. The
M5 straps cross the macros to reach their M4 supply pins, with a denser
macro grid over the register files and SRAMs. Each V4 landing on a macro's
0.096 um M4 supply pin is made 0.072 um tall, three minimum widths,
centred in the pin, so that it is clean both inside the pin and alone: a
DRC run that does not draw the black-box macros' pins, as the run of the
level above does, sees the landings alone, and an M4 shape whose vertical
width is an even multiple of the minimum breaks M4.W.3. An SRAM landing
then holds one full-width cut instead of two. The slice's supply pins are
its M6 straps, 10.8 um apart. The top grid adds M7, M8 and M9 straps over
the whole die and joins each slice at its M6 straps through M7 straps
10.88 um apart and a band of eight M7 straps over the middle of the slice.
M8 and M9 carry only power, in 2 um straps.

The top is fed from the chip's bumps on M9. VDD bumps and VSS bumps each
stand on a regular 50 x 50 um array, with the VSS array offset by 25 um in
x and y, which gives 136 VDD and 112 VSS bumps on the 840 x 385.6 um
die. Each bump is modelled as source points on the M9 straps under a 16 um
square pad.

Static IR drop is limited to 3% per rail. Because a slice's drop adds to
the drop in the top grid above it, we split the limit into 1% inside a slice
(from its M6 straps to the cells) and 2% in the top grid (from the bumps to
the slice straps). The macro power figures are estimates: 1.2 mW per
``fakeram_256x128``, 0.7 mW per ``fakeram_256x64`` and 0.5 mW per regfile,
which is 12.5 mW of macros per slice.

Parity ECO
==========

After sign-off, bit 9 of each next-pointer entry became an even parity bit
over bits 8:0. The change goes in as an ECO on the signed-off database, so
the outline, the ports and the macro placement stay as they are, fewer than
3% of the slice's instances may change, and both levels must meet the same
targets. The RTL and testbench changes are kept as patches against the
frozen sources, and the build applies them to a copy.

Entry and check
---------------

Every next-pointer write stores the next cell in bits 8:0 and their parity
in bit 9, so that bits 9:0 of a good entry hold an even number of ones.
Bits 15:10 stay 0 and are not checked.

The loop reads the entry of every cell it serves, but it does not use every
word it reads. The word returned for the cell served at the last edge is
checked only when that cell's stream still has cells, because only then
does it name the stream's next cell. The following are never checked:

* the entry of a stream's last cell, which has not been written since the
  cell number was last used;
* a word that the next-pointer bypass replaced, since it did not come from
  the macro;
* the other three entries of the macro word.

For example, stream A holds ``a1`` and ``a2``. Serving ``a1`` reads
``next(a1)``, which names ``a2`` and is checked. Serving ``a2`` reads
``next(a2)``, which still holds whatever an earlier list left there, and A
is empty by then, so nothing is checked. If ``a3`` arrives in the cycle in
which ``a2`` is served, the bypass gives ``a3`` and again nothing is
checked.

When a checked word fails, the following happens in the cycle in which the
word arrives:

1. The loop serves no cell if the lane it would serve goes on from that
   word, so the corrupt pointer is never read and never enters the read
   queue. The cycle is lost for both lanes.
2. The DRR pick is not loaded with the stream, whose head would come from
   that word.
3. At the edge that ends the cycle, the stream is marked broken, its fault
   flag is set and status bit 3 is set. The fault flag stays set while the
   stream is broken. A drop lane that is dropping the stream's cells leaves
   it at the same edge, and the search for the next stream to drop passes
   over a broken stream, so its flush count is never read again.

The cells that the loop served before the error (up to and including the
cell whose entry failed) leave as usual, through the read queue and the
egress. A DRR lane that still holds the corrupt word in its head flop, a
drop lane that started on it and the stream's head flop, which is refreshed
from the word two edges later, are never used again, because the stream
stays faulted and the drop lane never returns to it.

Broken stream
-------------

A broken stream's queued cells and its allocation are written off until
``rst_n``. Its cells are never served or dropped, their numbers are never
freed and the credit account keeps counting them, so the pool and every
other stream's account stay exactly as they were. Dropping the cells was
rejected because it would mean walking the corrupt list.

The stream is treated as faulted in every other respect. The slice lends it
nothing. A cell that the sender sends with a credit it still holds is
accepted, linked behind the tail and written off with the rest. Credit
returns are accepted by the usual rule, so the sender can give its lent
credits back to the pool. FLUSH and RESUME for a broken stream are
ignored, and a FAULT changes nothing. A broken stream therefore keeps at
most ``CAP`` = 32 cells of its slice until ``rst_n``, and the other streams
of the slice share the rest.

An event in the cycle in which the error is found is applied before the
break. The break then overrides the fault and flush changes of that
cycle, but a cell of the stream that arrives together with a RESUME in
that cycle can still be lent one credit, which stays in the written-off
allocation.

``rst_n`` clears the broken flags with the rest of the queue state, and the
stream works again. The contents of the next-pointer macro are not reset,
since a list writes every entry that it later checks.

.. list-table:: Status bit 3 (the other bits are as in the interface)
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Set when
   * - 3
     - parity
     - a checked next-pointer entry fails parity and its stream is broken;
       sticky, a 1 written clears it

Logic and timing
----------------

The ECO adds a parity tree on each head of the two free lists for the write
data, a 10-input tree on each entry of the read word with a select by the
entry, one broken flag per stream (48 flops) with its set, the set and hold
of the fault flag at the break, the drop lane's exit from a breaking stream,
the mask of broken streams in the search for the next stream to drop, and
one select of the broken flag by the arriving cell's stream, which reads 0
for a cell of an unknown stream. No other state is added.

The read address path of the loop (macro word, lane select, 2:1 choice and
macro address) does not change. The check result holds the serve whenever
a lane that has work would go on from the failed word. With both lanes busy
the turn passes to the lane that was not served at the last edge, which
never goes on from the word, so this holds exactly when the lane that the
loop takes goes on from it, and the lane choice stays out of the hold. The
trees and the serve's last gate sit in front of the macro's read enable and
of the serve signal that the read queue, the queue state and the egress
buffer take. The pick handshake takes the held serve, which changes
nothing, since a DRR switch never goes on from the word. The pick register,
the broken flags and the status register take the check result beside the
loop.

The loop kept at least 150 ps of its setup slack for this work, but that
figure is taken to the macro address. The serve reaches the queue counts
with 68.7 ps at SS in the frozen layout, and the fault state of an arriving
cell has 64 ps, so the trees start at the macro output, the check result
and the DRR lane's want enter the serve's last gate directly, and the write
parity is selected by the bank choice after its trees. A mask on the
flushing or fault flags of every stream would sit on the serve's paths,
which is why the fault flag is set at the break instead. On the layout
with clock pockets the parity paths into the queue counts come out 4 ps
short at SS on the extraction after the ECO's own repair, so the ECO then swaps
thresholds, with the same footprint and no wire change, on the cells of
every path under 20 ps, frozen cells included (51 of them in the run
make-signoff-9). The ECO'd slice then keeps 20.0 ps of setup at SS on the
queue counts and 395.0 ps on the loop in the flow's routed timing.

Verification
------------

The ECO's testbench runs use the frozen testbench with a reference model
that knows about broken streams, and they see the design only at its ports.
The next-pointer macro's model logs every write (slice, word, mask and
data) in the bench's package and applies the corruptions that the bench
asks for there. Each write links a stream's tail to the cell that entered
the ports a fixed number of cycles earlier (4, measured once and checked on
every write), so the bench learns which cell number holds which cell, and
the scoreboard knows exactly which cells must leave and which are written
off. Every write must have even parity over bits 9:0 and zeros in bits
15:10. A cell number that a broken stream still holds, or that the
isolation run's neighbour stream holds, must never be handed out again.
With the egress stopped and every stream of the slice backlogged, the
sender's credits and cells must add up to the slice's 512 cells plus those
waiting in the full egress buffer and output FIFO (529 in all, as in the
``credit_return`` run), less the broken streams' cells and credits.

The ECO's bench keeps to twelve runs: the four parity scenarios run one
after the other in the run ``parity``, with ``rst_n`` between them, and the
frozen runs ``late_sender`` and ``credit_return`` run together in
``late_sender_credit_return``. The other ten frozen runs are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Scenario of the run ``parity``
     - Checks
   * - traffic
     - All eight slices backlogged at line rate, an entry eight cells
       behind the head of one stream corrupted: the egress stays at 512
       Gb/s, each slice keeps 1/8 and the stream's three neighbours 1/3 of
       their slice each, status bit 3 is set in that slice only, reads back
       until written 1, and after ``rst_n`` the stream alone reaches line
       rate
   * - isolation
     - Stream 5's list pointed into stream 9's cells (design review R6),
       with the corrupt word met by the DRR lane going on, by the drop lane
       of a FLUSH (while stream 3 starts to flush behind it) and by the pick
       of a stream that alternates with another:
       no cell of stream 9 is sent, dropped or freed, FLUSH and RESUME of
       the broken stream change nothing and lend nothing, twice the slice's
       cells pass through it afterwards, stream 9 then leaves intact, and
       after ``rst_n`` the streams and their events work again. In slice 4
       a stream breaks in a turn of quantum 4 beside a FLUSH, with another
       stream waiting in the pick, and its cells and the next turn's leave
       at most two cycles apart. A FLUSH then reaches eight breaking
       streams at offsets of 0 to 7 cycles from their RESUME, and no cell
       of the stream that they point into is dropped
   * - unused entries
     - Every entry of an idle slice set to fail parity, then one-cell
       streams, cells arriving as the last one is served, flips of bits
       15:10 in entries in use, a flip of each bit of a last cell's entry,
       and mixed traffic with FAULT, FLUSH and RESUME: no error is raised.
       No cycle is lost either. One- and two-cell turns in all 48 streams
       leave one cell per cycle, and a stream beside a FLUSH leaves at
       most two cycles apart
   * - bits
     - A flip of each of bits 0 to 9 in ten streams across the slices:
       each stream breaks at its corrupt entry, the status bits are set
       and cleared, the other streams keep running, and every stream works
       again after ``rst_n``

Model checking
==============

Per-stream order under credits, faults and flushes is the block's main job,
so two Murphi models check the protocol and the pipeline at the smallest
size at which requests collide. ``make model`` builds and runs both with
rumur (outside CI). A model that finds an error, or runs past five minutes,
fails.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Model
     - Size
     - Checks
   * - message model
     - 2 streams, 4 cells, reserve 1, cap 2 (pool 2), 3 cells per stream,
       2 events, one ``rst_n``, ingress, credit and egress paths 2 deep
     - no cell without a credit, no refused return, conservation, reserve
       and cap, sender and slice agree on credits held, order at the write
       engine, cells after a FAULT within the egress path, and that every
       unfaulted stream can always drain (liveness)
   * - pipeline model
     - 2 streams (quanta 2 and 1), 2 banks of 2 cells, read queue 2, egress
       buffer 2, any cell, event and grant in every cycle
     - every cell free exactly once or owned by one list, queue counts,
       the loop serves only the oldest cell of its stream, payload reaches
       the right egress slot, every read has its slot, no DRR wait of two
       cycles for drops, and that the slice can always drain (liveness)

In the message model every step is atomic and any order is possible, and a
message that the receiving state does not expect is an error. The pipeline
model takes one rule per clock edge, with the tables (queue state, head
flops, next pointers, free lists, payload, read queue, egress buffer) and
the loop registers of the plan, including the next-pointer bypass, the head
forward from the word and its copy, the pick register and the two lanes.

The models leave out the following. The message model has one slice and no
credit merge across slices, treats a dequeue as one step (the pipeline model
covers its inside) and does not model the DRR order. The pipeline model has
no credit account (the cells in use are bounded by the cell count instead),
takes a freed cell number as free from the next cycle, reads a served cell's
payload from the read queue no earlier than the next cycle and has no parity,
ring or quantum register.

Runs of ``make model`` on the current files:

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - Model
     - States
     - Time
     - Result
   * - message model
     - 2,622,230
     - 77 s
     - no error
   * - pipeline model
     - 775,315
     - 233 s
     - no error

What the models decided is in the rules above: credit returns never overtake
cells (section Credits), the order of one stream's credit events in a cycle
does not matter for a sender that keeps the rules, the flush count leaves out
the cell served in the same cycle and the picked cell, an enqueue to an
emptied stream wins over the lagging head refresh, and the write engine must
not wait for RESUME. The Laxfield-VOQ design review lists each failing case
with the test that covers it.

Estimates
=========

The SRAM and regfile timing views of the kit are typical only and carry a
10% derate in timing, so every figure that rests on them (the dequeue
loop's slack, the slice's setup slack into and out of the macros, the macro
power) is an estimate. Cell counts and areas are estimates until the first
synthesis. Floorplan and timing results are planned for the first runs and
are not given here.
