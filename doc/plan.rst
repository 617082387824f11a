Tarboro-MEDLL specification
===========================

Tarboro-MEDLL tracks the C/A code of six GPS L1 satellites and estimates the
multipath on each of them. Every channel mixes the 2-bit I and Q samples from
the front end with its own carrier replica and correlates the result with its
satellite's code at nine taps a quarter chip apart, from one chip early to one
chip late. At the end of each epoch a shared fit engine fits three paths to
the nine complex taps, using a table of band-limited correlation shapes, and
the delay of the earliest strong path closes the channel's code loop. A survey
receiver uses two chips for twelve satellites.

The chip is one flat level (sign-off level ``medll``, RTL top ``medll_chip``
with the pads around the core ``medll_core``) in IHP SG13G2. It contains about
33,000 cells, eight SRAMs of the kit and 68 pads, and runs its datapath at
100 MHz. The channel count is ``NUM_CHANNELS`` in ``medll_pkg``. We plan six,
and the design accepts four to seven.

Data flow
---------

::

    sample pads -> sample_port -> FIFO 8 x 6 -> sample strobe to every channel
                                                        |
                          channel 0 .. NUM_CHANNELS-1 (taps, dump registers)
                                                        |
                                        dump_writer -> u_dump_mem (ring)
                                                        |          |
    u_ref_mem0..4 -> fit_engine <- - - - - - - - - - - -+          |
    u_state_mem  <-> fit_engine -> NCO commands to channels        |
                         |                                         |
                         +-> packet_builder <- - - - - - - - - - - +
                                   |
    host pads <- host_tx <- FIFO 16 x 8 <- u_out_mem
    host pads -> host_rx -> FIFO 16 x 4 -> packet_parser -> configuration,
                                                            u_ref_mem0..4

Everything from the sample FIFO's read side to the host FIFOs' core sides runs
on ``clk``. Only the sample capture, the host shells and the TAP have clocks
of their own.

Sample path
~~~~~~~~~~~

``sample_port`` captures ``sample_i``, ``sample_q`` and ``sample_sync``
(2-bit sign and magnitude, -3 to +3) on ``sample_clk`` at 40.96 MHz and
writes them into an asynchronous FIFO of eight 6-bit entries. The core side
pops one entry at most every other cycle and broadcasts it to every channel
with a one-cycle ``sample_strobe``, on average every 2.44 cycles. The front
end has no ready signal, so a sample that finds the FIFO full or the core
side in reset is lost, and the next sample written carries a mark that tells
the core about the loss. In practice this happens only around a reset.

The samples-lost flag of every enabled channel is set while the sample domain
is in reset, after a marked sample, and when no sample has arrived for 64
core cycles, because the channels' code phases have then slipped against the
signal. The flag is sticky and each channel has its own. Only that channel's
next configuration or a clear-flags packet clears it (``sample_sync`` does
not), and every packet about the channel carries it.

Channels
~~~~~~~~

Each channel holds a 32-bit carrier NCO, a 32-bit code NCO, a C/A Gold
generator (G1 and G2, PRN 1 to 32, with the G2 tap pairs of IS-GPS-200,
Navstar GPS Space Segment/Navigation User Interfaces, Table 3-Ia), a nine-stage
delay line, eighteen 20-bit accumulators and the dump registers. Its
operation follows the correlator and code generator structure of the thesis
"Spread spectrum signal tracking loop models and raw measurements accuracy
improvement method", Chapter II.1.1 and Chapter II.2. On every strobe, while
the channel is enabled, it does the following.

1. The carrier NCO's top three bits, taken before the add, select an octant
   p, and the phase then advances by ``carrier_freq``. The mixer forms
   ``mix_i = I*cos + Q*sin`` and ``mix_q = Q*cos - I*sin`` with the values of
   the table below.
2. The code NCO advances by ``code_freq``. A carry out of bit 31 is one
   quarter-chip step, which shifts the delay line by one stage, and every
   fourth step the Gold generator moves on one chip.
3. Each tap k (0 to 8) adds ``mix_i`` and ``mix_q``, multiplied by its chip
   sign (+1 for chip 0, -1 for chip 1), into its two accumulators. Each
   sample is correlated with the taps as they stood before its own code
   step, and the shift of step 2 applies from the next sample.

======== ==== ==== ==== ==== ==== ==== ==== ====
octant p 0    1    2    3    4    5    6    7
======== ==== ==== ==== ==== ==== ==== ==== ====
cos      2    1    -1   -2   -2   -1   1    2
sin      1    2    2    1    -1   -2   -2   -1
======== ==== ==== ==== ==== ==== ==== ==== ====

Tap k correlates with the code shifted by k - 4 quarter chips from the prompt
tap 4. Tap 0 is one chip early (it holds the chip the prompt will see four
steps later) and tap 8 one chip late. The Gold generator feeds tap 0 and the
delay line carries the code towards tap 8.

**Epochs.** A normal epoch ends on the sample in which the prompt chip index
wraps from 1022 to 0, which is the channel's own code rollover, or after
43,008 samples if that comes first. The second limit only matters with a code
rate far below nominal, because at the nominal rate an epoch is 40,960 samples
(1 ms). With ``test_epoch`` set the epoch is a fixed 16,384 samples (0.4 ms).
At the end of an epoch the eighteen accumulators, including that sample,
are copied into the dump registers and cleared, the epoch count increases,
and a loop command received during the epoch becomes the active carrier and
code rate. When several commands arrive in one epoch, the last one counts.
Holding the command until the epoch boundary is the multi-rate loop model with
a held NCO command of the thesis, Chapter III.2.1.3.

Epochs end at each satellite's own rollover because a navigation data bit can
only change there. An epoch counted from a common start would straddle a bit
edge, and a flip in the middle would cancel the taps.

**Sample sync.** A sample with ``sample_sync`` set restarts the epoch of every
channel that has both ``sync_enable`` and ``test_epoch`` set. The epoch's
sample counter and the accumulators clear, the epoch count runs on, and
nothing is dumped, so no extra fit is queued and no epoch runs longer than
16,384 samples. When a restart and an
epoch end fall on the same sample, the restart wins. A restart neither
applies nor clears a held loop command, which waits for the next epoch end.
Normal epochs ignore ``sample_sync``.

**Configuration.** A channel configuration loads the PRN, both rates and the
code phase (0 to 4091 quarter chips). It clears the NCO phases,
accumulators, epoch count, any undrained dump, any held loop command and the
samples-lost flag, and increases the channel's 4-bit generation number, which
wraps at 16. The channel then places tap 0 that many quarter chips into the
code, so the
prompt starts one chip behind it (the prompt lands on chip c with a phase of
4(c + 1) modulo 4,092). It steps its Gold generator there one chip a cycle,
then one quarter a cycle, which takes up to 1,027 cycles (about 420 samples),
and ignores samples until it is done. Disabling a channel is a configuration
with the enable bit clear and also increases the generation.

Dump ring
~~~~~~~~~

``dump_writer`` copies every channel's dump registers into ``u_dump_mem``,
one tap a cycle, so a channel's dump takes nine cycles. When several channels
have a dump waiting, it serves them round robin, starting after the channel
it served last, and at channel 0 after a core reset or a BIST run. The ring
has 28 slots of nine words, and slot s holds its taps at words 9s to 9s + 8.
The slot counter advances with every dump and wraps from 27 to 0. Each
48-bit word holds
``{I[19:0], Q[19:0], channel[2:0], tap[3:0], epoch[0]}``. On the cycle after
the ninth word the writer releases the channel's dump registers and posts a
dump event (channel, slot, epoch and generation) to the fit engine and to the
packet builder.

The ring has one port and three users. The writer always goes first, then the
fit engine, then the packet builder, and a refused reader keeps its request
until it is granted. An epoch that ends while the channel's previous dump
is still waiting or being copied is an overrun. The new dump replaces the old
one and the overrun is counted. When the writer is copying that channel, it
starts again from tap 0 in the same slot, so the slot holds the new epoch
whole, and only the new epoch's event is posted. Because the writer has first
claim on the ring, an overrun needs two epoch ends within about nine cycles,
as when the 43,008-sample limit ends an epoch one sample before the prompt
wraps.

Fit engine
~~~~~~~~~~

The reference table holds, for each fine delay d of 0 to 1023 (a delay of
(d - 512)/256 chip, so -2 to +2 chips), the nine signed 16-bit values of the
correlation shape at the tap offsets and their unsigned 16-bit squared norm
n(d). Value k of entry d is R((d - 512)/256 - (k - 4)/4). The shape R is the
chip triangle of the thesis, Chapter I.2.2.2, filtered once by an ideal
low-pass of 4 MHz two-sided bandwidth, because the front end filters the
signal and the replica is not filtered. It is scaled to a peak of 30,000.
The norm is the sum of the nine squared values divided by 65,536 and rounded.
At d = 512 the values
are 783, 7831, 15762, 23851, 30000, 23851, 15762, 7831 and 783, and the norm
is 40,565. One entry is 160 bits, one 32-bit lane in each of the five
reference SRAMs, so the engine reads a whole entry every cycle.

The engine has an 18-multiplier correlator (12 by 12 bits) fed straight from
the reference SRAMs, and for everything else one 24 by 18 multiplier with a
48-bit accumulator, one restoring divider (16-bit quotient, 18 cycles a
division) and one 32-bit adder that both loop filters share.

Every dump event enters a queue, and fits run one at a time in the order of
the events, each channel waiting at most once. A dump for a channel that is
still waiting replaces the waiting one and counts in ``fits_missed``, which
must stay 0 while no channel is configured again (see the interface's
"Where requests meet" for a configuration whose first dump finds the old
one waiting). A dump for a channel whose fit is running waits for its turn. A
fit of channel c goes through six steps.

1. Load the nine taps y from the ring, copying them into a scratch block of
   ``u_state_mem`` as they arrive, and read the channel's state (delays,
   pivots and factor of the last solve, and the two loop integrators) in the
   cycles between.
2. Solve the amplitudes again at the old delays with the stored factor, so
   that a data-bit flip or a carrier phase step does not leave stale
   amplitudes for the search. A channel in its initial state (delays 512,
   448 and 576, zero amplitudes, integrators at the configured words) skips
   this step.
3. Search, in two passes over paths 0, 1 and 2. For path p, form the residual
   e = y - sum over q != p of a_q r(d_q) / 4096, scale it to 12-bit mantissas
   with one shared exponent, then stream every candidate d of the window
   through the correlator, one entry a cycle, and keep the first d that
   maximizes P(d) / n(d), where P is the 16-bit power of the correlation of
   the top 12 bits of r(d) with the mantissas. The comparison cross-multiplies
   instead of dividing, and the winner's correlation over its norm gives a_p.
4. Solve again at the new delays. The Gram matrix G and right-hand side b are
   formed from exact sums of products and kept in 24 bits, G after a 10-bit
   shift and b after a 12-bit one, and G is factored as LDL', the
   square-root-free form of Cholesky, which suits a real matrix shared by I
   and Q. The factor and the solve keep 16-bit quotients. A path whose
   pivot is at most 0 or below ``pivot_floor``/256 of its diagonal is
   dropped. It gets amplitude 0 exactly, the other paths are solved as if it
   were absent, and it cannot be the direct path. Equal delays give a zero
   pivot, and the divider is only started with a positive one, so no division
   by zero can occur. G does not saturate for a table whose nine squared
   values sum below 2^33 at every entry; the reference shapes reach
   2.66 x 10^9, and a table of constant values near full scale saturates it.
   With the reference table, delays inside 161 to 863 and every amplitude
   within 2,000 in magnitude, the amplitudes came within 3% of the largest
   least-squares amplitude of the same taps at the same delays (99% of the
   sets within 1.5%). Within 8,000 that held for paths at least 128 entries
   apart (0.9%), while closer paths erred by up to 49%
   (``scripts/amplitude_precision.py``, seed 1, 10,000 delay sets a size).
   Beyond that range the amplitudes are not specified.
5. The direct path is the valid path with the smallest delay whose
   abs(a_I) + abs(a_Q) reaches max(``amp_threshold``, 1), the lower index
   winning a tie. Its delay and phase drive the loop filters, and the new
   code and carrier commands are written to the channel together with the
   result for the fit packet.
6. Store the 13 state words (delays, amplitudes, pivots, factor and
   integrators).

