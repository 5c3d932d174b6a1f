# Canopus-SPU

Canopus-SPU is the delta-compressed sub-page update unit of a flash-backed CXL
persistent-memory controller. It keeps 64-byte stores to 4 KiB pages as
zero-run records beside the base copies in the controller's DRAM page cache,
returns base XOR record on reads, and folds a page's records back to the page
cache when its record area fills. The block is built on ASAP7 at 1.06 GHz
(943.4 ps) as eight hardened slices (`spu_slice`, five `fakeram_256x64` macros
each) and a top level (`spu_top`).

![Routed spu_slice on the slice_port change: delta macros in two columns, the index macro between them (runs/2026-12-27-empty-store-layout.rst)](runs/pictures/spu_slice_empty_store.png)

![Routed spu_top with the restructured merge stages, after its routed ECO, on the RTL before the slice_port change: eight slices around the spine and the centre column (runs/2026-12-26-restructured-top-eco.rst)](runs/pictures/spu_top_restructured.png)

The design is **not signed off**. The slice was built again on the
`slice_port` change (`runs/2026-12-27-empty-store-layout.rst`): its sign-off
reads `SIGNOFF FAIL spu_slice` with 26 checks passed and two small misses,
hold -0.99 ps at SS on one input path (`req_line[2]`) and port-register
skew 54.4 ps against 47.2 ps at SS, both now in `signoff/pending`. Its hold
also rests on an input hold budget of 25 ps after its mean clock arrival,
which the top's flat timing does not yet meet (`slice_input_hold`). The top
on this RTL, with the AXI4-Lite ports timed against `ctl_clk_out`, has been
taken to global routing only; its detailed route, routed ECO, GDS and
sign-off are not yet run. The last top sign-off
(`runs/2026-12-26-restructured-top-eco.rst`, RTL before the `slice_port`
change, AXI4-Lite ports against the control registers' mean) read setup
-96.1 ps at SS at 20 endpoints, hold -18.8 ps at FF, 50 pins over the slew
limit at SS, port-register skew 79.4 ps against 47.2 ps and one clock pin's
slew 63.8 ps against 60 ps at TT (`SIGNOFF OPEN spu_top`, 26 checks pass).
The open items are listed in `signoff/pending` and below.

## Targets and results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Read latency at the slice boundary | at most 9 cycles | 7 | bench `+test=latency`, RTL, `runs/2026-12-23-slice-throughput.rst` |
| Host throughput while slices fold | at least 500 lines per 1000 cycles | 500 (seeds 1 to 100 at 500) | bench `+test=workload`, RTL, `runs/2026-12-23-slice-throughput.rst` |
| Per-slice burst rate | one line every 2 cycles | 2.00 cycles per line, every slice | bench `+test=latency` |
| Coverage | 90% of lines and branches | passes at both levels (three unreachable points excluded with reasons); slice on the `slice_port` change 99.77% of lines, 99.74% of branches; top on 0f36f66 99.83% of lines, 99.80% of branches | `signoff run --only coverage`, `runs/2026-12-23-coverage.rst`, `runs/2026-12-25-top-rebuild.rst`, `runs/2026-12-27-empty-store-layout.rst` |
| Mutants | 26 of 30 and 14 of 20 caught | top 30 of 30 and 17 of 20 (on the restructured merge stages), slice 29 of 30 and 19 of 20 (on the `slice_port` change) | `signoff run --only mutants` on 9b527ac, aed1f4a and 0f36f66 (top); top sign-off of `runs/2026-12-26-restructured-top-eco.rst`; slice sign-off of `runs/2026-12-27-empty-store-layout.rst` |
| Core clock, setup at SS, placed | within 47 ps | slice -33.0 ps, top -38.1 ps | `runs/2026-12-24-placement-frozen-rtl.rst` |
| Core clock, routed slice | met | setup +15.8 ps at SS, +126.0 ps at TT, +173.9 ps at FF; hold -0.99 ps at SS in func mode on one input path (miss), +2.6 ps at FF, +3.6 ps at FF in shift mode | `runs/2026-12-27-empty-store-layout.rst` |
| DRC, LVS, routing of the slice | clean | pass (0 judged DRC markers, 26,784 stock markers; LVS and routing clean) | `runs/2026-12-27-empty-store-layout.rst` |
| Top layout | routed, GDS, sign-off | on this RTL: global route only, on the slice's final views (setup -52.1 ps at SS, hold met, no overflow); the restructured top before the `slice_port` change, routed to GDS and run through sign-off: setup -96.1 ps at SS (20 endpoints, TNS -0.375 ns), hold -18.8 ps at FF, 50 pins over the slew limit at SS, port-register skew 79.4 ps against 47.2 ps, one clock pin at 63.8 ps against 60 ps at TT (misses, `SIGNOFF OPEN`); routing, DRC, LVS pass; 26 checks pass | `runs/2026-12-26-restructured-top-eco.rst` |
| Flat timing, top with slices | met | on the top before the `slice_port` change: func setup -95.2 ps at SS, hold -40.6 ps at SS and -34.4 ps at FF; port-register insertion 78.6 ps from the mean at SS and 49.5 ps at FF (misses) | `make flat-timing port-skew-slow port-skew-fast`, `runs/2026-12-26-restructured-top-eco.rst` |
| Slice size | about 22,000 cells (66,000 allowed) | 69,108 after synthesis, 63,590 without buffers and ties (within the allowance, a miss against the plan) | `runs/2026-12-27-empty-store-layout.rst` |
| Top size | about 15,000 cells | 34,652 after synthesis on this RTL, 34,644 before (miss) | `runs/2026-12-27-empty-store-layout.rst` |
| Slice starting utilization | 52% | 52% start | flow settings |
| SLVT share | at most 28% of cells | 0% at both levels; the top's swap sessions now read the SLVT cell LEF, not yet run on this RTL | `make slvt-share-slice` on the slice of `runs/2026-12-27-empty-store-layout.rst`, `make slvt-share-top` on the top of `runs/2026-12-26-restructured-top-eco.rst` |
| Memories | 256x64 only, no 256x128 reference | memory check passes on RTL, netlists, LEF and GDS | `make memory-check` |
| Static IR drop | 3% (0.8% slice, 2.2% top) | slice 0.413% on VDD and 0.405% on VSS; top 1.29% on VDD and 1.49% on VSS at its bump points, own spread check (`make ir-spread`) 0.911% and 1.064%, on the top before the `slice_port` change | `runs/2026-12-27-empty-store-layout.rst`, `runs/2026-12-26-restructured-top-eco.rst` |
| Scan shift | every chain shifts | passes on the routed slice (4 chains, `runs/2026-12-27-empty-store-layout.rst`) and on the routed top before the `slice_port` change (8 chains, 123,945 scan flops) | `make scan-shift-slice`, `make scan-shift-top`, `runs/2026-12-26-restructured-top-eco.rst` |
| Four-state reset | no control output unknown | passes on the RTL and on netlists | `make reset-x-rtl`, `make reset-x-netlist` |
| Power | none given | slice 39.17 mW, top with its slices 355.06 mW (before the `slice_port` change), at TT on the workload | `runs/2026-12-27-empty-store-layout.rst`, `runs/2026-12-26-restructured-top-eco.rst` |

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
| `make slice-eco`, `make top-eco` | a level's routed ECO with extracted parasitics (slice: setup and hold, a full detailed route of about 29 GB, then threshold-voltage swaps in place on the rerouted slice; top: threshold-voltage swaps in place with SLVT allowed, then the patch of `flow/spu_top/eco_timing.tcl`: shift-mode hold chains on the inputs, output buffers moved to their ports, slew, setup and hold, with every signal net routed again, about 1 h 40 min at 11 threads, then a second swap); part of the chain to GDS. `make top-eco-full` keeps the top's earlier ECO with its full detailed route (about 26 GB), outside the chain |
| `make -C tests/cases/bench` | the bench shown failing on RTL faults, one per new check |

## Open items

Each miss stands in `signoff/pending` with its figures.

- The slice on the `slice_port` change (`runs/2026-12-27-empty-store-layout.rst`)
  misses hold by 0.99 ps at SS on `req_line[2]` into
  `u_slice_port.buffer_line[2]`, an input path whose capture clock arrives
  74.6 ps after the register that the input budget counts from, and
  port-register skew by 7.2 ps at SS (`u_fold_sequencer.fold_data[70]`,
  54 ps early). The ECO sessions, with three corners loaded, read both as
  met. Its hold holds only if each input changes no earlier than 25 ps after
  the slice's mean clock arrival, which the top must provide (specification,
  Timing budgets).
