Clock slew on the sign-off extraction: clock pockets and a ring trunk repeater
==============================================================================

The layouts of ``f16d633`` break the 60 ps clock path limit of both levels' constraints, although
our clock slew check passed them in every run up to make-signoff-8 and sign-off 1.6d's electrical
check does not judge that limit. A payload macro's clock pin read up to 126.0 ps at SS, and the
first delay buffer on the top's ring clock trunk 80.6 ps.

Cause
-----

Both places are long clock wires drawn on a wide non-default rule. A payload macro has its clock pin
at the top of the macro, so the macro clock buffer at the macro's foot drove 42 or 84 um of M5 up
the pair channel at five times the default width. The top's ``ring_clk`` port buffer in the south
pocket drove the whole trunk of about 166 um to the spine, on M5 and M7 at five times the width.

Our check read the router's own extraction, which gives such a wire its drawn width. Sign-off's
timing reads the open extractor's, which gives it the layer's default resistance per um. On the same
DEF the two differ by a factor of 3.7 in resistance on these nets::

  net                                   router's extraction     open extractor
  macro_clknet_1 (foot buffer to pin)   524 ohm, 17.2 fF        1,959 ohm, 9.3 fF
  ring trunk, pocket to delay buffer    606 ohm, 34.4 fF        2,367 ohm, 19.8 fF

The check
---------

``make check-clock-slew`` now extracts each level's final DEF with the open extractor, with the
kit's via resistance, and judges every corner and mode on that. Its extraction of the slice equals
sign-off's parasitics on the nets compared (``clk``, ``macro_clknet_0`` and ``_1``). On the
layouts of ``f16d633`` it fails::

  FAIL  voq_slice func SS  worst clock slew 126.0 ps at u_bank1.u_lane1.g_w128.u_ram/clk, 9 pins over 60 ps, ...
  FAIL  voq_slice func TT  worst clock slew 120.3 ps at u_bank1.u_lane1.g_w128.u_ram/clk, 8 pins over 60 ps, ...
  FAIL  voq_slice func FF  worst clock slew 117.2 ps at u_bank1.u_lane1.g_w128.u_ram/clk, 8 pins over 60 ps, ...
  FAIL  voq_top func SS  worst clock slew 80.6 ps at ring_delay15999/A, 1 pins over 60 ps, ...
  FAIL  voq_top func TT  worst clock slew 76.2 ps at ring_delay15999/A, 1 pins over 60 ps, ...
  FAIL  voq_top func FF  worst clock slew 74.2 ps at ring_delay15999/A, 1 pins over 60 ps, ...

The shift mode gives the same lines. The nine pins at SS are the eight ``fakeram_256x128`` clock
pins (104.7 to 126.0 ps) and ``u_bank1.u_desc.g_w64.u_ram/clk`` (61.1 ps).

Slice, first try: buffers in open pockets
-----------------------------------------

Each pair channel got a clock pocket: eight rows at the top of the channel, under the two macros'
clock pins, 0.54 um clear of both macros, with taps, rails and one M5 strap pair across them. The
pockets opened at the clock tree, and each payload macro's only clock buffer went into its pocket.
The clock slew passed (51.0 ps worst at SS), but ``make signoff`` on a clean clone of ``f269e08``,
stopped once the two slices had been judged, failed in two ways::

  FAIL  ir   drop/VSS: 1.0857 % (at most 1), 7.6 mV at hold12882 (101.601, 161.46)         voq_slice
  FAIL  slack  setup/func/SS: -0.002209 ns, u_input.event_stream[1]$_DFF_P_/QN to
               u_bank0.u_desc.g_w64.u_ram/ce_in                                           voq_slice_eco

The tree builder had put six of its buffers into pocket 2, and hold repair dozens of buffers for
the macro inputs at the top of the channel, all on one strap pair. The macros were also clocked
about 37 ps ahead of the registers (218 against 256 ps at SS), since the sink buffer now stood
beside the pin, and setup into the macros fell from +69.4 to +38.4 ps in the frozen slice.

