Demodulator interface
=====================

This is what you see at the ports and registers of ``demod``. The
specification (``doc/specification.rst``) gives the arithmetic and the
internal timing behind it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - south
     -
     - core clock, 75 MHz
   * - ``core_rst_n``
     - in
     - 1
     - south
     - async
     - core reset, active low, at least 160 ns
   * - ``rx_rst_n``
     - in
     - 1
     - south
     - async
     - capture reset, active low, at least 128 ns
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     - test clock mux, reset bypass, SRAM selects off, clock gates on
   * - ``scan_en``
     - in
     - 1
     - south
     - static
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - south
     - chain clock
     - chain inputs; chain 6 shifts on ``core_clk`` through the test mux
   * - ``scan_out``
     - out
     - 8
     - south
     - chain clock
     - chain outputs
   * - ``rx_fclk``
     - in
     - 1
     - west
     -
     - forwarded converter clock, 62.5 MHz, 45 to 55% duty
   * - ``rx_data``
     - in
     - 10
     - west
     - ``rx_fclk`` both edges
     - I on the rising edge, Q on the falling edge, two's complement, valid
       from 2.4 ns before to 2.4 ns after each edge
   * - ``dec_ready``
     - in
     - 1
     - east
     - ``core_clk``
     - decoder can take a word (input delay 4.7 ns)
   * - ``dec_valid``
     - out
     - 1
     - east
     - ``core_clk``
     - ``dec_data`` holds a word (output delay 5.3 ns)
   * - ``dec_data``
     - out
     - 32
     - east
     - ``core_clk``
     - metric word of one symbol
   * - ``dec_block_start``
     - out
     - 1
     - east
     - ``core_clk``
     - first word of a 1,024-symbol block
   * - ``hclk``
     - in
     - 1
     - north
     -
     - AHB clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - north
     - async assert, release on ``hclk``
     - AHB reset, active low, at least 160 ns
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``
     - in
     -
     - north
     - ``hclk``
     - AHB-Lite slave inputs (input delay 10 ns)
   * - ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``
     - in
     -
     - north
     - ``hclk``
     - not used: every transfer is taken as single and unlocked
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - north
     - ``hclk``
     - AHB-Lite slave outputs (output delay 10 ns)
   * - ``irq``
     - out
     - 1
     - north
     - ``hclk``
     - level interrupt, ``STATUS`` and ``IRQ_ENABLE``

Converter port
--------------

Sample n is the I value at a rising edge of ``rx_fclk`` and the Q value at
the falling edge that follows. Pairing starts with the sample whose I is taken
on the third rising edge after ``rx_rst_n`` rises, and every later sample is
paired in turn with no gap. Samples taken while the FIFO write side is in
reset, or while the FIFO is full, are dropped a whole pair at a time.

Decoder port
------------

A word moves when ``dec_valid`` and ``dec_ready`` are both high at a rising
edge of ``core_clk``. ``dec_valid``, ``dec_data`` and ``dec_block_start`` hold
while ``dec_ready`` is low. Each block is 1,024 words, the metrics of 1,024
live symbols in order, and ``dec_block_start`` is high with its first word
only. The symbols of a block are consecutive, except that a block that spans
a reset of ``rx_fclk`` lacks the symbols that the jump suppression drops. ``dec_ready`` may stay low for any time. Symbols that find both banks
full are dropped and counted in ``METRIC_DROPS``, and ``METRIC_DROP`` is set.

Each word holds eight 4-bit two's-complement metrics:

.. list-table::
   :header-rows: 1

   * - Bits
     - Metric
   * - 3:0, 7:4, 11:8, 15:12
     - I code bits 0 to 3 (bit 0 the least significant bit of the Gray label)
   * - 19:16, 23:20, 27:24, 31:28
     - Q code bits 0 to 3

A positive metric favours a 0.

AHB-Lite slave
--------------

The slave takes 32-bit word transfers (``hsize`` = 2) with ``haddr[1:0]`` =
0. Every other size or alignment, an address not in the table, and a write to
a read-only register end with a two-cycle ERROR response and change nothing.
Reads of write-only fields return 0. An IDLE or BUSY transfer gets an OKAY
response with no wait.

