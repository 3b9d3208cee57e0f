# Arda-DPIN

Arda-DPIN is the DisplayPort IN tunnel adapter of a USB4 host router. It
takes four deskewed 128b/132b lanes from the receive PHY at up to UHBR20,
recovers the multi-stream transport time slots, sorts their bytes into four
display streams and sends each stream to the router's transport switch as
USB4 tunneled packets, at 16 bytes per core cycle in and out. The adapter is
the hard block `dpin_adapter` (ASAP7, `core_clk` at 1.06 GHz, 16
register-file macros, six regional clock gates), which the top level
`dpin_pair` places twice.

Release 1.2, the current release, mends eight function defects of release
1.1 (the descrambler's register, four faults of the ingress gate, a lost
discontinuity flag, a stop that never ended without a further MTP header,
and one packet per stream per four cycles) and sets ID to
`32'h4450_0102`. The 1.0 RTL stays as it is: `release_1_2/` holds the RTL,
model and bench patches, which `make release-source` applies to a copy after
the 1.1 patches of `eco/`, and the copy is laid out by the 1.0 flow in a
variant of its own (`rel_1_2`) at both levels (`runs/release_1_2.rst`).
Releases 1.1 and 1.1.1 were ECOs on routed databases. Their stages
(`eco/eco.mk`, `eco/timing.mk`) stay in the tree, outside the build and CI,
and run at commit ce71f43.

![dpin_adapter 1.2, routed, M2 to M7, regions and macros labelled (run rel-2, whose layout rel-3 and rel-4 repeat; drawn by flow/dpin_adapter/routed_image.py)](runs/routed_small.png)

## Test command

```
make test
```

`.ci/run` installs what is missing on a fresh machine and calls this
command, which follows release 1.2 in ten steps and four lanes. It makes the
patched copy, then lints it, runs its testbench (22 runs), takes the 1.2
block through global placement, holds the placed block to the floorplan and
scan rules and runs `signoff --early` on it, synthesizes the 1.2 top and
runs `--early` on its netlist; beside that, two lanes run `lock`, `design`,
`bench`, `coverage` and `mutants` of the 1.2 block and of the 1.2 top, and
the proof of the 32-bit packet counter. By default the flow takes eight
threads and each sign-off run three. In a clean clone of commit ca5e71e,
with an empty HOME and these defaults, on an otherwise idle machine,
`.ci/run` passed all ten steps in 2,718 s (45 minutes); the two function
sign-off runs took 2,586 and 2,715 s side by side. That is over the 20
minutes aimed at, and within the 180 allowed.

`make signoff` builds release 1.2 from a clean checkout: the patched copy,
the block to GDS and its views, the top to GDS, the full sign-off of both
levels (each recording its figures in `runs/signoff.csv`), flat timing and
the measurement scripts. `make -j3 signoff` runs the block's sign-off and
measurements beside the top's flow once the block's views exist.
`make signoff-1-0` builds and signs off release 1.0. `make handoff
VERSION=1.2 RUN=NAME` builds the 1.2 hand-off package under
`build/handoff`, and `VERSION=1.0` that of 1.0.

## Release 1.2

