Slice outline for the starting utilization
==========================================

The slice was laid out at the architecture's 200 x 152 um, sized for an estimate of 25,000
cells in 3,600 um2. Synthesis at 48 streams gives 4,726 um2 of cells, so the floorplan report
read::

  macro area        13389.4 um2
  cell area          4725.5 um2 (synthesis)
  core area         29963.6 um2
  utilization          60.5 %
  core for 56%      32348.1 um2, 163.7 um tall at 200 um wide

The width is set by the ten payload macros along the far edge, so the height grew. The macros'
y position sits on a 2.16 um grid to keep their M4 pins on tracks, and the floorplan check wants
them within 2 um of the far edge. A first try at 164 um left them 3.2 um short of the edge and
failed that check on the eight ``fakeram_256x128``. At 162.8 um they end 1.04 um below the edge,
as before. The top takes its die height from the slice view (840 x 385.6 um) and now starts
each slice column on the M5 track grid (x = 4.992 um), which the review of the change asked for
(doc/design_review.rst, rows F1 to F5).

Run R5 is the slice built from a clean worktree at commit ``c0e03f1``, with the grid of R4.

.. list-table::
   :header-rows: 1

   * - Figure
     - R4 (200 x 152 um)
     - R5 (200 x 162.8 um)
   * - starting utilization (check-targets)
     - 60.6%
     - 56.5%
   * - routed utilization
     - 65.6%
     - 60.7%
   * - cells after routing
     - 39,802
     - 37,666
   * - setup at SS, flow's routed timing
     - +44.8 ps (sign-off)
     - +27.6 ps
   * - hold at FF, flow's routed timing
     - +0.2 ps (sign-off)
     - +3.3 ps
   * - dequeue loop slack at SS
     - +323.9 ps
     - +352.5 ps
   * - router markers
     - 0
     - 0

The worst setup path of R5 is inside the slice and reads the same in flat timing (+27.6 ps).
Sign-off's slack check was not run on R5 itself; the grid work that followed changed the slice
again.
