Demodulator specification
=========================

The ``demod`` block is the receive demodulator of one polarization of the
backhaul modem. It captures complex samples from the RF transceiver at two
samples a symbol, equalizes them with a fractionally spaced FFE that LMS adapts
from the decision error, removes the residual carrier phase with a
decision-directed phase rotator, folds the Tomlinson-Harashima precoded
256-QAM symbols into the precoding region and demaps them into bit metrics. The
metrics leave in 1,024-symbol blocks on a valid/ready port to the decoder. An
AHB-Lite slave on the fabric clock holds the configuration, the commands and
the status.

The block is one flat level in sky130hd (``sky130_fd_sc_hd``) with seven SRAM
macros. Its ports and registers are given in the interface specification
(``doc/interface.rst``). The bit-exact reference model in ``model/`` defines
every rounding and saturation of the arithmetic below, and where this text and
the model differ the model is corrected.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Edge
     - Period
     - Setup / hold uncertainty
     - Logic
   * - ``core_clk``
     - south
     - 13.333 ns (75 MHz)
     - 0.4 / 0.05 ns
     - equalizer, demapper, buffers, decoder port, FIFO read side
   * - ``rx_fclk``
     - west
     - 16.0 ns (62.5 MHz), 45 to 55% duty
     - 0.4 / 0.05 ns
     - capture flops, sample pairing, FIFO write side
   * - ``hclk``
     - north
     - 20.0 ns (50 MHz)
     - 0.6 / 0.05 ns
     - AHB-Lite slave, registers, interrupt

The three clocks are asynchronous to each other. The constraints keep the 50%
waveform of ``rx_fclk`` and add 0.8 ns of setup uncertainty to paths between
its opposite edges, which covers both duty-cycle extremes.

In the ``shift`` mode (``test_mode`` = 1, ``scan_en`` = 1) ``core_clk`` and
``hclk`` run at 40 ns, and the test clock mux clocks every ``rx_fclk`` flop
from ``core_clk``. ``test_mode`` also bypasses the reset synchronizers and the
synchronized copies of the other domain's reset that clear the FIFO and the
bus handshakes, forces every SRAM chip select inactive and enables every clock
gate. Those copies come from flops in the scan chains, so without the bypass a
shift would clear parts of the chains.

Resets
------

Each domain has its own active-low reset. Each is asserted asynchronously and
released synchronously by a ``reset_sync`` wrapper (two flops) in its own
domain. The flops that drive SRAM pins, and the state machines that compute
them, use a second copy of ``core_rst_n`` that is both asserted and released
synchronously. An asynchronous clear close to a clock edge could otherwise
give a macro a partly cleared address together with an active write.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``core_rst_n``
     - the core domain, the FIFO read side, the ``hclk`` side of every
       handshake (through a synchronized copy)
     - 160 ns (8 ``hclk`` cycles)
   * - ``rx_rst_n``
     - the ``rx_fclk`` domain, the FIFO (both sides)
     - 128 ns (8 ``rx_fclk`` cycles)
   * - ``hresetn``
     - the ``hclk`` domain, the core side of every handshake (through a
       synchronized copy)
     - 160 ns (8 ``hclk`` cycles)

Every clock must run during a reset. A reset shorter than its minimum length
may leave a synchronized copy in the other domain unset.

The FIFO is cleared while either of its domains is in reset, each side through
a synchronized copy of the other side's reset, so a reset of one domain alone
never leaves the two pointers disagreeing. The handshakes between ``hclk`` and
``core_clk`` are four-phase and are cleared the same way.

A reset of one domain alone has these effects:

* ``core_rst_n`` alone: a command pending in the core is dropped, its AHB
  transfer ends with ERROR, and the sticky ``CMD_DROPPED`` status bit is set.
  The taps return to the centre spike, the phase loop to zero, the record to
  empty and both metric banks to free. The partly written metric block is
  lost. After the release the complete configuration is sent again from the
  registers, and the core neither adapts nor accepts a command before it has
  arrived. A running replay ends, and ``REPLAY_LOST`` is set if the slave
  has seen the replay start (interface specification, Replay loss flag).
* ``rx_rst_n`` alone: the sample pairing restarts at an arbitrary sample, so
  the core sets the sticky ``TIMING_LOST`` status bit and its interrupt.
  ``TIMING_LOST`` is set for each entry of the ``rx_fclk`` domain into reset
  that the core sees while it runs. A domain that is still in reset when the
  core leaves reset sets nothing. The new pairing may be one sample off the taps. If advance valid is set (a
  block of phase steps has completed since the core reset, Phase advance),
  then from the cycle in which the core sees the domain enter reset until the
  next tap load write the core holds adaptation (the timing hold): no symbol
  writes a tap update, ``f`` keeps its value, and each loop update advances
  ``theta`` by the correction unit and half its proportional term (Phase
  loop). Decisions, metrics and the error power
  go on. Software finds the pairing and ends the hold with a profile load
  (see Recovery). Before the first block a reset of ``rx_fclk`` takes no
  hold, so a link that acquires from the centre spike adapts at once. A replay that is
  running when the reset starts, or that the reset overlaps, ends with
  ``REPLAY_LOST`` set.
* ``hresetn`` alone: the registers return to their reset values and are sent
  to the core as the complete configuration once the reset ends. The core
  keeps running with its previous configuration until then. A command pending
  in the core completes in the core, and its acknowledge is discarded. The
  configuration and command words are held from request to acknowledge
  through the reset, so a word that the core takes is always the one that was
  sent. The
  sticky status bits clear, and the first snapshot after the release sets
  none of them.

While a domain is in reset its ports accept nothing: ``dec_valid`` is low,
converter samples are dropped, and AHB accesses to core resources (commands and
the tap store window) end with ERROR. The AHB address-phase and response flops
are reset straight from ``hresetn``, which the system releases synchronously
to ``hclk``, so the first transfer after the release is either taken or held
off with ``hreadyout`` low until the rest of the slave leaves reset, and never
lost.

RTL freeze
----------

The RTL is frozen at commit d633930. A later change needs a reason from a
report, a review finding or a failing test. One such change was made: the
replay's jump corrections use the phase advance (see Phase loop), because
the loop lost lock after some replays at a carrier offset (bench run
``replay_return``, record in ``runs/replay.rst``). Release 2.0 changes the
RTL again, for the reasons given in its section below.

Release 2.0
-----------

Release 2.0 is a full respin of the block: new synthesis, placement and
routing in the outline, pins, macro places and power grid of release 1.0,
at the same limits. Its RTL differs from release 1.1 as described here.

Replay loss flag
~~~~~~~~~~~~~~~~

The replay loss flag (``STATUS`` bit 4 and ``IRQ_ENABLE`` bit 4, interface
specification, Replay loss flag) is part of the RTL. Release 1.1 added it by
an ECO, as a patch to a copy of the frozen RTL, with nine plain flops that
the frozen layout kept outside the scan chains. In release 2.0 the flag's
registers are swapped for scan flops and stitched into the chains like every
other register, so scan test reaches the flag's logic and the scan flush
covers them.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Function
   * - ``u_core_control.replay_loss``
     - ``core_clk``
     - a FIFO drop or an ``rx_fclk`` reset seen during the replay
   * - ``u_core_control.replay_lost``
     - ``core_clk``
     - toggle, flipped once for each lost replay
   * - ``u_core_control.status_data[56]``
     - ``core_clk``
     - the toggle in the status answer
   * - ``u_core_control.status_data[57]``
     - ``core_clk``
     - the answer mark, set in every answer to a snapshot request and
       cleared by the synchronous copy of the core reset
   * - ``u_ahb_regs.snapshot[56]``
     - ``hclk``
     - the toggle as the slave last took it
   * - ``u_ahb_regs.replay_seen``
     - ``hclk``
     - the last replay level that the slave took, cleared one cycle after
       the slave sees a core reset
   * - ``u_ahb_regs.sticky[4]``
     - ``hclk``
     - ``REPLAY_LOST``
   * - ``u_ahb_regs.irq_enable[4]``
     - ``hclk``
     - ``IRQ_ENABLE`` bit 4

Release 1.1 had a ninth register, ``u_ahb_regs.replay_hold``, which held
``replay_seen`` once the slave had taken an answer of the cleared core. The
slave now discards such an answer, so the level that it would have cleared
stays in the snapshot until the slave sees the reset, and the register is
removed.

Release 1.1 left two cases near a core reset as they were in release 1.0.
Both are resolved:

* A snapshot that the slave took in the two ``hclk`` cycles before it saw a
  core reset held the cleared counts and levels. It set ``FIFO_OVERFLOW``,
  ``TIMING_LOST`` and ``METRIC_DROP`` when their counts were not 0, and a
  read in the next cycle could show ``REPLAY_BUSY`` at 0 and ``REPLAY_LOST``
  at 0 for a replay that the reset had ended. The slave now discards every
  answer without the core's mark, so such an answer changes no register and
  sets no sticky bit, and the mark guards all four count bits.
* A ``REPLAY`` whose acknowledge the slave took in the cycle before it saw
  the core reset ended OKAY, but the reset cleared ``REPLAY_BUSY`` before it
  read 1, and ``REPLAY_LOST`` stayed 0. The slave now keeps the last replay
  level that it took, the acknowledge's included, in ``replay_seen``, which
  clears one cycle after the snapshot. ``REPLAY_LOST`` is set from it and
  reads 1 from the edge at which ``REPLAY_BUSY`` is cleared.

The mark is only safe if nothing else in an answer changes when the core
reset asserts, because ``core_rst_n`` is asynchronous to ``hclk`` and a
clear that falls inside the slave's capture window would resolve bit by bit.
The answer registers of the core therefore have no reset: ``status_data``
apart from the mark, ``command_levels``, ``command_refused`` (a register of
its own, loaded with the levels) and ``command_read_data``. They change only
when the core answers, and they are held from the acknowledge to the end of
each four-phase handshake. The mark is a single flop, which the synchronous
copy of the core reset clears within three ``core_clk`` cycles of
``core_rst_n`` falling. Either value that the slave takes while it changes is
safe: 0 discards a stable answer and 1 takes it. The core raises an
acknowledge only after it has written the answer, and the slave takes an
answer only on its synchronized acknowledge, so the slave never reads one of
these registers before it has been written.

