# wfm_tile

`wfm_tile` is the shared waveform memory tile of a 32-channel qubit control
ASIC, built in the ASAP7 kit at 1.0 GHz. Each of the chip's four tiles stores
the I/Q envelopes of eight drive channels in eight 256x128 SRAM banks and two
256x64 descriptor tables, and plays them out at 1 GS/s per channel through
eight playback engines, per-bank arbiters, two read crossbars and prefetch
FIFOs, as 64-bit two-sample streams on clk_half. Commands arrive on
clk_quarter, a register ring on clk_ring loads the memories, and the readout
result bus passes through in two clk_core stages.

![routed layout](doc/images/wfm_tile_routed.png)

Routed layout at D = 6 (run R16, commit 24fd714), M3 to M7: descriptor tables
at the west end of the macro band, four facing bank pairs, logic above and
below.

## Status

The RTL is frozen (specification, section RTL freeze). The whole flow runs
from a clean checkout to GDS, and the first whole sign-off has reached its
verdict: **`SIGNOFF FAIL`, the design is not signed off.** 23 checks pass;
routing, ir, slack, clocks and electrical fail, each with its figure in
signoff/pending. Only a `SIGNOFF PASS` from a whole `make signoff` counts.
The design is one level, so sign-off's timing is the flat timing.

The figures below come from one build in a clean clone (runs R15 and R16):
`make signoff` at commit f6c9ed0 built everything through detailed routing and
stopped in the ECO stage; `make signoff-run` then redid the ECO and later
stages at 6340f48 (R15) and at 24fd714 (R16), every earlier stage kept by its
content stamps. Function figures are from the same runs' sign-off.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| tile throughput, eight engines on one bank | at least 8.0 GS/s | 8.0 (`FIGURE tile_gsps`) | R16, 24fd714 |
| underflows in the workload | 0 | 0 (`FIGURE underflows`) | R16, 24fd714 |
| refill margin at D = 6, worst case | at least 0 cycles | 11 clk_core cycles | R01 model, 02a71da |
| bench, coverage, mutants | all pass, 90 % | pass (bench 16 of 16 items, coverage 3 of 3, mutants 2 of 2) | R16, 24fd714 |
| cells after routing, taps and fill aside | about 50,000 planned | 55,400 (14,372 buffers) | R16, 24fd714 |
| die | 1.3:1, width at least 200 um | 220.4 x 169.6 um, 37,376 um2 | R16, 24fd714 |
| setup WNS, SS, signoff | 0 | -15.1 ps, 9 endpoints (result_in_data) | R16, 24fd714 |
| hold WNS, func, signoff | 0 | -48.8 ps FF, -33.1 TT, -8.0 SS | R16, 24fd714 |
| removal and hold, mode shift | 0 | removal -86.5 ps (reset synchronizers), hold -49.0 ps FF | R16, 24fd714 |
| skew inside each clock | 80 ps | 121.2 ps (clk_core, SS), own check | R16, 24fd714 |
| launch and capture spread | 80 ps | 71.8 ps, own check | R16, 24fd714 |
| insertion delay, SS | 350 / 420 ps | 472.1 ps worst (clk_core), own check | R16, 24fd714 |
| SLVT share | at most 25 % | 4.9 % | R16, 24fd714 |
| clock-pin slew, TT | 60 ps | 73.2 ps on 28 of 13,076 pins | R16, 24fd714 |
| slew limit, SS | 320 ps | 83 pins over, worst 578.8 ps | R16, 24fd714 |
| static IR drop | 2.5 % per rail | 3.0 % on VDD | R16, 24fd714 |
| detailed route markers | 0 | 20 after five iterations | R16, 24fd714 |
| DRC, LVS | clean | pass (signoff's deck windows; metal traced to pins) | R16, 24fd714 |
| crossings, equivalence, gate simulation | pass | pass | R16, 24fd714 |
| scan shift, four-state simulation | pass | pass, 16 chains, 13,058 flops | R16, 24fd714 |
| power, typical | reported | 85.7 mW | R16, 24fd714 |

runs/ holds the table of all runs and a record of each that decided
something (R15 and R16 in the record of R15); runs/signoff.csv holds the
figures that `make signoff` recorded. Paths through the SRAMs are estimates,
since their timing views are typical only.

### Closed

- Specification, interface specification, integration notes and the design
  review table (doc/).
- Reference model of the fetch loop, full RTL at D = 6 (frozen), the
  testbench, coverage and mutants; sign-off's design, bench, coverage,
  mutants, equiv, rtl, gatesim, crossings and structure pass.
- Constraints for modes func and shift (sdc, constrained, exceptions pass).
- The flow to GDS: synthesis, floorplan, power grid, placement with sixteen
  scan chains, clock trees with the divider at the root and the macros on the
  register tree, repair one corner a session, global route with incremental
  repair, bounded detailed routing, an ECO stage by Vt swaps that changes no
  wire, fill, views and GDS. DRC and LVS pass.
- `make signoff` from a clean checkout to a verdict (R15, R16).
- The project's own checks, each seen to fail on its bad input
  (`make own-checks-negative`); on the routed layout crossing spread, SLVT
  share, four-state and scan shift pass.

### Open

- Hold: 139 endpoints at FF (-48.8 ps) and a few at TT and SS, mostly scan
  inputs between FIFO slots and head words; in mode shift, removal at the
  reset synchronizers (-86.5 ps) and hold on ring write data. The ECO adds no
  cell, because detailed routing on the routed database rerouted every net
  (R14), so these misses stay until a layout pass repairs them before
  routing.
- Setup -15.1 ps on nine result-bus input paths.
- Clock trees: skew 121.2 ps and insertion 472.1 ps against 80 and 350; clock
  pin slew 73.2 ps at TT against 60. Three clock nets detoured over M6, the
  only horizontal layer across the macro band (R13).
- Slew: 83 pins at SS, the worst the ring clock mux's select input; 29 inputs
  without a port buffer.
- IR drop 3.0 % on VDD against 2.5 %.
- 20 routing markers, most between VSS and pins at the west edge on M6.
- Placement puts part of FIFO 7's collection chain in the east column instead
  of the south strip (R13).
- Three mutants survive; the run record R06 says why.
- Double-width clock nets cannot pass the kit's M5 to M7 width tables, so
  clock nets keep double spacing only.
- The limits file gives a planned size of 100,000 cells, twice the
  specification's estimate of about 50,000; the project's own row for it is in
  signoff/pending.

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
| `make signoff` | rebuild from a clean `build/flow` to GDS, then `signoff run signoff/wfm_tile.toml --record`, the own checks and the hand-off views |
| `make signoff-run` | the same without the clean start, keeping stages whose inputs are unchanged |
| `make own-checks`, `own-checks-negative` | the project's own checks, and each on its bad input |
| `python3 model/wfm_model.py check` | reference model: margins, mixed case, sweep |
| `bash tests/clock_phase/run.sh` | divided clocks in phase after div_sync |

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

`doc/images/wfm_tile_routed.png` is the picture that `make signoff` writes
(`build/flow/6_final.png`, flow/picture.py) from the GDS of the named run;
`doc/images/wfm_tile_place.png` is written by `make picture-place` from a
placed database (run R08).
