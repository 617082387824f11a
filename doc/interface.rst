Tarboro-MEDLL ports, packets and registers
==========================================

The chip talks to three parties. The RF front end sends 2-bit I and Q samples
with its own clock and receives a static enable. The host configures the chip
and reads its results through a packet link, nibbles in and bytes out. A
tester drives scan and the IEEE 1149.1 TAP, through which the memory BIST
runs. This document gives what can be seen at the pads, in the packets and in
the TAP registers, so that the chip can be verified from it alone. The
internal operation is in the specification (Tarboro-MEDLL specification).

Pads
----

Every signal pad is a kit I/O cell behind a wrapper: ``sg13g2_IOPadIn`` for
inputs, ``sg13g2_IOPadOut16mA`` for outputs and ``sg13g2_IOPadTriOut16mA`` for
``tdo``. Every side also carries one core supply pair (``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``, listed as VDD and VSS) and one I/O supply pair
(``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``, listed as IOVDD and IOVSS), so
there are 52 signal pads and 16 supply pads. The tables list the pads in
their order along the side, the south and north sides from west to east and
the west and east sides from south to north. ``clk`` is therefore the south
pad nearest the southwest corner.

The budgets hold at the slow and fast corners with 5% OCV. Input and output
delays are counted from the rising edge of the port's clock at its own pad,
so the chip's clock insertion lies inside the board's share of the period. Every input is driven by the equivalent of ``sg13g2_buf_4``. Every
output drives 10 pF of board load, except ``tdo``, which may see at most
9.5 pF. Its tri-state pad is characterized to 10 pF on the pad pin, and the
bond pad takes the rest. The TAP and scan pins get 30% of their clock's period.
Each reset pad is asynchronous, and its path to its synchronizer is bounded
to 10 ns without a hold check.
``test_mode`` is static: low in ``func`` and high in ``shift`` and
``capture``. ``scan_en`` is low in ``func``. In test mode the tester moves it
between shift and capture as the scan protocol below says, and ``capture``
mode times it against that protocol.

South side
~~~~~~~~~~

================= ====== ============ ====================================
pad               dir    clock        timing
================= ====== ============ ====================================
``clk``           in     (clock)      10 ns, 3.5 ns insertion, 0.6 ns skew
``rst_n``         in     async        10 ns to its synchronizer
``test_clk``      in     (clock)      20 ns
``test_mode``     in     static
``scan_en``       in     ``test_clk`` two idle periods (scan protocol)
``tck``           in     (clock)      100 ns
``tms``           in     ``tck``      0 to 30 ns
``tdi``           in     ``tck``      0 to 30 ns
VDD, VSS          supply core
``tdo``           out    ``tck``      falling edge, 30 ns, 9.5 pF
``trst_n``        in     async        10 ns to its synchronizer
``scan_out[0:3]`` out    ``test_clk`` 6 ns
IOVDD, IOVSS      supply I/O
``scan_out[4:7]`` out    ``test_clk`` 6 ns
================= ====== ============ ====================================

West side
~~~~~~~~~

================= ====== ============== ==================================
pad               dir    clock          timing
================= ====== ============== ==================================
``sample_clk``    in     (clock)        24.414 ns (40.96 MHz)
``sample_i[0:1]`` in     ``sample_clk`` 0 to 11 ns
``sample_q[0:1]`` in     ``sample_clk`` 0 to 11 ns
VDD, VSS          supply core
``sample_sync``   in     ``sample_clk`` 0 to 11 ns
``sample_rst_n``  in     async          10 ns to its synchronizer
IOVDD, IOVSS      supply I/O
``fe_enable``     out    static         10 ns from its register to the pad
================= ====== ============== ==================================

East side
~~~~~~~~~

===================== ====== ============ =========================
pad                   dir    clock        timing
===================== ====== ============ =========================
``host_clk``          in     (clock)      20 ns (50 MHz)
``host_rst_n``        in     async        10 ns to its synchronizer
``host_rx_valid``     in     ``host_clk`` 2 to 10 ns
``host_rx_data[0:3]`` in     ``host_clk`` 2 to 10 ns
``host_rx_ready``     out    ``host_clk`` 8 ns
``host_tx_ready``     in     ``host_clk`` 2 to 10 ns
VDD, VSS              supply core
``host_tx_valid``     out    ``host_clk`` 8 ns
``host_tx_data[0:7]`` out    ``host_clk`` 8 ns
IOVDD, IOVSS          supply I/O
===================== ====== ============ =========================

North side
~~~~~~~~~~

