# wfm_tile

`wfm_tile` is the shared waveform memory tile of a 32-channel qubit control
ASIC, built in the ASAP7 kit at 1.0 GHz. Each of the chip's four tiles stores
the I/Q envelopes of eight drive channels in eight 256x128 SRAM banks and two
256x64 descriptor tables, and plays them out at 1 GS/s per channel through
eight playback engines, per-bank arbiters, two read crossbars and prefetch
FIFOs, as 64-bit two-sample streams on clk_half. Commands arrive on
clk_quarter, a register ring on clk_ring loads the memories, and the readout
result bus passes through in two clk_core stages.

![placed layout](doc/images/wfm_tile_place.png)

Placed layout at D = 6 (run R08, commit 147a3f7): descriptor tables at the west
end of the macro band, four facing bank pairs, logic above and below.

## Status

The RTL is frozen (specification, section RTL freeze). RTL, testbench,
reference model, constraints and the flow through placement are complete and
CI is green on them. Clock trees and global routing run; detailed routing does
not converge yet, so there is no GDS and no whole sign-off run. **The design is not
signed off**: only a `SIGNOFF PASS` from a whole `make signoff` run counts, and
none has been made. The design is one level, so sign-off's timing is the flat
timing.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| tile throughput, eight engines on one bank | at least 8.0 GS/s | 8.0 (`FIGURE tile_gsps`) | R08 bench, 147a3f7 |
| underflows in the workload | 0 | 0 (`FIGURE underflows`) | R08 bench, 147a3f7 |
| refill margin at D = 6, worst case | at least 0 cycles | 11 clk_core cycles | R01 model, 02a71da |
| bench runs passing | all | 12 of 12, 2.4 s | R08, 147a3f7 |
| RTL coverage | 90 % lines and branches | 100 % lines, 97.4 % branches | R08, 147a3f7 |
| mutants caught | 85 % general, 70 % control | 90 % (27 of 30), 100 % (20 of 20) | R08, 147a3f7 |
| placed cells, taps and fill aside | about 50,000 planned | 45,863 at D = 6 (planned size corrected) | R08, 147a3f7 |
| utilization at floorplan | 53 % | 53.15 % | R08, 147a3f7 |
| die | 1.3:1, width at least 200 um | 220.4 x 169.6 um, 37,376 um2 | R08, 147a3f7 |
| placed setup WNS at SS 0.63 V 100 C, scan and OCV | at least -50 ps | +99.6 ps, TNS 0 | R08, 147a3f7 |
| crossings of clock domains | every one listed | pass on the placed database | R10, 10466bc |
| SLVT share | at most 25 % | 0.4 % after clock trees | R09, 10466bc |
| skew inside each clock | 80 ps | 107.6 ps (scan_clk, SS), estimated parasitics | R09, 10466bc |
| launch and capture spread | 80 ps | 80.7 ps (shift, SS), estimated parasitics | R09, 10466bc |
| insertion delay, SS | 350 / 420 ps | 475 / 486 / 438 ps (core / half / quarter) | R09, 10466bc |
| clk_core insertion, SS, stage report | 350 ps | 423 ps mean, 467 ps max | R11, 10466bc |
| setup WNS after clock trees, SS | 0 | -4.4 ps (estimated parasitics) | R11, 10466bc |
| setup WNS at global route, SS | 0 | -555 ps after repair | R11, 10466bc |
| detailed route markers | 0 | about 18,800, stopped in iteration 2 | R11, 10466bc |
| hold, SS and FF, routed | 0 | not run | |
| static IR drop | 2.5 % per rail | not run | |
| DRC and LVS | clean | not run | |

R08 is the CI run of commit 147a3f7 (`make ci`, four threads), R09 and R11
the clock-tree and routing runs, R10 the crossing search on the placed
database; runs/ holds the table of all runs and a record of each that decided
something. Figures after placement are estimates, since the SRAM views are typical only.

### Closed

- Specification, interface specification with every port, register, frame and
  reset rule, integration notes and the design review table (doc/).
- Reference model of the fetch loop; it reproduces the planned margins and
  found the mixed-length underflow that the urgent class removes.
- Full RTL at D = 6, frozen; testbench of twelve runs written from the
  interface specification; coverage and mutants in CI.
- Constraints for modes func and shift; synthesis, floorplan, power grid and
  placement with scan flops and sixteen stitched chains; the placed-design check
  and its bad inputs in CI.
- The project's own checks (skew, crossing spread, insertion delay, SLVT share,
  four-state simulation, scan shift simulation), each seen to fail on its bad
  input (`make own-checks-negative`).

### Open

- Routing does not converge yet: detailed routing was stopped at about 18,800
  markers (R11), so there is no routed database, GDS, ECO run or sign-off
  verdict. About 19,000 buffers, most of them hold buffers from repair with
  both corners in one session, crowd the channels. The run record R11 gives
  the causes found and the next steps.
- Clock trees miss the insertion limit on clk_core (423 ps mean at SS against
  350) and the skew limit in mode shift. The double-width clock rule cannot
  pass the kit's M5 to M7 width tables, so clock nets keep double spacing only.
- The div_sync register, which the plan hangs on the root branch, sits about
  400 ps ahead of the clk_core mean that its port budget counts from. Fixing it
  takes an RTL change after freeze (a main-tree register ahead of it).
- The constraints still let the divided clocks' late latency run through the
  false leg of the bypass mux; a combinational generated clock as master is
  the next change there.
- Three mutants survive (a scan-mode select, a synchronizer clock edge and the
  urgent bit in the cycle a request is loaded); the run record R06 says why.
- The limits file gives a planned size of 100,000 cells, twice the
  specification's estimate of about 50,000, so the size check allows more than
  the specification intends. The project's own row for it is in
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
| `make cts`, `route`, `eco`, `finish` | clock trees, routing, ECO stage, final netlist and GDS |
| `make signoff` | rebuild from a clean `build/flow` to GDS, then `signoff run signoff/wfm_tile.toml` and the own checks |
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

`doc/images/wfm_tile_place.png` is written by `make picture-place` from the
placed database of the named run.