Update error copies
~~~~~~~~~~~~~~~~~~~

In release 1.0 the rotator encoded ``u`` and registered its radix-8 digits
once (30 flops), and every tap read them in cycle 9. The worst ``core_clk``
setup path of sign-off run ``signoff-650d6cb`` (+0.070 ns, from
``u_rotator.u_i_neg[2]`` to a tap 9 accumulator) spent 6.3 ns from the digit
register to the first gate of the tap in broadcast buffers and in select
gates that synthesis shared among the taps, and 5.2 ns in the tap's own
selection and adder. In release 2.0 each tap slice registers its own copy of
``u`` at the end of cycle 8 and encodes it in cycle 9 (Symbol slot and
adaptation loop), so the long wires move into cycle 8. On the placed design
of run ``flow-0c0b595`` the worst path into the digit registers had 2.6 ns
of setup slack (``runs/placement.rst``), and the encoder leaves cycle 8 for
cycle 9, so more than that remains for the ``u`` nets to reach the ten
slices. The loop latency stays 10 core cycles, and the arithmetic is
unchanged.

Release 2.1
-----------

Release 2.1 lowers the workload power by clock gating, at the same function.
Every port and every register that the bus reads behaves in every cycle as in
release 2.0, and the arithmetic, the pipeline and the loop latency are
unchanged. Release 2.0 drew 97.75 mW on the workload, and the goal of release
2.1 is 88.0 mW. The RTL adds 65 clock gates to the delay line's (Clock
gating) and one signal from ``core_control`` to the equalizer, the
configuration's load strobe ``config_load``. Of the 5,344 flops of the
synthesized netlist, 3,953 are behind a gate, against the 320 of the delay
line in release 2.0. The registers whose load enable a gate now takes over
keep that enable as a multiplexer, because ``test_mode`` opens every gate and
the registers must hold in ``test_mode`` as before. Only the metric write
data drops its enable.

A register may hold another value than in release 2.0 in a cycle in which
nothing reads it. These are the gated stage registers between symbols, the
registers at the SRAM ``dout0`` pins between reads (a macro no longer sees
the unselected edges after which its model drives ``dout0`` unknown), and the
command answer after a ``SAVE``, a ``LOAD`` or a ``TAP_DATA`` write, which
the slave does not take.

The lockstep test (``tests/lockstep/run.sh``) builds the released testbench
around a ``demod`` that runs this RTL and the RTL of release 2.0 (commit
4a154c5, each module renamed by a prefix) on the same inputs. It runs the
twelve runs of the testbench and stops at the first output that differs at
an edge of any clock or 1 ps after it. ``tests/lockstep/broken.sh`` shows it
failing on a copy with one gate enable inverted.

Release 2.2
-----------

Release 2.2 is release 2.1 with one change to the phase loop. Under the
timing hold after an ``rx_fclk`` reset, each loop update adds half its
proportional term to ``theta`` as well as the correction unit (Phase loop),
where release 2.1 added the correction unit alone. The recovery procedure
gives its factor and time limit (Recovery after a reset of ``rx_fclk``).
Every port and every register that the bus reads behaves as in release 2.1
outside the hold.

Release 2.3
-----------

Release 2.3 is release 2.2 with a rotation table of 2,048 steps a turn in
place of 256 (Arithmetic), so that the error power in service does not
depend on where the carrier's phase falls between two entries. The recovery
procedure compares each of its reads with one read in service and needs this
at every carrier offset, a static carrier included. The procedure now issues
the slip within 250 live pairs of ``RECORD_FULL`` (Recovery after a reset of
``rx_fclk``). Every port and register behaves as in release 2.2, except
that the values that follow the rotation (metric words, ``ERROR_POWER`` and
the taps) follow the finer table.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Function
   * - ``rx_capture``
     - ``rx_fclk``
     - 10 rising-edge and 10 falling-edge capture flops, Q retimed to the
       rising edge, two consecutive samples packed into one 40-bit pair
   * - ``sample_fifo``
     - both
     - 8 pairs in flops, 4-bit Gray pointers through ``sync_2ff``, whole
       pairs dropped on overflow
   * - ``sample_store``
     - ``core_clk``
     - record of the last 1,024 samples, replay, pairing slip, one pair a
       symbol slot to the FFE
   * - ``ffe``
     - ``core_clk``
     - delay line of ``TAPS`` + 8 samples, ``TAPS`` tap slices, adder tree
   * - ``lms_update``
     - ``core_clk``
     - one in each tap slice, 24-bit accumulator update from the slice's own
       copy of ``u``
   * - ``phase_rotator``
     - ``core_clk``
     - NCO with proportional and integral loop, sine and cosine table,
       rotation and rotate-back
   * - ``thp_slicer``
     - ``core_clk``
     - modulo fold, 16-PAM decision per dimension, error, phase error
   * - ``demapper``
     - ``core_clk``
     - max-log metrics, 4 bits for each of the 8 code bits
   * - ``metric_buffer``
     - ``core_clk``
     - two 1,024-symbol banks in ping-pong
   * - ``decoder_port``
     - ``core_clk``
     - block read-out through a skid buffer
   * - ``tap_store``
     - ``core_clk``
     - profile save and load, indirect AHB access
   * - ``ahb_regs``
     - ``hclk``
     - AHB-Lite slave, registers, interrupt, handshakes to the core

Capture and pairing
~~~~~~~~~~~~~~~~~~~

A sample is the I value on ``rx_data`` at a rising edge of ``rx_fclk`` and
the Q value at the following falling edge. Both are 10-bit two's complement.
The falling-edge flops are retimed to the next rising edge, and two
consecutive samples form a pair, the earlier one first. Pairing starts with
the first sample whose I is taken on the third rising edge after ``rx_rst_n``
rises. A pair is written into the FIFO every other ``rx_fclk`` cycle. When the
FIFO is full the pair is dropped, the overflow count increments and pairing
goes on, so the parity of later pairs is kept.

A pair is 40 bits: ``{s1_q, s1_i, s0_q, s0_i}``, 10 bits each, with ``s0`` the
earlier sample.

Sample store and replay
~~~~~~~~~~~~~~~~~~~~~~~

