Release 2.3: the rotation table of 2,048 steps
==============================================

The rotation took its table index from bits 23:16 of the NCO phase, 256
steps a turn (1.4 degrees). When the carrier's phase fell between two
entries, the loop switched between them, and each entry left up to 0.7
degrees of phase error. That adds up to about 1,700 LSB squared to the mean
``|e|^2``, against about 350 from the noise at 0.04 symbol units rms and the
rest of the arithmetic. Where the
index stayed on one entry for longer than ``ERROR_POWER`` averages (256
symbols), the reads followed the entry: at the reset gains and noise 0.04,
64 reads 128 symbols apart varied by 2.2 to 5.1 times under 200 Hz in the
model, a static carrier included, and by 1.3 times at 1 kHz. The recovery
procedure after an ``rx_fclk`` reset measures each of its reads against one
read in service (``P0``), so at those offsets it slipped some right pairings
and called good recoveries failed. The recovery trial of release 2.2 ran at
1 and 10 kHz only, where the swing is small.

The table now has 2,048 steps a turn, each entry at the middle of its step
(specification, Arithmetic). The core keeps the first quadrant as 512
magnitudes of 9 bits, registers the index with bits 21:13 inverted in odd
quadrants and the two signs from bits 23:22 at the end of cycle 4, and puts
each sign into the Booth digits of its product. The same 64 reads now vary
by 1.22 to 1.34 times at every offset from 0 to 1 kHz (model check
``test_error_power_steady``, which reads 3.61 on a 256-step table). Synthesis
gave 92 more cells than release 2.2.

The trial, extended to a static carrier and 6.25, 64 and 150 Hz either way,
then showed one failure on the new RTL within the old slip limit: a wrong
pairing at +10 kHz, slipped 499 live pairs after ``RECORD_FULL``, whose
loop did not pull back to the carrier (``recovery-trial-963b3d5``). The
procedure now slips within 250 live pairs, and the slip at 500 pairs joins
the sweep.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it decided
   * - ``recovery-bench-b641b35``
     - b641b35
     - ``tests/recovery_bench/run.sh`` (``+test=recovery``) passes its 26
       recoveries on the new RTL, 14 of them under 200 Hz
   * - ``recovery-bench-b641b35-r22``
     - b641b35, ``RTL_DIR`` with release 2.2's RTL
     - the same sequence fails 8 of 26, every restart under 200 Hz at noise
       0.04 on both pairings: the right pairing of ``plus44_quiet`` reads
       5.94 ``P0`` and is slipped, six recoveries read 2.42 to 7.11 ``P0``
       at step 4 and are called failed, and the wrong pairing of
       ``plus64_quiet`` reads 2.64 ``P0`` 700 symbols after the return
   * - ``recovery-trial-963b3d5``
     - 963b3d5
     - the trial with offsets under 200 Hz on the new RTL: none of 2,688
       recoveries under 200 Hz failed, but one wrong pairing at +10 kHz
       slipped 499 live pairs after ``RECORD_FULL`` read 92.3 ``P0`` at
       step 4, so the slip limit went from 500 to 250 live pairs
   * - ``recovery-trial-963b3d5-r22``
     - 963b3d5, release 2.2's RTL
     - 281 of 4,208 recoveries failed, 277 of them under 200 Hz
   * - ``recovery-trial-12572ed``
     - 12572ed
     - the trial with the slip within 250 live pairs: 0 of 3,168
       recoveries of the main kind failed (6,144 cases in 1,020 s on four
       cores); the script passes
   * - ``recovery-trial-12572ed-r22``
     - 12572ed, release 2.2's RTL
     - the script exits 1: 197 of 2,016 recoveries under 200 Hz failed, 166
       of them good recoveries above 2 ``P0`` at step 4, and one wrong
       pairing at 10 kHz slipped 248 live pairs after ``RECORD_FULL``
   * - ``clean-53dda59``
     - 53dda59, then 0aea7bb
     - ``make gds`` from an empty ``build/`` in a fresh clone (eight
       threads). Synthesis stopped at the stock guard of 4,096 memory bits
       on the two 512 x 9 ROMs, which 0aea7bb raises to 4,608. Then:
       synthesis 73 s (90,983 cells), placement 79 s, placed stage 874 s
       (-0.017 ns with ideal clocks), tree 367 s, global route 492 s (no
       overflow, +0.069 ns after its repair), route 1,007 s with 0
       violations, ECO 1,438 s and fix stage 720 s, both with their antenna
       repair stopped (below); stopped in the hold stage
   * - ``flow-433874e``
     - 433874e
     - the ECO, fix, hold and GDS stages again on ``clean-53dda59``'s
       routed database: ECO 2,258 s (0 antenna violations, 0 markers,
       +0.081 ns setup and +0.053 ns hold on its extraction), fix stage
       933 s (16 clock leaves split, 10 driver buffers, 0 antenna
       violations, +0.189 ns setup and +0.017 ns hold), hold stage 427 s
       (one delay cell at ``u_tap_store.current_address[7]``), GDS 229 s.
   * - ``flow-93f5066``
     - 93f5066
     - the fix, hold and GDS stages again on ``flow-433874e``'s ECO output,
       with the slew step reading the nets into the cells that it makes
       stronger (one such net, at 0.964 ns, was sized): fix stage 943 s
       (0 antenna violations, 0 markers, +0.189 ns setup and +0.017 ns hold
       on its extraction), hold stage (the same delay cell), GDS 239 s. This
       is release 2.3's final database
   * - ``signoff-cbbccbb``
     - cbbccbb
     - the whole sign-off of ``flow-93f5066``: **SIGNOFF PASS**, 28 checks;
       then the scan flush, four-state, reset-timing, lane, clock-target,
       spare, hand-off and lane-table scripts passed on the final database,
       and the power breakdown stopped on a buffer named ``split``, which
       c0b4df1 mends (the breakdown alone then passed on the same output)
   * - ``signoff-release-4c8e826``
     - 4c8e826
     - ``make signoff SIGNOFF_FLAGS=--release`` on the same final database:
       **SIGNOFF PASS**, 29 checks with the record (16 of 16 figures), and
       every script of the project passed, the power breakdown among them
   * - ``signoff-8aba3a0``
     - 8aba3a0
     - the whole sign-off of ``flow-433874e``: SIGNOFF FAIL, ``crossings``
       (a listed name of the FIFO pointers matched nothing) and
       ``electrical`` (one net at 1.004 ns of slew) failed, every timing,
       layout and function check that had finished passed (below)

