Top: ECO stage after routing, scan enable tree and port buffers
===============================================================

The first routed top (T4) failed sign-off's ``slack`` on hold at FF and ``electrical`` on the
``scan_en`` slew and a missing port buffer::

  FAIL  electrical   10 of 13 items passed
          fail slew/func/SS: 97 pins over; worst u_output_fifo.stored[3]$_SDFFE_PP0P_/SE 0.3566 ns (at most 0.32)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

On the taller die (T5 before the changes) hold at FF read -9.6 ps on 185 endpoints, and
``scan_out[4]`` -38.4 ps in shift.

Causes. ``scan_en`` and ``test_mode`` are held by case analysis in the functional SDC, and under
it the timer put about 55 ps of slew on nets that really have 369 ps, so placement repair never
buffered them. ``buffer_ports`` skipped ``ring_rst_n`` because it drives the reset bypass cell,
which the flow keeps untouched. Hold was repaired before routing only, and in the functional
mode only, so scan hops and port paths that routing lengthened or shortened stayed open.

Fixes. Placement and tree repair free the two test ports from case analysis around
``repair_design``, and every non-clock input that does not end on a single buffer gets one by
``insert_buffer``. Global routing repairs hold in both modes. A new stage (``5_3_eco``) on the
routed database loads both modes at SS and FF, upsizes clock buffers whose nets reach 50 ps at
SS, repairs slew, setup and hold, legalizes only new and resized cells, and reroutes only the
touched nets (0 router markers). The tree is built with 50 um between buffers.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off --only slack,electrical,clocks)
     - before
     - after
   * - setup, func SS
     - +48.6 ps
     - +11.6 ps
   * - hold, func FF
     - -9.6 ps (185 endpoints)
     - +2.3 ps
   * - hold, shift FF
     - -38.4 ps (``scan_out[4]``)
     - +2.3 ps
   * - slew at SS
     - 56 SE pins, worst 0.346 ns
     - none
   * - port buffers
     - ``ring_rst_n`` has none
     - pass
   * - top clock-tree pins at SS (check-clock-slew)
     - up to 131 ps
     - 60.6 ps (one pin), 174.6 ps at the ``ring_clk`` port pin

Setup lost 37 ps. The worst path is ``flt_valid`` into the north edge register: the input runs
about 163 um down the middle channel, and the new tree clocks those registers about 100 ps
before the mean arrival that the port budget counts from. It is met. The ``ring_clk`` pin on the
south edge is about 163 um of wire from the first row and stays over the 60 ps of our own
clock-slew check (signoff/pending, ``clock_slew``). Hold at FF has 2.3 ps left after one ECO
round.
