wfm_tile interface
==================

This is what an integrator and a testbench see of ``wfm_tile``: its ports, the
command and stream protocols, the ring frames, the registers behind the ring,
the latencies, and what each reset does. The numbers here are the ones that
verification checks.

Ports
-----

Every input is sampled and every output is launched by a register on the
named clock. Budgets are given against the mean clock arrival at the tile's
registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - south centre
     - 1.0 GHz core clock; the scan clock in mode shift
   * - ``clk_ring``
     - in
     - 1
     -
     - west
     - 100 MHz ring clock, asynchronous to clk_core
   * - ``rst_core_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - west
     - ring reset, active low
   * - ``div_sync``
     - in
     - 1
     - clk_core
     - south centre
     - divider phase, honoured during core reset and up to two clk_core
       edges after it (section Clocks; 0.5 ns input delay)
   * - ``cmd_valid``
     - in
     - 8
     - clk_quarter
     - west
     - command valid, bit e for engine e
   * - ``cmd_data``
     - in
     - 128
     - clk_quarter
     - west
     - commands, engine e at bits 16e+15:16e
   * - ``cmd_ready``
     - out
     - 8
     - clk_quarter
     - west
     - engine e can take a command
   * - ``cmd_start``
     - in
     - 1
     - clk_quarter
     - west
     - start strobe, shared by all engines
   * - ``sample_data``
     - out
     - 512
     - clk_half
     - east
     - streams, channel e at bits 64e+63:64e, channel 0 to the north
   * - ``sample_valid``
     - out
     - 8
     - clk_half
     - east
     - channel e carries two samples in this clk_half cycle
   * - ``result_in_data``
     - in
     - 256
     - clk_core
     - south
     - readout result bus from the south
   * - ``result_in_valid``
     - in
     - 1
     - clk_core
     - south
     - result bus valid
   * - ``result_out_data``
     - out
     - 256
     - clk_core
     - north
     - result bus to the north, two cycles later
   * - ``result_out_valid``
     - out
     - 1
     - clk_core
     - north
     - result bus valid, two cycles later
   * - ``ring_in_data``
     - in
     - 8
     - clk_ring
     - west
     - ring bytes from the previous node
   * - ``ring_in_frame``
     - in
     - 1
     - clk_ring
     - west
     - high on every byte of a frame
   * - ``ring_out_data``
     - out
     - 8
     - clk_ring
     - west
     - ring bytes to the next node
   * - ``ring_out_frame``
     - out
     - 1
     - clk_ring
     - west
     - high on every byte of a frame
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 1 in mode shift: dividers and reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - static in func
     - west
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - west
     - scan chain outputs

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``cmd_*``
     - clk_quarter
     - 1.6 ns
     - 1.6 ns
   * - ``ring_*``
     - clk_ring
     - 4.0 ns
     - 4.0 ns
   * - ``sample_*``
     - clk_half
     -
     - 1.0 ns
   * - ``result_*``
     - clk_core
     - 0.55 ns
     - 0.55 ns
   * - ``div_sync``
     - clk_core
     - 0.5 ns
     -

Every port is driven by BUFx2_ASAP7_75t_L and loaded with 5 fF.

Clocks
------

clk_half and clk_quarter are made in the tile from clk_core. A port on one of
them is timed against that clock as it arrives at the tile's registers, so the
chip must launch and capture these ports on clocks in phase with the tile's.
The tile's clk_half and clk_quarter rise on clk_core edges fixed by div_sync:

* div_sync is sampled on a clk_core edge S while the divider is in reset;
* clk_half and clk_quarter rise together on edge S+1;
* clk_half then rises on S+1+2k and clk_quarter on S+1+4k.

The divider's reset is released through its own two-stage synchronizer, so it
lasts beyond the pin. A pulse sampled on the first clk_core edge after
rst_core_n rises still loads the counter, and one sampled on the second edge
may. A div_sync held high for several clk_core cycles during reset loads the
counter on each of them, so the last one sets the phase. div_sync is pulsed
only once rst_core_n has fallen: a pulse sampled on the last clk_core edge
before the fall can meet the divider's reset in its aperture and load one
divider bit and not the other.

All div_sync pulses that the chip sends must be a multiple of four clk_core
cycles apart. A tile that is reset alone and takes a later pulse then keeps its
phase with the tiles that kept running, which ignore the pulse. A pulse at any
other spacing moves the reset tile's divided clocks by one to three clk_core
cycles against the other tiles. Without any div_sync pulse the dividers run
with an arbitrary phase.

With test_mode high and scan_en low the tile keeps its function, but every
clk_half, clk_quarter and clk_ring register is clocked by clk_core and the
reset synchronizers are bypassed. The ring side still reads the core reset
through its own register, one clk_core cycle after the other domains. The
start latency and the start delay then count clk_core cycles. A channel needs a word every two clk_core cycles, while an engine
fetches at most one every three, so a long segment plays with gaps that show
when each word arrived.

Commands
--------

