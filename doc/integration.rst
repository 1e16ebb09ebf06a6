=================================
Laxfield-VOQ integration notes
=================================

Laxfield-VOQ is delivered as one hard block, ``voq_top``, which contains
eight instances of the hardened slice ``voq_slice``. The chip sees only
``voq_top``. These notes give what chip integration needs: the views and
where make puts them, the pins, supplies and bumps, the clocks and their
insertion delays, the resets, the port budgets and the known limits. Each
figure names the run that gave it. The runs are recorded in runs/, and the
README says what is signed off.

Views
=====

``make views`` builds the hand-off views of the design with the parity ECO
from a clean checkout and gathers them under ``build/handoff``, which is not
part of the repository. The slice's views are those of the hardened
partition, for a chip that times or checks inside ``voq_top``.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - View
     - ``build/handoff/voq_top``
     - ``build/handoff/voq_slice``
   * - GDS
     - voq_top.gds (slices merged in)
     - voq_slice.gds
   * - LEF abstract
     - voq_top.lef
     - voq_slice.lef
   * - Liberty, SS, TT and FF
     - voq_top_SS.lib, voq_top_TT.lib, voq_top_FF.lib
     - voq_slice_SS.lib, voq_slice_TT.lib, voq_slice_FF.lib
   * - netlist
     - voq_top.v (slices as instances of ``voq_slice``)
     - voq_slice.v
   * - SPEF
     - voq_top.spef (the top's own nets)
     - voq_slice_SS.spef, voq_slice_TT.spef, voq_slice_FF.spef
   * - SDC by mode
     - sdc/voq_top_func.sdc, sdc/voq_top_shift.sdc
     - sdc/voq_slice_common.sdc, sdc/voq_slice_func.sdc, sdc/voq_slice_shift.sdc

Each Liberty view is written in a session that holds only its own corner,
from the constraints without ``set_driving_cell``, so that no arc carries the
port driver. The kit's SRAM and register-file macros inside the slice are
empty cells in the GDS (``fakeram_*``, ``fakeregfile_*``), since the kit
ships no layout for them. The chip's merge must bring their layouts. The
views of the frozen design, without the ECO, stay in ``build/slice/views``,
``build/slice/final``, ``build/top/views`` and ``build/top/final``.

Pins and sides
==============

The block is a rectangle of 840 x 385.6 um, and no pin moves in the ECO.
Signal pins are 0.5 um deep on the die edge, on M4 and M6 on the west and
east edges and on M5 on the north and south edges. The table gives each
port's span along its edge (y on the west and east edges, x on the north and
south edges). It is written by ``scripts/pin_table.py`` from the final DEF of
the top in run make-signoff-2.

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Direction
     - Edge
     - Layer
     - From (um)
     - To (um)
   * - ``clk``
     - 1
     - input
     - west
     - M6
     - 192.720
     - 192.720
   * - ``crd_ret_stream``
     - 9
     - input
     - west
     - M4, M6
     - 192.464
     - 192.976
   * - ``crd_ret_valid``
     - 1
     - input
     - west
     - M4
     - 192.444
     - 192.444
   * - ``crd_stream``
     - 9
     - output
     - west
     - M4, M6
     - 175.068
     - 183.120
   * - ``crd_valid``
     - 1
     - output
     - west
     - M4
     - 182.412
     - 182.412
   * - ``flt_event``
     - 2
     - input
     - north
     - M5
     - 415.980
     - 416.028
   * - ``flt_stream``
     - 9
     - input
     - north
     - M5
     - 415.644
     - 416.172
   * - ``flt_valid``
     - 1
     - input
     - north
     - M5
     - 416.220
     - 416.220
   * - ``in_data``
     - 512
     - input
     - west
     - M4, M6
     - 168.784
     - 216.780
   * - ``in_desc``
     - 64
     - input
     - west
     - M4, M6
     - 191.724
     - 216.828
   * - ``in_stream``
     - 9
     - input
     - west
     - M4, M6
     - 195.984
     - 216.732
   * - ``in_valid``
     - 1
     - input
     - west
     - M4
     - 201.516
     - 201.516
   * - ``out_data``
     - 512
     - output
     - east
     - M4, M6
     - 171.660
     - 215.004
   * - ``out_desc``
     - 64
     - output
     - east
     - M4, M6
     - 173.148
     - 214.572
   * - ``out_ready``
     - 1
     - input
     - east
     - M6
     - 182.864
     - 182.864
   * - ``out_stream``
     - 9
     - output
     - east
     - M4, M6
     - 172.908
     - 209.100
   * - ``out_valid``
     - 1
     - output
     - east
     - M6
     - 183.248
     - 183.248
   * - ``ring_clk``
     - 1
     - input
     - south
     - M5
     - 415.932
     - 415.932
   * - ``ring_in_data``
     - 8
     - input
     - south
     - M5
     - 415.500
     - 415.836
   * - ``ring_in_sof``
     - 1
     - input
     - south
     - M5
     - 415.884
     - 415.884
   * - ``ring_out_data``
     - 8
     - output
     - south
     - M5
     - 424.140
     - 424.476
   * - ``ring_out_sof``
     - 1
     - output
     - south
     - M5
     - 424.092
     - 424.092
   * - ``ring_rst_n``
     - 1
     - input
     - south
     - M5
     - 421.212
     - 421.212
   * - ``rst_n``
     - 1
     - input
     - west
     - M4
     - 186.636
     - 186.636
   * - ``scan_en``
     - 1
     - input
     - south
     - M5
     - 424.044
     - 424.044
   * - ``scan_in``
     - 8
     - input
     - south
     - M5
     - 205.500
     - 634.476
   * - ``scan_out``
     - 8
     - output
     - south
     - M5
     - 214.236
     - 625.740
   * - ``test_mode``
     - 1
     - input
     - south
     - M5
     - 421.836
     - 421.836