The window of path p runs from max(d_p - W, ``table_lo``) to
min(d_p + W, ``table_hi``) and never wraps, with W = 16, 32, 64, 128 or 256
set per channel. A candidate is skipped when its norm is below
max(``norm_floor``, 1), so a zero norm never wins, or when it lies less than
26 entries (0.1 chip) from either other path, so two paths never merge. If no
candidate survives, the path keeps its delay and amplitude. For example, with
``table_hi`` = 957, d_p = 900 and W = 256 the window is 644 to 957, which is
314 candidates.

The loops follow the multi-rate model with a held NCO command of the thesis,
Chapter III.2. Both are second order on the 32-bit NCO words:

::

    v       = v + (error x gain) >> S_I        (wraps at 32 bits)
    command = v + (error x gain) >> S_P

The command adds the proportional term to the integrator already updated,
and >> is an arithmetic shift, which rounds toward minus infinity.

========= ============================================ ======== ===== =====
loop      error                                        gain     S_P   S_I
========= ============================================ ======== ===== =====
code      512 - d_direct, in table entries             16 bits  4     7
carrier   sign(a_I) a_Q / (abs(a_I) + abs(a_Q)), Q14   16 bits  16    19
          with sign(0) = +1, the division truncated
          toward zero
========= ============================================ ======== ===== =====

The code error is positive when the direct path is early, and the carrier
error does not change with a data-bit flip. A command computed from the dump
of epoch m is written during epoch m + 1 and governs epoch m + 2. With that
delay the loops are stable for ``code_gain`` up to 17,952 and
``carrier_gain`` up to 45,728.

A fit belongs to the configuration under which its channel dumped. A
configuration write clears a flag on every dump of that channel that is
being copied into the ring or waits in the fit queue, and on its running fit,
and marks its stored state as not written. A fit is discarded when its flag is
clear, or the channel is disabled, at the start of the fit or in the cycle
that would write the command. A discarded fit writes no command, no result and
no state, and the channel's next fit starts from the initial state, however
many writes came in between. The 4-bit generation only labels ``FIT`` and
``RAW_TAPS`` packets. This keeps a fit of a
channel's old satellite from steering the newly configured one. A fit is also
discarded when a ring word does not carry the expected channel, tap and epoch
bit, which can happen only if its slot has been overwritten.

The search moves one path at a time against the others' amplitudes, so it
can settle away from the least-squares optimum. In the fit model, two paths of
amplitude ratio 0.5 and 80 entries apart settled within 20 epochs with the
direct path about 8 entries (0.03 chip) late. A noise path near the table
ends gets a large amplitude from a small correlation and can pass as an early
direct path. In 60 runs of the fit model with one path (tap amplitude 8,000,
noise 200 a tap, W = 256) this happened 5 times with a ``norm_floor`` of
1,024, once with 4,096 and never with 8,192, so we set the floor near 8,192.

Packets
~~~~~~~

The host configures the chip over a 50 MHz link, nibbles in and bytes out,
with valid and ready on both. Every packet carries a sync byte, a type, a
length and a CRC-8. ``packet_parser`` commits a packet only after its check
has passed, and drops, counts and hunts past any packet that is bad,
unknown, wrongly sized, truncated or out of range. ``packet_builder`` makes
a fit packet from every fit result, a raw-tap packet from every dump while
raw taps are enabled, and a status packet on request, into the outbound FIFO
in ``u_out_mem``. Host back-pressure never stops tracking, because a packet
that does not find room is dropped and counted, raw taps first. The
formats, registers and counters are given in the interface specification
(Tarboro-MEDLL ports, packets and registers).

Test access
~~~~~~~~~~~

An IEEE 1149.1 TAP on ``tck`` holds IDCODE, BYPASS and a BIST register. A
start written to the BIST register crosses to ``clk`` as a request level held
until ``bist_controller`` acknowledges it. The controller's request
synchronizer and acknowledge reset high, so a request that the TAP still holds
after a core reset (``tck`` stopped after the start) counts as taken and starts
no run. The controller runs March C- on
all eight SRAMs at 100 MHz through one ``bist_collar`` beside each SRAM, which
uses the SRAM's BIST port, so the functional paths carry no test logic. The
status (busy, done, fail and the first failing memory and address) returns as
a snapshot under a toggle handshake that repeats all the time, so the TAP's
copy recovers by itself after either side is reset.

A start is accepted only while every channel is disabled, and is otherwise
refused and reported. During the run ``datapath_hold`` clears the channels,
the dump writer, the fit engine and the packet builder synchronously. The
controller leaves four cycles between the hold and ``A_BIST_EN`` and between
``A_BIST_EN`` and the first access, and the same at the end, so ``A_MEN`` and
``A_BIST_MEN`` are low for a cycle on each side of every ``A_BIST_EN`` edge,
as the SRAM datasheet (Operation Tables) requires. A run takes 10,276 cycles
(102.8 us). SRAM contents are lost, so the host reloads the table and
reconfigures the channels afterwards.

Clocks and resets
-----------------

=============== ========= ==================== ======================================
clock           period    source               clocks
=============== ========= ==================== ======================================
``clk``         10 ns     south pad, SW corner channels, dump writer, fit engine,
                                               packet logic, BIST, all eight SRAMs
``sample_clk``  24.414 ns front end, west      sample capture, FIFO write side
``host_clk``    20 ns     host, east           host shells and their FIFO sides
``tck``         100 ns    tester, south        TAP and its data registers (not scanned)
``test_clk``    20 ns     tester, south        every scanned flop in ``test_mode``
=============== ========= ==================== ======================================

The functional clocks are asynchronous to one another. There is no separate
BIST mode, because BIST runs on the functional clocks and the ``func`` mode
times it.

Each domain has its own reset pad (``rst_n``, ``sample_rst_n``,
``host_rst_n``, ``trst_n``). It is asserted asynchronously and released
through a two-stage ``reset_sync`` in its own domain. Three rules hold
everywhere.

* A flop is reset asynchronously only by its own domain's reset. Another
  domain's reset reaches it only as a level passed through ``bit_sync`` and
  used as a synchronous clear, to avoid releasing a running flop in one domain
  at an arbitrary point of another domain's clock.
* No port accepts a transfer while the logic behind it is in reset. Each side
  of a FIFO sees the other side's reset through ``bit_sync``, clears itself,
  and keeps its ready or not-empty low until both sides are out of reset.
  No Gray pointer moves at one side's reset, because the other side
  synchronizes the pointer bits and the hold flag separately and could see a
  jump first. Instead the read side, while it is closed, takes the write
  pointer as its own, which empties the FIFO: after a write-side reset while
  it sees the write side's hold, and after a read-side reset once the write
  side reports that it has seen the read side's hold for three of its edges,
  so that its last word is in. The write side's hold falls once it sees the
  read pointer equal to its own, and the read side's once its pointer has
  equalled the write pointer for an edge. The write side's synchronizers run
  through its reset, so its hold falls on the first edge after the release.
  Both pointers reset on the OR of the two sides' resets, that is only while
  both sides are in reset and neither reads, which also gives them a known
  value after power-up.
* In ``test_mode`` every ``reset_sync`` passes ``rst_n`` straight through, so
  the tester controls every asynchronous reset. ``test_mode`` must change
  only while ``rst_n`` is low, because it switches both clocks and resets.

What a reset of one domain alone does:

================ =============================================================
reset            effect
================ =============================================================
``rst_n``        Clears the whole core to its reset values, so every channel
                 is disabled, and stops a BIST run. Both sides of all three
                 FIFOs clear, so ``host_rx_ready`` and ``host_tx_valid`` are
                 low and samples are dropped until the core is out of reset,
                 and an outbound packet in flight is cut off. SRAM contents
                 survive, so the reference table stays usable.
``sample_rst_n`` Clears the sample capture and both sides of the sample FIFO.
                 No strobes reach the channels, which keep their state but do
                 not advance. The core sees the reset as a synchronized level
                 and sets the samples-lost flag of every enabled channel.
``host_rst_n``   Clears the host shells and both sides of both host FIFOs. In
                 the core the synchronized level ``host_in_reset`` clears the
                 parser, which drops any partial packet and hunts for a sync
                 byte, and flushes the outbound path (``u_out_mem`` pointers
                 and the byte FIFO). The builder restarts at a packet
                 boundary. Channels, fits, configuration, counters and
                 flags carry on.
``trst_n``       Puts the TAP into Test-Logic-Reset with IDCODE selected. A
                 BIST run in the core carries on, and its status can be read
                 once the TAP is out of reset.
================ =============================================================

The first transfer that a port accepts after a reset is handled like any
other, and a packet may start on it.

The crossings are listed below. Every synchronizer, FIFO and clock gate is
instantiated through its wrapper (``bit_sync``, ``reset_sync``,
``async_fifo``, ``clock_gate``, ``clock_mux``), so that the netlist and the
crossing checks find them by name.

============================ ===================================================
crossing                     structure
============================ ===================================================
sample to core               ``async_fifo``, 8 entries of 6 bits, Gray pointers
host to core                 ``async_fifo``, 16 nibbles
core to host                 ``async_fifo``, 16 bytes, fed from ``u_out_mem``
``tck`` to ``clk``           start request held as a level until acknowledged,
                             status copied under a toggle handshake, all
                             through ``bit_sync``
reset levels between domains ``bit_sync``, used as a synchronous clear
============================ ===================================================

Memories
--------

All eight memories are single-port kit macros with a BIST port. Each stands
behind a wrapper (``sram_1024x32``, ``sram_256x48``, ``sram_256x32``,
``sram_512x32``) that holds the macro as ``u_macro``, ties ``A_DLY`` to 1 and
``A_BM`` to all ones, gates the macro clock with its own ``u_clock_gate`` that
stops it in ``test_mode``, and registers ``A_DOUT`` in flops at the macro pins.
Read data is therefore valid two rising edges after the request edge. The
sizes come from the kit's LEF views.

================= ==================================== ================ ===================================
instance          macro                                size (um)        use
================= ==================================== ================ ===================================
``u_ref_mem0..4`` RM_IHPSG13_1P_1024x32_c2_bm_bist     416.64 x 336.46  reference table, lane k of 160 bits
``u_dump_mem``    RM_IHPSG13_1P_256x48_c2_bm_bist      596.48 x 118.78  tap dump ring, 28 slots of 9 words
``u_state_mem``   RM_IHPSG13_1P_256x32_c2_bm_bist      416.64 x 118.78  32 words a channel of fit and loop
                                                                        state, and the running fit's taps
                                                                        in words 224 to 232
``u_out_mem``     RM_IHPSG13_1P_512x32_c2_bm_bist      416.64 x 191.34  outbound packet FIFO
================= ==================================== ================ ===================================

The reference table is written only while every channel is disabled, the
fit engine is idle and no BIST run holds the datapath. A load at any other
time is refused, counted and not written. The parser's payload register holds
the whole 160-bit entry and writes all five lanes in the same cycle, so a fit
never sees a torn entry.

Floorplan and clocking
----------------------

The core is square and sized at 53% utilization, about 1,792 um a side on a
die of about 2,552 um (see `Core side`_ and `Pad ring and die`_), inside a
ring of 68 pads. The pinout is inherited from the previous part: the core
clock at the southwest corner, the samples west, the host east, the TAP, test
controls and scan outputs south, and the scan inputs north. Every side has one
core supply pair and one I/O supply pair.

No SRAM is rotated by 90 degrees. Their signal pins lie along one long edge
on Metal2 and their supply pins are vertical Metal4 stripes, which the
horizontal Metal5 straps must cross. Each macro is placed R0 or mirrored so
that its pin edge faces the logic that uses it most, except ``u_out_mem``,
whose pins face south while the packet builder lands about 650 um away.

==================== ============================================ ==========================================
row                  SRAMs                                        reason
==================== ============================================ ==========================================
north row, flush     ``u_ref_mem0..3``, pins facing south         128 of the 160 reference bits a cycle
with the top edge                                                 face the fit engine below them
middle row, 420 um   ``u_ref_mem4`` at the centre and             the fifth lane and the state memory face
below the north row  ``u_state_mem`` east of it, both mirrored    the band between the rows from below. The
                     with pins north. ``u_dump_mem`` at the west  fit engine reads only nine ring words a
                     end, pins south                              fit.
east, south half     ``u_out_mem``, flush with the east edge,     beside the host pads
                     pins south
==================== ============================================ ==========================================

Each SRAM has a 20 um halo with no rows in it. The north row is 4 x 416.64 =
1,666.56 um wide and 336.46 um tall, the band below it is 420 um tall, and
the middle row (596.48 + 416.64 + 416.64 = 1,429.76 um wide) ends about
1,093 um below the top edge. That leaves about 700 um of full-width rows in
the south.

