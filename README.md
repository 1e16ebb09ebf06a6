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

The routed top with the ECO'd slices (840 x 385.6 um) of commit `02ef454` (run make-signoff-4),
with its eight slices outlined and named, drawn from its GDS by `make pictures` (metal layers
dimmed; the SRAM macros have no layout in the kit). The slice picture,
[doc/figures/voq_slice.png](doc/figures/voq_slice.png), outlines and names its 13 macros.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review is in
[doc/design_review.rst](doc/design_review.rst), and what chip integration needs is in
[doc/integration.rst](doc/integration.rst).

## Status

**Release 1.0 is declared at commit `02ef454`, and it is not signed off.** Both slices, the frozen
one and the ECO'd one, give SIGNOFF PASS there, and every own check passes on both designs. The top,
frozen or ECO'd, gave SIGNOFF OPEN on two rows with a 'tool:' reason (below), so
`signoff run --release` passes on `voq_slice_eco` and fails on `voq_top_eco`. The hand-off and the
release go on from that routed database, as the specification allows for a fault of the command.

The figures of release 1.0 come from one `make signoff SIGNOFF_FLAGS=--record` on a clean clone of
commit `02ef454` with an empty build folder ([runs/make-signoff-4.rst](runs/make-signoff-4.rst)):

- `voq_slice`: **SIGNOFF PASS** (28 checks).
- `voq_slice_eco`: **SIGNOFF PASS** (29 checks), among them the frozen check (outline, ports, pins,
  pin order and placement kept, 6 of 6) and the goal of fewer than 3% of instances changed (550 of
  43,226, 1.27%).
- `voq_top_eco`: SIGNOFF OPEN, 28 checks passed, among them the frozen check, levels, gatesim, LVS
  and slack. Placement and DRC were open on the two 'tool:' rows.
- `voq_top`: SIGNOFF OPEN, 27 checks passed, the same two rows open (run again alone on the same
  build after make's run was ended for memory).
- Own checks on the frozen and on the ECO'd layouts all pass, and `make check-drc-macro-pins` places
  all 24,854 M4.W.3 markers of each top on M4 pins of 81 kit macros inside the slices.
- Release runs: `voq_slice_eco` **SIGNOFF PASS** (30 checks); `voq_top_eco` SIGNOFF FAIL, 29 passed,
  failing only on the two 'tool:' rows.

Since release 1.0 the flow has changed the top's layout, and that layout has not had a whole
sign-off run ([runs/make-signoff-5.rst](runs/make-signoff-5.rst)):

- Placement row closed. Sign-off's legality check stopped on the gap in y between the ring clock
  pocket and the spine. Rows now run up the south middle channel, closed to placement until fill,
  and a delay tap holds the top's ring output registers within 10 ps of the slices' ring registers,
  without which flat hold failed on `ring_out_*` (-18.7 ps at FF)
  ([runs/top-channel-rows.rst](runs/top-channel-rows.rst)). The frozen top's whole run in
  make-signoff-5 passed placement (4 of 4) and grid (7 of 7).
- The same run failed the top's electrical check on one pin (`flt_stream[2]`, 321.7 ps against 320 ps
  at SS), because the router had taken the fault sideband's 168 um port nets to M7. They are now
  routed at triple spacing (commit `4094432`). On a trial of that commit, sign-off's placement (4 of
  4), electrical (13 of 13, worst slew 258.3 ps) and slack (42 of 42, setup +30.7 ps at SS, hold
  +6.8 ps at FF) pass on the frozen top and on the ECO'd top, whose frozen check passes too, and flat
  timing and our own checks pass. The top's DRC has not been judged on these layouts (a DRC-only run
  was stopped at 140 of 656 windows).
- M4.W.3 row still open, after three attempts. Drawing the kit macros' pins into the slice's GDS
  removed the M4.W.3 markers but took the macros out of sign-off's black boxes, so it judged the
  kit's own 24 nm between a signal pin and its supply strap (M4.S.2) and failed both slices; the
  change was reverted ([runs/top-drc-macro-pins.rst](runs/top-drc-macro-pins.rst)).
- make-signoff-5 itself (commit `037ec9c`, with those pin rectangles) gave SIGNOFF FAIL on both
  slices (DRC only) and on the frozen top (DRC, electrical and levels), and was ended by us before the
  ECO'd top.

The parity ECO's before-and-after table for both levels is
[runs/parity-eco-compare.rst](runs/parity-eco-compare.rst), written by `make eco-compare` from
make-signoff-3 (its frozen top column from make-signoff-2), whose layouts and figures make-signoff-4
repeated. The ECO itself is described in [runs/slice-parity-eco.rst](runs/slice-parity-eco.rst).
`make views` built every hand-off view of both ECO'd levels on make-signoff-4's build (GDS, LEF,
Liberty for SS, TT and FF from one session each, netlist, SPEF and SDC) in 114 s.

RTL freeze is declared at commit `7735340`: `rtl/` has not changed since. The frozen outline is
200 x 162.8 um for the slice and 840 x 385.6 um for the top, and both levels' locked limits hold it
as a goal. The table holds release 1.0's figures, from make-signoff-4 on commit `02ef454`.