================ ====== ============ =========
pad              dir    clock        timing
================ ====== ============ =========
``scan_in[0:2]`` in     ``test_clk`` 0 to 6 ns
VDD, VSS         supply core
``scan_in[3:4]`` in     ``test_clk`` 0 to 6 ns
IOVDD, IOVSS     supply I/O
``scan_in[5:7]`` in     ``test_clk`` 0 to 6 ns
================ ====== ============ =========

Budget notes
~~~~~~~~~~~~

The host outputs must settle 20 - 8 = 12 ns after the clock edge at the
host registers. We estimate the path at about 6 ns: 0.4 ns clock to output of
the flop, 0.3 ns of wire to the pad, 4.5 ns for ``sg13g2_IOPadOut16mA`` into
10 pF (4.3 ns in the slow Liberty plus 5% OCV) and 0.6 ns of uncertainty. The
placed timing record will give the measured slack.

``fe_enable`` changes only when a global configuration commits, and the front
end samples it much later, so its path is bounded by a maximum delay rather
than a port budget.

The sample inputs have a minimum input delay of 0 ns, so the input pad and
the wire to the capture flop must cover the flop's hold time and the 50 ps
hold uncertainty at the fast corner. The capture flops sit beside the west
pads, and the hold fixes add buffers there if needed. The host inputs have
2 ns of hold.

``scan_out`` carries the last flop of each chain. In functional mode its
value has no meaning.

Scan protocol
~~~~~~~~~~~~~

The tester works in 20 ns cycles. In a cycle with a clock pulse, ``test_clk``
rises at the start of the cycle, and the tester drives ``scan_in`` and the
functional inputs up to 6 ns later. The four core groups shift one at a time.
With ``scan_en`` high, ``shift_phase`` counts the ``test_clk`` rises, and the
group whose number it holds takes the next edge, so one bit of every chain
moves in four edges. A load or unload therefore takes four edges a bit, and
ends with ``shift_phase`` back at 0. With ``scan_en`` low every group takes
every edge and ``shift_phase`` holds.

``scan_en`` changes only in a cycle without a ``test_clk`` pulse, at most 6 ns
into it, and the next cycle has no pulse either. The first shift or capture
edge therefore comes two periods after the cycle of the change, which gives
``scan_en`` 34 ns to reach the scan-enable pins (8,768 at four channels and
11,090 at six) and the four group-gate enables, and the last edge before the
change comes at least a period ahead of it. ``capture`` mode times exactly this, with a two-cycle multicycle from
``scan_en``, and the scan shift simulation gives this spacing and fails on any
other.

========================= =========== =============== ===================
step                      ``scan_en`` ``shift_phase`` ``test_clk`` pulses
========================= =========== =============== ===================
after reset               0           0               none needed
raise ``scan_en``         0 to 1      0               none for 2 cycles
load, 4 edges a bit       1           0, 1, 2, 3, ... one a cycle
lower ``scan_en``         1 to 0      0               none for 2 cycles
capture                   0           0 (held)        one or more
raise ``scan_en``, unload 0 to 1      0               none for 2 cycles
========================= =========== =============== ===================

Sample port
-----------

The front end presents one sample on every rising edge of ``sample_clk``.
Each component is coded in sign and magnitude:

====== =====
bits   value
====== =====
00     +1
01     +3
10     -1
11     -3
====== =====

A sample with ``sample_sync`` high is a sync sample. It restarts the epoch
of every channel that has ``sync_enable`` and ``test_epoch`` set, and the
sync sample becomes the first sample of the new epoch. Every other channel
ignores it.

The port has no back-pressure. Samples are lost while the sample domain or the
core domain is in reset, for the few cycles after each release that the FIFO
needs to see both sides out of reset, and when the FIFO is full. A loss, a
sample-domain reset, or 64 core cycles without a sample sets the
samples-lost flag of every enabled channel. The flag is sticky. Only the
channel's next ``CHANNEL_CONFIG`` or a ``CLEAR_FLAGS`` naming it clears it,
and ``sample_sync`` does not. From the 64th core cycle without a sample the
flag is held set for as long as the gap lasts, so a clear during the gap
does not stay.

A sample reaches the channels a few core cycles after the ``sample_clk``
edge that follows it, so the last sample before ``sample_clk`` stops waits
until the clock runs again.

``fe_enable`` follows bit 0 of the global configuration's control byte. It is
low after a core reset.

Host link
---------

Transfers
~~~~~~~~~

Both directions use valid and ready, and every output is driven from a
register on ``host_clk``. A transfer happens on a rising edge of ``host_clk``
at which valid and ready are both high.

* Inbound, the host sends each byte as two nibbles on ``host_rx_data``, the
  low nibble first. The host may leave gaps between nibbles, and the chip
  may drop ``host_rx_ready`` at any time.
