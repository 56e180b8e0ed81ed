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

The tile after routing (run R35): the ten SRAM macros in the band across the
middle, the placed cells shaded by density, and each clock's tree drawn from
driver to the buffers it feeds (not the routed wires). The full routed view
is doc/images/wfm_tile_routed.png.

## Status

**Release 1.2 is signed off.** Run R35, a `make signoff THREADS=7` of
commit 44beea9 from a clean clone with an empty build folder, gave
`SIGNOFF PASS wfm_tile: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`, and `make release` on the same build gave
`SIGNOFF PASS wfm_tile: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`. The project's own checks all passed in the same
run, and the table below comes from it. Release 1.2 is release 1.1 with the
scan chains stitched again in the order of the clock trees, which took the
hold buffers from 8,770 to 2,432 (R35 record). Later commits change
checks, tools, documents and run records only. signoff/pending is empty.

**Release 1.1** is run R34, a clean build of commit c0e1a79, with both
verdicts `SIGNOFF PASS` (28 checks, then 29 with the lock and the record).
Its stage outputs equal R31's at every stage. The release notes are
doc/release.rst.

| target | limit | measured | run |
| --- | --- | --- | --- |
| tile throughput, eight engines on one bank | at least 8.0 GS/s | 8.0 (`FIGURE tile_gsps`) | R35 |
| underflows in the workload | 0 | 0 (`FIGURE underflows`) | R35 |
| refill margin at D = 6, worst case | at least 0 cycles | 11 clk_core cycles | R01 model |
| bench, coverage, mutants | all pass | pass; sign-off's mutants 30 of 30, 100 % of lines and 98.0 % of branches; own mutants 29 of 30, survivor 31 proved to change no output | R35; `make ci` |
| cells after routing, taps and fill aside | about 50,000 planned; at most 51,000 for release 1.2 | 49,803 (9,184 buffers, 2,432 of them HB hold buffers, against 8,770 in R34) | R35 |
| die | 37,370 to 37,380 um2 | 220.428 x 169.560 um, 37,376 um2 | R35 |
| setup WNS, signoff | 0 | +31.3 ps SS, +204.0 TT, +250.9 FF | R35 |
| hold WNS, signoff, func and shift | 0 | func +23.2 ps SS, +14.9 TT, +2.9 FF; shift +23.5, +14.9, +2.9 | R35 |
| skew inside each clock | 80 ps | 50.5 ps (clk_core, func SS; scan_clk in shift SS the same); 33.0 clk_half, 21.9 clk_quarter, 20.9 clk_ring in func SS; own check | R35 |
| launch and capture spread, worst pair | 80 ps | 45.0 ps (clk_core to clk_half, func SS); own check | R35 |
| insertion delay, SS | 350 / 420 ps | 342.8 clk_core, 351.9 clk_half, 322.0 clk_quarter; own check | R35 |
| clock-pin slew, TT | 60 ps | 33.6 ps | R35 |
| port skew | 50 to 500 ps by clock | at most 18.6 ps (clk_half, bar 100); scan_clk 18.7 ps against 500 | R35 |
| slew limit, SS | 320 ps | 0 pins over, worst 268.5 ps | R35 |
| static IR drop | 2.5 % per rail | 1.29 % VDD, 1.72 % VSS | R35 |
| detailed route markers | 0 | 0 | R35 |
| DRC; LVS | clean | pass (signoff's deck windows; LVS traces metal to the cells' pins) | R35 |
| crossings, equivalence, gate simulation | pass | pass | R35 |
| scan shift, four-state, clock phase | pass | pass, 16 chains, 13,055 flops in tree order, heads, tails and clocks as reported; phase on the RTL and on the final netlist, seeds 1 to 4 | R35 |
| SLVT share | at most 25 % | 2.1 % | R35 |
| timing model against flat timing | 10 ps | -7.9 ps SS and -3.0 ps FF (ring_in arcs), 0 of 102 arcs over; own check | R35 |
| abstract against the keep-outs | as stated | M1 to M7 blocked, M8 open on its 30 straps, M9 open; 1,236 of 1,236 signal pins as in the DEF; own check | R35 |
| power, TT workload | below 80.5 mW for release 1.2 | 80.48 mW (R34: 80.54) | R35 |

runs/ holds the table of all runs and a record of each that decided
something; runs/signoff.csv holds the figures that R35 recorded. Paths through the SRAMs are estimates, since their timing views are
typical only.

### Closed

- Releases 1.1 and 1.2: signed-off layouts with their hand-off views, each
  two commands from a clean checkout of its commit (`make signoff`, then
  `make release`).
- Hold-buffer recovery (release 1.2): the scan chains are stitched again in
  tree order at the tree stage, so 12,138 of 13,055 links share a leaf
  (3,995 before). HB hold buffers fell from 8,770 to 2,432, cells from
  56,034 to 49,803 and power from 80.54 to 80.48 mW, with every check still
  passing (R35 record, `make hold-buffer-split`).
