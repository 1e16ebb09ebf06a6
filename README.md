# Laxfield-VOQ

Laxfield-VOQ is the host-write virtual output queue of a SmartNIC, one per PCIe Gen5 x16 host
port. It sits between the receive DMA pipeline and the PCIe write engine and keeps one linked-list
queue of 64-byte cells per stream, so a translation fault on one tenant stalls only that tenant's
writes. The block is eight hardened queue slices (`voq_slice`, 48 streams and 512 cells each, 13
SRAM macros each) around a spine (`voq_top`) that steers cells to their slice, returns credits,
decodes fault events and merges the slices' output round-robin into one egress port. One cell
enters and one leaves per cycle at 1.0 GHz on ASAP7.

![routed top: eight slices around the spine](doc/figures/voq_top.png)

The routed top (840 x 385.6 um) of commit `b114dd5` with its eight slices outlined and named,
drawn from its GDS by `make pictures` (metal layers dimmed; the SRAM macros have no layout in the
kit). The slice picture, [doc/figures/voq_slice.png](doc/figures/voq_slice.png), outlines and names its
13 macros.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the design review is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The one `make signoff SIGNOFF_FLAGS=--record` of this pass ran on a
clean clone of commit `4569731` with an empty build folder (run record
[runs/make-signoff-1.rst](runs/make-signoff-1.rst)). It built both levels from synthesis to GDS in
17 minutes, and the slice's whole run gives **SIGNOFF PASS** (28 checks). The top's whole run found
a fault of the flow: the scan reorder behind the clock tree had moved the buffer on each chain's way
out, on which repair had also hung functional loads, so four slice inputs and one output took the
wrong flop, and equivalence, RTL and the gate-level runs failed. Its electrical check also found the
`out_ready` port without its buffer, which setup repair had taken out. Both are fixed (commits
`5daf887` and `b114dd5`). Run alone on the rebuilt top, sign-off's equiv, rtl, gatesim (24 of 24),
electrical and corners checks and every own check pass, and the slack check misses hold at FF by 1.1
ps on two ingress bits. No whole run of the fixed top has been made yet. The whole run also failed
DRC on one rule beyond the stock classes (M4.W.3, 24,854 markers inside the slices' outlines, on the kit's
macro supply pins) and sign-off's placement legality check stopped with an internal error on the top's
rows, so the top is open. Our own checks pass on both the layouts of that run and the rebuilt top.

The slice figures below come from that run. The top's come from the whole run where the fix does
not touch them (DRC, LVS, grid) and otherwise from the rebuilt top of `b114dd5`, as
each row says.