Writes to ``CMD`` and every transfer to ``TAP_DATA`` go to the core. A read
of ``CMD`` returns 0 with OKAY at once, also while the core is in reset. The data phase is
held with ``hreadyout`` low until the core acknowledges, which takes about 6
``hclk`` cycles plus the command's own time, and ends with ERROR when the core
domain is in reset or enters reset before the acknowledge, or when the core
refuses the command. The slave answers such a transfer at the ``hclk`` edge
from which ``hreadyout`` (OKAY) or ``hresp`` (ERROR) is high. An OKAY
transfer ends one edge later, when the master samples ``hreadyout`` high, and
an ERROR transfer ends two edges later, at the end of its second ERROR cycle.

While ``hresetn`` is low, ``hreadyout`` is high and ``hresp`` OKAY. After the
release the slave holds ``hreadyout`` low for a transfer taken in the first
cycles until the rest of the slave is out of reset, and then completes it.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0xDE0D_00TT
     - bits 7:0 ``TAPS``
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``LMS_ENABLE``, bit 1 ``LOOP_ENABLE``
   * - 0x008
     - ``MU``
     - RW
     - 6
     - bits 3:0 ``MU_SHIFT``
   * - 0x00C
     - ``LOOP_GAIN``
     - RW
     - 0x0C06
     - bits 3:0 ``KP_SHIFT``, bits 11:8 ``KI_SHIFT``
   * - 0x010
     - ``STATUS``
     - RW1C, RO
     - 0
     - sticky, write 1 to clear: bit 0 ``FIFO_OVERFLOW``, bit 1
       ``TIMING_LOST``, bit 2 ``CMD_DROPPED``, bit 3 ``METRIC_DROP``, bit 4
       ``REPLAY_LOST``; level,
       read-only: bit 8 ``REPLAY_BUSY``, bit 9 ``RECORD_FULL``, bit 10
       ``CORE_IN_RESET``, bit 11 ``CONFIG_PENDING``
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 4:0, one for each sticky bit of ``STATUS``
   * - 0x018
     - ``CMD``
     - WO
     -
     - bits 3:0 opcode (1 ``SAVE``, 2 ``LOAD``, 3 ``REPLAY``, 4 ``SLIP``),
       bits 6:4 profile, bits 11:8 pass count. Any other opcode ends with
       ERROR and changes nothing
   * - 0x01C
     - ``TAP_ADDR``
     - RW
     - 0
     - bits 7:0 tap store word address
   * - 0x020
     - ``TAP_DATA``
     - RW
     -
     - a write stores the word at ``TAP_ADDR``, a read returns it
   * - 0x024
     - ``FIFO_OVERFLOWS``
     - RO
     - 0
     - bits 7:0 pairs dropped at the FIFO, wrapping
   * - 0x028
     - ``METRIC_DROPS``
     - RO
     - 0
     - bits 15:0 symbols dropped at the metric buffer, wrapping
   * - 0x02C
     - ``ERROR_POWER``
     - RO
     - 0
     - bits 25:0 error power ``P``

Bits that no field names read 0, and writes to them are ignored.

``irq`` is high while any bit of ``STATUS[4:0] & IRQ_ENABLE[4:0]`` is set,
one ``hclk`` cycle after a read would show it. A sticky bit that is set in
the same ``hclk`` cycle as a write of 1 to it stays set.

``REPLAY_LOST`` and ``IRQ_ENABLE`` bit 4 were added in release 1.1. In
release 1.0 both read 0 and writes to them are ignored.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

``CTRL``, ``MU`` and ``LOOP_GAIN`` form the configuration. The slave sends
the complete configuration to the core through a four-phase handshake after
every write to one of them and after either domain leaves reset.
``CONFIG_PENDING`` reads 1 from a write to ``CTRL``, ``MU`` or ``LOOP_GAIN``,
even of the values that the core holds, from the end of an ``hresetn`` reset,
and while the slave sees the core in reset, until the core has taken the
configuration that the slave sent. The configuration word, like the command word, is held from request to
acknowledge, also through an ``hresetn`` reset, so the core never takes a
cleared or partly cleared word. After a core reset the core does not adapt, run the phase loop or accept
a command until the first configuration has arrived.

Status snapshot
~~~~~~~~~~~~~~~

