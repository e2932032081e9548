Mutant survivors of release 2.0
===============================

The mutant check of sign-off was run on three draws: seed 2, seed 3 and the
default draw. The runs before used the RTL of commit 3b26c6a (release 1.1's
flag folded into the RTL) and the bench of commit c3d5897 (release 1.1's
bench folded in). The runs after used the RTL of release 2.0 (commit
19afe8c, answer mark, ``REPLAY`` outcome and per-tap copies of u) and the
bench of commit fac8ee9 for seeds 2 and 3, and of commit 480e58e for the
default draw. The two benches differ only in two bounds of ``cmdreset``::

   signoff run signoff/demod.toml --only design,bench,mutants --seed 2 -j 6 --out build/tb-mutants-seed2
   signoff run signoff/demod.toml --only design,bench,mutants --seed 3 -j 6 --out build/tb-mutants-seed3
   signoff run signoff/demod.toml --only design,bench,mutants -j 6 --out build/tb-mutants-default

The runs after wrote to the same folders with ``-after`` appended. Seed 3
failed before::

   FAIL  mutants      1 of 2 items passed, 288 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved
           equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - Draw
     - Before, all
     - Before, control
     - After, all
     - After, control
   * - seed 2
     - 26 of 30
     - 16 of 20
     - 27 of 30
     - 19 of 20
   * - seed 3
     - 23 of 30
     - 17 of 20
     - 27 of 30
     - 19 of 20
   * - default
     - 27 of 30
     - 17 of 20
     - 28 of 30
     - 18 of 20

The draw follows the text of each expression, so the RTL changes of release
2.0 renumbered some mutants and replaced a few. The tables give both numbers
where they differ.

Answered survivors
------------------

Each of these survived before and is caught after. Where a mutant left the
draw after, it was checked on a copy of the RTL with the same change.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Draw, number
     - Place and change
     - Test that catches it
   * - seed 2, 12
     - ``phase_rotator.sv``, ``gain_p[6]`` stuck at 1 in the held phase
       step, so the phase advance is wrong
     - ``resets``: a 2-pass replay with the loop on at ``KP_SHIFT`` and
       ``KI_SHIFT`` 15 on the constant sample, where every step and the phase
       advance are 0, must leave ``ERROR_POWER`` unchanged
   * - seed 2, 97 (96 after)
     - ``sample_store.sv`` line 113, ``passes_left[2]`` stuck at 0
     - ``ahb``: ``REPLAY`` of 4 passes must take 4 pass times (the mutant
       gives 8)
   * - seed 2, 99 (98 after); seed 3, 107
     - ``sample_store.sv`` line 263, ``take_live`` inverted in the logic of
       ``buffer_din0`` and ``buffer_din1``, so a record sample is taken in
       the cycle before the pair. Only the first pair after a slip differs.
     - ``replay``: the slip record (``tb/README.rst``, Predicted streams),
       whose replay must leave ``ERROR_POWER`` at 0
   * - seed 2, 100 (99 after)
     - ``ahb_regs.sv`` line 301, every register write marks the
       configuration to be sent
     - ``ahb``: ``CONFIG_PENDING`` must stay clear after writes to
       ``IRQ_ENABLE``, ``TAP_ADDR`` and ``STATUS``
   * - seed 3, 1
     - ``sync_2ff.sv``, bit 1 of the FIFO write pointer stuck at 0 in the
       first stage of its synchronizer. At 62.5 MS/s the reader runs ahead
       only into entries already written.
     - ``throughput_slow``: two blocks at ``rx_fclk`` 24 ns must equal
       ``expect_frozen_even``
   * - seed 3, 2
     - ``phase_rotator.sv``, bit 2 of the held phase step inverted
     - ``resets``, as seed 2 mutant 12
   * - seed 3, 8 (7 after)
     - ``equalizer.sv`` line 124, ``slot_history[2]`` stuck at 1 in the count
       of pairs in the window, so some updates with two bubbles are taken
     - ``throughput_slow``: with LMS on, bursts of two pairs every four slots
       must leave the taps unchanged. Regular spacing at 40 ns or at twice
       the core period did not catch it, because the slot that the bit
       counts always held a pair there.
   * - seed 3, 19 (20 after)
     - ``sincos_table.sv``, bit 7 of ``SIN[79]`` inverted
     - ``throughput``: the rotating stream, 64 of 2,048 words wrong on an RTL
       copy with the change, caught in the draw after
   * - seed 3, 100
     - ``equalizer.sv`` line 240, replay symbols write metrics
     - ``replay``: a block that starts during a 3-pass replay must be a live
       block from before it

