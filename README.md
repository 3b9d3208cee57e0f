# Arda-DPIN

Arda-DPIN is the DisplayPort IN tunnel adapter of a USB4 host router. It
takes four deskewed 128b/132b lanes from the receive PHY at up to UHBR20,
recovers the multi-stream transport time slots, sorts their bytes into four
display streams and sends each stream to the router's transport switch as
USB4 tunneled packets, at 16 bytes per core cycle in and out. The adapter is
the hard block `dpin_adapter` (ASAP7, `core_clk` at 1.06 GHz, 16
register-file macros, six regional clock gates), which the top level
`dpin_pair` places twice.

![dpin_adapter, routed, M2 to M7 (run full-6)](runs/routed.png)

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

In a clean clone of commit 359a25f, with an empty HOME, the command passed
all six steps in 25 minutes on this machine.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
full sign-off of each level, the measurement scripts and the flat timing
script. It has not been run as one command. Its steps were run one by one
on this machine for runs full-6 and pair-3: `make views`, `make measure`
and `make measure-cases` for the block, `signoff run` on both levels,
`make pair-gds` and `make flat-timing`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts with
the ASAP7 platform, OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13 and Python 3.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that produced it. Run full-6 is
the routed block built from commit 9c9f801, and run pair-3 the top built
on full-6's views from commit b9c0d37 (`runs/runs.rst`,
`runs/signoff_full.rst`, `runs/pair_full.rst`).

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Input throughput (`bench_in_bytes_per_cycle`) | at least 16.0 | 16.0 | sign-off `bench`, full-6, 9c9f801 | met |
| Output throughput (`bench_out_bytes_per_cycle`) | at least 16.0 | 16.0 | sign-off `bench`, full-6, 9c9f801 | met |
| Slot latency, worst slot position | at most 9 core cycles | 7 | `scripts/latency.sh`, full-6, 9c9f801 | met |
| Routed setup, `func`, SS, block | no miss | +26.8 ps | sign-off, full-6, 9c9f801 | met |
| Routed hold, `func`, FF, block | no miss | +5.2 ps | sign-off, full-6, 9c9f801 | met |
| Routed hold, `shift`, SS, block | no miss | -56.4 ps (16 scan inputs) | sign-off, full-6, 9c9f801 | open |
| Slew after extraction, block | at most 320 ps | no pin over | sign-off, full-6, 9c9f801 | met |
| Setup / hold, both modes, top | no miss | +18.0 ps (SS) / +16.7 ps (FF) | sign-off, pair-3, b9c0d37 | met |
| Slew, top | at most 320 ps, clock pins 60 ps at TT | 391 ps on one SE pin, 123.5 ps on two clock pins | sign-off, pair-3, b9c0d37 | open |
| Flat hold across both levels, `func` | no miss | -21.4 ps (SS), AXI inputs into `cfg_clk` registers | `scripts/flat_timing`, full-6 and pair-3 | open |
| Insertion delay, `core_clk` / `rx_clk` | at most 350 ps | 347.1 / 156.3 ps (SS) | `scripts/clock_table`, full-6, 9c9f801 | met |
| Insertion delay, `cfg_clk` | at most 420 ps | 324.5 ps (SS) | `scripts/clock_table`, full-6, 9c9f801 | met |
| Skew within `core_clk` / `cfg_clk` / `rx_clk` | at most 80 ps | 77.1 / 9.2 / 52.4 ps (SS) | `scripts/clock_table`, full-6, 9c9f801 | met |
| `core_clk` flops behind a regional gate | at least 85% | 99.77% | `scripts/gating_share`, full-6, 9c9f801 | met |
| SLVT share of cells | at most 32% | 24.08% of 55,120 | `scripts/vt_mix`, full-6, 9c9f801 | met |
| Starting utilization | 52% | 52.3% (53.1% placed) | `scripts/utilization`, full-6, 9c9f801 | met |
| Static IR drop in the block | at most 0.8% | 1.55% (VDD), 1.62% (VSS) | sign-off `ir`, full-6, 9c9f801 | open |
| Static IR drop at the top | at most 1.7% | 0.93%, bumps at 21.6 um, five source points a pad | sign-off `ir` (`--only`), pair-3, b9c0d37 | met |
| Routing, DRC, LVS, both levels | clean | 0 markers, pass, pass | sign-off, full-6 and pair-3 | met |
| Gate simulation, block / top | every run | 20 of 20 / 0 of 20 | sign-off `gatesim`, full-6 and pair-3 | block met, top open |
| RTL comparison of the block | no difference | 1,108 registers unmatched | sign-off `rtl`, full-6, 9c9f801 | open |
| Scan chains flushed | every chain | 20 of 20 | `scripts/scan_shift`, full-6, 9c9f801 | met |
| Control outputs after reset, four-state | none unknown | none unknown | `scripts/reset_xcheck.sh`, full-6, 9c9f801 | met |
| Line and branch coverage | at least 90% | 99.5% / 98.8% | sign-off `coverage`, full-6, 9c9f801 | met |
| Mutants caught, all / control | 85% / 70% | block 96.7% / 90%, top 93.3% / 100% | sign-off `mutants`, full-6 and pair-3 | met |

`NUM_STREAMS` is 4. The first synthesis gave 29,256 cells for 2 streams,
34,607 for 3 and 39,860 for 4 (`runs/synth_streams.rst`), and the placed
block with 4 streams holds 47,555 cells (place-v2), the nearest to the
50,000 of the estimate. The routed block holds 55,120 cells.

## Status

Neither level is signed off. The RTL is frozen at commit 1caed9d. Since
then one RTL change was made, with the failing gate simulation as its
reason (commit 1b3ab41, `runs/gatesim_reset.rst`): after a joint reset the
core side had taken the `cfg_clk` registers' values before `cfg_clk` had
cleared them. The frozen synthesis (run place-v2) has 6,394 um2 of standard
cells and 3,933 um2 of macros (10,327 um2 in all), and 52% utilization at a
2:1 aspect gives a core of 199.80 x 99.63 um, which the flow uses.

Closed: the RTL of every unit at full size, the reference model, the
testbench (ten runs), the block's clock tree, routing, GDS and hand-off
views from committed scripts (full-6), the top's routing and GDS on the
block's routed views (pair-3), a full sign-off run of each level in both
modes, the project's measurement scripts on full-6, and the flat timing
script on both levels' sign-off netlists and parasitics.

The last full sign-off runs end `SIGNOFF OPEN dpin_adapter (not signed
off): 25 passed; open: rtl, ir, slack` and `SIGNOFF OPEN dpin_pair (not
signed off): 25 passed; open: gatesim, clocks, electrical, levels`.

Open: every item that fails sign-off stands in `signoff/pending` with its
figure and cause. In the block these are the shift-mode hold at the scan
inputs, the IR drop and the RTL comparison (`runs/shift_hold.rst`,
`runs/power_grid.rst`). At the top they are the slew at the `cfg_phase`
registers beyond the copies, the gate simulation, where the copies' RTL
assertions fire from a random start before reset, and the levels check,
which follows the block. The top's drop failed in its first full run with
one source point a bump (4.07%) and passes with five points over each pad
(0.93%). The flat timing script fails on
functional hold at the AXI inputs and on unconstrained endpoints. An ECO
on the routed block was tried and dropped (`runs/shift_hold.rst`).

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