The flow builds no unit regions, fences or groups. Only the SRAMs are placed
by script. Every standard cell is placed by one timing- and routability-driven
global placement at a target density of 0.65, so each unit lands where its
nets to the SRAMs, the pads and the other units pull it. The scan chains are
then stitched by location, and repair and detailed placement move cells only
locally.

``make floorplan-check`` reports where each unit landed: its cells, their
bounding box, the centroid of the cell centres, and the distance from the
centroid to the pin edge of each SRAM that the unit drives or reads directly.
It fails only when a unit matches no cell. ``make units-picture`` draws the
placed cells coloured by unit. On the placed design of the release layout,
the clean rebuild of commit ``596be00`` (um from the die origin):

=============== =============== ========================= ============ ===================================================================
unit            cells           bounding box              centroid     SRAM pin edge from the centroid
=============== =============== ========================= ============ ===================================================================
channel 0       3,610           (446, 442) (1430, 1675)   (649, 830)
channel 1       3,603           (406, 420) (1419, 1743)   (1034, 810)
channel 2       3,624           (407, 423) (1445, 1761)   (833, 822)
channel 3       3,601           (460, 442) (1742, 1709)   (1244, 822)
fit engine      29,669          (483, 854) (2216, 1867)   (1486, 1530) ``u_ref_mem4`` 60, ``u_state_mem`` 88, ``u_ref_mem0..3`` 360 to 777
packet parser   2,083           (462, 930) (1647, 1867)   (911, 1371)  ``u_ref_mem4`` 208, ``u_ref_mem0..3`` 519 to 1,035
packet builder  3,327           (652, 650) (2135, 1652)   (1211, 1015) ``u_dump_mem`` 409, ``u_out_mem`` 653
host rx         446             (1572, 866) (1872, 1047)  (1712, 929)
host tx         712             (1791, 699) (2068, 1108)  (1956, 1035)
dump writer     552             (619, 457) (2029, 1300)   (1080, 766)  ``u_dump_mem`` 594
sample port     399             (1157, 782) (1685, 892)   (1579, 833)
BIST controller 302             (1685, 1168) (2147, 1712) (1942, 1358)
TAP             278             (1522, 843) (1864, 1225)  (1784, 1179)
BIST collars    211 to 228 each                                        own SRAM 110 to 1,189
=============== =============== ========================= ============ ===================================================================

The channels land side by side in the south, west to east in the order 0,
2, 1, 3, each as a block about 250 um wide. Part of each channel's cells
lies in a mixed strip along the west edge beside ``u_dump_mem``, which is
why the bounding boxes overlap. The fit engine's centroid lies in the band
between the SRAM rows, but it also fills the area east of ``u_state_mem``
below the middle row. The sample port lands east of the centre, not beside
the sample pads in the west, and the TAP lands in the east centre, not beside
the test pads. The collars of ``u_ref_mem3`` and ``u_state_mem`` sit within
about 140 um of their SRAMs, but those of ``u_ref_mem0`` and ``u_ref_mem1``
gather in the northeast with the BIST controller, 1,189 and 795 um from their
SRAMs. About 9,900 repair and scan buffers and top-level cells belong to no
unit.

The ``clk`` pad is at the southwest corner, but the clock's sinks are centred
on the middle of the core. A trunk on wide wires carries the clock from the
pad to a root near the core centre, where ``u_clk_mux`` and the four group
gates ``u_group_gate0..3`` sit. Each group tree starts at its gate and covers
one of four vertical stripes of the core, west to east, about 448 um wide. The
channels' accumulator gates (enable ``sample_strobe``) hang below the group
trees. There is no separate macro tree. Each SRAM takes its clock from the
nearest group tree through the gate in its wrapper, and that branch is
balanced to arrive 0.2 to 0.3 ns before the registers it talks to. The early
SRAM clock adds to the read margin and eases the SRAM input hold (see `SRAM
read margin`_ and `Hold cells`_).

The NCO phase adds and the accumulator adds are loops that must close in
one cycle. Because strobes are at least two cycles apart, each NCO adds its
low 16 bits on the strobe cycle and its high 16 bits with the carry on the
next, and each tap's single adder serves Q on one cycle and I on the next.
The accumulators and dump registers run on clocks gated by the strobe.

Power
-----

Each core supply pad pair feeds a core ring on TopMetal1 and TopMetal2.
Vertical TopMetal1 and horizontal TopMetal2 straps cover the core. Horizontal
Metal5 straps over every SRAM cross its vertical Metal4 supply pins and join
the TopMetal1 straps, and Metal1 rails follow the standard-cell rows. Signals
use Metal1 to Metal5. The chip has a seal ring and metal fill, and the
density rules are part of sign-off.

The static drop limit is 2% on each core rail at 1.25 times the peak
functional power, and 2% at the shift power of each shift phase. The
arithmetic is under `IR drop`_. The strap pitches will be set by the power
grid script, and its run record will give the measured drop.

Scan and test clocking
----------------------

Scan uses ``sg13g2_sdfrbpq_1`` flops in eight chains, two in each of four
groups, balanced to within 1%. The groups are the four clock stripes, so each
group's tree is compact and its chains run from the scan inputs in the north
to the scan outputs in the south. In ``test_mode`` each functional clock root
is switched to ``test_clk`` by its ``clock_mux`` (``u_clk_mux``,
``u_sample_clk_mux``, ``u_host_clk_mux``).

Shift is staggered, because four core supply pairs cannot carry every flop
switching on one edge. ``shift_phase`` is a two-bit counter on ``test_clk``
that counts while ``scan_en`` is high. With ``scan_en`` high, group g's gate
passes only the ``test_clk`` edges on which the phase equals g, so one stripe
shifts on each edge and each chain shifts at 12.5 MHz. With ``scan_en`` low
(capture) every gate passes every edge at 50 MHz. Sample-domain flops join
group 0 through ``u_sample_gate`` and host-domain flops group 3 through
``u_host_gate``. ``shift_phase`` has no synchronizer and is reset by the
``rst_n`` pad directly. Its output is used only in ``test_mode``, where every
reset comes straight from ``rst_n`` under the tester's control. A chain that
passes from one group's tree to another does so through a lockup latch
(``sg13g2_dllrq_1``). Functional clock gates take ``scan_en`` on their test
enable. The TAP is not scanned.

``scan_en`` drives 8,768 scan-enable pins, the four group-gate enables and
``shift_phase``, and it changes twice a pattern. The tester changes it in a
cycle without a ``test_clk`` pulse, with ``shift_phase`` at 0, and gives the
next edge two periods later (Tarboro-MEDLL ports, packets and registers,
Scan protocol). ``capture`` mode times its paths against that spacing with a
two-cycle multicycle, whose proof is the scan shift simulation's assertion
on every change.

In the RTL every core flop is clocked by group 0's gate output. The flow
assigns flops to groups 1 to 3 by location after placement. All four gates
pass every edge in functional mode, so the assignment does not change the
function.

Sizes and margins
-----------------

The figures below are derived from the kit data and the targets. Apart from
the fit cycle counts, which come from a run of the fit engine's unit
testbench, none of them is measured yet. Those that rest on estimates say
so, and each names the run that will give the measured figure.

Core side
~~~~~~~~~

The macro areas come from the LEF sizes:

=================== ======================== ============ =========
macro               size (um)                area (um2)   count
=================== ======================== ============ =========
1024x32             416.64 x 336.46          140,182.7    5
256x48              596.48 x 118.78          70,849.9     1
256x32              416.64 x 118.78          49,488.5     1
512x32              416.64 x 191.34          79,719.9     1
total                                        900,971.8    8
=================== ======================== ============ =========

With the cells estimated at 0.8 mm2 before the first synthesis, the core
holds 0.800 + 0.901 = 1.701 mm2 of cells and macros. At 53% utilization the
core is 1.701 / 0.53 = 3.209 mm2, which is sqrt(3.209) = 1,791.5 um a side.
Rounded up to whole sites (0.48 um) and rows (3.78 um), that is 3,733 sites
(1,791.84 um) by 474 rows (1,791.72 um). The floorplan script repeats this
sum on the synthesized netlist, so the first synthesis record will give the
measured cell area and the side that follows from it, before the outline is
frozen.

Pad ring and die
~~~~~~~~~~~~~~~~

Every pad cell is 80 um wide and 180 um deep, and a corner cell is 180 um
square (kit LEF). The pads per side are:

====== ======= ======== ===== ==============
side   signals supplies total pad row (um)
====== ======= ======== ===== ==============
south  18      4        22    1,760
west   8       4        12    960
east   18      4        22    1,760
north  8       4        12    960
====== ======= ======== ===== ==============

Outside the pad cells, the 70 um bond pads and the 70 um kept for the seal
ring take 140 um to the die edge. These two are the open flow's defaults for
this kit, which we keep. Inside them we leave 60 um between the pad cells and
the core edge for the core ring and the pad connections, an estimate that the
power grid run will confirm. The die side is then

1,791.84 + 2 x (140 + 180 + 60) = 2,551.84, rounded up to 2,552 um.

With 5 um of filler at least between pads, the 22-pad sides would need only
2 x (140 + 180) + 22 x 80 + 23 x 5 = 2,515 um, so the die is set by the core
and not by the pads. Each side has 2,552 - 2 x 320 = 1,912 um for its pads,
which are spread evenly. The south and east sides then have 6.6 um between
pads and the west and north sides 73.2 um. The floorplan run will give the
final die.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit ``8cb1477``, the last commit that changed
``rtl/``. The first full pass (routing, fill, the whole sign-off in all three
modes and the own checks) called for no further RTL change. Its misses lie in
the layout, the fill and the limits. From here on an RTL change needs a
reason from a report, a review or a failing test.

The floorplan sums the synthesized netlist with scan flops (897,212 um2 of
cells) and the SRAMs (900,972 um2). At 53% that gives the frozen outline:

========== ====================================== ================
outline    corners (um)                           size (um)
========== ====================================== ================
die        (0, 0) to (2605, 2605)                 2,605 x 2,605
core       (381.60, 381.78) to (2223.84, 2226.42) 1,842.24 x 1,844.64
========== ====================================== ================

The die is set by the core. The pads alone would need 2,515 um.

Since the freeze the floorplan stage no longer sizes the core from the cell
area. It takes this die and core as fixed settings (``DIE_SIDE``,
``CORE_WIDTH`` and ``CORE_HEIGHT`` in the Makefile), stops if the pads or
the core ring would not fit, and reports the starting utilization against
them (52.9% of cells and SRAMs). The specification holds the die to at most
6,786,025 um2, which is this 2,605 um square.

Planned size
~~~~~~~~~~~~

We planned about 33,000 cells at six channels. The first synthesis gave
58,287 cells at four channels (``make synth``, ``runs/first_synthesis.rst``),
so the planned size was corrected to about 58,300 at four channels, and the
specification's cell limit is twice that, 116,000. The cause is the fit
engine. It synthesizes to about 29,700 cells against the 12,500 planned, and
its correlator's 18 multipliers alone take about 10,700, a size the plan
fixes (``runs/fit_area.rst``). Each channel also came to about 3,800 cells
instead of 2,800.

SRAM read margin
~~~~~~~~~~~~~~~~

A read launches at the SRAM clock pin and is captured by the register at the
macro pins one cycle later, with no logic between. At the slow corner:

=================================== ======== ======= ======= =======
item (ns)                           1024x32  512x32  256x48  256x32
=================================== ======== ======= ======= =======
period                              10.00    10.00   10.00   10.00
setup uncertainty (3%)              -0.30    -0.30   -0.30   -0.30
clock to output (datasheet, slow)   7.32     6.45    5.32    5.19
with 5% OCV                         -7.69    -6.77   -5.59   -5.45
capture flop setup (scan flop)      -0.33    -0.33   -0.33   -0.33
margin without the clock lead       1.68     2.60    3.78    3.92
SRAM clock lead (0.2 to 0.3)        +0.20    +0.20   +0.20   +0.20
margin                              1.88     2.80    3.98    4.12
=================================== ======== ======= ======= =======

The flop setup is that of ``sg13g2_sdfrbpq_1`` at a small input slew. The
1024x32 read leaves about 1.9 ns for the wire to the register and the OCV on
the uncommon part of the clock. The SRAM input setup times in the slow
Liberty are negative, so the lead costs the write and address paths nothing
that matters. The placed timing record will give the measured read slack,
which rests on the kit's SRAM timing models.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The budget is 3.5 ns from the ``clk`` pad to any sink and 0.6 ns of skew over
all ``clk`` sinks. We split the insertion as follows, from slow-corner cell
delays. This is an estimate.

