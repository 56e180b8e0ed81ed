R14: ECO on a routed database
=============================

Two trials on the layout of R13 (variant a after repair), six threads, after
one bounded detailed route of two iterations (2,653 markers left). Setup at
SS on extracted parasitics was -35.2 ps (6 endpoints, TNS -110.7 ps) and hold
at SS -108.3 ps; R13's global route had no hold repair at SS.

ECO with new cells and detailed routing (eco.tcl of f6c9ed0)
--------------------------------------------------------------

repair_design and setup repair added 10 buffers and resized 3 cells; hold
repair added 388 hold buffers. After an incremental global route, 1,170
nets lost their wires and detailed_route ran on the routed database. It
assigned tracks to every net again (302,462 vertical wires) and its first
iteration ended at 23,271 markers, as a route from scratch does; after its
second iteration it reported 6,577 broken nets (checkConnectivity) and the
session failed. The same stage in the clean rebuild of f6c9ed0 stopped with
a segmentation fault after the same messages, so that rebuild ended without
a GDS.

ECO by Vt swaps (eco.tcl and eco_apply.tcl of 1e373fd)
--------------------------------------------------------

repair_timing with the vt_swap move alone, in a session with the global
router in incremental mode, chose 2 swaps (LVT to SLVT). Made there, the
swaps dropped the wires of 3 of 55,772 nets; without incremental mode the
first swap stops the session in the router's database callback (signal 11 in
addDirtyNet). Made by eco_apply.tcl in a session without the router, they
kept every wire:

::

    eco setup: worst setup slack at SS 1.8 ps after the stage
    eco apply: 2 Vt swaps, 55772 routed nets kept
    eco hold: worst hold slack at FF -123.9 ps after the stage

Hold misses are reported and not repaired, since no cell can be added
without routing again.
