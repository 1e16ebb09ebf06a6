Scan stitch and the slices' scan pins
=====================================

The first whole sign-off of the top failed ``equiv`` and ``rtl``::

  fail macros: 16 of 4960 macro inputs differ from the synthesised netlist: u_slice7/scan_in[0] ...

The RTL joins the four chains of each slice in series, but the slice's last chain started on its
``ring_clk`` flops. The top stitch therefore cut every slice scan pin, put an eighth of the top's
flops ahead of slice chain 0 and a lockup latch ahead of ``scan_in[3]``, so ``scan_in[0]`` and
``scan_in[3]`` of all eight slices differed from the RTL.

The slice now puts its 42 ``ring_clk`` flops as one run inside chain 1, between two lockup
latches, so every slice chain starts and ends on ``clk`` (lengths 2261, 2261, 2261 and 2260).
The top leaves the slice pins as the netlist wires them and appends its own share of flops after
slice k's ``scan_out[3]``, with a lockup latch where the run of ``ring_clk`` flops starts and
ends (four in all). No RTL change was needed.

.. list-table::
   :header-rows: 1

   * - Check
     - before
     - after
   * - top ``equiv`` and ``rtl``, macro inputs
     - 16 of 4960 differ
     - 4960 of 4960 equal
   * - top ``crossings``
     - 9 unlisted (lockup to slice scan input)
     - 5 of 5 items pass
   * - lockup latches
     - slice 1, top 12
     - slice 2, top 4
   * - scan shift (our own)
     - 4 slice and 8 top chains
     - 4 slice and 8 top chains of 10,305 or 10,306 flops

A first version ended top chains 4 and 5 on ``ring_clk`` flops, which gave an unlisted crossing
into ``scan_out[5]``. The chains now end on ``clk``. The scan shift was seen to fail on a slice
netlist with one flop skipped and on a top netlist with a slice chain bypassed, and the script now
refuses a chain report that lacks a length for a scan input.