Each of the eight cases of release 1.2 has a run in the testbench that
fails on release 1.1 with its own miss (`make release-cases`) and passes on
1.2 (`runs/release_1_2.rst`, section 2). Block run rel-4 and top run
pair-rel-4 were built by one `make -k -j3 signoff NUM_CORES=8
SIGNOFF_CORES=10` in a clean clone of commit 228a4be with an empty build
folder, from 02:33 to 05:58 on 2026-12-23, exit status 0
(`runs/release_1_2.rst`, section 5). It signed off both levels and ran the
measurement scripts and flat timing. Rel-4 repeats rel-2 and rel-3 of the
earlier clean runs in every figure below. The commits after 228a4be change
documents and run records only.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Each case fails on 1.1 and passes on 1.2 | 8 of 8 | 8 of 8 fail on 1.1 with their own miss; all 22 bench runs pass on 1.2 | `make release-cases`, `make release-bench`, commit 473142a | met |
| Function sign-off, both levels (`lock`, `design`, `bench`, `coverage`, `mutants`) | PASS | PASS at both levels; mutants block 29 of 30 (control 18 of 20), top 28 of 30 (control 20 of 20) | CI of 473142a; sign-off of rel-4 and pair-rel-4 | met |
| Input / output throughput | at least 16.0 bytes per cycle | 16.0 / 16.0 at LEN 252, one stream owning slots 1 to 63 (saturation run); at the UHBR20 rate no MTP dropped at LEN 64 to 12 in steps of 4 (LEN 16, whose port rate of 8 bytes a cycle is below the input, left out), and 50 of 50 cycles carried a beat from a backlog of LEN 12 packets (`short_rate` case) | sign-off `bench`, rel-4 | met |
| Placed utilization | 52% +- 2 points | 53.64% | `scripts/utilization`, rel-4 | met |
| Block sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed (setup +88.8 ps at SS, hold +11.6 ps at FF, estimate) | rel-4 | met |
| Insertion delay / skew, `core_clk`, SS | at most 350 / 80 ps | 305.7 / 43.9 ps | `scripts/clock_table`, rel-4 | met |
| Insertion delay, `cfg_clk` / `rx_clk`, SS | at most 420 / 350 ps | 316.7 / 154.5 ps | `scripts/clock_table`, rel-4 | met |
| `core_clk` flops behind a regional gate | at least 85% | 99.58% (6,194 of 6,220) | `scripts/gating_share`, rel-4 | met |
| SLVT share of cells | at most 32% | 24.23% of 56,275 | `scripts/vt_mix`, rel-4 | met |
| Clock, hold and repair cells, block | at most 9,000 | 8,548 | `scripts/macro_hold`, rel-4 | met |
| Scan chains flushed, four-state reset, latency | every chain, none unknown, 9 cycles | 20 of 20, none, 7 | measurement scripts, rel-4 | met |
| Idle-stream power, one stream of four | not set | 65.4 mW against 105.7 mW with four, 38.1% less, at TT (estimate) | `scripts/idle_power`, rel-4 | measured |
| Packet counter proof of the 1.2 copy | PASS, and FAIL on 1.0 | PASS (`eco`, `eco_cover`); the 1.0 RTL fails (`release_1_0` FAIL as required) | `scripts/packet_count_proof.sh --src`, clean run of 228a4be | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed (setup +51.2 ps at SS, hold +15.5 ps at FF, 231.8 mW, estimate) | pair-rel-4 | met |
| Flat setup / hold, both modes | no miss, no unconstrained endpoint | func +51.3 ps (SS) / +11.6 ps (FF), shift +760.4 ps / +11.6 ps, no unconstrained endpoint (estimate) | `scripts/flat_timing`, rel-4 and pair-rel-4 | met |
| One clean `make signoff` with 1.2 | SIGNOFF PASS at both levels, every script passes | SIGNOFF PASS at both levels, every measurement script and the proof passed, flat timing passed, exit 0 | clean clone of 228a4be | met |
| Release bars | `signoff run --release` passes | SIGNOFF PASS, 29 passed / SIGNOFF PASS, 30 passed, `record` included at both levels | rel-4, pair-rel-4, in the clean clone | met |
| Hand-off package 1.2 | built | built by `make handoff VERSION=1.2 RUN=rel-4` in the clean clone: both SDC checks and the pin check pass, 14 files (`doc/release_notes.rst`, section 2.3) | rel-4 | met |

Release 1.2 is signed off at both levels and its package is built, so an
integrator takes 1.2. Release 1.1 is signed off at both levels, but its
descrambler steps a Fibonacci register where the datasheet (section 3.3)
gives the Galois register of DisplayPort 2.1, so it cannot receive a
standard source, and it carries the other seven defects above.

## Release 1.1.1, stopped

Release 1.1.1 was a timing ECO on the routed 1.1 block (run timing-1,
`runs/eco_1_1_1.rst`). Its sign-off failed `routing` on 25 spacing
violations between the rerouted nets and held nets (`signoff/pending`), and
it is not continued: release 1.2 is a new layout. Its stage
(`eco/timing.mk`) and record stay in the tree and run at commit ce71f43.

## Release 1.1

The ECO stage (`make eco-final`, `runs/eco_1_1.rst`) synthesizes the
patched copy with the 1.0 script, finds the 81 register inputs and outputs
of `u_register_file` whose function changed by SAT, copies their cones and
the 64 new CNT_PKT registers into the routed 1.0 database, and repairs,
routes and fills it. The new registers join the scan chains after their low
bits and take their clock from the same leaves. The 1.1 top is the 1.0 top's
layout with the 1.1 block's views and GDS. Its views hold both modes' arcs,
so the top times the copies in shift mode at their `scan_clk` pins
(`runs/views_both_modes.rst`).

