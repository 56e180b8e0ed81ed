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

The tile after routing (run R38): the ten SRAM macros in the band across the
middle, the placed cells shaded by density, and each clock's tree drawn from
driver to the buffers it feeds (not the routed wires). The full routed view
is doc/images/wfm_tile_routed.png.

## Status

**Release 1.3 is signed off.** It is run R38: `make signoff THREADS=7` of
commit aecfbaf in a clean clone with an empty build folder, then `make
release THREADS=7` on the same build. The first gave `SIGNOFF PASS
wfm_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record` and the second `SIGNOFF PASS wfm_tile: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`. The project's own
checks all passed in the same run, and the table below comes from it.
Later commits change documents and run records only. signoff/pending is
empty.

Release 1.3 mends two faults of release 1.2's RTL: the ring side of the
crossing reads the core reset through a clk_ring register, and in test
mode a command taken on its strobe's edge starts with its own delay
(design review, RF-1 and RF-2).

**Release 1.2** is run R35, a clean build of commit 44beea9, and **release
1.1** is run R34, a clean build of commit c0e1a79, each with both verdicts
`SIGNOFF PASS`. The release notes are doc/release.rst.

| target | limit | measured | run |
| --- | --- | --- | --- |
| tile throughput, eight engines on one bank | at least 8.0 GS/s | 8.0 (`FIGURE tile_gsps`) | R38 |
| underflows in the workload | 0 | 0 (`FIGURE underflows`) | R38 |
| refill margin at D = 6, worst case | at least 0 cycles | 11 clk_core cycles | R01 model |
| bench, coverage, mutants | all pass | pass, 16 of 16 bench runs; 100 % of lines and 98.0 % of branches; sign-off's mutants 29 of 30, one more proved equivalent, survivor 31 proved to change no output (tests/mutant_proof) | R38; `make ci` |
| core reset on the ring side, test-mode start delay | as specified | pass; tests/ring_reset_split and the `dividers` run, each failing on release 1.2's RTL | `make ci`; R38 |
| cells after routing, taps and fill aside | about 50,000 planned; at most 51,000 for release 1.2 | 51,540 (11,067 buffers, 4,328 of them HB hold buffers, against 2,432 in R35): over release 1.2's bar | R38 |
| die | 37,370 to 37,380 um2 | 220.428 x 169.560 um, 37,376 um2 | R38 |
| setup WNS, signoff | 0 | +12.0 ps SS, +195.7 TT, +243.4 FF | R38 |
| hold WNS, signoff, func and shift | 0 | +6.1 ps SS, +4.7 TT, +1.5 FF in both modes | R38 |
| skew inside each clock | 80 ps | 52.1 ps (scan_clk, shift SS); in func SS 37.6 clk_core, 40.4 clk_half, 19.6 clk_quarter, 12.9 clk_ring; own check | R38 |
| launch and capture spread, worst pair | 80 ps | 51.2 ps (clk_core to clk_half, shift SS); 38.8 ps in func SS; own check | R38 |
| insertion delay, SS | 350 / 420 ps | 344.7 clk_core (356.2 before the finish stage's swaps), 346.8 clk_half, 326.0 clk_quarter; own check | R38 |
| clock-pin slew, TT | 60 ps | 27.8 ps | R38 |
| port skew | 50 to 500 ps by clock | at most 20.6 ps (clk_half, bar 100); clk_core 11.5 ps against 50; scan_clk 29.3 ps against 500 | R38 |
| slew limit, SS | 320 ps | 0 pins over, worst 264.1 ps | R38 |
| static IR drop | 2.5 % per rail | 1.25 % VDD, 1.74 % VSS | R38 |
| detailed route markers | 0 | 0 | R38 |
| DRC; LVS | clean | pass (signoff's deck windows; LVS traces metal to the cells' pins) | R38 |
| crossings, equivalence, gate simulation | pass | pass | R38 |
| scan shift, four-state, clock phase | pass | pass, 16 chains, 12,991 flops in tree order, heads, tails and clocks as reported; four-state on the RTL, the synthesized and the final netlist; phase on the RTL and on the final netlist, seeds 1 to 4 | R38 |
| SLVT share | at most 25 % | 2.1 % | R38 |
| timing model against flat timing | 10 ps | -7.8 ps SS and -3.1 ps FF (ring_in_data[7] hold), 0 of 102 arcs over; own check | R38 |
| abstract against the keep-outs | as stated | M1 to M7 blocked, M8 open on its 30 straps, M9 open; 1,236 of 1,236 signal pins as in the DEF; own check | R38 |
| power, TT workload | below 80.5 mW for release 1.2 | 80.36 mW (R35: 80.48) | R38 |

runs/ holds the table of all runs and a record of each that decided
something; runs/signoff.csv holds the figures that R38 recorded. Paths
through the SRAMs are estimates, since their timing views are typical only.

### Closed

- Release 1.3 (R38): the ring side of the crossing and the ring node read
  the core reset from one more clk_ring register (wfm_reset_sync,
  DATA_STAGE), kept off the scan chains, so every register that it steers
  sees one value. The FIFO's start timer reads the delay from the command
  port's held command. tests/ring_reset_split, run by `make ci` with a bad
  input that must fail, and the testbench's `dividers` run each fail on
  release 1.2's RTL (4e837ac) and pass now.
- The interface specification says what a refused frame carries, what a
  0x80 answer leaves behind, when each output takes its reset value, the
  first served frame after a release, when cmd_ready returns, how div_sync
  behaves at the release, the result bus in test mode, and that the first
  word of a segment is read once per command.
- Clock cells on late branches: the finish stage swaps the LVT buffers and
  clock gates below the spines on every branch within 5 ps of its insertion
  target to SLVT (flow/clock_late.tcl). In R38 that took clk_core's latest
  sink from 356.2 to 344.7 ps with no wire changed (R38 record).
- Releases 1.1 and 1.2: signed-off layouts with their hand-off views, each
  two commands from a clean checkout of its commit (`make signoff`, then
  `make release`).
- Hold-buffer recovery (release 1.2): the scan chains are stitched again in
  tree order at the tree stage. In R38 12,081 of 12,991 links share a leaf
  and SI pins alone take 91 hold buffers.
- A repeatable build at a fixed thread count: R34 and R31 agree at every
  stage output, by DEF and route guides for the databases
  (`make stage-hashes`). R38, a clean build, gave the same final netlist
  as R37 byte for byte (sha256 069af230...). A different thread count
  gives another layout from the tree stage's last repair pass on (R30 at 8
  threads, R31 at 7).
