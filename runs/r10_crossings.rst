R10: crossings and scan ports on the placed database
====================================================

``signoff run --only crossings`` on the placed database of a configuration
copy that points files.odb at the placement (commit 10466bc's sources).

The first search, with chains that took their ports by head position, left
two crossings unlisted::

    fail unlisted/func: 2 crossings with no [[crossing]] entry:
      ring_out_data[5] (clk_ring) to scan_out[7] (clk_core),
      u_result_pipe.south_data[0] (clk_core) to scan_out[15] (clk_ring)

The tail of the clk_ring chain had landed on a port that the func constraints
time against clk_core. Chains now have fixed ports per clock (0 to 10
clk_core, 11 to 13 clk_half, 14 clk_quarter, 15 clk_ring), and the func
constraints time each chain's ports against its clock. With the ring
handshake (synchroniser), both resets (reset) and the held request and read
data (qualified) listed, the check passed::

    PASS  crossings    6 of 6 items passed, 54 s

The placement of that commit gave WNS +104.5 ps at SS with placement
parasitics, and ``signoff run --early`` passed lock, placement, constrained,
exceptions and sdc on it.