==================================================== =========
stage                                                ns
==================================================== =========
input pad (``sg13g2_IOPadIn``, light load)           0.2
trunk, about 1,500 um Manhattan from the pad to the  0.9
core centre, four buffers on wide wires
``u_clk_mux`` and a group gate                       0.5
group tree, four levels to about 2,100 sinks         1.3
total                                                2.9
margin                                               0.6
==================================================== =========

The skew budget has two parts. The flops of all four groups are held within
0.3 ns of one another, and the SRAM clock pins arrive up to 0.3 ns earlier
than their registers on purpose, so the spread over every sink stays within
0.6 ns. ``make clock-report`` measures both figures on the routed design with
extracted wires, with the SRAM clock pins counted as sinks. Insertion counts
from the pad's outside pin, where the board's clock arrives about 2 ns after
its edge at the slow corner, since the board's input model drives about 1.9 pF there.
On the release layout the insertion is 2.995 ns, the skew 0.595 ns and every
SRAM lead lies between 0.233 and 0.293 ns (``runs/handoff_closure.rst``).
The leads are set by a stage after routing that measures them on extracted
wires with the slow corner alone, because estimated and extracted leads
differed by up to 0.1 ns, and so did leads measured with both corners
loaded. The same stage holds the skew: the SRAM clock of ``u_ref_mem4``
arrives late on its branch and its registers follow it by the lead, so the
stage makes the clock buffers of the earliest sinks smaller until the spread
is back within the budget.

IR drop
~~~~~~~

Static drop is proportional to current. The limit of 2% at 1.25 times the
peak functional power therefore becomes 2% / 1.25 = 1.6% at the peak power
itself. That is the locked limit, checked with the activity of the
testbench's peak workload (``test=workload``, with all channels tracking at
the widest search and raw taps streaming). The design is flat, so inside the
chip the whole limit belongs to this level. The drops of the package and the
board add to the chip's, so the 2% is shared with them: the chip's grid keeps
0.5% and leaves 1.5% to the package and board (Tarboro-MEDLL integration,
Supplies). Each of the eight core supply pads joins the
core ring: the east and west ones through the grid generator's pad straps,
the north and south ones through 10 um straps that the grid stage draws on
TopMetal2 (VDD) and TopMetal1 (VSS), because a strap on either metal there
would otherwise cross the pad ring's rail of the other net.

Shift power is not spread over the core. Each shift phase clocks one vertical
stripe, so a quarter of the flops switch in a quarter of the area while the
other three stripes are quiet. An average over the four phases would put a
quarter of that current on every stripe and hide the drop of the stripe that
is shifting. The shift IR drop is therefore computed once per phase, with that
phase's activity from the shift simulation, and the worst phase is held to 2%.
``make shift-ir`` simulates a full scan load on the routed netlist, splits
the toggles by the phase in which they happen and runs the static drop
analysis once per phase and rail, fed only at the eight pads. The clocks are
taken out of the power analysis for this, since it would otherwise derive
each gated clock from its gate's enable, which is high in the phase before
the group's own edge. The check runs at the typical corner, as sign-off's
drop does, and at the slow corner against 1.08 V. On the release layout the
drop is 0.21% or less in every phase at both (``runs/handoff_closure.rst``). The static figure does not depend much on the
staggering. Its purpose is the peak current of one edge, which this script
does not measure.

Accumulator width
~~~~~~~~~~~~~~~~~

Each sample adds at most 12 to an accumulator (3 x (2 + 2), the largest
sample magnitude times the largest possible ``abs(cos) + abs(sin)``), and an
epoch has at most 43,008 samples. The largest sum is 12 x 43,008 = 516,096,
below 2^19 = 524,288, so a 20-bit signed accumulator never overflows. The real
bound is tighter, because ``abs(cos) + abs(sin)`` is exactly 3 in every octant,
which gives 9 x 43,008 = 387,072.

Fit cycles
~~~~~~~~~~

A fit costs 2 passes x 3 paths x (2W + 1 + overhead) + solves. Before the RTL
we estimated a per-path overhead of 14 cycles and 450 cycles of solves, which
gives 6 x (513 + 14) + 450 = 3,612 cycles at W = 256 and set the design target
of 4,000. A run of the fit engine's unit testbench (RTL in the simulator, six
channels, the ring grant withheld on a quarter of the cycles) measured the
parts at W = 256 as follows.

============================================================ ======== =======
part                                                         cycles   count
============================================================ ======== =======
load (9 ring words and their tap writes, 10 state words)     23       1
fresh solve (right-hand side 60, substitution 146)           206      1
residual                                                     44       6
block scaling                                                20       6
scan (513 candidates and 10 of pipeline)                     523      6
winner read and two divisions                                41       6
final solve (Gram matrix 143, factor 74, substitution 146)   363      1
direct path (one path a cycle), loops and commit             29       1
============================================================ ======== =======

So the per-path overhead is 10 + 44 + 20 + 41 = 115 cycles and the rest 621:

6 x (513 + 115) + 621 = 3,768 + 621 = 4,389 cycles,

and 4,180 for a channel in its initial state, which skips the fresh solve. The
state store adds 13 cycles after the commit. This meets the limit of 5,000
cycles but misses the design target of 4,000, mainly because each of the 28
divisions of a fit takes 18 cycles and the solves share one multiplier. At W =
16 a fit takes about 6 x (33 + 115) + 621 = 1,509 cycles. The chip-level
testbench will print the measured figure as ``FIGURE fit_cycles N``
(``test=workload``).

Dump to update
~~~~~~~~~~~~~~

The worst case is every channel dumping on the same sample, which sample sync
makes possible in test epochs. The first dump event comes about 13 cycles
after the epoch end (three cycles to the dump registers, nine words and one to
post the event), and the others follow nine cycles apart, long before their
fits start. The fits then run back to back, each holding the engine for 4,389
+ 13 = 4,402 cycles with its store. For seven channels the last command is
written after about

13 + 6 x 4,402 + 4,389 = 30,814 cycles,

against the limit of 32,000, which leaves about 1,190 cycles (4%). For seven
channels a fit and its store may take at most (32,000 - 13) / 7 = 4,569
cycles. For six channels the same sum gives 26,412 cycles. The same unit
testbench run measured 24,404 cycles from the last dump event to its command
with six channels dumping nine cycles apart. A separate run with the package
set to seven channels measured 28,352 cycles. The ``FIT`` packet's
dump-to-update field starts at the dump event, so it reads up to about 13 + 9
x (``NUM_CHANNELS`` - 1) cycles less than this sum. Either bound is far below
the shortest epoch (16,384 samples, 40,000 cycles), so the command reaches the
channel before its next dump and ``fits_missed`` stays 0 while no channel
is configured again. The chip-level
testbench will print the measured figure as ``FIGURE dump_update_cycles N``.

The ring holds 28 slots, four epochs of seven channels. The fit engine reads a
slot within 32,000 cycles of the dump, and a slot is written again only four
epochs (at least 160,000 cycles) later.

Outbound FIFO
~~~~~~~~~~~~~

A fit packet is 40 bytes (10 words) and a raw-tap packet 56 bytes (14 words).
Seven channels with raw taps produce 7 x 96 = 672 bytes an epoch, which is
0.67 MB/s against the link's 50 MB/s. The 512-word FIFO holds 2,048 bytes,
so the host can stall for about three epochs before raw-tap packets are
dropped.

Scan chains
~~~~~~~~~~~

The planned count is about 8,200 flops, so a chain holds about 8,200 / 8 =
1,025 flops. Each chain shifts on one edge in four, so loading a pattern takes
about 4 x 1,025 = 4,100 ``test_clk`` cycles (82 us at 50 MHz). The scan
stitching run will give the real chain lengths.

Hold cells
~~~~~~~~~~

Hold buffers must stay under 8% of the cell area, which is 0.08 x 0.8 mm2 =
64,000 um2 on the estimated area. The SRAM inputs get a line of their own.
Their address and control pins need 0.8 to 0.9 ns of hold at the slow corner
(kit Liberty), of which the clock lead covers 0.2 to 0.3 ns and the launching
flop a little. We budget two ``sg13g2_dlygate4sd1_1`` (14.5 um2 each) on each
timed SRAM input.

The timed SRAM inputs are the address, data and three enables of the
functional port and of the BIST port, plus ``A_BIST_EN``: 91 on each 1024x32
(455 for five), 119 on the 256x48, 87 on the 256x32 and 89 on the 512x32,
750 in all. ``A_BM`` and ``A_DLY`` are tied off.

That is 750 x 2 x 14.5 = 21,800 um2, or 34% of the budget, which leaves
about 42,000 um2 for the other functional and shift-mode hold fixes. Shift
hold must be met in every group, at the slow and the fast corner. On the
release layout ``make hold-area`` measures 1.25% of the cell area in hold
cells (0.68% into SRAM pins), and ``make shift-hold`` +0.303 ns (slow) and
+0.091 ns (fast) in the worst group, both in the host group.

Verification
------------

A bit-exact Python model comes before the RTL, with its unit tests in
``model/test_channel.py`` and ``model/test_fit.py``. The self-checking
top-level testbench is written from this specification and the interface
specification and checks the RTL and the netlists against the model. Its runs
are selected with ``test=NAME``: ``workload`` (every channel at the widest
search with raw taps, which measures the bench figures and gives the activity
for power), ``multipath``, ``sync_and_flip``, ``reconfigure``, one run for each
functional domain's reset alone (``reset_core``, ``reset_host``,
``reset_sample``), each followed by an access in the first cycle after it,
``malformed``, ``host_stall``, ``refusals``, ``sample_gap`` and ``bist``,
which also resets the TAP alone in the middle of a shift and reads IDCODE
right after. ``bist`` also sends a packet in shift mode and takes a dump in
capture mode with ``sample_clk`` stopped, so that a group gate or a clock
mux select stuck in the wrong state is seen at the pins, and it times the
answer to a STATUS request made during a BIST run. In ``refusals`` a
reference load sent while a fit runs, with
every channel already disabled, must be refused, and the next fit on the
model's signal shows that only the load sent after the fit was written.
That all five reference lanes take each entry in one cycle is not visible at
the pins. An assertion bound into ``medll_core`` checks every write on the
bench runs that load the table (``make check-ref-lanes``, in CI), since
sign-off's bench may not reach inside the design, and it is seen to fail on
writes that reach one lane a cycle late. ``refusals`` also fits a near tie
that the low bits of one correlator product decide (``model.cases``). A
stuck bit planted in the state memory (``tests/faults``) must make the
``bist`` run fail, which sign-off's faults check confirms.

The sign-off command checks equivalence, the crossings, timing in all three
modes, the electrical rules, the power grid, DRC and LVS. The project's own
scripts cover the scan shift simulation, the BIST simulation on the final
netlist, a four-state reset simulation, clock insertion and skew, hold-cell
area, shift IR drop per phase and the floorplan rules.

Six-channel derivative
----------------------

Release 1.0 has four channels, so a receiver that tracks twelve satellites
needs three chips. The derivative ``medll6`` has six, so two chips serve. It
is the frozen RTL with ``NUM_CHANNELS`` set to 6 by the build (``make
CHIP=medll6``), in an outline of its own. Its top, pads, pinout, SRAMs,
clocks, modes, ports, board loads and constraints are those of release 1.0.
No constraint names a channel, so the same SDC files serve both parts.

Outline
~~~~~~~

The floorplan stage sums the six-channel netlist with scan flops (1,073,457
um2 of cells) and the SRAMs (900,972 um2), 1.974 mm2 in all. At 53% the core
needs 3.725 mm2, 1,930 um a side. The pad ring keeps release 1.0's margins
so the die follows from the core:

========== ====================================== ================
outline    corners (um)                           size (um)
========== ====================================== ================
die        (0, 0) to (2700, 2700)                 2,700 x 2,700
core       (381.60, 381.78) to (2318.40, 2317.14) 1,936.80 x 1,935.36
========== ====================================== ================

The core is 4,035 sites by 512 rows, and the starting utilization is 52.7%,
since the die is held to 2,700 um. With the margins of the frozen pad ring
(381.6 um west, 381.78 um south, 381.16 um east and 378.58 um north), the
floorplan stage reports that the core alone needs a die of 2,697 um and the
pads 2,515 um. The specification allows a die of at most 2,700 um
square (7,290,000 um2), which this outline meets exactly. The pads keep their
order on each side and are spread evenly over the longer rows, so none
changes side.

