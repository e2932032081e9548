Release 1.1 ECO: the replay-lost flag
=====================================

Run ``eco-10ff2e1`` is ``make eco-replay-lost`` with the files of commit
10ff2e1, on the final database of release 1.0 as ``make gds`` rebuilt it
on the same machine (run ``rebuild-706a396``, see below). Its sign-off
runs are ``signoff-rl-10ff2e1`` (``--record``) and ``signoff-release-72c0e05``
(``--release``).

Patched synthesis
-----------------

The patched RTL synthesizes to 91,461 cells against 92,402 for the released
netlist (``scripts/eco_netlist.py``'s count of the two ``1_2_yosys.v``
files). The whole-netlist difference of -941 cells is ABC mapping the
changed modules afresh and means nothing for the ECO, which copies only the
logic that the change needs. The script compares the registers of
``u_ahb_regs`` and ``u_core_control`` in the two netlists and the logic in
front of every register and port of those modules::

   eco_netlist: new register u_ahb_regs.irq_enable[4]$_DFFE_PN0P_ (sky130_fd_sc_hd__dfrtp_1)
   ... nine new registers in all
   eco_netlist: changed endpoint register u_ahb_regs.irq$_DFF_PN0_ D
   eco_netlist: changed endpoint register u_core_control.command_levels[1]$_DFFE_PN0P_ D
   eco_netlist: changed endpoint register u_core_control.status_data[1]$_DFFE_PN0P_ D
   eco_netlist: changed endpoint port hrdata[4]
   eco_netlist: 95 gates and 9 registers to add, 48 leaf nets

The ceiling of the cells-added goal (112) is these 104 cells and room for two
antenna diodes at each of four pins.

Placement and routing
---------------------

``flow/eco_logic.tcl`` creates the 104 cells, places each at the mean of the
pins it reads and drives with every released cell locked, and connects the
clocks and resets of the new registers to the nearest net of a sibling
register (an ``hclk`` leaf for the five registers of ``u_ahb_regs``, two
``core_clk`` leaves for the four of ``u_core_control``). The four endpoints
move onto the new logic, and the 13 gates that only their old logic read are
removed::

   eco_logic: 13 cells removed: _171663_ _171589_ _171558_ _092563_ _171659_ _171660_ _171661_ _171662_ _171588_ _171557_ _092560_ _092561_ _092562_
   eco_logic: 1309 fill cells taken out
   eco_logic: new cells placed at most 10.8 um from their anchors
   eco_logic: 104 cells added, 13 removed, 162 nets to route
   eco_logic_antenna: round 1, 1 nets and 1 pins over the limit
   eco_logic_antenna: 2 diodes added on 1 nets
   eco_logic_antenna: round 2, 0 nets and 0 pins over the limit
   eco: 0 markers after the router
   eco: final, on extracted wires worst setup 0.074 ns, hold 0.065 ns

The placement estimate put every new register at least 7.4 ns of setup and
0.25 ns of hold from a miss, so no repair was needed. The router ended at 0
markers on the first try, and the one antenna round added two diodes of the
ECO's own. The released diodes keep their names, which the frozen check
needs.

.. image:: pictures/eco_replay_lost.png

The picture (``make picture-eco``, from the final database of
``eco-10ff2e1``) shows the region from x = 845 to 1,155 um and y = 1,372 to
1,585 um, with the new cells in green and fill and taps hidden. The cells
sit left of the centre and above the middle of the die, beside the
registers of ``u_ahb_regs`` and ``u_core_control`` that they read and
drive.

Sign-off
--------

The whole sign-off run ``signoff-rl-10ff2e1`` of
``signoff/demod_replay_lost.toml`` on the ECO's final database ends SIGNOFF
PASS with 30 checks passed, and wrote the record of ``demod_replay_lost`` to
``runs/signoff.csv``. Its frozen check against the database of
``rebuild-706a396``::

   ports        0 changes
   pins         0 changes
   pin_order    0 changes
   outline      0 changes
   placement    0 changes (frozen.except allows 13 changes)
   clock_tree   0 changes (frozen.except allows 9 changes)
   listed       0 frozen.except names that match no change

The 13 placement changes are the removed gates and the 9 clock-tree changes
are the new registers, as the ``except`` list gives them. The goals::

   cells_added     104 (at most 112)
   cells_moved     0 (at most 0)
   nets_rerouted   214 (at most 250)

Sign-off counts 214 rerouted nets where the ECO routed 162 again. The other
52 are neighbours whose wires the detailed router moved to make room, and
the ceiling of 250 is the 149 nets of the first trial with the 53
neighbours that its router moved, and some room.

