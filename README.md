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

The tile after routing (run R25): the ten SRAM macros in the band across the
middle, the placed cells shaded by density, and each clock's tree drawn from
driver to the buffers it feeds (not the routed wires). The full routed view
is doc/images/wfm_tile_routed.png.

## Status

**The design is not signed off.** The figures below come from run R25:
the routed database of R24 (the flow of commit 483134d to detailed routing
in a clean clone, THREADS=8) taken through the ECO stage, then finishing,
`signoff run signoff/wfm_tile.toml --record`, the views and the own checks
by `make signoff-run` at 4102bcb. The ECO's last pass was run by hand and
its stamp renewed, so the database is close to, but not exactly, what a
clean build of 4102bcb gives (the run record R25 says where it differs). Its
verdict was `SIGNOFF FAIL`: 26 checks pass, and slack (hold in shift at FF,
-1.7 ps) and electrical (7 pins over the slew limit) fail. Only a
`SIGNOFF PASS` from a whole `make signoff` counts, and no clean
`make signoff` of main has been run yet.

| target | limit | measured | run |
| --- | --- | --- | --- |
| tile throughput, eight engines on one bank | at least 8.0 GS/s | 8.0 (`FIGURE tile_gsps`) | R25 |
| underflows in the workload | 0 | 0 (`FIGURE underflows`) | R25 |
| refill margin at D = 6, worst case | at least 0 cycles | 11 clk_core cycles | R01 model |
| bench, coverage, mutants | all pass | pass; mutants 29 of 30 (96.7 %), 98.0 % of branches | R25 |
| cells after routing, taps and fill aside | about 50,000 planned | 56,153 (15,534 buffers, 8,457 of them for hold) | R25 |
| die | 37,370 to 37,380 um2 | 220.428 x 169.560 um, 37,376 um2 | R25 |
| setup WNS, signoff | 0 | +1.9 ps SS, +183.2 TT, +235.2 FF | R25 |
| hold WNS, signoff, func | 0 | +2.6 ps SS, +3.7 TT, +4.8 FF | R25 |
| hold WNS, signoff, shift | 0 | +2.6 ps SS, +0.9 TT, -1.7 FF (50 endpoints) | R25 |
| skew inside each clock | 80 ps | 96.7 ps (scan_clk, shift SS), own check fails; 34.1 clk_half and 24.6 clk_quarter in func SS | R25 |
| launch and capture spread, worst pair | 80 ps | 68.6 ps (clk_core to clk_half, shift SS), 58.5 func SS; own check | R25 |
| insertion delay, SS | 350 / 420 ps | 368.9 clk_core (fails), 392.4 clk_half, 355.6 clk_quarter; own check | R25 |
| clock-pin slew, TT | 60 ps | 30.5 ps | R25 |
| port skew | 50 to 500 ps by clock | at most 19.6 ps (clk_half); scan_clk 51.7 ps against 500 | R25 |
| slew limit, SS | 320 ps | 7 pins over, worst 393.5 ps | R25 |
| static IR drop | 2.5 % per rail | 1.32 % VDD, 1.75 % VSS | R25 |
| detailed route markers | 0 | 0 (after the ECO's markers pass) | R25 |
| DRC; LVS | clean | pass (signoff's deck windows; LVS traces metal to the cells' pins) | R25 |
| crossings, equivalence, gate simulation | pass | pass | R25 |
| scan shift, four-state, clock phase | pass | pass, 16 chains, 13,055 flops; phase on the RTL and on the final netlist, seeds 1 to 4 | R25 |
| SLVT share | at most 25 % | 1.9 % | R25 |
| timing model against flat timing | 10 ps | -7.9 ps SS, -8.5 FF (ring_in_data[7] setup), 102 arcs, none missing | R25 |
| power, TT workload | reported | 80.6 mW | R25 |

runs/ holds the table of all runs and a record of each that decided
something; runs/signoff.csv holds the figures that R25 recorded. Paths
through the SRAMs are estimates, since their timing views are typical only.

### Closed

- Specification, interface specification, integration notes, the design
  review of the plan and of the clock trees (doc/), and the release note of
  release 1.0.
- Reference model, full RTL at D = 6 (frozen), the testbench with a
  test-mode phase, ring response latency and urgent-request checks,
  coverage and mutants; sign-off's design, bench, coverage, mutants, equiv,
  rtl, gatesim, crossings and structure pass.
- Constraints for modes func and shift (sdc, constrained, exceptions pass).
  In shift the tester holds both resets released.
- The flow to GDS and the hand-off views (`make views`), with clock trees
  built by clustering and balanced level by level (specification, section
  Clock trees), and an ECO stage that repairs hold at FF in both modes and
  slew at SS on the routed database and routes the changed nets and the
  router's marker nets again (flow/eco_route.tcl).
- The clock-root registers are off the scan chains, which removed the
  divider loop's setup miss of R22 (design review CT-8); each scan_out port
  has its own buffer; the descriptor tables no longer abut.
- Timing models measured by the flow, a max and a min library per corner
  (flow/timing_model.tcl), with arcs on every port.
- The project's own checks, each seen to fail on its bad input
  (`make own-checks-negative`).

### Open

- Hold in mode shift at FF: -1.7 ps on 50 FIFO slot to stream word paths
  (design review CT-3). The ECO's hold repair read +5.2 ps before the
  reroute moved these paths; a second ECO round was not run.
- Slew at SS on 7 pins of the result-bus pass-through, on long-wire buffers
  that the ECO's electrical repair added on estimated wires.
- Own skew check: scan_clk in shift at SS 96.7 ps against 80 (59.1 ps in
  R22). The tree stage of this placement read 83.1 ps; the cause of the
  rise was not found.
- Insertion delay of clk_core, 368.9 ps against 350 (design review CT-1 and
  CT-2).
- 8,457 hold buffers, most of them on scan paths at FF, because the chains
  are stitched before the trees exist (design review CT-5).
- Design review findings CT-1, CT-2, CT-4, CT-6, CT-7 and CT-9 to CT-11. A
  faster tree (R23) met its figures at the tree stage but spread clk_core
  over 118.6 ps on the global routes; repeated feeds without the spine level
  met them on one global route, unproven (R23 record).
- Mutant 31 (bank 0 ring_reading stuck at 1) survives; a property check
  outside the repository showed it changes nothing at the pair's edge (R25
  record).
- div_sync still has its sampling register on the clock root, with a
  timing offset in the sign-off configuration.
- The abstract blocks every layer over the whole tile, so the chip cannot
  route over it (integration notes, section Keep-outs).
- No clean `make signoff` of main: R25 reached sign-off through a resumed
  build with one pass run by hand.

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
run R25. `doc/images/wfm_tile_place.png` is written by `make picture-place`
from a placed database (run R08).
