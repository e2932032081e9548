Chip integration
================

``demod`` is delivered as one flat hard block in sky130hd with its seven SRAMs
inside. The die is 2,879.14 x 1,919.35 um, and the core sits 5.52 um in from
the west and east edges and 5.44 um up from the south edge. Signals route on
met1 to met4 inside the block, and the supplies arrive on met5 straps that
the top feeds at the west and east edges. Three asynchronous clocks enter at
the pins: ``core_clk`` (75 MHz) on the south edge, ``rx_fclk`` (62.5 MHz,
forwarded by the transceiver) on the west edge and ``hclk`` (50 MHz) on the
north edge.

Figures below come from release 2.0, whose final database is that of run
``clean-4a154c5`` (commit 4a154c5, built from an empty build folder), and
from its whole sign-off run ``signoff-4a154c5`` (SIGNOFF PASS, see
"Sign-off"). Each table names its run, and the few figures of earlier
releases that remain are named where they appear. The figures that rest on
the SRAMs' typical-only model are marked as estimates.

Pins
----

The pins touch the die edge and sit on routing tracks of their layer. The
pins on the west and east edges are 1.2 x 0.3 um on met3, and those on the
north and south edges are 0.28 x 1.2 um on met2.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer, pitch
     - Pins in order
   * - west
     - met3, 6.8 um
     - going north: ``rx_data[0]`` to ``rx_data[4]``, ``rx_fclk``, the
       keep-out, ``rx_data[5]`` to ``rx_data[9]``
   * - north
     - met2, 4.6 um
     - going east: ``haddr[0]`` to ``haddr[11]``, ``hwdata[0]`` to
       ``hwdata[31]``, ``htrans``, ``hsize``, ``hburst``, ``hprot`` (each from
       bit 0), ``hsel``, ``hwrite``, ``hmastlock``, ``hready``, ``hresetn``,
       ``hclk``, ``irq``, ``hresp``, ``hreadyout``, ``hrdata[0]`` to
       ``hrdata[31]``, with ``hclk`` in the middle of the gap between sample
       buffer 0 and metric buffer 0
   * - south
     - met2, 4.6 um
     - going east: ``core_rst_n``, ``rx_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[0]`` to ``scan_in[7]``, ``core_clk``, ``scan_out[0]`` to
       ``scan_out[7]``, with ``core_clk`` in the middle of the gap between
       the tap store and metric buffer 2
   * - east
     - met3, 6.8 um
     - going north: ``dec_ready``, ``dec_valid``, ``dec_block_start``,
       ``dec_data[0]`` to ``dec_data[31]``, centred on the middle of the core
       height

The west edge follows the pad order of the top. The floorplan step places the
converter pins at these heights on the frozen outline (pin centres at x =
0.6 um). The pins of the abstract LEF of the hand-off are the drawn shapes
and are the reference for placement. Its obstructions cover whole layers
(li1 to met3 everywhere but the keep-out, met4 over the whole block).

.. list-table::
   :header-rows: 1

   * - West edge, north to south
     - y (um)
   * - ``rx_data[9]``
     - 1,065.22
   * - ``rx_data[8]``
     - 1,058.42
   * - ``rx_data[7]``
     - 1,051.62
   * - ``rx_data[6]``
     - 1,044.82
   * - ``rx_data[5]``
     - 1,038.02
   * - keep-out
     - 1,031.52 to 891.52
   * - ``rx_fclk``
     - 885.02
   * - ``rx_data[4]``
     - 878.22
   * - ``rx_data[3]``
     - 871.42
   * - ``rx_data[2]``
     - 864.62
   * - ``rx_data[1]``
     - 857.82
   * - ``rx_data[0]``
     - 851.02

The inputs are timed as driven by a ``sky130_fd_sc_hd__buf_4``, and the
outputs as loaded with 10 fF on the decoder port, 30 fF on the AHB outputs and
``irq``, and 20 fF on the scan outputs. The top must not load them more.

Keep-out
--------

The keep-out is a 180 x 140 um area on the west edge, from x = 0 to 180 um
and y = 891.52 to 1,031.52 um, centred on the core height. It is kept for the
sampling-clock PLL beside the transceiver pads. The block places no cell
there and draws no wire on met1 to met3 there. You can place the PLL in it
and route it on met1 to met3. Above that the area is not free. The met4
supply stripes stop at the keep-out edges, but signal wires of the block may
cross it on met4, and the met5 supply straps run over it to the west edge. A
macro placed in the keep-out must therefore keep its shapes on met3 and
below.