The equalizer works in symbol slots of two core cycles. In live operation the
sample store takes at most one pair from the FIFO in each slot and passes it to
the FFE. The same pair is written into the sample buffers at the record's
write address: ``s0`` into sample buffer 0 and ``s1`` into sample buffer 1, as
``{12'b0, q, i}``. The record is circular over 512 pairs (1,024 samples). A
slot that finds the FIFO empty is a bubble.

The ``SLIP`` command moves the pairing by one sample. The store keeps the later
sample of each FIFO pair and passes ``{held s1, new s0}`` as the pair, so the
symbol instant moves from the first to the second sample of each FIFO pair, or
back. A slip restarts the record. The slip is kept through a reset of
``rx_fclk`` and through a replay, and a core reset clears it. A sample held from before a reset of the
``rx_fclk`` domain is never paired: the first FIFO pair after the reset only
replaces it, so the first pair after the jump holds new samples only.

``REPLAY`` with a pass count P (1 to 15) freezes the record and reads it back,
oldest pair first, one pair a slot, P times over. The FIFO is still drained in
every slot and its live pairs are discarded and counted, so replay never
overflows the FIFO. The record must be full, as ``RECORD_FULL`` shows, or
the command is refused with ERROR. After the last pass the store returns to
live pairs and restarts the record. ``RECORD_FULL`` is set once 512 live pairs
have entered since the last core reset, slip, return from a replay, or reset
of ``rx_fclk`` outside a replay, and each of these restarts the record, so an
accepted replay never reads a record with a seam.

Every change of sample source is a jump: the first pair after a core reset or
after a reset of the ``rx_fclk`` domain, a slip, the start of a replay, the start of each later pass and the return to
live pairs. The first pair after a jump carries a jump mark, which has two
effects. First, the window of a symbol mixes old and new samples until
``TAPS``/2 pairs of the new segment have entered, so the first ``TAPS``/2 - 1
symbols after a jump write no tap, no phase-loop state, no error power and no
metric. Second, the NCO phase is set for the new sample's time from the
phase advance (see Phase loop).

Symbol slot and adaptation loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core runs a free slot phase that alternates every cycle. A pair enters the
delay line at the clock edge that ends the second cycle of a slot. Call that
edge the end of cycle 0 of the symbol. In a bubble the delay line holds.
Every later stage carries a valid bit, and a symbol reaches each stage the
same number of cycles after its entry at any input rate, so the loop latency
is fixed in core cycles. The larger stage registers are clocked only at the
edges at which they load a symbol (Clock gating).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage (each ends in a register)
   * - 1
     - Booth encoding of the ``TAPS`` window samples
   * - 2
     - partial products with the tap registers, compressed to carry-save form
   * - 3, 4
     - adder tree and FFE output ``y``
   * - 5, 6
     - NCO phase to sine and cosine, rotation to ``z``
   * - 7
     - fold, decision, error and phase error, first levels of the rotate-back
   * - 8
     - rest of the rotate-back, negation, mu scaling and saturation to ``u``,
       which every tap slice registers in its own copy; regressor and update
       arming, registered for every tap
   * - 9
     - in every tap slice, radix-8 Booth encoding of its copy of ``u`` and
       the update multiply-accumulate into its accumulators; phase-loop
       update
   * - 10
     - first product that reads the updated taps

The loop latency follows from the table. The copies of ``u`` are loaded on
the edge that ends cycle 8, each tap's accumulator holds the update at the
end of cycle 9, and the first product that reads it is formed in cycle 10,
which is cycle 2 of the symbol that entered at the end of cycle 8. An update
therefore takes effect 10 core cycles after its sample enters the FFE. The
next three symbols at full rate (entering at the end of cycles 2, 4 and 6)
use the old taps, and the symbol entering at the end of cycle 8 is the first
to use the new ones.

Each tap slice holds its own copy of ``u`` (``update_i_copy`` and
``update_q_copy``, 8 bits each) and its own radix-8 encoder ahead of its
update multiplier, so the ten slices hold 160 copy flops. The rotator's
cycle-8 logic ends at these copies, and ``u`` reaches them as 16 nets of ten
loads each. The whole cycle-9 path of a tap then stays inside its slice: copy
register, encoder, selection of the multiples, carry-save tree and the
carry-propagate adder of the accumulator. A single register of encoded
digits in the rotator would instead feed select logic that flat synthesis
shares among the ten slices, and those nets cross the band in cycle 9 (see
Release 2.0). Synthesis keeps the ten copies apart with a keep
attribute, because it would otherwise merge equal registers, and the flow
places each copy's flops among the cells of its own slice.

The other signal that every tap reads in cycle 9 is the update enable of its
accumulators. It gets the same treatment: each tap registers the cycle-8
arming of the update (``u_ffe.update_armed[k]``, one flop per tap, kept apart
in the same way) and combines it in cycle 9 with the terms that the cycle-9
rules need (``LMS_ENABLE``, the bubble count of the window, and a save or a
load write in that cycle). The shared net then has ten loads, and each slice
forms the enable of the clock gate of its own 48 accumulator flops. The
regressor select needs no copy, because it is read in cycle 8 and each tap
registers its own regressor and its triple at the end of cycle 8, so no tap
reads a shared regressor net in cycle 9.

Delay line
~~~~~~~~~~

The delay line holds ``TAPS`` + 8 complex samples, ``x[0]`` the newest. When
a pair enters, ``x[0]`` takes ``s1``, ``x[1]`` takes ``s0`` and every other
entry moves two places down. Tap ``k`` (0 to ``TAPS`` - 1) multiplies
``x[k]``.

In the four slots that follow a symbol's entry, up to four pairs enter, so by
cycle 9 the sample that tap ``k`` multiplied lies in ``x[k+8]``, or in
``x[k+6]`` when one of those slots was a bubble. Each symbol carries the count
of bubbles in those four slots. With one bubble the update takes ``x[k+6]``.
With two or more bubbles (only when the FIFO runs dry) the update is dropped.
At 62.5 MS/s or more a window holds at most one bubble.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Scale
   * - sample ``x``
     - 10-bit signed I and Q
     - one symbol unit is 16 LSB
   * - tap ``c``
     - 16-bit signed I and Q
     - 1.0 is 16,384 (bits 23:8 of the 24-bit accumulator)
   * - FFE output ``y``, rotated ``z``
     - 16-bit signed
     - one symbol unit is 256 LSB
   * - sine, cosine
     - 10-bit signed
     - 1.0 is 512
   * - NCO phase
     - 24-bit unsigned
     - 2^24 is one turn, the top 11 bits index the table
   * - error ``e``
     - 9-bit signed
     - one symbol unit is 256 LSB
   * - update error ``u``
     - 8-bit signed
     - as ``e``, scaled by mu
   * - phase error
     - 15-bit signed
     - ``e`` LSB times decision units

Every right shift below is arithmetic and rounds toward minus infinity.
``sat(n, v)`` limits ``v`` to the range of an ``n``-bit signed number.

Arithmetic
~~~~~~~~~~

FFE output (cycles 1 to 4)::

   y = sat(16, (sum over k of c[k] * x[k]) >> 10)

computed for I and Q as a complex product without conjugate.

Rotation (cycles 5 and 6), with ``t`` the table index (bits 23:13) of the
symbol's NCO phase::

   COS[t] = floor(511 * cos(2 pi (t + 1/2) / 2048) + 0.5)
   SIN[t] = floor(511 * sin(2 pi (t + 1/2) / 2048) + 0.5)
   z_i = sat(16, (y_i * COS[t] + y_q * SIN[t]) >> 9)
   z_q = sat(16, (y_q * COS[t] - y_i * SIN[t]) >> 9)

The table has 2,048 steps a turn, each entry at the middle of its step, so
the phase error that it leaves is at most 0.09 degrees. At the mean ``|d|^2``
of 170 symbol units squared that adds at most 26 LSB squared to ``|e|^2``,
wherever the carrier's phase falls between two entries, so the error power
in service does not depend on the carrier's phase. In the model at noise
0.04 and the reset gains, the highest of 64 reads of ``P`` taken 128 symbols
apart is at most 1.34 times the lowest at every carrier offset from 0 to
1 kHz (model check ``test_error_power_steady``, which fails on a table of
256 steps). The core keeps the first
quadrant as 512 magnitudes of 9 bits. Bits 23:22 give the signs, and in
quadrants 1 and 3 the index is bits 21:13 inverted, because the entries sit
at the middle of their steps.

Fold, decision and error (cycle 7) are bit selects. The fold keeps bits 12:0
of ``z`` as a signed 13-bit value ``f``, in the range -16 to +16 symbol units.
The decision is the odd integer ``d = 2 * (f >> 9) + 1`` (bits 12:9 of ``f``
with a 1 appended), from -15 to +15. The error is ``e = f - 256 * d``, which
is bits 8:0 of ``f`` with bit 8 inverted, from -256 to +255. The phase error
is::

   p = e_q * d_i - e_i * d_q

Rotate-back and update error (cycles 7 and 8), with the symbol's own ``t``::

   b_i = (e_i * COS[t] - e_q * SIN[t]) >> 9
   b_q = (e_q * COS[t] + e_i * SIN[t]) >> 9
   u   = sat(8, (-b) >> MU_SHIFT)        for I and Q

Tap update (cycle 9), for each tap ``k`` with regressor ``r = x[k+8]`` or
``x[k+6]`` as above::

   a_i[k] = sat(24, a_i[k] + u_i * r_i + u_q * r_q)
   a_q[k] = sat(24, a_q[k] + u_q * r_i - u_i * r_q)
   c[k]   = a[k] >> 8

Error power (cycle 9)::

   P = P - (P >> 8) + e_i * e_i + e_q * e_q         (26-bit unsigned)

Every symbol that passes the jump suppression updates ``P``, live or
replayed, whatever ``LMS_ENABLE`` and ``LOOP_ENABLE``.

Phase loop
~~~~~~~~~~

The NCO keeps a 24-bit phase ``theta`` and a 24-bit signed frequency ``f``,
both wrapping. For each symbol that updates the loop (cycle 9,
``loop_enable`` high, no jump suppression)::

   g     = p << 6                                 (24-bit signed)
   s     = f + (g >> KP_SHIFT)                    (24-bit signed phase step)
   theta = theta + s
   f     = f + (g >> KI_SHIFT)

using the old ``f`` in the phase step, and the ``KP_SHIFT`` and ``KI_SHIFT``
of the symbol's cycle 8. A symbol that is under the timing hold (Resets) in
its cycle 8 updates the loop as::

   theta = theta + u + (g >> (KP_SHIFT + 1))

with its correction unit ``u`` (Jump corrections) in place of ``f``. ``f``
keeps its value, and the step is not held for the phase advance. On the
right pairing the proportional path keeps ``theta`` on the carrier's phase,
which open-loop steps of ``u`` would leave behind by the error of ``u`` and
by the phase that the carrier advances over the pairs lost to the reset. On
a wrong pairing the phase error is mostly noise, and the half gain slows the
random walk of ``theta``. A core reset sets ``KP_SHIFT`` to 6 and
``KI_SHIFT`` to 12. A symbol's rotation and rotate-back use the value that the
``theta`` register holds during the symbol's cycle 4, plus the symbol's own
jump correction. A jump mark also writes that correction into ``theta`` at the
end of the marked symbol's cycle 4.

The mean of ``|d|^2`` over the 16-PAM grid is 170, so the proportional path
alone removes about 2^-``KP_SHIFT`` of a phase error in each update. With
``KI_SHIFT`` at most 2 ``KP_SHIFT`` + 2 the loop is at most critically damped,
and a phase error left by a jump or a load decays with a time constant of
about 2^(``KP_SHIFT`` + 1) updates.

Jump corrections
^^^^^^^^^^^^^^^^

A jump correction turns ``theta`` by the phase that the carrier advances over
the pairs that the jump skips or repeats, counted in the correction unit
``u``. ``u`` is the phase advance ``a`` (below) once a block has completed
since the core reset, and ``f`` before that.

* The start of a replay or of a later pass subtracts ``512 * u``.
* The return to live pairs adds the return sum. The return sum adds ``u`` in
  every cycle with ``live_discard`` and is cleared by the return mark.
* A jump after a reset or a slip corrects nothing.

While ``loop_enable`` is low no jump correction is applied, and ``theta``
keeps its value through a replay. The return mark still clears the return
sum.

Phase advance
^^^^^^^^^^^^^

The phase advance ``a`` is measured from the phase steps of live symbols in
blocks. The registers are listed below.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Written
   * - ``theta``
     - 24, unsigned
     - loop update, jump correction
   * - ``f``
     - 24, signed
     - loop update
   * - return sum
     - 24, signed
     - ``+ u`` in every cycle with ``live_discard``, cleared by the return
       mark
   * - held step
     - 24, signed
     - ``s`` on a loop update of a live symbol
   * - block sum
     - 33, signed
     - ``+ s`` when a step is added at a count of 256 or more
   * - block count
     - 10, unsigned
     - ``+ 1`` when a step is added
   * - ``a``
     - 24, signed
     - (block sum + ``s``) ``>> 9`` when the added step brings the count to
       768
   * - advance valid
     - 1
     - set with the first write of ``a``, cleared only by a core reset

A loop update of a live symbol holds its step ``s``, and the block adds it two
edges later, at the end of the symbol's cycle 11. Replay symbols are not
added. Each added step increments the block count, and from a count of 256 on
it is also added to the block sum. The step that brings the count to 768
writes ``a`` from the block sum including its own step, sets advance valid,
clears the block sum and sets the count back to 256. The first block after a
clear therefore spans 768 updates, of which the first 256 are counted but not
summed so that the phase pulled in after the clear stays out of the mean.
Later blocks follow every 512 updates.

The block sum, the block count and every held step not yet added are cleared
by any of these:

* a jump mark, at the end of the marked symbol's cycle 4
* a tap load write
* a change of ``KP_SHIFT``, ``KI_SHIFT`` or ``loop_enable``, found by
  comparing each with its value in the cycle before

A configuration that is sent again with the same values clears nothing.
``a`` and advance valid are kept through slips, resets of ``rx_fclk`` and
loads, because the carrier offset does not change with them. Because a
change of ``loop_enable`` clears the block and only loop updates are added,
the block stays empty while the loop is disabled.

The 256 skipped updates are at least four loop time constants for
``KP_SHIFT`` up to 5 (with ``KI_SHIFT`` at most 2 ``KP_SHIFT`` + 2). At the
reset gains they are two time constants.

Same-edge rules
^^^^^^^^^^^^^^^

These rules fix the order of events for a cycle-by-cycle comparison with the
reference model:

a. ``live_discard`` adds the ``u`` of its own cycle. A discard in the return
   mark's cycle 4 goes into the new return sum, not into that return's
   correction.
b. A clear wins over the block on its edge. The step of a loop update on the
   edge of a clear or on one of the two edges before it is dropped, so a tap
   load write on the edge where the 768th step would be added leaves ``a``
   unwritten.
c. Live symbols that entered before the first replay symbol and update the
   loop after its cycle 4 are added to the new block, among its skipped
   updates.
d. ``a`` and advance valid are written at the end of cycle 11 of the symbol
   whose step completes the block. A jump correction uses them from the next
   cycle on.

Loop updates fall on odd edges after entry and jump corrections on even ones,
so the two never meet. Steps are added on odd edges and never meet the clear
of a jump mark. The held step has its own adder beside the ``theta`` adder,
and the block sum is added one cycle later, to keep a third carry chain out of
cycle 9.

``f`` alone is a poor unit for the corrections. At the reset gains it wanders
by about 90 LSB rms, and the floor of ``g >> KI_SHIFT`` holds it some 40 LSB
below the carrier's step while the proportional term makes up the rest. A
3-pass replay at 62.5 MS/s discards about 1,280 live pairs, and over that many
symbols an error of 90 LSB in the step leaves 2.5 degrees at the return.

Replay at a carrier offset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The corrections are checked in the reference model at carrier offsets of
+1, -1, +10 and -10 kHz (``TAPS`` = 10), which is the offset range they
cover. The streams are those of the channel model with a 2 degree phase and
noise of 0.1 symbol units rms in each dimension. The 1 kHz runs start from
the centre spike at the reset gains. Those gains do not pull in 10 kHz, so
the 10 kHz runs start from the trained profile of the case files
(``profile_trained.hex``) with ``KP_SHIFT`` 5 and ``KI_SHIFT`` 10. Each run replays
the 512 pairs before a start point (25 start points from 1,800 to 3,240 live
pairs, in steps of 60) and passes when no decision differs from the
transmitted symbol, rotated by the quadrant that the loop held before the
replay, in the passes and in the 1,024 symbols after the return. Live pairs
arrive in five of six slots at 62.5 MS/s and in every slot at 75 MS/s.

``test_replay_sweep`` runs seed 2 at 62.5 MS/s with 1, 2 and 3 passes. All
300 runs pass, and the largest phase left at the return is 1.7 degrees at
+1 kHz, 2.4 at -1 kHz, 1.8 at +10 kHz and 1.6 at -10 kHz. With the former
corrections, which used ``f`` in place of ``a``, 59 of these runs had decision
errors after the return and 14 lost lock (more than 100 errors).
``test_replay_sweep_long`` adds seeds 1 and 3, 75 MS/s and 8 and 15 passes,
with the results below.

.. list-table::
   :header-rows: 1

   * - Passes
     - Offsets
     - Runs with errors
     - Runs that lost lock
     - Largest phase at the return (degrees)
   * - 1, 2, 3
     - all four
     - 0 of 1,800
     - 0
     - 2.4
   * - 8
     - all four
     - 68 of 600
     - 7
     - 27.8
   * - 15
     - all four
     - 217 of 600
     - 93
     - 37.1

Replays of more than 3 passes are therefore not covered (see Limitations of
the replay correction). The error of ``a`` sets this limit, because it
builds up over every discarded pair. Over 60 blocks for each offset and rate
(480 in all, ``test_advance_accuracy``), ``a`` is within 28 LSB rms of the
carrier's step and at most 82 LSB from it.

``test_second_replay`` issues a second 3-pass replay 520 live pairs after the
first return, at 12 start points from 1,800 to 2,460 and the same four
offsets, and passes with the same rule. ``test_replay_before_first_block``
replays 3 passes from 512, 600, 767, 768 and 800 live pairs after the core
reset, before the first block, so that the corrections use ``f``. Of these
20 runs, 4 had decision errors after the return and 3 of them lost lock. ``test_loop_disabled_replay`` and
``test_setting_change_clears_block`` check the rules for a disabled loop and
for a change of the loop settings.

Advancing ``theta`` by ``(TAPS/2 - 1) * u`` at each jump, for the symbols
whose loop updates the suppression drops, was tried and is not used. At
10 kHz it moved the mean phase at the return by about 0.35 degrees, as
expected, but the rms phase at the return over 150 runs went from 0.54 to
0.50 degrees, which is within the spread of the measurement.

Demapper
~~~~~~~~

Each dimension of the folded value ``f`` carries four code bits of a 16-PAM
point. Point ``d`` (odd, -15 to +15) has index ``i = (d + 15) / 2`` and label
``i ^ (i >> 1)`` (Gray). Its images at ``d + 32`` and ``d - 32`` carry the same
label, so the candidates for a dimension are -17 to +17 in steps of 2, with -17
labelled as +15 and +17 as -15. For each code bit ``b`` (0 to 3)::

   D0 = min over candidates q with label bit b = 0 of (f/256 - q)^2
   D1 = min over candidates q with label bit b = 1 of (f/256 - q)^2
   m  = max(-8, min(7, floor((D1 - D0) / 2)))

computed exactly. A positive metric favours a 0. The metric word is
``{m_q3, m_q2, m_q1, m_q0, m_i3, m_i2, m_i1, m_i0}``, 4 bits each with
``m_i0`` in bits 3:0.

Profiles and taps
~~~~~~~~~~~~~~~~~

After a core reset every tap is zero except tap ``TAPS``/2, which is 1.0 on I
(accumulator 2^22). The tap store keeps profile ``p`` (0 to 7) at words
``32p`` to ``32p + TAPS - 1``, tap ``k`` at word ``32p + k`` as
``{c_q, c_i}``.

``SAVE p`` copies the taps to the profile, one word a cycle. Tap updates are
dropped while a save runs, so the profile is one coherent set. ``LOAD p``
reads the profile and writes each tap accumulator as ``{c, 8'b0}``. The tap
registers have their own enable (a valid update or a load write), which also
opens their clock gate. A load write wins over an update in the same cycle,
and a symbol drops its update when a load write fell anywhere from its cycle 2
to its cycle 9, because it was computed with the old taps.

Metric buffer and decoder port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bank A is metric buffers 0 and 1 (symbols 0 to 511 and 512 to 1,023), bank B
is buffers 2 and 3. The writer fills one bank with the metrics of live symbols
that pass the jump suppression. When a bank is full the writer hands it to the
decoder side and moves to the other bank if that bank is free. If it is not,
symbols are dropped and counted until it frees, and the next block starts with
the next symbol. A replay or a slip abandons the partly written block. A reset
of ``rx_fclk`` does not abandon it.

The decoder side reads a full bank one word a cycle while ``dec_ready`` is
high, through a skid buffer, and frees the bank after its last word. Block
start marks the first word of each block.

The throughput figure is the number of core cycles between the first and the
last block start of at least three consecutive blocks, divided by the symbols
in between. At 75 MS/s with ``dec_ready`` high it is 2.0.

Recovery after a reset of ``rx_fclk``
--------------------------------------

A pairing restarts at an arbitrary sample after ``rx_rst_n``, so the symbol
instant may move by half a symbol against the taps. Once the loop has
measured the carrier's step, the core holds adaptation from the reset until
the next profile load (Resets). The taps and ``f`` keep their values, and
``theta`` runs on at the phase advance with the proportional path at half
gain. On the right pairing the error power therefore stays near its value in
service, and on the wrong pairing it is many times higher.

Keep the ``ERROR_POWER`` read in service as the trained value ``P0``, for
example when the profile is saved. Recover the link as follows:

1. Wait for ``RECORD_FULL`` to clear and set again (512 live pairs after the
   reset) and read ``ERROR_POWER``.
2. If it is more than 4 ``P0``, issue ``SLIP`` within 250 live pairs of
   ``RECORD_FULL`` setting (8 us at 62.5 MS/s), and wait for ``RECORD_FULL``
   again.
3. Load the profile. The load ends the hold, and LMS and the phase loop adapt
   again. The load needs no time limit.
4. Read ``ERROR_POWER`` 1,024 live symbols after the load. If it is at most
   2 ``P0``, replay with at most 3 passes. If it is higher, the recovery has
   failed. Do not replay, and acquire the link again as after a core reset.

``ERROR_POWER`` follows ``|e|^2`` with a time constant of 256 symbols
(``P``, Arithmetic), so a read soon after the slip still holds part of the
wrong pairing's error power. The read of step 4 comes late enough to show
only the pairing that was loaded.

The factors and the time limit come from the recovery trial
(``tests/recovery_trial``, run ``recovery-trial-12572ed``). It runs the
recovery sequence of the testbench on three channels (the model's, and two
with postcursors of about 0.1 and 0.4), with a static carrier and at
offsets of 6.25, 64 and 150 Hz and 1 kHz either way with the reset gains,
and at +10 and -10 kHz with ``KP_SHIFT`` 5 and ``KI_SHIFT`` 10, with noise of 0.04 and 0.1 symbol units rms, four seeds and
four reset points, and with the slip 0 or 250 live pairs after
``RECORD_FULL``. The release 2.2 column is the same trial on the RTL of
release 2.2, whose table had 256 steps a turn (run
``recovery-trial-12572ed-r22``).

.. list-table::
   :header-rows: 1

   * - Figure, in multiples of ``P0``
     - Release 2.3, 0 to 150 Hz
     - Release 2.3, 1 and 10 kHz
     - Release 2.2, 0 to 150 Hz
   * - right pairing at ``RECORD_FULL``
     - 0.72 to 1.80
     - 0.77 to 2.06
     - 0.31 to 5.85
   * - wrong pairing at ``RECORD_FULL``
     - 21.4 to 131.4
     - 19.3 to 126.8
     - 9.35 to 128.6
   * - read of step 4 after a right slip decision
     - 0.75 to 1.60
     - 0.44 to 1.58
     - 0.17 to 4.98
   * - right pairing under the hold, every 256 live pairs for 6,144
     - 0.76 to 2.35
     - 0.39 to 2.41
     - 0.18 to 8.11
   * - failed recoveries
     - 0 of 2,016
     - 0 of 1,152
     - 197 of 2,016: 166 good recoveries above 2 ``P0`` at step 4, 6
       right pairings slipped, 25 with decision errors after the replay

The right pairing reads at most 2.06 ``P0`` at ``RECORD_FULL`` and the wrong
pairing at least 19.3 ``P0``, so the factor 4 has a margin of about 2 on
each side. Every recovery read at most 1.60 ``P0`` at step 4, a margin of
1.25 below the factor 2.

On a wrong pairing the phase error is noise, so ``theta`` wanders under the
hold, and after a late slip the loop may not pull back to the carrier's
phase. At 10 kHz, with the slip 500 live pairs after ``RECORD_FULL``, 1 of
192 wrong pairings failed the read of step 4 (92 ``P0``), 2 did at 1,000
pairs and 13 at 2,000. None failed at lower offsets up to 2,000 pairs. The
limit of 250 live pairs therefore has a margin of about 2. On release 2.2's
RTL, whose loop under the hold is the same, one wrong pairing at 10 kHz and
noise 0.1 was slipped 248 live pairs after ``RECORD_FULL`` and did not pull back
(21.2 ``P0`` at step 4), so such a failure within the limit is rare but not
ruled out. Step 4 then calls the recovery failed.

Limitations of the replay correction
------------------------------------

The hardware does not guard against the cases below. Software must follow the
procedure given with each.

.. list-table::
   :header-rows: 1

   * - Case
     - Effect
     - Procedure
   * - a block measured while the loop was not locked (fade, pull-in, a
       profile loaded on the wrong pairing)
     - nothing checks lock during a block, so such a block writes a wrong
       ``a``, and a quadrant slip inside a block moves ``a`` by 8,192 LSB
       (about 225 degrees at the return of a 3-pass replay)
     - issue ``REPLAY`` only after the loop has held lock, with
       ``ERROR_POWER`` near its trained value, for at least 1,024 live
       symbols since the last fade, slip, load or change of the loop settings
   * - a replay before the first block completes after a core reset
     - the corrections use ``f``, and 4 of 20 such replays in the model had
       decision errors after the return (Replay at a carrier offset)
     - wait for at least 1,024 live symbols with the loop enabled after the
       core reset, which the rule above already requires
   * - more than 3 passes
     - the error of ``a`` builds up over every discarded pair, and 217 of 600
       runs with 15 passes had decision errors
     - replay with at most 3 passes
   * - a reset of ``rx_fclk``, a core reset or a FIFO overflow during a
       replay
     - the return correction counts only the live pairs that were discarded,
       so pairs lost to a reset or an overflow are not corrected, and a core
       reset ends the replay with the loop, the block and ``a`` cleared
     - clear ``REPLAY_LOST`` before the replay, and if it reads 1 after the
       replay (interface specification, Replay loss flag), treat the result
       as lost and follow the recovery steps above

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Use
   * - Sample buffer 0, 1
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - earlier and later sample of each pair, circular, frozen during replay
   * - Tap store
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - eight profiles of ``TAPS`` complex taps
   * - Metric buffer 0 to 3
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - bank A is buffers 0 and 1, bank B is buffers 2 and 3

Only port 0 is used, and port 1 is tied off (``csb1`` high). Read data arrives
after the falling edge, so every ``dout0`` bit goes straight into a register
at the macro's pins. Each macro's ``clk0`` comes through its own clock gate,
which passes only the edges at which its chip select is active (Clock gating).
Chip selects are forced inactive in ``test_mode``, and the gates are open. The
kit's SRAM Liberty is typical-only, so every SRAM timing figure is an estimate
under the 10% derate that sign-off applies.

Every port-0 input of an SRAM (address, data, mask, chip select, write
enable) is driven by a ``buf_4`` placed beside its pin, within 25 um, and
every ``dout0`` net whose loads lie more than 100 um away is buffered at the
pin by a ``buf_8``. The flow places these before repair and fixes them before
the clock tree. The long wires from the logic band then end at a buffer
input, whose gate area is four times the 0.06 um2 given to an SRAM input, so
a few diodes protect them. Without the drivers the antenna repair hung 3,033
diodes on 107 SRAM pin nets, and their load broke the slew limit.

Clock gating
------------

Registers that carry only a symbol's data, and registers that load rarely,
are clocked through clock gates, so that they see only the edges at which
they load. Each gate is a ``clock_gate`` wrapper around an ``sdlclkp`` cell,
whose latch passes the enable while the clock is low and holds it while the
clock is high. Its test enable is ``test_mode``, so every gate is open in
scan shift and capture, and every gated register stays a scan flop on the
chains.

Every enable is a register output or logic of registers in the gate's own
clock domain, so it is settled while the clock is low before the edge that
it controls. No enable depends on ``dec_ready``, which arrives late in the
cycle from its port, or on an ``hclk`` register. The configuration's load
strobe (``config_load``, from ``core_control``) opens the update gates in the
cycle in which ``LMS_ENABLE`` may change.

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 8 16

   * - Gate
     - Enable
     - Registers
     - Flops
     - Workload edges
   * - ``u_sample_store.u_sample_buf0.u_macro_gate``, ``u_sample_buf1.u_macro_gate``
     - ``buffer_csb`` low
     - ``clk0`` of sample buffers 0 and 1
     - macro
     - 40.6%
   * - ``u_tap_store.u_tap_ram.u_macro_gate``
     - ``ram_csb`` low
     - ``clk0`` of the tap store
     - macro
     - 0.2%
   * - ``u_metric_buffer.u_metric_buf0.u_macro_gate`` to ``u_metric_buf3``
     - ``buffer_csb[i]`` low
     - ``clk0`` of metric buffer i
     - macro
     - 14.8% to 22.2%
   * - ``u_equalizer.u_ffe.u_line_gate``
     - ``entry``
     - delay line (release 2.0)
     - 320
     - 40.6%
   * - ``u_equalizer.u_ffe.u_encode_gate``
     - ``valid_stage[0]``
     - Booth encodings of the window (cycle 1)
     - 300
     - 40.6%
   * - ``u_equalizer.u_ffe.g_tap[k].u_slice.u_product_gate``
     - ``valid_stage[1]``
     - ``product_i``, ``product_q`` (cycle 2)
     - 98 each
     - 40.6%
   * - ``u_equalizer.u_ffe.u_tree_gate``
     - ``valid_stage[2]``
     - ``tree_i``, ``tree_q`` (cycle 3)
     - 108
     - 40.6%
   * - ``u_equalizer.u_ffe.u_output_gate``
     - ``valid_stage[3]``
     - ``y_i``, ``y_q`` (cycle 4)
     - 32
     - 40.6%
   * - ``u_equalizer.u_rotator.u_rotation_gate``
     - ``valid_stage[4]``
     - rotation rows, ``stage_cosine``, ``stage_sine`` (cycle 5)
     - 192
     - 40.6%
   * - ``u_equalizer.u_rotator.u_result_gate``
     - ``valid_stage[5]``
     - ``z_i``, ``z_q``, ``back_cosine``, ``back_sine`` (cycle 6)
     - 46
     - 40.6%
   * - ``u_equalizer.u_rotator.u_back_gate``
     - ``valid_stage[6]``
     - rotate-back rows (cycle 7)
     - 70
     - 40.6%
   * - ``u_equalizer.u_slicer.u_decision_gate``
     - ``valid_stage[6]``
     - ``folded_i``, ``folded_q``, ``phase_error`` (cycle 7)
     - 41
     - 40.6%
   * - ``u_equalizer.u_power.u_square_gate``
     - ``valid_stage[6]``
     - squares of the error (cycle 7)
     - 33
     - 40.6%
   * - ``u_equalizer.u_rotator.u_gain_gate``
     - ``valid_stage[7]``
     - ``gain_p``, ``gain_i`` (cycle 8)
     - 41
     - 40.6%
   * - ``u_equalizer.u_ffe.g_tap[k].u_update_gate``
     - ``update_arm`` and (``lms_enable`` or ``config_load``)
     - regressor, triple, ``update_i_copy``, ``update_q_copy`` (cycle 8)
     - 56 each
     - none
   * - ``u_equalizer.u_demapper.u_lookup_gate``
     - ``metric_enable``
     - ``stage_folded``, ``stage_triple``, slopes and constants (cycle 8)
     - 106
     - 40.5%
   * - ``u_equalizer.u_ffe.g_tap[k].u_slice.u_lms.u_accumulator_gate``
     - reset, ``load_write`` or ``update_write``
     - ``accumulator_i``, ``accumulator_q`` (cycle 9)
     - 48 each
     - 0.2%
   * - ``u_equalizer.u_demapper.u_metric_gate``
     - ``stage_enable``
     - ``metric_data`` (cycle 9)
     - 32
     - 40.5%
   * - ``u_metric_buffer.g_din[i].u_din_gate``
     - reset, or a write to metric buffer i
     - ``buffer_din[i]``
     - 32 each
     - 7.5% to 11.2%
   * - ``u_decoder_port.g_skid[i].u_skid_gate``
     - ``data_tag.valid`` with ``skid_tail`` = i
     - ``skid[i]``
     - 33 each
     - 8.0% to 10.9%
   * - ``u_decoder_port.u_data_gate``
     - ``skid_count`` not 0, or ``data_tag.valid``
     - ``dec_data``
     - 32
     - 40.9%
   * - ``u_sample_fifo.g_entry[i].u_entry_gate`` (``rx_fclk``)
     - ``accept`` with ``write_binary[2:0]`` = i
     - ``entries[i]``
     - 40 each
     - 6.1%

The flop counts are those of the synthesized netlist, and the workload edges
are the share of clock edges with the enable high in the workload run of the
testbench. The accumulators clear asynchronously, and their gate is also
open while the reset is held, so that a reset that is low from the start
still clears them. The metric write data has a synchronous reset, which its
enable includes. The other gated registers have no reset, and every valid
bit, pointer and flag that the enables are formed from stays on the ungated
clock.

Why the held values suffice
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A symbol that enters at the end of cycle 0 sets ``valid_stage[k]`` in its
cycle k + 1, and the stage register of cycle k + 1 loads at the edge that
ends that cycle. Every stage register is read in the next cycle by the next
stage of the same symbol, and the cycle-9 writes (tap update, loop update,
error power and metric) act only for a symbol with ``valid_stage[8]`` set.
A gated stage register therefore holds its own symbol's value in every cycle
in which a valid stage reads it. In the other cycles its value reaches no
write. The rules for each gate are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Gate
     - Why every consumer reads a loaded value
   * - SRAM gates
     - A macro samples its pins only at an edge with ``csb0`` low, and the gate
       passes exactly those edges and the falling edge after each, at which the
       macro reads or writes. The register at the ``dout0`` pins loads in every
       cycle, but each consumer reads it only in the cycle after a read: the
       replay output, the decoder port with ``data_tag.valid``, and the load
       write or ``TAP_DATA`` answer of a tap store read. Whether ``dout0``
       holds between accesses therefore matters to no consumer.
   * - ``u_encode_gate``
     - The line moves only when a pair enters, and the encodings load in the
       cycle after, so after the first pair they hold the encodings of the line
       in every cycle.
   * - ``u_product_gate``, ``u_tree_gate``, ``u_output_gate``,
       ``u_rotation_gate``, ``u_result_gate``, ``u_back_gate``,
       ``u_decision_gate``, ``u_square_gate``
     - Each loads in the symbol's cycle k + 1 with ``valid_stage[k]`` and is
       read by the next stage of the same symbol in the next cycle, up to the
       rotate-back rows, the squares and the decision, which cycle 8 reads.
       ``table_index`` is not gated.
   * - ``u_gain_gate``
     - ``gain_p`` and ``gain_i`` are read only by a loop write (``theta``,
       ``f``) and an advance write (held step) in cycle 9, and both need
       ``valid_stage[8]``, which follows ``valid_stage[7]``.
   * - ``u_update_gate``
     - The tap update of cycle 9 writes only with ``update_armed[k]``, the
       ``update_arm`` of cycle 8, and with the ``LMS_ENABLE`` of cycle 9. That
       is the ``LMS_ENABLE`` of cycle 8 unless the configuration loads at the
       end of cycle 8, with ``config_load`` high, so the gate is open at the
       end of every cycle 8 whose update is written. The copies of ``u`` load
       on that edge as before, and ``update_armed`` stays on the ungated clock.
   * - ``u_lookup_gate``, ``u_metric_gate``
     - The first stage is read in cycle 9 only to form ``metric_data``, and
       ``metric_data`` is written into a metric buffer only with
       ``metric_valid``. ``metric_enable`` sets ``stage_enable`` and then
       ``metric_valid``, so each stage loads for every symbol whose metric is
       written.
   * - ``u_accumulator_gate``, ``u_entry_gate``, ``u_skid_gate``
     - The enable is release 2.0's load enable of the register, which also
       stays on the register, with the reset added for the accumulators.
   * - ``u_data_gate``
     - The enable holds in every cycle in which release 2.0 loaded
       ``dec_data``, and the register keeps its own enable, which also needs
       ``output_free``.
   * - ``u_din_gate``
     - The enable is release 2.0's load condition of the macro's write data,
       with the synchronous reset added.

The accumulators, the FIFO and skid entries and ``dec_data`` keep their write
enable behind their gate, because ``test_mode`` opens every gate and these
registers must hold in ``test_mode`` as in release 2.0. With its gate open,
a stage register loads at every edge as it did in release 2.0, and the metric
write data reaches no macro, because the chip selects are off.

Floorplan
---------

The core is a rectangle 1.5 times as wide as it is high. Its area is the
synthesized cell area plus the macro area, divided by the 45% starting
utilization, plus the keep-out. Utilization in this project is (standard-cell
area + macro area) / (core area - keep-out area). At ``TAPS`` = 10 the cells
take 0.560 mm2 and the macros 1.898 mm2, which gives a core of 2,868.1 x
1,912.2 um and a die of 2,879.1 x 1,919.4 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - north row, west to east
     - sample buffer 0 (``MY``), north gap with the AHB pins and
       ``ahb_regs``, metric buffer 0 (``R0``), metric buffer 1 (``R0``)
   * - central band, about 1,080 um high
     - the datapath, with the capture cluster on the keep-out's east side
   * - south row, west to east
     - sample buffer 1 (``R180``), tap store (``R180``), south gap with
       ``core_clk``, the resets and the scan pins, metric buffer 2 (``MX``),
       metric buffer 3 (``MX``)
   * - west edge, middle
     - keep-out of 180 x 140 um, blocked for placement and for met1 to met3
   * - east edge, band
     - decoder port pins

Port 0 of every SRAM faces the band. The macros sit flush with the core's
edges and at least 60 um apart, and the channels between them carry soft
placement blockages. Signals route on met1 to met4. The grid has met1 rails,
met4 straps at a 27.14 um pitch and met5 straps at a 27.2 um pitch that end at
the west and east edges, where the top's ring feeds them.

Clock trees
-----------

The ``core_clk`` tree is built by the flow's own hook, not by the tree step.
A trunk inverter at the south ``core_clk`` pin drives one wire up the
channel between the tap SRAM and ``u_metric_buf2`` to three cells beside each
other near the band centre: the root of the ungated registers, the side root
of the clock gates, and a cell of its own for the test clock mux, whose
1.1 mm of wire to the capture cluster would otherwise load one of the other
two. Below the root, each level splits its sinks at the median across the
longer side of their box, so every branch carries the same number of sinks
and the cells sit at the mean of what they drive. The root splits the band
into an east and a west half, the halves and the quarters each have a
fan-out of four, and each of the 32 sixteenths drives two leaves. Release 2.1
leaves 1,091 registers ungated, so the 64 leaves hold 16 or 17 registers,
and a leaf whose registers span more than 300 um (width plus height of their
box) is split in two at the median, each half on a cell of its own on the
same input net: 81 leaves on run ``cts-gates-2``. The leaf size follows
sign-off's 150 ps bar on register clock pins at the typical corner, which a
``clkinv_16`` meets up to about 0.2 pF and a ``clkbuf_16`` up to about
0.13 pF.

Each register group of Clock gating hangs on the side root, in the place of
a half, with a tree of its own one level shallower than the register tree:
an ``sdlclkp_4`` gate, its top inverter (two for 200 sinks or more) beside
it, a level of inverters and ``clkbuf_16`` leaves of about 12 registers.
Every gated branch passes four inverters, as the register branches pass six.
Each SRAM gate sits beside its macro's ``clk0`` pin on the quarter net that
comes nearest, so that the gate takes the place of a sixteenth and ``clk0``
that of a leaf's registers. For the sample buffers, the tap store and metric
buffer 3 that quarter also clocks the registers at the macro's ``dout0``
pins. The registers that take the other metric buffers' read data sit at the
decoder port, up to 1.5 mm from the macro, and a gate on their quarter
either slowed that quarter with the wire to the macro or put ``clk0`` up to
0.5 ns after them. The tree cells of a gate are named after it, for example
``core_clk_u_equalizer_u_ffe_g_tap_3_u_update_gate`` (top),
``..._gate_0`` (level), ``..._gate_0_1`` (leaf) and ``..._gate_delay``, each
driving a net of the same name with ``_clock`` appended.

Gated groups pass lighter stages than the registers, and sixteenths over
dense parts of the band carry less wire, so they reach their sinks early.
After the tree is built and legalized, a balance step times it with wires
estimated from the placement and slows, one step a round, each branch whose
earliest sink comes more than 0.3 ns before the latest register: first the
quarters, then the register tree's inverters two levels above the leaves
(the sixteenths) take the next of ``clkinv_8``, ``clkinv_4``, ``clkinv_2``
and ``clkinv_1``, then the gates take the next row of ``DEMOD_GATE_STEPS``:
the ``sdlclkp_4`` stays, and a chain of one or two clock delay cells
(``clkbuf_2``, ``clkdlybuf4s18_2``, ``clkdlybuf4s25_2``, ``clkdlybuf4s50_1``)
stands in front of it, in eight steps of 0.15 to 0.17 ns up to 1.26 ns
(``scripts/gate_steps.py``). A gated tree's own levels keep their
``clkinv_16``: slowed with smaller inverters, they drove wires of up to
0.8 mm whose routed delay the estimate could not foresee (run
``clean-ebe1aca``, ``runs/clock_tree.rst``), while a gate's delay cells
drive a net of a few microns. A step that takes a branch past the latest
register is taken back, and the branch stays there for the rest of the
pass. An SRAM gate aims at the mean clock of its read data registers
instead, within 0.05 ns. The phases run twice, because a smaller cell has a
smaller input and speeds up its neighbours. The step decides every branch
on one timing and estimates the wires again after each round, since an edit
leaves its net without wire until then.

The ECO stage trims the tree again on its own extraction of the routed
wires, at the slow corner (``DEMOD_ECO_CLOCK_TRIM``): each gate moves along
``DEMOD_GATE_STEPS``, back where its group ends more than 0.02 ns after the
latest ungated register, on where it starts before the earliest (or 0.3 ns
before the latest, if later). The slow corner's extraction is read again
after each round, since a net whose pins change loses its wires in the
timer. Before the gates, each leaf of the register tree whose earliest
register comes more than 0.25 ns before the latest register takes the next
of three chains in front of it, a ``clkinv_16`` and then a ``clkinv_8``,
``clkinv_4`` or ``clkinv_2`` (cells named after the leaf with ``_delay``):
the ``clkinv_16``'s input is the leaf's own, so the sixteenth above keeps
its load, and the pair keeps the clock's sense. After the gates, the gated
trees' leaves (``clkbuf_16``) are trimmed alike with a ``clkbuf_4``,
``clkdlybuf4s18_2`` or ``clkdlybuf4s25_2``, and the register tree's leaves
once more. Chains of a single small delay cell in front of the register
tree's leaves cut the load of their ``clkinv_2`` sixteenths to a
twentieth, which the trim, timing its edits on the extraction from before
them, did not see (run ``tree-r22b``: 0.760 ns of skew against the trim's
own 0.416 ns; ``runs/clock_tree.rst``).

The fix stage splits each clock leaf on a ``clkinv_16`` or ``clkbuf_16``
whose register clock pins see more than ``DEMOD_FIX_CLOCK_SLEW`` (0.22 ns)
at the slow corner, about 135 ps at the typical corner against sign-off's
150 ps: a copy of the driver on the same input net takes the half of the
registers across the median of the longer side of their box. Long leaves of
few registers that one split at the tree stage leaves over 300 um reach
this, and splitting every such half at the tree stage instead overloads the
sixteenths (run ``trial-ecc4801``).

``core_clk`` stage budget
~~~~~~~~~~~~~~~~~~~~~~~~~

Delays are at the slow corner (``sky130_fd_sc_hd`` ``ss_100C_1v60``), and
they are measured from one cell input to the latest input that the cell
drives on run ``cts-gates-2`` (release 2.1, trial placement ``trial-a``),
with wires estimated from the placement. The span is width plus height of
the box of the pins that the cell drives. Where the balance slowed some
cells of a stage, the count of each cell is given.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Count
     - Fan-out
     - Span (um)
     - Delay (ns)
   * - Port to trunk input
     - port driver (``buf_4`` in the constraints)
     - 1
     - 1
     - 11
     - 0.17
   * - Trunk
     - ``clkinv_16``
     - 1
     - 3, the root, the side root and the mux's cell
     - 11
     - 0.46
   * - Root
     - ``clkinv_16``
     - 1
     - 2
     - 959
     - 0.45
   * - Half
     - ``clkinv_16``
     - 2
     - 4
     - 1,196 to 1,862
     - 0.45 to 0.59
   * - Quarter
     - ``clkinv_16`` (3), ``clkinv_8`` (2), ``clkinv_4`` (3)
     - 8
     - 4 to 7
     - 229 to 1,398
     - 0.41 to 0.84
   * - Sixteenth
     - ``clkinv_16`` (6), ``clkinv_8`` (5), ``clkinv_4`` (8), ``clkinv_2`` (13)
     - 32
     - 2 to 4 leaves
     - 49 to 793
     - 0.36 to 0.78
   * - Leaf
     - ``clkinv_16``
     - 81
     - 8 to 18 registers
     - 55 to 1,084
     - 0.17 to 0.45
   * - Side root, in place of the root
     - ``clkinv_16``
     - 1
     - 51 gates and delay cells
     - 155
     - 0.42
   * - Delay cell in front of a gate
     - ``clkbuf_2`` (7), ``clkdlybuf4s15_1`` (2), ``clkdlybuf4s25_1`` (3)
     - 12
     - 1
     - 0
     - 0.29 to 0.65
   * - Gate, in place of the half
     - ``sdlclkp_4`` (35), ``sdlclkp_2`` (16)
     - 51
     - 1 or 2 top cells
     - 0 to 13
     - 0.45 to 0.68
   * - Gated top, in place of the quarter
     - ``clkinv_16``
     - 53
     - 2 to 4
     - 73 to 634
     - 0.21 to 0.50
   * - Gated level, in place of the sixteenth
     - ``clkinv_1`` (72), ``clkinv_2`` (23), ``clkinv_4`` (6), ``clkinv_8`` (4), ``clkinv_16`` (3)
     - 108
     - 4 to 13 leaves
     - 67 to 1,100
     - 0.40 to 0.74
   * - Gated leaf
     - ``clkbuf_16``
     - 485
     - 3 to 14 registers
     - 10 to 586
     - 0.34 to 0.61
   * - SRAM gate, in place of the sixteenth and the leaf
     - ``sdlclkp_4`` (3), ``sdlclkp_2`` (4), 5 with a delay cell in front
     - 7
     - 1, the macro's ``clk0``
     - 0
     - 0.32 to 0.55

The clock targets report gives an insertion delay from 2.814 to 3.193 ns
across the sinks on that run at the slow corner, so the latest sink is
0.26 ns inside release 2.1's 3.45 ns and the skew of 0.379 ns is 0.17 ns
inside its 0.55 ns; release 2.0's routed skew came out about 0.1 ns above its
tree-stage figure. Every gated group lies inside the ungated registers'
range at the slow corner, and each SRAM's ``clk0`` lies within 0.08 ns of
the mean clock of its read data registers (within 0.09 ns at the fast
corner). At the fast corner the insertion is 1.385 ns and the skew
0.262 ns, and twelve gated groups and the tap store's ``clk0`` start up to
0.05 ns before the earliest ungated register, since the ``clkinv_1`` levels
and delay cells that slow them at the slow corner scale differently.

``core_clk`` useful skew
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO can clock a register that misses setup later, through one more
``clkbuf_8`` on its leaf (``DEMOD_ECO_SKEW``), and the setting is off. On
run ``flow-006567c`` the buffers added about 0.73 ns where 0.3 ns was
assumed, the ``core_clk`` skew reached 0.886 ns against 0.6 ns, and a port
register stood 0.55 ns from the mean of the port registers against 0.5 ns.
The paths that the skew served, from the rotator's update digits to the
tap accumulators, are shortened at their cause instead (broadcast trees,
below, and from release 2.0 the per-tap copies of ``u``).

``core_clk`` sizing
~~~~~~~~~~~~~~~~~~~

The clock wire is estimated on met3 at 0.215 fF/um, so 1 mm of it adds
0.21 pF, which costs about 0.2 ns on a ``clkbuf_16`` at the slow corner.
Its RC delay is about 20 ps. The delay of the tree is therefore the number
of cell stages and the wire each one drives, and the wire length of a
repeater trunk buys nothing. The previous tree used a ``clkbuf_16`` every
400 um on the trunk and twelve cells from the pin to the latest register,
and it reached 4.91 ns at the slow corner on the same placement.

A ``clkinv_16`` is about 0.17 ns faster than a ``clkbuf_16`` at these
loads, but its input is 38 fF against 7.5 fF. Inverters are used where the
load is mostly wire: the trunk, the root, the halves and the quarters. The
sixteenths and leaves are inverters too, since a leaf's clock-pin slew at the
typical corner is the bar there, and the gated leaves stay buffers. Every
path must pass an even number of inverters, and the hook stops with an
error when a branch does not. The tree's cells are marked do-not-touch,
because the tree step clones every clock inverter next to its loads and
timing repair would resize them.

Fan-outs of four keep each level's span near the span of the region it
serves. By the same estimate, a fan-out of eight at the halves would put
about 2.5 mm of wire on one cell (about 0.9 ns), and leaves of 130
registers would cost more than the level they save.

``core_clk`` settings
~~~~~~~~~~~~~~~~~~~~~

The tree is set in the ``Clock tree`` section of ``flow/config.mk``:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - ``DEMOD_CLOCK_TRUNK``
     - ``sky130_fd_sc_hd__clkinv_16``
   * - ``DEMOD_CLOCK_LEVELS``
     - root, half, quarter and sixteenth ``clkinv_16`` with 1, 2, 2 and 1
       rounds, then the ``clkinv_16`` leaf
   * - ``DEMOD_CLOCK_LEAF_SPAN``
     - 300 um
   * - ``DEMOD_CLOCK_BALANCE``, ``DEMOD_CLOCK_EARLY_CELLS``
     - a quarter or level whose earliest register is more than 0.3 ns before
       the latest one takes ``clkinv_8``, ``clkinv_4``, ``clkinv_2`` and
       ``clkinv_1`` in turn
   * - ``DEMOD_GATED_TREES``
     - from 640 sinks two top cells, ``clkinv_16`` with 2 and 4 rounds;
       from 200, two top cells, 2 and 3 rounds; from 150, 2 and 2 rounds;
       from 24, 1 and 2 rounds; each then the ``clkbuf_16`` leaf. Below,
       four ``clkbuf_16`` in a chain
   * - ``DEMOD_CLOCK_GATE``
     - ``sky130_fd_sc_hd__sdlclkp_4``
   * - ``DEMOD_GATE_STEPS``
     - an early gate becomes an ``sdlclkp_2``, then gets a ``clkbuf_2``, a
       ``clkdlybuf4s15_1``, a ``clkdlybuf4s25_1`` or a ``clkdlybuf4s50_1`` in
       front of it, as an ``sdlclkp_4`` or an ``sdlclkp_2``
   * - ``DEMOD_SRAM_CLOCK_TOLERANCE``
     - 0.05 ns between an SRAM's ``clk0`` and the mean clock of its read data
       registers
   * - ``DEMOD_CTS_CLUSTER``, ``DEMOD_CTS_DIAMETER``
     - 10 sinks within 80 um, for the tree step's ``hclk`` and FIFO trees

The trunk and root nets are routed at the default width and spacing. A rule
of twice both on met3 and met4 was tried, and after the ECO's antenna repair
the router could not reconnect the root net under it (DRT-0206).

Broadcast trees
~~~~~~~~~~~~~~~

In release 1.0 the rotator's update digits (``u_i_one``, ``u_q_neg`` and the
rest) and the select signals decoded from them went from the band centre to
40 to 360 pins in all ten tap slices, over 2 to 2.5 mm of width plus height.
From release 2.0 each slice encodes its own copy of ``u``, and the ``u`` nets
have ten loads, below the step's 40-pin floor. The placed
repair buffers such a net as a chain, up to eight buffers deep, and the worst
setup path of ``signoff-006567c`` spent 4.3 ns in two such chains. After the
tree step, ``flow/broadcast_trees.tcl`` removes the buffers of every net of
a register or logic cell that reaches 40 to 400 pins over at least 1,000 um
with setup slack under 0.5 ns at its driver, and builds a tree by median
bisection of its pins: ``buf_16`` levels with a fan-out of four and
``buf_12`` leaves of at most 24 pins, the top cell beside the driver. On
run ``cts-clock-6`` it rebuilt 47 nets (492 buffers removed, 703 added), and
the tree stage's repair started from 289 endpoints under its margin, where
run ``cts-clock-4`` (buffer leaves, no broadcast trees) started from 449
(``runs/setup.rst``). The 400-pin ceiling leaves the reset and scan
nets alone.

``rx_fclk`` tree
~~~~~~~~~~~~~~~~

``rx_fclk`` enters just south of the keep-out and passes the test clock mux.
The 20 capture flops are placed in one cluster on the keep-out's east side,
lane 0 in the south row, with the mux beside them. One ``clkbuf_8`` drives
the ten rising-edge flops and the inverters of the ten falling-edge ones, and
no tree is built below it, which keeps the capture branch near 2.0 ns at the
slow corner. The FIFO write side hangs on a ``clkbuf_16`` of its own, and the
tree step builds its tree with the eight entry gates (``u_entry_gate``) among
its sinks and a tree below each gate. Each lane's input buffer sits at its pin, and the lane nets and
buffers are marked don't-touch, so that no repair step buffers one lane alone.

Spare cells
-----------

The block carries clusters of unused kit cells, so that a functional
correction after tape-out can be made by changing metal alone. Every cluster
holds the same cells, each named ``spare_<cluster>_<kind>_<n>``, and a tie
cell ``spare_<cluster>_tie`` whose low output, net ``spare_<cluster>_low``,
holds every input of the cluster.

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - ``nand2``
     - ``sky130_fd_sc_hd__nand2_2``
     - 2
   * - ``nor2``
     - ``sky130_fd_sc_hd__nor2_2``
     - 2
   * - ``inv``
     - ``sky130_fd_sc_hd__inv_2``
     - 2
   * - ``mux2``
     - ``sky130_fd_sc_hd__mux2_2``
     - 1
   * - ``a21oi``
     - ``sky130_fd_sc_hd__a21oi_2``
     - 1
   * - ``o21ai``
     - ``sky130_fd_sc_hd__o21ai_2``
     - 1
   * - ``buf``
     - ``sky130_fd_sc_hd__buf_4``
     - 1
   * - ``dfrtp``
     - ``sky130_fd_sc_hd__dfrtp_2``
     - 1
   * - tie
     - ``sky130_fd_sc_hd__conb_1``
     - 1

A spare may end up as far as 200 um from the net that it joins, which is
about 34 fF of met1 by the flow's wire estimate. At size 1 the Liberty limits of
``nor2``, ``a21oi`` and ``o21ai`` are 45 to 50 fF, which leaves no room for
the loads, so the gates are size 2 (78 to 184 fF). The buffer, which an ECO
most likely uses to drive a long net, is size 4.

Ties and power
~~~~~~~~~~~~~~

Every input of a spare, the flip-flop's ``D``, ``CLK`` and ``RESET_B``
included, is on its cluster's tie net, and every output is left open. The
flip-flop is therefore held in reset with ``Q`` at 0 and no clock, and no
spare switches. The spare flip-flop is a plain ``dfrtp``, not a scan
flip-flop.

Number and placement
~~~~~~~~~~~~~~~~~~~~

Every point of the standard-cell rows (the rows less the macros with their
halos, the hard blockages of their edge channels and the keep-out) lies
within 200 um, counted as width plus height, of the centre of a free spare of
each kind. The clusters are laid out on a diagonal lattice for 180 um, which
leaves 20 um for the spread of a cluster's cells about its centre. Its rows
run along the bottom and top edges of the central band and are spaced
evenly across it. Lattice points that fall outside the rows are moved to the
nearest point of a row, a cluster is added wherever a point is still over
180 um away, and every lattice cluster that the others make redundant is
dropped. Four more clusters stand among the cells of ``u_ahb_regs`` and four
among those of ``u_core_control``, one for each quarter of the module's cells,
where a functional correction is most likely.

Release 2.1 keeps the clusters of release 2.0 where they are. The flow
settings list the 88 cluster centres that the layout above gave on release
2.0's placement (``DEMOD_SPARE_CENTRES``, printed by
``scripts/spare_centres.tcl``), and the flow puts each cluster's cells on the
same sites around them. The local clusters would otherwise follow the cells
of the two modules in the new placement.

