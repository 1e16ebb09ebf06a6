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

The routed top with the ECO'd slices (840 x 385.6 um) of commit `fbed81c` (run make-signoff-7),
with its eight slices outlined and named, drawn from its GDS by `make pictures` (metal layers
dimmed; the SRAM macros have no layout in the kit). The slice picture,
[doc/figures/voq_slice.png](doc/figures/voq_slice.png), outlines and names its 13 macros.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review is in
[doc/design_review.rst](doc/design_review.rst), and what chip integration needs is in
[doc/integration.rst](doc/integration.rst).

## Status

**Signed off.** One `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit `0f95522`, with
an empty build folder, gave SIGNOFF PASS for all four configurations, and every own check passed
(run make-signoff-8, [runs/make-signoff-8.rst](runs/make-signoff-8.rst), 06:22 to 09:07 UTC). It
ran under the current locked limits, whose `cells` are the requirements' estimates, so sign-off's
size check allows at most 37,500 synthesized cells in the slice and 24,000 in the top:

- `voq_slice`: **SIGNOFF PASS** (28 checks), size 30,029 cells of at most 37,500.
- `voq_slice_eco`: **SIGNOFF PASS** (29 checks), size 30,752 of at most 37,500, the frozen check
  (outline, ports, pins, pin order and placement kept, 6 of 6) and the goal of fewer than 3% of
  instances changed (550 of 43,226, 1.27%).
- `voq_top`: **SIGNOFF PASS** (29 checks), size 22,418 of at most 24,000, with DRC, levels,
  placement and LVS.
- `voq_top_eco`: **SIGNOFF PASS** (30 checks), size 22,418 of at most 24,000, with the frozen check
  (6 of 6) and levels.
- Own checks on the frozen and on the ECO'd layouts (targets, clock-tree slew at every corner and
  mode, scan shift, four-state reset, flat timing) and the ring node's handshake proofs and their
  mutants: all pass.

Every figure that sign-off records came out equal to make-signoff-7's
([runs/make-signoff-7.rst](runs/make-signoff-7.rst), commit `fbed81c`), so the layouts repeat and
the figures below hold for both runs.

**Release 1.1 is declared at commit `0f95522`**: the design of release 1.0, signed off under the
current locked limits. `signoff run --release` ran on both ECO configurations of that commit, on
make-signoff-8's build:

- `voq_slice_eco`: **SIGNOFF PASS** (30 checks, `record` among them).
- `voq_top_eco`: **SIGNOFF PASS** (31 checks, `record` and `levels` among them).

Release 1.0, at commit `ab3396d`, holds the same design and figures, signed off under the earlier
size ceilings. Commits after `0f95522` change only documents and records.

Open:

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

signoff/pending holds no row.

The parity ECO's before-and-after table for both levels is
[runs/parity-eco-compare.rst](runs/parity-eco-compare.rst), written by `make eco-compare` from
make-signoff-7. The ECO itself is described in [runs/slice-parity-eco.rst](runs/slice-parity-eco.rst).
`make views` built every hand-off view of both ECO'd levels on make-signoff-8's build (GDS, LEF,
Liberty for SS, TT and FF from one session each, netlist, SPEF and SDC) in about a minute, under
`build/handoff`.

RTL freeze is declared at commit `7735340`: `rtl/` has not changed since. The frozen outline is
200 x 162.8 um for the slice and 840 x 385.6 um for the top, and both levels' locked limits hold it
as a goal. The table's figures come from make-signoff-7 on commit `fbed81c`, and make-signoff-8 on
commit `0f95522` gave the same.

| Target (specification) | Limit | Measured, frozen | Measured, with the ECO | Run |
| --- | --- | --- | --- | --- |
| Setup at SS (0.63 V, 100 C), 1.0 GHz, 5% OCV, 30 ps | slack >= 0 | slice +69.4 ps; top +30.7 ps | slice +25.8 ps; top +30.7 ps | sign-off slack, make-signoff-7 |
| Hold at SS and FF, 10 ps | slack >= 0 | slice +10.1 ps, top +6.8 ps (FF) | slice +10.1 ps, top +6.8 ps (FF) | sign-off slack, make-signoff-7 |
| Flat timing across both levels, extracted parasitics, func and shift | slack >= 0 | setup +36.5 ps at SS; hold +12.2 ps at FF | setup +10.3 ps at SS; hold +12.2 ps at FF | `make flat-timing`, make-signoff-7 |
| Egress throughput, every slice backlogged | >= 504 Gb/s | 512 Gb/s | 512 Gb/s | testbench `test=workload`, make-signoff-7 |
| Idle latency, empty unfaulted stream | <= 16 cycles | 13 cycles | 13 cycles | testbench `test=workload`, make-signoff-7 |
| Dequeue loop slack kept for the parity ECO | >= 150 ps | 363.0 ps | 360.8 ps | routed slice, SS, E2; the slice's cells and signal nets are the same in make-signoff-7 |
| Parity ECO, instances changed | < 3% | | 1.27% (545 added, 5 removed); top 0 | `make eco-count` and sign-off goals, make-signoff-7 |
| Slice starting utilization | 56% | 56.5% at the floorplan, 61.5% routed | 61.7% routed | `make check-targets`, make-signoff-7 |
| Channels between slices | <= 12 um | 10 um | 10 um | `make check-targets`, make-signoff-7 |
| Layers | slice to M6, top to M7, M8 and M9 power only | slice M6, top M7 for signals | the same | `make check-targets`, sign-off routing |
| SLVT share of cells | <= 35% per level | slice 4.0%, top 22.2% | slice 4.3%, top 22.2% | `make check-targets`, make-signoff-7 |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.41%, top 1.35% | slice 0.41%, top 1.35% | sign-off ir, make-signoff-7 (estimates, typical-only SRAM power) |
| Clock tree slew at every tree pin, every corner and mode (our own check) | 60 ps | slice 58.5 ps, top 54.8 ps (SS) | slice 58.5 ps, top 54.8 ps (SS) | `make check-clock-slew`, make-signoff-7 |
| Cells, synthesized, buffers and ties aside | slice at most 37,500, top at most 24,000 (sign-off's size check: 1.5 times the estimates of 25,000 and 16,000) | slice 30,029 at 48 streams (40,714 placed); top 22,418 (41,006 placed) | slice 30,752 (41,254 placed); top 22,418 | sign-off size, make-signoff-8 |
| Mutants caught | 85% of 30, 70% of 20 control | slice 100% and 100%; top 100% and 90%, 2 control survivors caught by `make formal` | slice 100% and 100%; top 100% and 90%, the same two ring node survivors | sign-off mutants, make-signoff-7 |
| Line and branch coverage | 90% | slice 100% of lines, 99.6% of branches | slice 100% and 100% | sign-off coverage, make-signoff-7 |
| DRC and LVS | no class beyond a stock block's | 0 beyond the stock classes at both levels; LVS passes | 0 beyond the stock classes at both levels; LVS passes | sign-off drc (sampled windows) and lvs, make-signoff-7 |
| Power (workload, TT) | | slice 65.5 mW, top 545.1 mW | slice 65.6 mW, top 546.2 mW | sign-off power, make-signoff-7 (estimates) |

`STREAMS` is 48, the allowed value nearest 25,000 cells per slice. Slice timing at the top rests on
the slice's Liberty views, and the SRAM views are typical-only with a 10% derate, so those figures
are estimates. Flat timing reads the real netlists and parasitics of both levels.

CI (`.ci/run` with an empty HOME) passed 9 of 9 steps in 16.5 minutes in a clean-clone trial of
`3cc1d6d`, at the lowest priority beside the release run of `voq_top_eco`, and in 862 s on the last
landing.

## Using it

| command | what it does |
| --- | --- |
| `make test` | the landing checks, as CI runs them (`.ci/run` calls it): function of both levels with coverage and mutants at the top, the slice flow through global placement with equivalence and the floorplan check, the top's placement, the early constraint checks of both levels and the ring node's handshake proofs, in three lanes side by side on 15 cores; 16.5 minutes in the last clean-clone trial (of `3cc1d6d`, beside a sign-off run), most of it the mutants |
| `make signoff` | every level to GDS, the frozen design and its parity ECO, the whole sign-off of the four configurations (`voq_slice`, `voq_top`, `voq_slice_eco`, `voq_top_eco`; the slices side by side, then the tops one after the other) and our own checks on both designs and the ring node's handshake proofs (outside CI); fails unless all four give SIGNOFF PASS and every own check passes; 2 hours 45 minutes in make-signoff-8 (4 hours 4 minutes in make-signoff-7) |
| `make views` | the hand-off views of both levels of the ECO'd design (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC), gathered under `build/handoff/voq_slice` and `build/handoff/voq_top`; the frozen top's views stay under `build/top/views` |
| `make own-checks` | our own checks on the finished layouts: targets, clock-tree slew, scan shift, four-state reset and flat timing |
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