| Target (specification) | Limit | Measured, frozen | Measured, with the ECO | Run |
| --- | --- | --- | --- | --- |
| Setup at SS (0.63 V, 100 C), 1.0 GHz, 5% OCV, 30 ps | slack >= 0 | slice +69.4 ps; top +40.5 ps | slice +25.8 ps; top +40.5 ps | sign-off slack, make-signoff-4 |
| Hold at SS and FF, 10 ps | slack >= 0 | slice +10.1 ps, top +10.2 ps (FF) | slice +10.1 ps, top +10.2 ps (FF) | sign-off slack, make-signoff-4 |
| Flat timing across both levels, extracted parasitics, func and shift | slack >= 0 | setup +34.1 ps at SS; hold +12.1 ps at FF | setup +10.3 ps at SS; hold +5.7 ps at FF | `make flat-timing`, make-signoff-4 |
| Egress throughput, every slice backlogged | >= 504 Gb/s | 512 Gb/s | 512 Gb/s | testbench `test=workload`, make-signoff-4 |
| Idle latency, empty unfaulted stream | <= 16 cycles | 13 cycles | 13 cycles | testbench `test=workload`, make-signoff-4 |
| Dequeue loop slack kept for the parity ECO | >= 150 ps | 363.0 ps | 360.8 ps | routed slice, SS, E2 (make-signoff-3 changed the same 550 instances) |
| Parity ECO, instances changed | < 3% | | 1.27% (545 added, 5 removed); top 0 | `make eco-count` and sign-off goals, make-signoff-4 |
| Slice starting utilization | 56% | 56.5% at the floorplan, 61.5% routed | 61.7% routed | `make check-targets`, make-signoff-4 |
| Channels between slices | <= 12 um | 10 um | 10 um | `make check-targets`, make-signoff-4 |
| Layers | slice to M6, top to M7, M8 and M9 power only | slice M6, top M7 for signals | the same | `make check-targets`, sign-off routing |
| SLVT share of cells | <= 35% per level | slice 4.0%, top 20.8% | slice 4.3%, top 20.8% | `make check-targets`, make-signoff-4 |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.41%, top 1.35% | slice 0.41%, top 1.35% | sign-off ir (estimates, typical-only SRAM power) |
| Clock tree slew at every tree pin, every corner and mode (our own check) | 60 ps | slice 58.5 ps, top 54.3 ps (SS) | slice 58.5 ps, top 54.3 ps (SS) | `make check-clock-slew`, make-signoff-4 |
| Cells | slice about 25,000, top about 16,000 (estimates) | slice 30,035 synthesized at 48 streams, 40,714 placed; top 22,428 synthesized, 39,618 placed | slice 30,758 synthesized, 41,254 placed | sign-off size, make-signoff-4 |
| Mutants caught | 85% of 30, 70% of 20 control | slice 100% and 100% (95% in make-signoff-4, before the new events test); top 100% and 90%, 2 control survivors caught by `make formal` | slice 100% and 100% (96.7% and 95% before the new events tests); top 100% and 90%, the same two ring node survivors | sign-off mutants, slices alone on `d7eaa02`, top make-signoff-4 |
| Line and branch coverage | 90% | slice 100% of lines, 99.6% of branches | slice 100% and 100% | sign-off coverage, make-signoff-4 |
| DRC and LVS | no class beyond a stock block's | slice 0 beyond the stock classes; top M4.W.3 only (open, 'tool:'); LVS passes | slice 0 beyond the stock classes; top M4.W.3 only (open, 'tool:'); LVS passes at both levels | sign-off drc, lvs |
| Power (workload, TT) | | slice 65.5 mW, top 544.3 mW | slice 65.6 mW, top 545.4 mW | sign-off power (estimates) |

`STREAMS` is 48, the allowed value nearest 25,000 cells per slice. Slice timing at the top rests on
the slice's Liberty views, and the SRAM views are typical-only with a 10% derate, so those figures
are estimates. Flat timing reads the real netlists and parasitics of both levels.

Closed in this pass: the top's placement row, by rows up the south middle channel and a delay tap
that holds the top's ring output registers to the slices' ring registers (sign-off's placement check
passed in the frozen top's whole run of make-signoff-5); the electrical miss that those routes
brought, by triple spacing on the fault sideband's port nets (passed by parts on a trial).

Open, each in [signoff/pending](signoff/pending) or below:

- the M4.W.3 row of the top ('tool:'), after three attempts, so neither top configuration can give
  SIGNOFF PASS and the top's release run fails;
- a whole `make signoff` of commit `4094432` or later: the current layouts of the top have been
  checked by parts only, and no `make signoff` has yet given all four verdicts by itself;
- two hand-made mutants of the parity logic survive: one is equivalent by reading (no proof run),
  and one, which makes the drop lane leave its stream on any break and start again a cycle later,
  moves only the drop schedule, which the specification does not fix and no port shows.

CI (`.ci/run` with an empty HOME) passed 9 of 9 steps in 20.5 minutes in a clean-clone trial of
`4094432`, beside three sign-off and check runs of the trial layouts, and in 923 s on the last
landing.

## Using it

| command | what it does |
| --- | --- |
| `make test` | the landing checks, as CI runs them (`.ci/run` calls it): function of both levels with coverage and mutants at the top, the slice flow through global placement with equivalence and the floorplan check, the top's placement, the early constraint checks of both levels and the ring node's handshake proofs, in three lanes side by side on 15 cores; 20.5 minutes in the last clean-clone trial (of `4094432`, beside three other runs), most of it the mutants |
| `make signoff` | every level to GDS, the frozen design and its parity ECO, the whole sign-off of the four configurations (`voq_slice`, `voq_top`, `voq_slice_eco`, `voq_top_eco`; the slices side by side, then the tops one after the other) and our own checks on both designs, including the placement of the top's M4.W.3 markers and the ring node's handshake proofs (outside CI); fails unless all four give SIGNOFF PASS and every own check passes |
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
