# Laxfield-VOQ

Laxfield-VOQ is the host-write virtual output queue of a SmartNIC, one per PCIe Gen5 x16 host
port. It sits between the receive DMA pipeline and the PCIe write engine and keeps one linked-list
queue of 64-byte cells per stream, so a translation fault on one tenant stalls only that tenant's
writes. The block is eight hardened queue slices (`voq_slice`, 48 streams and 512 cells each, 13
SRAM macros each) around a spine (`voq_top`) that steers cells to their slice, returns credits,
decodes fault events and merges the slices' output round-robin into one egress port. One cell
enters and one leaves per cycle at 1.0 GHz on ASAP7. The slice carries the late parity ECO of the
specification's Parity ECO section.

![routed top with the parity ECO: eight slices around the spine](doc/figures/voq_top.png)

The routed top with the ECO'd slices (840 x 385.6 um) of commit `1627663` (run make-signoff-9),
with its eight slices outlined and named, drawn from its GDS by `make pictures` (metal layers
dimmed; the SRAM macros have no layout in the kit). The slice picture,
[doc/figures/voq_slice.png](doc/figures/voq_slice.png), outlines and names its 13 macros.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review is in
[doc/design_review.rst](doc/design_review.rst), and what chip integration needs is in
[doc/integration.rst](doc/integration.rst).

## Status