Timing before and after, from the sign-off runs of the two databases
(``signoff-rebuild-10ff2e1`` and ``signoff-rl-10ff2e1``, sign-off's
parasitics). Hold includes removal. Slack in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Slow corner before
     - Slow corner after
     - Typical before
     - Typical after
     - Fast corner before
     - Fast corner after
   * - ``func``
     - setup
     - 0.048092
     - 0.048089
     - 1.262570
     - 1.262567
     - 1.362475
     - 1.362475
   * - ``func``
     - hold
     - 0.250364
     - 0.250364
     - 0.114848
     - 0.114848
     - 0.053759
     - 0.053748
   * - ``shift``
     - setup
     - 7.120710
     - 7.120902
     - 8.204316
     - 8.204315
     - 8.643721
     - 8.643720
   * - ``shift``
     - hold
     - 0.296556
     - 0.296380
     - 0.148633
     - 0.148633
     - 0.062338
     - 0.062338

No worst path moved by more than 0.2 ps, because the new logic sits on
paths with 7 ns of setup and more. Power went from 98.449 to 98.483 mW on
the workload, cell area from 0.71386 to 0.71444 mm2 and the wire length from
4,291,375 to 4,294,174 um. The static drop stays at 0.240%.

Clock and lane figures before and after, from the project's scripts with
sign-off's parasitics (``make clock-targets`` and ``make lane-report``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0
     - Release 1.1
   * - ``core_clk`` insertion, slow and fast corner
     - 3.5 ns
     - 3.301 ns, 1.297 ns
     - 3.301 ns, 1.297 ns
   * - ``core_clk`` skew, slow and fast corner
     - 0.6 ns
     - 0.528 ns, 0.218 ns
     - 0.528 ns, 0.218 ns
   * - ``rx_fclk`` insertion at the capture flops, slow and fast corner
     - 3.0 ns
     - 1.540 ns, 0.534 ns
     - 1.540 ns, 0.534 ns
   * - ``rx_fclk`` skew at the capture flops, slow and fast corner
     - 0.5 ns
     - 0.205 ns, 0.058 ns
     - 0.205 ns, 0.058 ns
   * - Largest lane deviation from the ten-lane mean, slow and fast corner
     - 0.5 ns
     - 0.078 ns, 0.033 ns
     - 0.078 ns, 0.033 ns

Every figure of the 40 lane rows (data and clock arrivals, late and early
and their deviations) is equal to the picosecond to ``runs/lane_report.rst``
of release 1.0, as the change is far from the converter port. The
hand-off views of release 1.1 were written from the ECO's database into
``build/handoff-1.1/``.

The scan flush shifts all 8 chains (5,194 scan flops, unchanged) and the
four-state check passes on the ECO's netlist. The nine new registers are
outside the chains (specification of commit 72c0e05, Release 1.1).

What failed on the way
----------------------

A first trial with the ECO's antenna repair taken from the release's ECO
stage renamed 29 of the released ``ANTENNA_*`` diodes, which the frozen
check counts as removed cells. The ECO now repairs antennas with a step of
its own (``flow/eco_logic_antenna.tcl``) that adds diodes under its own
prefix and leaves the released ones alone.

A second trial connected the reset of ``u_core_control.status_data[56]`` to
the bus reset, because the script took the first register it found on the
same reset net as a sibling, and one of those drove a reset synchronizer's
data input. Sign-off's equiv, rtl and crossings checks failed. Siblings now
count only when the clock or reset arrives on the same pin.

The patched bench then failed three checks in run ``replay`` on the RTL of
the trials. A snapshot taken after the core entered reset but before the
slave saw it carried the cleared state, so a core reset during a replay
left ``REPLAY_LOST`` at 0 and one after a lost replay set it with no replay
running. The RTL patch now marks every status answer (review row RL-7),
which added two registers and 10 gates to the ECO, and the run above is
the first on that RTL.

What was not checked
--------------------

* A stuck-at fault in the flag's logic: its nine registers are not on the
  scan chains.
* Mutants in the flag's logic: the check's draw put none there, nor did two
  more draws (``--seed 2`` and ``--seed 3``) run by hand on the patched RTL.
  The draw of seed 3 left 7 of 30 survivors, all in release 1.0 logic, which
  is below the bar of 26. The check itself uses the default draw (27 of 30,
  17 of 20). Survivor 102 is on a line that the patch changed, but it inverts
  the release 1.0 condition of ``command_levels`` and shows only when a level
  changes in the few cycles between the core's answer and the slave taking
  it.
* The count bits of ``STATUS`` after a snapshot of the cleared core, which
  keep the behaviour of release 1.0 (specification of commit 72c0e05, Release 1.1).
* The rebuild of release 1.0 on this machine (``rebuild-706a396``) gave a
  final database whose SHA-256 is ``1df84bc54c26e6d1``, not the
  ``59afe9d91df6e6f3`` of ``flow-650d6cb`` and ``clean-46502c5``. Every
  figure that its stages print and its whole sign-off run
  ``signoff-rebuild-10ff2e1`` (SIGNOFF PASS) give is that of release 1.0,
  and the lane table is the same to the picosecond. The cause of the byte
  difference was not looked for. The ECO's frozen check compares with this
  rebuilt database.