The slave requests a snapshot of the core's counters and levels through a
second four-phase handshake whenever the previous one has ended, about every
8 ``hclk`` cycles. The read-only registers and the level bits of ``STATUS``
show the last snapshot. The acknowledge of a command carries the level bits
that the command leaves and the core's replay loss bit (Replay loss flag),
which the slave takes as from a snapshot. A snapshot whose request overlaps a command in
flight to the core may show the core before or after the command, so it does
not update them. ``REPLAY_BUSY`` therefore reads 1 from the end of an
accepted ``REPLAY`` transfer, and not before.

The count bits of ``STATUS`` are ``FIFO_OVERFLOW``, ``TIMING_LOST``,
``METRIC_DROP`` and ``REPLAY_LOST``. Each is set when a snapshot shows that
the count behind it changed since the previous snapshot. The first snapshot
after a core reset or an ``hresetn`` reset only sets the reference.

The core marks every answer that it sends, and a core reset clears the mark.
An answer without the mark comes from a core that a reset has cleared or is
clearing, and the slave discards it: it loads no register and no level bit,
sets no sticky bit and does not count as a snapshot in the rules above. The
rest of an answer is held through a core reset, so the slave never takes a
partly cleared one.

The slave's two-flop synchronizer passes a core reset at the second
``hclk`` edge after ``core_rst_n`` falls, or at the third when it resolves
late, and the slave acts on it at the next edge, which is called R below
(the third or the fourth edge after the fall). A read whose data phase ends
at R is the first to show the reset. From R, ``CORE_IN_RESET`` reads 1 and the count registers and
level bits read 0. ``CORE_IN_RESET`` reads 0 again from the third ``hclk``
edge after the core's own reset synchronizer releases (the fourth when the
slave's synchronizer resolves late), and the core's synchronizer releases two
``core_clk`` edges after ``core_rst_n`` rises. Because the answers that the
slave takes in the cycles before R can be discarded, an event that the core
counts less than 20 ``hclk`` cycles (400 ns) before ``core_rst_n`` falls may
or may not set its count bit. An event counted earlier sets it.

Replay loss flag
~~~~~~~~~~~~~~~~

A replay is lost when, in any ``core_clk`` cycle from the first in which the
core is replaying to the last, a pair is dropped at the FIFO or the
``rx_fclk`` domain is in reset. The FIFO drop counts in the cycle in which
the core counts it in ``FIFO_OVERFLOWS``, and the reset counts while the core
sees the ``rx_fclk`` domain in reset, which is the same condition that sets
``TIMING_LOST``. A replay that ends lost flips a bit in the core's status
snapshot one ``core_clk`` cycle after its last cycle, and the core reports
the replay as running until then. The slave sets ``REPLAY_LOST`` when a
snapshot shows that bit changed, under the same first-snapshot rule as the
other sticky bits, and also when the acknowledge of a command shows it
changed. The snapshot or acknowledge that first shows ``REPLAY_BUSY`` at 0
after a lost replay therefore also sets ``REPLAY_LOST``.

The core takes a drop or a reset about three ``core_clk`` cycles after it
happens at the FIFO or at ``rx_rst_n``, and the replay starts and ends a few
cycles away from the acknowledge and from the last read of the record. An
event within 20 ``core_clk`` cycles of either end of the replay may or may
not count. A replay of P passes lasts 1,024 x P ``core_clk`` cycles, and the
FIFO can only overflow when pairs arrive faster than one a slot, which needs
``rx_fclk`` above 75 MHz.

A core reset ends a replay at once, and the replay's corrections are lost
with the core's state. ``REPLAY_LOST`` is set at edge R when the last replay
level that the slave took at R or before, from a snapshot or from the
acknowledge of a command, is 1. This covers a replay that ``REPLAY_BUSY``
shows running, and also a ``REPLAY`` that the slave answers at R - 1, for
which the reset clears ``REPLAY_BUSY`` before it ever reads 1. ``REPLAY_LOST``
reads 1 from R, the same edge from which ``REPLAY_BUSY`` reads 0, so no read
shows a replay that the reset ended as finished and good. "Where requests
meet" gives the outcome of a command for each edge at which the slave can
answer it.

