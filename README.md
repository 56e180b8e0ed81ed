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

The tile after routing (run R30): the ten SRAM macros in the band across the
middle, the placed cells shaded by density, and each clock's tree drawn from
driver to the buffers it feeds (not the routed wires). The full routed view
is doc/images/wfm_tile_routed.png.

## Status

**Sign-off passes on an uninterrupted clean build.** Run R30, a
`make signoff THREADS=8` of commit 6f71634 from a clean clone with an empty
build folder, gave `SIGNOFF PASS wfm_tile: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record`, and the table below comes
from that run. Every own check passes except clk_core's insertion delay,
351.6 ps at SS against 350 ps (signoff/pending). The clock check first
stopped in R30 on a pattern that also matched tie cells; its figures come
from the same database with the corrected script of ee84ada
(runs/r30_clean_build.rst). Later commits change documents, run records,
pictures and signoff/pending only.

| target | limit | measured | run |
| --- | --- | --- | --- |
| tile throughput, eight engines on one bank | at least 8.0 GS/s | 8.0 (`FIGURE tile_gsps`) | R30 |
| underflows in the workload | 0 | 0 (`FIGURE underflows`) | R30 |
| refill margin at D = 6, worst case | at least 0 cycles | 11 clk_core cycles | R01 model |
| bench, coverage, mutants | all pass | pass; mutants 29 of 30 (96.7 %), 98.0 % of branches; survivor 31 proved to change no output | R30; `make ci` |
| cells after routing, taps and fill aside | about 50,000 planned | 55,501 (14,882 buffers, 8,113 of them HB hold buffers) | R30 |
| die | 37,370 to 37,380 um2 | 220.428 x 169.560 um, 37,376 um2 | R30 |
| setup WNS, signoff | 0 | +22.1 ps SS, +197.4 TT, +244.1 FF | R30 |
| hold WNS, signoff, func and shift | 0 | +12.0 ps SS (shift +12.6), +9.2 TT, +4.4 FF | R30 |
| skew inside each clock | 80 ps | 60.2 ps (scan_clk, shift SS); 55.1 clk_core, 30.6 clk_half, 23.5 clk_quarter, 19.1 clk_ring in func SS; own check | R30 |
| launch and capture spread, worst pair | 80 ps | 45.0 ps (clk_half to clk_core, shift SS); own check | R30 |
| insertion delay, SS | 350 / 420 ps | 351.6 clk_core (misses by 1.6 ps), 355.8 clk_half, 323.8 clk_quarter; own check | R30 |
| clock-pin slew, TT | 60 ps | 32.3 ps | R30 |
| port skew | 50 to 500 ps by clock | at most 18.7 ps (clk_half, bar 100); scan_clk 31.9 ps against 500 | R30 |
| slew limit, SS | 320 ps | 0 pins over, worst 265.8 ps | R30 |
| static IR drop | 2.5 % per rail | 1.28 % VDD, 1.74 % VSS | R30 |
| detailed route markers | 0 | 0 | R30 |
| DRC; LVS | clean | pass (signoff's deck windows; LVS traces metal to the cells' pins) | R30 |
| crossings, equivalence, gate simulation | pass | pass | R30 |
| scan shift, four-state, clock phase | pass | pass, 16 chains, 13,055 flops; phase on the RTL and on the final netlist, seeds 1 to 4 | R30 |
| SLVT share | at most 25 % | 1.9 % | R30 |
| timing model against flat timing | 10 ps | -8.1 ps SS and -3.2 ps FF (ring_in arcs), 0 of 102 arcs over; own check | R30 |
| power, TT workload | reported | 80.5 mW | R30 |

runs/ holds the table of all runs and a record of each that decided
something; runs/signoff.csv holds the figures that R30 recorded. Paths
through the SRAMs are estimates, since their timing views are typical only.

### Closed

- Specification, interface specification, integration notes, the design
  reviews of the plan, of the clock trees, of the shift-mode test legs and
  of the clock roots (doc/), and the release note of release 1.0.
- A repeatable build: the clean `make signoff` of R30 ran uninterrupted,
  and the tree stage gives the same tree from the same placement.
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

- clk_core's insertion delay misses by 1.6 ps (351.6 ps at SS). Global
  routing gave the spine feed's east branch 61 um of M4, although clock nets
  are given M5 to M7 (R30 record). The root nets need a layer range that
  holds, or routing ahead of the signal nets.
- The root balance's cap can let a root pass the latest by up to 10 ps, and
  the divider cells are placed by name rather than by connection (design
  review, findings CR-1, CR-2 and CR-6).
- The timing model's ring clock is up to 8.1 ps early at SS against flat
  timing with a BUFx2 driver, inside the 10 ps tolerance (finding CR-4).
- The tree stage balances the roots with LVT cells that the ECO then swaps
  (design review CT-1 and CT-2), and the test legs are balanced only in the
  ECO, after routing's shift hold repair put 702 hold buffers on the slot to
  stream word paths. Findings CL-1 to CL-6, CL-8 to CL-10 of the test-leg
  review are open, among them a prediction that ignores tap loading (CL-1)
  and a first ECO round that reads parasitics from before the legs move
  (CL-2).
- 8,113 hold buffers (R30), most of them on scan paths at FF, because the chains
  are stitched before the trees exist (design review CT-5).
- Routing's electrical repair can still choose the HB hold buffers, which
  the ECO now keeps out of its own repair.
- Design review findings CT-4, CT-6, CT-7 and CT-9 to CT-11.
- div_sync still has its sampling register on the clock root, with a
  timing offset in the sign-off configuration. A port register on the core
  tree is prepared on the branch div-sync-port (`make ci` passes there), and
  no physical run has been made of it.
- The abstract blocks every layer over the whole tile, so the chip cannot
  route over it (integration notes, section Keep-outs).

signoff/pending lists each miss with its figure.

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
run R30. `doc/images/wfm_tile_place.png` is written by `make picture-place`
from a placed database (run R08).