RTL freeze is declared at commit `7735340`: `rtl/` has not changed since. The parity ECO goes in as
patches in `eco/` on the frozen design. The frozen outline is 200 x 162.8 um for the slice and
840 x 385.6 um for the top, and both levels' locked limits hold it as a goal.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS (0.63 V, 100 C), 1.0 GHz, 5% OCV, 30 ps | slack >= 0 | slice +69.4 ps; top +43.8 ps | slice: make-signoff-1; top: sign-off slack on the rebuilt top of `b114dd5` |
| Hold at SS and FF, 10 ps | slack >= 0 | slice +10.1 ps at FF; top -1.1 ps at FF on two ingress bits (open) | slice: make-signoff-1; top: sign-off slack on the rebuilt top of `b114dd5` |
| Flat timing across both levels, extracted parasitics, func and shift | slack >= 0 | setup +44.8 ps at SS; hold +0.0 ps at FF, +9.7 ps at SS (rebuilt top of `b114dd5`); +28.7 ps and +6.4 ps on the layouts of `4569731` | `make flat-timing` (own checks of make-signoff-1 and of the rebuilt top) |
| Egress throughput, every slice backlogged | >= 504 Gb/s | 512 Gb/s | testbench `test=workload`, make-signoff-1 |
| Idle latency, empty unfaulted stream | <= 16 cycles | 13 cycles | testbench `test=workload`, make-signoff-1 |
| Dequeue loop slack kept for the parity ECO | >= 150 ps | +363.0 ps | routed slice, SS, make-signoff-1 |
| Slice starting utilization | 56% | 56.5% at the floorplan, 61.5% routed | `make check-targets`, make-signoff-1 |
| Channels between slices | <= 12 um | 10 um | `make check-targets` |
| Layers | slice to M6, top to M7, M8 and M9 power only | slice M6, top M7 for signals | `make check-targets`, sign-off routing |
| SLVT share of cells | <= 35% per level | slice 4.0%, top 21.1% (SLVT hold cells) | `make check-targets` |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.41%; top not measured: the check stopped because the workload failed on the faulty netlist of `4569731`, and the rebuilt top has no whole run (1.35% and 1.34% in the earlier run W3, on a grid that this pass changed only by the pocket's rails) | sign-off ir, make-signoff-1 |
| Clock tree slew at every tree pin, every corner and mode (our own check) | 60 ps | slice 58.5 ps at SS, 48.6 ps at TT, 44.0 ps at FF; top 54.5 ps at SS, 47.4 ps at TT, 47.3 ps at FF | `make check-clock-slew`, make-signoff-1 (slice) and the rebuilt top of `b114dd5` |
| Cells | slice about 25,000, top about 16,000 (estimates) | slice 30,035 synthesized at 48 streams, 40,714 placed; top 22,428 synthesized, 39,803 placed (hold buffers 4,638, slew buffers 852, setup buffers 7,258) | sign-off size, check-targets |
| Mutants caught | 85% of 30, 70% of 20 control | slice 100% and 100%; top passes, with 3 survivors listed below | sign-off mutants, make-signoff-1 |
| Line and branch coverage | 90% | slice 100% of lines, 99.6% of branches; top passes | sign-off coverage, make-signoff-1 (also in CI) |
| DRC and LVS | no class beyond a stock block's | slice: 0 markers beyond the stock classes (33,289 stock markers in 12 rules, 68 of 340 windows), LVS passes; top: one rule beyond the stock classes (M4.W.3, 24,854 markers, open; 656 of 3,276 windows), LVS passes | sign-off drc, lvs, make-signoff-1 |
| Power (slice, workload) | | 65.5 mW (estimate, typical-only SRAM power) | slice, make-signoff-1 |

`STREAMS` is 48, the allowed value nearest 25,000 cells per slice. Slice timing at the top rests on
the slice's Liberty views, and the SRAM views are typical-only with a 10% derate, so those figures
are estimates. Flat timing reads the real netlists and parasitics of both levels.

Closed in this pass: the lock with the frozen outlines; the clock tree slew limit in both levels'
constraints, judged at every corner and mode by our own check (which fails on the old layouts), with
a ring clock pocket of rows beside the `ring_clk` pin and a clock buffer for each regfile clock pin;
the slice's hold repair on the routed layout (sign-off hold at FF from +2.1 ps to +10.1 ps); the
fault capture registers at the north channel's exit and SLVT hold cells (flat setup from +13.9 ps to
+44.8 ps); the top's scan chains reordered by clock leaf and the router's crosstalk repair turned
off (slew buffers from 11,633 to 852); the top's clock depth explained in the plan and a designed
trunk tried and dropped; `make signoff` as one command from a clean clone, which found the two faults
above; CI lanes side by side; layout pictures with macro and slice outlines. The parity ECO has its
RTL and testbench patches (all 16 runs pass) and a netlist patch at 1.50% of the slice's instances.

Open, each in [signoff/pending](signoff/pending): the top's hold miss of 1.1 ps at FF, its M4.W.3
markers, the placement check's internal error (a fault of the command, with the flow's own
check_placement standing in), and its record, since no whole run of the fixed top has been made.
The parity ECO misses setup at SS by 64 ps and its equivalence check ended inconclusive, so its
sign-off configurations, the top with the ECO'd slice, the ECO's views and release 1.0 are not
done. CI took 30.8 minutes in a clean-clone trial on a machine loaded to a one-minute average of 24
on 15 cores, against the 20-minute aim; its time on a quiet machine is not measured. The top's
mutant run keeps three survivors that need better tests (a stuck write-mask bit of a free-list
regfile, an inverted read-data hold term and a stuck sample in the ring node), and two hand-made
mutants of the ECO survive (one equivalent, one a one-cycle pick block that no run observes).
`doc/integration.rst` still gives the figures of the earlier pass.

## Using it

| command | what it does |
| --- | --- |
| `make test` | the landing checks, as CI runs them (`.ci/run` calls it): function of both levels with coverage and mutants at the top, the slice flow through global placement with equivalence and the floorplan check, the top's placement, and the early constraint checks of both levels, in three lanes side by side on 15 cores; about 30 minutes on a loaded machine, most of it the mutants |
| `make signoff` | every level to GDS, the whole sign-off of the slice and then of the top, and our own checks (outside CI); fails unless both levels give SIGNOFF PASS and every own check passes |
| `make views` | the hand-off views of both levels: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC, under `build/slice/views`, `build/slice/final`, `build/top/views` and `build/top/final` |
| `make own-checks` | our own checks on the finished layouts: targets, clock-tree slew, scan shift, four-state reset and flat timing |
| `make slice` | slice synthesis, floorplan, placement with scan, views, equivalence, floorplan check |
| `make top-place top-check` | top synthesis with the slice views, floorplan, placement, checks |
| `make eco-bench` | the parity ECO's patches applied to a copy of the sources under `build/eco/src`, and every testbench run with the four parity runs on it |
| `make eco-slice` | the parity ECO on the frozen routed slice: patched synthesis, netlist patch, repair, reroute, views, the changed-instance count and equivalence (not closed, see Status) |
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
| `runs/` | the run table and records |
| `doc/` | specification, interface, design review, integration notes |