The ECO's cells are marked on the layout of eco-3 in `runs/eco_cells.png`
(drawn by `eco/eco_image.py`), and the worst paths of each mode and corner
are in `runs/paths_dpin_adapter_1_1.rst` and `runs/paths_dpin_pair_1_1.rst`.

The table gives the targets of 1.1 against run eco-3 and its top,
pair-eco-3, both built by the one clean `make signoff` of commit ed5ea2f.
The ECO's own goals were set before the run from the size of the change.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Block sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed, `record` included | eco-3 | met |
| Cells added / removed / moved | at most 1,450 / 514 / 0 | 1,325 / 514 / 0, 0 resized | sign-off `goals`, eco-3 | met |
| Nets rerouted | at most 58,000 (every signal net) | 28,221 | sign-off `goals`, eco-3 | met |
| Routed setup, `func`, SS / hold, FF | no miss | +10.2 ps / +16.9 ps (estimate) | sign-off, eco-3 | met |
| Insertion delay / skew, `core_clk`, SS | at most 350 / 80 ps | 308.6 / 47.8 ps | `scripts/clock_table`, eco-3 | met, 32.2 ps margin |
| Insertion delay, `cfg_clk` / `rx_clk`, SS | at most 420 / 350 ps | 326.0 / 155.3 ps | `scripts/clock_table`, eco-3 | met |
| `core_clk` flops behind a regional gate | at least 85% | 99.76% (6,187 of 6,202) | `scripts/gating_share`, eco-3 | met |
| SLVT share of cells | at most 32% | 24.30% of 56,589 | `scripts/vt_mix`, eco-3 | met |
| Clock, hold and repair cells, block | at most 9,000 | 9,067 with the 72 tap and 4 scan enable buffers of the ECO (8,991 was reported when the count left them out) | `scripts/macro_hold`, eco-4 | missed, listed in `signoff/pending` |
| Static IR drop in the block | at most 1.3% | 1.03% | sign-off `ir`, eco-3 | met |
| Scan chains flushed, four-state reset, latency | every chain, none unknown, 9 cycles | 20 of 20, none, 7 | measurement scripts, eco-3 | met |
| CNT_PKT across 16 bits; 32-bit saturation | the bench run and the proof pass | `packet_count` passes and fails on 1.0; proof passes | bench, `scripts/packet_count_proof.sh`, clean run | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 passed, `frozen`, `levels` and `record` included | pair-eco-3 | met |
| Flat setup / hold, both modes | no miss, no unconstrained endpoint | +10.2 ps (SS) / +14.4 ps (FF), both modes pass | `scripts/flat_timing`, eco-3 and pair-eco-3 | met |
| One clean `make signoff` with 1.1 | SIGNOFF PASS at both levels of both releases | SIGNOFF PASS at all four, every script passed, exit 0 | clean run of ed5ea2f (`runs/make_signoff.rst`) | met |
| Release bars | `signoff run --release` passes | SIGNOFF PASS, 30 passed / SIGNOFF PASS, 31 passed | eco-3, pair-eco-3 | met |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts with
the ASAP7 platform, OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13 and Python 3.

## Targets and results of release 1.0

