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
