Synthesis and the choice of TAPS
================================

The first syntheses of the full block ran the ORFS Yosys flow at the slow
corner with ``TAPS`` = 12, on the RTL as it stood before commit 56b9abb
(equalizer with kit full-adder cells in its adders).

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Cells
     - Area of cells and macros (um2)
   * - ``real-default``
     - stock scripts
     - 51,377
     - 2,401,941
   * - ``real-noabc``
     - ``SYNTH_ARGS = -noabc``
     - 47,145
     - 2,389,377
   * - ``real-noabc-area``
     - ``-noabc`` and ``ABC_AREA = 1``
     - 49,846
     - 2,379,982

With the stock scripts the ``core_clk`` slack after electrical repair and
before placement was -3.0 ns, and with only the adder map emptied -3.6 ns.
The worst paths were carry-propagate adders mapped to ripple chains of
``fa`` cells. A timing run of the equalizer alone showed the cycle-9 tap
update at 13.82 ns with ``fa`` cells and 10.74 ns without (slack +2.0 ns at
ideal clocks). The flow therefore maps with ``-noabc``, ``ABC_AREA = 1`` and
an empty ``ADDER_MAP_FILE``, which reached -0.8 ns before placement for about
a quarter more cell area and 2.2 times the cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - ``TAPS``
     - Cells
     - Area of cells and macros (um2)
   * - ``synth-taps12-speed``
     - 454a037
     - 12
     - 105,114
     - 2,534,966
   * - ``synth-taps10-speed``
     - 119b3c4
     - 10
     - 91,332
     - 2,458,268

Each tap adds about 6,900 cells with the speed settings and about 2,750 with
the stock full-adder mapping (equalizer alone, 41,026 cells at 12 taps). At
every setting ``TAPS`` = 10 comes nearest the planned 38,000 cells, so the
block uses 10 taps. No value from 10 to 14 comes near 38,000 with the speed
settings. No logic was added or removed to approach the figure.

The cell counts include buffers and tie cells. The macro area is
1,897,943 um2, so the cells take 0.560 mm2 at 10 taps.