The eight ``scan_in`` and ``scan_out`` pins are spread along the south edge
(x = 205.5 to 634.5 um). The ingress and credit pins lie on the west edge
along the spine (y = 167.8 to 217.8 um), the egress pins on the east edge
along the spine, and the fault sideband and ring pins above and below the
middle channel (x = 415 to 425 um).

Supplies and bumps
==================

``VDD`` (0.63 to 0.77 V, as the corners) and ``VSS`` are the only supplies.
The block's grid ends on M9, and M8 and M9 carry nothing but power. The block
is fed at bumps on a 50 um array over the whole die, VDD on the array centred
on the die and VSS on the same array moved by 25 um in x and in y, with a
16 um pad each. Under every pad five M9 straps of its own net, 3 um apart,
take the current. The list of sources that sign-off uses is
``flow/top/voq_top_bumps.toml``, which the top's grid stage writes. A chip
that feeds the block otherwise must keep its own drop within the share that
the block leaves it. The block takes 1% inside each slice and 2% in its top
grid of the 3% limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - Run
   * - static IR drop, workload, worst rail
     - 0.41%
     - 1.35% (the slices drawn as their own current)
     - make-signoff-3, sign-off ir of the ECO'd design
   * - power, workload at TT
     - 65.6 mW
     - 545.4 mW, the eight slices included
     - make-signoff-3, sign-off power of the ECO'd design

Power and drop are estimates, because the kit's macro views are typical only
and their power is only what Liberty states.

Clocks and insertion delays
===========================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Provide
   * - ``clk``
     - 1.0 GHz, the same clock as the sender and the write engine
   * - ``ring_clk``
     - 200 MHz, any phase, asynchronous to ``clk``
   * - ``test_mode``, ``scan_en``
     - 0 in functional mode, 1 in scan shift with both clocks at 100 MHz