**Signed off.** One `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit `1627663`, with
an empty build folder, gave SIGNOFF PASS for all four configurations, and every own check passed
(run make-signoff-9, [runs/make-signoff-9.rst](runs/make-signoff-9.rst), 20:40 to 23:24 UTC):

- `voq_slice`: **SIGNOFF PASS** (28 checks), size 30,029 cells of at most 37,500.
- `voq_slice_eco`: **SIGNOFF PASS** (29 checks), size 30,752 of at most 37,500, the frozen check
  (outline, ports, pins, pin order and placement kept, 6 of 6) and the goal of fewer than 3% of
  instances changed (636 of 42,273, 1.50%).
- `voq_top`: **SIGNOFF PASS** (29 checks), size 22,425 of at most 24,000, with DRC, levels,
  placement and LVS.
- `voq_top_eco`: **SIGNOFF PASS** (30 checks), size 22,425 of at most 24,000, with the frozen check
  (6 of 6) and levels.
- Own checks on the frozen and on the ECO'd layouts (targets, clock-tree slew at every corner and
  mode on the open extractor's parasitics, scan shift, four-state reset, flat timing) and the ring
  node's handshake proofs and their mutants: all pass.

**Release 1.2 is declared at commit `64a5702`**: the design of `1627663` with make-signoff-9's
figures in runs/signoff.csv. `signoff run --release` ran on both ECO configurations of that commit,
on make-signoff-9's build:

- `voq_slice_eco`: **SIGNOFF PASS** (30 checks, `record` among them).
- `voq_top_eco`: **SIGNOFF PASS** (31 checks, `record` and `levels` among them).

Release 1.1, at commit `0f95522`, has the known issue below, and release 1.0, at `ab3396d`, holds
the same design as 1.1.

Commits after `1627663` change only documents, records and comments. The final DEFs of both
levels, frozen and ECO'd, rebuilt in the working folder from commit `e11fd04`, are byte for byte
those of make-signoff-9.

## Known issues

Release 1.1 (commit `0f95522`) breaks the 60 ps limit that both levels' constraints put on clock
paths (`set_max_transition -clock_path`), on the extraction that sign-off's timing reads. Sign-off
1.6d does not judge that limit, and our own check read the router's extraction, which gives a wide
wire its drawn width, so both passed it:

- `voq_slice:electrical:slew/func/SS`, `slew/shift/SS`: 9 pins over, worst
  `u_bank1.u_lane1.g_w128.u_ram/clk` 126.0 ps; `slew/func/TT`, `slew/shift/TT`: 8 pins over,
  120.3 ps; `slew/func/FF`, `slew/shift/FF`: 8 pins over, 117.2 ps. `voq_slice_eco` the same.
- `voq_top:electrical:slew/func/SS`, `slew/shift/SS`: 1 pin over, `ring_delay15999/A` 80.6 ps;
  TT 76.2 ps and FF 74.2 ps. `voq_top_eco` the same.

Release 1.0 (commit `ab3396d`) was built by the same flow and gave the same sign-off figures, so it
has the same issue, although its layouts were not measured again.

From commit `1627663` on, the clock slew check reads the open extractor's parasitics and fails on
those layouts, and the design meets the limit at every tree pin, corner and mode (table below).
How, and what it cost, is in [runs/clock-slew-extraction.rst](runs/clock-slew-extraction.rst).

## Open

- Two hand-made mutants of the parity logic survive: one is equivalent by reading (no proof run),
  and one, which makes the drop lane leave its stream on any break and start again a cycle later,
  moves only the drop schedule, which the specification does not fix and no port shows.
- The testbench counts the cells that leave after a FAULT or FLUSH only from the third cycle after
  the event, and holds that count to 21, while the specification's bound of 21 counts from the
  cycle after the event. Cells of the first two cycles are not counted (the most counted is 17, in
  the events run of `make bench` at `0f95522`).
- Sign-off's DRC reads a sample of each layout's windows (656 of 3,276 at the top, 68 of 340 in a
  slice); the other windows were not read.
- The kit's SRAM and register-file views are typical only, so timing through them, power and IR
  drop are estimates, as sign-off notes.
- The ring clock's period may drift from 4 to 6 ns (the node's proof covers that range), but the
  constraints and sign-off time it at 5.0 ns only.
- The margins that the clock slew fix left are thin in places: the top's worst clock tree pin reads
  58.5 ps at SS against 60, flat hold at FF is +5.0 ps (frozen) and +5.7 ps (ECO'd), sign-off hold
  at FF is +8.6 ps in the slice and +9.0 ps at the top, and the slice's static drop is 0.83% of its
  1% share.
- Against release 1.1 the top's pins moved by up to 13.0 um along their edges, and three single-bit
  pins changed from M4 to M6 ([doc/integration.rst](doc/integration.rst), Pins and sides).

signoff/pending holds no row.

The parity ECO's before-and-after table for both levels is
[runs/parity-eco-compare.rst](runs/parity-eco-compare.rst), written by `make eco-compare` from
make-signoff-9. The ECO itself is described in [runs/slice-parity-eco.rst](runs/slice-parity-eco.rst),
and its threshold swaps in [runs/clock-slew-extraction.rst](runs/clock-slew-extraction.rst).

RTL freeze is declared at commit `7735340`: `rtl/` has not changed since. The frozen outline is
200 x 162.8 um for the slice and 840 x 385.6 um for the top, and both levels' locked limits hold it
as a goal. The table's figures come from make-signoff-9 on commit `1627663`.

| Target (specification) | Limit | Measured, frozen | Measured, with the ECO | Run |
| --- | --- | --- | --- | --- |
| Setup at SS (0.63 V, 100 C), 1.0 GHz, 5% OCV, 30 ps | slack >= 0 | slice +64.4 ps; top +50.2 ps | slice +27.2 ps; top +50.2 ps | sign-off slack |
| Hold at SS and FF, 10 ps | slack >= 0 | slice +8.6 ps, top +9.0 ps (FF) | slice +8.6 ps, top +9.0 ps (FF) | sign-off slack |
| Flat timing across both levels, extracted parasitics, func and shift | slack >= 0 | setup +57.0 ps at SS; hold +5.0 ps at FF | setup +20.0 ps at SS; hold +5.7 ps at FF | `make flat-timing` |
| Egress throughput, every slice backlogged | >= 504 Gb/s | 512 Gb/s | 512 Gb/s | testbench `test=workload` |
| Idle latency, empty unfaulted stream | <= 16 cycles | 13 cycles | 13 cycles | testbench `test=workload` |
| Dequeue loop slack kept for the parity ECO | >= 150 ps | 397.6 ps | 395.0 ps | routed slice, SS, flow's timing |
| Parity ECO, instances changed | < 3% | | 1.50% (581 added, 4 removed, 51 resized); top 0 | `make eco-count` and sign-off goals |
| Slice starting utilization | 56% | 56.5% at the floorplan, 61.3% routed | 61.7% routed (sign-off) | `make check-targets` |
| Channels between slices | <= 12 um | 10 um | 10 um | `make check-targets` |
| Layers | slice to M6, top to M7, M8 and M9 power only | slice M6, top M7 for signals | the same | `make check-targets`, sign-off routing |
| SLVT share of cells | <= 35% per level | slice 5.3%, top 16.4% | slice 5.7% | `make check-targets`, routed slice timing |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.83%, top 1.35% | slice 0.83%, top 1.35% | sign-off ir (estimates, typical-only SRAM power) |
| Clock tree slew at every tree pin, every corner and mode, on the open extractor's parasitics (our own check) | 60 ps | slice 52.9 ps, top 58.5 ps (SS) | slice 54.1 ps, top 58.5 ps (SS) | `make check-clock-slew` |
| Cells, synthesized, buffers and ties aside | slice at most 37,500, top at most 24,000 (sign-off's size check: 1.5 times the estimates of 25,000 and 16,000) | slice 30,029 at 48 streams (39,681 placed); top 22,425 (39,284 placed) | slice 30,752 (40,258 placed); top 22,425 | sign-off size |
| Mutants caught | 85% of 30, 70% of 20 control | slice 100% and 100%; top 100% and 90%, 2 control survivors caught by `make formal` | slice 100% and 100%; top 100% and 90%, the same two ring node survivors | sign-off mutants |
| Line and branch coverage | 90% | slice 100% of lines, 99.6% of branches | slice 100% and 100% | sign-off coverage |
| DRC and LVS | no class beyond a stock block's | 0 beyond the stock classes at both levels; LVS passes | 0 beyond the stock classes at both levels; LVS passes | sign-off drc (sampled windows) and lvs |
| Power (workload, TT) | | slice 65.6 mW, top 545.6 mW | slice 65.7 mW, top 546.7 mW | sign-off power (estimates) |

All figures are from make-signoff-9. `STREAMS` is 48, the allowed value nearest 25,000 cells per
slice. Slice timing at the top rests on the slice's Liberty views, and the SRAM views are
typical-only with a 10% derate, so those figures are estimates. Flat timing reads the real
netlists and parasitics of both levels.

CI (`.ci/run` with an empty HOME) passed 9 of 9 steps in 16.6 minutes in clean-clone trials of
`1627663` and of `4719533`, each at the lowest priority beside a sign-off run, and in 607 s on the
last landing.

## Using it

| command | what it does |
| --- | --- |
| `make test` | the landing checks, as CI runs them (`.ci/run` calls it): function of both levels with coverage and mutants at the top, the slice flow through global placement with equivalence and the floorplan check, the top's placement, the early constraint checks of both levels and the ring node's handshake proofs, in three lanes side by side on 15 cores; 16.6 minutes in the last clean-clone trial (of `1627663`, beside a sign-off run), most of it the mutants |
| `make signoff` | every level to GDS, the frozen design and its parity ECO, the whole sign-off of the four configurations (`voq_slice`, `voq_top`, `voq_slice_eco`, `voq_top_eco`; the slices side by side, then the tops one after the other) and our own checks on both designs and the ring node's handshake proofs (outside CI); fails unless all four give SIGNOFF PASS and every own check passes; 2 hours 44 minutes in make-signoff-9 |
| `make views` | the hand-off views of both levels of the ECO'd design (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC), gathered under `build/handoff/voq_slice` and `build/handoff/voq_top`; the frozen top's views stay under `build/top/views` |
| `make own-checks` | our own checks on the finished layouts: targets, clock-tree slew on the open extractor's parasitics, scan shift, four-state reset and flat timing |
| `make slice` | slice synthesis, floorplan, placement with scan, views, equivalence, floorplan check |
| `make top-place top-check` | top synthesis with the slice views, floorplan, placement, checks |
| `make eco-bench` | the parity ECO's patches applied to a copy of the sources under `build/eco/src`, and the ECO's twelve testbench runs on it (ten frozen runs, two frozen runs merged into one, and the parity run) |
| `make eco-slice` | the parity ECO on the frozen routed slice: patched synthesis, netlist patch, repair, reroute, views, the changed-instance count and equivalence |
| `make eco-top` | the frozen routed top with the ECO'd slice's views through its own timing ECO stage, fill and GDS with the ECO'd slice |
| `make eco-compare` | the ECO's before-and-after table (runs/parity-eco-compare.rst) from the last `make signoff` |
| `make formal`, `make formal-mutants` | the proof of the ring node's handshake order (k-induction with SymbiYosys and z3), and the same check failing on two mutants of the node |
| `make model` | the two Murphi models (outside CI; needs Debian's `rumur`) |

The project needs the `signoff` command (its sign-off), Verilator, Yosys with read_slang,
OpenROAD, KLayout, and the team's synthesis, layout, simulation and equivalence tools, which are
named with their versions and steps in [tools/README.rst](tools/README.rst). `build/` may be a
link to a cache folder; the checkout builds without anything outside it.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `voq_pkg.sv` holds `STREAMS` |
| `models/` | simulation models of the kit macros and of the kit cells the RTL instantiates |
| `tb/` | the top-level testbench and its reference model |
| `model/` | Murphi models of the credit protocol and of the slice pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow, one script per stage, and the make fragments |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | the project's own checks |
| `formal/` | the formal check of the ring node's handshake |
| `runs/` | the run table and records |
| `doc/` | specification, interface, design review, integration notes |
