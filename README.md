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

Routed layout at D = 6 (run R18, commit 24e5ed6), M3 to M7: descriptor tables
at the west end of the macro band, four facing bank pairs, logic above and
below.

## Status

The RTL is frozen (specification, section RTL freeze). One uninterrupted
`make signoff` from a clean clone of commit 24e5ed6 (run R18, 150 minutes on
eight threads) rebuilt everything to GDS and reached its verdict:
**`SIGNOFF OPEN`, the design is not signed off.** 23 checks pass; routing, ir,
slack, clocks and electrical fail, each listed with its figure in
signoff/pending, and three of the project's own clock checks fail. Only a
`SIGNOFF PASS` from a whole `make signoff` counts. The design is one level,
so sign-off's timing is the flat timing.

The flow on main has changed since R18. Each change was tried on the stage it
changes, on the databases of the previous build (run R17). The whole run of
the new flow (R19, commit a21c069) met setup at SS and hold at SS and FF, in
both modes, on the global routes, and was stopped in the second iteration of
detailed routing (25,479 markers after the first, 23,271 in R16), so none of
the R17 gains is confirmed by sign-off yet.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| tile throughput, eight engines on one bank | at least 8.0 GS/s | 8.0 (`FIGURE tile_gsps`) | R18, 24e5ed6 |
| underflows in the workload | 0 | 0 (`FIGURE underflows`) | R18, 24e5ed6 |
| refill margin at D = 6, worst case | at least 0 cycles | 11 clk_core cycles | R01 model, 02a71da |
| bench, coverage, mutants | all pass, 90 % | pass (bench 16 of 16 items, coverage 3 of 3, mutants 2 of 2) | R18, 24e5ed6 |
| cells after routing, taps and fill aside | about 50,000 planned | 56,905 | R18, 24e5ed6 |
| die | 1.3:1, width at least 200 um | 220.4 x 169.6 um, 37,376 um2 | R18, 24e5ed6 |
| setup WNS, SS, signoff | 0 | -6.9 ps, 3 endpoints (result_in_data) | R18, 24e5ed6 |
| hold WNS, func, signoff | 0 | -62.3 ps FF (423 endpoints), -26.6 TT, -1.9 SS | R18, 24e5ed6 |
| removal and hold, mode shift | 0 | removal -105.3 ps (reset synchronizers), hold -74.9 ps FF | R18, 24e5ed6 |
| skew inside each clock | 80 ps | 218.6 ps (scan_clk, shift SS), own check | R18, 24e5ed6 |
| launch and capture spread | 80 ps | 206.8 ps (clk_core to clk_half, shift SS), own check | R18, 24e5ed6 |
| insertion delay, SS | 350 / 420 ps | 425.6 ps clk_core, 519.2 ps clk_half, own check | R18, 24e5ed6 |
| SLVT share | at most 25 % | 4.7 % | R18, 24e5ed6 |
| clock-pin slew, TT | 60 ps | 72.5 ps on 28 of 13,076 pins | R18, 24e5ed6 |
| port skew, clk_half | 100 ps | 121.8 ps, 49 of 526 port registers | R18, 24e5ed6 |
| slew limit, SS | 320 ps | 62 pins over, worst 498.9 ps | R18, 24e5ed6 |
| static IR drop | 2.5 % per rail | 3.09 % on VDD, 1.5 % trial on R16's database | R18, 24e5ed6; R17 |
| detailed route markers | 0 | 14 after five iterations | R18, 24e5ed6 |
| DRC, LVS | clean | pass (signoff's deck windows; metal traced to pins) | R18, 24e5ed6 |
| crossings, equivalence, gate simulation | pass | pass | R18, 24e5ed6 |
| scan shift, four-state simulation | pass | pass, 16 chains, 13,058 flops | R18, 24e5ed6 |
| power, typical | reported | 85.8 mW | R18, 24e5ed6 |

runs/ holds the table of all runs and a record of each that decided
something; runs/signoff.csv holds the figures that R18 recorded. Paths
through the SRAMs are estimates, since their timing views are typical only.

### Closed

- Specification, interface specification, integration notes and the design
  review table (doc/).
- Reference model of the fetch loop, full RTL at D = 6 (frozen), the
  testbench, coverage and mutants; sign-off's design, bench, coverage,
  mutants, equiv, rtl, gatesim, crossings and structure pass.
- Constraints for modes func and shift (sdc, constrained, exceptions pass).
- The flow to GDS and the hand-off views (`make views`): synthesis,
  floorplan, power grid, placement with sixteen scan chains and input port
  buffers, clock trees with the divider at the root, repair one corner and
  mode a session after the trees and on the global routes, bounded detailed
  routing, an ECO stage by Vt swaps that changes no wire, fill, GDS, abstract
  LEF, SPEF, Liberty models at SS and FF and resolved SDC. DRC and LVS pass.
- `make signoff` from a clean checkout to a verdict in one run (R18).
- The project's own checks, each seen to fail on its bad input
  (`make own-checks-negative`); on the routed layout SLVT share, four-state
  and scan shift pass.

### Open

- Hold after routing at FF and in mode shift, and removal at the reset
  synchronizers in shift (R18). The flow now repairs both on the global
  routes, one corner and mode a session (FF -47.4 to +2.5 ps on R16's routes,
  R17); a whole run has to confirm it.
- Port budgets were timed against a stale reference register in every flow
  session (R17): the flow saw +23.4 ps where sign-off saw -15.1 ps. Fixed on
  main, unconfirmed by a whole run.
- Clock trees: skew, crossing spread and insertion fail the own checks, by
  far more in R18 than in R16, because the tree stage on eight threads built
  a different clk_half tree from the same placement. The stage now runs on
  one thread. Clock-pin slew 72.5 ps at TT (SRAM clock pins now buffered,
  R17).
- Slew on the test_mode nets (62 pins) and 29 inputs without a port buffer;
  both repaired in the flow on main (R17), unconfirmed.
- IR drop 3.09 % on VDD; the grid on main gives 1.46 % on R16's database.
- 14 routing markers, most between VSS and M6 pins at the west edge; pins on
  main stay off the strap rows. One M4 marker where the descriptor tables
  abut is not addressed.
- Global route of R19's placement needed 41 minutes and five rounds of extra
  iterations, against 3 to 10 minutes in R16 and R18. Both placements leave
  the same overflow on M6 near the macro band's edges after three
  iterations, so the cause lies in the router's convergence, not yet
  understood.
- Weaknesses seen in the R17 trials and not yet handled: M5 and M7 pins on
  the south and north edges (16 and 8) lie in supply strap columns, as the
  west M6 pins did, without markers so far; the worst VSS drop sits in a
  channel with one M5 strap a net; the new M8 and M9 pitches move the supply
  pins of the abstract LEF.
- Three mutants survive (synchronizer clock edge, urgent bit on load, bank 0
  ring_reading); the run record R21 says why.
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
(`build/flow/6_final.png`, flow/picture.py) from the GDS of the named run, here drawn again from R18's GDS with the current colours;
`doc/images/wfm_tile_place.png` is written by `make picture-place` from a
placed database (run R08).