* Outbound, the chip sends bytes on ``host_tx_data``. Once ``host_tx_valid``
  is high it stays high, with the data unchanged, until the byte is taken.
  The exceptions are a reset of the host or the core domain and the start of
  a BIST run, which may drop ``host_tx_valid`` without a transfer (see
  `Resets at the ports`_).

Packet framing
~~~~~~~~~~~~~~

Every packet in either direction has the same frame:

======== ========== ===================================================
byte     field      value
======== ========== ===================================================
0        sync       0xA5 inbound, 0x5A outbound
1        type       see the type tables
2        length L   number of payload bytes, fixed for each type
3..L+2   payload    fields, multi-byte fields little-endian
L+3      check      CRC-8 over type, length and payload
======== ========== ===================================================

The check is CRC-8 with polynomial 0x07 (x^8 + x^2 + x + 1), initial value
0x00, no reflection and no final XOR. It does not cover the sync byte. Over
the ASCII string ``123456789`` it gives 0xF4. Reserved bytes and bits are
sent as 0 and ignored on receipt.

Two examples follow. A status request is ``A5 05 00 41``, which the host
sends as the nibbles 5, A, 5, 0, 0, 0, 1, 4. A ``CHANNEL_CONFIG`` that enables
channel 0 for PRN 1 at W = 256, with a carrier word of 104,858 (1 kHz
Doppler at zero IF), the nominal code word 429,077,299 and the prompt on
chip 0 (code phase 4) is::

  A5 01 10 00 01 04 01 9A 99 01 00 33 33 93 19 04 00 00 00 1E

Parser
~~~~~~

The parser pairs nibbles into bytes. While it hunts for a sync byte it moves
over the stream one nibble at a time, so a nibble lost to a reset cannot
leave it out of step for good. After the sync byte it takes the type, the
length, the payload and the check. A packet is committed in the cycle after
its check byte leaves the host FIFO, and its configuration write or table
write follows one cycle later. Nothing is written before the check has
passed, and packets take effect in the order they arrive.

A packet is dropped, counted as malformed, and the hunt starts again at the
next nibble, when:

* the type is not one of the five inbound types (seen at the length byte),
* the length is not the one for its type,
* no nibble arrives for 4,096 consecutive core cycles (40.96 us) between the
  sync byte and the check byte (truncated),
* the check fails,
* a ``CHANNEL_CONFIG`` names a channel of ``NUM_CHANNELS`` or more, a window
  code above 4, a PRN outside 1 to 32 or a code phase above 4091,
* a ``REF_LOAD`` names an index above 1023.

A field out of range is found with the check byte, and the hunt then restarts
at the nibble after the check byte, not at the next nibble.

Note that in the other cases the hunt restarts inside the dropped packet. A
0xA5 among its remaining bytes starts a false packet, which can take the next
real packet as its payload. The false packet then fails its check and is
counted, and the real one is lost with it.

Inbound packets
~~~~~~~~~~~~~~~

====== ===================== ==== ===========================================
type   name                  L    effect
====== ===================== ==== ===========================================
0x01   ``CHANNEL_CONFIG``    16   configures and restarts one channel
0x02   ``REF_LOAD``          22   writes one reference table entry
0x03   ``GLOBAL_CONFIG``     16   sets the global configuration
0x04   ``CLEAR_FLAGS``       4    clears samples-lost flags and counters
0x05   ``STATUS_REQUEST``    0    asks for one ``STATUS`` packet
====== ===================== ==== ===========================================

``CHANNEL_CONFIG`` (0x01):

========= ===================================================================
bytes     field
========= ===================================================================
0         channel, 0 to ``NUM_CHANNELS`` - 1
1         bit 0 ``enable``, bit 1 ``sync_enable``, bit 2 ``test_epoch``
2         ``window``, 0 to 4, search half-width W = 16 << ``window`` entries
3         ``prn``, 1 to 32
4..7      ``carrier_freq``, carrier NCO word
8..11     ``code_freq``, code NCO word
12..13    ``code_phase``, 0 to 4091 quarter chips
14..15    reserved
========= ===================================================================

``REF_LOAD`` (0x02):

========= ===================================================================
bytes     field
========= ===================================================================
0..1      entry index d, 0 to 1023
2..21     the 160-bit entry as five little-endian 32-bit lanes, lane j in
          bytes 2 + 4j to 5 + 4j
========= ===================================================================

Within the entry, value k (k = 0 to 8, signed) is bits 16k + 15 to 16k and
the unsigned squared norm n(d) is bits 159 to 144. Lane j goes to
``u_ref_mem`` j, so lane 4 holds value 8 and the norm. The entry is written to
all five lanes in one cycle.