Survivors without a test
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Draw, number
     - Place and change
     - Reason
   * - seed 2, 9
     - ``sample_store.sv`` line 148, bit 0 of the next value of
       ``read_stage1`` inverted
     - Equivalent. ``read_stage1`` is read only by ``read_stage2``, which
       loads it at ``slot_last``. ``slot_last`` alternates in every cycle
       from reset, so the bit is inverted twice before each load. Right after
       a reset it can set ``read_stage2[0]`` for one slot while
       ``read_stage2[2]`` is 0, which gates it.
   * - seed 2, 23 and 26
     - ``sram_512x32.sv`` and ``sram_256x32.sv`` line 16, metric buffer 3 and
       the tap store selected in every cycle
     - Equivalent at the ports. The pins hold the last operation, so an idle
       cycle writes again the word just written, or reads a word that the
       read-data register passes on only after a real read. This is the case
       that sign-off sets aside when its analysis finishes.
   * - seed 2, 93 (92 after)
     - ``sample_fifo.sv`` line 80, ``write_enabled`` stuck at 1
     - The FIFO takes a pair in the first ``rx_fclk`` cycle after its write
       side leaves reset. After ``rx_rst_n`` the first pair comes later than
       that, so only a core reset alone moves the first pair by one. The
       specification gives no cycle for the write side's release, so no
       check can tell which pair comes first.
   * - seed 3, 0
     - ``demapper.sv`` line 126, ``metric_valid`` has no reset
     - Not shown at a port. It can write one more metric in the first core
       cycle after ``core_rst_n`` falls, into a bank that the synchronous
       core reset clears within three cycles, before the decoder port can
       present it. Not proved.
   * - seed 3, 27
     - ``clock_mux.sv``, the test clock input of the ``rx_fclk`` mux stuck
       at 1
     - Shows only with ``test_mode`` high, where the ``rx_fclk`` flops take
       ``core_clk`` for a scan shift. The RTL has no chains and ties
       ``scan_out`` low. The scan flush covers the mux on the netlist.
   * - seed 3, 29
     - ``phase_rotator.sv`` line 418, ``ki_last[2]`` stuck at 1
     - With ``KI_SHIFT`` 0 to 3 or 8 to 11 the block is cleared in every
       cycle, so the jump corrections use ``f`` instead of ``a``. Once the
       loop is locked the two differ by tens of LSB a symbol, which the
       error power bars cannot resolve, and no case holds a cycle-exact
       replay under adaptation. Two streams whose carrier offset changes
       after ``a`` is written, which would make ``a`` and ``f`` differ
       widely, lost lock in a prototype of the loop arithmetic.
   * - seed 3, 94 (before only)
     - ``equalizer.sv`` line 119, the update armed only at ``load_age`` 0
     - Drops the update of the one symbol whose cycle 2 follows the last
       load write by one cycle. Checking it needs a cycle-exact reference of
       a load during adaptation, which the cases do not hold.
   * - seed 3, 94 (after only)
     - ``core_control.sv`` line 277, ``command_levels`` loaded in every
       state except the answer
     - The levels that the slave takes then follow the core until the
       acknowledge reaches ``hclk``. They differ only when a level changes
       within those few core cycles, which no bench command can place.

The default draw was not answered. Its survivors before were 11, 16 and 21
(all) and 95, 100 and 102 (control), and after 10 and 21 (all) and 97 and
104 (control). ``runs/bench.rst`` gives the reasons for the first five.
Mutant 102 before is the same change as seed 3 mutant 94 after, and it left
the default draw with the RTL change.

What was not checked
--------------------

The equivalence of seed 2 mutants 9, 23 and 26 and seed 3 mutant 0 rests on
the reasons above, not on a proof. Sign-off's own analysis did not finish
on them. The SIN table mutant and seed 3 mutant 8 were first checked on RTL
copies in ``build/`` with their change typed in, and the SIN change was then
caught in the draw after as mutant 20. Gate-level simulation of the new
runs was not run.

Release 2.1
-----------

The RTL of release 2.1 (commit 1a32fdd, the clock gates) was drawn against
the released bench of release 2.0, which is locked in this release and was
not changed::

   signoff run signoff/demod.toml --only design,bench,coverage,mutants -j 4 --out build/rtl-signoff-mut
   signoff run signoff/demod.toml --only design,bench,mutants --seed 2 -j 4 --out build/mut-seed2
   signoff run signoff/demod.toml --only design,bench,mutants --seed 3 -j 4 --out build/mut-seed3

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 2.0, all
     - Release 2.0, control
     - Release 2.1, all
     - Release 2.1, control
   * - default
     - 28 of 30
     - 18 of 20
     - 27 of 30
     - 18 of 20
   * - seed 2
     - 27 of 30
     - 19 of 20
     - 27 of 30
     - 19 of 20
   * - seed 3
     - 27 of 30
     - 19 of 20
     - 27 of 30
     - 19 of 20

Every draw passes the bars (85% of all, 70% of control). Two survivors lie in
logic that release 2.1 added, and the locked bench cannot catch either:

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Change
     - Why no port or register read shows it
   * - default 27, seed 2 27
     - ``sram_256x32.sv`` line 22, the tap store's gate enable held open
     - The macro then sees every edge, as in release 2.0, with the same chip
       select. Only its clock power and the unread ``dout0`` between
       accesses change.
   * - seed 2, 19
     - ``sample_fifo.sv`` line 109, the gate of FIFO entry 5 held open
     - The entry keeps its write multiplexer behind the gate (test mode
       opens every gate), so it loads only on its write, as before. Only
       the entry's clock power changes.

Both change the clock activity alone. A test that catches them has to count
the edges that a gate passes, for example a bench assertion that the tap
store's clock pulses only with its chip select low; it is left for the next
release whose bench is open. The other survivors are in release 2.0 logic:
default 10, 22, 97 and 104, seed 2 9 and 92, and seed 3 0, 15, 30 and 94.
Seed 3 mutant 15 holds the shift input of the test clock mux at 1, which
matters only in the ``shift`` mode that the bench does not run.

With the repairs of release 2.1 and the bench sequences that test them
(``signoff-clean-82f2748``), the default draw keeps the same survivors: 10,
22 and 27 of all (27 of 30) and 97 and 104 of control (18 of 20). Survivor
22 holds the core's copy of the bus reset at 1. Since the configuration and
command words are no longer cleared by ``hresetn``, the core's side of the
handshakes then still completes a command pending at a bus reset and drops
only its acknowledge, which the slave discards after the reset either way.
That is a reading of the RTL, not a run. Survivor 27 changes only clock
activity, which no port shows, so an open bench does not help it either.
No new test was written for these survivors in this release.
