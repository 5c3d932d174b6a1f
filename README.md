# Canopus-SPU

Canopus-SPU is the delta-compressed sub-page update unit of a flash-backed CXL
persistent-memory controller. It keeps 64-byte stores to 4 KiB pages as
zero-run records beside the base copies in the controller's DRAM page cache,
returns base XOR record on reads, and folds a page's records back to the page
cache when its record area fills. The block is built on ASAP7 at 1.06 GHz
(943.4 ps) as eight hardened slices (`spu_slice`, five `fakeram_256x64` macros
each) and a top level (`spu_top`).

![Routed spu_slice: pins on the north edge, delta macros in two columns, the index macro between them](runs/pictures/spu_slice_routed.png)

The design is **not signed off**. The open items are listed in
`signoff/pending` and below.

## Targets and results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Read latency at the slice boundary | at most 9 cycles | 7 | bench `+test=latency`, RTL, `runs/2026-12-23-slice-throughput.rst` |
| Host throughput while slices fold | at least 500 lines per 1000 cycles | 500 (seeds 1 to 100 at 500) | bench `+test=workload`, RTL, `runs/2026-12-23-slice-throughput.rst` |
| Per-slice burst rate | one line every 2 cycles | 2.00 cycles per line, every slice | bench `+test=latency` |
| Coverage | 90% of lines and branches | passes at both levels (three unreachable points excluded with reasons) | `signoff run --only coverage`, `runs/2026-12-23-coverage.rst` |
| Mutants | 26 of 30 and 14 of 20 caught | top 30 of 30 and 17 of 20, slice 28 of 30 and 19 of 20 | `signoff run --only mutants` on 9b527ac |
| Core clock, setup at SS, placed | within 47 ps | slice -33.0 ps, top -38.1 ps | `runs/2026-12-24-placement-frozen-rtl.rst` |
| Core clock, routed slice | met | setup -186.1 ps at SS (869 endpoints), hold -63.1 ps at FF (miss) | `runs/2026-12-24-release-run.rst` |
| DRC, LVS, routing of the slice | clean | pass (0 judged DRC markers, LVS and routing clean) | `runs/2026-12-24-release-run.rst` |
| Top layout | routed, GDS, sign-off | global routing without overflow, setup -310.3 ps at SS there; no detailed routing, GDS or sign-off run (miss) | `runs/2026-12-24-release-run.rst` |
| Slice size | about 22,000 cells (66,000 allowed) | 71,402 after synthesis, 65,508 routed without buffers and ties (miss against the plan, within the allowance) | `runs/2026-12-24-release-run.rst` |
| Top size | about 15,000 cells | 38,036 after synthesis (miss) | `runs/2026-12-24-release-run.rst` |
| Slice starting utilization | 52% | 52% start | flow settings |
| SLVT share | at most 28% of cells | 0% (LVT and RVT only in the flow) | flow settings |
| Memories | 256x64 only, no 256x128 reference | memory check passes on RTL, netlists, LEF and GDS | `make memory-check` |
| Static IR drop | 3% (0.8% slice, 2.2% top) | slice 0.76%; top not measured | `runs/2026-12-24-release-run.rst` |
| Scan shift | every chain shifts | passes on the routed slice (4 chains) and the top after its tree (8 chains) | `make scan-shift-slice`, `make scan-shift-top` |
| Four-state reset | no control output unknown | passes on the RTL and on netlists | `make reset-x-rtl`, `make reset-x-netlist` |
| Slice power | none given | 36.08 mW at TT on the workload | `runs/2026-12-24-release-run.rst` |

Timing figures before routing are at placement parasitics with ideal clocks.
The SRAM views are typical-only, so figures on paths through them are
estimates.

## RTL freeze

The RTL is frozen at commit 0eb636f. Later RTL changes need a reason from a
report, a review finding or a failing test, named in the commit. Since the
freeze, `clock_reset` and `sync_reset` changed for the failing gate-level
simulation from a random start and the failing four-state run with the resets
apart (commit 516a438). The outlines
that the frozen RTL gives at the slice's 52% starting utilization are:

| Level | Core | Die | Die area |
| --- | --- | --- | --- |
| `spu_slice` | 159.52 x 159.57 um | 161.68 x 161.73 um | 26,149 um2 |
| `spu_top` | 720.74 x 393.93 um | 722.90 x 396.09 um | 286,333 um2 |

The slice's outline comes from its synthesized cell area (10,747.6 um2) and
its five macros with halos (4,765.6 um2), the top's from four slices a row,
two 6 um pair channels, the 60 um centre column and the 70 um spine, with
1.08 um margins.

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
| `make bench` | a local Verilator build of the bench and its runs |
| `make unit` | unit benches of the expander, compactor, slice and top |
| `make model` | the Murphi models, outside CI (about ten minutes) |
| `make check-cases` | every own check shown failing on its bad input |
| `make checks` | own sign-off checks on the sign-off layouts: flat timing of the top with its slices, SLVT share, slice utilization, clock insertion at the port registers of both levels |
| `make checks-cases` | each of those checks shown failing on its bad input |
| `make slice-eco` | hold repair on the routed slice with extracted parasitics; not in the chain, since its detailed route does not converge yet |
| `make -C tests/cases/bench` | the bench shown failing on RTL faults, one per new check |

## Open items

- The top has no routed layout, GDS or sign-off run. Built on the routed
  slice's views, it reaches global routing without overflow (pins within a
  60 um centre column) with -310.3 ps of setup at SS and -152.7 ps of hold at
  FF. A first build on the slice's clock-tree views, whose insertion is about
  180 ps longer, was stopped in detailed routing.
- The routed slice misses setup by 186.1 ps at SS (869 endpoints, worst
  `req_last` into an input-buffer clock gate's enable) and hold by 63.1 ps at
  FF. The frozen RTL removes every port-fed gate enable and places at
  -33.0 ps, -20.2 ps after the tree (`runs/2026-12-24-slice-timing.rst`), but
  has not been routed.
- The top was routed (two violations left after 24 iterations), but the
  flow's final report stopped on VDD cells unconnected in a pair channel at
  the die-edge rows, so the top has no GDS and no sign-off run
  (`runs/2026-12-24-top-route.rst`).
- The routed hold ECO (`make slice-eco`) does not complete: its detailed
  route reports about a million violations in the first iteration.
- Slice clocks: port-register skew 56.0 ps against 47.2 ps, clock slew
  61.9 ps against 60 ps at TT.
- Gate-level simulation of the slice failed from one random start (seed2):
  the top's AXI4-Lite port was still active when the control reset ended.
  The control clock divider now runs through every reset (F10 in
  `doc/design_review.rst`); the RTL run that failed passes, and the gate-level
  run has not been repeated.
- The slice is 71,402 cells after synthesis against 22,000 planned; the top,
  at 38,036 cells, is more than twice its plan. `DATAPATH_BYTES` is 32.