To use the flag, clear ``REPLAY_LOST`` while no replay runs, issue
``REPLAY`` and wait until ``REPLAY_BUSY`` reads 0. ``REPLAY_LOST`` is then 0
for a good replay and 1 for a lost one.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Action
     - Acknowledge
     - Refused (ERROR) when
   * - ``SAVE`` p
     - copies the ``TAPS`` taps to profile p
     - after the last word is written
     - never
   * - ``LOAD`` p
     - loads profile p into the taps
     - after the last tap is written
     - never
   * - ``REPLAY`` n
     - replays the record n times (n = 0 is taken as 1)
     - when the replay starts
     - a replay is running, or ``RECORD_FULL`` is 0
   * - ``SLIP``
     - moves the pairing by one sample and restarts the record
     - at once
     - a replay is running
   * - write ``TAP_DATA``
     - writes one word of the tap store
     - after the write
     - never
   * - read ``TAP_DATA``
     - reads one word of the tap store
     - with the data
     - never

The core runs one command at a time, in the order that the bus issues them.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``SAVE``, ``LOAD`` and indirect access on the tap store
     - serialized by the single command handshake, in bus order
   * - a tap update and a load write on the same tap in the same cycle
     - the load write wins, and updates computed with the old taps are
       dropped
   * - a tap update while a save runs
     - dropped, so the profile is one coherent set
   * - ``LOAD`` during a replay
     - taken, and the replay goes on with the loaded taps
   * - replay against live samples
     - the FIFO is drained and live pairs are discarded during the replay,
       and the record stays frozen until the replay ends
   * - a full metric bank that the decoder has not freed when the other bank
     fills
     - symbols are dropped and counted, and the next block starts with the
       first symbol after a bank frees
   * - a replay or slip while a metric block is partly written
     - the partial block is abandoned and the next block starts at its first
       word
   * - a command that the slave has not answered before edge R
     - dropped: the slave answers ERROR at edge R, the transfer ends at
       R + 2, and ``CMD_DROPPED`` reads 1 from R + 1
   * - a command pending at an ``hclk`` reset
     - completes in the core, and its acknowledge is discarded
   * - a command written after a configuration write
     - the command waits until that configuration has arrived in the core
   * - ``REPLAY_LOST`` set in the cycle of a write of 1 to it
     - the set wins, and the bit reads 1. A write of 1 to ``REPLAY_LOST``
       whose data phase ends at R or later clears the bit that a core reset
       sets at R. One that ends at R - 1 or before leaves it set
   * - a core reset while ``REPLAY_BUSY`` reads 1
     - the replay ends and ``REPLAY_LOST`` reads 1 from R
   * - an accepted ``REPLAY`` that the slave answers at edge R - 1 or before
       (the transfer ends at R or before)
     - ``REPLAY_BUSY`` reads 1 from the end of the transfer until R, so never
       for an answer at R - 1, and ``REPLAY_LOST`` reads 1 from R
   * - a core reset between the start of a replay and its acknowledge, so
       that the slave has not answered the ``REPLAY`` before edge R
     - the ``REPLAY`` command is dropped, so ``CMD_DROPPED`` is set and
       ``REPLAY_LOST`` is not
   * - a refused ``REPLAY`` that the slave answers at edge R - 1 or before
       (the transfer ends with ERROR at R + 1 or before)
     - neither ``CMD_DROPPED`` nor ``REPLAY_LOST`` is set by it
   * - a snapshot answer without the core's mark (taken in the cycles before
       R)
     - discarded: no register, level bit or sticky bit changes
   * - an event counted less than 20 ``hclk`` cycles before ``core_rst_n``
       falls
     - its count bit may or may not be set
   * - an ``hresetn`` reset during a replay
     - ``REPLAY_LOST`` is cleared with the other registers and the replay
       runs on in the core. A lost replay that ends before the first snapshot
       after the release is not flagged, and one that ends later is
   * - the first snapshot after a core reset
     - only sets the reference, so it sets no sticky bit. The discarded
       answers before R are not snapshots
   * - a refused ``REPLAY``
     - no replay starts, and ``REPLAY_LOST`` is unchanged
   * - a FIFO overflow counted in the last cycle of a replay
     - counts toward that replay, and one counted in the next cycle does not
   * - ``REPLAY`` while the ``rx_fclk`` domain is in reset
     - refused, because the reset empties the record and ``RECORD_FULL``
       reads 0
