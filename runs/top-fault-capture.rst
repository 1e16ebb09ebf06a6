Top: fault capture registers and the hold cells on port paths
=============================================================

Flat timing F2 closed setup with +13.9 ps on ``flt_valid`` into the north-edge fault register.
The record said that this register was clocked 109 ps before the mean arrival that the port
budget counts from. Read again on the routed top of 606fb6b, the registers sat 4.5 ps ahead of
the mean (712.6 ps against 717.1 ps at SS) and 12.5 ps ahead of the reference register. The other
97 ps is the 5% derate on two clock paths of about 700 ps, which the timer takes on both sides of
a port path: the launch is an input delay tied to a reference pin, so the common part of the tree
gets no credit (0.0 ps on these paths against 36 to 38 ps on paths between registers). A later
clock tap cannot win that back.

Placement. The 25 cells fed from the ``flt_*`` ports, 12 of them registers, are held to the top
seven rows of the spine under the channel below the ``flt_*`` pins, found from the pins' places.
The clock tree stage also measures the registers' clock against the mean arrival and adds a delay
tap if they come more than 10 ps early. It added none here. A trial with one tap (36 ps past the
mean at SS) made the short enable paths from ``flt_valid`` fail hold at FF, and their hold cells
cost more setup at SS than the later edge gained (+29.5 ps against +45.8 ps), so the tap never
goes past the mean.

.. list-table:: Trials on the slice views of 606fb6b (trial builds base, mean and after)
   :header-rows: 1

   * - Figure
     - 606fb6b
     - region, no tap
     - region, one tap
   * - top, fault paths, setup at SS
     - +12.8 ps
     - +45.8 ps
     - +29.5 ps
   * - flat, fault paths, setup at SS
     - +13.9 ps
     - +44.7 ps
     - +29.5 ps
   * - flat, fault paths, hold at FF
     - +17.9 ps
     - +18.4 ps
     - +17.4 ps
   * - fault registers against the mean, SS
     - -4.5 ps
     - +12 ps
     - +36 ps

Hold cells. With the scan reorder and the ring clock pocket in the same flow, the integration
build of 4de39db ended at -6.2 ps of setup at SS on the same paths::

     1   23.9  144.2   51.8 1383.8 v flt_valid (in)
     1    0.7   17.9   65.4 1449.2 v load_slew26615/Y (BUFx3_ASAP7_75t_SL)
     1    1.4   16.8   43.4 1492.6 v hold29527/Y (BUFx4_ASAP7_75t_R)
    ...
     1    0.6   11.2   27.0 1615.4 ^ hold29739/Y (BUFx2_ASAP7_75t_R)
                              -6.2   slack (VIOLATED)

Hold at FF needs these paths to be long, since the minimum input delay is 0 at the mean arrival
and the capture edge comes late by the same derate, and the RVT hold buffers that did it took
about 100 ps at SS. Every hold repair of the top now uses SLVT buffers only, whose delay grows
least from FF to SS. The same change turned off the router's crosstalk repair behind the global
route (see top-scan-reorder.rst).

.. list-table:: Flow's final timing (build folders intbuild and vbbuild)
   :header-rows: 1

   * - Flow
     - setup at SS
     - hold at FF
     - slew buffers
   * - 4de39db (RVT hold cells, crosstalk repair), new slice
     - -6.2 ps
     - +4.8 ps
     - 6,388
   * - SLVT hold cells, crosstalk repair, new slice
     - +14.6 ps
     - +4.6 ps
     - 5,182
   * - SLVT hold cells, no crosstalk repair, slice of 606fb6b
     - +20.9 ps
     - +6.4 ps
     - 829

The sign-off and flat timing figures of the committed flow are in make-signoff-1.rst.