``GLOBAL_CONFIG`` (0x03):

========= ===================================================================
bytes     field
========= ===================================================================
0         bit 0 ``fe_enable``, bit 1 ``raw_taps_enable``
1..2      ``table_lo``, lowest usable table index (bits 9:0)
3..4      ``table_hi``, highest usable table index (bits 9:0)
5..6      ``norm_floor``
7..8      ``amp_threshold``
9         ``pivot_floor``
10..11    ``code_gain``
12..13    ``carrier_gain``
14..15    reserved
========= ===================================================================

``CLEAR_FLAGS`` (0x04):

========= ===================================================================
bytes     field
========= ===================================================================
0         channel mask, bit c clears the samples-lost flag of channel c
1         bit 0 clears every ``STATUS`` counter and the BIST-ran bit
2..3      reserved
========= ===================================================================

For example, ``A5 04 04 3F 01 00 00 3B`` clears the flags of channels 0 to 5
and the counters.

``STATUS_REQUEST`` (0x05) has no payload. The chip answers with one ``STATUS``
packet. A request is answered when the builder starts its ``STATUS``, so a
request that commits while an earlier one's ``STATUS`` has not started yet
(the builder busy, no room, or a BIST run) gives no packet of its own.

Outbound packets
~~~~~~~~~~~~~~~~

Every outbound packet is a whole number of 32-bit words, because the outbound
FIFO stores words, and the first byte of a packet is bits 7:0 of its first
word.

====== ================ ==== ======= ==========================================
type   name             L    words   sent
====== ================ ==== ======= ==========================================
0x81   ``FIT``          36   10      after every fit that is not discarded
0x82   ``RAW_TAPS``     52   14      after every dump, with ``raw_taps_enable``
                                        set at its dump event
0x83   ``STATUS``       12   4       in answer to ``STATUS_REQUEST``
====== ================ ==== ======= ==========================================

``FIT`` (0x81):

========= ===================================================================
bytes     field
========= ===================================================================
0         channel
1         bits 3:0 generation of the dump, bit 4 samples-lost flag, bits 6:5
          direct path index (0 to 2), bit 7 no direct path
2         bits 2:0 path valid mask, bit p set when path p was not dropped by
          the pivot floor
3         0
4..5      epoch count of the dump, 0 for the first dump after a
          configuration
6..11     delays d0, d1, d2, each a 10-bit table index in a 16-bit field
12..23    amplitudes a0, a1, a2, each a signed 16-bit I then Q, scaled so
          that the taps are a r(d) / 4096, each saturated at -32,768 and
          32,767 (see the specification's "Fit engine", step 4, for their
          precision)
24..25    fit cycles, from the start of the fit to its commit
26..27    dump-to-update cycles, from the dump event (the dump's last ring
          word written) to the command write, modulo 65,536
28..31    new ``code_freq`` command
32..35    new ``carrier_freq`` command
========= ===================================================================

When no direct path is found the two commands equal the loop integrators,
which do not move.

``RAW_TAPS`` (0x82):

========= ===================================================================
bytes     field
========= ===================================================================
0         channel
1         bits 3:0 generation of the dump, bit 4 samples-lost flag
2..3      epoch count of the dump, 0 for the first dump after a
          configuration
4..48     taps 0 to 8, tap k in bytes 4 + 5k to 8 + 5k as a 40-bit
          little-endian value, I in bits 19:0 and Q in bits 39:20, both
          signed
49..51    0
========= ===================================================================

``STATUS`` (0x83):

========= ===================================================================
bytes     field
========= ===================================================================
0         malformed packets
1         refused reference loads
2         raw-tap packets dropped
3         fits missed
4         samples-lost flags, bit c for channel c
5         fit packets dropped
6         channel enable mask, bit c for channel c
7         bit 0 BIST running, which reads 0 in every ``STATUS`` because none
          is built during a run; bit 1 a BIST run has happened since the
          last counter clear, set throughout a run
8         dump overruns
9         channel count: 6 in the six-channel part from release 1.2, 0 in the
          four-channel part and in release 1.1's six-channel part
10..11    0
========= ===================================================================

The samples-lost bit of ``FIT`` and ``RAW_TAPS`` is the channel's flag when
the result or the dump was taken.

Outbound queue and drops
~~~~~~~~~~~~~~~~~~~~~~~~

The builder makes packets one byte a cycle into ``u_out_mem`` (512 words),
from which a 16-byte FIFO feeds the pins. When several packets wait, a ``FIT``
goes first, then a ``STATUS``, then ``RAW_TAPS`` in dump order. The builder
holds one fit result, and dumps for raw-tap packets wait in a queue of eight.
A packet is placed only if the outbound SRAM has room for it:

