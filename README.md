# wfm_tile

`wfm_tile` is the shared waveform memory tile of a 32-channel qubit control
ASIC, built in the ASAP7 kit at 1.0 GHz. Each of the chip's four tiles stores
the I/Q envelopes of eight drive channels in eight 256x128 SRAM banks and two
256x64 descriptor tables, and plays them out at 1 GS/s per channel through
eight playback engines, per-bank arbiters, two read crossbars and prefetch
FIFOs, as 64-bit two-sample streams on clk_half. Commands arrive on
clk_quarter, a register ring on clk_ring loads the memories, and the readout
result bus passes through in two clk_core stages.

![layout: macro band, cells and clock trees](doc/images/wfm_tile_readme.png)

The tile after routing (run R22): the ten SRAM macros in the band across the
middle, the placed cells shaded by density, and each clock's tree drawn from
driver to the buffers it feeds (not the routed wires). The full routed view
is doc/images/wfm_tile_routed.png.

## Status

**The design is not signed off.** The figures below come from run R22: one
`make signoff THREADS=8` of commit 0aa27b4 in a clean clone, resumed after
two fixes (a41f5d6, 3d22c0c) that reran only the ECO stage and the stages
after it, so its database is the one that a clean build of 3d22c0c gives.
Its verdict was `SIGNOFF FAIL`: 22 checks pass, lvs fails on one short, slack,
electrical and routing stay open, and ir and clocks failed only on stale
pending rows, since both pass. Release 1.0 is that run (doc/release.rst).
`signoff run signoff/wfm_tile.toml --release` on its build gave
`SIGNOFF FAIL` (routing, ir, lvs, slack, clocks, electrical; runs/). Only a
`SIGNOFF PASS` from a whole `make signoff` counts.