.. list-table:: Spare cells of release 2.0
   :header-rows: 1

   * - Figure
     - Value
   * - clusters on the lattice, and local
     - 80, 8
   * - spare cells, and tie cells
     - 968, 88 (1,056 cells, 1.1% of the block's cells)
   * - area
     - 8,700 um2
   * - largest distance to a free spare, by kind
     - 184 to 189 um, against 200 um

The flow creates the clusters after the electrical repair of the placed
stage and before detailed placement (``flow/spare_cells.tcl``), because the
floorplan, scan and constraint checks of the global placement take every
flip-flop for a scan flip-flop and every register for a clocked one. Each
cell is put on free sites and fixed there, and detailed placement legalizes
the logic around it. The cells and their tie nets are marked do-not-touch,
so that no repair, tree, ECO or fix step resizes, buffers, moves or removes
them, and fill leaves their sites alone. The spares are created after scan
stitching, and the tree step skips clock pins driven by a tie cell, so no
spare joins a chain or a clock tree.

``make spare-report`` checks the spares of any database (``REPORT_ODB``), and
``make signoff`` runs it on the final one. It passes when every kind has its
count times the number of clusters, every spare is fixed and do-not-touch,
and the largest distance of each kind is within 200 um. It counts a spare as
free while every input is on a tie net and no output is read, and measures
each row edge exactly, adding half a row height for the points between
edges. Sign-off needs no ``[[allow]]`` or ``[[inserted]]`` entry for the
spares.

Using a spare
~~~~~~~~~~~~~

To use spares in an ECO, you change only the wiring of their pins:

#. Pick the nearest free spare of the kind, as ``make spare-report`` counts
   it: every input on a tie net and no output read.
#. Clear the do-not-touch mark of the spare and of its cluster's tie net.
   OpenROAD refuses to connect or disconnect a pin of a do-not-touch cell or
   net (ODB-0369, ODB-0370, ODB-0372).
#. Disconnect the inputs that the new function uses from
   ``spare_<cluster>_low`` and connect them to their nets. Inputs that the
   function does not need stay tied.
#. Connect the output to its loads.
#. Route only the nets whose pins changed (incremental global routing, their
   old wires removed, detailed routing), and set the do-not-touch marks
   again. The cell stays fixed where it is.