A command is a 16-bit word on ``cmd_data[16e+15:16e]``, taken by engine e on a
clk_quarter edge where ``cmd_valid[e]`` and ``cmd_ready[e]`` are both high.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - segment
     - descriptor index
   * - 15:8
     - delay
     - start delay in clk_half cycles, added to the start latency

``cmd_ready[e]`` is high when engine e is idle: it has no command, or it has
played the last sample of its command. The clk_quarter edge that takes a
command also clears ``cmd_ready[e]``, so it is low in the next clk_quarter
cycle and a held ``cmd_valid[e]`` is not taken twice. It stays low until the
stream of that command has ended, and rises again 2 or 4 ns after the clk_half
edge that launches the last sample.

The start strobe is ``cmd_start`` sampled high on a clk_quarter edge E0. It
starts every engine that has taken a command and has not yet started, including
an engine that takes its command on E0 itself. A strobe that finds an engine
idle or already started has no effect on it. Once started, an engine plays its
segment ``repeats`` times and returns to idle.

Start latency
~~~~~~~~~~~~~

The start latency L is 20 clk_half cycles. For an engine started by the strobe
on E0 with start delay d, ``sample_valid[e]`` first rises on the clk_half edge
E0 + (L + d) x 2 ns, counting E0 as a clk_half edge (it is one, since
clk_quarter rises only with clk_half). L covers the descriptor fetch and the
prefill of a command taken on E0 itself with all eight engines on one bank, so
the first sample time never depends on when the command was taken.

Streams
-------

Each 128-bit word holds four 32-bit samples, sample 0 at bits 31:0. A word
leaves in two clk_half cycles: bits 63:0 first, then bits 127:64. The segment's
words leave in address order, and the whole segment ``repeats`` times, with no
gap between words or repeats. The first word of a segment is read once per
command and repeated from the engine's head-word register, so a ring write to
it during playback reaches the next command only. While ``sample_valid[e]`` is low,
``sample_data[64e+63:64e]`` is zero.

A channel underflows when its next word has not reached the FIFO in time. The
channel then drives ``sample_valid[e]`` low for that clk_half cycle, goes on
with the next sample once it arrives, and sets its underflow flag in the
status register. The design keeps every channel free of underflow for any mix
of segments and start delays, with all eight channels on one bank.

Result bus
----------