- The top on this RTL has not been routed. The AXI4-Lite ports are now
  timed against `ctl_clk_out` at its pin, and the tree step feeds the
  port's buffer from a control register's leaf net (the tree builder had
  put it about 1 ns behind the control registers). The swap sessions read
  the SLVT cell LEF, the patch drives the wire behind a moved output buffer
  with a buffer of its size, and hold is mended to 25 ps; none of these has
  run on a routed top yet.
- The last routed top (before the `slice_port` change), with the
  restructured merge stages, routed with no
  violation (1 h 34 min at 11 threads) and was patched by the routed ECO
  of `make top-eco` (`runs/2026-12-26-restructured-top-eco.rst`): a swap
  (-80.6 to -13.3 ps of setup at SS on its extracted wires), shift-mode
  hold chains on 23 inputs, five output buffers moved next to their
  ports, slew, setup and hold repairs, a full route again and a second
  swap. Sign-off then reads setup -96.1 ps at SS at 20 endpoints
  (`u_slice7/rsp_valid` into the clock-gate enable of `u_return_mux.u_pair3`
  entry 0, which sizing cannot reach), hold -18.8 ps at FF at 51
  endpoints (the patch's hold buffers were sized on the previous routes),
  50 pins over the slew limit at SS (worst `pc_breq_valid`'s moved output
  buffer, whose INVx1 driver now drives 130 um of wire), and
  port-register skew 79.4 ps against 47.2 ps. Shift-mode hold at the
  ports, routing, DRC and LVS now pass.
- Flat timing of the last routed top with its slices reads -95.2 ps of
  setup at SS and -40.6 ps of hold at SS and -34.4 ps at FF in func mode,
  into slice inputs; the slices' input hold budget of 25 ps is therefore not
  yet met.
- The slice is 69,108 cells after synthesis (63,590 without buffers and
  ties) against 22,000 planned; the top, at 34,652 cells, is more than twice
  its plan. `DATAPATH_BYTES` is 32.