Slice, kept: sink buffer at the foot, pin buffer in a closed pocket
-------------------------------------------------------------------

Each payload macro keeps its sink buffer at the macro's foot, as before the pockets, and that buffer
drives the wire up the channel to a pin buffer in the pocket, which drives the clock pin. The pin
buffers stand fixed at the row end on their pin's side, the pockets stay blocked around them and the
taps until fill, and the fill stage opens them. The wide rule on the macro clock nets served only
the long wire and is gone. The floorplan check lets cells into the pockets at their own clearance
and fails on a pocket tap moved 0.27 um toward a macro::

  FAIL  1 cells inside macro keep-outs, 79 cells in the clock pockets

That layout's first detailed route left one V5 cut-spacing violation over free list 1, and routing
the net again put the cut a few microns along the same track twice. The stage now routes the nets
of any violation again, at most twice, with the violation's layer closed around it, across the
whole macro when it lies over one. The second round was clean.

Top: a ring trunk repeater
--------------------------

A ``BUFx12f`` in the channel row halfway up the south middle channel splits the trunk. That row
opens for it, the other channel rows stay closed until fill, and the repeater is kept from later
repair like the port and delay buffers.

The parity ECO on the new slice
-------------------------------

On the kept slice the ECO's parity paths from the next-pointer macro into the queue counts read
+14.1 ps on the placement estimate after the ECO's routed repair, -4.0 ps on its extraction, +4.2 ps
in sign-off, and -4.0 ps in our flat timing with the ECO'd top, which failed that check::

  FAIL  flat func SS  setup wns -4.0 ps tns -52.0 ps  hold wns 10.1 ps tns 0.0 ps

A 60 ps margin for the routed repair, in place of 30, ended at -12.8 ps, because its buffers lengthen
the new nets that the estimate reads short. The ECO now reads its extraction back and lets setup
repair swap only thresholds, with the same footprint, on any cell of a path under 20 ps, frozen
cells included. No wire changes, so the extraction stays valid. It swapped 51 frozen cells.

Results
-------

Builds of the commits named (frozen design unless marked): ``f16d633`` in the working folder, the
open pockets in the clean clone of ``f269e08``, and the kept flow in the working folder. Sign-off's
figures for the committed flow are in make-signoff-9.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``f16d633``
     - open pockets
     - kept (``1627663``)
   * - clock slew, slice, worst tree pin at SS / TT / FF (own check)
     - 126.0 / 120.3 / 117.2 ps
     - 51.0 / 44.0 / 42.1 ps
     - 52.9 / 49.2 / 48.6 ps
   * - clock slew, top, worst tree pin at SS / TT / FF (own check)
     - 80.6 / 76.2 / 74.2 ps
     - 51.0 / 46.9 / 46.2 ps
     - 58.5 / 56.5 / 57.0 ps
   * - slice static drop, VSS (sign-off)
     - 0.41% (make-signoff-8)
     - 1.09%
     - passes (``044de7e``)
   * - slice setup at SS / hold at FF (sign-off)
     - +69.4 / +10.1 ps (make-signoff-8)
     - +38.4 / +10.3 ps
     - +64.4 / +8.6 ps (``044de7e``)
   * - ECO'd slice setup at SS (sign-off)
     - +25.8 ps (make-signoff-8)
     - -2.2 ps
     - +27.2 ps
   * - ECO'd slice, changed instances
     - 550 (1.27%)
     - not read
     - 636 (1.50% of 42,273; 581 added, 4 removed, 51 resized)
   * - flat timing, ECO'd design, setup at SS / hold at FF (own check)
     - +10.3 / +12.2 ps (make-signoff-8)
     - not run on this layout
     - +20.0 / +5.7 ps

The top's worst clock pin on the kept layout is a tree buffer's input at the spine
(``clkbuf_2_0_0__14947_/A``), 1.5 ps inside the limit at SS. Flat hold at FF fell from +12.2 to
+5.0 ps in the frozen design and +5.7 ps with the ECO.
