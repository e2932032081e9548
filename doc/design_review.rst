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
       record. Recovery is load, error-power check, slip if high, replay.
     - Bench run ``replay`` (slip in both phases, recovery sequence)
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
       is out of reset.
     - Bench runs ``resets`` and ``ahb`` (transfer in the first ``hclk``
       cycle after release)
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
