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
the ECO'd top in run make-signoff-9. The pin placer follows the top's placement,
so against release 1.1 (run make-signoff-8) the clock pockets of the slices
and the ring trunk's repeater moved pins by up to 13.0 um along their edge
(``out_stream``), and three single-bit pins changed from M4 to M6
(``clk``, ``in_valid``, ``out_ready``).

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
     - 192.976
     - 192.976
   * - ``crd_ret_stream``
     - 9
     - input
     - west
     - M4, M6
     - 190.380
     - 190.608
   * - ``crd_ret_valid``
     - 1
     - input
     - west
     - M4
     - 190.620
     - 190.620
   * - ``crd_stream``
     - 9
     - output
     - west
     - M4, M6
     - 174.972
     - 182.844
   * - ``crd_valid``
     - 1
     - output
     - west
     - M6
     - 182.544
     - 182.544
   * - ``flt_event``
     - 2
     - input
     - north
     - M5
     - 421.404
     - 421.452
   * - ``flt_stream``
     - 9
     - input
     - north
     - M5
     - 421.212
     - 421.692
   * - ``flt_valid``
     - 1
     - input
     - north
     - M5
     - 421.740
     - 421.740
   * - ``in_data``
     - 512
     - input
     - west
     - M4, M6
     - 168.924
     - 216.444
   * - ``in_desc``
     - 64
     - input
     - west
     - M4, M6
     - 193.548
     - 216.636
   * - ``in_stream``
     - 9
     - input
     - west
     - M4, M6
     - 198.492
     - 216.492
   * - ``in_valid``
     - 1
     - input
     - west
     - M6
     - 200.912
     - 200.912
   * - ``out_data``
     - 512
     - output
     - east
     - M4, M6
     - 171.324
     - 216.252
   * - ``out_desc``
     - 64
     - output
     - east
     - M4, M6
     - 171.276
     - 216.080
   * - ``out_ready``
     - 1
     - input
     - east
     - M6
     - 181.200
     - 181.200
   * - ``out_stream``
     - 9
     - output
     - east
     - M4, M6
     - 174.156
     - 199.980
   * - ``out_valid``
     - 1
     - output
     - east
     - M4
     - 180.924
     - 180.924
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
     - 421.500
     - 421.500
   * - ``rst_n``
     - 1
     - input
     - west
     - M4
     - 186.588
     - 186.588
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
     - 422.220
     - 422.220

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
     - 0.83%
     - 1.35% (the slices drawn as their own current)
     - make-signoff-9, sign-off ir of the ECO'd design
   * - power, workload at TT
     - 65.7 mW
     - 546.7 mW, the eight slices included
     - make-signoff-9, sign-off power of the ECO'd design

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
     - 200 MHz, any period from 4 to 6 ns, any phase, asynchronous to
       ``clk``; the constraints time it at 5.0 ns
   * - ``test_mode``, ``scan_en``
     - 0 in functional mode, 1 in scan shift with both clocks at 100 MHz

The insertion delay is the clock's latency from the block's pin to the clock
pins of registers and macros, both levels together, with 5% OCV (the earliest
pin with the early derate, the latest with the late one), on the rising edge.
The figures come from the flat timing of the routed layouts of run
make-signoff-9, in the functional mode, reported by ``make flat-timing`` (SS
and FF in the run, TT by the same target with ``FLAT_CORNERS=TT`` on its
build).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` earliest (ps)
     - ``clk`` latest (ps)
     - ``ring_clk`` earliest (ps)
     - ``ring_clk`` latest (ps)
   * - SS
     - 594.4
     - 758.3
     - 559.9
     - 668.4
   * - TT
     - 449.2
     - 585.3
     - 411.1
     - 489.0
   * - FF
     - 367.2
     - 487.1
     - 326.6
     - 391.5

The ECO'd layouts of the same run give the same SS and FF figures; their TT
figures were not measured.

The earliest ``clk`` pin is a register of the egress chain in the spine and
the latest an output FIFO register at the east edge. For ``ring_clk`` the
earliest is a scan lockup latch of the top, and the latest the top's ring
output register at SS and a ring node register inside a slice at TT and FF.

The port budgets below count from the mean arrival at the block's port
registers, so the chip's launching and capturing registers must see the
clock edge that the block's registers see: the chip's tree must reach them
later by the block's insertion delay. Sign-off's figures for that mean
arrival at the top are 677.6 ps at SS, 518.9 ps at TT and 428.8 ps at FF for
``clk``, and 618.2 ps, 454.1 ps and 361.5 ps for ``ring_clk`` (run
make-signoff-9, the frozen and the ECO'd top alike).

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
no order of release is required. The windows that follow hold for any phase
of the release and for the port delays that the constraints allow (1 ns for
``rst_n``, 5 ns for ``ring_rst_n``). From the first ``clk`` edge after
``rst_n`` falls, the block drives ``out_valid`` and ``crd_valid`` low, and
while ``rst_n`` is low and for up to four cycles after it rises, it ignores
``in_valid``, ``crd_ret_valid`` and ``flt_valid``. A ring access to a slice
is accepted from a frame whose byte 0 reaches its node at the fourth
``ring_clk`` edge after ``rst_n`` rises. The first frame after a ring reset
starts in the fifth ``ring_clk`` cycle after ``ring_rst_n`` rises or later,
and ``ring_out_data`` and ``ring_out_sof`` are 0 from the first ``ring_clk``
edge after ``ring_rst_n`` falls until up to four cycles after it rises. The
sender must be out of reset before the block's first credit, which comes no
earlier than 64 cycles after ``rst_n`` rises. The lengths and the behaviour
in each case are in the Laxfield-VOQ specification, section Resets.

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
reset before the block's first credit, no earlier than 64 cycles after
``rst_n`` rises. The
write engine must take every cell the block offers, including up to 21 cells
of a stream that arrive after a FAULT or FLUSH of that stream, without
waiting for a RESUME. The full rules are in the Laxfield-VOQ interface,
section Sender obligations.

Known limits
============

Each level gives SIGNOFF PASS, frozen and with the parity ECO, in one
``make signoff`` on a clean checkout (run make-signoff-9), and these limits
stand:

* The kit's SRAM and register-file views are typical only. Timing through
  them carries a 10% derate, and the dequeue loop's slack, the power and the
  IR drop are estimates.
* The kit's macros are empty cells in the GDS. Each V4 landing of the slice
  grid on their M4 supply pins is 0.072 um tall and centred in the kit LEF's
  0.096 um pin, so that it is clean with the pin and without it. The chip's
  merge, with the memories' real layouts, must check these landings against
  the real pins.
* Sign-off's DRC reads a sample of each layout's windows: 656 of 3,276 at
  the top and 68 of 340 in a slice (run make-signoff-9). The rest of the die
  was not read by it, and is left to the chip's DRC.
* Release 1.1 breaks the 60 ps clock path slew limit at the payload macros'
  clock pins (up to 126.0 ps at SS) and at the top's ring clock trunk
  (80.6 ps), on the extraction that sign-off's timing reads. The views of
  the current design meet it, and their pins and timing differ from release
  1.1's (see Pins and sides).
* ``STREAMS`` is 48, so 48 of the 64 local stream numbers name a stream. A
  cell of an unknown stream is dropped and sets status bit 1, as the
  interface states.
* Faulted streams keep their cells and their lent credits until a RESUME or
  FLUSH. Streams that fault at the cap can hold a slice's whole pool; a
  healthy stream of that slice then runs on its reserve of 4, at about 0.36
  cells per cycle, while the other slices keep line rate (specification,
  section Faults and flush).