Placement along the data flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs are placed by the same script as in release 1.0, which places them
from the core's edges, so they keep their rows: the four reference lanes
along the north edge, the band for the fit engine 420 um tall below them,
the middle row with ``u_dump_mem`` in the west, ``u_ref_mem4`` in the centre
and ``u_state_mem`` east of it, and ``u_out_mem`` on the east edge in the
south half.

In release 1.0 every standard cell was placed freely, and several units
landed far from the pads and SRAMs that they serve (`Floorplan and
clocking`_). The derivative gives global placement five regions, drawn by
``flow/regions.tcl`` from the positions of the pads and SRAMs that it finds
by name:

================= ================================================ =====================================
region            area                                             cells
================= ================================================ =====================================
``fit_band``      the band between the north row and the middle    the fit engine, the wrappers and BIST
                  row, full core width, less the SRAM halos        collars of ``u_ref_mem0..4`` and
                                                                   ``u_state_mem`` (33,838 cells)
``sample_port``   a 120 um strip on the west edge, from the        the sample port (403)
                  ``sample_clk`` pad to the ``sample_q[1]`` pad
``test_access``   an 80 um strip on the south edge, from the       the TAP controller and the shift
                  ``tck`` pad to the ``trst_n`` pad                phase counter (306)
``host``          a 120 um strip on the east edge, from the        the host receiver (463)
                  ``host_clk`` pad to below ``u_out_mem``'s halo
``host_tx``       the same strip from above ``u_out_mem``'s halo   the host transmitter (746)
                  to the halo of ``u_state_mem``, below the band
================= ================================================ =====================================

The regions script stops if two regions overlap, or if a region reaches into
an SRAM or its halo.

The fit band holds 437,000 um2 of cells at the start, 60% of its area. The
sample port's strip ends at the ``sample_q[1]`` pad, because ``u_dump_mem``
and its halo lie beside the ``sample_sync`` and ``sample_rst_n`` pads. Those
two inputs go to a synchronizer and a reset synchronizer, whose paths are
short of nothing at 24.4 ns. The
regions steer global placement only. The stage removes them before it writes
its database, so that repair buffers, the clock tree and hold cells may be
placed beside any unit, and legalization moves cells only locally. The six
channels are not given regions. They read samples from the west and write
their dumps into ``u_dump_mem`` in the west end of the middle row, and
placement puts them in the south half between the sample port and the
outbound FIFO. ``make floorplan-check`` reports where every unit landed and
``make units-picture CHIP=medll6`` draws it.

On the derivative's release layout ``make floorplan-check CHIP=medll6``
reports these centroids of the placed cells (um from the die origin):

=============== ====== ============ =========================================
unit            cells  centroid     note
=============== ====== ============ =========================================
fit engine      30,063 (1312, 1785) in the band, 196 to 621 um from the north
                                    row's pin edges
sample port     399    (444, 963)   in its strip beside the sample pads
TAP             281    (1183, 424)  in its strip beside the TAP pads
host rx, tx     447,   (2256, 649), in their strips beside the host pads
                707    (2256, 1236)
dump writer     680    (861, 1061)  381 um from ``u_dump_mem``'s pin edge
packet builder  3,345  (1404, 1185) between the dump ring and the FIFO
channels 0 to 5 3,648  x 1047 to    in the south half, west of the FIFO
                to     1621, y 815
                3,679  to 1091
=============== ====== ============ =========================================

The regions were judged at placement against a free placement of the same
netlist (``runs/derivative.rst``, "Unit regions"). With the regions the
total wire length at global route was 4.4% longer and 16% more gcell edges
were over their adjusted capacity, all with free tracks, but the worst setup
slack on global-route wires was +0.98 ns against +0.15 ns.

Clock tree
~~~~~~~~~~

The trunk, the root, the group gates and the tree builder's settings are
those of release 1.0. The SRAM clocks differ. In release 1.0 each SRAM's
clock gate hung on the nearest leaf of its group tree, and where that leaf
was late, buffers were put in front of the SRAM's read registers to keep the
lead of 0.2 to 0.3 ns, which pushed those registers later still. That set the
skew to 0.595 ns against 0.6 ns.

The stripe edges can also cut through an SRAM's read registers (five of the
eight in the six-channel placement), so a lead was measured against
registers on two group trees, and the buffers that gave it pushed some of
them later than any other sink. In the
derivative the scan stitching puts every SRAM's read registers (272 in all)
on the group of the SRAM's clock gate, which the RTL fixes, so the gate and
its registers hang on one tree. The lead is then set as in release 1.0: the
tree and routing stages move each lead into 0.2 to 0.3 ns a buffer at a
time, in front of the registers for a short lead and of the SRAM for a long
one, and the stage after routing measures the leads on extracted wires and
trims them again.

We also tried feeding every SRAM's clock gate from an earlier net of its
group's tree, joined through a buffer and repeaters every 250 um
(``SRAM_CLOCK_BRANCH=early``). A repeater stage took 0.15 to 0.27 ns on
estimated wires, so a join from far up the tree reached an SRAM 600 um or
more away no earlier than the tree's own leaves, and a join at a group's
root, which the group's clock gate drives, slowed that whole group by about
0.3 ns. Only ``u_dump_mem`` found a useful tap, and the skew came out at
0.763 ns against 0.519 ns from the leaves (``runs/derivative.rst``, "SRAM
clocks"). The derivative therefore takes its SRAM clocks from the leaves.

The skew over all ``clk`` sinks is the registers' spread plus whatever the
leads add below the earliest register. The budget is 0.3 ns of spread and
0.2 to 0.3 ns of lead. ``make clock-report CHIP=medll6`` prints the
latencies of each group, the lead of each SRAM and the skew, and fails on
any lead outside 0.2 to 0.3 ns or a skew over 0.6 ns. It reads the SRAM
clock pins' arrival on the rising edge of the core clock, so an SRAM clocked
on the wrong edge stops it.

Power
~~~~~

The grid script is the same, and its straps follow the core's size. Release
1.0 drew 49.03 mW in the bench's peak workload (sign-off's power, typical
corner) with a drop of 0.185%. The channels are 26% of the cells at four
channels and 34% at six. If power follows the cell count, the derivative
draws about 49 x 67,475 / 58,287 = 57 mW. In the workload every channel
dumps on the same sample, and the fit engine is busy for 66% of each test
epoch at six channels against 44% at four, so if power follows the activity
it may draw up to 49 x 1.5 = 74 mW. The drop on a grid of the same pitch is
then 0.21% to 0.28%. The locked limit is 1.6% at peak power. The chip's own
share of the 2% (`IR drop`_) is 0.5% at 1.25 times the peak, 0.4% at the
peak, which leaves a margin of 1.4 to 1.9 times. The core current is 47 to
62 mA at 1.2 V. It enters through the four VDD pads and returns through the
four VSS pads, so each carries 12 to 16 mA, and up to 21 mA at 1.25 times
the peak and 1.08 V. The whole sign-off gives the measured power and drop at
the six-channel peak.

Scan chains and shift power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The six-channel netlist has 11,166 registers, of which 11,090 are scan
flops. The chains are stitched as in release 1.0: eight chains in four
groups by location, balanced within 1%. The placed trial gave chains of
1,386 and 1,387 flops (a spread of 0.07%), so loading a pattern takes about
4 x 1,387 = 5,550 ``test_clk`` cycles (111 us at 50 MHz). The channels'
gated accumulators are wide units that must stay in one group, and at six
channels those west of the first stripe edge held 188 flops more than group
0 takes. The stitching script now gives such a unit to the nearest group
with room.

A shift phase clocks about a quarter of the flops, 2,773 against 2,192 in
release 1.0, which is 1.27 times as many. Release 1.0's worst phase dropped
0.206% (typical) and 0.209% (slow), so the derivative is expected at about
0.27%, against the limit of 2% and the chip's share of 0.5%. Each phase's
toggles are averaged over that phase's own cycles, not over the whole load,
and the shift simulation loads random data. ``make shift-ir CHIP=medll6``
gives the drop of each phase at the typical and slow corners. As in release
1.0, the charge of one shift edge is not analysed.

Each chain stays inside one group, apart from the sample flops that start
group 0's chains and the host flops that end group 3's, which shift on the
same phase as their group. The scan shift simulation on the routed netlist
shifts a pattern through every chain.

Timing
~~~~~~

The SRAM read margins of `SRAM read margin`_ hold, since the capture
registers sit at the macro pins. Other paths grow with the channel count:
the dump writer selects among six channels' dumps, the fit engine writes
commands to six channels, and ``sample_strobe`` reaches 108 accumulator
clock gates. The core is 95 um wider and 91 um taller. The trunk from the
``clk`` pad to the root grows by about 90 um and the tree reaches about
90 um farther, each worth about 0.05 ns at the trunk's rate. From release
1.0's insertion of 2.995 ns that gives about 3.1 ns, or 3.4 ns if the tree
builder adds a level, against 3.5 ns. The hold and setup repairs run at the
slow and fast corners in all three modes as in release 1.0. The routed
slack of each mode and corner, and the insertion, are measured by sign-off
and ``make clock-report CHIP=medll6``.

Bench figures
~~~~~~~~~~~~~

The bench's sustained workload (``test=workload``) enables every channel at
the widest search with raw taps, and all channels dump on the same sample.
The fit engine's unit testbench measured 24,404 cycles from the last dump to
its command for six channels, and the sum of `Dump to update`_ gives 26,412,
against 32,000. The longest fit measured is 4,389 cycles against 5,000. When
six channels dump at once, the dump writer holds the ring for about 45
cycles while the first fit loads, which can lengthen that fit to about
4,434 cycles and the sum to about 26,457. No fit is missed as long as an
epoch lasts longer than one round of fits, 26,425 cycles with the last
store. Test epochs last 40,000 cycles. A tracking epoch ends at the code's
rollover, 40,960 samples or 100,000 cycles at the nominal code rate, and
would fall below 26,425 cycles only at almost four times the nominal rate,
far outside any loop's range. The bench at six channels prints the measured figures, which
the README gives with the run.

Functional ECO 1 of the derivative
----------------------------------

Releases 1.0 and 1.1 capture the same IDCODE, 0x14D11001, so a test program
or a board's JTAG chain cannot tell which part it holds, although the scan
chains, the pattern load, the die and the pad positions differ. A host can
tell them apart only by configuring channel 4 or 5 and reading the malformed
count. Release 1.2 changes the derivative only, as a functional ECO on
release 1.1's routed database:

- its IDCODE becomes 0x14D16001, with the part number 0x4D16 in bits 27:12;
  the version (bits 31:28), the manufacturer field (bits 11:1), bit 0 and
  the instruction codes stay;
- byte 9 of ``STATUS`` gives the channel count, 6. Release 1.0 sends 0
  there, and the interface defines 0 as the four-channel part.

No flop is added, so the scan chains, the clock trees, the pads and the
outline stay as they are. The RTL stays frozen. The change is a patch under
``eco/medll6_eco1/`` that make applies to a copy of the derivative's sources
in ``build/medll6_eco1/src``, one for the RTL (package and packet builder)
and one for the bench. ``make signoff CHIP=medll6_eco1`` rebuilds release
1.1's routed database, synthesizes the patched copy, runs the ECO stage on
that database and signs the result off with ``signoff/medll6_eco1.toml``.

Changed registers
~~~~~~~~~~~~~~~~~

Compared with release 1.1's netlist, the patch changes the next state of five
registers and no other:

=================================== ========== ========== =====================================
register                            before     after      when
=================================== ========== ========== =====================================
``u_tap_controller.data_shift[12]`` 1          0          Capture-DR with IDCODE selected
``u_tap_controller.data_shift[13]`` 0          1          the same
``u_tap_controller.data_shift[14]`` 0          1          the same
``u_packet_builder.stage_byte[1]``  0          1          the generator emits payload byte 9 of
                                                          a ``STATUS`` (``byte_index`` 12)
``u_packet_builder.stage_byte[2]``  0          1          the same
=================================== ========== ========== =====================================

The check byte is computed from ``stage_byte`` in the stage after it, so it
follows without a change of its own logic.