You clock a spare flip-flop from the nearest leaf net of its domain's tree
that has slew margin for the added wire. For ``core_clk`` this is an ungated
leaf (a net ``core_clk_root_*_clock``). A gated leaf, named after its gate
(``core_clk_<gate path>_*``, for example
``core_clk_u_equalizer_u_ffe_g_tap_3_u_update_gate_0_1_clock``), belongs to
one of the gates of Clock gating and pulses only while that gate's
enable is high, which for the update and accumulator gates is never while LMS
is off, so it serves only logic that must hold with that gate's registers.
``RESET_B`` goes to the reset net of the logic that the flip-flop joins:
``core_reset_n`` or ``core_sync_reset_n`` for ``core_clk``, ``rx_reset_n`` for
``rx_fclk`` and ``bus_reset_n`` for ``hclk``. The spare flip-flop has no scan
input, so a register made from it is outside the scan chains, and the ECO's
run record must say so.

After the ECO, run the clock targets report, the spare report and a whole
sign-off run with a ``[frozen]`` table again. A spare that the ECO used no
longer counts as free, so the spare report shows where the reach is lost.

Unit boundaries
---------------

The equalizer path (``ffe`` with its ``lms_update`` slices,
``phase_rotator``, ``thp_slicer`` and ``demapper``) sits in the ``equalizer``
module. Its signals to the rest of the core are listed below. Every signal is
in the ``core_clk`` domain.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``slot_last``
     - out
     - 1
     - high in the second cycle of every symbol slot
   * - ``pair_valid``
     - in
     - 1
     - a pair enters the delay line at the end of this cycle (only with
       ``slot_last``)
   * - ``pair_data``
     - in
     - 40
     - ``{s1_q, s1_i, s0_q, s0_i}``
   * - ``pair_jump``
     - in
     - 2
     - jump mark: 0 none, 1 reset or slip, 2 start of a replay pass, 3 return
       to live pairs
   * - ``pair_replay``
     - in
     - 1
     - the pair comes from the record
   * - ``live_discard``
     - in
     - 1
     - one live pair was discarded during a replay (adds ``u`` to the
       return correction)
   * - ``lms_enable``, ``loop_enable``
     - in
     - 1 each
     - configuration, already gated by the arrival of the first
       configuration
   * - ``config_load``
     - in
     - 1
     - the configuration registers load at the end of this cycle
   * - ``mu_shift``, ``kp_shift``, ``ki_shift``
     - in
     - 4 each
     - configuration
   * - ``tap_load_we``, ``tap_load_index``, ``tap_load_data``
     - in
     - 1, 4, 32
     - load write of one tap accumulator as ``{c, 8'b0}``
   * - ``tap_save_active``
     - in
     - 1
     - a save runs, updates are dropped
   * - ``tap_read_index``, ``tap_read_data``
     - in, out
     - 4, 32
     - tap ``{c_q, c_i}`` for the save, combinational
   * - ``metric_valid``, ``metric_data``
     - out
     - 1, 32
     - metric word of a live symbol that passed the jump suppression
   * - ``error_power``
     - out
     - 26
     - ``P``
