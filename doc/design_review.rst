Design review
=============

The plan of the block was reviewed against the requirements before design
work began, and again later in a second pass over the reset, replay and
memory cases. Each finding below came with a failing case worked through the
plan. The plan was changed for every one, and the last column names the test
or run that covers it. A run named in this column is in ``runs/``, and a
bench run is one of the ``+test=`` runs of the top-level testbench
(``tb/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - At 62.5 MS/s one slot in six is a bubble. With every loop register
       frozen in a bubble, an update was first used 12 core cycles after its
       sample, against the limit of 10.
     - Only the delay line holds in a bubble. Later stages run every cycle
       with a valid bit, and an update whose window held two bubbles is
       dropped.
     - RTL assertions on update and first use, exercised by the bench runs
       ``latency`` (62.5 MS/s with 100 ppm offset, and 75 MS/s), ``replay``
       and ``throughput``
   * - DR-2
     - high
     - The update regressor was taken two taps off, so the model and the
       RTL agreed with each other on the gradient of the wrong tap.
     - Tap k takes entry k+8, or k+6 after one bubble. The delay line holds
       ``TAPS`` + 8 samples.
     - RTL assertion on regressor alignment; bench run ``throughput``
       compares the error power with the floating-point LMS of the model
   * - DR-3
     - high
     - During a replay nothing read the FIFO, so live samples were dropped,
       an odd number about half the time, and every later pair was formed
       half a symbol off.
     - The FIFO carries pairs and drops whole pairs. During replay the FIFO
       is drained and live pairs are discarded. A reset of ``rx_fclk`` alone
       sets ``TIMING_LOST`` and its interrupt.
     - Bench run ``replay`` (1, 2 and 3 passes in each sample phase,
       ``rx_rst_n`` in each phase)
   * - DR-4
     - high
     - A save request caught by a core reset before it crossed was later
       executed with reset-value taps.
     - Four-phase handshakes cleared by either domain's reset. A pending
       command is dropped with ``CMD_DROPPED`` and an ERROR response.
     - Bench run ``cmdreset`` (core reset in each cycle between command and
       acknowledge, for every command)
   * - DR-5
     - medium
     - Load writes that fell in a bubble were lost, and a load and an update
       could write one tap in the same cycle with no winner.
     - Tap registers have their own enable. A load wins, and updates computed
       with the old taps are dropped.
     - Bench run ``profiles`` (load in each of six bubble phases, and with
       ``rx_rst_n`` held)
   * - DR-6
     - medium
     - A product stage that read the taps in its first cycle put the first
       use of an update at cycle 11.
     - Samples are Booth-encoded in cycle 1, and taps enter the partial
       products only in cycle 2. No multicycle exception covers a product.
     - RTL assertion on first use at cycle 10; the SDC has no exception on
       tap-to-product paths, and placed timing at the slow corner closes
       within 0.036 ns without one (``flow-0c0b595``, ``placement.rst``)
   * - DR-7
     - medium
     - The stage budget left out clock-to-Q and skew, and the rotate-back
       did not fit in cycle 8.
     - Budget restated (11.3 ns of logic at zero skew, 10.7 ns at 0.6 ns).
       The rotate-back starts in cycle 7.
     - Placed slow-corner timing, worst paths into the cycle-8 registers
       (+2.633 ns) and the cycle-9 registers (-0.036 ns), run
       ``flow-0c0b595`` (``placement.rst``); after the tree and global
       routing the worst paths are still into the tap accumulators
       (``routing.rst``). Routed, in the whole sign-off runs with
       parasitics of the slow corner's maximum RC, the worst setup path is
       again into a tap accumulator from a rotator register: +0.031 ns in
       ``signoff-46606d1`` and +0.007 ns in ``signoff-69e9b64`` after the
       ECO's repairs (``routing.rst``)
   * - DR-8
     - medium
     - With a bare lane of about 0.4 ns, DDR hold at the slow corner fails
       once the capture clock insertion passes about 2.6 ns.
     - Short capture branch, lanes matched to it, ``rx_data`` timed against
       the ``rx_fclk`` pin, and a lane report with the absolute mean.
     - Lane report on the tree database at both corners, with estimated
       parasitics: every lane within 0.06 ns of its mean, mean-lane hold
       margin 0.806 ns at the slow corner, capture insertion 2.03 ns
       (``routing.rst``). On the final database of run ``flow-69e9b64``
       with sign-off's parasitics: every lane within 0.054 ns of its
       edge's mean at both corners, mean-lane hold margin 0.983 ns (rise)
       and 1.018 ns (fall) and setup margin 2.089 and 2.039 ns at the slow
       corner, capture insertion 1.840 ns; ``flow-c4fa402`` read 0.956 and
       1.001 ns of hold margin (``routing.rst``). Sign-off's clocks check
       passes with the capture flops listed as clocked apart for pin
       timing (``signoff-69e9b64``)
   * - DR-9
     - medium
     - A 45% duty waveform alone missed the 55% case on the Q retime path.
     - 50% waveform with 0.8 ns more setup uncertainty between opposite edges.
     - ``func`` timing of the retime and recovery paths, and bench runs
       ``duty45`` and ``duty55``. Routed, in the whole sign-off run
       ``signoff-69e9b64``: the half-cycle retime paths from the
       falling-edge capture flops hold setup by 5.98 ns or more at the slow
       corner with the 1.2 ns uncertainty, and recovery and removal pass
       in both modes at all three corners (``routing.rst``)
   * - DR-10
     - medium
     - Exactly 75 MS/s through an asynchronous FIFO against a limit of
       exactly 2.0 fails for a 1 ps longer ``rx_fclk`` period.
     - The throughput run takes ``rx_fclk`` from the core clock's half period
       at a fixed phase and fails on overflow.
     - Bench runs ``throughput`` (2.000) and ``throughput_slow`` (over 2.0
       with ``rx_fclk`` 1 ps longer)
   * - DR-11
     - medium
     - Sample buffer 1 in the south-west corner faced its control pins into
       the core boundary, and the die's south centre lay inside a macro.
     - Sample buffer 1 rotated by 180 degrees, ``core_clk`` in the middle of
       the south gap.
     - CI floorplan check (orientation, pin sides, edge channels). Global
       routing of the trial run stopped on port-1 tie-offs at the die edges
       of every macro, which the edge channels cured (``trial_route.rst``);
       the frozen netlist routes globally with no overflow, and in detail
       to 16 router markers after six rounds at 35% placement density
       (run ``flow-c4fa402``, ``routing.rst``)
   * - DR-12
     - high
     - After ``rx_rst_n`` alone the pairing may restart one sample later.
       A profile trained on the other phase then puts every decision half a
       symbol off, and no number of replays helps.
     - ``SLIP`` command that moves the pairing by one sample and restarts the
       record. After the reset the core holds LMS and ``f`` until a profile
       load, while the NCO runs at the phase advance with the proportional
       path at half gain. Recovery is an error-power check at 4 times the
       trained value, a slip within 250 live pairs if it is higher, the
       load, and a replay once the error power is back within 2 times. The
       rotation table has 2,048 steps a turn, so that the trained value does
       not depend on where the carrier's phase falls between two entries.
     - Bench runs ``replay`` (slip in both phases, recovery with frozen
       taps), ``latency`` (the ``recovery`` sequence in service, both
       pairings, from a static carrier to 150 Hz and at 1 kHz at the reset
       gains and at 10 kHz, with noise 0.04 and 0.1) and ``resets``
       (slipped pairing through ``rx_rst_n``); the recovery trial
       (``tests/recovery_trial``) for the factors and the time limit; model
       check ``test_error_power_steady``
   * - DR-13
     - high
     - A replay jumps back 512 symbols while the NCO phase carries on, so a
       carrier offset of 1 kHz already moves a corner point by about 2.2
       decision units. The first symbols after each jump mix old and new
       samples and still train the taps.
     - At each jump the NCO phase is set from the frequency term. The first
       ``TAPS``/2 - 1 symbols after a jump write no tap, loop state, error
       power or metric.
     - Bench run ``replay`` with ``stream_offset`` and several passes; model
       traces compared with the RTL in the equalizer unit bench
   * - DR-14
     - high
     - The first AHB transfer after ``hresetn`` was taken on the bus while
       the slave's address flops were still in reset, and completed with
       OKAY without effect.
     - Address-phase and response flops reset straight from ``hresetn``. A
       transfer taken early is held with ``hreadyout`` low until the slave
       is out of reset. The release is timed against ``hclk`` at the AHB
       input budget, so recovery and removal are checked at those flops.
     - Bench runs ``resets`` and ``ahb`` (transfer in the first ``hclk``
       cycle after release); ``make reset-timing`` and the sign-off's
       recovery and removal slack
   * - DR-15
     - medium
     - After a reset of one domain alone, the registers and the core's copy
       of the configuration disagreed, with no status to show it.
     - The complete configuration is sent after either domain's reset, and
       the core waits for it. ``CONFIG_PENDING`` shows the transfer.
     - Bench runs ``resets`` and ``ahb`` (each reset alone with non-default
       settings)
   * - DR-16
     - medium
     - An asynchronous core reset near a clock edge could clear the tap
       store's address flops one by one during an active write and overwrite
       another profile.
     - Flops that drive SRAM pins, and the logic that computes them, use a
       reset that is asserted and released synchronously.
     - Bench run ``cmdreset`` (no other profile changes); RTL structure (no
       asynchronous reset on macro-pin flops), checked in the synthesized
       netlist

Review of the replay correction
-------------------------------

The replay's jump corrections were changed after the RTL freeze, because the
loop lost lock after a three-pass replay with a carrier offset at some start
points (bench run ``replay_return``). Before the RTL was changed, the new rule
(the phase advance ``a``, a block mean of the loop's phase step) was checked
against the requirements and the specification alone. The findings and their
outcome are below. A finding marked open is stated in the specification
(Demodulator specification, Limitations of the replay correction) with the
procedure that software must follow.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RC-1
     - high
     - Nothing checks lock during a block, so a fade, a pull-in or taps half
       a symbol off can write a wrong ``a``. A quadrant slip inside a block
       moves it by 8,192 LSB, about 225 degrees at a 3-pass return.
     - Open. Software replays only after 1,024 live symbols of held lock
       since the last fade, slip, load or change of the loop settings.
     - Not covered by a test
   * - RC-2
     - high
     - ``a`` is 0 after a core reset until the first block completes, while
       ``REPLAY`` is allowed from ``RECORD_FULL``.
     - The corrections use ``f`` until the first block completes (advance
       valid flag, cleared only by a core reset).
     - Model test ``test_replay_before_first_block`` (4 of 20 such replays
       still have errors, stated as a limitation); equalizer unit bench runs
       ``blocks`` and the random model comparison, which replays before the
       first block
   * - RC-3
     - high
     - The 256-update skip after a clear does not follow the loop gains, and
       a change of the gains or of ``loop_enable`` did not clear the block.
     - A change of ``KP_SHIFT``, ``KI_SHIFT`` or ``loop_enable`` clears the
       block. The skip covers four loop time constants up to ``KP_SHIFT`` 5
       and two at the reset gains, as stated.
     - Model test ``test_setting_change_clears_block``; unit bench runs with
       ``+changes``
   * - RC-4
     - medium
     - Pass counts above 3 were not verified, and the wrap of the return sum
       was not stated.
     - Sums wrap, as stated. More than 3 passes is a stated limitation: 217
       of 600 model runs with 15 passes had errors.
     - Model tests ``test_replay_sweep_long`` with ``--long`` (the 8 and
       15-pass cases fail, a listed miss)
   * - RC-5
     - medium
     - The suppressed symbols after each jump do not advance ``theta``.
     - Not changed. Compensating them moved the return phase by 0.35 degrees
       at 10 kHz and the rms from 0.54 to 0.50 degrees over 150 runs.
     - Model figures in the specification
   * - RC-6
     - medium
     - The corrections applied while the loop was disabled.
     - No correction while ``loop_enable`` is 0.
     - Model test ``test_loop_disabled_replay``; the model comparison cases
       with the loop disabled over the return
   * - RC-7
     - medium
     - ``RECORD_FULL`` and the record restarts appeared to disagree.
     - The RTL already clears ``RECORD_FULL`` at a return, a slip and a reset
       of ``rx_fclk``. The specification text now says so.
     - Bench run ``replay`` (``RECORD_FULL`` after the return)
   * - RC-8
     - medium
     - A reset or an overflow during a replay leaves pairs that the return
       correction does not count.
     - Release 1.1 adds the sticky ``REPLAY_LOST`` status bit, which a lost
       replay sets (interface specification, Replay loss flag).
     - Patched bench run ``replay`` (table below) and the model checks of
       ``model/replay_flag.py``
   * - RC-9
     - medium
     - Same-edge and latency rules of the block and the return sum were not
       given.
     - Stated once in the Phase loop section, and the model follows them
       cycle by cycle.
     - Equalizer unit bench, which compares ``advance`` and the block
       registers with its checker every cycle and the RTL traces with the
       model
   * - RC-10
     - medium
     - One seed, one rate, at most 3 passes in the model sweep, and no RTL
       replay at several start points.
     - Sweep over seeds 1 to 3, both rates, 8 and 15 passes; accuracy of
       ``a`` measured (22 to 28 LSB rms).
     - Model tests with ``--long``; bench run ``replay_return``
   * - RC-11
     - low
     - A third carry-propagate adder chained in cycle 9.
     - The step is registered and added to the block at the end of cycle 11.
     - Synthesis trial of the equalizer at 4 taps (return sum path 4.93 ns
       of slack at the slow corner, before placement)
   * - RC-12
     - low
     - Numbers that verification needs were missing: reset gains, offset
       range, the block span, and ``a`` defined twice.
     - Given once in the specification.
     - Specification, Phase loop and Replay at a carrier offset

Release 1.1: replay loss flag
-----------------------------

The change that adds ``REPLAY_LOST`` was reviewed against the requirements
and the specification before its RTL was taken further. The findings and the
changes that followed are below. The cases that the review worked through
and found sound were a set and a clear in the same cycle, a refused
``REPLAY``, an overflow in the last cycle of a replay and in the cycle after
it, a core reset while ``REPLAY_BUSY`` reads 1, an ``hresetn`` reset during a
replay, back-to-back lost replays, the interrupt gate and test mode.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RL-1
     - high
     - The text did not say that ``REPLAY_BUSY`` follows the command's
       acknowledge, so a reader expected it to read 0 for a snapshot period
       after an accepted ``REPLAY`` and a good replay to be reported early.
     - No design change: the acknowledge already carries the level bits and
       a snapshot requested before it is not taken. The Status snapshot text
       now says so.
     - Patched bench run ``replay`` (``REPLAY_BUSY`` read right after the
       transfer)
   * - RL-2
     - medium
     - A snapshot taken in the cycle after a lost replay ended showed
       ``REPLAY_BUSY`` at 0 with the old toggle. A core reset before the next
       snapshot then lost the flag.
     - The core reports a lost replay as running until its toggle has
       flipped, so the first snapshot with ``REPLAY_BUSY`` at 0 also sets
       ``REPLAY_LOST``.
     - Patched bench run ``replay`` (flag read in the first status read that
       shows the replay ended)
   * - RL-3
     - medium
     - Software that cleared the flag at once after ``REPLAY_BUSY`` fell
       could clear before a late set and then see a good next replay as
       lost.
     - Removed with RL-2. The procedure clears the flag while no replay
       runs.
     - Patched bench run ``replay``
   * - RL-4
     - medium
     - The first-snapshot rule was given only after a core reset, so a
       reading of the text set ``REPLAY_LOST`` on the first snapshot after
       an ``hresetn`` reset.
     - The text gives the rule after either reset, which is what the slave
       does.
     - Patched bench run ``replay`` (``hresetn`` during a lost replay that
       ends before and after the first snapshot)
   * - RL-5
     - medium
     - The outcome of an event near either end of a replay, how to make the
       FIFO overflow, and ``REPLAY`` during an ``rx_fclk`` reset were not
       given.
     - The text gives a 20-cycle window at each end in which the outcome is
       free, the replay length, the overflow condition (``rx_fclk`` above
       75 MHz), and that such a ``REPLAY`` is refused.
     - Patched bench run ``replay``
   * - RL-6
     - low
     - The reset list left out ``REPLAY_LOST``, and a driver of release 1.0
       that wrote ones to unused ``IRQ_ENABLE`` bits now enables bit 4.
     - The reset list names the flag, and the text asks for 0 in unnamed
       bits.
     - Specification, Resets
   * - RL-7
     - high
     - Found by the patched bench after the review, not by the reviewer. A
       snapshot taken after the core entered reset but before the slave saw
       it carried the cleared state. A core reset during a replay then left
       ``REPLAY_LOST`` at 0, and one after a lost replay set it with no
       replay running.
     - The core marks every answer and the reset clears the mark. A snapshot
       without it sets no ``REPLAY_LOST``, and the replay level seen before
       it is held until the slave sees the reset. The count bits keep the
       behaviour of release 1.0 (resolved in release 2.0, row RV-1).
     - Patched bench run ``replay`` (core reset in each of the eight
       ``hclk`` cycles of the snapshot period, during a replay and after a
       lost one)

Release 2.0: answer mark, update error copies and spare cells
------------------------------------------------------------

The changes of release 2.0 were reviewed against the requirements and the
specification before their RTL was written: the answer mark on every count
bit, the outcome of a ``REPLAY`` acknowledged as the slave sees a core reset,
a copy of the update error ``u`` in each tap slice, and the spare cells. The
review worked through the ``hclk`` cycles around a core reset, a ``REPLAY``
acknowledged at each of them, the loop latency table with the copies, and
the spare-cell coverage and count. It found sound the loop latency with the
copies (still 10 core cycles), bubbles, loads and dropped updates with the
copies, the cycle-8 budget of the ``u`` nets (about 3.6 ns against at most
2.2 ns of repaired wire), an ``hresetn`` reset inside the window before the
slave sees a core reset, the ``ERROR`` case of a ``REPLAY`` cut off by the
reset, and the spare cells' area.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RV-1
     - high
     - An answer taken in the cycle before the slave saw a core reset held
       the cleared core. Under the planned rule it set no sticky bit but
       still loaded the level bits, so a read in that cycle showed
       ``REPLAY_BUSY`` at 0 and ``REPLAY_LOST`` at 0 for a replay that the
       reset had ended.
     - An answer without the core's mark loads nothing: no count register,
       level bit or sticky bit. ``REPLAY_LOST`` reads 1 from the edge at
       which the slave sees the reset. ``replay_hold`` is removed.
     - Bench runs ``replay`` (core reset in each ``hclk`` cycle of the
       snapshot period, every sticky bit compared) and ``cmdreset``
       (``STATUS`` read in every cycle around the reset); the flag model's
       sweep (``tests/test_replay_flag.py``)
   * - RV-2
     - medium
     - ``core_rst_n`` is asynchronous to ``hclk``. A clear of the core's
       answer registers inside the slave's capture window resolves bit by
       bit, so the slave could take the mark at 1 with a count half
       cleared, and set ``FIFO_OVERFLOW`` or ``REPLAY_LOST`` with no event.
     - The core's answer registers have no reset and change only when the
       core answers. Only the mark clears, from the synchronous core reset,
       and either value that the slave takes of it is safe.
     - Sign-off's crossing check (the answer words as held data); four-state
       check and gate-level runs from random starts on the final netlist.
       A capture that resolves bit by bit is not simulated.
   * - RV-3
     - medium
     - The planned ``REPLAY`` rule read the replay level from an
       acknowledge whose payload the core reset could clear, so the
       transfer ended OKAY and ``REPLAY_LOST`` stayed 0, and a refused
       ``REPLAY`` could end OKAY.
     - With the payload out of the reset, an acknowledge taken before the
       slave sees the reset ends OKAY and sets ``REPLAY_LOST``; a command
       still waiting ends with ERROR and ``CMD_DROPPED``. The interface
       gives the outcome for each edge around the reset.
     - Bench run ``cmdreset`` (``core_rst_n`` after each of ten ``hclk``
       edges around the end of a ``REPLAY`` transfer, and in each core
       cycle of the command)
   * - RV-4
     - low
     - A count that changed in the last snapshot period before a core reset
       was never reported, since the next answer had no mark and the first
       after the reset only sets the reference. The interface did not say
       so.
     - No change to the logic. The interface gives a window before a core
       reset in which a count change may or may not set its bit.
     - Flag model check ``test_count_change_just_before_a_core_reset``.
       The bench keeps its count events 1 us or more from a core reset and
       lists an event inside the window as not checked (``tb/README.rst``)
   * - RV-5
     - medium
     - A square grid of 200 um pitch leaves the centre of each square
       exactly 200 um from the nearest cluster, with no room for the spread
       of a cluster's cells or for legalization, and a lattice point in the
       keep-out left the west edge beside lanes 0 to 4 250 um from a
       cluster. The grid covered the band alone, not the north and south
       gaps.
     - A diagonal lattice laid out for 180 um over every row of the block,
       points outside the rows moved into them and clusters added where a
       point is still too far: 88 clusters, 1,056 cells, every point within
       189 um of a spare of each kind.
     - ``make spare-report`` (in ``make signoff``), which fails above
       200 um (``tests/spare_report_bad.sh`` shows it fail with one cluster
       removed)
   * - RV-6
     - medium
     - The plan did not say whether scan stitching takes the spare
       flip-flops. A spare on a chain never shifts, since its clock is
       tied, and a spare left off the chains gives an ECO a register
       outside them.
     - Spares are created after stitching and are plain ``dfrtp`` cells, so
       none is on a chain. The proposed ``sdfrtp`` spare was not taken: the
       scan flush rejects a scan flop on no chain, and a register that an
       ECO makes from a spare is outside the chains, which the
       specification (Spare cells) asks the ECO's record to state.
     - Scan flush of every chain on the final netlist; not covered: scan
       test of logic that a future ECO builds from a spare flip-flop
   * - RV-7
     - medium
     - Spare flip-flops with tied clock and reset could read as unclocked
       registers and unconstrained endpoints in sign-off's timing checks,
       and a constraint naming them would match nothing in CI's flow,
       which stops before they exist.
     - No constraint names the spares. The tree step skips clock pins
       driven by a tie cell, and the spares carry no timing path.
     - Sign-off's ``constrained`` (19 of 19), ``placement`` and ``routing``
       checks on a routed trial with spares; the whole sign-off run of
       release 2.0
   * - RV-8
     - medium
     - "The nearest leaf of its domain's tree" could be a gated leaf of the
       delay line, which stops in every bubble slot, and a leaf near the
       150 ps clock-pin slew bar cannot take the added wire in a
       metal-only change.
     - The specification names the ungated ``core_clk`` leaves for a spare
       flip-flop, a leaf with slew margin, and the reset net of each
       domain, and asks for the clock report and a whole sign-off run
       after each ECO.
     - Specification, Spare cells; the sign-off run of a future ECO

Release 2.1: clock gating
-------------------------

The clock gating of release 2.1 was reviewed against the requirements and
the specification before its RTL was written. The review worked through the
SRAM selects, each pipeline stage at full rate, in bubbles and across jumps,
the update path with ``LMS_ENABLE`` loaded at each cycle of a symbol, the
resets, scan, and the power and clock tree budgets. It found sound the SRAM
accesses behind their gates, every stage at full rate and in bubbles, the
FIFO crossing, the enables' setup and hold at the gates, ``rx_fclk`` at both
duty extremes and the power saving needed for the goal. The rows marked as
clock tree work are for the tree step of release 2.1, which is not built yet.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - PR-1
     - high
     - A gate that takes only its registers' load enable passes no edge
       during a synchronous reset, so the metric write data kept its last
       word through a core reset, and a gated output flag of the decoder
       port could stay high with ``dec_ready`` low.
     - The metric write data's gate opens while the synchronous reset is
       held. The accumulators' gate does too, because their asynchronous
       clear has no falling edge in a simulation that starts in reset. The
       valid flags, pointers and counts of the decoder port stay ungated.
     - Lockstep test, all twelve bench runs (``resets``, ``cmdreset`` and
       ``ahb`` reset the core in traffic); equalizer unit bench, which
       compares every accumulator from the first cycle after the reset
   * - PR-2
     - medium
     - An SRAM's ``clk0`` behind a gate at the root lands anywhere in the
       tree's insertion range, while the register at its ``dout0`` pins stays
       on its own leaf, so the half-cycle read path or the setup at the
       macro's inputs can lose the whole skew.
     - Each gate sits in its SRAM wrapper (``u_macro_gate``). The tree hook
       places it beside the macro's ``clk0`` on the nearest quarter net, and
       the balance step slows it where it is early.
     - Run ``cts-gates-2`` (``runs/clock_tree.rst``): each ``clk0`` within
       0.080 ns of the mean clock of its read data registers at the slow
       corner and 0.086 ns at the fast one. Metric buffers 0 to 2 hang on the
       quarter nearest the macro, not on their registers' quarter. Setup and
       hold of the macro paths at sign-off not yet run
   * - PR-3
     - medium
     - About 29 gates on the root net push the latest ungated sink past the
       insertion limit, and 980 product or 560 update registers behind one
       gate need a deeper tree than the delay line's.
     - The product, update and accumulator groups have one gate in each tap
       slice (at most 108 flops). Every register group's gate hangs on a
       side root beside the root, not on the root net, with levels chosen by
       its size, and the test clock mux has a root of its own. The stage
       budget is in Clock trees.
     - Run ``cts-gates-2``: 3.193 ns of insertion and 0.379 ns of skew at
       the slow corner, every gated group inside the ungated registers' range
       at that corner (Clock trees)
   * - PR-4
     - medium
     - A skew target of 0.55 ns is below release 2.0's 0.590 ns, and
       nothing narrows the ungated tree.
     - The ungated tree now serves 1,091 registers, with sixteenths of two
       leaves, and a balance step times the tree after legalization and
       slows every early branch (smaller inverters, then a smaller gate or
       a delay cell) while no branch passes the latest register.
     - Run ``cts-gates-2``: 0.379 ns of skew and 3.193 ns of insertion at
       the slow corner at the tree stage. Routed, the same tree reads
       0.958 ns and 3.588 ns (``clean-ebe1aca``). With the gates carrying
       the balance and the ECO's clock trim, 0.760 ns and 3.270 ns on the
       ECO's output (``tree-r22b``), the register tree alone spreading over
       0.643 ns once routed; with leaf chains that keep their driver's load,
       0.350 ns and 3.265 ns on the ECO's routed edits (``tree-r22c``). On
       the final database of release 2.1, 0.481 ns and 3.278 ns with
       sign-off's parasitics (``flow-c01d9c4``)
   * - PR-5
     - medium
     - A gate on each FIFO entry clocks the entries later than the write
       side's other flops, and without the write multiplexer the hold
       margin from the pair register can go negative at the fast corner,
       in function and in shift.
     - The entries keep their write multiplexer (see PR-7), so a cell stays
       on the path. Taking a level's place on the FIFO branch, stitching
       and hold repair in both modes are clock tree work.
     - Run ``cts-gates-2``: the tree step builds the FIFO branch with the
       entry gates and a tree below each, and the stage's repair ends at
       +0.051 ns of hold with its flow constraints. Hold in ``shift`` at
       sign-off not yet run
   * - PR-6
     - medium
     - An update gate enabled from the D input of the ``LMS_ENABLE`` flop
       takes an ``hclk`` register into a ``core_clk`` gate, and with a
       registered arrival it missed a configuration that turns LMS on at the
       end of cycle 8.
     - The enable is ``update_arm`` and (``lms_enable`` or
       ``config_load``), all ``core_clk`` registers. ``config_load`` is the
       core's load strobe of the configuration, and ``lms_enable`` comes
       straight from the configuration flop.
     - Equalizer unit bench, which turns LMS on and off with the load
       strobe at random cycles and compares every accumulator in every
       cycle; lockstep test
   * - PR-7
     - low
     - With the test enable on ``test_mode`` the gates are open in capture,
       so a stuck fault on an enable that only drives a gate cannot be
       seen by a scan pattern.
     - The test enable stays on ``test_mode``, as Clocks and modes requires.
       The accumulators, FIFO and skid entries and ``dec_data`` keep their
       write enable as a multiplexer, so faults on those enables remain
       observable. The enables of the stage, update, SRAM and metric write
       data gates are not observable in capture.
     - Not run: no fault coverage run of the scan patterns
   * - PR-8
     - low
     - The plan's rates for the decoder port, the metric write data and the
       metric buffers were too high or too low.
     - Clock gating gives each gate's share of edges as counted in the
       workload run.
     - Workload run of the testbench, with the edges of each gate counted
   * - PR-9
     - low
     - The specification still said that only the delay line holds in a
       bubble, that the SRAM ``clk0`` pins are leaf sinks, and that a gated
       leaf stops only in bubbles.
     - Symbol slot and adaptation loop, Memories, Clock trees and Using a
       spare are updated. Each gated tree's cells and nets carry its gate's
       path (``core_clk_<gate path>_*``).
     - Specification