- Keep-outs: the abstract blocks M1 to M7, M8 between its supply straps,
  and nothing on M9, and the integration notes (section Keep-outs) say
  where the chip's M8 and M9 grid must lie. The own abstract check compares
  the abstract with the final DEF and fails on release 1.0's abstract.
- Every design review finding has a decision: fixed with its run, carried
  into a named later job, or accepted with its reason (doc/, design
  review). The accepted ones are the release notes' known limits.
- Specification, interface specification, integration notes, the design
  reviews, and the release notes of releases 1.0 to 1.3.
- Reference model, full RTL at D = 6, the testbench, coverage and mutants;
  sign-off's design, bench, coverage, mutants, equiv, rtl, gatesim,
  crossings and structure pass. Mutant 31 (bank 0 ring_reading stuck at 1)
  is proved to change no output of the bank and its ring crossing
  (tests/mutant_proof, SymbiYosys), and the stuck-at-0 mutant is refuted as
  the bad input.
- Constraints for modes func and shift. In shift the tester holds both
  resets released.
- The flow to GDS with clock trees built by clustering and balanced level
  by level, clock nets kept on M5 to M7 through global routing, an ECO
  stage in two rounds on the routed database, and timing models measured
  by the flow (specification, section Clock trees; R31 record).
- The project's own checks, each seen to fail on its bad input
  (`make own-checks-negative`, 13 cases). The scan shift check also walks
  each chain in the netlist and holds its head, tail and clock to the chain
  report.

