# Arda-DPIN

Arda-DPIN is the DisplayPort IN tunnel adapter of a USB4 host router. It
takes four deskewed 128b/132b lanes from the receive PHY at up to UHBR20,
recovers the multi-stream transport time slots, sorts their bytes into four
display streams and sends each stream to the router's transport switch as
USB4 tunneled packets, at 16 bytes per core cycle in and out. The adapter is
the hard block `dpin_adapter` (ASAP7, `core_clk` at 1.06 GHz, 16
register-file macros, six regional clock gates), which the top level
`dpin_pair` places twice.

![dpin_adapter, routed, M2 to M7, regions and macros labelled (run full-8, drawn by flow/dpin_adapter/routed_image.py)](runs/routed_small.png)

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

In a clean clone of commit d57aec7, with an empty HOME, the command passed
all six steps in 24 minutes on this machine, while another build ran
beside it.

`make signoff` rebuilds both levels from a clean checkout to GDS, with the
ECO stage, runs the full sign-off of each level, the measurement scripts
and the flat timing script. It was run once as one command
(`make -k -j3 signoff`) in a clean clone of d57aec7 with an empty build
folder, in 1 hour 36 minutes (`runs/make_signoff.rst`). `make handoff
RUN=NAME` then builds the hand-off package under `build/handoff`. It was
built from full-8: its clock table by region and gated share are in
`doc/handoff/clock_table.rst`, its pin map in `doc/handoff/pin_map.rst`,
and its contents and checksums in `doc/release_notes.rst`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts with
the ASAP7 platform, OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13 and Python 3.

## Targets and results

The table gives each target of the specification against the figure of the
latest full run, with the run and the commit it was built from. Run full-8
is the block and run pair-5 the top, both built by one `make signoff` in a
clean checkout of commit d57aec7 (`runs/make_signoff.rst`,
`runs/signoff_full.rst`). Figures that rest on the register files'
typical-only Liberty view (with its 10% derate) or, at the top, on the
copies' abstract and Liberty views are estimates, and are marked so.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Input / output throughput | at least 16.0 bytes per cycle | 16.0 / 16.0 | sign-off `bench`, full-8 | met |
| Slot latency, worst slot position | at most 9 core cycles | 7 | `scripts/latency.sh`, full-8 | met |
| Routed setup, `func`, SS, block | no miss | +10.9 ps (estimate) | sign-off, full-8 | met |
| Routed hold, `func`, FF, block | no miss | +20.3 ps (estimate) | sign-off, full-8 | met |
| Routed hold, `shift`, block | no miss, 10 ps kept | +37.8 ps (SS), +20.3 ps (FF) | sign-off, full-8 | met |
| Setup / hold, both modes, top | no miss | +43.5 ps (SS) / +23.5 ps (FF) (estimate) | sign-off, pair-5 | met |
| Flat setup / hold, both levels, both modes | no miss, no unconstrained endpoint | +10.8 ps / +20.3 ps, 0 unconstrained endpoints (estimate) | `scripts/flat_timing`, full-8 and pair-5 | met |
| Slew, capacitance, fanout, both levels | Liberty and 320 ps; clock pins 60 ps at TT | no pin over; worst clock pin 41.6 ps (block), 38.8 ps (top) | sign-off, full-8 and pair-5 | met |
| Insertion delay, `core_clk` / `rx_clk` | at most 350 ps | 308.2 / 155.1 ps (SS) | `scripts/clock_table`, full-8 | met, 41.8 ps margin |
| Insertion delay, `cfg_clk` | at most 420 ps | 315.4 ps (SS) | `scripts/clock_table`, full-8 | met |
| Skew within `core_clk` / `cfg_clk` / `rx_clk` | at most 80 ps | 46.5 / 7.4 / 20.4 ps (SS) | `scripts/clock_table`, full-8 | met, 33.5 ps margin |
| `core_clk` flops behind a regional gate | at least 85% | 99.76% (6,123 of 6,138) | `scripts/gating_share`, full-8 | met |
| SLVT share of cells | at most 32% | 23.00% of 58,628 | `scripts/vt_mix`, full-8 | met |
| Starting utilization | 52% | 52.2% (53.2% placed) | `scripts/utilization`, full-8 | met |
| Die area of the block | at most 21,200 um2 | 21,195 um2 (203.9 x 103.95 um) | sign-off `goals`, full-8 | met |
| Static IR drop in the block | at most 1.3% | 0.94% (VDD), 1.03% (VSS) | sign-off `ir`, full-8 | met |
| Static IR drop at the top | at most 1.2% | 0.73% (VDD), 0.61% (VSS), bumps at 21.6 um | sign-off `ir`, pair-5 | met |
| Routing, DRC, LVS, both levels | clean | 0 router markers, DRC and LVS pass | sign-off, full-8 and pair-5 | met |
| Gate simulation, block / top | every run | 20 of 20 / 20 of 20 | sign-off `gatesim`, full-8 and pair-5 | met |
| RTL comparison, equivalence | no difference | no difference; 7,092 of 7,316 registers proved, the rest by 64 random runs | sign-off `rtl`, `equiv`, full-8 | met |
| Scan chains flushed | every chain | 20 of 20 | `scripts/scan_shift`, full-8 | met |
| Control outputs after reset, four-state | none unknown | none unknown | `scripts/reset_xcheck.sh`, full-8 | met |
| Line and branch coverage | at least 90% | 99.5% / 98.8% | sign-off `coverage`, full-8 | met |
| Mutants caught, all / control | 85% / 70% | block 96.7% / 90%, top 93.3% / 100% | sign-off `mutants`, full-8 and pair-5 | met |
| Idle-stream power, one stream of four | not set | 65.6 mW against 105.9 mW with four, 38% less, at TT (estimate) | `scripts/idle_power`, full-8 | measured |

