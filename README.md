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

The tile after routing (run R31): the ten SRAM macros in the band across the
middle, the placed cells shaded by density, and each clock's tree drawn from
driver to the buffers it feeds (not the routed wires). The full routed view
is doc/images/wfm_tile_routed.png.

## Status

**Sign-off passes, and so does every own check, on an uninterrupted clean
build.** Run R31, a `make signoff THREADS=7` of commit b6aaed5 from a clean
clone with an empty build folder, gave `SIGNOFF PASS wfm_tile: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record`. The
project's own checks all passed in the same run, and the table below comes
from it. Later commits change documents, run records and pictures only.
signoff/pending is empty.

| target | limit | measured | run |
| --- | --- | --- | --- |
| tile throughput, eight engines on one bank | at least 8.0 GS/s | 8.0 (`FIGURE tile_gsps`) | R31 |
| underflows in the workload | 0 | 0 (`FIGURE underflows`) | R31 |
| refill margin at D = 6, worst case | at least 0 cycles | 11 clk_core cycles | R01 model |
| bench, coverage, mutants | all pass | pass; sign-off's mutants 30 of 30, 100 % of lines and 98.0 % of branches; own mutants 29 of 30, survivor 31 proved to change no output | R31; `make ci` |
| cells after routing, taps and fill aside | about 50,000 planned | 56,034 (15,415 buffers, 8,770 of them HB hold buffers) | R31 |
| die | 37,370 to 37,380 um2 | 220.428 x 169.560 um, 37,376 um2 | R31 |
| setup WNS, signoff | 0 | +42.0 ps SS, +206.0 TT, +252.8 FF | R31 |
| hold WNS, signoff, func and shift | 0 | +17.9 ps SS, +9.8 TT, +3.9 FF, the same in shift | R31 |
| skew inside each clock | 80 ps | 62.0 ps (scan_clk, shift SS); 43.0 clk_core, 30.6 clk_half, 22.9 clk_quarter, 20.3 clk_ring in func SS; own check | R31 |
| launch and capture spread, worst pair | 80 ps | 49.9 ps (clk_core to clk_half, shift SS); own check | R31 |
| insertion delay, SS | 350 / 420 ps | 334.8 clk_core, 351.3 clk_half, 318.3 clk_quarter; own check | R31 |
| clock-pin slew, TT | 60 ps | 34.1 ps | R31 |
| port skew | 50 to 500 ps by clock | at most 19.2 ps (clk_half, bar 100); scan_clk 38.8 ps against 500 | R31 |
| slew limit, SS | 320 ps | 0 pins over, worst 255.1 ps | R31 |
| static IR drop | 2.5 % per rail | 1.29 % VDD, 1.76 % VSS | R31 |
| detailed route markers | 0 | 0 | R31 |
| DRC; LVS | clean | pass (signoff's deck windows; LVS traces metal to the cells' pins) | R31 |
| crossings, equivalence, gate simulation | pass | pass | R31 |
| scan shift, four-state, clock phase | pass | pass, 16 chains, 13,055 flops; phase on the RTL and on the final netlist, seeds 1 to 4 | R31 |
| SLVT share | at most 25 % | 1.9 % | R31 |
| timing model against flat timing | 10 ps | -7.8 ps SS and -3.1 ps FF (ring_in arcs), 0 of 102 arcs over; own check | R31 |
| power, TT workload | reported | 80.5 mW | R31 |

runs/ holds the table of all runs and a record of each that decided
something; runs/signoff.csv holds the figures that R31 recorded. Paths
through the SRAMs are estimates, since their timing views are typical only.

### Closed

- Specification, interface specification, integration notes, the design
  reviews of the plan, of the clock trees, of the shift-mode test legs and
  of the clock roots (doc/), and the release note of release 1.0.
- A repeatable build: the clean `make signoff` of R31 ran uninterrupted,
  and the tree stage gives the same tree from the same placement.
- Clock nets above the leaves stay on M5 to M7 through global routing's
  repair: all nets are routed again after the first electrical repair, and
  after any repair step whose incremental route moves one of them lower.
  This took clk_core's insertion from 351.6 ps (R30) to 334.8 ps (R31).
