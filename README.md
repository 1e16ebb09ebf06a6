# Laxfield-VOQ

Laxfield-VOQ is the host-write virtual output queue of a SmartNIC, one per PCIe Gen5 x16 host
port. It sits between the receive DMA pipeline and the PCIe write engine and keeps one linked-list
queue of 64-byte cells per stream, so a translation fault on one tenant stalls only that tenant's
writes. The block is eight hardened queue slices (`voq_slice`, 48 streams and 512 cells each, 13
SRAM macros each) around a spine (`voq_top`) that steers cells to their slice, returns credits,
decodes fault events and merges the slices' output round-robin into one egress port. One cell
enters and one leaves per cycle at 1.0 GHz on ASAP7.

![routed top: eight slices around the spine](doc/figures/voq_top.png)

The routed top (840 x 385.6 um) of commit `ab09171` (run make-signoff-2) with its eight slices
outlined and named, drawn from its GDS by `make pictures` (metal layers dimmed; the SRAM macros have
no layout in the kit). The slice picture,
[doc/figures/voq_slice.png](doc/figures/voq_slice.png), outlines and names its 13 macros.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review is in
[doc/design_review.rst](doc/design_review.rst), and what chip integration needs is in
[doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off, and release 1.0 is not declared. The figures below come from one
`make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit `ab09171` with an empty build
folder ([runs/make-signoff-2.rst](runs/make-signoff-2.rst)), which took 2 h 54 min. At that commit
the command covered the frozen design only.

- The slice gives **SIGNOFF PASS** (28 checks).
- The top passes 27 checks. Its record check failed only on a pending row that this run made stale
  (now removed, and runs/signoff.csv is this run's). Two checks are open on rows with a 'tool:'
  reason, so the top cannot give SIGNOFF PASS while they stand:
  - placement: sign-off's legality check stops with an internal error, because the top's rows leave
    a gap between the ring clock pocket and the spine. The flow's own check_placement passes. Two
    trials with rows up the middle channel passed the check but broke flat hold on the top's ring
    outputs ([runs/top-channel-rows.rst](runs/top-channel-rows.rst)).
  - DRC: 24,854 markers of M4.W.3, all on the M4 supply pins of the kit's macros inside the slices,
    which the top's run does not draw (the slice's run draws them and is clean). Our own
    `make check-drc-macro-pins` places every marker on such a pin
    ([runs/top-drc-macro-pins.rst](runs/top-drc-macro-pins.rst)).
- Every own check passes on both levels: targets, clock-tree slew at SS, TT and FF, scan shift
  through all 4 slice and 8 top chains, the four-state reset run, flat timing and the M4.W.3
  placement.

The parity ECO (the specification's Parity ECO section, patches in `eco/`) is open. On the slice
it meets its flow targets in run E2 ([runs/slice-parity-eco.rst](runs/slice-parity-eco.rst)):
setup +10.4 ps at SS, hold +12.1 ps at FF, dequeue loop 360.8 ps, 0 router markers, 545 instances
added and 5 removed (1.27% of 43,226), and equivalence with the patched RTL proved in two steps.
A first whole sign-off run of `voq_slice_eco` on that build
([runs/eco-signoff-1.rst](runs/eco-signoff-1.rst)) passed 23 checks, among them equiv, rtl, slack
(setup +25.8 ps at SS, hold +10.1 ps at FF), LVS, DRC and the changed-instance goal, but failed the bench rules: the parity runs reach inside
the design and the bench has 16 runs against at most 12, so gate-level simulation, mutants and
power could not build. The bench is now reworked: the next-pointer macro's model logs writes and
injects errors through the bench's package, and the parity scenarios share one run, so the bench
has twelve runs, none reaching inside the design, and sign-off's design and bench checks on
`voq_slice_eco` pass. The ECO's gate-level, mutant and power runs have not been made with it. The
top takes the ECO'd slice's views through its own timing ECO stage,
which changed no net in a trial. A run of `voq_top_eco` on it without DRC passed 22 checks, the
frozen check among them (0 cells changed), and failed on the same bench. No whole run of
`voq_top_eco` has been made, and no `signoff run --release`.

RTL freeze is declared at commit `7735340`: `rtl/` has not changed since. The frozen outline is
200 x 162.8 um for the slice and 840 x 385.6 um for the top, and both levels' locked limits hold it
as a goal.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS (0.63 V, 100 C), 1.0 GHz, 5% OCV, 30 ps | slack >= 0 | slice +69.4 ps; top +40.5 ps; ECO'd slice +10.4 ps (flow's extraction) | make-signoff-2; ECO: E2 |
| Hold at SS and FF, 10 ps | slack >= 0 | slice +10.1 ps and top +10.2 ps at FF; ECO'd slice +12.1 ps (flow) | make-signoff-2; ECO: E2 |
| Flat timing across both levels, extracted parasitics, func and shift | slack >= 0 | setup +34.1 ps at SS; hold +12.1 ps at FF, +25.9 ps at SS | `make flat-timing`, make-signoff-2 |
| Egress throughput, every slice backlogged | >= 504 Gb/s | 512 Gb/s | testbench `test=workload`, make-signoff-2 |
| Idle latency, empty unfaulted stream | <= 16 cycles | 13 cycles | testbench `test=workload`, make-signoff-2 |
| Dequeue loop slack kept for the parity ECO | >= 150 ps | 363.0 ps frozen, 360.8 ps after the ECO | routed slice, SS; E2 |
| Parity ECO, instances changed | < 3% | 1.27% (545 added, 5 removed) | `make eco-count`, E2 |
| Slice starting utilization | 56% | 56.5% at the floorplan, 61.5% routed | `make check-targets`, make-signoff-2 |
| Channels between slices | <= 12 um | 10 um | `make check-targets`, make-signoff-2 |
| Layers | slice to M6, top to M7, M8 and M9 power only | slice M6, top M7 for signals | `make check-targets`, sign-off routing |
| SLVT share of cells | <= 35% per level | slice 4.0%, top 20.8% (SLVT hold cells) | `make check-targets`, make-signoff-2 |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.41%, top 1.35% (estimates, typical-only SRAM power) | sign-off ir, make-signoff-2 |
| Clock tree slew at every tree pin, every corner and mode (our own check) | 60 ps | slice 58.5 ps at SS, 48.6 ps at TT, 44.0 ps at FF; top 54.3 ps at SS, 46.6 ps at TT, 46.4 ps at FF | `make check-clock-slew`, make-signoff-2 |
| Cells | slice about 25,000, top about 16,000 (estimates) | slice 30,035 synthesized at 48 streams, 40,714 placed; top 22,428 synthesized, 39,618 placed | sign-off size, make-signoff-2 |
| Mutants caught | 85% of 30, 70% of 20 control | slice 100% and 100%; top passes | sign-off mutants, make-signoff-2 |
| Line and branch coverage | 90% | slice 100% of lines, 99.6% of branches; top passes | sign-off coverage, make-signoff-2 (also in CI) |
| DRC and LVS | no class beyond a stock block's | slice: 0 beyond the stock classes (33,289 stock markers); top: M4.W.3 only, on the kit macros' pins inside the slices (open, 'tool:'); LVS passes at both levels | sign-off drc, lvs, make-signoff-2 |
| Power (workload, TT) | | slice 65.5 mW, top 544.3 mW with its eight slices (estimates) | sign-off power, make-signoff-2 |

`STREAMS` is 48, the allowed value nearest 25,000 cells per slice. Slice timing at the top rests on
the slice's Liberty views, and the SRAM views are typical-only with a 10% derate, so those figures
are estimates. Flat timing reads the real netlists and parasitics of both levels.

Closed in this pass: the top's hold miss at FF (the clock tree edits of the routed ECO now come
before the timing ECO reads its port budgets, [runs/top-eco-reference.rst](runs/top-eco-reference.rst));
the top's record; a clean-clone `make signoff` with SIGNOFF PASS on the slice and every own check
passing; our flat timing check, which had printed FAIL but exited 0 and now fails; the parity ECO's
setup at SS and its equivalence; the sign-off configurations of the ECO (`signoff/voq_slice_eco.toml`,
`signoff/voq_top_eco.toml`, with a `[frozen]` table, the locked limits and a goal on the changed
instances); `make signoff` over all four configurations with our checks on both designs; `make views`
gathering the ECO'd hand-off views; the integration notes.

Open, each in [signoff/pending](signoff/pending): the two 'tool:' rows of the top, and the parity
ECO, whose two configurations need a whole run with the reworked bench from one `make signoff`, the ECO's before-and-after record at both levels, and
`signoff run --release`. The top's mutant run keeps three survivors that need better tests (a stuck
write-mask bit of a free-list regfile, an inverted read-data hold term and a stuck sample in the
ring node), and two hand-made mutants of the ECO survive (one equivalent, one a one-cycle pick block
that no run observes). CI (`.ci/run` with an empty HOME) took 15.5 minutes in a clean-clone trial of `422e307`, with 8 of
8 steps passed, beside two sign-off runs on the same machine.

## Using it

| command | what it does |
| --- | --- |
| `make test` | the landing checks, as CI runs them (`.ci/run` calls it): function of both levels with coverage and mutants at the top, the slice flow through global placement with equivalence and the floorplan check, the top's placement, and the early constraint checks of both levels, in three lanes side by side on 15 cores; 15.5 minutes in the last clean-clone trial, most of it the mutants |
| `make signoff` | every level to GDS, the frozen design and its parity ECO, the whole sign-off of the four configurations (`voq_slice`, `voq_top`, `voq_slice_eco`, `voq_top_eco`; frozen and ECO side by side) and our own checks on both designs, including the placement of the top's M4.W.3 markers (outside CI); fails unless all four give SIGNOFF PASS and every own check passes |
| `make views` | the hand-off views of both levels of the ECO'd design (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC), gathered under `build/handoff/voq_slice` and `build/handoff/voq_top`; the frozen top's views stay under `build/top/views` |
| `make own-checks` | our own checks on the finished layouts: targets, clock-tree slew, scan shift, four-state reset and flat timing |
| `make slice` | slice synthesis, floorplan, placement with scan, views, equivalence, floorplan check |
| `make top-place top-check` | top synthesis with the slice views, floorplan, placement, checks |
| `make eco-bench` | the parity ECO's patches applied to a copy of the sources under `build/eco/src`, and the ECO's twelve testbench runs on it (ten frozen runs, two frozen runs merged into one, and the parity run) |
| `make eco-slice` | the parity ECO on the frozen routed slice: patched synthesis, netlist patch, repair, reroute, views, the changed-instance count and equivalence (not closed, see Status) |
| `make eco-top` | the frozen routed top with the ECO'd slice's views through its own timing ECO stage, fill and GDS with the ECO'd slice |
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