=============== ============================================= =====================
packet          placed while the words in use are at most      otherwise
=============== ============================================= =====================
``RAW_TAPS``    512 - 14 - 10 x ``NUM_CHANNELS`` (458 at four  dropped and counted
                channels, 438 at six)
``FIT``         512 - 10 = 502                                 dropped and counted
``STATUS``      512 - 4 = 508                                  waits for room
=============== ============================================= =====================

A stalled host therefore loses raw taps first, while the last
``NUM_CHANNELS`` fits still find room. Tracking never waits for the host. A
raw-tap packet takes about 90 cycles to build and a fit takes several hundred
cycles even at the narrowest window, so in normal operation a fit result
never finds the builder busy.

Registers
---------

All configuration lives in the core domain and is written only by packets.
It can be read back only through ``STATUS``, ``FIT`` and ``RAW_TAPS``. Every
field is 0 after a core reset, so every channel and the front end are disabled
and raw taps are off. The host must send a ``GLOBAL_CONFIG`` before it
enables a channel, and load the reference table after power-up and after
every BIST run. A core reset leaves the table in place, unless it stopped a
BIST run, which leaves the memories holding March data.

Channel configuration
~~~~~~~~~~~~~~~~~~~~~

One set per channel, written by ``CHANNEL_CONFIG``.

================== ====== ======================================================
field              bits   meaning
================== ====== ======================================================
``enable``         1      channel tracks
``sync_enable``    1      a sync sample restarts the epoch (test epochs only)
``test_epoch``     1      16,384-sample epochs instead of code rollovers
``window``         3      search half-width, W = 16 << ``window``
``prn``            6      satellite, 1 to 32
``carrier_freq``   32     carrier phase increment per sample, in 2^-32 cycle
``code_freq``      32     code phase increment per sample, in 2^-32 quarter chip
``code_phase``     12     starting code position in quarter chips
================== ====== ======================================================

A carrier word of 1 is 40.96 MHz / 2^32 = 0.00954 Hz, so +1 kHz is 104,858
and a negative Doppler wraps to the top of the range. The nominal code word is
429,077,299, which gives 4,092 quarter-chip steps in 40,960 samples.
``code_phase`` places tap 0 (one chip early) that many quarter chips into the
code, so the prompt starts one chip behind it. To put the prompt on chip c,
use 4(c + 1) modulo 4,092.

Each write clears the channel's NCO phases, accumulators, epoch count, any
undrained dump, any held loop command and its samples-lost flag, and
increases its generation (4 bits, 0 after reset, wraps at 16), which labels
its ``FIT`` and ``RAW_TAPS`` packets. The channel
takes up to 1,027 cycles (about 420 samples) to move its code generator to
``code_phase`` and takes no samples until then. The fit engine starts the
channel from its initial state (delays 512, 448 and 576, zero amplitudes, loop
integrators at the configured words) at its next fit.

Global configuration
~~~~~~~~~~~~~~~~~~~~

Written by ``GLOBAL_CONFIG``, and used by every fit that starts after the
commit. A fit that runs while a ``GLOBAL_CONFIG`` commits may use the old or
the new value of each field at each of its steps.

=================== ====== =====================================================
field               bits   meaning
=================== ====== =====================================================
``fe_enable``       1      drives the ``fe_enable`` pad
``raw_taps_enable`` 1      send a ``RAW_TAPS`` packet for every dump; a dump is
                           queued when the bit is set at its dump event, and a
                           queued one is sent even if the bit is cleared later
``table_lo``        10     lowest table index a search may use
``table_hi``        10     highest table index a search may use
``norm_floor``      16     a candidate whose norm is below max(``norm_floor``, 1)
                           is skipped
``amp_threshold``   16     a direct path needs abs(a_I) + abs(a_Q) of at least
                           max(``amp_threshold``, 1)
``pivot_floor``     8      a path is dropped when its pivot is at most 0 or
                           below ``pivot_floor``/256 of its diagonal
``code_gain``       16     code loop gain, unsigned
``carrier_gain``    16     carrier loop gain, unsigned
=================== ====== =====================================================

With the reference table described in the specification (peak value 30,000,
norm 40,565 at d = 512), the norm falls to 1,024 at d = 67 and d = 957, and a
``norm_floor`` of 8,192 goes with ``table_lo`` = 161 and ``table_hi`` = 863. We
recommend 8,192, because lower floors let a noise path near the table ends
pass as the direct path. The loops are stable for ``code_gain`` up to 17,952
and ``carrier_gain`` up to 45,728, and the intended ranges are 2,048 to 8,192
and 8,192 to 16,384.

