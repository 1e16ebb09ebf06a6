===========================
Laxfield-VOQ design review
===========================

The plan was reviewed by working concrete cases through it, and a second
review of the plan followed once the first fixes were in. The taller slice
outline (200 x 162.8 um in place of 200 x 152 um, after trial synthesis)
was reviewed on its own (rows F1 to F5). The two Murphi
models then checked the credit protocol and the slice pipeline. Every fault
that was shown with a failing case is listed here with its fix and the test
or run that covers it. Test names are the testbench runs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All slices backlogged and ``out_ready`` high: a grant's credit came
       back 8 or 9 cycles later, and 6 credits over 9 cycles give 341 Gb/s,
       below the link's 504.
     - serious
     - Output FIFO one deeper than the counted credit loop, arbiter in the
       middle of the spine, two chain registers.
     - ``test=workload`` (``egress_gbps`` at least 504),
       ``test=random_ready`` (no FIFO overflow)
   * - R2
     - One active stream with 8 fixed credits returned on departure gets 8
       cells per 16 to 18 cycles, about 250 Gb/s, and quanta above 8 cannot
       be honoured.
     - serious
     - Per-slice pool, reserve 4, cap 32, lending to sending streams and
       reclaim when the pool is dry.
     - ``test=single_stream``, ``test=drr_share`` (quanta 32 and 8),
       message model
   * - R3
     - Counted edge by edge, an idle cell took 15 or 16 cycles once commit
       and grant were included, while the table claimed 10 to 14.
     - serious
     - Latency table kept register by register, east edge at edge 13.
     - ``test=workload`` (``idle_latency_cycles`` at most 16, columns 0 and
       3, north and south)
   * - R4
     - Bank 0 full of faulted streams' cells: every write goes to bank 1
       and delays that cycle's read, and a commit raised at the pick sends
       granted slots to an empty egress buffer.
     - serious
     - Commit only when the payload is in the egress buffer. The half rate
       while one bank is full is a stated limit.
     - ``test=bank_full``
   * - R5
     - A FLUSH of 256 cells with drops ahead of DRR, each taking an egress
       slot, left another stream of the slice unserved for about 2,000
       cycles.
     - serious
     - Drops take no egress slot, alternate with DRR picks and depart
       through the credit account.
     - ``test=events``, pipeline model (no DRR wait of two cycles)
   * - R6
     - A flipped bit points stream 5's list into stream 9's cells, and a
       FLUSH or RESUME then frees or sends stream 9's cells.
     - serious
     - Parity error marks the stream broken until ``rst_n``, FLUSH and
       RESUME are ignored for it, parity checked only on entries the loop
       uses.
     - ECO runs on the patched sources: ``test=parity_isolation`` (the R6
       case through the DRR lane, the drop lane and the pick),
       ``test=parity_traffic``, ``test=parity_unused``,
       ``test=parity_bits``
   * - R7
     - Stream A (quantum 2, ``a1`` to ``a4``) and B (``b1``): when DRR
       returns to A its head flop still holds ``a2``, which is sent and
       freed twice.
     - minor
     - Prefetched head forwarded from the next-pointer word and its
       registered copy.
     - ``test=aba`` (order ``a1 a2 b1 a3 a4``), pipeline model
   * - R8
     - The top's units add up to about 20,000 cells with the larger output
       FIFO, against an estimate of 16,000.
     - minor
     - Estimate stated as 16,000 to 20,000. Synthesis reports cells per
       unit.
     - synthesis runs (runs/)
   * - S1
     - Idle streams keep their lent credits, so the pool stays dry and the
       active streams fall back to their reserve of 4.
     - serious
     - Credit-return port, and the sender returns every credit above 4 of a
       stream with no cell waiting.
     - ``test=credit_return``, message model
   * - S2
     - Credits advertised while the sender is still in reset are lost, and
       those streams can never send.
     - serious
     - Advertisement starts 64 cycles after release, and the sender must be
       out of reset by then (interface rule).
     - ``test=late_sender``, message model
   * - S3
     - Faulted cells fill one bank and halve the rate of the healthy
       tenants of the slice.
     - serious
     - A faulted stream's cell goes to the emptier bank.
     - ``test=bank_full``
   * - S4
     - Cells already dequeued leave after a FAULT or FLUSH without notice.
     - serious
     - The queue ends at dequeue, the specification bounds these cells
       (21), and the write engine must take them without waiting for
       RESUME.
     - ``test=events``, message model
   * - M1
     - A credit return that overtakes a cell of its stream arrives after
       the cell's departure sent its credit to the pool. The return is
       refused and the stream loses a credit for good.
     - serious
     - Returns travel with the cells through the same registers, so the
       slice counts them in the order sent.
     - message model, ``test=credit_return``
   * - M2
     - A FLUSH that counts the cell served in the same cycle, or the cell
       waiting in the pick register, makes the drop lane walk past the end
       of the list.
     - serious
     - The flush count leaves both out, and both cells leave normally.
     - pipeline model, ``test=events``
   * - M3
     - An enqueue to a stream that has just become empty meets the head
       refresh left over from its last served cell. If the refresh wins, the
       loop serves a cell of another list.
     - serious
     - The enqueue's head write wins.
     - pipeline model, ``test=aba``
   * - M4
     - A write engine that holds a faulted stream's cells until RESUME stops
       every stream once no RESUME comes.
     - serious
     - Interface rule (S4).
     - message model
   * - F1
     - Without a register near the north pins, ``flt_*`` would run about
       408 um to a column register after its 550 ps input delay, which
       leaves no margin in 0.42 ns.
     - serious
     - None needed in the design: ``flt_*`` is registered at the north
       edge above the middle channel and reaches the column registers a
       cycle later. The specification now says so.
     - sign-off slack of the routed top, ``func`` at SS
   * - F2
     - The core of 198.9 x 161.7 um starts at 56.3% (56.4% in whole rows),
       not exactly 56%.
     - minor
     - The flow holds the starting utilization within one point of 56%.
       The height is the 2.16 um step at which the macros end 1.04 um
       below the far edge.
     - ``check-targets``, ``slice-check``
   * - F3
     - Scan flops are larger than plain flops, so a utilization counted
       after scan insertion is at least 1.3 points higher.
     - minor
     - The starting utilization counts the synthesized netlist at the
       floorplan, before the scan swap. Scan, taps and repair may then
       add up to ten points, which the placement check bounds at 66%.
     - ``slice-check``
   * - F4
     - On the 385.6 um die the two 50 um bump arrays no longer have the
       same number of rows, so one rail has fewer bumps.
     - minor
     - The specification gives the bump count of each rail, and the top's
       IR drop is checked on both rails.
     - sign-off ``ir`` of the top
   * - F5
     - Slice columns at x = 5, 215, 425 and 635 um put every slice pin
       8 nm off the top's M5 tracks.
     - minor
     - Columns start on a multiple of the M5 pitch (4.992 um) and step by
       210 um, a whole number of pitches.
     - top floorplan, router with 0 violations

The models found no fault in the plan as written after these fixes. They
were each seen to fail on a known bug: without the next-pointer bypass,
without the head forward, with drops served ahead of DRR, without the egress
slot check, with lending above the cap and with an advertisement that does
not wait for the sender.