`NUM_STREAMS` is 4. The first synthesis gave 29,256 cells for 2 streams,
34,607 for 3 and 39,860 for 4 (`runs/synth_streams.rst`), and the placed
block with 4 streams holds 47,555 cells (place-v2), the nearest to the
50,000 of the estimate. The routed block of run full-8 holds 58,628 cells.

## Status

Neither level is signed off. The one `make signoff` from a clean checkout
of d57aec7 ended `SIGNOFF FAIL dpin_adapter: 28 passed; failed: record`,
so make stopped before the top's sign-off and flat timing, which were then
run by hand in the same checkout on the same builds. They ended `SIGNOFF
FAIL dpin_pair: 29 passed; failed: levels` and flat timing passed. Every
other check of both levels passed. The block's `record` check failed
because `runs/signoff.csv` still held the figures of the run before
(full-7), and the top's `levels` check failed because it reads the block's
verdict. `runs/signoff.csv` now holds the figures of full-8 and pair-5 from
their sign-off reports, so a second clean run of the same files is
expected to pass at both levels. That run has not been made, and the
release 1.0 bars (`signoff run --release`) have not been run.

The RTL is frozen at commit 1caed9d. Two changes followed, each with its
reason: the joint-reset fault that the gate simulation found (1b3ab41,
`runs/gatesim_reset.rst`), and the registers that synthesis merged or found
constant, with the assertion guard for a random start (994a2aa). The
frozen synthesis has 6,394 um2 of standard cells and 3,933 um2 of macros,
and the outline is set at 203.9 x 103.95 um, its 52% starting utilization.

Closed since the runs full-6 and pair-3: the block's IR drop (new grid,
`runs/ir_drop.rst`), the RTL comparison, shift-mode hold at the scan
inputs, the clock margins (core insertion 308.2 ps and skew 46.5 ps at SS),
the AXI hold in flat timing and the unconstrained endpoints
(`runs/interface_timing.rst`), the PHY hold cells at the top, the slew at
the top's `cfg_phase` registers (`runs/pair_regions.rst`), the top's gate
simulation, and an ECO stage that works (`runs/eco_stage.rst`).

Open, each with its row in `signoff/pending` or in the records:

- `scripts/macro_hold` fails: the flow added 11,658 cells against the
  plan's repair line of 9,000. The shift-mode hold sessions after the tree
  leave `scan_en` free and so pad D and SI paths that are idle in shift;
  the 30 ps margin at FF of d57aec7 added about 3,100 such cells and took
  block setup from +75.5 ps (full-7) to +10.9 ps.
- The copies' Liberty views read AXI input hold 21 to 39 ps better than
  flat timing, because the views carry no derate on their check arcs and
  the boundary nets are split between the two parasitic files. Both pass.
- The views give the top no `scan_clk` arcs of their own.

Weaknesses found and not settled in the specification:

- A register read accepted at the edge where a `core_clk` register changes
  may return either value. Zero-delay simulation always gives the new one,
  and no simulation with delays was run, so silicon's choice is open.
- The stream buffer's drop-mask reset value is overwritten by every line
  write, and nothing at the ports can see it.
- The block's survivors 21, 97 and 102 change only transport outputs that
  the interface leaves undefined, and the top's 23 and 29 only that reset
  value (`runs/mutants.rst`).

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