The table gives each target of the specification against the figure of the
latest full run, with the run and the commit it was built from. Run
full-10 is the block and run pair-8 the top, both built by one `make
signoff` in a clean checkout of commit 2044256 (`runs/make_signoff.rst`,
`runs/signoff_full.rst`). Figures that rest on the register files'
typical-only Liberty view (with its 10% derate) or, at the top, on the
copies' abstract and Liberty views are estimates, and are marked so.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Input / output throughput | at least 16.0 bytes per cycle | 16.0 / 16.0 | sign-off `bench`, full-10 | met |
| Slot latency, worst slot position | at most 9 core cycles | 7 | `scripts/latency.sh`, full-10 | met |
| Routed setup, `func`, SS, block | no miss | +72.7 ps (estimate) | sign-off, full-10 | met |
| Routed hold, `func`, FF, block | no miss | +19.2 ps (estimate) | sign-off, full-10 | met |
| Routed hold, `shift`, block | no miss, 10 ps kept | +44.1 ps (SS), +13.8 ps (FF) | sign-off, full-10 | met |
| Setup / hold, both modes, top | no miss | +68.0 ps (SS) / +14.4 ps (FF) (estimate) | sign-off, pair-8 | met |
| Flat setup / hold, both levels, both modes | no miss, no unconstrained endpoint | +68.0 ps / +14.0 ps, 0 unconstrained endpoints (estimate) | `scripts/flat_timing`, full-10 and pair-8 | met |
| Slew, capacitance, fanout, both levels | Liberty and 320 ps; clock pins 60 ps at TT | no pin over; worst clock pin 43.4 ps (block), 33.8 ps (top) | sign-off, full-10 and pair-8 | met |
| Insertion delay, `core_clk` / `rx_clk` | at most 350 ps | 307.1 / 155.2 ps (SS) | `scripts/clock_table`, full-10 | met, 42.9 ps margin |
| Insertion delay, `cfg_clk` | at most 420 ps | 321.9 ps (SS) | `scripts/clock_table`, full-10 | met |
| Skew within `core_clk` / `cfg_clk` / `rx_clk` | at most 80 ps | 46.6 / 8.3 / 21.5 ps (SS) | `scripts/clock_table`, full-10 | met, 33.4 ps margin |
| `core_clk` flops behind a regional gate | at least 85% | 99.76% (6,123 of 6,138) | `scripts/gating_share`, full-10 | met |
| SLVT share of cells | at most 32% | 24.18% of 55,778 | `scripts/vt_mix`, full-10 | met |
| Starting utilization | 52% | 52.2% (53.2% placed) | `scripts/utilization`, full-10 | met |
| Die area of the block | at most 21,200 um2 | 21,195 um2 (203.9 x 103.95 um) | sign-off `goals`, full-10 | met |
| Clock, hold and repair cells added, block | at most 9,000 (the plan's repair line) | 8,808, of them 887 before the SRAM inputs | `scripts/macro_hold`, full-10 | met |
| Static IR drop in the block | at most 1.3% | 0.94% (VDD), 1.03% (VSS) | sign-off `ir`, full-10 | met |
| Static IR drop at the top | at most 1.2% | 0.73% (VDD), 0.61% (VSS), bumps at 21.6 um | sign-off `ir`, pair-8 | met |
| Routing, DRC, LVS, both levels | clean | 0 router markers, DRC and LVS pass | sign-off, full-10 and pair-8 | met |
| Gate simulation, block / top | every run | 20 of 20 / 20 of 20 | sign-off `gatesim`, full-10 and pair-8 | met |
| RTL comparison, equivalence | no difference | no difference; 7,092 of 7,316 registers proved, the rest by 64 random runs | sign-off `rtl`, `equiv`, full-10 | met |
| Scan chains flushed | every chain | 20 of 20 | `scripts/scan_shift`, full-10 | met |
| Control outputs after reset, four-state | none unknown | none unknown | `scripts/reset_xcheck.sh`, full-10 | met |
| Line and branch coverage | at least 90% | 99.5% / 98.8% | sign-off `coverage`, full-10 | met |
| Mutants caught, all / control | 85% / 70% | block 96.7% / 90%, top 93.3% / 100% | sign-off `mutants`, full-10 and pair-8 | met |
| Idle-stream power, one stream of four | not set | 65.5 mW against 105.8 mW with four, 38% less, at TT (estimate) | `scripts/idle_power`, full-10 | measured |

`NUM_STREAMS` is 4. The first synthesis gave 29,256 cells for 2 streams,
34,607 for 3 and 39,860 for 4 (`runs/synth_streams.rst`), and the placed
block with 4 streams holds 47,555 cells (place-v2), the nearest to the
50,000 of the estimate. The routed block of run full-10 holds 55,778 cells.

## Status

Release 1.2 is signed off at both levels. The one clean `make -k -j3
signoff` of 228a4be built rel-4 and pair-rel-4 from the RTL and ended
`SIGNOFF PASS dpin_adapter_1_2: 28 passed` and `SIGNOFF PASS dpin_pair_1_2:
29 passed`; every measurement script and the counter proof passed, and flat
timing passed in both modes at SS and FF (`runs/release_1_2.rst`, section
5). The top's run wrote the first 1.2 top rows of `runs/signoff.csv`.
`signoff run --release` then passed on both levels on the same builds (29
and 30 passed, `record` included). The hand-off package of rel-4 is built.
`signoff/pending` holds the two rows of 1.1 and 1.1.1 and none of 1.2.

Weaknesses of 1.2:

- The block's mutants run caught 29 of 30 (control 18 of 20), in CI of
  473142a and in the sign-off of rel-4. Survivor 13 (the ingress gate's
  test enable held at 1) is caught since the interrupt case clears a
  counter and IRQ with the gate closed. Survivors 21 and 99 (reset constants of the packet buffer's
  `descriptor_last`) and 105 (`u_packetizer.fetch_read` held at 1) change
  only port values that the interface leaves undefined: a probe by hand
  over 203,197 moved beats found 105 only in bytes above `pkt_bytes` of
  last beats, and 21 and 99 in no moved beat (`runs/release_1_2.rst`,
  section 3). They have no better test.
- The top's mutants run caught 28 of 30 (control 20 of 20). Its survivors
  23 and 28 are clear addresses of a stream buffer's drop mask, whose reset
  value every line write overwrites, as in 1.0. They were not probed at
  the ports in 1.2.
- The DisplayPort 2.1 standard is not on this machine, so the descrambler's
  register and key bytes come from the polynomial and seeds that the
  datasheet gives and were not checked against the standard's text.

Release 1.1 is signed off at both levels. The one `make signoff` from a
clean checkout of ed5ea2f built 1.0 from the RTL and signed it off again
(full-12, pair-10), ran the ECO (eco-3), and ended `SIGNOFF PASS
dpin_adapter_1_1: 30 passed` and `SIGNOFF PASS dpin_pair_1_1: 31 passed`
(pair-eco-3). Every measurement script passed on eco-3, and flat timing of
1.1 passed in both modes at SS and FF (`runs/make_signoff.rst`, section
2). The run repeats the figures of eco-2 and pair-eco-2, which had been
recorded in `runs/signoff.csv` beforehand. `signoff run --release` then
passed on both 1.1 configurations on the same builds, and `make handoff
VERSION=1.1 RUN=eco-3` in the same checkout built the package listed in
`doc/release_notes.rst`. The clean run of cea8655 repeated 1.0 and 1.1
(full-13, pair-11, eco-4, pair-eco-4) with the same verdicts and timing,
without the `lock` check (`runs/make_signoff.rst`, section 1).
`signoff/pending` holds one row, the repair line of 1.1. Open for 1.1:

- Setup at SS fell to +10.2 ps on a path through a BUFx2 tap of the change
  (`runs/eco_1_1.rst`, section 6). A probe in OpenSTA on eco-2's
  parasitics, with the 18 taps of 8 loads or more sized up, gave +70.7 ps
  (estimate). The ECO stage does not size the taps.
- The repair line is missed: 9,067 cells against 9,000 once the ECO's 72
  tap and 4 scan enable buffers are counted by their mark. It was reported
  as 8,991 with a count that left them out. The ECO's shift-mode session at
  FF had added 194 hold buffers across the block.
- The incremental route of the ECO's nets stopped on DRT-1231 four times,
  so the block was routed again from its kept guides (28,221 nets changed
  their wires).

Release 1.0:

Both levels are signed off. The one `make signoff` from a clean checkout
of 2044256 ended `SIGNOFF PASS dpin_adapter: 29 passed` and `SIGNOFF PASS
dpin_pair: 30 passed`, every measurement script passed, and flat timing
passed in both modes at SS and FF. `signoff run --release` then passed on
both levels on the same builds, and release 1.0 is recorded at that
commit in `doc/release_notes.rst`. The clean run of ed5ea2f signed 1.0 off
again at both levels with the same figures (full-12, pair-10). No item
of 1.0 is pending.

The RTL is frozen at commit 1caed9d. Two changes followed, each with its
reason: the joint-reset fault that the gate simulation found (1b3ab41,
`runs/gatesim_reset.rst`), and the registers that synthesis merged or found
constant, with the assertion guard for a random start (994a2aa). The
frozen synthesis has 6,394 um2 of standard cells and 3,933 um2 of macros,
and the outline is set at 203.9 x 103.95 um, its 52% starting utilization.

Closed since runs full-8 and pair-5: the repair line of 9,000 cells
(`runs/hold_cells.rst`), the derates in the views' check values, which
bring the top's AXI hold within 4 to 7 ps of flat timing
(`runs/interface_timing.rst`), and a leaf that the tree builder shared
between the two `cfg_phase` registers (`runs/pair_regions.rst`).

Open:

- The 1.0 views give the top no `scan_clk` arcs of their own, so the top's
  shift-mode timing of the copies rests on flat timing. The 1.1 views carry
  them (`runs/views_both_modes.rst`).
- The views read AXI input hold 4 to 7 ps better than flat timing, which
  drops the block's side of each boundary net. Both pass with over 60 ps.
- The repair line is met with 192 cells to spare.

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
