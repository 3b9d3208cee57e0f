# Arda-DPIN

Arda-DPIN is the DisplayPort IN tunnel adapter of a USB4 host router. It
takes four deskewed 128b/132b lanes from the receive PHY at up to UHBR20,
recovers the multi-stream transport time slots, sorts their bytes into four
display streams and sends each stream to the router's transport switch as
USB4 tunneled packets, at 16 bytes per core cycle in and out. The adapter is
the hard block `dpin_adapter` (ASAP7, `core_clk` at 1.06 GHz, 16
register-file macros, six regional clock gates), which the top level
`dpin_pair` places twice.

![dpin_adapter, placed (run place-v2)](runs/placed.png)

## Test command

```
make test
```

`.ci/run` installs what is missing on a fresh machine and calls this
command. It lints the RTL, runs the testbench, takes `dpin_adapter` through
global placement, holds the placed block to the floorplan and scan rules,
and runs the sign-off tool on both levels: `lock`, `design`, `bench`,
`coverage` and `mutants`, and `--early` on the placed block and on the
top's synthesized netlist.

In a clean clone of commit 9cbe38c the command passed all six steps in 31
minutes on this machine.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
full sign-off and the project's own measurement scripts. It takes hours and
runs outside CI, and it has not yet been run end to end.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts with
the ASAP7 platform, OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13 and Python 3.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that produced it. Run full-3 is the
routed block (`runs/route_full.rst`), built from commit 620c1c6, whose RTL
is that of the RTL freeze below.

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Input throughput (`bench_in_bytes_per_cycle`) | at least 16.0 | 16.0 | sign-off `bench`, full-3, 620c1c6 | met |
| Output throughput (`bench_out_bytes_per_cycle`) | at least 16.0 | 16.0 | sign-off `bench`, full-3, 620c1c6 | met |
| Slot latency, worst slot position | at most 9 core cycles | 7 | `scripts/latency.sh`, 1caed9d | met |
| Placed setup WNS at SS, 943 ps, scan and OCV in | no worse than -47 ps | +145.6 ps | place-v2, 1caed9d | met |
| Routed setup, `func`, SS | no miss | +12.8 ps | sign-off, full-3, 620c1c6 | met |
| Routed hold, `func`, FF | no miss | +10.6 ps | sign-off, full-3, 620c1c6 | met |
| Routed hold, `shift`, SS | no miss | -52.1 ps (16 scan inputs), -13.3 ps (25 outputs) | sign-off, full-3, 620c1c6 | open |
| Slew after extraction | at most 320 ps | 348 ps on 54 pins | sign-off, full-3, 620c1c6 | open |
| Insertion delay, `core_clk` / `rx_clk` | at most 350 ps | 347 / 155 ps (SS) | `scripts/clock_table`, full-3, 620c1c6 | met |
| Insertion delay, `cfg_clk` | at most 420 ps | 329 ps (SS) | `scripts/clock_table`, full-3, 620c1c6 | met |
| Skew within `core_clk` / `cfg_clk` / `rx_clk` | at most 80 ps | 44 / 9 / 50 ps (SS) | `scripts/clock_table`, full-3, 620c1c6 | met |
| `core_clk` flops behind a regional gate | at least 85% | 99.80% | `scripts/gating_share`, full-3, 620c1c6 | met |
| SLVT share of cells | at most 32% | 23.97% of 54,896 | `scripts/vt_mix`, full-3, 620c1c6 | met |
| Starting utilization | 52% | 52.3% (53.1% placed) | `scripts/utilization`, full-3, 620c1c6 | met |
| Static IR drop in the block | at most 0.8% | 4.08% (VDD), 3.93% (VSS) | sign-off `ir`, full-3, 620c1c6 | open |
| Routing, DRC, LVS | clean | 0 markers, pass, pass | sign-off, full-3, 620c1c6 | met |
| Scan chains flushed | every chain | 20 of 20 | `scripts/scan_shift`, full-3, 620c1c6 | met |
| Control outputs after reset, four-state | none unknown | none unknown | `scripts/reset_xcheck.sh`, 1caed9d | met |
| Line and branch coverage | at least 90% | 99.5% / 98.8% | sign-off `coverage` in CI, 9cbe38c | met |
| Mutants caught, all / control | 85% / 70% | top 93.3% / 100%, block 93.3% / 85% | sign-off `mutants` in CI, 9cbe38c | met |

`NUM_STREAMS` is 4. The first synthesis gave 29,256 cells for 2 streams,
34,607 for 3 and 39,860 for 4 (`runs/synth_streams.rst`), and the placed
block with 4 streams holds 47,555 cells (place-v2), the nearest to the
50,000 of the estimate. The routed block holds 54,896 cells.

## Status

The RTL is frozen at commit 1caed9d. From there an RTL change needs a
reason from a report, a review finding or a failing test. The frozen
synthesis (run place-v2) has 6,394 um2 of standard cells and 3,933 um2 of
macros (10,327 um2 in all), and 52% utilization at a 2:1 aspect gives a
core of 199.80 x 99.63 um, which the flow uses.

Closed: the RTL of every unit at full size, the reference model, the
testbench (ten runs), the first synthesis and the choice of `NUM_STREAMS`,
the block placed on its designed floorplan, the block's clock tree and
routing to GDS, its hand-off views, and the project's measurement scripts.

Open, and not signed off: neither level passes sign-off. The block's full
run (full-3) fails on shift-mode hold, slew, IR drop, one random start of
the final netlist's gate simulation, the RTL comparison and the record; each
stands in `signoff/pending` with its figure. The top level has been placed
and routed on the block's clock-tree views (`runs/pair_early.rst`) but has
no GDS and no full sign-off run yet, so the flat timing script has only been
run for its mechanics. The block's shift-mode timing and slew need an ECO
on the routed database, and the IR drop needs a denser grid over the SRAMs.
A hook of the clock-tree stage (`cts_prepare.tcl`) was edited after full-3
was built. Run full-4 rebuilt the block from the committed files of 9cbe38c
through the final report and gave the same timing and cell count as full-3;
its GDS and sign-off run were not made.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | datasheet, ports and registers, unit interfaces, constraints, integration notes, design review |
| `rtl/`, `sim/` | RTL (one module per file) and the project's own models of the macros and kit cells |
| `model/`, `tb/`, `tests/` | reference model, testbench, the model's self-test and the measurement benches |
| `constraints/` | SDC of both levels for the `func` and `shift` modes |
| `flow/` | ORFS settings and Tcl hooks of both levels |
| `scripts/` | the project's own checks and measurements |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table, run records and layout pictures |
