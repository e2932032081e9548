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
(``TAPS`` = 12) passed in 400 s with these survivors, each still to be
answered with a better test:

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
