=======================
Laxfield-VOQ interface
=======================

This document gives what the sender, the write engine, the translation unit
and the control software see of Laxfield-VOQ at ``voq_top``'s ports and
registers, and what happens wherever two requests meet on one stream, cell
or register. How the block works inside is in the Laxfield-VOQ
specification. Stream numbers below are global (``{slice[2:0], local}``)
unless said otherwise, and widths are given at ``STREAMS`` = 64.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 7 52

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - main clock, 1.0 ns
   * - ``rst_n``
     - in
     - 1
     -
     - west
     - ``clk`` domain reset, active low, asynchronous assertion
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west
     - a cell is offered in this cycle, never without a credit
   * - ``in_stream``
     - in
     - 9
     - ``clk``
     - west
     - global stream of the cell
   * - ``in_desc``
     - in
     - 64
     - ``clk``
     - west
     - descriptor, carried unchanged
   * - ``in_data``
     - in
     - 512
     - ``clk``
     - west
     - payload, carried unchanged
   * - ``crd_valid``
     - out
     - 1
     - ``clk``
     - west
     - one credit for ``crd_stream`` in this cycle
   * - ``crd_stream``
     - out
     - 9
     - ``clk``
     - west
     - stream that receives the credit
   * - ``crd_ret_valid``
     - in
     - 1
     - ``clk``
     - west
     - the sender gives back one credit in this cycle
   * - ``crd_ret_stream``
     - in
     - 9
     - ``clk``
     - west
     - stream whose credit is given back
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - east
     - a cell is offered, held until taken
   * - ``out_stream``
     - out
     - 9
     - ``clk``
     - east
     - global stream of the cell
   * - ``out_desc``
     - out
     - 64
     - ``clk``
     - east
     - descriptor
   * - ``out_data``
     - out
     - 512
     - ``clk``
     - east
     - payload
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - east
     - the write engine takes the cell when ``out_valid`` is high
   * - ``flt_valid``
     - in
     - 1
     - ``clk``
     - north
     - an event is given in this cycle
   * - ``flt_stream``
     - in
     - 9
     - ``clk``
     - north
     - stream of the event
   * - ``flt_event``
     - in
     - 2
     - ``clk``
     - north
     - 0 FAULT, 1 RESUME, 2 FLUSH, 3 reserved
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - ring clock, 5.0 ns (any period from 4 to 6 ns), asynchronous to
       ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - south
     - ``ring_clk`` domain reset, active low, asynchronous assertion
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - south
     - ring byte in
   * - ``ring_in_sof``
     - in
     - 1
     - ``ring_clk``
     - south
     - marks byte 0 of a frame
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - south
     - ring byte out
   * - ``ring_out_sof``
     - out
     - 1
     - ``ring_clk``
     - south
     - marks byte 0 of a frame
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - 1 in test: resets follow their ports
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - 1 to shift, enables every clock gate
   * - ``scan_in``
     - in
     - 8
     -
     - south
     - one bit per top chain
   * - ``scan_out``
     - out
     - 8
     -
     - south
     - one bit per top chain

In functional mode ``test_mode`` and ``scan_en`` are 0. Port timing
budgets are the specification's (section Slice port budget for the slice,
the constraints for the top).

Cells and credits
=================

A cell is offered by holding ``in_valid`` high for one cycle with its
stream, descriptor and payload. Ingress has no ready: the block takes every
cell. The sender keeps one credit counter per stream, starting at zero with
``rst_n``, adds one for every ``crd_valid`` cycle and subtracts one for every
cell it sends and every credit it returns. It may send a cell only while
that counter is above zero, and it may use a credit in the cycle after it
sees it on ``crd_valid``.

The block sends at most one credit per cycle. The first credits appear no
earlier than ``ADVERTISE_DELAY`` = 64 cycles after ``rst_n`` rises, and give
every stream its reserve of 4. After that a stream gets one credit back for
each of its cells that leaves the queue, and, while it sends, extra credits lent
from its slice's pool up to an allocation of 32 (the rules are the
specification's, section Credits).

The write engine sees cells on ``out_*`` under valid/ready. ``out_valid``
and the cell stay unchanged while ``out_valid`` is high and ``out_ready``
low, and a cell is taken at the edge where both are high. The cells of one
stream leave in the order in which they entered. The order across streams is
free.

Events
======

One event per cycle is given on ``flt_valid``, ``flt_stream`` and
``flt_event``. FAULT stops the stream's dequeue, RESUME starts it again and
FLUSH drops the cells queued in the stream at that moment. Their effects and
the bound on cells that still leave are the specification's, section Faults
and flush.

Cells, credit returns and events all reach their slice at the slice input
register (edge 3), so requests that are in one cycle at the ports meet in
one cycle in the slice. The cases below count cycles at the ports.