Synthesis of the patched copy does not keep the rest of the netlist. The
units keep their borders, but the patched netlist differs from release 1.1's
in most units, by 167 cells in the fit engine alone, and within the packet
builder the byte multiplexer is built anew. The fan-in cones of the five
registers in the patched synthesis hold 272 cells (182 and 169 for the two
``stage_byte`` bits, which share most of the multiplexer, and 16 to 18 for
each TAP bit). A structural match of those cones against release 1.1's
netlist, from the registers and ports inwards, finds 27 of the 272 gates.
Copying the cones would add about 245 cells to a routed block and leave as
many dead ones to remove. The ECO therefore keeps each register's present
input and corrects it only where the new function differs:

- ``data_shift[13]`` and ``[14]`` take their old input OR ``capture_id``, and
  ``data_shift[12]`` takes its old input AND NOT ``capture_id``, where
  ``capture_id`` is the TAP in Capture-DR (``state`` 3) with IDCODE selected
  (``instruction`` 1);
- ``stage_byte[1]`` and ``[2]`` take their old input OR ``status_count``,
  where ``status_count`` is ``kind`` STATUS (1), ``byte_index`` 12 and no
  flush (``host_in_reset`` and ``datapath_hold`` low).

The decode rests on the RTL's own encodings: the TAP's state enumeration
puts Capture-DR at 3 (it follows the order Test-Logic-Reset, Run-Test/Idle,
Select-DR-Scan, Capture-DR, and is not the example assignment of IEEE
1149.1), ``kind`` is 1 for ``STATUS`` and is loaded only when a packet
starts, and ``stage_byte`` takes the byte that ``byte_index`` selects in the
same cycle, on every cycle without a flush, whether or not the generator
emits. Frame byte 12 is therefore payload byte 9 (three header bytes come
first), and at idle ``byte_index`` is 0. A ``STATUS`` packet never waits
for tap data, and no packet ends at byte 12.

Whenever a term is true, the old input is the old constant (1 for bit 12 and
0 for the others), since neither the capture nor the payload byte depends on
anything else then. The corrected input therefore equals the patched RTL's
next state in every state. When a flush holds ``stage_byte``, the old input
is the register's own output, so the term must be blocked by the flush.

Each term is decoded from register outputs that the database already has:
``state[3:0]`` and ``instruction[3:0]`` in the TAP, ``kind[1:0]`` and
``byte_index[5:0]`` in the packet builder, ``u_host_reset_level``'s second
stage and ``u_bist_controller.datapath_hold``. The flop of
``instruction[0]`` resets to 1, and synthesis built it from a reset-to-0 flop
that holds the complement, so its output enters the decode as is where the
others enter inverted. Every other flop named here, ``data_shift[12]``
included, resets to 0 and holds its true value. The 12 logic cells are:

======== ========================================== ==========================
unit     cells                                      function
======== ========================================== ==========================
TAP      ``sg13g2_nor4_1``, ``sg13g2_nor2_1``,      ``capture_id``
         ``sg13g2_and4_1``
TAP      two ``sg13g2_or2_1``, one                  ``data_shift[13]``,
         ``sg13g2_nor2b_1``                         ``[14]`` and ``[12]``
packet   ``sg13g2_nor4_1``, ``sg13g2_nor3_1``,      ``status_count``
builder  ``sg13g2_and4_1``, ``sg13g2_and2_1``
packet   two ``sg13g2_or2_1``                       ``stage_byte[1]``, ``[2]``
builder
======== ========================================== ==========================

The Liberty limits every output to 8 loads. ``state[1]``, ``byte_index[1]``
and ``byte_index[5]`` drive 8 already and drive no buffer with room, so each
lends its value through a new ``sg13g2_buf_1`` that also takes over one of
its loads: for the two ``byte_index`` bits the scan input of the next flop
in the chain, since shift paths have the most room, and for ``state[1]`` a
gate of the TAP's next-state logic. That makes 15 new cells.

The equivalence checks of sign-off prove the corrected netlist against the
synthesized patched copy (equiv) and against the patched RTL (rtl). Since
synthesis draws every unit's cells anew after any edit, the synthesized
netlist of the ECO takes ``tap_controller`` and ``packet_builder`` from a
synthesis of the patched copy and every other unit from a synthesis of the
derivative's own sources, which make holds equal to the derivative's
netlist. Against a whole synthesis of the patched copy, equiv could not
decide 42 of the fit engine's accumulator bits (``runs/medll6_eco1.rst``).

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

Every existing cell stays where it is. Each new cell starts at the centroid
of the cells that it drives and is driven by, and detailed placement, with
every existing cell locked, moves it to the nearest free sites.

On release 1.1's layout the TAP's ``state`` and ``instruction`` registers
lie within 1,134 to 1,196 um by 389 to 416 um, in the test-access strip on
the south edge, and ``data_shift[12]`` to ``[14]`` within 1,165 to 1,200 um
by 420 to 435 um, so the TAP's new cells sit within about 60 um of every pin
that they touch. In the packet builder ``kind`` and ``byte_index`` lie
within 1,443 to 1,526 um by 1,156 to 1,179 um, ``stage_byte[1]`` and ``[2]``
at (1,605, 937) and (1,613, 915), ``u_host_reset_level``'s flop at (1,596,
915) and ``datapath_hold`` at (1,579, 1,338). The decode of ``status_count``
therefore sits near ``kind`` and ``byte_index``. Measured as Manhattan
distance from the middle of that group, the term runs about 350 um to
``stage_byte[1]`` and 380 um to ``[2]``, and the host reset level and
``datapath_hold`` each gain a branch of 210 to 360 um, so the packet builder
side adds up to about 1,000 um of wire. The slow corner's Liberty limits
``sg13g2_and2_1`` to 0.3 pF, about 1.5 mm of Metal2 and Metal3 at some
0.2 fF/um, so the term's net is well within it, and the ECO stage checks
the routed result. The ECO's record gives the routed places.

Nets whose pins change are routed again: the five old inputs, which now end
at a correction cell; the 15 outputs of the new cells; and the 18 register
outputs that gain a load or lose one to a buffer (``state``,
``instruction``, ``kind``, ``byte_index``, the host reset level and
``datapath_hold``). That is 38 nets. The router keeps every other wire where
it can, but it may move wires of neighbouring nets to clear a spacing or an
access point. Sign-off's ``nets_rerouted`` counts those too. Trials of the
ECO stage on a copy of release 1.1's database moved 5 and 7 such
neighbours, so the goal allows 17 (55 in all).
A neighbour moved this way keeps its pins, so the clock tree's cells, places
and sinks, which ``[frozen]`` keeps, stay as they are even if a clock wire
moves.

The fill cells are taken out for placement and placed again by the same
command as in release 1.1. Only the gaps that the new cells take change, but
a fill cell that starts on another site gets another name.

Timing risk
~~~~~~~~~~~

The TAP runs at 10 MHz. On release 1.1's database, with sign-off's extracted
parasitics and the constraints' 5% derate, ``data_shift[12]`` to ``[14]`` have
94.4 ns of setup slack and 0.11 to 0.14 ns of hold slack at the fast corner.
A correction cell adds delay to every path into them, so hold only grows.

``stage_byte[1]`` and ``[2]`` end the byte generator, the longest paths in
the packet builder. In a timing session of the flow on the same database
(func mode alone, sign-off's extracted parasitics and the constraints'
derate) they had 2.85 and 2.38 ns of setup slack at the slow corner and
0.30 ns of hold at the fast corner. The OR cell adds about 0.2 to 0.3 ns at
the slow corner, and the new path through ``status_count`` has three cells
and about 350 um of wire, which is shorter than the byte multiplexer, so
about 2 ns should be left. The ECO stage times all three modes at both
corners on extracted wires after routing, and stops on a setup or hold miss
at any of the eight ``stage_byte`` bits or the five changed registers, and
on a slew, capacitance or fanout violation on any of the 38 nets.
Sign-off gives the figures that count.

Capture mode sees the new paths too, at 50 MHz. The chains keep their order,
but two scan inputs now come through a buffer, and the outputs of ``kind``,
``byte_index``, ``u_host_reset_level`` and ``datapath_hold`` are scan flops'
outputs that also feed the next flop's scan input, so their new branches
change shift paths as well. A buffer in a shift path only adds to its hold.
``make shift-hold`` measures shift hold per group again, and the scan shift
simulation shifts through every chain of the routed netlist.

Checks of the ECO
~~~~~~~~~~~~~~~~~

``signoff/medll6_eco1.toml`` includes the derivative's locked limits
(``signoff/medll6.limits.toml``), so the limits are the same, and it adds
the ECO's own goals and its ``[frozen]`` table. ``make signoff
CHIP=medll6_eco1`` runs the whole sign-off and then the own checks on the
ECO's layout: ``make clock-report``, ``make hold-area``, ``make
shift-hold``, ``make shift-ir`` and the BIST, four-state and scan shift
simulations on the routed netlist. The BIST simulation reads IDCODE too and
gets the same patch as the bench. The floorplan check belongs to placement,
which the ECO does not redo. ``make views CHIP=medll6_eco1`` builds release
1.2's hand-off views from the ECO's layout (GDS with its fill drawn again,
LEF, Liberty, netlist, SPEF, SDC), and ``make reports CHIP=medll6_eco1``
its hand-off reports.

The patched bench expects 0x14D16001 wherever the bench reads IDCODE (three
times in the BIST run) and a channel count of 6 in every ``STATUS`` it
receives. The unpatched bench still expects release 1.0's values. Two faults
of the ECO's sign-off configuration each join one input of a correction cell
of the routed netlist to its other input, so that exactly one bit of the ECO
is lost: IDCODE bit 13 (0x14D14001) in one and bit 1 of byte 9 (4) in the
other. The top-level bench on the final netlist must fail on each, in the
BIST run and in the malformed-packet run, which reads ``STATUS``
(``make check-netlist-bench``, the short form of sign-off's gatesim, which
runs every run from four starts and would take a fault some hours). The ``[frozen]`` table starts from release 1.1's routed database
and keeps ports, pins, pin order, outline, placement and the clock tree.
Its goals on ``cells_added``, ``cells_removed``, ``cells_moved`` and
``nets_rerouted`` follow from the counts above.

Revision B of the six-channel part
----------------------------------

Releases 1.1 and 1.2 pass sign-off with little to spare: +0.028 ns of setup
and +0.021 ns of func hold, timed with the platform's copy of the
standard-cell Liberty. The kit's current copy, which the flow reads and
which changes the tables of 80 of 84 cells, puts the same routed chip at
-0.268 ns of setup on sign-off's parasitics (``runs/derivative.rst``,
"Setup from global route to sign-off"). The flow did not see it, for three
reasons that the records show. Its wire model prices Metal1 at 1e-10 pF/um,
so repairs worked on wires that were too light, and one sequencer output
(``u_sequencer.delay_q[9]``) drove 814 um of Metal1 estimated at 81 fF and
extracted at 209 fF. The fit engine's 30,000 cells were spread over a band
1,900 um wide and about 380 um high under the reference SRAMs, and its worst
paths ran from the sequencer across that band into the multiplier. And the
flow's two-corner timing session read -0.263 ns of func hold at
``u_ref_mem4``'s data input 26 where sign-off read +0.021 ns, so its hold
repair acted on figures that were not sign-off's. No release has spare
cells, so no later change can be metal-only.

Revision B (``medll6b``, release 1.3) lays the six-channel part out again
from the same sources to fix these. Releases 1.0, 1.1 and 1.2 stay as they
are and must still build from make with their checksums.

Sources
~~~~~~~

The sources are the frozen RTL with the derivative's package, functional
ECO 1's patch (IDCODE part number 0x4D16, channel count in ``STATUS`` byte 9)
and one more patch, ``revision/medll6b/rtl.patch``, which sets the IDCODE's
version field (bits 31:28) to 2. The new layout stitches the scan chains
again, so a tester must be able to tell which pattern set the part needs:

========== ============ ================================================
release    IDCODE       scan chains
========== ============ ================================================
1.0        0x14D11001   four-channel layout
1.1        0x14D11001   six-channel layout
1.2        0x14D16001   release 1.1's chains
1.3        0x24D16001   revision B's chains
========== ============ ================================================

``STATUS`` byte 9 stays 6. Releases 1.2 and 1.3 differ only in the version,
which some test programs mask, so the interface requires a tester to compare
all 32 bits before it loads patterns (interface specification, "Test access
port"). The bench is locked, so its change (the expected
IDCODE, in the top-level bench and the BIST check on the netlist) is a patch
too, ``revision/medll6b/tb.patch``, applied after ECO 1's. ``make
CHIP=medll6b`` applies both pairs of patches to a copy of the sources in
``build/medll6b/src``, which synthesis, the own checks and
``signoff/medll6b.toml`` read. No other RTL change is planned. One would
need a reason from a report, a patch of its own, a review row and the
bench's figures kept (at most 5,000 fit cycles, at most 32,000 cycles from
dump to update, no fit missed).

