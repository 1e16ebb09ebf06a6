# Laxfield-VOQ

Laxfield-VOQ is the host-write virtual output queue of a SmartNIC, one per PCIe Gen5 x16 host
port. It sits between the receive DMA pipeline and the PCIe write engine and keeps one linked-list
queue of 64-byte cells per stream, so a translation fault on one tenant stalls only that tenant's
writes. The block is eight hardened queue slices (`voq_slice`, 48 streams and 512 cells each, 13
SRAM macros each) around a spine (`voq_top`) that steers cells to their slice, returns credits,
decodes fault events and merges the slices' output round-robin into one egress port. One cell
enters and one leaves per cycle at 1.0 GHz on ASAP7.

![routed top: eight slices around the spine](doc/figures/voq_top.png)

The routed top (840 x 364 um) with its eight slices, drawn from its GDS by `make pictures`
(metal layers M2 to M7; the SRAM macros have no layout in the kit and show as gaps).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the design review is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. Both levels reach a routed database and a GDS. The whole sign-off
run of the slice passed 23 checks and failed on crossings and gate-level simulation (both since
mended and rerun alone), DRC, IR drop and the record; the items below stay open. RTL freeze has not been
declared. The figures come from the runs named in the table. The layouts and sign-off runs were built from
the sources of commit `5278bcf`, and the testbench figures from those of commit `9765820`; the
run records in [runs/](runs/README.rst) give each run's details.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS (0.63 V, 100 C), 1.0 GHz, 5% OCV, 30 ps | slack >= 0 | slice +44.8 ps, top +46.1 ps | sign-off slack on routed slice R4 and top T4 |
| Hold at SS and FF, 10 ps | slack >= 0 | slice +0.2 ps; top -12.1 ps at FF on 125 scan hops (open) | same |
| Flat timing across both levels, extracted parasitics | slack >= 0 | not run on routed parasitics (open) | |
| Egress throughput, every slice backlogged | >= 504 Gb/s | 512 Gb/s | testbench `test=workload` |
| Idle latency, empty unfaulted stream | <= 16 cycles | 13 cycles | testbench `test=workload` |
| Dequeue loop slack kept for the parity ECO | >= 150 ps | +323.9 ps | routed slice R4, SS |
| Slice starting utilization | 56% | 60.6% at the floorplan (open), 63.5% placed, 65.6% routed | check-targets, slice R4 |
| Channels between slices | <= 12 um | 10 um | top floorplan |
| Layers | slice to M6, top to M7, M8 and M9 power only | as set in the flow; the sign-off routing check has not run | |
| SLVT share of cells | <= 35% per level | slice 7.2%, top 12.3% | routed slice R4, top T4 |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 4.65% VDD, 4.51% VSS; top 6.79% VDD, 7.39% VSS (both open) | whole sign-off runs |
| Cells | slice about 25,000, top about 16,000 (estimates) | slice 29,949 synthesized at 48 streams, 39,802 routed; top 22,426 synthesized, 50,765 routed | slice-trial-synthesis, T4 |
| Mutants caught | 85% of 30, 70% of 20 control | top 97% and 90%; slice level passes too | sign-off mutants |
| Line and branch coverage | 90% | 100% of lines, 99.7% of branches | sign-off coverage |
| DRC and LVS | no class beyond a stock block's | slice: LVS passes, DRC has 18 V1.S.3 markers (open); top: LVS fails on an outdated slice GDS (open) | whole sign-off runs |
| Power (slice, workload) | | 65.4 mW (estimate, typical-only SRAM power) | whole sign-off run of the slice |

`STREAMS` is 48, the allowed value nearest 25,000 cells per slice. Slice timing at the top rests on
the slice's Liberty views, and the SRAM views are typical-only with a 10% derate, so those figures
are estimates.

Closed: the specification and interface (doc/), the review table, the Murphi models (`make
model`), full-size RTL of both levels with `STREAMS` set from trial synthesis, the self-checking
testbench with its twelve runs, constraints by mode for both levels, the flow of both levels from
synthesis to GDS, and CI. Our own checks (`make check-targets check-clock-slew scan-shift four-state`)
pass for the scan shift through all 4 slice chains and 8 top chains, the four-state reset run, the
channels, SLVT share and routing layers. Open: every row marked open above, the slice's starting
utilization (60.6% against 56%), the top's inner clock-tree slew (139 ps at TT), flat timing on
routed parasitics, RTL freeze and the parity ECO. Open items of the sign-off are listed in [signoff/pending](signoff/pending).

## Using it

| command | what it does |
| --- | --- |
| `make test` | the landing checks, as CI runs them (`.ci/run` calls it): function and mutants of both levels, the slice flow through global placement with equivalence and the floorplan check, the top's placement, and the early constraint checks of both levels; about 30 minutes, most of it the mutants |
| `make signoff` | every level to GDS, then the whole sign-off of the slice and of the top (outside CI) |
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
