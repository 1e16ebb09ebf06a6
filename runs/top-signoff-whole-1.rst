First whole sign-off run of the top
===================================

We ran the whole sign-off of ``voq_top`` (``signoff run signoff/voq_top.toml``) on the first
routed top, whose layout was made with the routed slice views of run R3 and whose GDS holds the
slice GDS of that time. The run takes the slices as macros with their Liberty views, so paths
inside a slice are not timed here.

Verdict lines read so far::

  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  grid         7 of 7 items passed
  PASS  power        4 of 4 items passed
  FAIL  crossings    1 of 3 items passed
          fail unlisted/func: 9 crossings with no [[crossing]] entry: scan_lockup_0_0 (clk) to u_slice0.scan_in[3] (ring_clk) ...
          fail reset/rst_n: ring_rst_n reaches u_slice0.ring_rst_n, which is no flip-flop ...
  FAIL  equiv        5 of 6 items passed
          fail macros: 16 of 4960 macro inputs differ from the synthesised netlist: u_slice7/scan_in[0] ...
  FAIL  gatesim      0 of 24 items passed
          fail synth/test=workload: fails from seed2, seed3: Assertion failed in ...u_credit_account.credits_conserved
  FAIL  lvs          1 of 3 items passed
          fail gds/cells: 1 cells differ between the GDS and the database: voq_slice is not drawn as in its library
  FAIL  electrical   10 of 13 items passed
          fail slew/func/SS: 97 pins over; worst u_output_fifo.stored[3]$_SDFFE_PP0P_/SE 0.3566 ns (at most 0.32)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 6.79 % (at most 2), 47.5 mV at u_slice6 (525.021, 83.876)
          fail drop/VSS: 7.3919 % (at most 2), 51.7 mV at u_slice5 (315.021, 84.26)
  PASS  routing      6 of 6 items passed
  PASS  clocks       16 of 16 items passed
  FAIL  slack        38 of 42 items passed
          fail hold/func/FF: -0.012105 ns (at least 0), u_egress_chain.chain_data[34]$_DFF_P_/QN to
               u_output_fifo.out_data[127]$_DFF_P_/SI; 125 of 25129 endpoints miss

Causes and what followed
------------------------

``crossings``: the scan hops from the top's lockup latches into slice chains that start on
``ring_clk`` flops, and the raw resets into the slices' reset pins, had no entry. Both are now
listed with their reasons (the slices synchronize their own resets, which the slice's own
crossings check covers). Not rerun yet.

``equiv`` and ``rtl``: the RTL wires each top chain into chain 0 of its slice, and the stitch
puts an eighth of the top's flops in front of it, so the slices' ``scan_in`` pins differ from the
RTL even with ``scan_en`` at 0. Open.

``gatesim``: the assertions fired at the first clock edge of two random starts. The testbench set
both resets low at time 0, which from a random start need not be an edge, so the reset
synchronizers were not cleared before that edge. The testbench now raises the resets at time 0
and lowers them 0.1 ns later. Not rerun at the top yet; the slice's gate-level runs pass.

``lvs``: the top GDS was merged before the slice's final layout (R4) existed. Rebuilding the top on
the final slice views reruns its whole flow. Open.

``electrical`` and ``slack``: the ``scan_en`` tree is too weak for its 97 flops in the output FIFO
region, ``ring_rst_n`` reaches logic without a port buffer, and 125 scan hops miss hold at FF by up
to 12 ps, because hold repair behind the tree only pads endpoints that miss at that stage. All
three need a repair step after detailed routing. Open.

``ir``: the drop at the slices' supply pins reads 6.8% on VDD and 7.4% on VSS against the top's
2%, with the bumps modelled as the specification states. The slices draw their power through their
M6 straps only, and the M7 straps over them at 10.8 um are the narrow part. Open.

Setup is met in both modes at every corner (worst +46.1 ps, from the ``--only slack,electrical``
run ``top_timing`` on the same layout). Flat timing across both levels has not been run on routed
parasitics.