Wire model
~~~~~~~~~~

The flow's layer resistances and capacitances are fitted to sign-off's
extraction of a routed database that make builds: the six-channel part of
release 1.1, rebuilt. For every net with enough wire, the routed length on
each layer is taken from the DEF and its total capacitance and resistance
from sign-off's SPEF, and a least-squares fit with non-negative values gives
each layer's capacitance and resistance per um, Metal1 on its own.
Sign-off's slow corner reads the nominal capacitance times 1.12 and the fast
corner times 0.88, so the flow takes the fitted values with the same
factors at each corner. The placement estimate's averages for signal and
clock nets follow from the fitted layers, weighted by how much of the
routed wire each layer holds and by the ratio of routed length to the
estimate's. The generated model, the fit and its residuals are committed
with the fitting script. A stage of revision B reads the model after the
platform's settings, and the released parts keep the platform's.

The acceptance test is on revision B's own layout: the func setup figure at
global route with the model must lie within 0.10 ns of sign-off's on the
routed chip, on the same endpoint or with the difference explained. Both
figures are taken with sign-off's Liberty, since the kit's copy alone moves
setup by more than 0.10 ns, and the worst path between registers is compared
as well as the worst path overall. Before any layout, the model is checked
on release 1.0's routed chip, which the fit does not see, net by net and on
its setup figure. Every idea is then judged at global route on that figure.

Timing sessions
~~~~~~~~~~~~~~~

The flow's stages load the slow and fast corners in one session to repair
setup and hold together, and sign-off times one mode and corner a session.
The cause of the -0.263 ns is found on release 1.1's rebuilt layout and the
session mended for revision B, so that it agrees with sign-off corner by
corner within 20 ps on the worst hold and setup path of each mode when both
read the same Liberty and parasitics. The mended session is switched on for
revision B only.

Floorplan
~~~~~~~~~

The die, the pad ring, the pin order and the core stay release 1.1's (2,700
um die, 1,936.80 x 1,935.36 um core), so the board does not change. The
north row of reference SRAMs stays. The middle row (``u_dump_mem`` west,
``u_ref_mem4`` in the centre facing north, ``u_state_mem`` east of it
facing north) moves 260 um south, so the band between the rows is 680 um
tall instead of 420. The fit engine is placed in a block 1,150 um wide and
640 um tall in the middle of the band, instead of the band's whole width:

============================== ================== ==================
fit engine region              release 1.1        revision B
============================== ================== ==================
size (um)                      1,937 x 380        1,150 x 640
area (um2)                     736,000            736,000
longest path inside (um)       2,317              1,790
============================== ================== ==================

No register-to-register path inside the fit engine can then span more than
the block's half perimeter, against the band's 2,317 um. The SRAM wrappers
and BIST collars are no longer part of the fit engine's region and are left
to sit at their SRAMs' pins. The band's east end becomes a region for the
packet parser and builder, between the fit engine's results and the host
pads. A first placement of the block alone let two channels spill into the
band's west end, split from the rest of their cells, so a soft blockage
keeps global placement out of the west end below an 80 um strip for the
collars. Like the other regions, it ends with global placement.

The middle row's move leaves the south half 260 um shorter for the six
channels, the packet path to the outbound FIFO and the host strips. The
core stays at 53% at the start, and the south half then holds about half
of its area in cells.

If a high-fanout sequencer register still binds after the new model and
floorplan, the record says why the flow's buffering and cloning do not reach
it before any RTL change is considered.

Spare cells
~~~~~~~~~~~

