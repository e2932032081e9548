Bench and mutants
=================

``signoff run signoff/demod.toml --only lock,design,bench`` passed on commit
119b3c4 (``TAPS`` = 10) in CI: 17 of 17 bench items, all twelve runs ending
in ``BENCH PASS``, ``bench_cycles_per_symbol`` = 2. The build takes about
two minutes and the twelve runs 11 s of simulation together.

Before commit 454a037 the ``cmdreset`` run failed::

   BENCH FAIL [965.684 us] cmdreset: TAP_DATA read, core_rst_n 166.6 ns after
   the address phase: OKAY with 00000000, the word is 4c0b99da

The core had read the word and raised its acknowledge. The reset then
cleared the answer register while the acknowledge was still in the
``hclk`` synchronizer, so the bus completed the read with a cleared word.
The answer register now has no reset, and the run passes.

``signoff run signoff/demod.toml --only mutants`` on commit 454a037
(``TAPS`` = 12) passed in 400 s with these survivors, which are answered
under Coverage and mutant survivors below:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
   * - 11
     - ``sample_store.sv`` line 236, a reset constant of ``abandon_count``
   * - 13
     - ``booth8_sum.sv`` line 82, one Booth row bit of tap 3 stuck at 1
   * - 16
     - ``core_control.sv`` line 214, ``command_seen`` stuck at 1
   * - 21
     - ``sync_2ff.sv`` line 15, stage 2 of the bus reset synchronizer stuck at 1
   * - 93, 103
     - ``core_control.sv`` line 113, the configuration capture condition
   * - 95
     - ``core_control.sv`` line 156, the status acknowledge condition
   * - 99
     - ``ahb_regs.sv`` line 445, the status request freshness condition

The model's own tests (``python3 -m pytest tests/test_model.py``) give 11
passed and one expected failure: after a two-pass replay on
``stream_offset`` the return to live pairs can miss the carrier phase by
about 4 degrees and the phase loop slips. The return correction sums the
frequency register over the discarded pairs while the pass-start phase steps
pull that register down. This is a listed weakness of the specified
correction. At 10 taps the test passed (reported as XPASS), which does not
clear the weakness.

Coverage and mutant survivors
-----------------------------

