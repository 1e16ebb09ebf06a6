First whole sign-off run of the slice
=====================================

We ran the whole sign-off of ``voq_slice`` (``signoff run signoff/voq_slice.toml``) on the routed
slice R4 (48 streams), which took 28 minutes. It passed 23 checks and failed five. This is the
first run in which the gate-level simulation, the decks, power and IR drop were judged.

Verdict lines::

  PASS  slack        48 of 48 items passed
  PASS  clocks       16 of 16 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  crossings    1 of 2 items passed
  FAIL  drc          3 of 4 items passed
          fail rule/V1.S.3: 18 of 'Min. corner-to-corner spacing between two V1 instances ...'
  FAIL  gatesim      0 of 24 items passed
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 4.6539 % (at most 1), 32.6 mV at hold14073 (56.943, 42.93)
          fail drop/VSS: 4.5139 % (at most 1), 31.6 mV at macro_clkbuf_10 (57.294, 43.2)
  ERROR record       0 of 1 items passed
  figures: synth_cells=30035 cell_area_um2=6234.8 power_mw=65.355 setup_slack_ns=0.044778
           hold_slack_ns=0.000211

Causes and what followed
------------------------

``crossings`` found the ring node's crossings unlisted. They are the request and acknowledge
synchronizers, the address, data and command held in ``ring_clk`` flops, the read data held in
``clk`` flops, and the raw resets. The entries are now in the slice's configuration, and
``--only crossings`` passes with 6 of 6 items (run ``slice_crossings``).

``gatesim`` failed every run at ring cycle 0. The testbench's ring monitor read frames from the
first cycle, while a gate-level run starts from a random state that the ring registers keep until
reset acts. The monitor now reads frames only once the ring has been out of reset for its hold
time, and ``--only gatesim`` passes with 24 of 24 items (run ``slice_gatesim``).

``drc`` found 18 markers of the V1 corner-to-corner spacing rule in the 64 windows it checked
(of 320). The router's own check reports none, so a repair after detailed routing or a router
setting is needed. It stays open.

``ir`` read 4.65% of static drop on VDD and 4.51% on VSS against the slice's share of 1%, at
65.4 mW of estimated power. The worst points sit in the logic band near the next-pointer
register file, far from the M6 straps that feed the block. The grid has M5 and M6 straps at a
10.8 um pitch, which is too sparse. A denser M5 and M6 mesh in the band is the next step. It
stays open.

``record`` has no ``runs/signoff.csv`` yet, since we record figures only once a whole run passes.

Not judged here: the top's view of the slice, and flat timing across both levels.
