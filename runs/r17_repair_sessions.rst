R17: repair trials on the R16 databases
========================================

R16 left slack, electrical, clocks, ir and routing failing. Each cause was
traced on R16's own databases (the clean-clone build of 24fd714), and each
fix was tried there on the stage it changes, before a new whole build. The
trials ran on two or three threads beside other runs, from the scripts of
commits 2d37998 and 50ffbb0.

Port budgets read too early
---------------------------

Every flow session read the SDC before its parasitics. The port budgets count
from the register whose clock arrival is nearest the mean when the SDC is
read, so the flow timed the ports against a register that was no longer at
the mean. On R16's final database with sign-off's SS SPEF:

.. list-table::
   :header-rows: 1

   * - SDC read
     - setup SS (ps)
     - hold SS (ps)
     - result_in_data[27] setup (ps)
   * - before the SPEF, as the flow did
     - +23.4
     - -9.5
     - +66.7 required 1226.4
   * - after the SPEF
     - -15.1
     - -8.0
     - -15.1

The second row equals sign-off's figures. The same fault, at the clock tree
stage, put three HB4xp67 hold buffers (372 ps at SS) on each result_in input:
with the SDC read before the placement parasitics, the input's capture
register sat 122 ps after the reference. Every session now reads the SDC once
its parasitics are in place and again after each repair
(``read_constraints`` in flow/settings.tcl).

Hold after the trees
--------------------

On R16's global routes, read in a new session, FF hold was already -47.4 ps,
while the clock tree stage had left +3.3 ps on the placement estimate: the
routed clock nets moved it. Mode shift had never been repaired at all. The
global route stage now runs one corner and mode a session:

.. list-table::
   :header-rows: 1

   * - pass
     - before (ps)
     - after (ps)
     - change
   * - fast (FF hold, margin 10)
     - -47.4
     - +6.0
     - 2,210 hold buffers
   * - shift_fast (FF hold in shift, margin 10)
     - -58.2 (removal -51.6 at the ring reset synchronizer)
     - +9.0 (removal +27.1)
     - 219 hold buffers
   * - shift_slow (SS hold in shift)
     - +26.0
     - +26.0
     - none
   * - slow_final (SS setup, margin 10)
     - -50.2 (SRAM address, result_in)
     - +10.8
     - 122 Vt swaps
   * - fast_final (FF hold)
     - -6.8 (6 endpoints)
     - +2.5
     - 11 hold buffers

The first version of slow_final removed the 122 hold buffers instead
(``Removed 122 buffers``), which would have reopened FF hold, so setup repair
there now keeps every buffer. The SRAM address pins bind both ways, because
their hold time is the same at every corner while the cells are twice as slow
at SS.

Slew on the test_mode nets
--------------------------

test_mode is held at 0 in func and 1 in shift, and repair leaves a constant
net alone. On R16's global routes at SS the flow saw no slew violator; with
test_mode free it saw 19, the worst the ring clock mux's select at 732.7 ps.
Electrical repair now runs with test_mode free, with a 20 % slew margin.
buffer_ports runs with it free as well: 424 input buffers in a placement trial
from R16's power grid.

Clock-pin slew
--------------

The 28 pins over 60 ps at TT are the registers of four leaf nets, each a
BUFx8 that also drives two SRAM clock pins (25 fF each). Each SRAM clock pin
now has its own BUFx12 beside that leaf buffer, fed from the same net. On
placement estimates from R16's placement, the worst clock-pin slew went from
64.5 to 40.9 ps at TT and from 90.0 to 46.6 ps at SS. Routed slew was 1.13
times the estimate in R16.

Routing markers
---------------

pdngen cuts an M6 strap back where an edge pin lies in its row. Six VSS straps
ended 72 nm from a west-edge pin, the kit's wide-metal spacing, so the router
could not leave the pin: 17 of the 20 markers. Pins in a strap row now move to
the nearer side of the strap pair. On a rebuilt floorplan and power grid no
pin lies in a strap row (9 before) and no strap is cut (36 before). Two M3
markers are signal wires 15 nm from VSS via stacks, left by the iteration
bound, and one M4 marker lies where the two descriptor tables abut; neither
was changed.

IR drop
-------

Sign-off's own IR scripts, run on R16's database with the grid rebuilt, split
the 21.0 mV on VDD by layer: 11.4 mV on one M1 and M2 rail, 3.4 mV on M7,
2.0 mV on M6 and 1.7 mV on M8. The rail below the macro band lay exactly on
the macro grid's 1.08 um halo, and pdngen dropped all its vias to M5 along
40.6 um. The macro grid's halo is now 1.0 um, M8 runs at 10.8 um pitch and
each M9 pair lies beside an M7 pair:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - R16
     - 21.0 mV, 3.00 %
     - 13.8 mV, 1.98 %
   * - halo only
     - 15.1 mV, 2.16 %
     - not run
   * - halo, M8 and M9 as committed
     - 10.2 mV, 1.46 %
     - 10.9 mV, 1.56 %

Sign-off's IR run takes 85.8 mW, 62 mW of it in the macros (the Liberty
figure plus the specification's 4 mW a bank and 1 mW a table).

What was not checked here
-------------------------

None of these trials routed in detail or ran sign-off; the next whole build
does. The trial figures rest on R16's placement, which the new pins and grid
change.
