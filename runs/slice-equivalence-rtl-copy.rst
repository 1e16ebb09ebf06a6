Slice equivalence against a moving RTL
======================================

``make slice-equivalence`` proves the stitched netlist (``build/slice/6_scan_stitch.v``) equal to
the RTL with ``scan_en`` held at 0 and ``scan_out`` taken off both sides. Two of the first eight
runs found a difference while the others passed on the same flow.

What failed
-----------

===  =====================  ===============================  ==============================
Run  Result                 Difference                       Time
===  =====================  ===============================  ==============================
1    equal                  none                             40 s
2    different              ``crd_stream[0]``, frame 140     10 min, 774 points undecided
3-6  equal                  none                             about 1 min each
7    different              ``ring_out_data[5]``, frame 8    2 min, witness incomplete
8    equal                  none                             1 min
===  =====================  ===============================  ==============================

Both failures listed nearly every register and macro pin as differing, which points to the two
sides being built from different sources rather than to one bad gate.

Cause
-----

The RTL was being edited while the flow ran. In run 7 synthesis read the sources at 01:01:45,
``rtl/voq_ring_node.sv`` changed at 01:02:06, and the reference for the check was written from
the sources at 01:03:18. The difference sat on a ring output, which is what the edit touched.
Run 2 probably failed the same way, but the sources of that time were overwritten before it could
be shown.

Fix
---

The synthesis step now copies the slice sources to ``build/slice/synth/rtl/`` and synthesizes
the copy, and the check builds its reference from the same copy. A later edit changes the stamp
of the synthesis step, so the next ``make`` rebuilds the whole slice rather than comparing old
gates with new text. Run 8 used the copy and passed.

Not checked
-----------

Run 2 was not reproduced. The check holds ``scan_en`` at 0, so the scan paths, the lockup latch
and the ``scan_out`` buffers are not compared. With two clocks the check does not look for
glitches on clocks and resets. The reference holds one constant x in ``voq_slice``, which the
check lets take any value.