Outside the keep-out the whole outline belongs to the block. Route nothing of
the top over it.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the
SRAMs. Its pins are the met5 straps, which run the width of the core from
x = 5.52 to 2,873.62 um, 1.6 um wide. ``VDD`` and ``VSS`` alternate 13.6 um
apart. Below them lie met4 stripes at a 27.14 um pitch and the met1 rails,
and the SRAM rings are strapped from met5.

.. list-table::
   :header-rows: 1

   * - Net
     - met5 straps
     - First and last strap (y, um)
     - Feed points (x, um)
   * - ``VDD``
     - 70, at a 27.2 um pitch
     - 32.64 to 1,909.44
     - 6.32 and 2,872.82 on each strap
   * - ``VSS``
     - 70, at a 27.2 um pitch
     - 19.04 to 1,895.84
     - 6.32 and 2,872.82 on each strap

The top must connect each strap at both ends, on the west and the east
edge. Sign-off analysed the static drop with ideal sources at these 280
points (the ``[power]`` sources of the sign-off configuration, written by
``make power-sources`` from the floorplan). A top that feeds fewer straps, or
one edge only, is not covered by the figures below.

The chip allows 3% static drop per rail, and the drops of the top and the
block add. The block's sign-off holds it to the whole 3%, and the split is left
to the top. At its measured drop the block takes 0.24% and leaves
2.76% to the grid, ring and package of the top up to the feed points.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power, ``func`` mode, typical corner, ``workload`` bench run at
       13.333 ns
     - 97.7 mW (estimate)
     - ``signoff-4a154c5``
   * - of which the SRAMs
     - 42.0 mW (estimate), including the specification's 4 mW for each SRAM
       at full activity
     - ``signoff-4a154c5``
   * - Static drop, ``VDD`` and ``VSS``
     - 0.243% and 0.239% (estimate)
     - ``signoff-4a154c5``

The ``workload`` run is the sustained traffic of the top-level testbench
with ``dec_ready`` high in 90% of cycles, simulated on the final netlist with
its parasitics. Because the SRAM share rests on an assumption and not on a
model figure, the power and the drop that follows from it are estimates.

Clocks
------

Latency here is the arrival of the active edge at the register clock pins,
measured from the block pin without derates, on the final database of
``clean-4a154c5`` with the parasitics of ``signoff-4a154c5`` (maximum RC at
the slow corner, nominal at the typical one, minimum RC at the fast one), as
the hand-off writes it (``sdc/demod_clock_latency.txt``). The ``core_clk``
row counts 4,733 clock pins, seven more than the 4,726 flops of the clock
report, which matches the seven SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - Clock (``func``)
     - Registers
     - Slow, min / mean / max (ns)
     - Typical, min / mean / max (ns)
     - Fast, min / mean / max (ns)
   * - ``core_clk``
     - 4,733
     - 2.638 / 2.863 / 3.267
     - 1.509 / 1.644 / 1.822
     - 1.023 / 1.117 / 1.208
   * - ``rx_fclk``
     - 406
     - 1.002 / 2.006 / 2.083
     - 0.552 / 1.122 / 1.166
     - 0.367 / 0.751 / 0.781
   * - ``hclk``
     - 214
     - 1.351 / 1.386 / 1.416
     - 0.757 / 0.777 / 0.795
     - 0.510 / 0.522 / 0.533

The ``rx_fclk`` minimum is the capture branch of the 20 capture flops, the
mean and maximum the FIFO write side. With the SRAM clock pins and the late
derate counted, as the clock report counts them, ``core_clk`` reaches
2.841 to 3.430 ns at the slow corner. The insertion meets the
specification's 3.5 ns, and the skew of 0.590 ns stays under its 0.6 ns by
only 0.010 ns. These figures are release 2.0's. In ``shift`` the test clock
mux takes ``core_clk`` from a root cell of its own on the trunk in release
2.1 (from the root net in release 2.0), so the ``rx_fclk`` registers are
clocked from ``core_clk`` through a short path (``runs/clock_tree.rst``).

The budgets of the decoder, AHB and scan ports are counted from the mean
arrival of the port's clock at the block's registers, not from the clock
pin. To use them as the interface specification gives them, balance the
registers of the decoder and the AHB bridge to the mean latency of
``core_clk`` and ``hclk`` inside the block. The hand-off SDC comes with these
clock latencies.

``rx_fclk`` gets no tree in the top (see "Converter port").

Converter port
--------------