``signoff run signoff/demod.toml --only coverage`` and ``--only mutants`` were
run on commit 4c511fe (``TAPS`` = 10). Both coverage figures were already
above their bars of 90%, and the mutant check passed with survivors 11, 13,
16, 21, 95, 99 and 103. Mutant 93 was caught by ``throughput``. The bench was
then extended, and ``signoff run signoff/demod.toml --only
design,bench,coverage,mutants`` was run on the working tree on top of commit
4c511fe (run ``tbfinal``)::

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        17 of 17 items passed, 228 s
   FAIL  coverage     3 of 4 items passed, 237 s
           fail pending/*: nothing fails under the pending row demod:coverage: remove the row
   PASS  mutants      2 of 2 items passed, 488 s

The coverage check fails only on its row in ``signoff/pending``, which says
coverage has not been measured yet. Lines and branches pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 4c511fe
     - ``tbfinal``
   * - RTL lines
     - 99.48% (949 of 954)
     - 99.79% (952 of 954)
   * - RTL branches
     - 97.60% (407 of 417)
     - 99.04% (413 of 417)
   * - Mutants, all
     - 26 of 30
     - 27 of 30
   * - Mutants, control
     - 17 of 20
     - 18 of 20

In ``tbfinal`` the twelve runs take 9.2 s of simulation together.

These additions to the bench raised the figures:

* ``throughput`` compares the first block word by word with two new cases
  from ``model/gen_cases.py``. ``expect_fast`` runs at ``MU_SHIFT`` 3,
  ``KP_SHIFT`` 5 and ``KI_SHIFT`` 11, where the update error is large enough
  to use every Booth digit of the update. ``expect_saturating`` starts from
  ``profile_saturating``, which drives tap accumulators and rotated values
  into saturation. It covers the saturation arms of ``lms_update`` and
  ``phase_rotator`` and catches mutant 13.
* ``resets`` ends with ``hresetn`` while the phase loop runs on constant
  samples at ``KP_SHIFT`` and ``KI_SHIFT`` 15. It catches mutant 103, which
  takes ``KP_SHIFT`` 0 from the cleared bus side while ``hresetn`` is low.
  ``ERROR_POWER`` then fell from 20,505,088 to 17,214,675.
* ``ahb`` adds a write to ``ID`` in the first cycle after ``hresetn`` (the
  held ERROR response) and the first transfer after ``hresetn`` in
  ``test_mode`` (the reset synchronizer bypass).
* ``replay`` adds a 1-pass replay at symbol 2,000 on ``stream_offset``, and
  the highest ``ERROR_POWER`` in the 10 us after its return must stay below
  2.5 times its value before the replay. It reached 1.96 times. The 3-pass
  and 2-pass replays of ``replay`` and ``latency`` keep their checks.
* Every run asserts its resets with a falling edge 0.1 ns after the start.

Four branches stay unreached. Three are the tie arm of ``table_entry`` in
``demapper.sv`` (lines 55 and 58), a function that runs on constants only. No
level of the 16-PAM Gray labelling has the nearest candidate of the other
label value at equal distance above and below it, so the arm never executes.
The fourth is ``live_discard`` high in the cycle in which the return mark
reaches the rotator (``phase_rotator.sv`` line 370). The mark rides on the
first live pair after the replay, four core cycles before it reaches the
rotator, and no live pair can be discarded then. Exclusions with these
reasons are proposed for ``signoff/demod.toml`` but have not been added. With
them, a coverage run gave 100% of 951 lines and 100% of 411 branches.

Five mutants survive ``tbfinal``. None shows at a port within the documented
behaviour, for these reasons:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Place
     - Reason
   * - 11
     - ``sample_store.sv`` line 236, ``abandon_count`` resets to 8
     - The extra abandon falls eight core cycles after the core reset, when
       the metric writer is still at word 0 and no metric can have left the
       equalizer.
   * - 16
     - ``core_control.sv`` line 214, ``command_seen`` stuck at 1
     - A request falls during a command only through ``hresetn``. The
       command then spends one more cycle in ``RUN_ACKNOWLEDGE`` with its
       acknowledge held low, and no new request can arrive while the bus side
       is in reset.
   * - 21
     - ``sync_2ff.sv`` line 15, ``u_bus_reset_sync.stage2`` stuck at 1
     - The core-side copies of the requests follow the cleared bus side within
       two core cycles, inside the 160 ns minimum of ``hresetn``. Only an
       ``hresetn`` that falls while a configuration request is between the
       two synchronizer stages makes a difference. The core then takes the
       cleared configuration (LMS and loop off) about 160 ns early, and no
       check can time that without a cycle-exact reference.
   * - 95
     - ``core_control.sv`` line 156, ``!status_acknowledge`` stuck at 1
     - The core keeps refreshing the snapshot until the bus takes it, so the
       bus reads values up to two ``hclk`` cycles newer. The interface gives
       a snapshot no exact instant.
   * - 99
     - ``ahb_regs.sv`` line 445, ``!status_request`` stuck at 1
     - A snapshot requested before a command's answer may then write
       ``REPLAY_BUSY`` and ``RECORD_FULL``. At 13.333 ns and 20 ns a snapshot
       taken in the core before the command's levels reaches ``hclk`` at
       least one cycle ahead of the command's acknowledge, and the command's
       levels overwrite it.

Not run here: gate-level simulation of the new steps (``gatesim`` needs the
final netlist). ``ahb`` now raises ``test_mode`` for one ``hresetn`` pulse,
which ``gatesim`` will also exercise on the netlist.

Replay correction
-----------------

After the replay's jump corrections were changed to the phase advance
(``runs/replay.rst``), ``signoff run signoff/demod.toml --only
lock,design,bench,coverage,mutants`` was run on commit 73ccef0
(``signoff-rtl-73ccef0``): bench 17 of 17 items, coverage 99.80% of lines
(989 of 991) and 99.08% of branches (429 of 433), mutants 27 of 30 and 18 of
20 control, with the same survivors 11, 16, 21, 95 and 100 as before. Before
the top-level replay with I and Q swapped was added, mutant 5 (bit 17 of the
phase advance stuck at 0) survived and the score was 26 of 30.

The model tests (``python3 -m pytest tests/test_model.py``) give 34 passed in
169 s. With ``--long`` the sweep over 8 and 15 passes fails in 24 tests, which
stay in as the measure of the limitation on long replays.

Release 2.0
-----------

Release 1.1's bench checks became the bench itself (commit c3d5897), and the
bench then followed the interface of release 2.0: the answer mark guards all
four count bits, and a ``REPLAY`` acknowledged as the slave sees a core
reset ends OKAY with ``REPLAY_LOST`` set (commit 3e33c7f, see
``tb/README.rst``, Reset edge R). Built with Verilator on release 1.1's RTL
(commit 3b26c6a), the new checks fail as they should::

   BENCH FAIL [1890.264 us] replay: core_rst_n with no replay running, 6 hclk
   cycles after a snapshot: STATUS 00000c0b and irq 1 in the reset, expected
   CORE_IN_RESET alone
   BENCH FAIL [647.964 us] cmdreset: REPLAY, reset at cycle 10, -46.4 ns after
   the transfer ended OKAY: REPLAY_LOST clear

``signoff run signoff/demod.toml --only lock,design,bench,coverage -j 6`` on
commit 480e58e with the RTL of release 2.0 (run ``tb-signoff``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  coverage     3 of 3 items passed, 161 s
   PASS  bench        17 of 17 items passed, 183 s

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-rtl-73ccef0``
     - ``tb-signoff``
   * - RTL lines
     - 99.80% (989 of 991)
     - 99.80% (1,002 of 1,004)
   * - RTL branches
     - 99.08% (429 of 433)
     - 99.09% (437 of 441)
   * - Runs, processor time together
     - not recorded (9.2 s on commit 4c511fe)
     - 13.2 s

The two lines and four branches left are those of commit 4c511fe: the tie
arm of ``table_entry`` in ``demapper.sv`` and ``live_discard`` in the cycle
of the return mark in ``phase_rotator.sv``. The mutant draws and their survivors
are recorded in ``runs/mutants.rst``. Gate-level simulation was not run.

Sequences for the repairs of release 2.1
----------------------------------------

Five faults found at the ports of release 2.0's design were mended in the
RTL at commit 82f2748 (timing hold after an ``rx_fclk`` reset, the replay
loss toggle on command answers, no held sample across an ``rx_fclk`` reset,
handshake words held through ``hresetn``) and in the constraints (``hresetn``
timed against ``hclk``). Each bench sequence below was run on the RTL of
commit 0560e71, before the mends, and on that of 82f2748, with the bench of
the merge that brought them in.

The sequences at the ends of ``profiles``, ``resets`` and ``cmdreset`` add
0.58, 0.42 and 0.53 ms of simulation on the RTL of commit 82f2748, and 0.8,
1.0 and 0.8 s of processor time, the medians of three runs of each on a
shared machine. On the RTL of commit 0560e71 they fail as follows.

.. list-table::
   :header-rows: 1

   * - Sequence
     - Result on commit 0560e71
   * - ``profiles``, lost replay answers
     - 4 of 18 points fail, the ``TAP_DATA`` read at 0 and 47 ns, ``LOAD``
       at 280 ns and ``SAVE`` at 63 ns. The read right after the answer shows
       ``STATUS`` 0x002, ``REPLAY_BUSY`` and ``REPLAY_LOST`` both 0.
   * - ``resets``, slipped pairing
     - Both resets fail. In each, one word whose window holds a sample from
       before the reset stands between the old pairing and the new one.
   * - ``resets``, configuration through ``hresetn``
     - 4 of 12 falls fail, at 25.5 to 48 ns after the ``MU`` write. The taps
       are those loaded before the reset, so LMS stopped at the fall.
   * - ``cmdreset``, commands through ``hresetn``
     - Passes. Commands that the later RTL completes with ``hresetn`` at 31
       and 41 ns are not done there, which the ports cannot tell from a
       command that never reached the core.

``recovery`` was run alone with ``+test=recovery`` on the RTL of commit
82f2748, which holds adaptation after an ``rx_fclk`` reset, and on the RTL
before it (commit 0560e71). On the older RTL, LMS and the phase loop adapt on
the wrong pairing until the slip. The recovery from the wrong pairing on
``stream_static`` then fails, while the one on ``stream_offset`` recovers,
and the taps saved under the hold differ in all 10 words. Inside
``latency``, where the restarts fall at other phases of the free
``rx_fclk``, both recoveries from the wrong pairing fail on the older RTL,
with 1,014 and 1,017 of 1,024 decisions wrong after the return. On commit
82f2748 all four recoveries pass in both runs.

.. list-table::
   :header-rows: 1

   * - Recovery
     - Before: ``ERROR_POWER`` after the return, times before the reset, wrong decisions
     - After: ``ERROR_POWER`` after the return, times before the reset, wrong decisions
   * - ``stream_static``, right pairing, 2 passes
     - 1.01, 0 of 1,024
     - 0.75, 0 of 1,024
   * - ``stream_static``, wrong pairing, 1 pass
     - 13.92, 909 of 1,024
     - 1.10, 0 of 1,024
   * - ``stream_offset``, right pairing, 3 passes
     - 1.15, 0 of 1,024
     - 1.16, 0 of 1,024
   * - ``stream_offset``, wrong pairing, 1 pass
     - 1.07, 0 of 1,024
     - 1.09, 0 of 1,024
   * - taps saved twice under the hold
     - 10 of 10 words differ
     - equal

The run adds 0.75 ms of simulation to ``latency``. At the 690 us a second
at which ``latency`` ran with it (1.55 s of wall time), that is about 1.1 s.