Status
~~~~~~

================================ ====== =========================================
item                             bits   counts or shows
================================ ====== =========================================
malformed packets                8      inbound packets dropped by the parser
refused reference loads          8      ``REF_LOAD`` packets not written
raw-tap packets dropped          8      ``RAW_TAPS`` not placed, or dumps that
                                        found the raw queue full
fit packets dropped              8      ``FIT`` not placed, or a result that
                                        found the builder holding another
fits missed                      8      queued dumps replaced by the channel's
                                        next dump before their fit started
dump overruns                    8      cycles in which a channel's new dump
                                        replaced one the dump writer had not
                                        taken (several channels at once count
                                        once)
samples-lost flags               1 each sticky, see `Sample port`_
BIST ran                         1      a BIST run since the last counter
                                        clear, set throughout a run, so a
                                        clear during the run leaves it set
================================ ====== =========================================

The counters stop at 255. A core reset and ``CLEAR_FLAGS`` with byte 1 bit 0
clear them, and a clear wins over an event in the same cycle. A host reset
leaves them alone.

Test access port
----------------

The TAP follows IEEE 1149.1 on ``tck`` (10 MHz). ``trst_n`` (``rst_n`` in
``test_mode``), through its own synchronizer, or five ``tck`` cycles with
``tms`` high put it into Test-Logic-Reset, which selects IDCODE. The state
machine and registers change on the rising edge of ``tck``, and ``tdo`` is
launched on the falling edge and driven only in Shift-IR and Shift-DR.
Registers shift least significant bit first. The instruction register is 4
bits wide and captures 0b0001. A new instruction, and a start written to the
BIST register, take effect on the rising edge that leaves Update-IR or
Update-DR, half a cycle after the standard's falling edge. Nothing on the chip
depends on the difference.

============ ========== ======== ==============================================
instruction  code       length   register
============ ========== ======== ==============================================
IDCODE       0x1        32       captures the part's IDCODE (below)
BIST         0x8        32       BIST command and status
BYPASS       0xF        1        captures 0, also for every other code
============ ========== ======== ==============================================

Each part has an IDCODE of its own, so that a test program or a board's JTAG
chain can tell which part it holds. The part number (bits 27:12) tells the
four-channel part from the six-channel one, and the version (bits 31:28)
tells a part's layouts apart, because each new layout stitches the scan
chains anew and needs its own pattern set, and revision B1 adds a flop to one
chain and a second background to the BIST run. The manufacturer field
(bits 11:1) and bit 0 (1) are the same in all. A tester must compare all 32
bits before it loads patterns, since a test program that masks the version
would load release 1.2's patterns into revision B's chains:

============================= ============ ============ ======= ==================
part                          IDCODE       part number  version scan chains
============================= ============ ============ ======= ==================
``medll``, four channels      0x14D11001   0x4D11       1       release 1.0's
``medllb``, revision B (1.5)  0x24D11001   0x4D11       2       its own
``medllb``, revision B (1.6)  0x34D11001   0x4D11       3       its own
``medll6``, release 1.2       0x14D16001   0x4D16       1       release 1.1's
``medll6``, revision B (1.3)  0x24D16001   0x4D16       2       revision B's
``medll6``, revision B1 (1.4) 0x34D16001   0x4D16       3       revision B1's
``medll6c``, revision C (1.5) 0x44D16001   0x4D16       4       its own
``medll6c``, revision C (1.6) 0x54D16001   0x4D16       5       its own
============================= ============ ============ ======= ==================

The six-channel part has its own IDCODE from release 1.2. Release 1.1's
six-channel layout, which release 1.2 replaces, captured 0x14D11001 and sent
0 in byte 9 of ``STATUS``. A host that reads 0 there and must still tell
such a part from a four-channel one sends a ``CHANNEL_CONFIG`` for channel 4
with the enable clear: a four-channel part counts it as malformed (``STATUS``
byte 0 rises by one) and a six-channel part accepts it.

BIST register
~~~~~~~~~~~~~

An Update-DR with bit 0 set requests a run, and every other bit is ignored,
so shifting in zeros is a plain status read. Capture-DR loads the status:

======== ======================================================================
bits     field
======== ======================================================================
0        busy, a run is going on, or a start was shifted in and its outcome
         has not reached the TAP yet
1        done, the last accepted run has finished
2        fail, the last accepted run found a mismatch
3        refused, the last start came while a channel was enabled
6:4      first failing memory, 0 when fail is 0: 0 to 4 ``u_ref_mem0..4``,
         5 ``u_dump_mem``, 6 ``u_state_mem``, 7 ``u_out_mem``
