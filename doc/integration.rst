=================================
Laxfield-VOQ integration notes
=================================

Laxfield-VOQ is delivered as one hard block, ``voq_top``, which contains
eight instances of the hardened slice ``voq_slice``. The chip sees only
``voq_top``. These notes list what the chip team receives, what it must
provide and where the figures still rest on estimates. Measured figures are
in the README and runs/.

Views
=====

Every view is built by make from a clean checkout into build/, which is not
part of the repository.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - View
     - Slice (``make slice-gds``, ``make slice-views``)
     - Top
   * - GDS
     - build/slice/final/voq_slice.gds
     - build/top/final/voq_top.gds (``make top-gds``, slice merged in)
   * - LEF abstract
     - build/slice/views/voq_slice.lef
     - planned with the top's hand-off views (``make views``)
   * - Liberty, SS, TT and FF
     - build/slice/views/voq_slice_{SS,TT,FF}.lib
     - planned with ``make views``
   * - netlist
     - build/slice/views/voq_slice.v
     - planned with ``make views``
   * - SPEF per corner
     - build/slice/views/voq_slice_{SS,TT,FF}.spef
     - planned with ``make views``
   * - SDC by mode
     - build/slice/views/sdc/ (func and shift)
     - constraints/voq_top_func.sdc and voq_top_shift.sdc

Placement
=========

The block is a rectangle of 840 x 385.6 um. Ingress and credit pins are on the
west edge at the spine (y = 167.8 to 217.8 um), egress pins on the east edge at
the spine, ``flt_*`` on the north edge above the middle channel, and the
ring, ``ring_clk``, ``ring_rst_n`` and test pins on the south edge. The block
routes signals up to M7. M8 and M9 carry its power grid, and supply comes
from bumps on a 50 um array over the whole block (VSS offset by 25 um in x
and y). The chip's grid must keep its own static drop within the share that
the block leaves it: the block uses 1% inside each slice and 2% in its top
grid of the 3% limit, measured from the bumps.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Provide
   * - ``clk``
     - 1.0 GHz, the same clock as the sender and the write engine
   * - ``ring_clk``
     - 200 MHz, any phase, asynchronous to ``clk``
   * - ``rst_n``
     - low for at least 8 ``clk`` cycles, shared with the sender
   * - ``ring_rst_n``
     - low for at least 4 ``ring_clk`` cycles
   * - ``test_mode``, ``scan_en``
     - 0 in functional mode, 1 in scan shift with both clocks at 100 MHz

Both resets may be asserted at any time, together or alone. The block's
behaviour in each case is in the Laxfield-VOQ specification, section Resets.

Neighbours
==========

The sender (receive DMA pipeline) must send a cell only with a credit,
return every credit above 4 of a stream that has no cell waiting, and leave
reset before the block's first credit, 64 cycles after ``rst_n`` rises. The
write engine must take every cell the block offers, including up to 21 cells
of a stream that arrive after a FAULT or FLUSH of that stream, without
waiting for a RESUME. The full rules are in the Laxfield-VOQ interface,
section Sender obligations. Port timing assumes registered neighbours:
ingress and credits 400 ps, egress 450 ps, fault sideband 550 ps and ring
2.0 ns of external delay.

Estimates
=========

The kit's SRAM and regfile views are typical only, so the slice's timing
through its macros, the dequeue loop's slack and the macro power used for
IR drop are estimates with a 10% derate. Cell counts and the top's area are
estimates until the final runs in runs/. ``STREAMS`` may still change
between 48 and 80, which changes the width of the local stream field but no
port of ``voq_top`` at 48 or 64.
