Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C) with 5% OCV, the
10% derate on the typical-only SRAM views and 30 ps of setup uncertainty, in the functional mode.
Before the clock tree the clocks are ideal and hold figures are only indicative. Slice figures at
the top rest on the slice's abstract and are estimates. Overflow is the global placer's final
figure where no global route was run, and global-route overflow in tracks where it was. Area is
standard-cell area without macros and taps.

.. list-table::
   :header-rows: 1
   :widths: 14 8 16 10 9 9 12 7 10 22

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S-synth, STREAMS 48 to 80
     - slice
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - slice-trial-synthesis.rst (48 streams: 28,828 cells; 64: 34,004)
   * - P1, first RTL, 64 streams
     - slice
     - scan stitch
     - -564.7
     - -414.0
     - -6.8
     - 0.099
     - not run
     - 6,414
     - slice-trial-placement.rst
   * - P2, tree search in DRR
     - slice
     - scan stitch
     - -250.6
     - -34.8
     - -30.0
     - 0.099
     - not run
     - 6,651
     - slice-trial-placement.rst
   * - P3, repair with Vt swaps
     - slice
     - scan stitch
     - +30.1
     - 0.0
     - -30.1
     - not run
     - not run
     - 6,625
     - slice-trial-placement.rst
   * - P6, later RTL, 64 streams
     - slice
     - scan stitch
     - +33.3
     - 0.0
     - -32.4
     - 0.100
     - not run
     - 6,564
     - slice-trial-placement.rst
   * - scan domains
     - slice
     - scan stitch
     - 
     - 
     - 
     - 
     - 
     - 
     - slice-scan-chain-domains.rst (chain 3 crossed clocks without a latch, fixed)
   * - equivalence runs 1 to 8
     - slice
     - scan stitch
     - 
     - 
     - 
     - 
     - 
     - 
     - slice-equivalence-rtl-copy.rst (two failures from RTL edited during a run)
   * - early constraints P5, P6
     - slice
     - scan stitch
     - 
     - 
     - 
     - 
     - 
     - 
     - slice-early-constraints.rst
   * - T1, first top placement
     - top
     - placement
     - -114.4 (rst_n bound), clk -6.4
     - -0.40
     - +18.9
     - 152,315 tracks (3.7% of the die)
     - not run
     - 6,195
     - top-place-1.rst, top-egress-or.rst
   * - T2, column OR stages, 8-row band
     - top
     - placement
     - -81.2 (rst_n bound), clk +59.8
     - -0.16
     - +19.4
     - 243 tracks
     - not run
     - 5,839
     - top-column-or.rst
   * - T3, column OR stages, 64-row band
     - top
     - placement
     - clk +79.9
     - 
     - +19.2
     - 32 tracks
     - not run
     - 5,779
     - top-column-or.rst
   * - R2, first routed slice, 48 streams
     - slice
     - detailed route, GDS
     - +54.1 (flow)
     - 0
     - +1.2 (FF)
     - 0 over real capacity
     - 0
     - 6,086
     - slice-route.rst, slice-clock-tree.rst
   * - R4, macro clock wires on M4 to M6
     - slice
     - GDS and views
     - +44.8 (sign-off slack)
     - 0
     - +0.2 (FF, sign-off)
     - 0 over real capacity
     - 0
     - 6,235
     - slice-signoff-timing.rst
   * - T4, first routed top on routed slice views
     - top
     - detailed route, GDS
     - +46.1 (sign-off slack)
     - 0
     - -12.1 (FF, 125 scan hops)
     - 0 short of tracks
     - 0
     - 7,019
     - top-final-layout.rst, top-clock-tree.rst, top-route-edges.rst
   * - W1, whole sign-off of the slice (R4)
     - slice
     - sign-off
     - +44.8
     - 0
     - +0.2 (FF)
     - 
     - 18 (V1.S.3)
     - 6,235
     - slice-signoff-whole-1.rst (23 checks pass; IR 4.65%)
   * - W1, whole sign-off of the top (T4)
     - top
     - sign-off
     - +46.1
     - 0
     - -12.1 (FF)
     - 
     - not read yet
     - 7,019
     - top-signoff-whole-1.rst
   * - R5, slice 200 x 162.8 um
     - slice
     - GDS and views
     - +27.6 (flow)
     - 0
     - +3.3 (FF, flow)
     - 0 over real capacity
     - 0
     - 
     - slice-outline.rst (starting utilization 56.5%)
   * - T5, top ECO stage after routing
     - top
     - GDS
     - +11.6 (sign-off slack)
     - 0
     - +2.3 (FF, sign-off)
     - 
     - 0 router markers
     - 
     - top-eco.rst, scan-stitch-rtl-pins.rst
   * - F1, first flat timing on routed parasitics
     - both
     - flat timing
     - +27.6 (func SS)
     - 0
     - -60.5 (shift FF)
     - 
     - 
     - 
     - flat-timing.rst
   * - R6, slice grid and V1 keep-outs (final slice)
     - slice
     - GDS and views
     - +29.7 (flow), +38.5 (sign-off)
     - 0
     - +2.1 (FF, sign-off)
     - 0 over real capacity
     - 0
     - 6,329
     - slice-grid.rst (IR 0.42%)
   * - T6, top grid, ring_clk balance, ECO margin 12 ps (final top)
     - top
     - GDS and views
     - +12.8 (flow)
     - 0
     - +9.9 (flow)
     - 
     - 0 router markers
     - 
     - top-grid.rst, flat-timing.rst
   * - F2, flat timing on R6 and T6
     - both
     - flat timing
     - +13.9 (func SS)
     - 0
     - +9.9 (FF)
     - 
     - 
     - 
     - flat-timing.rst
   * - W2, whole sign-off of the slice (R6)
     - slice
     - sign-off
     - +38.5
     - 0
     - +2.1 (FF)
     - 
     - 0
     - 6,329
     - slice-signoff-whole-2.rst
   * - W3, whole sign-off of the top (T6)
     - top
     - sign-off (DRC not finished)
     - +14.8
     - 0
     - +7.4 (FF)
     - 
     - not finished
     - 
     - top-signoff-whole-3.rst (26 checks pass)
   * - R7, slice with per-pin regfile clock buffers and the routed hold repair
     - slice
     - GDS and views
     - +69.4 (sign-off)
     - 0
     - +10.1 (FF, sign-off)
     - 
     - 0
     - 6,322
     - clock-tree-slew.rst, slice-route-eco.rst
   * - T7, ring clock pocket, scan reorder, fault rows, SLVT hold cells, no crosstalk repair
     - top
     - GDS
     - +28.9 (sign-off, 4569731)
     - 0
     - +5.1 (FF, sign-off)
     - 
     - 24,854 (M4.W.3)
     - 6,195
     - top-scan-reorder.rst, top-fault-capture.rst, make-signoff-1.rst
   * - W4, make signoff on a clean clone of 4569731
     - both
     - sign-off
     - slice +69.4, top +28.9
     - 0
     - slice +10.1, top +5.1
     - 
     - slice 0, top 24,854
     - 
     - make-signoff-1.rst (slice PASS, top FAIL)
   * - T8, exit buffers and kept port buffers (b114dd5), checks run alone
     - top
     - GDS
     - +43.8 (sign-off)
     - 0
     - -1.1 (FF, sign-off)
     - 
     - not run
     - 
     - make-signoff-1.rst
   * - T9, clock ECO split from the timing ECO (T8's routed database), slack run alone
     - top
     - GDS
     - +40.5 (sign-off)
     - 0
     - +10.2 (FF, sign-off)
     - 
     - not run
     - 
     - top-eco-reference.rst
   * - C1 and C2, rows up the middle channel (trials, not kept)
     - top
     - GDS
     - +3.7 and +49.9 (flow)
     - 0
     - flat -22.6 and -18.7 (FF)
     - 
     - not run
     - 
     - top-channel-rows.rst (sign-off placement passes, flat hold fails)
   * - F3, flat timing on R7 and T8
     - both
     - flat timing
     - +44.8 (func SS)
     - 0
     - +0.0 (FF)
     - 
     - 
     - 
     - make-signoff-1.rst
   * - X1, designed clk trunk (trial, not kept)
     - top
     - detailed route
     - +13.7 (flow)
     - 
     - -4.0 (flow)
     - 
     - 
     - 
     - top-clock-trunk.rst
   * - E1, parity ECO as a netlist patch (not closed)
     - slice
     - routed and hold-repaired
     - -63.8 (flow)
     - -4.6
     - +12.2 (FF, flow)
     - 
     - 0 router markers
     - 
     - slice-parity-eco.rst (1.50% of instances changed)
   * - E2, parity ECO with the gates off the serve paths (trial build t7)
     - slice
     - routed, hold-repaired, views
     - +10.4 (flow)
     - 0
     - +12.1 (FF, flow)
     - 
     - 0 router markers
     - 
     - slice-parity-eco.rst (1.27% of instances changed; equivalence in two proofs)
   * - W5, make-signoff-2 (clean clone of ab09171)
     - both
     - GDS, whole sign-off
     - +40.5 top, +69.4 slice (sign-off)
     - 0
     - +10.2 top, +10.1 slice (FF, sign-off)
     - 
     - top: M4.W.3 only (tool), 24,854
     - 
     - make-signoff-2.rst (slice SIGNOFF PASS; top 27 pass, record fails on its stale row, 2 open)
   * - S1, first whole run of voq_slice_eco on E2
     - slice (ECO)
     - whole sign-off
     - +25.8 (sign-off)
     - 0
     - +10.1 (FF, sign-off)
     - 
     - 0 beyond stock
     - 
     - eco-signoff-1.rst (23 pass; the bench reaches inside the design)
   * - G1, ECO testbench on the E2 netlists (gatesim, mutants, power)
     - slice (ECO)
     - sign-off gatesim, mutants, power
     - 
     - 
     - 
     - 
     - 
     - 
     - eco-gatesim.rst (parity run failed on random-state netlists; writes in reset now dropped; 24 of 24)
   * - W6, make-signoff-3 (clean clone of 6af0904), frozen design and parity ECO
     - both
     - GDS, whole sign-off of four configurations
     - +25.8 ECO'd slice, +69.4 slice; +40.5 ECO'd top (sign-off)
     - 0
     - +10.1 both slices, +10.2 ECO'd top (FF, sign-off)
     - 
     - slices 0 beyond stock; ECO'd top M4.W.3 only (tool), 24,854
     - 
     - make-signoff-3.rst, parity-eco-compare.rst (both slices SIGNOFF PASS; ECO'd top OPEN, 28 pass, 2 open on 'tool:' rows; frozen top stopped in DRC, same layout as W5)
   * - L1, release run of voq_slice_eco on W6's build
     - slice (ECO)
     - whole sign-off with the release bars
     - +25.8 (sign-off)
     - 0
     - +10.1 (FF, sign-off)
     - 
     - 0 beyond stock
     - 
     - make-signoff-3.rst (SIGNOFF PASS, 30 checks)
   * - W7, make-signoff-4 (clean clone of 02ef454), frozen design and parity ECO
     - both
     - GDS, whole sign-off of three configurations
     - +25.8 ECO'd slice, +69.4 slice; +40.5 ECO'd top (sign-off)
     - 0
     - +10.1 both slices, +10.2 ECO'd top (FF, sign-off)
     - 
     - slices 0 beyond stock; ECO'd top M4.W.3 only (tool), 24,854
     - 
     - make-signoff-4.rst (layouts equal to W6's; both slices SIGNOFF PASS; ECO'd top OPEN, 28 pass, 2 open on 'tool:' rows; frozen top ended for memory, then alone on the same build OPEN, 27 pass, the same 2 open)
   * - M2, better tests for sign-off survivors 90 and 8 of W7
     - both
     - testbench
     - 
     - 
     - 
     - 
     - 
     - 
     - make-signoff-4.rst (status clear before the reserved event; FLUSH in the pick phase of every stream; sign-off mutants of both slices then 30 of 30 and 20 of 20)
   * - H1, 44 hand-made mutants of the parity logic
     - slice (ECO)
     - ECO testbench
     - 
     - 
     - 
     - 
     - 
     - 
     - make-signoff-4.rst (42 fail after five new parity cases; 1 equivalent; 1 moves only the drop schedule)
   * - L2, release run of voq_slice_eco on W7's build
     - slice (ECO)
     - whole sign-off with the release bars
     - +25.8 (sign-off)
     - 0
     - +10.1 (FF, sign-off)
     - 
     - 0 beyond stock
     - 
     - make-signoff-4.rst (SIGNOFF PASS, 30 checks)
   * - L3, release run of voq_top_eco on W7's build
     - top (ECO)
     - whole sign-off with the release bars
     - +40.5 (sign-off)
     - 0
     - +10.2 (FF, sign-off)
     - 
     - M4.W.3 only (tool), 24,854
     - 
     - make-signoff-4.rst (SIGNOFF FAIL: 29 pass, placement and DRC fail on the 'tool:' rows)
   * - C3, rows up the middle channel with the ring output registers' delay tap (trial on W7's slice)
     - top
     - GDS, flat timing, own checks
     - +29.8 (flat)
     - 0
     - +12.1 (flat, FF)
     - 
     - 
     - 
     - top-channel-rows.rst (sign-off placement passes; flat hold at FF -18.7 ps without the tap, +12.1 ps with it; ECO'd top flat +10.3 ps and +12.1 ps)
   * - G1, kit macro pin rectangles for the top's DRC: named in the top's configuration, then drawn into the slice's GDS
     - both
     - DRC-only runs
     - 
     - 
     - 
     - 
     - slice M4.S.2 86, M4.W.5 64; top M4.S.2 970, M4.W.5 64, M4.W.3 0
     - 
     - top-drc-macro-pins.rst (the first not merged into the nested cells; the second takes the macros out of sign-off's black boxes; reverted)
   * - W8, make-signoff-5 (clean clone of 037ec9c), channel rows, ring output tap and macro pin rectangles
     - both
     - GDS, whole sign-off of voq_slice, voq_slice_eco and voq_top
     - +14.3 top (sign-off)
     - 0
     - +8.2 top (FF, sign-off)
     - 
     - slices M4.S.2 86 and 104, M4.W.5 64; top M4.S.2 970, M4.W.5 64
     - 
     - make-signoff-5.rst (all three SIGNOFF FAIL; top placement passes; top electrical 1 pin at 321.7 ps; ended by us before the ECO'd top)
   * - T10, trial of 4094432 (fault port nets at triple spacing) on W8's slice
     - top
     - GDS, sign-off by parts, own checks
     - +30.7 (sign-off)
     - 0
     - +6.8 (FF, sign-off)
     - 
     - not run
     - 
     - make-signoff-5.rst (frozen and ECO'd top: placement, electrical and slack pass, worst slew 258.3 ps; flat +36.5 and +12.2 ps frozen, +10.3 and +12.2 ps ECO'd; own checks pass)
   * - D1, macro supply landings 0.072 um tall (trial clone of fbed81c's change)
     - both
     - GDS; whole sign-off of voq_slice up to DRC, DRC-only top run stopped at 48 windows
     - +69.4 slice (sign-off)
     - 0
     - 
     - 
     - slice 0 beyond stock (3 of 3)
     - 
     - top-drc-macro-pins.rst (fourth attempt; slice grid, LVS, slack, power, IR and DRC pass; the top's windows read held no marker in make-signoff-4 either)
   * - W9, make-signoff-7 (clean clone of fbed81c), landings 0.072 um tall
     - both
     - GDS, whole sign-off of all four configurations, own checks
     - +30.7 top, +69.4 slice, +25.8 ECO'd slice (sign-off)
     - 0
     - +6.8 top, +10.1 slice (FF, sign-off)
     - 
     - 0 beyond stock at both levels; M4.W.3 0 (24,854 before)
     - 
     - make-signoff-7.rst (all four SIGNOFF PASS; own checks pass; flat +36.5 and +12.2 ps frozen, +10.3 and +12.2 ps ECO'd; 4 h 4 min)
   * - L4, release run of voq_slice_eco on W9's build (ab3396d)
     - slice (ECO)
     - whole sign-off with the release bars
     - +25.8 (sign-off)
     - 0
     - +10.1 (FF, sign-off)
     - 
     - 0 beyond stock
     - 
     - make-signoff-7.rst (SIGNOFF PASS, 30 checks; record passes)
   * - L5, release run of voq_top_eco on W9's build (ab3396d)
     - top (ECO)
     - whole sign-off with the release bars
     - +30.7 (sign-off)
     - 0
     - +6.8 (FF, sign-off)
     - 
     - 0 beyond stock
     - 
     - make-signoff-7.rst (SIGNOFF PASS, 31 checks; record and levels pass)
   * - W10, make-signoff-8 (clean clone of 0f95522), cells at the requirements' estimates
     - both levels, frozen and ECO
     - whole sign-off of the four configurations and own checks
     - +69.4 / +25.8 slice, +30.7 top (sign-off)
     - 0
     - +10.1 slice, +6.8 top (FF, sign-off)
     - 
     - 0 beyond stock
     - 
     - make-signoff-8.rst (SIGNOFF PASS on all four; size 30,029 and 30,752 of at most 37,500 in the slice, 22,418 of at most 24,000 in the top; every recorded figure equal to W9's)
   * - L6, release run of voq_slice_eco on W10's build (0f95522)
     - slice (ECO)
     - whole sign-off with the release bars
     - +25.8 (sign-off)
     - 0
     - +10.1 (FF, sign-off)
     - 
     - 0 beyond stock
     - 
     - make-signoff-8.rst (SIGNOFF PASS, 30 checks; size and record pass)
   * - L7, release run of voq_top_eco on W10's build (0f95522)
     - top (ECO)
     - whole sign-off with the release bars
     - +30.7 (sign-off)
     - 0
     - +6.8 (FF, sign-off)
     - 
     - 0 beyond stock
     - 
     - make-signoff-8.rst (SIGNOFF PASS, 31 checks; size, record and levels pass)
   * - K1, clock slew on the open extractor's parasitics, layouts of f16d633
     - both levels
     - own clock slew check
     - 
     - 
     - 
     - 
     - 
     - 
     - clock-slew-extraction.rst (FAIL: slice 126.0 ps at a payload macro's clock pin, top 80.6 ps at the ring trunk's first delay buffer, SS)
   * - K2, open clock pockets and a ring trunk repeater, make signoff on a clean clone of f269e08 (stopped after the slices)
     - slice, frozen and ECO
     - whole sign-off of both slices
     - +38.4 / -2.2 (sign-off)
     - 
     - +10.3 (FF, sign-off)
     - 
     - 0 beyond stock
     - 
     - clock-slew-extraction.rst (FAIL: static drop 1.09% on VSS in a pocket, ECO'd setup -2.2 ps; clock slew 51.0 ps)
   * - K3, sink buffer at the foot and pin buffer in a closed pocket (working folder, 044de7e)
     - slice, frozen and ECO
     - whole sign-off of the slice; slack of the ECO'd slice; own checks
     - +64.4 / +4.2 (sign-off)
     - 0
     - +8.6 (FF, sign-off)
     - 
     - 0 beyond stock
     - 
     - clock-slew-extraction.rst (slice passes; flat timing with the ECO -4.0 ps at SS fails)
   * - K4, ECO threshold swaps on the extracted patch (working folder, 1627663)
     - slice (ECO)
     - frozen, slack, routing and goals of sign-off; flat timing
     - +27.2 (sign-off)
     - 0
     - +8.6 (FF, sign-off)
     - 
     - 
     - 
     - clock-slew-extraction.rst (636 changed instances, 51 of them frozen cells swapped; flat +20.0 / +5.7 ps)
   * - W11, make-signoff-9 (clean clone of 1627663), clock pockets, ring trunk repeater, ECO threshold swaps
     - both levels, frozen and ECO
     - whole sign-off of the four configurations and own checks
     - +64.4 / +27.2 slice, +50.2 top (sign-off)
     - 0
     - +8.6 slice, +9.0 top (FF, sign-off)
     - 
     - 0 beyond stock
     - 
     - make-signoff-9.rst (SIGNOFF PASS on all four; clock slew on the open extractor 52.9 ps slice, 58.5 ps top at SS; flat +57.0 / +20.0 ps setup, +5.0 / +5.7 ps hold)
   * - L8, release run of voq_slice_eco on W11's build (64a5702)
     - slice (ECO)
     - whole sign-off with the release bars
     - +27.2 (sign-off)
     - 0
     - +8.6 (FF, sign-off)
     - 
     - 0 beyond stock
     - 
     - make-signoff-9.rst (SIGNOFF PASS, 30 checks; record passes)
   * - L9, release run of voq_top_eco on W11's build (64a5702)
     - top (ECO)
     - whole sign-off with the release bars
     - +50.2 (sign-off)
     - 0
     - +9.0 (FF, sign-off)
     - 
     - 0 beyond stock
     - 
     - make-signoff-9.rst (SIGNOFF PASS, 31 checks; record and levels pass)
