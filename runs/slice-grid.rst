Slice power grid and the V1 corner rule
=======================================

The first whole sign-off of the slice (W1) failed ``ir`` and ``drc``::

  fail drop/VDD: 4.6539 % (at most 1), 32.6 mV at hold14073 (56.943, 42.93)
  fail drop/VSS: 4.5139 % (at most 1), 31.6 mV at macro_clkbuf_10 (57.294, 43.2)
  fail rule/V1.S.3: 18 of 'Min. corner-to-corner spacing between two V1 instances ...'

IR drop. The worst point sat on an M1 rail at x = 56.75 um, to the right of free list 0. Rows
there stop at the macro's halo, and the nearest M5 strap (x = 56.17 um) lay inside the halo, so
these rails were fed from one end only, 10.2 um away. The voltage map showed 44 uA running the
whole length of one such rail to a large clock buffer at its far end, and the kit's M1 rail has
about 70 ohm/um, which alone costs about 31 mV. Once that was mended, clock buffers halfway
between straps lost 3 to 4 mV on M1, and the register files (about 8 mA each) reached M6 through
a few 2-cut V5 vias on one M5 strap, which cost 23 to 31 mV at their pins.

The grid now has M2 followpins joined to the M1 rails by one V1 cut every 0.54 um, which brings
the rails from about 70 to about 28 ohm/um. A full row of cuts would break the corner rule below
(15,915 conflicts), so the cuts are spread. M5 straps stand at 5.4 um instead of 10.8 um, an
extra strap pair stands just inside every row end at a macro, and the register files and SRAMs
have macro grids of M5 straps (0.312 um at 1.08 um and 0.216 um at 2.16 um) joined to their M4
pins and to M6. The M6 straps, the slice's supply pins, are unchanged.

V1.S.3. The 30 nm corner-to-corner rule of V1 is in the deck but not in the technology LEF, so
the router kept only its 18 nm cut spacing and put signal V1s on cell pins diagonal to the
grid's V1 cuts (typically 9 nm by 27 nm apart). An own scan of the whole die found 253 such pairs;
the deck samples windows and saw 18. Detailed routing now runs with a V1 blockage 12 nm larger
than every supply V1 cut (104,141 of them), removed before the database is written. The router
prints DRT-9916 for each supply cut inside its own blockage; these are not violations.

The grid cost hold at FF 1.05 ps on two endpoints into a descriptor RAM whose clock pin is reached
over a 45 um macro clock wire, so the slice's hold margin went from 10 to 15 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - W1 (R4)
     - R6 and W2
   * - IR drop VDD, VSS (sign-off)
     - 4.65%, 4.51%
     - 0.418%, 0.385%
   * - V1.S.3 markers (deck)
     - 18
     - 0 (two window samples, and W2)
   * - V1.S.3 pairs on the whole die (own scan)
     - 253
     - 0
   * - setup, hold at FF (sign-off)
     - +44.8 ps, +0.2 ps
     - +38.5 ps, +2.1 ps
   * - dequeue loop at SS
     - +323.9 ps
     - +411.1 ps
   * - wire length
     - 390,845 um
     - 383,105 um

The V1 keep-outs exist only inside the detailed routing stage, so an ECO that reroutes the
slice must set them again.