### Open

- Hold buffers rose from 2,432 in R35 to 4,328 in release 1.3, and cells
  from 49,803 to 51,540, over release 1.2's bar of 51,000. The new
  synthesis gave a root balance with clk_core later than clk_half (CR-6),
  and the slot to stream word crossing (CT-3) now takes 3,159 hold buffers
  instead of 1,356. Mending it needs the tree stage's balance again, and so
  a new layout (R38 record).
- Hold at FF is +1.5 ps after the late-branch swaps (+3.0 ps before them).
- The div_sync ECO's patches (eco/div_sync_port) apply to commit 4e837ac,
  release 1.2's tree, and not to release 1.3. They are outside the build
  and CI, and must be made again before any further build of them. Their
  full-flow builds R32 and R33 stopped in global routing on overflow among
  the clock root cells in the bottom rows, whose cause is not known.
- Known limits (release notes): the timing model's ring clock is up to
  7.8 ps early at SS; chip signals may cross the tile on M9 only, and the
  views hold no coupling from them; SRAM timing rests on typical views; the
  shift SDC of the views lacks the clock gates' SE case; div_sync is pulsed
  only once rst_core_n has fallen (interface specification, Clocks).
- The testbench allows cmd_ready to return up to eight clk_quarter cycles
  after a stream ends, looser than the interface specification's 2 or 4
  ns; the placed-design check knows synchronizer stages by name only, so
  it would not see the ring copy's register on a chain.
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
| `make ci` | the test command: function checks, the proof for mutant 31, model, clock phase simulation, the ring reset split simulation, flow through placement, placed-design checks and their bad inputs |
| `make synth`, `floorplan`, `pdn`, `place` | flow stages into `build/flow` (`FLOW_DIR`, `THREADS`) |
| `make flow-check`, `floorplan-check`, `early` | checks of the placed database |
| `make cts`, `route`, `eco`, `finish`, `views` | clock trees, routing, ECO stage, final netlist and GDS, hand-off views in build/flow/views |
| `make signoff` | rebuild from a clean `build/flow` to GDS, then `signoff run signoff/wfm_tile.toml --record`, the hand-off views, the own checks and the pictures |
| `make signoff-run` | the same without the clean start, keeping stages whose inputs are unchanged |
| `make release` | after `make signoff`: `signoff run --release` on the same build into build/release, with the views' sizes and hashes |
| `make stage-hashes` | a hash of every stage output in build/flow/stage_hashes.txt, to compare two builds |
| `make hold-buffer-split` | every HB hold buffer by the step that inserted it and the endpoints it protects, in build/flow/hold_buffers |
| `bash scripts/eco_copy.sh div_sync_port FOLDER` | the tree of the ECO's base commit (4e837ac) with its patches applied, outside the build and CI |
| `make own-checks`, `own-checks-negative` | the project's own checks, and each on its bad input |
| `python3 model/wfm_model.py check` | reference model: margins, mixed case, sweep |
| `bash tests/clock_phase/run.sh rtl` or `NETLIST` | divided clocks in phase after div_sync, on the RTL or a netlist |
| `bash tests/ring_reset_split/run.sh` | a core reset on the clk_ring edge that raises a ring request, with the ring side split on that edge |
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
| eco/ | patches of planned ECOs, each applied to a copy of its base commit |
| runs/ | table of runs and run records |

`doc/images/wfm_tile_routed.png` is the routed view that `make signoff`
writes from the GDS (`build/flow/6_final.png`, flow/picture.py), and
`doc/images/wfm_tile_readme.png` the small picture
(`build/flow/6_final_readme.png`, flow/picture_readme.tcl and .py), both from
run R38. `doc/images/wfm_tile_place.png` is written by `make picture-place`
from a placed database (run R08).