Control ring
============

The ring carries frames of four bytes, one byte per ``ring_clk`` cycle.
Byte 0 is marked by ``ring_in_sof`` = 1. Bytes outside a frame are idle and
pass unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Byte
     - Bits
     - Meaning
   * - 0
     - 7:6
     - command: 00 collect (no access), 01 write, 10 read, 11 reserved (no
       access)
   * - 0
     - 5
     - ack: set to 1 by the addressed slice when it accepts the write or read,
       else set to 0
   * - 0
     - 4
     - rvalid: set to 1 by the addressed slice when byte 3 carries read data,
       else set to 0
   * - 0
     - 3:0
     - hop count: the slice that receives hop 0 is addressed, and every slice
       decrements it (modulo 16)
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - write data
   * - 3
     - 7:0
     - read data, replaced by the addressed slice when rvalid is 1

Hop count ``k`` (0 to 7) addresses slice ``k``. Each byte reaches
``ring_out_data`` 10 ``ring_clk`` cycles after it is sampled at
``ring_in_data`` (an input register, eight slices and an output register),
with the hop count lowered by 8. A frame with hop count 8 to 15 addresses no
slice and keeps the ack and rvalid bits as sent.

Software uses the ring as follows.

* A write or read is accepted only if ack comes back as 1. A frame with
  ack 0 did nothing and must be sent again.
* A slice refuses an access while an earlier access to it is still in
  progress, while ``rst_n`` is low and until its ring node has seen
  ``rst_n`` high for two ``ring_clk`` edges: a frame whose byte 0 reaches the
  node at the fourth ``ring_clk`` edge after ``rst_n`` rises or later is
  accepted.
* An access is in progress until its handshake is back at rest, about 6
  ``ring_clk`` cycles after its byte 3 at 5:1, so the frame that carries a
  read's data can itself be refused (ack 0) and must then be sent again.
* A read's data comes back in a later frame: the first frame of any command
  addressed to that slice after the read completes carries the data in byte 3
  with rvalid = 1, once. Software sends collect frames (or its next access)
  to the slice until rvalid is 1. A frame that arrives before the read
  completes has rvalid = 0 and byte 3 unchanged.
* A read accepted before ``rst_n`` falls may return its data, from before or
  after the reset, or none, so software reads again after a ``rst_n``.
* A frame cut short by a new ``ring_in_sof`` before its byte 3 is an
  accepted access that is dropped (ack was 1 but nothing happens), so
  software must send whole frames.

Registers
=========

Each slice has the registers below in its ``clk`` domain. Addresses are
bytes on the ring.

.. list-table::
   :header-rows: 1
   :widths: 18 14 8 10 50

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00 to ``STREAMS``-1
     - ``quantum[s]``
     - RW
     - 0x01
     - DRR quantum of local stream ``s`` in cells, 0 acts as 1
   * - 0x80
     - ``status``
     - RW1C
     - 0x00
     - sticky error bits, a 1 written clears the bit
   * - 0x81
     - ``streams``
     - RO
     - ``STREAMS``
     - streams per slice (0x30 at 48 streams)
   * - any other
     -
     -
     -
     - reads 0, writes ignored

.. list-table:: Status bits
   :header-rows: 1
   :widths: 10 30 60

   * - Bit
     - Name
     - Set when
   * - 0
     - cell without credit
     - a cell arrives for a stream that holds no credit (the cell is
       dropped)
   * - 1
     - unknown stream
     - a cell, a credit return or an event other than code 3 names a local
       stream >= ``STREAMS`` (ignored, a cell is dropped), and no other bit
   * - 2
     - reserved event
     - ``flt_event`` = 3, whatever the stream (ignored)
   * - 3
     - parity
     - a next-pointer entry that the dequeue loop uses fails parity, and
       its stream is broken until ``rst_n`` (parity ECO; the frozen design
       reads 0)
   * - 4
     - credit return without credit
     - a credit return is refused
   * - 7:5
     -
     - read 0

An error of a cell, a credit return or an event sets the bit in the slice
that ``flt_stream`` or ``in_stream`` or ``crd_ret_stream`` names. If an
error sets a bit in the cycle in which a write clears it, the bit stays set.

Meeting requests
================