The insertion delay is the clock's latency from the block's pin to the clock
pins of registers and macros, both levels together, with 5% OCV (the earliest
pin with the early derate, the latest with the late one). The figures come
from the flat timing of the routed layouts of run make-signoff-2, in the
functional mode, reported by ``make flat-timing``.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` earliest (ps)
     - ``clk`` latest (ps)
     - ``ring_clk`` earliest (ps)
     - ``ring_clk`` latest (ps)
   * - SS
     - 626.5
     - 823.7
     - 521.2
     - 718.0
   * - TT
     - 476.3
     - 627.1
     - 385.1
     - 524.7
   * - FF
     - 390.2
     - 514.8
     - 308.4
     - 416.5

The ECO'd layouts of run make-signoff-3 give the same SS and FF figures within
0.1 ps. Their TT figures were not measured.

The earliest ``clk`` pin is a payload macro's clock pin inside a slice and the
latest an output FIFO register at the east edge. For ``ring_clk`` the earliest
is a ring input register of the top at the south edge and the latest a ring
node register inside a slice.

The port budgets below count from the mean arrival at the block's port
registers, so the chip's launching and capturing registers must see the
clock edge that the block's registers see: the chip's tree must reach them
later by the block's insertion delay. Sign-off's figures for that mean
arrival at the top are 735.8 ps at SS, 557.9 ps at TT and 456.3 ps at FF for ``clk``, and 613.3 ps, 453.7 ps and 363.8 ps for ``ring_clk`` (run make-signoff-2).

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Provide
   * - ``rst_n``
     - low for at least 8 ``clk`` cycles, shared with the sender
   * - ``ring_rst_n``
     - low for at least 4 ``ring_clk`` cycles (20 ns)

Both resets are asserted asynchronously and released through two-flop
synchronizers inside the block, so they need no timing at the chip level.
They may be asserted at any time, together or alone and in any order, and
no order of release is required. While ``rst_n`` is low and for two cycles
after it rises, the block ignores ``in_valid`` and ``crd_ret_valid`` and
drives ``out_valid`` and ``crd_valid`` low. The sender must be out of reset
before the block's first credit, 64 cycles after ``rst_n`` rises. The
lengths and the behaviour in each case are in the Laxfield-VOQ
specification, section Resets.

Port budgets
============

Each port is registered inside the block, and its budget is the external
delay of the neighbour at the slow corner. The minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Neighbour
   * - ``in_*``, ``crd_ret_*`` (inputs), ``crd_valid``, ``crd_stream`` (outputs)
     - ``clk``
     - 400 ps
     - receive DMA pipeline
   * - ``out_*`` (outputs), ``out_ready`` (input)
     - ``clk``
     - 450 ps
     - PCIe write engine
   * - ``flt_*``
     - ``clk``
     - 550 ps
     - translation unit across the die
   * - ``ring_*``
     - ``ring_clk``
     - 2.0 ns
     - ring neighbour
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``clk``
     - 300 ps
     - test controller

The slice's own budget, one set for all eight placements, is in the
specification (section Slice port budget) and in the slice's SDC, which
``build/handoff/voq_slice/sdc`` holds.

Neighbours
==========

The sender (receive DMA pipeline) must send a cell only with a credit,
return every credit above 4 of a stream that has no cell waiting, and leave
reset before the block's first credit, 64 cycles after ``rst_n`` rises. The
write engine must take every cell the block offers, including up to 21 cells
of a stream that arrive after a FAULT or FLUSH of that stream, without
waiting for a RESUME. The full rules are in the Laxfield-VOQ interface,
section Sender obligations.

Known limits
============

The design is not signed off, and these limits stand (the rows of
signoff/pending, and the README says what is open):

* Sign-off's DRC of the top draws no pins for the kit's macros inside the
  slices, so each via landing on their M4 supply pins breaks M4.W.3 there
  (24,854 markers in runs make-signoff-2, make-signoff-3 and
  make-signoff-4). The slice's own run, with the pins drawn, is clean.
  Every marker lies on such a pin (``make check-drc-macro-pins``). The
  chip's merge, with the memories' real layouts, must check these landings
  again.
* The figures in these notes are those of release 1.0 (runs make-signoff-2
  to make-signoff-4). The flow has since added rows up the south middle
  channel, a delay tap on the top's ring output registers and a wider
  spacing for the ``flt_*`` nets, which change the top's layout and its
  ``ring_clk`` insertion delays. That layout has been checked only in parts
  (run make-signoff-5), and the views that ``make views`` now builds are not
  those of release 1.0.
* The kit's SRAM and register-file views are typical only. Timing through
  them carries a 10% derate, and the dequeue loop's slack, the power and the
  IR drop are estimates.
* The parity ECO'd slice gives SIGNOFF PASS (run make-signoff-4), and the
  ECO'd top is open only on the M4.W.3 row above and, at release 1.0, on
  the placement row that the channel rows have since closed.
* ``STREAMS`` is 48, so 48 of the 64 local stream numbers name a stream. A
  cell of an unknown stream is dropped and sets status bit 1, as the
  interface states.
