# Canopus-SPU

Canopus-SPU is the delta-compressed sub-page update unit of a flash-backed CXL
persistent-memory controller. It keeps 64-byte stores to 4 KiB pages as
zero-run records beside the base copies in the controller's DRAM page cache,
returns base XOR record on reads, and folds a page's records back to the page
cache when its record area fills. The block is built on ASAP7 at 1.06 GHz
(943.4 ps) as eight hardened slices (`spu_slice`, five `fakeram_256x64` macros
each) and a top level (`spu_top`).

![Routed spu_slice on the slice_port change: delta macros in two columns, the index macro between them (runs/2026-12-27-empty-store-layout.rst; the swaps of runs/2026-12-27-clock-pin-views.rst change no cell's place)](runs/pictures/spu_slice_empty_store.png)

![Routed spu_top after its closing patch: eight slices around the spine and the centre column (runs/2026-12-28-top-close.rst)](runs/pictures/spu_top_close.png)

The design is **not signed off**. The slice was built on this RTL
(`runs/2026-12-27-clock-pin-views.rst`) and built again by `make signoff`
from an empty build folder (`runs/2026-12-28-clean-rebuild.rst`);
both sign-offs read `SIGNOFF PASS spu_slice` (28 checks pass) with the same
figures, but its hold rests on an input
hold budget of 25 ps after its mean clock arrival, which the top's flat
timing does not yet meet (`slice_input_hold` in `signoff/pending`), so the
slice is not presented as signed off. The top, built on the slice's timing
views written without a clock driver (design review F14), was routed,
swapped, and given two closing patches, each with every net routed again,
then swaps of cell flavours in place (`runs/2026-12-28-top-close.rst`,
`runs/2026-12-28-top-close2.rst`). The full sign-off of the second patch
before its last swaps (stage `5_10`, signoff run of 2026-12-28) passed 27
checks, DRC, LVS, routing and IR drop among them, and missed only hold in
shift mode at FF by 1.8 ps on eight AXI4-Lite inputs. The last stage
(`5_11`, 11 cells swapped, no wire changed) meets that hold in its session
and in the sign-off checks run on its GDS (slack, clocks, electrical, LVS,
power); DRC, IR drop and the rest of the full set have not been run on that
GDS, so the top is not presented as signed off. The open items are listed
in `signoff/pending` and below.

## Targets and results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Read latency at the slice boundary | at most 9 cycles | 7 | bench `+test=latency`, RTL, `runs/2026-12-23-slice-throughput.rst` |
| Host throughput while slices fold | at least 500 lines per 1000 cycles | 500 (seeds 1 to 100 at 500) | bench `+test=workload`, RTL, `runs/2026-12-23-slice-throughput.rst` |
| Per-slice burst rate | one line every 2 cycles | 2.00 cycles per line, every slice | bench `+test=latency` |
| Coverage | 90% of lines and branches | passes at both levels (three unreachable points excluded with reasons); slice 99.77% of lines, 99.74% of branches; top 99.83% of lines, 99.81% of branches | `signoff run --only coverage`, `runs/2026-12-23-coverage.rst`, sign-offs of `runs/2026-12-27-clock-pin-views.rst` and `runs/2026-12-28-top-close.rst` |
| Mutants | 26 of 30 and 14 of 20 caught | top 30 of 30 and 17 of 20, slice 29 of 30 and 19 of 20 | sign-offs of `runs/2026-12-27-clock-pin-views.rst` (slice) and `runs/2026-12-28-top-close.rst` (top) |
| Core clock, setup at SS, placed | within 47 ps | slice -33.0 ps, top -38.1 ps | `runs/2026-12-24-placement-frozen-rtl.rst` |
| Core clock, routed slice | met | setup +15.8 ps at SS, +129.8 ps at TT, +179.0 ps at FF; hold +2.5 ps at SS, +4.6 ps at TT, +3.6 ps at FF in func mode, +8.2 / +6.7 / +3.6 ps in shift mode, on the 25 ps input hold budget | `runs/2026-12-27-clock-pin-views.rst` |
| DRC, LVS, routing of the slice | clean | pass (0 judged DRC markers, 26,784 stock markers; LVS and routing clean) | `runs/2026-12-27-clock-pin-views.rst` |
| Top layout | routed, GDS, sign-off | routed, GDS; full sign-off of stage `5_10`: 27 checks pass (DRC 0 judged, LVS, routing, IR drop), hold in shift mode at FF -1.8 ps (8 endpoints); on the final GDS (`5_11`, 11 swaps) slack, clocks, electrical, LVS and power pass (setup +0.47 ps at SS, hold +3.03 ps at FF, no slew pin over the limit); DRC, IR and the rest not run on it | `runs/2026-12-28-top-close2.rst` |
| Flat timing, top with slices | met | func setup -76.4 ps at SS (TNS -4.27 ns) and +142.5 ps at FF; func hold +8.5 ps at SS and -2.3 ps at FF (TNS -0.019 ns, top registers into `u_slice6` inputs); shift hold +8.5 ps at SS and -2.3 ps at FF (misses) | `make flat-timing`, `runs/2026-12-28-top-close.rst` |
| Slice size | about 22,000 cells (66,000 allowed) | 69,108 after synthesis, 63,590 without buffers and ties (within the allowance, a miss against the plan) | `runs/2026-12-27-empty-store-layout.rst` |
| Top size | about 15,000 cells | 34,652 after synthesis on this RTL, 34,644 before (miss) | `runs/2026-12-27-empty-store-layout.rst` |
| Slice starting utilization | 52% | 52% start | flow settings |
| SLVT share | at most 28% of cells | slice 0% (`runs/2026-12-27-clock-pin-views.rst`), top 0.10% (60 cells, from the swaps) | `make slvt-share-slice`, `make slvt-share-top`, `runs/2026-12-28-top-close.rst` |
| Memories | 256x64 only, no 256x128 reference | memory check passes on RTL, netlists, LEF and GDS | `make memory-check` |
| Static IR drop | 3% (0.8% slice, 2.2% top) | slice 0.413% on VDD and 0.405% on VSS; top 1.28% on VDD and 1.67% on VSS at its bump points (`runs/2026-12-28-top-close.rst`), own spread check (`make ir-spread`) 0.997% and 1.115% | `runs/2026-12-27-clock-pin-views.rst`, `runs/2026-12-28-top-close.rst` |
| Scan shift | every chain shifts | passes on the routed slice (4 chains, `runs/2026-12-27-clock-pin-views.rst`) and on the routed top (8 chains, 123,945 scan flops, `runs/2026-12-28-top-close.rst`) | `make scan-shift-slice`, `make scan-shift-top` |
| Four-state reset | no control output unknown | passes on the RTL and on netlists | `make reset-x-rtl`, `make reset-x-netlist` |
| Power | none given | slice 39.17 mW, top with its slices 355.60 mW, at TT on the workload | `runs/2026-12-27-clock-pin-views.rst` (slice), `runs/2026-12-28-top-close.rst` (top) |

Timing figures before routing are at placement parasitics with ideal clocks.
The SRAM views are typical-only, so figures on paths through them are
estimates.

## RTL freeze

The RTL is frozen at commit 0eb636f. Later RTL changes need a reason from a
report, a review finding or a failing test, named in the commit. Since the
freeze, `clock_reset` and `sync_reset` changed for the failing gate-level
simulation from a random start and the failing four-state run with the resets
apart (commit 516a438), and `sync_reset` again for sign-off's failing
`crossings` check on the top (commit 0f36f66). `merge_stage` and
`grant_merge_stage` were restructured (`runs/2026-12-26-return-mux-rtl.rst`)
for the setup misses of the top's sign-off
(`runs/2026-12-26-top-routed-on-rebuilt-slice.rst`), where the slices'
late valid and ready signals reached the stages' wide selects and gate
enables. `slice_port` changed for the bench's failing `empty_store` run
(commit b92bcfa): a parked store's length bound counted 56 bytes for an old
record of three words, so a store with no enabled byte overran its page's
record area. The outlines
that the frozen RTL gives at the slice's 52% starting utilization, with the
slice synthesized as in `runs/2026-12-26-slice-rebuild.rst`, are:

| Level | Core | Die | Die area |
| --- | --- | --- | --- |
| `spu_slice` | 158.490 x 158.490 um | 160.650 x 160.650 um | 25,809 um2 |
| `spu_top` | 716.634 x 391.77 um | 718.794 x 393.930 um | 283,155 um2 |

The slice's outline comes from its synthesized cell area and its five
macros with halos, the top's (`flow/spu_top/outline.tcl`) from four slices
a row, two 6 um pair channels, the 60 um centre column and the 70 um spine,
with 1.08 um margins. The `slice_port` change gave 10,578 um2 of cells
against 10,556 um2, which widened the slice's core on the site grid from 158.328 um
to 158.490 um; before it the dies were 160.488 x 160.650 um and
718.146 x 393.930 um, and before the slice's rebuild 161.68 x 161.73 um and
722.90 x 396.09 um.

## Test command

```
make ci
```

This runs the sign-off function checks (`signoff run --only
lock,design,bench,coverage,mutants`) at both levels, the four-state reset
simulation of the RTL, the slice flow through global placement with its own checks
(unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies, floorplan and scan targets, memory set), and `signoff run --early`
on the placed slice and on the top's synthesized netlist. It closes with a line
`N passed, N failed`.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
and KLayout.
`make model` needs rumur (Debian package `rumur`).

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the SRAM macro and the clock-gate cell |
| `model/` | reference model for the bench, Murphi models of the ordering rules |
| `tb/` | top-level bench (`tb/spu_tb.sv`) and unit benches (`tb/unit/`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS configurations and Tcl hooks by level |
| `scripts/` | memory-set script, flow, floorplan and own sign-off checks, views, pictures |
| `designs/`, `signoff/` | sign-off design files, configurations, locked limits, open items |
| `doc/` | specification, interface, design review, ordering models, integration notes |
| `runs/` | run records and pictures |
| `tests/cases/` | bad inputs that the project's own checks must refuse |

## Make targets

| Target | What it does |
| --- | --- |
| `make ci` | the CI checks above |
| `make all` | both levels through placement with timing and floorplan checks |
| `make signoff` | both levels from the RTL to GDS, the sign-off command at each, and the own checks; outside CI |
| `make scan-shift-slice`, `make scan-shift-top` | scan shift simulation through every chain of a level's netlist |
| `make reset-x-rtl`, `make reset-x-netlist` | four-state reset simulation of the control outputs |
| `make verif-cases` | the scan and reset simulations shown failing on bad inputs |
| `make slice-place`, `make top-place` | one level through detailed placement |
| `make top-regrid-trial` | the top's current grid on its held global-route database, routed globally again and in detail in a flow variant, for two iterations unless `REGRID_END_ITERATION` is given (the frozen top's route used `REGRID_VARIANT=v6split REGRID_END_ITERATION=5`) |
| `make bench` | a local Verilator build of the bench and its runs |
| `make unit` | unit benches of the expander, compactor, slice and top |
| `make model` | the Murphi models, outside CI (about ten minutes) |
| `make check-cases` | every own check shown failing on its bad input |
| `make checks` | own sign-off checks on the sign-off layouts: flat timing of the top with its slices, SLVT share, slice utilization, clock insertion at the port registers of both levels, the top's drop with the slices' currents spread over their stripes (`make ir-spread`) |
| `make checks-cases` | each of those checks shown failing on its bad input |
| `make slice-eco`, `make top-eco` | a level's routed ECO with extracted parasitics, part of the chain to GDS (slice: setup and hold, a full detailed route of about 29 GB, then threshold-voltage swaps in place; top: threshold-voltage swaps in place with SLVT allowed); then at both levels swaps in sessions of one corner (`flow/common/vt_swap.tcl`): clock buffers of port registers far from the mean arrival, and data cells on hold endpoints under 5 ps. `make top-eco-close` takes the swapped top through its closing patch (`flow/spu_top/eco_close.tcl`, stage `5_7_close`: shift-mode hold chains on the AXI4-Lite inputs, the first buffer of slow slice outputs moved to the pin, clock buffers in front of early port registers, slew repair and hold mends at FF; then every signal net is routed again from its global route by `flow/common/eco_patch_route.tcl` in a session of its own, about 70 min and 27 GB at 11 threads), then setup swaps (`flow/common/setup_swap.tcl`) and swaps of one corner (stage `5_8`, `runs/2026-12-28-top-close.rst`). `make top-eco-close2`, which `make top-final` runs, adds a second closing patch on that result (`flow/spu_top/eco_close2.tcl`, stage `5_9_close2`: shift-mode hold chains, slew repair and hold mends from that layout's own extraction, every net routed again), setup swaps and swaps of one corner (`5_10`), then shift-mode hold swaps at FF with the shift SDC alone and checks of the swap list in the other modes and corners (`5_11`, `runs/2026-12-28-top-close2.rst`). `make top-eco-patch` runs the top's earlier patch (`flow/spu_top/eco_timing.tcl`: shift-mode hold chains on the inputs, output buffers moved to their ports, slew, setup and hold, with every signal net routed again, about 1 h 40 min at 11 threads, then a second swap), which the current build does not run; `make top-eco-full` keeps the ECO before it with its full detailed route (about 26 GB); both are outside the chain and run at this commit. The patch last ran at e37a140 (`runs/2026-12-26-restructured-top-eco.rst`); its changes of 23583f9 have not run |
| `make -C tests/cases/bench` | the bench shown failing on RTL faults, one per new check |

## Open items

Each miss stands in `signoff/pending` with its figures.

- The slice's hold is met only under its input hold budget: each input must
  change no earlier than 25 ps after the slice's mean clock arrival, which
  the top must provide (specification, Timing budgets). Sign-off of the
  slice (`runs/2026-12-27-clock-pin-views.rst`) reads hold +2.5 ps at SS,
  +4.6 ps at TT and +3.6 ps at FF in func mode on that budget.
- Top: the final GDS (`5_11`) has not had a full sign-off run. Its slack,
  clocks, electrical, LVS and power checks pass (`runs/2026-12-28-top-close2.rst`);
  DRC, routing, IR drop and the function checks were last run on the GDS of
  `5_10`, which differs by 11 cells swapped to another flavour of the same
  footprint, and passed there.
- The flow's func-mode sessions read the SDC before the SPEF, so their port
  budgets can count from another reference register than sign-off's. The
  check sessions of `5_11` read the SPEF first and gave sign-off's figures
  (setup +0.47 ps at SS, hold +3.03 ps at FF); the other func-mode stages
  have not been measured that way.
- A rebuild from scratch at this head differs from the top of these runs.
  `make signoff` from an empty build folder (`runs/2026-12-28-clean-rebuild.rst`)
  gave the same slice, but the top's tree and global route differ from the
  earlier build's, whose placement and tree read views written before the
  slice's swap stage, and `flow/common/vt_swap.tcl` now walks a hold path
  from its endpoint (it walked from the launch clock when `5_6_vt_swap` was
  built at 2f0b4e7). That rebuild, continued in the same build folder
  (`runs/2026-12-29-clean-rebuild-top.rst`), reached the route of the top's
  second closing patch: after the same stages' swaps its sessions read setup
  -28.94 ps at SS and hold -24.14 ps at FF (`threshold_half`), where the
  earlier build's top reached +0.47 ps and +3.03 ps at sign-off. Stages
  `5_10` and `5_11`, the rebuilt top's GDS and sign-off have not been run,
  so `make signoff` has not been seen to end from an empty build folder.
- `slice-final-views` writes the slice's views again only where the content
  of their inputs (the slice's final database, SPEF and netlist, the view
  scripts, the slice SDC) differs from that recorded in
  `inputs.sha1` beside the views, so that `make signoff` can be called
  again in a build folder that already holds the top without synthesizing
  the top again.
- Flat timing of the top with its slices (`make flat-timing`, `make
  port-skew`, on the sign-off layouts of `runs/2026-12-28-top-close.rst`)
  reads setup -76.4 ps at SS (TNS -4.27 ns) and hold -2.3 ps at FF (TNS
  -0.019 ns, the top's `u_req_east` registers into `u_slice6` inputs) in
  func mode, and hold -2.3 ps at FF in shift mode; hold at SS is met
  (+8.5 ps in both modes). The slice's input hold budget of 25 ps is
  therefore not yet met at FF. Port-register insertion across both levels
  is 85.9 ps from the mean at SS and 70.2 ps at FF against 47.2 ps, since
  the slices' means run from 0.809 to 0.885 ns at SS and the top's own port
  registers from 0.778 to 0.862 ns. Flat shift-mode timing did not show
  the AXI4-Lite hold misses that the top's sign-off read on that layout
  (-13.1 ps at FF). A likely cause, by reasoning and not measured: flat
  timing's `at_mean_arrival clk` takes its reference register from every
  register of the flat design, the slices' later ones included, so the
  inputs' budgets count from a later edge than at the top alone. These flat
  figures are of `runs/2026-12-28-top-close.rst`; flat timing has not been
  run on the final layout.
- The slice is 69,108 cells after synthesis (63,590 without buffers and
  ties) against 22,000 planned; the top, at 34,652 cells, is more than twice
  its plan. `DATAPATH_BYTES` is 32.
