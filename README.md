# Canopus-SPU

Canopus-SPU is the delta-compressed sub-page update unit of a flash-backed CXL
persistent-memory controller. It keeps 64-byte stores to 4 KiB pages as
zero-run records beside the base copies in the controller's DRAM page cache,
returns base XOR record on reads, and folds a page's records back to the page
cache when its record area fills. The block is built on ASAP7 at 1.06 GHz
(943.4 ps) as eight hardened slices (`spu_slice`, five `fakeram_256x64` macros
each) and a top level (`spu_top`).

![Placed spu_top: eight slices in two rows, the spine and the centre column](runs/pictures/spu_top_placed.png)

The design is **not signed off**. The open items are listed in
`signoff/pending` and below.

## Targets and results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Read latency at the slice boundary | at most 9 cycles | 7 | bench `+test=latency`, RTL, `runs/2026-12-23-rtl-bench.rst` |
| Host throughput while slices fold | at least 500 lines per 1000 cycles | 491 (miss) | bench `+test=workload`, RTL, `runs/2026-12-23-rtl-bench.rst` |
| Per-slice burst rate | one line every 2 cycles | 2.00 cycles per line, every slice | bench `+test=latency` |
| Core clock, setup at SS | 943.4 ps | slice -134.5 ps, top -583.5 ps after placement (miss) | `runs/2026-12-23-placement.rst` |
| Hold at FF | no violation | slice -4.2 ps before the clock tree (estimate) | `runs/2026-12-23-placement.rst` |
| Slice size | about 22,000 cells | 72,861 (miss) | `runs/2026-12-23-placement.rst` |
| Top size | about 15,000 cells | 36,929 (miss) | `runs/2026-12-23-placement.rst` |
| Slice starting utilization | 52% | 52% start, 54.1% at global placement | `runs/2026-12-23-placement.rst` |
| SLVT share | at most 28% of cells | 0% (LVT and RVT only in the flow) | flow settings |
| Memories | 256x64 only, no 256x128 reference | memory check passes on RTL, netlists and LEFs | `make memory-check` |
| Static IR drop | 3% (0.8% slice, 2.2% top) | not run | |
| DRC, LVS, antennas | clean | not run | |

The figures come from the runs named in `runs/`. Timing figures are at the
slow corner with placement parasitics and ideal clocks, and the SRAM views are
typical-only, so they are estimates.

## Test command

```
make ci
```

This runs the sign-off function checks (`signoff run --only lock,design,bench`)
at both levels, the slice flow through global placement with its own checks
(unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies, floorplan and scan targets, memory set), and `signoff run --early`
on the placed slice and on the top's synthesized netlist. It closes with a line
`N passed, N failed`.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, and KLayout.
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
| `make slice-place`, `make top-place` | one level through detailed placement |
| `make bench` | a local Verilator build of the bench and its runs |
| `make unit` | unit benches of the expander, compactor, slice and top |
| `make model` | the Murphi models, outside CI (about ten minutes) |
| `make check-cases` | every own check shown failing on its bad input |
| `make checks` | own sign-off checks on the sign-off layouts: flat timing of the top with its slices, SLVT share, slice utilization, clock insertion at the port registers of both levels |
| `make checks-cases` | each of those checks shown failing on its bad input |

## Open items

- Host throughput in the workload is 491 lines per 1000 cycles against 500.
- Setup timing misses by 134.5 ps in the slice and 583.5 ps at the top after
  placement; clock trees, routing, GDS, sign-off runs, IR drop, DRC and LVS have
  not been run.
- The slice is 72,861 cells against 22,000 planned and 66,000 allowed by the
  sign-off size check; the top, at 36,929 cells, is more than twice its plan.
- `DATAPATH_BYTES` is 32. A 16-byte expander and compactor, which would halve
  the slice's rate to one line every four cycles, has not been built, so its
  size is unknown.
- Mutants and coverage are not in CI yet, since the bench does not pass in full.
- No scan shift simulation and no four-state reset simulation exist yet.