Antenna repair at a do-not-touch net
------------------------------------

In ``clean-53dda59`` every antenna round of the ECO and of the fix stage
stopped at once::

   [INFO GRT-0012] Found 417 antenna violations.
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net net201
   eco: antenna round 1, step repair failed (child process exited abnormally); 5_4_eco_repaired.odb kept

``net201`` joins the input buffer of ``rx_data[5]`` to its two capture
flops, one of the 450 do-not-touch nets (the lanes and the SRAM input
drivers). The estimate of global routing, with its margin, flagged it,
although the routed net met the rule, and ``repair_antennas`` then added no
diode anywhere, so 36 nets stayed over the limit. The repair step now lifts
the flag for the repair, takes off any diode that lands on such a net, and
sets the flag again; in ``flow-433874e`` it took off one diode. The
gate-size step had stopped the same way at a clock tree delay buffer
(ODB-0368) and now leaves do-not-touch cells. The ECO's slew step stopped
with EST-0104 where the farther half of a net's loads was a single pin,
and now leaves such a net to the fix stage, which put a buffer beside each
of the five drivers.

Sign-off of flow-433874e
------------------------

Two checks of ``signoff-8aba3a0`` failed::

   FAIL  crossings    11 of 12 items passed
         fail synchroniser/u_sample_fifo.write_gray: u_sample_fifo.write_binary[3]: matches no crossing that an earlier entry has not taken
   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 4 pins over; worst _167440_/A 1.004 ns (at most 1), _166727_/A 1.004 ns (at most 1)

The top bit of each FIFO pointer is the same in Gray and binary code, and
synthesis keeps one register for both. Release 2.2's netlist named it after
the binary count and this one after the Gray count, so the crossing entry,
which listed the binary names, now names bit 3 with a wildcard
(``write_*[3]``, ``read_*[3]``). A crossings-only run on the same netlist
then passed 12 of 12.

The four pins are the loads of one net, driven by ``_166538_``. Its load
``_166539_`` had been made a nor2_8 in place of a nor2_4 by the fix stage's
slew step, for its own output net (0.901 to 0.551 ns), and the larger input
pin put the net in front of it over the limit, which no later step read. The
slew step now checks the nets into every cell that it makes stronger and
sizes their drivers in the same way.

Against release 2.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (``signoff-cc34402``)
     - Release 2.3 (``signoff-cbbccbb``)
   * - highest of 64 reads of ``P`` in service over the lowest, noise 0.04,
       0 to 150 Hz (model)
     - 2.2 to 5.1
     - 1.22 to 1.34
   * - failed recoveries in the trial under 200 Hz (``recovery-trial-12572ed``)
     - 197 of 2,016
     - 0 of 2,016
   * - workload power
     - 68.65 mW
     - 68.41 mW
   * - setup and hold, worst over modes and corners
     - +0.426 / +0.044 ns
     - +0.499 / +0.046 ns
   * - register clock-pin slew, typical corner
     - 146.6 ps
     - 121.1 ps
   * - synthesized cells, without buffers and ties
     - 90,884, 87,622
     - 90,976, 87,733
   * - cell area, wire length
     - 717,626 um2, 4.146 m
     - 716,846 um2, 4.053 m
   * - static IR drop
     - 0.174%
     - 0.171%

Not run: the lockstep test against release 2.0, which cannot pass under the
hold or with the new table.