``result_out_data`` and ``result_out_valid`` repeat ``result_in_data`` and
``result_in_valid`` exactly two clk_core cycles later. During core reset and
for the two cycles after its release inside the tile, ``result_out_valid`` is
low. In mode func the release comes on the second clk_core edge after
rst_core_n rises (the third when the rise meets the synchronizer's aperture),
so ``result_out_valid`` can first be high after the fourth edge. In test mode
the synchronizers are bypassed and it can be high from the second clk_core
edge after rst_core_n rises.

Ring
----

The ring carries frames of exactly 21 bytes at one byte per clk_ring cycle.
``ring_in_frame`` is high on every byte of a frame and low for at least one
cycle between frames. Only one frame may be on the ring at a time: the ring
master sends the next frame after the previous one has come back.

.. list-table::
   :header-rows: 1

   * - byte
     - field
     - meaning
   * - 0
     - hop
     - 0 addresses this tile; every node passes on the frame with hop minus one
   * - 1
     - op
     - operation, below
   * - 2
     - address high
     - bits 10:8 of the address in bits 2:0; bits 7:3 are ignored
   * - 3
     - address low
     - bits 7:0 of the address
   * - 4 to 19
     - data
     - 128 bits, byte 4 holding bits 7:0
   * - 20
     - status
     - 0 as sent by the master; set by the addressed tile

.. list-table::
   :header-rows: 1

   * - op
     - access
     - address
     - data
   * - 0x01
     - write a bank word
     - word address
     - 128 bits
   * - 0x02
     - read a bank word
     - word address
     - returned, 128 bits
   * - 0x03
     - write a descriptor in both tables
     - index in bits 7:0; the address high byte is ignored
     - 64 bits in bytes 4 to 11
   * - 0x04
     - read a descriptor
     - index in bits 7:0; the address high byte is ignored
     - returned in bytes 4 to 11, bytes 12 to 19 zero
   * - 0x05
     - read the status register
     -
     - returned in bytes 4 and 5, bytes 6 to 19 zero
   * - 0x06
     - clear underflow flags
     -
     - byte 5: a 1 clears that channel's flag

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0x01
     - done
   * - 0x80
     - failed: the core side was in reset. A write cut by the reset may have
       been made, a descriptor write possibly in one table only, so the master
       writes it again. An unknown op that reaches the tile during a core
       reset is also answered 0x80
   * - 0x81
     - failed: unknown op, nothing was done

A frame for another node (hop not 0) is passed on byte for byte, one clk_ring
cycle later, with hop decremented. A frame for this tile is held whole, the
access is made, and the frame is then sent on with hop 0xFF, the status set
and, for a read, the data bytes replaced. A frame answered 0x80 or 0x81 leaves
with hop 0xFF, its status byte set and every other byte as it arrived, with no
read data. Any frame of another length that is
addressed to this tile is dropped. A frame that starts while the tile is
sending its own response is dropped, and so is a second frame for this tile
that arrives while the tile still holds one. Frames for other nodes pass
through while the tile holds a frame, and the held frame is sent once the ring
input has been idle for a cycle.

The response to an access that is made (status 0x01) never starts before the
seventh clk_ring edge after the edge that takes the frame's last byte. While
every engine is idle and the ring input stays idle, it starts on exactly that
edge. The access itself, with the request synchronizer on clk_core, then ends
within one clk_ring cycle at the stated clock rates, and the other six cycles
are the acknowledge synchronizer and the registers of the ring side. During
playback the response can start later, because the access waits for a free
bank or table cycle.

Status register
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - busy
     - engine e has a command
   * - 15:8
     - underflow
     - channel e underflowed since its flag was last cleared

Ring accesses and playback
~~~~~~~~~~~~~~~~~~~~~~~~~~

Ring accesses are meant for idle engines. A ring access to a bank or a table is
granted only in a cycle in which no engine asks for it, so ring traffic never
delays playback, and a ring access made during playback can wait for many
cycles.

Where requests meet
-------------------

A request is urgent while its engine plays its stream and has two or more free
FIFO slots, counting the slot that the request fills. An engine that has taken
a command but has not started is never urgent, so it never delays a word for a
playing engine with two free slots.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - several engines ask one bank in one cycle
     - urgent requests first, then ordinary ones, each class in rotating
       order from the engine after the one granted last; ring last
   * - several engines ask one descriptor table in one cycle
     - rotating order over the four engines; ring last
   * - the ring writes a descriptor that an engine fetches in the same cycle
     - the order is free: the engine gets the old or the new descriptor, and
       the two tables may differ for the duration of the write
   * - the ring writes a bank word that a playing engine fetches
     - the order is free: the stream carries the old or the new word. The
       segment's first word is read once per command and repeated from the
       head-word register, so a write to it reaches the next command only
   * - two FIFO writes in one cycle
     - cannot happen: one engine has at most one word in flight per cycle
   * - the strobe races a prefill
     - the start time counts from the strobe alone; a started engine plays
       whatever its FIFO holds, and underflows only if the prefill is late
   * - a command and the strobe on the same clk_quarter edge
     - the engine takes both: it is started by that strobe
   * - a ring frame and a core reset
     - see Resets

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - domains
   * - ``rst_core_n``
     - 50 ns
     - clk_core, clk_half, clk_quarter; the ring crossing's core side
   * - ``rst_ring_n``
     - 50 ns
     - clk_ring; the ring crossing's ring side

Each minimum covers the two-stage synchronizer of every domain that the reset
clears, one clk_quarter period for the slowest of them, and the other side's
synchronizer of the ring crossing, so that the other side always sees the
reset. The ring side reads the core reset through one more clk_ring register,
so it acts on it from the second or third clk_ring edge after rst_core_n falls
and has dropped its request within 30 ns of the pin, well before the core side
leaves reset. The two resets may be asserted and released in any order and overlap.

The registers use synchronous resets, so each output takes its reset value on
the first edge of its own clock after the reset pin falls: ``cmd_ready`` on
clk_quarter, ``sample_valid`` and ``sample_data`` on clk_half,
``result_out_valid`` on clk_core and ``ring_out_frame`` on clk_ring. From then
on during core reset, and until the first clk_quarter edge after it has been
released inside the tile, ``cmd_ready`` is low, ``sample_valid`` is low and
``sample_data`` is zero, ``result_out_valid`` is low, and every engine is idle
with its FIFO empty. Bank and descriptor contents are kept. After release,
``cmd_ready`` rises within 5 clk_quarter cycles of the rising edge of
rst_core_n. A core reset does not change the divider's phase unless div_sync
is pulsed during it.

A core reset alone clears all engines, streams, the command port and the
underflow flags. A ring access in progress is abandoned: its frame is sent on with status 0x80, and a
frame that reaches the tile while the core side is in reset is passed on
unconsumed with status 0x80. A write cut by the reset may or may not have been
made, and a descriptor write (op 0x03) may have reached one table only, since
each table is written as it grants. The master writes it again.

A ring reset alone clears the ring node and its side of the crossing. Frames in
the node are lost, ``ring_out_frame`` is low from the first clk_ring edge of
the reset, and bytes arriving during it are ignored. The core side drops any ring access that has
not been granted yet and ignores the ring until the reset ends. Playback goes
on undisturbed.

The resets are released through two-stage synchronizers, so a transfer that
starts within three cycles of its clock after a reset pin rises may be treated
as arriving during the reset: a ring frame that starts then may be dropped
(ring reset) or answered with status 0x80 (core reset). The ring node leaves
reset two or three clk_ring edges after rst_ring_n rises, and a core reset is
judged only at the end of a frame, so a frame that starts four or more clk_ring
cycles after the release is served normally.

In mode shift (``test_mode`` and ``scan_en`` high) the tester holds
``rst_core_n`` and ``rst_ring_n`` high for the whole of the shift. The reset
synchronizers are bypassed in that mode, so a reset edge would reach their
asynchronous pins straight from the port, and shift therefore times no reset
path. Resets are applied with ``scan_en`` low.
