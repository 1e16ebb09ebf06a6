Routed slice at the sign-off timing checks
==========================================

Each routed slice (``build/slice/final/voq_slice.def``) was put through the sign-off command's
timing groups with ``--only slack,electrical,clocks --out build/signoff_runs/slice_timing``. The
command extracts the layout again and times every mode and corner in sessions of its own, so its
figures differ from the flow's own routed report by a few ps.

R1: no port buffers
-------------------

::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 17 ports meet logic with no buffer or pad between: crd_ret_valid,
        crd_taken, flt_valid, in_valid, out_grant and 12 more
  PASS  slack        48 of 48 items passed

Single-bit inputs such as ``in_valid`` fed an AND gate as well as their input register, and
registered outputs such as ``crd_stream[4]`` also fed logic inside the slice. The tree stage now
puts a buffer on every input and output port after the tree is built (1,220 buffers). The clocks
group had not finished after 24 minutes and the run was stopped to free the threads.

R2: port buffers, hold repair without padding
---------------------------------------------

R2 also repaired hold only where it missed the 5 ps margin, which cut the hold buffers from
about 7,900 to about 3,900 (``runs/slice-route.rst``)::

  PASS  electrical   13 of 13 items passed
  FAIL  slack        46 of 48 items passed
        fail hold/func/FF: -0.001147 ns (at least 0), in_desc[61] to u_input.cell_desc[61]$_DFF_P_/D;
        1 of 19683 endpoints miss, by 0.001147 ns in all
        fail hold/shift/FF: -0.001147 ns (at least 0), in_desc[61] to u_input.cell_desc[61]$_DFF_P_/D

The flow's own report of the same layout read +1.2 ps there. The input delay counts from a gated
register of the egress buffer at the mean arrival (116.6 ps at FF), while the port register sits
on an ungated leaf at 144.3 ps::

  0.1166 ^ u_egress.g_entry[5].data[200]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  0.0000    0.1166 v input external delay
  0.0137    0.1313 v input6602/Y (BUFx3_ASAP7_75t_R)
  0.0296    0.1609 v hold8543/Y (BUFx4_ASAP7_75t_R)
  0.1443 ^ u_input.cell_desc[61]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  -0.001147   slack

A margin of 5 ps in repair left too little once sign-off extracted afresh, and nothing for flat
timing at the top. The hold margin of every repair is now 10 ps (R3).
The clocks group was again stopped unfinished, after 22 minutes.

R3: hold margin of 10 ps
------------------------

::

  PASS  electrical   13 of 13 items passed, 270 s
  PASS  slack        48 of 48 items passed, 272 s
  figures: period_ns=1 setup_slack_ns=0.052052 hold_slack_ns=0.001143

The larger margin bought little at the end: the flow's own routed report read +1.7 ps of hold at
FF and sign-off +1.1 ps, on 39,709 cells against 37,692 in R2. This run used
``--only slack,electrical --out build/signoff_runs/slice_slack``.

R4: macro clock wires kept to M4 to M6
--------------------------------------

::

  PASS  electrical   13 of 13 items passed, 239 s
  PASS  slack        48 of 48 items passed, 240 s
  figures: period_ns=1 setup_slack_ns=0.044778 hold_slack_ns=0.000211

This is the layout that ``build/slice/final`` holds. Hold at FF passes by 0.2 ps, so any change of
the slice's routing can tip it. This run used ``--only slack,electrical --out
build/signoff_runs/slice_slack``.

Not checked
-----------

The clocks group (a built tree, clock-pin slew at TT, port registers against the mean arrival)
never finished here and is unjudged. The flow's own report reads the clock-pin slew of every
register and macro clock pin: at most 45.0 ps at TT in R2, 104.8 ps in R3 at one macro pin,
and 43.6 ps in R4 (``runs/slice-route.rst``).