16:7     word address of the first failure, 0 when fail is 0
31:17    0
======== ======================================================================

The first failure is the first in time, and the lower memory number when two
fail in the same cycle. The status clears when a run is accepted and holds
from the end of the run until the next accepted start. A refused start sets
bit 3 and leaves the other bits of the last run alone. A start shifted in
while the core still acknowledges the previous one, or that reaches the core
during a run, is ignored. A core reset stops a run and clears the status, and
no run starts after it from a start shifted in before it, also when ``tck``
stopped after that start. A start shifted in during a core reset, or within
about five core cycles and two ``tck`` cycles of its release, is dropped and
the status reads 0, so a tester that polls shifts it in again.

A typical session from Run-Test/Idle loads instruction 0x8, shifts in
0x00000001, and then shifts zeros until bit 0 reads 0. A passing run reads
0x00000002. A stuck bit at word 421 (0x1A5) of ``u_out_mem`` reads 0x0000D2F6
(done, fail, memory 7, address 0x1A5).

A run applies March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
down r0) to all eight SRAMs at once, each element waiting for the slowest
memory. On the four-channel part and the six-channel part up to revision B
the words are all-zero and all-one. Revisions B1 and C of the six-channel
part apply the six elements twice, first with that solid background and then
with the checkerboard background, in which every odd bit of each written and
expected word is inverted, so that a bridge between two neighbouring bits of
a word fails. The table gives the run length from the accepted start to done.
The request takes about two core cycles to cross and the status a few
``tck`` cycles to return. A tester polls bit 0 until it reads 0, and one
that waits a fixed time instead must wait at least the time in the table.

=================== ============================================ ================
part                core cycles                                  fixed wait
=================== ============================================ ================
four channels, and  10,276 (102.8 us): 10 x 1,024 accesses of    150 us
six up to revision  the largest memories and 36 cycles of mode
B                   changes
revisions B1 and C  20,540 (205.4 us): 20 x 1,024 accesses and   250 us
of six channels     60 cycles of mode changes
=================== ============================================ ================

A result is valid only when busy reads 0 and done reads 1, and a pass reads
exactly 0x00000002. A read in the second pass of revisions B1 and C still shows
busy, and a test program that looked only at fail then would pass a part
whose checkerboard pass has not ended. The status does not tell which pass
failed. A bridge between bits 16 and 17 of ``u_out_mem`` reads 0x00000076
(memory 7, word 0), like a stuck bit there.

The run holds the datapath, so every channel is disabled and its generation
set to 0, the dump ring and the fit queue are emptied, and the outbound SRAM and the packet being built
are flushed as for a host reset. The 16-byte FIFO at the pins is not, so up to
16 bytes already in it still go out after a run starts. Every SRAM holds zeros
afterwards on the four-channel part and up to revision B, and the
checkerboard word of the last element (every odd bit set, 0xAAAAAAAA) on
revisions B1 and C. The host must reload the reference table and configure
every channel again. With the checkerboard this matters more: an unloaded table has the norm 0xAAAA in every entry, above any sensible
norm floor, so fits would pick a wrong path instead of finding none.

Where requests meet
-------------------

================================== =============================================
case                               outcome
================================== =============================================
``REF_LOAD`` while a channel is    Refused. Nothing is written and the refused-load
enabled, the fit engine is busy    counter increases. Loads and fits never meet
(a fit runs or a dump waits), or   on the reference SRAMs.
a BIST run holds the datapath
``CHANNEL_CONFIG`` enabling a      Packets take effect in order. A load that
channel, and a ``REF_LOAD``        commits first is written, one that commits
                                   after the enable is refused.
two ``CHANNEL_CONFIG`` back to     Committed in order, one configuration write
back                               each.
BIST start while a channel is      Refused, bit 3 set, no SRAM leaves functional
enabled                            mode.
``CHANNEL_CONFIG`` during a run    Lost, because the hold keeps the channel
                                   disabled.
``STATUS_REQUEST`` during a run    Answered when the run ends, with byte 7 bit 1
                                   set.
``GLOBAL_CONFIG`` or               Take effect as usual. The parser is not held
``CLEAR_FLAGS`` during a run       by the run, and counters survive it.
outbound packet in flight when a   The host gets its first part only, and the
run starts                         next byte it receives is a sync byte.
every channel dumps on the same    The dump writer serves waiting channels round
sample                             robin, starting after the channel it served
                                   last (at channel 0 after a core reset or a
                                   BIST run), nine cycles each. Fits follow in
                                   the order of the dump events.
ring write against the two readers The writer wins, then the fit engine, then
in one cycle                       the packet builder. A refused reader keeps
                                   its request.