- A repeatable build at a fixed thread count: R34 and R31 agree at every
  stage output, by DEF and route guides for the databases
  (`make stage-hashes`). A different thread count gives another layout from
  the tree stage's last repair pass on (R30 at 8 threads, R31 at 7).
- Keep-outs: the abstract blocks M1 to M7, M8 between its supply straps,
  and nothing on M9, and the integration notes (section Keep-outs) say
  where the chip's M8 and M9 grid must lie. The own abstract check compares
  the abstract with the final DEF and fails on release 1.0's abstract.
- Every design review finding has a decision: fixed with its run, carried
  into a named later job, or accepted with its reason (doc/, design
  review). The accepted ones are the release notes' known limits.
- The div_sync port register is kept as patches for a later functional ECO
  (eco/div_sync_port, `make eco-copy`), with its review rows DS-1 to DS-6
  and the root balance rule of CR-1 and CR-2. CI applies them to a copy.
- Specification, interface specification, integration notes, the design
  reviews, and the release notes of releases 1.0, 1.1 and 1.2.
- Reference model, full RTL at D = 6 (frozen), the testbench (locked),
  coverage and mutants; sign-off's design, bench, coverage, mutants, equiv,
  rtl, gatesim, crossings and structure pass. Mutant 31 (bank 0
  ring_reading stuck at 1) is proved to change no output of the bank and
  its ring crossing (tests/mutant_proof, SymbiYosys), and the stuck-at-0
  mutant is refuted as the bad input.
- Constraints for modes func and shift. In shift the tester holds both
  resets released.
- The flow to GDS with clock trees built by clustering and balanced level
  by level, clock nets kept on M5 to M7 through global routing, an ECO
  stage in two rounds on the routed database, and timing models measured
  by the flow (specification, section Clock trees; R31 record).
- The project's own checks, each seen to fail on its bad input
  (`make own-checks-negative`, 13 cases). The scan shift check also walks
  each chain in the netlist and holds its head, tail and clock to the chain
  report, since eleven clk_core chains have one length and a check of
  lengths alone passed a chain order that the report did not give.

### Open

- 2,432 HB hold buffers remain: 1,356 on the slot to stream word crossing
  (CT-3), 216 on SRAM inputs (CT-6) and 84 on SI pins alone. Release 1.2
  met its target without changing the first two, which stay accepted.
- Carried into the div_sync ECO: the port register on the core tree. Its
  full-flow builds R32 and R33 stopped in global routing on overflow among
  the clock root cells in the bottom rows, whose cause is not known
  (eco/div_sync_port).
- Known limits of releases 1.1 and 1.2 (release notes): the timing
  model's ring clock is up to 7.9 ps early at SS (R35); chip signals may
  cross the tile on M9 only,
  and the views hold no coupling from them; SRAM timing rests on typical
  views; the shift SDC of the views lacks the clock gates' SE case.
- Why an incremental global route that rips up many nets leaves the clock
  layer range is not known; the flow detects it from the route guides and
  routes all nets again (R31 record).

## Using it

Tools needed: the machine's `signoff` command (the project's sign-off),
Yosys with read_slang, SymbiYosys with Yices, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: function checks, the proof for mutant 31, model, clock phase simulation, the ECO patches on a copy, flow through placement, placed-design checks and their bad inputs |
| `make synth`, `floorplan`, `pdn`, `place` | flow stages into `build/flow` (`FLOW_DIR`, `THREADS`) |
| `make flow-check`, `floorplan-check`, `early` | checks of the placed database |
| `make cts`, `route`, `eco`, `finish`, `views` | clock trees, routing, ECO stage, final netlist and GDS, hand-off views in build/flow/views |
| `make signoff` | rebuild from a clean `build/flow` to GDS, then `signoff run signoff/wfm_tile.toml --record`, the hand-off views, the own checks and the pictures |
| `make signoff-run` | the same without the clean start, keeping stages whose inputs are unchanged |
| `make release` | after `make signoff`: `signoff run --release` on the same build into build/release, with the views' sizes and hashes |
| `make stage-hashes` | a hash of every stage output in build/flow/stage_hashes.txt, to compare two builds |
| `make hold-buffer-split` | every HB hold buffer by the step that inserted it and the endpoints it protects, in build/flow/hold_buffers |
| `make eco-copy ECO=div_sync_port` | a copy of the committed tree with an ECO's patches applied, in build/eco |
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
| doc/ | specification, interface, integration notes, design review, release notes |
| eco/ | patches of planned ECOs, applied to a copy |
| runs/ | table of runs and run records |

`doc/images/wfm_tile_routed.png` is the routed view that `make signoff`
writes from the GDS (`build/flow/6_final.png`, flow/picture.py), and
`doc/images/wfm_tile_readme.png` the small picture
(`build/flow/6_final_readme.png`, flow/picture_readme.tcl and .py), both from
run R35. `doc/images/wfm_tile_place.png` is written by `make picture-place`
from a placed database (run R08).