- A buffer at the clk_ring pin, so the timing model passes on every
  sampled arc, and a tie cell for each tie load.
- Reference model, full RTL at D = 6 (frozen), the testbench with a
  test-mode phase, ring response latency and urgent-request checks,
  coverage and mutants; sign-off's design, bench, coverage, mutants, equiv,
  rtl, gatesim, crossings and structure pass. Mutant 31 (bank 0
  ring_reading stuck at 1) is proved to change no output of the bank and its
  ring crossing (tests/mutant_proof, SymbiYosys), and the stuck-at-0 mutant
  is refuted as the bad input.
- Constraints for modes func and shift (sdc, constrained, exceptions pass).
  In shift the tester holds both resets released.
- The flow to GDS and the hand-off views (`make views`), with clock trees
  built by clustering and balanced level by level (specification, section
  Clock trees).
- Shift timing of the FIFO slot registers: the flow holds the clock gates'
  test enables at 0 in shift, as sign-off times them (flow/shift_gates.tcl).
- An ECO stage in two rounds on the routed database (flow/eco.tcl,
  eco_apply.tcl, eco_legs.tcl, eco_route.tcl). It swaps the 28 clock root
  cells to SLVT, moves the clock muxes' test legs so that all scan_clk sinks
  fall within 60 ps, repairs hold at FF in both modes and slew at SS without
  the hold buffers, routes the changed and marker nets again, and repeats the
  repairs on the first round's extracted routes.
- Timing models measured by the flow, a max and a min library per corner
  (flow/timing_model.tcl), with arcs on every port.
- The project's own checks, each seen to fail on its bad input
  (`make own-checks-negative`).

### Open

- The root balance's cap can let a root pass the latest by up to 10 ps, and
  the divider cells are placed by name rather than by connection (design
  review, findings CR-1, CR-2 and CR-6). A rule that caps at the first
  round's latest root and prefers one step is on the branch div-sync-port,
  tried at the tree stage only.
- The timing model's ring clock is up to 7.8 ps early at SS against flat
  timing with a BUFx2 driver (R31), inside the 10 ps tolerance (finding CR-4).
- The tree stage balances the roots with LVT cells that the ECO then swaps
  (design review CT-1 and CT-2), and the test legs are balanced only in the
  ECO, after routing's shift hold repair put 702 hold buffers on the slot to
  stream word paths. Findings CL-1 to CL-6, CL-8 to CL-10 of the test-leg
  review are open, among them a prediction that ignores tap loading (CL-1)
  and a first ECO round that reads parasitics from before the legs move
  (CL-2).
- 8,770 hold buffers (R31), most of them on scan paths at FF, because the chains
  are stitched before the trees exist (design review CT-5).
- Routing's electrical repair can still choose the HB hold buffers, which
  the ECO now keeps out of its own repair.
- Design review findings CT-4, CT-6, CT-7 and CT-9 to CT-11.
- div_sync still has its sampling register on the clock root, with a
  timing offset in the sign-off configuration. The branch div-sync-port
  adds a port register on the core tree, with its design review (DS-1 to
  DS-6) and interface rules, and `make ci` passes there. Its two clean
  builds (R32, R33) stopped in global routing: the new placement leaves
  overflow among the clock root cells in the bottom row of routing cells,
  and the router detours the clock root nets around it. With every cell
  of the bottom rows near the root moved north in a scratch trial, that
  overflow went and setup on the first routes rose from -436.7 to
  +24.1 ps; moving the root cells alone did not help (R33 record).
- The abstract blocks every layer over the whole tile, so the chip cannot
  route over it (integration notes, section Keep-outs).
- Why an incremental global route that rips up many nets leaves the clock
  layer range is not known; the flow detects it from the route guides and
  routes all nets again (R31 record).

signoff/pending lists each miss with its figure; after R31 it has none.

## Using it

Tools needed: the machine's `signoff` command (the project's sign-off),
Yosys with read_slang, SymbiYosys with Yices, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: function checks, the proof for mutant 31, model, clock phase simulation, flow through placement, placed-design checks and their bad inputs |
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
run R31. `doc/images/wfm_tile_place.png` is written by `make picture-place`
from a placed database (run R08).