a dump for a channel whose fit is  The new dump replaces the waiting one, which
still waiting                      counts as a missed fit, and takes its place
                                   in the fit order.
a dump for a channel whose fit is  The new dump waits for its own turn.
running
an epoch end before the previous   The new dump replaces the old one whole and
dump was taken or copied by the    counts as an overrun. A copy under way starts
writer                             again from the first tap in the same slot,
                                   and only the new epoch is sent. This needs
                                   two epoch ends within about nine cycles, as
                                   when the 43,008-sample limit ends an epoch
                                   one sample before the prompt wraps.
outbound SRAM nearly full          ``RAW_TAPS`` dropped first, then ``FIT``, and
                                   ``STATUS`` waits (see `Outbound queue and
                                   drops`_). Channels and fits carry on.
host stalls                        ``host_tx_valid`` stays high with its data.
a fit result while the builder     The new result is dropped and counted.
holds another
``CHANNEL_CONFIG`` for a channel   A waiting fit of the old configuration is
whose fit is queued or running     discarded when it starts,
                                   and a running one at its commit, with no
                                   command, ``FIT`` or state write. Neither counts
                                   as missed or dropped. A ``RAW_TAPS`` of the
                                   old configuration already queued still goes
                                   out. When the new configuration's first dump
                                   arrives while the old one's still waits, it
                                   replaces that dump and counts as a missed
                                   fit.
loop command and configuration of  The configuration wins and the command is
one channel in the same cycle      discarded.
two loop commands in one epoch     The later one takes effect at the epoch end.
loop command in the cycle after    It takes effect at the following epoch end.
the strobe of an epoch's last
sample
sync sample that is also an        The restart wins and nothing is dumped.
epoch's last sample
sample loss and ``CLEAR_FLAGS`` or The flag ends up set.
``CHANNEL_CONFIG`` in one cycle
counter clear and a counted event  The clear wins and the event is not counted.
in one cycle
================================== =============================================

Resets at the ports
-------------------

Each reset pad is asserted asynchronously and released through its own
two-stage synchronizer. A reset reaches another domain only as a synchronized
level used as a synchronous clear. No port takes a transfer while the logic
behind it is in reset. ``test_mode`` must change only while ``rst_n`` is low,
because it selects both the clocks and the resets.

``rst_n`` alone
   Every core register returns to its reset value: every channel is
   disabled, ``fe_enable`` is low, and all counters and flags are 0. A BIST
   run stops. Both sides of all three FIFOs clear. ``host_rx_ready`` falls
   within four ``host_clk`` cycles of the fall of ``rst_n``, and nibbles taken
   before it falls are lost. ``host_tx_valid`` also falls within four
   ``host_clk`` cycles, even if its byte was not taken, so the host may hold
   the start of a packet whose rest never comes. After the release
   ``host_rx_ready`` rises within eight ``host_clk`` cycles, and a packet may
   start on the first nibble taken. A host that does not watch
   ``host_rx_ready`` waits eight ``host_clk`` cycles. The first outbound byte
   is the sync byte of a whole packet. SRAM contents are kept.

``host_rst_n`` alone
   ``host_rx_ready`` and ``host_tx_valid`` fall at once. The parser drops a
   packet in progress without counting it and hunts again. The outbound SRAM,
   the packet being built, the held fit result, the dumps waiting for their
   ``RAW_TAPS`` and an unanswered ``STATUS_REQUEST`` are dropped, and a fit
   result that arrives before the core sees the release (two core cycles
   later) is lost without being counted. Configuration, counters, flags,
   channels and fits are untouched. After the release ``host_rx_ready`` rises
   within eight ``host_clk`` cycles, a packet may start on the first nibble
   taken, and the first outbound byte is the sync byte of a whole packet.

``sample_rst_n`` alone
   No samples reach the channels, which hold their state. Both sides of the
   sample FIFO clear, and the samples-lost flag of every enabled channel is
   set. After the release samples flow again once both FIFO sides are out of
   reset. The host link is not affected.

``trst_n`` alone
   The TAP goes to Test-Logic-Reset with IDCODE selected, and ``tdo`` is not
   driven. A run in the core goes on. The TAP's copy of the status is
   refreshed within a few ``tck`` cycles of the release. The host link is not
   affected.

Host receive rules
~~~~~~~~~~~~~~~~~~

Because a core reset or the start of a BIST run can cut an outbound packet,
the host resynchronizes as follows. It checks the type and length as soon as
it has them and gives up a header that is not a known pair. It gives up a
packet whose check fails, or whose remaining bytes do not arrive within 2 us
while it is ready, and hunts again from the byte after that packet's sync
byte.
