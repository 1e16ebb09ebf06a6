# Laxfield-VOQ

Laxfield-VOQ is the host-write virtual output queue of a SmartNIC, one per PCIe Gen5 x16 host
port. It sits between the receive DMA pipeline and the PCIe write engine and keeps one linked-list
queue of 64-byte cells per stream, so a translation fault on one tenant stalls only that tenant's
writes. The block is eight hardened queue slices (`voq_slice`, 48 streams and 512 cells each, 13
SRAM macros each) around a spine (`voq_top`) that steers cells to their slice, returns credits,
decodes fault events and merges the slices' output round-robin into one egress port. One cell
enters and one leaves per cycle at 1.0 GHz on ASAP7.

![placed top](doc/figures/voq_top_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the design review is in
[doc/design_review.rst](doc/design_review.rst).

## Status

FIGURES_PLACEHOLDER

## Using it

| command | what it does |
| --- | --- |
| `make test` | the landing checks, as CI runs them (`.ci/run` calls it) |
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