| target | limit | measured | run |
| --- | --- | --- | --- |
| tile throughput, eight engines on one bank | at least 8.0 GS/s | 8.0 (`FIGURE tile_gsps`) | R22 |
| underflows in the workload | 0 | 0 (`FIGURE underflows`) | R22 |
| refill margin at D = 6, worst case | at least 0 cycles | 11 clk_core cycles | R01 model |
| bench, coverage, mutants | all pass | pass; mutants 27 of 30 (90 %), 98.0 % of branches | R22; R21 |
| cells after routing, taps and fill aside | about 50,000 planned | 55,218 (14,599 buffers, 7,823 of them for hold) | R22 |
| die | 37,370 to 37,380 um2 | 220.428 x 169.560 um, 37,376 um2 | R22 |
| setup WNS, signoff | 0 | -55.2 ps at SS on 1 endpoint (divider loop); +159.6 TT, +215.0 FF | R22 |
| hold WNS, signoff, both modes | 0 | +1.6 ps FF, +7.9 TT, +9.4 SS; shift +0.4 FF | R22 |
| skew inside each clock | 80 ps | 59.1 ps (scan_clk, shift SS), own check | R22 |
| launch and capture spread, worst pair | 80 ps | clk_core to clk_half: 42.0 ps func SS, 35.6 func FF, 41.6 shift SS, 38.0 shift FF; own check | R22 |
| insertion delay, SS | 350 / 420 ps | 388.8 clk_core, 384.7 clk_half, 375.5 clk_quarter, own check | R22 |
| clock-pin slew, TT | 60 ps | 27.7 ps | R22 |
| port skew | 50 to 500 ps by clock | at most 30.8 ps | R22 |
| slew limit, SS | 320 ps | 50 pins over, worst 398.8 ps | R22 |
| static IR drop | 2.5 % per rail | 1.25 % VDD, 1.82 % VSS | R22 |
| detailed route markers | 0 | 6 after five iterations, one of them a short | R22 |
| DRC; LVS | clean | DRC passes (signoff's deck windows); LVS fails on the short | R22 |
| crossings, equivalence, gate simulation | pass | pass | R22 |
| scan shift, four-state, clock phase | pass | pass, 16 chains, 13,058 flops; phase on the RTL and on R22's final netlist (build/flow/6_final.v), seeds 1 to 4 | R22 |
| SLVT share | at most 25 % | 1.9 % | R22 |
| timing model against flat timing | 10 ps | +85.8 ps SS, +43.3 FF, 64 arcs missing | R22 |
| power, TT workload | reported | 80.6 mW (62.2 mW in the SRAMs) | R22 |

runs/ holds the table of all runs and a record of each that decided
something; runs/signoff.csv holds the figures that R22 recorded. Paths
through the SRAMs are estimates, since their timing views are typical only.

### Closed

- Specification, interface specification, integration notes, the design
  review of the plan and of the clock trees (doc/), and a release note.
- Reference model, full RTL at D = 6 (frozen), the testbench with a
  test-mode phase, coverage and mutants; sign-off's design, bench, coverage,
  mutants, equiv, rtl, gatesim, crossings and structure pass.
- Constraints for modes func and shift (sdc, constrained, exceptions pass).
  In shift the tester holds both resets released.
- The flow to GDS and the hand-off views (`make views`), with clock trees
  built by clustering and balanced level by level (specification, section
  Clock trees). Hold closes at every corner in both modes; clock slew, port
  skew and IR drop pass; own skew and crossing spread pass.
- `make signoff` from a clean checkout to a verdict (R22, with the two
  resumptions above).
- The project's own checks, each seen to fail on its bad input
  (`make own-checks-negative`).

### Open

- lvs and routing: one M3 short between VDD and a signal and five other
  markers (M3 against the supply rails, one M4 spacing where the descriptor
  tables abut). The ECO stage changes no wire, so nothing repairs them yet.
  Rerouting the marker nets on a copy of R22's database left only the M4
  marker (trial in the R22 record); it is not yet a stage of the flow.
- Setup at SS on the quarter divider's own loop (-55.2 ps): hold buffers put
  there for a scan path from the same register. The root-branch registers
  must leave the scan chains (design review CT-8).
- Slew at SS on 50 pins behind bank read-data registers, and 9 scan_out ports
  without an output buffer.
- Insertion delay of clk_core (388.8 ps against 350), held up by clk_half's
  root (design review CT-1 and CT-2).
- The Liberty model: no arcs on clk_half and clk_quarter ports, no derates,
  one table for max and min. The chip must time those interfaces flat.
- 7,823 hold buffers, most of them on scan paths at FF, because the chains
  are stitched before the trees exist (design review CT-5).
- Design review findings CT-4, CT-6, CT-7, CT-9, CT-10 and CT-11.
- Three mutants survive (synchronizer clock edge, urgent bit on load, bank 0
  ring_reading); the run record R21 says why.
- div_sync still has its sampling register on the clock root, with a
  timing offset in the sign-off configuration.
- The abstract blocks every layer over the whole tile, so the chip cannot
  route over it (integration notes, section Keep-outs).

signoff/pending lists each miss with its figure.

## Using it

Tools needed: the machine's `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: function checks, model, clock phase simulation, flow through placement, placed-design checks and their bad inputs |
| `make synth`, `floorplan`, `pdn`, `place` | flow stages into `build/flow` (`FLOW_DIR`, `THREADS`) |
| `make flow-check`, `floorplan-check`, `early` | checks of the placed database |
| `make cts`, `route`, `eco`, `finish`, `views` | clock trees, routing, ECO stage, final netlist and GDS, hand-off views in build/flow/views |
| `make signoff` | rebuild from a clean `build/flow` to GDS, then `signoff run signoff/wfm_tile.toml --record`, the hand-off views, the own checks and the pictures |
| `make signoff-run` | the same without the clean start, keeping stages whose inputs are unchanged |
| `make own-checks`, `own-checks-negative` | the project's own checks, and each on its bad input |
| `python3 model/wfm_model.py check` | reference model: margins, mixed case, sweep |
| `bash tests/clock_phase/run.sh rtl` or `NETLIST` | divided clocks in phase after div_sync, on the RTL or a netlist |
| `make readme-picture` | the small picture above, from `build/flow/6_final.odb` |

`build/` holds every output and is never committed.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| models/ | plain-write simulation models of the two SRAM macros |
| tb/ | self-checking testbench |
| model/ | reference model of the fetch loop |
| constraints/ | SDC for modes func and shift |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| signoff/ | sign-off configuration, locked limits and pending items |
| scripts/, tests/ | own checks, simulations and their cases |
| doc/ | specification, interface, integration notes, design review |
| runs/ | table of runs and run records |

`doc/images/wfm_tile_routed.png` is the routed view that `make signoff`
writes from the GDS (`build/flow/6_final.png`, flow/picture.py), and
`doc/images/wfm_tile_readme.png` the small picture
(`build/flow/6_final_readme.png`, flow/picture_readme.tcl and .py), both from
run R22. `doc/images/wfm_tile_place.png` is written by `make picture-place`
from a placed database (run R08).
