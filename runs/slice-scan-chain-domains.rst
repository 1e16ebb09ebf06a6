Scan chains by clock domain
===========================

The first full-size scan stitch put the ``ring_clk`` flops with bus names among the ``clk``
flops of chain 3. The floorplan check traced the chain and stopped on it
(``make slice-check`` on the P1 layout)::

  chain 3 passes from ring_clk to clk at u_queue_state.flush_left[53][5]$_SDFFE_PP0P_
  chain 3 passes from clk to ring_clk at u_ring_node.read_data[3]$_DFFE_PP_
  ...
  FAIL  chain 3 changes clock only through a lockup latch

Cause
-----

The stitch sorts flops into domains by the cells that the timer clocks from ``ring_clk``.
The timer gives their names with escaped brackets in one form and the database in another, so
only names without a bus index were found. Those flops went to chain 3 first, as planned, and the
rest of the ring node was stitched by location among the ``clk`` flops. A shift through that
chain would have crossed the two clocks several times without a lockup latch.

Fix
---

``flow/slice/scan_stitch.tcl`` now compares names with the escapes removed on both sides. The
same layout then gave chain 3 all its ``ring_clk`` flops first, one ``DLLx1`` lockup latch
opened by ``ring_clk``, and the ``clk`` flops after it (42 ``ring_clk`` flops at run P4).

========================================  =============  ============
Check line                                Before         After
========================================  =============  ============
chain 3 changes clock only through latch  FAIL (12 hops)  pass
chain lengths                             2475 x 3, 2472  2475 x 3, 2472
scan flops on a chain                     9897 of 9897    9897 of 9897
========================================  =============  ============

Not checked
-----------

The chains have not been shifted in simulation yet. That test belongs to the scan shift
simulation, which is not part of this flow.