About 1% of the standard cells are spares, in clusters on a regular grid of
at most 200 um pitch over the standard-cell area outside the SRAM halos.
Each cluster holds NAND2, NOR2 and inverter cells, a MUX2, an AOI21, an
OAI21, a mid-size buffer and a scan flop, with every input tied through
tie cells (at most eight pins a tie cell, the Liberty's fanout limit) and
the outputs open. They are created after global placement and scan
stitching, so that no spare flop joins a chain, and are kept from the
repairs. A generated list gives every spare's name, kind and place, with
the count, the share and the pitch as placed. A placed trial goes through
sign-off's ``equiv`` and ``structure`` checks first, to show that sign-off
accepts the spares.

Margin targets
~~~~~~~~~~~~~~

Every target of the specification is measured again, as for release 1.1,
and the revision adds its own:

=================================== ========================== ==============================================
target                              bar                        measured by
=================================== ========================== ==============================================
setup, every mode, slow corner      at least +0.20 ns          sign-off, a goal on ``setup_slack_ns``
hold, every mode, slow and fast     at least +0.040 ns         sign-off, a goal on ``hold_slack_ns``
the same chip, kit's Liberty        setup and hold met in      ``make reports CHIP=medll6b
                                    every mode, slow and fast  REPORT_LIBERTY=kit``
core clock skew, insertion          at most 0.55 ns, 3.5 ns    ``make clock-report``
spare cells                         about 1%, pitch at most    the generated list
                                    200 um
global-route setup against sign-off within 0.10 ns             the record's stage table
=================================== ========================== ==============================================

The kit's Liberty is 0.22 to 0.29 ns slower than the platform's copy on
the derivative's worst paths, so +0.20 ns with sign-off's copy is about
what meeting timing with the kit's takes. The flow repairs with the kit's
copy, so it aims at zero with the kit's Liberty plus its usual margin. A
margin goal that three different, well-founded attempts miss goes on the
pending list with the best figure and what limits it; the specification's
targets never do.

Risks
~~~~~

- SRAM clock leads. The middle row moves, so the tree reaches
  ``u_dump_mem``, ``u_ref_mem4`` and ``u_state_mem`` by other branches. The
  lead stages (``flow/sram_lead.tcl``) set each SRAM's lead again, and
  ``make clock-report`` holds every lead to 0.2 to 0.3 ns.
- Hold into the SRAMs. Hold into SRAM data inputs is the tightest in
  release 1.1 (+0.021 ns). With the mended session the flow repairs it
  toward +0.1 ns at the fast corner, and hold cells must stay under 8% of
  cell area (``make hold-area``).
- Shift hold per group. The chains are stitched again by location, so
  every group's shift paths change. ``make shift-hold`` measures each group
  at slow and fast.
- Shift IR drop. The groups' flops are placed anew, and a denser fit block
  draws more current per area in the phase that shifts its group. ``make
  shift-ir`` measures every phase. The spares do not switch.
- Routing in the south half, which is shorter. Judged at global route by
  the overflow and the congestion map.
- The kit's Liberty. If setup cannot reach zero with it after three
  attempts, the goal goes on the pending list with the best figure.
- Func IR drop of the denser fit block, antennas on the buses that leave it,
  and the views. Sign-off's ``ir``, ``antenna`` and ``rebuilt`` checks run
  on revision B as on every part.
- The released parts. The shared stage scripts take revision B's settings
  only from make, and releases 1.0 to 1.2 are built again at the release
  commit to their routed databases' checksums.

Revision B1: checkerboard background in the memory BIST
--------------------------------------------------------

Each collar writes every bit of a word with the same value and compares every
bit with the same value. Two neighbouring bits of a word therefore always hold
the same value, and a bridge between them (data lines, write drivers, sense
amplifier outputs) is never sensitized. March C- with a solid background finds
stuck-at, transition, address decoder and coupling faults between words, and a
word-oriented memory needs a second background for faults inside a word.
Revision B1 (``medll6b1``, release 1.4) adds it to revision B as a metal-only
change from the spare cells: the base layers stay as released and only Metal1
to Metal3 and their vias change.

The fault and its test
~~~~~~~~~~~~~~~~~~~~~~

The bench gets a test, ``+test=bist_bridge``, that joins read data bits 16
and 17 of one SRAM of each kind in turn (``u_ref_mem3``, ``u_dump_mem``,
``u_state_mem``, ``u_out_mem``) as a wired-AND, runs the BIST through the TAP
and expects fail with that memory's number. It is a patch of its own on the
copy of the locked bench, ``eco/medll6b1/bridge_tb.patch``. On revision B's
sources every run passes, so the test fails; ``make CHIP=medll6b1
bridge-revision-b`` runs it there, requires that failure and writes its lines
to ``runs/medll6b1_bridge_revision_b.txt``. On revision B1 the checkerboard
pass writes bit 16 as 0 and bit 17 as 1 in its first element, the wired-AND
reads both as 0, and the first read of the second element (up r0 w1, address
0) fails.

The change
~~~~~~~~~~

One run applies the six March C- elements twice, first with the solid
background and then with the checkerboard, in which bit i of every written
and expected word is inverted for odd i. The controller holds the pass in a
new register, ``background``, set when the first pass's last element ends in
every collar and cleared when busy falls after the run. At that point the
sequencer goes back to ``ELEMENT_START`` with element 0 instead of to
``DISABLE``, and only the second pass's last element ends the run. Each
collar takes ``background`` and inverts its odd bits with it, on the write
data it drives into the SRAM and on the expected value it compares. The
status word, the refusal rules and the datapath hold stay as they are. The
IDCODE's version becomes 3 (0x34D16001) because the BIST run and the scan
chains change, and ``STATUS`` byte 9 stays 6. ``eco/medll6b1/rtl.patch``
holds the change, applied after revision B's patch, and
``eco/medll6b1/tb.patch`` the bench's expected IDCODE and run length.

A run now takes 20,540 core cycles (205.4 us): 20 x 1,024 accesses of the
largest memories and 60 cycles of mode changes, the 36 of revision B and six
more element changes of four cycles each, one of them between the passes.
A tester must poll the BIST register until busy falls, and one that waits a
fixed time must wait at least 250 us (interface specification, "BIST
register"). Every SRAM afterwards holds the checkerboard word of the
last element (every odd bit 1) instead of zeros.

The collar's rule that every pin driven into an SRAM's BIST port comes
straight from a flop is kept for the address, enables and even data bits.
The odd data bits pass the write value XOR ``background`` (an inverter and a
MUX2 behind the existing hold cells) and a buffer. This is safe because the
SRAM samples its data pins only at its clock edges, ``background`` changes
only between elements, when no collar accesses its memory, the write value
changes only at an element's start, and setup and hold into the BIST data
pins are timed at both corners like every other path. A glitch between
edges does not reach the array.

The controller counts an element as done only when every collar's compare
pipeline is empty (a collar's done needs its last read compared), so
``background`` changes after the last compare of the solid pass, and the odd
compare nodes never see it change under a read.

Cones and spare mapping
~~~~~~~~~~~~~~~~~~~~~~~

The changed registers are the controller's ``state[1]``, ``element[2:0]``,
``collar_bist_enable[7:0]`` and the new ``background``, every collar's
``fail`` and ``fail_address`` through the compare, and the TAP's
``data_shift[28]``. Resynthesizing these cones into spares would take about
600 cells for the eight comparators, against 748 spares in all, most far
from the collars. The patch instead reuses the base netlist's logic and adds
only what the new function needs, in the spare kinds (NAND2, NOR2, INV, MUX2,
AOI21, OAI21, the buffer, the scan flop). ``scripts/eco_checkerboard.py``
works it out from revision B's routed netlist, and before the patch is
written it simulates every register of the BIST units and the TAP against a
synthesis of the patched copy, on random patterns and on patterns near the
end of a pass and near each memory's expected word. Sign-off's ``equiv``
proves the routed netlist at the end.

- Controller. The net that carries "last element done" drives the collar
  enables, the state and the settle count. It is replaced by "last element
  done in the checkerboard pass" (a NAND2 with ``background`` and one of the
  two existing inverters turned round), so the solid pass's end takes the
  next-element branch. ``element`` is cleared there by a MUX2 a bit with a
  tie-low input, ``state[1]`` is set by a NOR2 and an inverter, and
  ``background`` is a spare scan flop with an OAI21 and an inverter.
- TAP. Bit 28 of the shift register loads 1 on the IDCODE capture: a NOR2 of
  the existing capture term and the old next state, and an inverter.
- Comparator. Synthesis built each collar's compare as nodes of four to
  twelve bits, each "every bit equals the expected value", with the expected
  value as one more input of the node's cells. The script finds the nodes by
  simulation, and a node whose inner nets are read outside it is merged into
  the node around it. It marks nodes odd until they hold exactly half the
  bits (16, or 24 in the 48-bit memory), choosing the split that exchanges
  the fewest and closest bits, exchanges the pins of wrong-parity bits
  between neighbouring nodes (for example bit 0 of an odd node with bit 9
  of an even one), and moves the odd nodes' expected-value pins to the
  expected value (``read_value``) XOR ``background`` (a MUX2 on the read
  value and its complement, and an inverter where the node read the
  complement, and a buffer beside it that drives the long wire to the
  nodes). No new gate is needed in the compare itself. Every collar found
  such a split, with nodes of 4, 8 or 12 bits. Trial routes made three bits
  keep their pins (the output memory's 23 and 25, reference memory 2's 17),
  and reference memory 0's bit 6 reach its two new pins through a relay (an
  inverter placed by its old pins and a NOR2 with its other input on its
  tie), which keeps gate area on the held wiring that the old pins leave,
  as the record explains.
- Write data. A buffer on the delayed write value (after the hold cells,
  before the first net of data pins), an inverter, a MUX2 and two buffers
  (three for the 48-bit memory) drive the odd data pins. The even pins stay
  on their buffers.
- ``background`` reaches the collars through four spare buffers: one for the
  middle row's collars and a trunk to one for each half of the north row.

``scripts/spare_assign.py`` puts each cell on the nearest free spare of its
kind to the pins it drives and the drivers it reads, once the new cells among
those have places, and writes ``runs/medll6b1_spare_use.csv`` (role, place
and distance to the farthest connected pin). ``make spare-list
CHIP=medll6b1`` marks the used and free spares. The first assignment takes 64
spares (21 buffers, 19 MUX2, 18 inverters, 3 NOR2, one NAND2, one OAI21, one
scan flop) and moves 477 pins.

The flop, its clock, reset and chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``background`` is the only new flop. It takes the clock leaf, the reset and
the scan enable of the nearest controller flop and follows that flop on its
scan chain, so the chain that holds it grows by one (1,386 or 1,387 to at
most 1,388 flops, within 1%) and ``make check-scan-shift`` traces all eight
chains with it in. A chain shifts on one ``test_clk`` edge in four, so the
pattern load grows by four cycles to 4 x 1,388 = 5,552 if the longest chain
takes the flop, and stays 5,548 otherwise. Its reset is the controller's
(the core reset, through that flop's reset buffer), so a core reset clears
it and the next run starts with the solid background. Its clock pin is a new sink on an existing leaf, which the frozen
check's clock tree comparison lists under its exceptions.

Masks
~~~~~

The routing stage reads revision B's final DEF, applies the edit list, and
routes only the nets whose pins change, on Metal1 to Metal3, with every other
net's wiring and every shape on Via3 and above held as it is. A net whose
wiring in revision B reaches Metal4 keeps those shapes: the branch to a pin
that leaves it is cut, and a pin that joins it is connected to its existing
wiring on the lower metals. Antenna repair may only change layers within
Metal1 to Metal3 or use spare buffers, never a diode. The GDS keeps revision
B's fill on every layer above Metal3. ``signoff/medll6b1.toml`` holds the
frozen check: start revision B's DEF, keep ``base_layers``, ``ports``,
``pins``, ``pin_order``, ``outline`` and ``clock_tree`` (the spare flop's
clock pin, a new sink, its one exception), hold the wires, vias and fill of
Via3 and every layer above, and goals of 0 cells added, removed, resized and
moved. The first patch changed 64 new nets and 392 existing ones (55 spare
tie nets, and 207 nets that reach Metal4 or Metal5, most of them SRAM read
data); the latest changes 84 new nets and 317 existing ones, so
``nets_rerouted`` may be at most 441, that count plus 10% for neighbours that
the router has to move. If three well-founded routing attempts cannot keep
the change within Metal3, the frozen check's failure goes on the pending
list with the nets and layers that needed more.

Timing
~~~~~~

The new paths are slow paths at 10 ns. ``background`` launches from the
controller, crosses up to about 1,000 um to the north row through two
buffers, and ends at a collar's ``fail`` register through a MUX2 and the
compare (about 3 ns at the slow corner by the flow's wire model) or at an
SRAM's BIST data pin through a MUX2 and a buffer. The odd write data leave
the existing hold cells and pass an inverter, a MUX2 and a buffer, so their
hold into the BIST data pins (library hold 0.32 ns, met in revision B by the
two delay cells before the tap) gains margin at the fast corner. Hold from
``background`` is long by construction. Setup and hold are read from
sign-off at both corners, with revision B's goals (+0.20 ns setup, +0.040 ns
hold), and the record lists the worst paths of the new nets.

Checks of revision B1
~~~~~~~~~~~~~~~~~~~~~

Sign-off's whole run of ``signoff/medll6b1.toml`` on a clean rebuild, with
``frozen`` and revision B's goals, and every own check on the same layout:
clock insertion and skew with the new sink, SRAM clock leads, hold-cell area,
shift hold per group at slow and fast, shift IR per phase, four-state, scan
shift through all eight chains, and the BIST on the routed netlist, which
passes with IDCODE 0x34D16001 and fails on a stuck bit and on a bridge of
bits 16 and 17 in each SRAM kind. Sign-off's faults add a patch that gives
``u_out_mem``'s collar the solid background on its odd bits again, which the
bridge test must catch, and one that loses the IDCODE's version.

Release 1.5: four faults mended in both parts
---------------------------------------------

Four faults were found in the RTL that every earlier release carries. Each is
mended at its cause, and the same mends go into both parts, which are laid
out again: revision B of the four-channel part (``medllb``) and revision C of
the six-channel part (``medll6c``). The specification sections above describe
the mended behaviour.

========================== ==================================================== =================================
fault                      mend                                                 test
========================== ==================================================== =================================
a BIST start left standing ``bist_controller``'s request synchronizer and         ``bist_reset`` in ``reset_core``
by a stopped ``tck``       acknowledge reset high, so a core reset takes a
started a run after every  standing request as already acknowledged
core reset
an epoch end during the    the channel's epoch end (``dump_reload``) restarts    ``torn_dump`` in ``sample_gap``
dump writer's copy tore    the copy from tap 0 in the same slot
the ring slot
the 4-bit generation       flags that a configuration write clears, on the      ``generation_wrap`` in
decided whether a fit or   stored state, each queued dump, the dump being       ``reconfigure``
state was current, and     copied and the running fit
wraps after 16 writes
``async_fifo`` reset its   no pointer moves at its own side's reset; a side     ``make check-fifo-reset``
Gray pointer with its      restarts it only while the other side is closed,
hold, so the other side    and a hold falls once each side has seen the
could pop an old word      other's pointer at zero after the restart
========================== ==================================================== =================================

Each bench test is part of an existing bench run, because the bench may have
twelve runs at most. It fails on the frozen sources and passes on the patched
copy. The FIFO fault shows only when the synchronizers of the reset handshake
see their inputs later than the pointer bits, which a zero-delay simulation
of the chip never does, so its test simulates ``async_fifo`` alone with every
handshake synchronizer delayed by 0.1 ns, at the sample port's, ``host_tx``'s
and ``host_rx``'s sizes and clocks, from unknown pointers at power-up; the
frozen FIFO must fail it. Release 1.6 replaces this FIFO handshake, which
started only at a side's release and took two round trips after it (below).
The four-state check on the synthesized and the
routed netlist covers the pointers that have no reset. Sign-off's faults
check applies each of the first three mends taken back in turn, and its bench
run must fail.

Sources
~~~~~~~

``revision/medllb/rtl.patch`` holds the four mends on the frozen RTL with the
IDCODE 0x24D11001, and ``revision/medll6c/rtl.patch`` the same mends after
revision B1's patch with the IDCODE 0x44D16001. Each new layout stitches its
scan chains anew, so each part's version rises. The bench changes are
``revision/medllb/tb.patch`` and ``revision/medll6c/tb.patch``. The
six-channel part keeps the checkerboard background of revision B1, now in
its RTL, and ``STATUS`` byte 9 stays 0 on the four-channel part and 6 on the
six-channel one.

Layouts
~~~~~~~

Revision B of the four-channel part is laid out with release 1.0's outline,
pad ring, pin order and settings. Revision C of the six-channel part is laid
out with revision B's outline, floorplan, wire model, timing session, spare
cells and skew target, and with revision B's two margin goals (setup at least
+0.20 ns, hold at least +0.040 ns). Neither is an ECO: the changes touch the
fit sequencer, the fit queue, the dump writer, the channels, the BIST
controller and every FIFO, whose pointers lose their reset, more than the
spare clusters could carry.
The metal-only stage of revision B1 and the functional ECO stage of release
1.2 are no longer built; their scripts and patches stay in the tree.

Checks of release 1.5
~~~~~~~~~~~~~~~~~~~~~

Sign-off's whole run of ``signoff/medllb.toml`` and ``signoff/medll6c.toml``
on their layouts, each with every own check on the same layout (clock
insertion and skew, SRAM clock leads, hold-cell area, shift hold per group,
shift IR per phase, four-state, scan shift through all eight chains, the
BIST on the routed netlist), and ``make check-fifo-reset``. The crossing
entries name the FIFO's handshake flags (``wr_restarted``, ``rd_restarted``,
``wr_done``, ``rd_done``) beside its pointers and holds.

Release 1.6: host_rx_ready within eight cycles again
----------------------------------------------------

The FIFO handshake of release 1.5 began only when the side that had been in
reset left it, and then took two round trips, so ``host_rx_ready`` rose up
to ten ``host_clk`` edges after a reset's release, past the eight cycles
that the interface gave up to release 1.4. Release 1.6 mends that in
``async_fifo``, and so in all three FIFOs of both parts, without letting a
pointer move while the other side may read it:

* no pointer moves at one side's reset. The read side, while it is closed,
  takes the write pointer as its own, which empties the FIFO;
* after a write-side reset the read side does so while it sees the write
  side's hold, which is up from the moment the reset asserts, and the write
  side's hold falls once it sees the read pointer equal to its own. Its
  synchronizers have no reset, so they see the read side during the reset,
  and the hold falls on the first edge after the release;
* after a read-side reset the write side, which closes on seeing the read
  side's hold, reports (``wr_settled``) once it has seen that hold for three
  edges, so that its last word is two edges behind it. The read side then
  takes the write pointer and lets its hold fall an edge later;
* both pointers reset on the OR of the two sides' resets, that is only while
  both sides are in reset and neither reads a pointer. That also gives both a
  known value after power-up. The release comes with the first side's
  release, while neither pointer can move.

``make check-ready-time`` holds the bound of eight again, with ``host_rst_n``
low for 1 to 6 ``host_clk`` cycles and ``rst_n`` for 8 to 40 ``clk`` cycles
at 41 phases each, both together, and ``clk`` started after a power-up
release. The FIFO of release 1.5
(``tests/faults/async_fifo_two_round_trips.patch`` on the patched copy) must
fail it. ``make check-fifo-reset`` still passes, and the frozen FIFO still
fails it. The mend relies on two arrivals keeping their order across the
synchronizers: the write side's first word after its hold falls goes in two
of its edges later, and its report rises two edges after its last word, while
the constraints bound every crossing to 10 ns.

Both parts are laid out again as new runs with their release 1.5 settings,
since the change removes and adds flops in every FIFO. Each layout stitches
its chains anew, so the IDCODEs carry versions 3 (0x34D11001) and 5
(0x54D16001). The crossing entries name the report flag beside the pointers
and holds, and an entry of scheme ``other`` names the pointers' reset from
the other side's reset synchronizer, which sign-off takes on its reason
(reset-domain crossings are not judged there, and the FIFO bench tests them).

The first layouts of both parts missed their skew limits in the clock
report (0.6 ns, revision B's 0.55 ns), so their ECO stage has skew steps
(``ECO_SKEW_STEPS=1``): it aims at the part's own limit, makes the lead
buffers in front of the latest sinks larger, and delays the earliest sinks by
a smaller driver or a buffer in front of their net, an SRAM's clock pin among
them while the next round can restore its lead. The earlier releases' builds
run the stage without them.

Revision C's chains of the dump SRAM's group end on its read registers, the
only flops on that group's clock itself, and a chain's last flop starts the
func-mode path to its ``scan_out`` pad at its clock. Those two registers
are therefore clocked from the tree net in front of their SRAM lead
buffers, a step of the ECO stage on the routed chip (``SCAN_END_LEAD=none``),
and the lead steps leave them out; their own read paths keep more than
3 ns. With the lead buffers, and the ECO stage's skew steps, which move an
SRAM's read registers with its clock pin, ``scan_out[1]`` missed revision
C's setup goal of +0.20 ns.
