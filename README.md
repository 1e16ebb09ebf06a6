# Laxfield-VOQ

Laxfield-VOQ is the host-write virtual output queue of a SmartNIC, one per PCIe Gen5 x16 host
port. It sits between the receive DMA pipeline and the PCIe write engine and keeps one linked-list
queue of 64-byte cells per stream, so a translation fault on one tenant stalls only that tenant's
writes. The block is eight hardened queue slices (`voq_slice`, 48 streams and 512 cells each, 13
SRAM macros each) around a spine (`voq_top`) that steers cells to their slice, returns credits,
decodes fault events and merges the slices' output round-robin into one egress port. One cell
enters and one leaves per cycle at 1.0 GHz on ASAP7.

![routed top: eight slices around the spine](doc/figures/voq_top.png)

The routed top (840 x 385.6 um) with its eight slices, drawn from its GDS by `make pictures`
(metal layers M2 to M7; the SRAM macros have no layout in the kit and show as gaps).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the design review is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The slice's whole sign-off run (W2) gives SIGNOFF PASS. The top's
whole run (W3) passed all 26 checks that it finished, among them slack, electrical, clocks, IR drop,
LVS, routing, gate-level simulation and equivalence, and its DRC deck had read 282 of 656 windows
when the session ended the run, so the top's DRC, its record and the check of the slice's own run
stay open. The slice's run was made at commit `db850ac` and the top's at `db2f348`, which differ
only in run records; the slice layout is unchanged since `c4651d5` and the top layout since
`0a8c886`, and the testbench figures come from the same runs. The run records in
[runs/](runs/README.rst) give each run's details.

RTL freeze is declared at commit `7735340`: `rtl/` has not changed since, and the runs of this
pass called for no RTL change. Any later RTL change needs a reason from a report, a review
finding or a failing test, and the parity ECO goes in as a patch in `eco/` on the frozen design.
The frozen outline is 200 x 162.8 um for the slice and 840 x 385.6 um for the top.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS (0.63 V, 100 C), 1.0 GHz, 5% OCV, 30 ps | slack >= 0 | slice +38.5 ps; top +14.8 ps | whole sign-off runs W2 (slice) and W3 (top) |
| Hold at SS and FF, 10 ps | slack >= 0 | slice +2.1 ps; top +7.4 ps at FF | whole sign-off runs W2 (slice) and W3 (top) |
| Flat timing across both levels, extracted parasitics, func and shift | slack >= 0 | setup +13.9 ps at SS; hold +9.9 ps at FF, +27.4 ps at SS | `make flat-timing`, F2 |
| Egress throughput, every slice backlogged | >= 504 Gb/s | 512 Gb/s | testbench `test=workload` |
| Idle latency, empty unfaulted stream | <= 16 cycles | 13 cycles | testbench `test=workload` |
| Dequeue loop slack kept for the parity ECO | >= 150 ps | +411.1 ps | routed slice, SS |
| Slice starting utilization | 56% | 56.5% at the floorplan, 61.5% routed | `make check-targets` |
| Channels between slices | <= 12 um | 10 um | `make check-targets` |
| Layers | slice to M6, top to M7, M8 and M9 power only | slice M6, top M7 for signals | `make check-targets`, sign-off routing |
| SLVT share of cells | <= 35% per level | slice 5.2%, top 6.2% | `make check-targets` |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.42% VDD, 0.40% VSS; top 1.35% VDD, 1.34% VSS | sign-off ir, W2 and W3 |
| Clock-tree slew at every tree pin (our own check) | 60 ps at TT | slice 45.3 ps; top 118.8 ps at the ring_clk port's first buffer (open), 38.0 ps at register and macro pins | `make check-clock-slew` |
| Cells | slice about 25,000, top about 16,000 (estimates) | slice 30,035 synthesized at 48 streams, 40,863 routed; top 53,075 routed | sign-off size, check-targets |
| Mutants caught | 85% of 30, 70% of 20 control | slice 100% of 30 and 100% of 20; top passes | sign-off mutants, W2 and W3 |
| Line and branch coverage | 90% | slice 100% of lines, 99.6% of branches; top passes | sign-off coverage, W2 and W3 (in CI) |
| DRC and LVS | no class beyond a stock block's | slice: both pass; top: LVS passes, DRC not finished (282 of 656 windows read, open) | sign-off drc, lvs |
| Power (slice, workload) | | 65.3 mW (estimate, typical-only SRAM power) | slice W2 |

`STREAMS` is 48, the allowed value nearest 25,000 cells per slice. Slice timing at the top rests on
the slice's Liberty views, and the SRAM views are typical-only with a 10% derate, so those figures
are estimates. Flat timing reads the real netlists and parasitics of both levels.

Closed: the specification and interface (doc/), the review table, the Murphi models (`make model`),
full-size RTL of both levels with `STREAMS` set from trial synthesis, the self-checking testbench
with its twelve runs, constraints by mode for both levels, the flow of both levels from synthesis to
GDS with a scripted ECO stage on the routed top, the hand-off views of both levels (`make views`),
flat timing, RTL freeze, and CI with coverage. Our own checks pass for the scan shift through all 4
slice chains and 8 top chains, the four-state reset run, flat timing, utilization, channels, SLVT
share and routing layers. The clock-tree slew check judges every tree pin against 60 ps at TT and
reports SS and FF as well. `make signoff` was not run as one command: its parts (both layouts from a
clean worktree, both whole runs and our own checks) were run one by one.

Open: the top's `ring_clk` port slew in our own clock-tree check (the pin is on the south edge, 163
um of wire from the first row of the spine), the top's DRC, record and levels checks, which its
whole run did not reach, and the parity ECO. Open items of the sign-off are listed in
[signoff/pending](signoff/pending).

## Using it

| command | what it does |
| --- | --- |
| `make test` | the landing checks, as CI runs them (`.ci/run` calls it): function of both levels with coverage and mutants at the top, the slice flow through global placement with equivalence and the floorplan check, the top's placement, and the early constraint checks of both levels; about 30 minutes, most of it the mutants |
| `make signoff` | every level to GDS, the whole sign-off of the slice and then of the top, and our own checks (outside CI); fails unless both levels give SIGNOFF PASS and every own check passes |
| `make views` | the hand-off views of both levels: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC, under `build/slice/views`, `build/slice/final`, `build/top/views` and `build/top/final` |
| `make own-checks` | our own checks on the finished layouts: targets, clock-tree slew, scan shift, four-state reset and flat timing |
| `make slice` | slice synthesis, floorplan, placement with scan, views, equivalence, floorplan check |
| `make top-place top-check` | top synthesis with the slice views, floorplan, placement, checks |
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
