Slice constraints at the early sign-off check
=============================================

The early run of the sign-off command reads the slice SDC in every mode and corner on the placed
layout (``build/slice/6_scan_stitch.def``) and holds it to the port budgets of the
specification. The first run on the P5 layout failed its ``sdc`` group on two lines::

  fail input_delay/func: ring_rst_n: [0, 1.5] ns as written at SS (min at most 0, max at least 2)
  fail read/shift: constraints/voq_slice_shift.sdc:21, constraints/voq_slice_shift.sdc:22: set_output_delay not allowed on input port 'out_grant'

Cause and fix
-------------

``ring_rst_n`` had been given 30% of the ``ring_clk`` period like the other control inputs, but
its name falls under the ring budget of 2.0 ns, which is the tighter entry. It now takes 2.0 ns
with ``ring_in_*``.

In shift mode the output list was written as ``out_*``, which also matched the input
``out_grant``. The timer dropped the delay with a warning, and the flow's log check did not yet
treat that warning as a failure. The list now names the outputs one by one, and the log check
now fails a step on any timer warning, since in these logs they come only from constraints.

========================  ==================  ==================
Item                      First run (P5)      After (P6)
========================  ==================  ==================
lock                      pass                pass
placement (taps)          pass                pass
exceptions                3 of 3              3 of 3
constrained               19 of 19            19 of 19
sdc                       19 of 21            21 of 21
verdict                   FAIL                PARTIAL
========================  ==================  ==================

The run takes about four minutes. Both runs counted 54,206 timed endpoints, six exceptions and a
longest ``set_max_delay`` of 1 ns.

Open
----

Both runs note that the design description names ``constraints/voq_slice_shift.sdc`` as a flow
SDC while the main mode does not list it. That entry belongs to the design description, not to
the constraints.