The table gives the outcome wherever two requests can meet on one stream,
cell, bank or register. "At the slice" means in the cycle in which both are
applied there.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - enqueue and dequeue of one stream at the slice
     - Both happen. The cell dequeued is the head before the enqueue. If
       the queue held one cell, the new cell becomes the head. A cell that
       arrives at an empty queue can be dequeued no earlier than the next
       cycle.
   * - FAULT and a cell of its stream in one cycle
     - The event is applied first. The cell is queued as a cell of a
       faulted stream: it gets no lent credit and goes to the emptier bank.
   * - RESUME and a cell of its stream in one cycle
     - The event is applied first. The cell is queued as a cell of an
       unfaulted stream: it can get a lent credit and its bank follows the
       unfaulted rule.
   * - FLUSH and a cell of its stream in one cycle
     - The cell is kept and leaves later. Every cell of the stream that
       arrived in an earlier cycle and has not yet been picked is dropped.
   * - FAULT and a dequeue of its stream at the slice
     - The dequeued cell leaves. No cell of the stream is dequeued from the
       next cycle until a RESUME.
   * - FLUSH and a dequeue of its stream at the slice
     - The dequeued cell leaves, and so does a cell of the stream waiting in
       the pick register. The cells behind them are dropped.
   * - RESUME and a dequeue of its stream
     - Cannot meet: a faulted stream is not dequeued. The stream can be
       dequeued from the cycle after the RESUME.
   * - two events
     - Cannot meet: the port carries one event per cycle. Events of one
       stream in later cycles apply in their order. A FAULT or RESUME
       leaves flush drops in progress running. A FLUSH while drops are
       pending drops the whole queue as it stands then.
   * - event for a stream with cells already dequeued
     - Those cells leave, at most 21 of them from the cycle after the event
       (specification, section Where the queue ends).
   * - credit return and a cell of one stream in one cycle
     - The cell is counted first, then the return. With one credit held,
       the cell is taken and the return is refused (status bit 4).
   * - credit return sent after a cell of the same stream
     - Cannot overtake it: returns and cells take the same registers to the
       slice, so the slice counts them in the order sent.
   * - credit return and a departure of one stream at the slice
     - The departure is counted first. A return that would take the
       stream's allocation below 4 is refused (status bit 4).
   * - credit return for a stream that holds no credit
     - Refused, status bit 4.
   * - ring write of ``quantum[s]`` and a DRR turn of ``s``
     - The turn in progress keeps its quantum. The new value applies from
       the stream's next turn.
   * - FLUSH or RESUME of a broken stream (parity ECO)
     - Ignored. The stream's cells and allocation stay written off until
       ``rst_n``, and no cell of another stream is sent, dropped or freed.
   * - ring access while ``rst_n`` is low
     - Not accepted: ack 0, and nothing is written or read.
   * - ring access to a slice that has one in progress
     - Not accepted: ack 0.
   * - ring write to ``status`` and an error setting the same bit
     - The bit stays set.
   * - read data waiting and a frame addressed to the slice
     - That frame carries the data with rvalid = 1, whatever its command,
       and the data is then gone.
   * - cell dequeued and two cells in the same egress slot
     - Cannot meet: the arbiter grants one slice per cycle and every grant
       reaches the east edge after the same number of cycles.

The order of the advertisement's credits across streams and slices is free,
and so is the order of cells of different streams at egress. The exact cell
at which a FLUSH or FAULT cuts a stream is free at the ports, within the
order of the stream and the bound of 21.

Sender obligations
==================

The sender must:

* send a cell only with a credit in hand for its stream;
* return, on ``crd_ret_valid`` and ``crd_ret_stream``, every credit above 4
  that it holds for a stream with no cell waiting, at most one credit per
  cycle on the port, so that lent credits go back to the pool;
* leave reset no later than the block, and in any case before the first
  credit of the advertisement (no earlier than 64 cycles after ``rst_n``
  rises), because credits given earlier are lost for good.

The write engine must take every cell that the block offers, including the
cells of a faulted or flushed stream that were dequeued before the event,
without waiting for a RESUME. A write engine that holds ``out_ready`` low
until a RESUME stops every stream of the block.

Resets at the ports
===================

Both resets are released through two-flop synchronizers, so each window
below is a count that holds for any phase of the release and for the port
delays that the constraints allow (1 ns for ``rst_n``, 5 ns for
``ring_rst_n``).

From the first ``clk`` edge after ``rst_n`` falls, ``out_valid`` and
``crd_valid`` are 0. While ``rst_n`` is low and for up to four cycles after
it rises, ``in_valid``, ``crd_ret_valid`` and ``flt_valid`` are ignored.
Everything queued is lost. From the first ``ring_clk`` edge after
``ring_rst_n`` falls until up to four ``ring_clk`` cycles after it rises,
``ring_out_data`` and ``ring_out_sof`` are 0 and bytes at ``ring_in_data``
are lost, so the first frame after a ring reset starts in the fifth
``ring_clk`` cycle after ``ring_rst_n`` rises or later. The registers keep
their values through a ring reset. The minimum lengths (``rst_n`` 8 ``clk``
cycles, ``ring_rst_n`` 4 ``ring_clk`` cycles) and their reasons are the
specification's, section Resets.
