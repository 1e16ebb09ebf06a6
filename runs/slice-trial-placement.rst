Slice trial placement
=====================

These runs took the full-size slice from synthesis through the floorplan, the power grid, taps,
the scan swap, global placement with repair and the scan stitch, and timed it at SS in the
functional mode with ideal clocks, 5% OCV, 10% on the macros and 30 ps of setup uncertainty. The
goal for the trial was a worst slack no worse than -50 ps and at least 150 ps on the dequeue loop
(next-pointer ``rdata_out`` to ``raddr_in``). The RTL changed between runs, so each run names
the revision it placed.

Floorplan
---------

The outline is the top's 200 x 152 um with a 0.54 um margin to the core. The ten payload macros
stand in five pairs along the far (north) edge, lanes 0 to 3 from west to east and the
descriptor pair last. A pair is two 16.72 um macros with a 5.4 um pin channel between them, so
38.84 um, and the pairs stand 1.08 um apart back to back. That spans 198.52 um, centred in the
200 um outline. Rows are cut 2.7 um to each side of a macro, which closes every pin channel to
cells, and 2.16 um above and below. The three register files stand in the band at y = 17.28 um,
the next-pointer file at the centre and each free list 46 um to one side with its pins toward the
centre.

================  =========================================================
Item              Setting
================  =========================================================
Signal pins       south edge, M5, each 128-bit lane of ``in_data`` and
                  ``out_data`` under its pair, bits interleaved, control
                  pins in the middle of lane 2
Routing           M2 to M6, clocks M4 to M6
Rails             M1, 0.018 um, on every row
M5 straps         0.12 um, pitch 10.8 um, over the macros onto their M4 bars
M6 straps         0.288 um, pitch 10.8 um, the block's supply pins
Taps              ``TAPCELL_ASAP7_75t_R`` every 25 um, also as end caps
Placement         density 0.62, timing and routability driven
================  =========================================================

Results
-------

===  ================================  ========  ======  =======  ========  =========  ======  ====
Run  RTL and flow                      WNS ps    TNS ns  Hold ps  Overflow  Cell area  Cells   SLVT
===  ================================  ========  ======  =======  ========  =========  ======  ====
P1   first compile, repair w/o Vt      -564.7    -414.0  -6.8     0.099     6,414      38,210  11%
P2   new DRR search, repair w/o Vt     -250.6    -34.8   -30.0    0.099     6,651      40,880  6.4%
P3   as P2, repair with Vt swaps       +30.1     0.0     -30.1    n/a       6,625      40,610  12.9%
P4   later revision, as P3             +39.4     0.0     -32.8    0.099     6,513      38,617  6.6%
P5   later revision, as P3             +33.8     0.0     -32.9    0.099     6,595      39,872  6.4%
P6   later revision, as P3             +33.3     0.0     -32.4    0.100     6,564      39,399  7.5%
===  ================================  ========  ======  =======  ========  =========  ======  ====

Cell area excludes macros and taps. Cells count everything but macros and taps after placement
repair and the stitch. Overflow is the global placer's final figure. The dequeue loop kept
+322 ps (P1), +438 ps (P2, P3), +402 ps (P4), +396 ps (P5) and +286 ps (P6), so the 150 ps
reserved for the parity ECO holds in every run. The P3 overflow was not kept.

P1: the DRR search
------------------

The worst paths ran through the DRR pick, 55 to 59 cells deep (``build/slice/reports/func/setup_paths.txt``)::

  Startpoint: u_dequeue.drr_stream[3]$_DFFE_PP_
  Endpoint: u_drr.pick_head[2]$_DFFE_PP_
     4    5.5   14.2   25.3   83.2 v rebuffer6491/Y (BUFx6f_ASAP7_75t_SL)
     1    0.7   16.2   27.0  632.4 ^ _42986_/Y (OA331x1_ASAP7_75t_SL)
     1    0.7   16.5   27.2  659.6 ^ _42987_/Y (OA331x1_ASAP7_75t_SL)
     ...
                            1490.0   data arrival time
                            -564.7   slack (VIOLATED)

The path starts at the stream that holds the turn, compares it against all 64 streams to exclude
it, runs two priority searches over the 64 candidates and then selects ``head[choice]``. Synthesis
built the searches as a row of AO331 and OA331 cells. The second group, -472 ps, ran from
``u_credit_account.owe`` to ``u_credit_account.held`` through a 64-stream search in 42 to 47
levels. Both are RTL structure and went back to the RTL owners. Synthesis had reported the clock
out of reach for the same path, which relaxes every other path as well.

P2 and P3: Vt swaps in placement repair
---------------------------------------

With the DRR search rewritten, synthesis met the clock by its own estimate, and placement left
-250.6 ps on ``u_drr.pick_valid`` to ``u_drr.pick_head[0]``. That path is 25 cells deep, almost
all RVT at 40 to 60 ps each, with loads of 1 to 2 fF, so wires were not the cause. The repair
log showed why it stopped: it had sized 1,728 cells up and swapped the threshold of none, because
it had been given a move list without Vt swaps (``tools/logs/slice-trial-placement.txt``). With the default moves the same netlist
reached +30.1 ps with 26,001 Vt swaps, slightly less cell area, and SLVT at 12.9% of cells, under
the limit of 35%. Placement itself was not changed.

Worst paths of P4
-----------------

===============================================  =============================================  =========  ======
Start                                            End                                            Slack ps   Levels
===============================================  =============================================  =========  ======
u_read_queue.depart_stream[5]                    u_credit_account.owe[16][5]                    +39.4      20
u_input.cell_stream[4]                           u_bank0.u_lane3 macro                          +39.6      22
u_credit_out.crd_valid                           u_credit_out.crd_stream[2]                     +41.1      16
u_drr.pick_stream[4]                             u_dequeue.drop_head[7]                         +42.2      22
u_credit_account.held[46][4]                     u_free_list1.free_count[8]                     +46.4      19
===============================================  =============================================  =========  ======

Hold
----

The hold figures are before the clock tree and are not judged yet. The worst are removal checks
of the reset synchronizers (``ring_rst_n`` and ``rst_n`` at a minimum input delay of 0, -30 ps)
and the input registers behind ``flt_*`` and ``in_data`` (about -10 ps). Hold repair belongs to
the clock tree stage.

Utilization
-----------

The floorplan report (``build/slice/reports/floorplan.txt``) puts the synthesized P4 netlist at
63.1% of the 200 x 152 um core, where the plan starts at 56%. 56% would need a core of 33,738
um2, 170.7 um tall at 200 um. After placement the check reads 66.5% (P4) and 66.7% (P6) against
its bound of 66%, and ``make slice-check`` fails on that line. At 48 streams the first compile
gave 17,744 um2 of cells and macros, which is 59% of the core by the synthesis areas, so even
the smallest allowed slice starts above 56% in this outline. This was not placed.

Global route
------------

The flow stops at placement, so the P5 layout was routed globally once by hand (M2 to M6, a
capacity reduction of 0.25 on every layer) to see whether the pin channels and the band hold the
wires. Usage was 25% overall and at most 32% on M3. Three gcell edges stayed over the reduced
capacity, all with free tracks, and the tightest spot, at (54, 68) um at the foot of a lane 1
macro, was at 106% of what detailed routing can fill. The worst slack with global-route
parasitics was +18.6 ps.

Not checked
-----------

The global route above was a single run and is not part of the flow. Timing is with ideal
clocks and placement parasitics. The shift mode was timed only to show that its constraints
match and cover every endpoint (+4,823 ps at P1). The FF corner was used only for the abstract.