The converter's window is given at the block pins. Data is valid from 2.4 ns
before to 2.4 ns after each edge of ``rx_fclk``, in an 8 ns unit interval,
with the duty cycle anywhere from 45% to 55%. The rest of the interval
belongs to the transceiver, the package, the pads and the wires of the top
between the pads and the pins. Inside the block ``rx_data`` is timed against
the ``rx_fclk`` pin. Each lane passes one input buffer at its pin to a
rising-edge and a falling-edge capture flop, and the ten lanes are matched to
the short capture branch of ``rx_fclk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Run
   * - Worst lane against the ten-lane mean of its edge (limit 0.5 ns)
     - within 0.019 ns
     - within 0.007 ns
     - ``clean-4a154c5``
   * - Setup slack, mean of the ten lanes, rising / falling edge
     - 1.369 / 1.598 ns
     - 1.301 / 1.361 ns
     - ``clean-4a154c5``
   * - Hold slack, mean of the ten lanes, rising / falling edge
     - 1.779 / 1.508 ns
     - 2.119 / 2.047 ns
     - ``clean-4a154c5``

The figures are taken from the lane report on the final database with the
parasitics of ``signoff-4a154c5``. The per-lane figures at both corners are
in the per-lane arrival report (see "Hand-off views").

Route ``rx_fclk`` and the ten lanes from the pads to the pins as plain,
matched wires. Add no buffer, inverter or delay cell on any of them, and
leave ``rx_fclk`` out of the top's clock tree synthesis. Because the window
is stated at the pins, any delay that the top adds to one wire and not to the
others moves that lane against the clock and comes out of the transceiver's
share. The block cannot take it back, since its lane buffers and nets are
fixed (marked don't-touch) and matched to a capture branch of fixed delay. A
buffer on ``rx_fclk`` delays the capture clock against all ten lanes at once
and eats into the hold margin (design review, DR-8), which is smallest at
the slow corner on the falling edge. The margins above are the block's slack
beyond the window, and the top must not plan on them.

The PLL in the keep-out separates lanes 5 to 9 from ``rx_fclk`` and lanes
0 to 4. The top's wires from the pads to the pins must still be matched in
delay to ``rx_fclk`` on both sides of it.

Resets
------

The three resets are active low and asserted asynchronously. ``core_rst_n``
and ``rx_rst_n`` are released through a two-flop synchronizer in their own
domain, so the top can release them at any time. ``hresetn`` must be released
synchronously to ``hclk``, as AHB-Lite prescribes, because the address-phase
and response flops of the slave take it directly. Its budget is that of the
other AHB inputs: it arrives 0 to 10 ns after the mean ``hclk`` arrival at
the block's registers, and the sign-off times its recovery and removal there.

.. list-table::
   :header-rows: 1

   * - Reset
     - Edge
     - Clears
     - Minimum length
   * - ``core_rst_n``
     - south
     - core domain, FIFO read side, ``hclk`` side of the handshakes
     - 160 ns (8 ``hclk`` cycles)
   * - ``rx_rst_n``
     - south
     - ``rx_fclk`` domain, FIFO
     - 128 ns (8 ``rx_fclk`` cycles)
   * - ``hresetn``
     - north
     - ``hclk`` domain, core side of the handshakes
     - 160 ns (8 ``hclk`` cycles)

Every clock must run while a reset is asserted, because each reset also
clears the other domain's side of the FIFO or the handshakes through a
synchronized copy. The resets need no order between them. Each can be
asserted alone, and the specification gives the effect of each one alone.
After ``rx_rst_n`` alone the pairing of samples may restart one sample late,
and the link is recovered by software (specification, "Recovery after a
reset of ``rx_fclk``"). At power-up, hold all three low for at least 160 ns
with all three clocks running.

Inside the block each reset reaches all registers within one ``core_clk``
period (13.333 ns) of its pin, and the resets have no hold requirement at
the pins.

Scan
----

All flops of the block are scan flops, in eight chains. In the
``shift`` mode ``test_mode`` and ``scan_en`` are high, ``core_clk`` and
``hclk`` run at 40 ns (25 MHz), ``rx_fclk`` is held low and the three resets
are held high. The test clock mux then clocks the ``rx_fclk`` flops from
``core_clk``. ``test_mode`` also forces the SRAM chip selects inactive,
enables the clock gates and bypasses the reset synchronizers, so that the
tester drives the clears straight from the reset pins.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock in shift
     - Flops
     - Shift cycles
   * - 0
     - ``core_clk``
     - 787
     - 787
   * - 1
     - ``core_clk``
     - 788
     - 788
   * - 2
     - ``core_clk``
     - 788
     - 788
   * - 3
     - ``core_clk``
     - 787
     - 787
   * - 4
     - ``core_clk``
     - 788
     - 788
   * - 5
     - ``core_clk``
     - 788
     - 788
   * - 6
     - ``core_clk`` through the test clock mux (``rx_fclk`` flops)
     - 406, of which 10 on the falling edge at its head
     - 405
   * - 7
     - ``hclk``
     - 214
     - 214

The lengths are those of release 2.0, stitched in run ``flow-5ad3ab8`` and
shifted by the scan flush of CI run ``ci-9315637`` on its global placement,
every chain at the delay of its length, and by the scan flush of the final
netlist of ``clean-4a154c5``. Release 1.0 had 745 or 746 flops on each
``core_clk`` chain and 210 on the ``hclk`` chain. The top may take a quarter of
the chain clock's period (10 ns in shift) outside the block on ``scan_in``
and on ``scan_out``, counted from the mean arrival of that clock.

The ``func`` mode keeps these budgets on the scan ports but does not time
a path from ``scan_in`` (a false path to the ``SCD`` pins, in
``constraints/demod.sdc``). Each scan input reaches only the ``SCD`` pin of
its chain's first flop, and a scan flop takes ``SCD`` only while its ``SCE``
pin is high. In ``func`` ``scan_en``, which drives every ``SCE`` pin, is held
at 0, so no value on ``scan_in`` can reach a register there. The scan flush
shows that every stitched flop shifts with ``scan_en`` at 1, and sign-off's
gate-level runs of the bench on the final netlist hold it at 0. The ``shift``
mode times every scan input against its chain's shift clock. In release 1.0
the worst ``func`` setup slack, +0.048 ns, was such a path (``scan_in[6]``
to the falling-edge capture flop at the head of chain 6, at a quarter of
the ``rx_fclk`` period). With the exception the same database reads
+0.070 ns in ``func`` and +0.062 ns of hold (``timing-scanin-a5629d0``, a
timing run on release 1.0's final database, ``runs/scan_and_reset.rst``).

In functional operation ``test_mode`` and ``scan_en`` must be held low. The
tester changes them only between shift and capture, and they must reach
all flops within one ``core_clk`` period. Each chain ends on a flop with a
reset, and no ``scan_out`` is unknown after reset in functional operation
(four-state check on the final netlist of ``clean-4a154c5``).

Shift timing passes in ``signoff-4a154c5`` at all three corners. Capture with
``test_mode`` high and ``scan_en`` low is not timed as a mode of its own, no
test patterns have been generated, and the scan flush simulates the shift
with zero-delay cells.

Estimates from the SRAM model
-----------------------------

The kit's SRAM Liberty exists for the typical corner only (1.8 V, 25 C). The
slow corner reads it as it is and the fast corner reads a copy of it, both
with 10% derate on the SRAM arcs. The figures that depend on the SRAMs are
therefore estimates:

* slack at SRAM pins and on the half-cycle paths from SRAM read data, at
  all corners
* ``core_clk`` insertion and skew, which count the SRAM clock pins
* the load and slew limits at SRAM pins: sign-off holds the SRAM inputs to
  the SDC's 1.0 ns, while their Liberty is characterized only to 0.04 ns
* the SRAM arcs in the hand-off Liberty at the slow and fast corners
* the power, whose SRAM share is the specification's assumption, and the
  static drop that follows from it

Sign-off
--------

Release 2.0 is a new layout of the same outline, pins, macro places and
grid as release 1.0. The whole sign-off run ``signoff-4a154c5`` on the final
database of ``clean-4a154c5`` ends SIGNOFF PASS with 30 checks passed and
none open (``signoff/pending`` is empty), and so does the release run
``signoff-release-4a154c5`` (``--release``) on the same database. Frozen,
rebuilt, levels and faults do not apply to this block. Setup holds
by +0.628 ns in ``func`` at the slow corner, on the path from the copy of the
update error in tap 2 (``update_q_copy``) to that tap's accumulator. The
worst hold slack is +0.064 ns, at the fast corner.

Release 1.0's whole sign-off run ``signoff-650d6cb`` on the final database
of ``flow-650d6cb`` ended SIGNOFF PASS with 28 checks passed. Its setup held
by +0.048 ns in ``func`` (a scan input to a capture flop) and by +0.070 ns
in ``core_clk``, and its hold by +0.054 ns. The release run
``signoff-release-049132b`` (``--release``, commit 049132b) on the same
database ended SIGNOFF PASS with 30 checks passed.

Release 1.1 adds the replay-lost flag (``STATUS`` bit 4, ``IRQ_ENABLE`` bit
4) by an ECO on release 1.0's final database. Its pins, outline, supplies,
clock trees and every released cell's place are those of release 1.0, which
its sign-off checks (``[frozen]`` in ``signoff/demod_replay_lost.toml`` of
commit 72c0e05).
Its whole sign-off run ``signoff-rl-10ff2e1`` ends SIGNOFF PASS with 30
checks passed, with setup +0.048089 ns and hold +0.053748 ns, and its
release run ``signoff-release-72c0e05`` (``--release``, commit 72c0e05) ends SIGNOFF PASS with 31 checks passed. The clock and lane figures
are those of release 1.0 to the picosecond (``runs/eco_replay_lost.rst``).

The scripts of release 1.1's functional ECO stay for a later one:
``scripts/eco_source.sh`` applies RTL and bench patches to a copy,
``scripts/eco_netlist.py`` finds the new registers and the cones of the
changed endpoints in two synthesized netlists, and ``flow/eco_logic.tcl``
with ``flow/eco_logic_antenna.tcl`` adds them to a released database and
routes the changed nets. A correction in metal alone
uses the spare cells instead (specification, Spare cells).

What sign-off did not check: DRC density, the inside of the SRAMs in DRC
and LVS (the kit's black boxes), and capture timing in test mode. The
``core_clk`` skew at the slow corner is close to the specification's limit
(see "Clocks"), and the figures that rest on the SRAMs' typical-only
model are estimates, as listed above.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/``. The views of
release 2.0 are written from the final database of ``clean-4a154c5`` with
the parasitics of ``signoff-4a154c5``. Release 2.0 has the replay-lost flag
in its RTL, so the views of release 1.1 (``make eco-signoff`` of commit
72c0e05, into ``build/handoff-1.1/``) are needed only for a chip that keeps
release 1.1. All releases have the same pins, outline and obstructions.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the block's layout, with the SRAM layouts streamed in
   * - Abstract LEF
     - outline, pins and obstructions, for placement and routing in the top
   * - Netlist
     - Verilog, once with the ``VDD`` and ``VSS`` pins for LVS and once
       without them for simulation and timing
   * - SPEF
     - parasitics at the slow corner (maximum RC), the typical corner and
       the fast corner (minimum RC)
   * - Liberty
     - timing model of the block in the ``func`` mode at the slow, typical
       and fast corners
   * - SDC
     - constraints of the ``func`` and ``shift`` modes, and the clock
       latencies of the block for the top's clock tree

To rebuild the views from a clean checkout, run ``make signoff``, which
builds the block to GDS, runs the whole sign-off and the project's reports,
and ends with ``make handoff`` and ``make lane-table`` on sign-off's
parasitics. Each view is checked as it is written. The abstract and the
Liberty are read into OpenROAD with the block as a macro, and the netlist
with the slow SPEF and the hand-off SDC gives the worst setup and hold slack
of the routed database in both modes to within 0.005 ns.

The Liberty models are written with the SDC's output loads removed and the
parasitics read again, so that the top's load is the only load in each arc.
Each model is checked by timing three port paths (``dec_valid``,
``hrdata[0]`` and ``irq``) through it in a wrapper against the routed
database, and in ``clean-4a154c5`` they agree within 0.006 ns at every
corner. Each arc still includes the delay of the SDC's driving cell
(``sky130_fd_sc_hd__buf_4``) at the clock pin. The check's wrapper leaves
that cell out at the clock pins and still matches, because the routed
reference counts it too. A top that drives the clock pins with a stronger
tree therefore gets arcs that are pessimistic by that cell's delay, which is
0.240 ns at ``hclk`` at the slow corner on the routed database.

Two limits of the views need care. The Liberty models carry only the
latest arrival of each clock-to-output arc (5.655 ns after ``hclk`` for
``hrdata[0]`` at the slow corner), so a hold check of the top against a
block output through them is optimistic. Time hold at the block's outputs
with the netlist and SPEF instead. The SDC of each mode is written at the
slow corner, and its port delays are counted from registers chosen there,
while sign-off chooses them at each corner.

The per-lane arrival report is ``runs/lane_report.rst``. It gives the data
and clock arrival at each of the 20 capture flops, each lane's deviation
from the mean of its edge and the mean lane's margins, from the final
database at the slow and fast corners with sign-off's parasitics. The
columns and the limit are described in "Clock and lane reports".
