T1: the top on the partition's views
====================================

Command ``make -f flow/d2d_top/top.mk abstract-chan place-top`` with 4 threads, from R1's placed
partition, with ``NUM_CH`` = 8 (before it was set to 6); the commit was not recorded. Outcome:
detailed placement, setup missed by 50.2 ps on ``rst_n``. Report excerpts: ``t1_top_place/``.

The strip came out at 1,351.5 x 144.5 um with channels of 11.7 um.

Tool lines
----------

``t1_top_place/place_summary.txt``::

  worst setup slack at SS, func
    phy_rx_lane  431.9 ps
    phy_tx_lane  977.3 ps
    fab_inputs   142.7 ps
    fab_outputs  634.9 ps
    ring_in      5441.6 ps
    ring_out     5385.6 ps
    rst_n        -50.2 ps
    clk_ring     -50.2 ps
  clk_link from the pin at 0.072 6.492 um
    gen_chan\[7\].u_chan     pin at 1262.748  13.002 um,  1269.2 um

Diagnosis
---------

The worst setup slack is -50.2 ps on ``rst_n`` to the far partition, which the crossing bound of
one link period cannot meet across the strip; the PHY output figures are not meaningful because
the placed partition has no clock tree (``place_summary.txt``, ``placed.png``). The wire from the
``clk_link`` pin to the far partition's clock pin is 1,269 um, against the 990 um that the clock
plan (design review DR-7) assumed; with six channels it falls to about 950 um.

Fix that followed
-----------------

Run T2 used ``NUM_CH`` = 6 (the default of ``rtl/d2d_top.v``), which shortens the strip, and a
clock spine per clock with a tap per partition (t2_top_route.rst).

Figures
-------

Setup slack is the worst at SS (0.63 V, 100 C) in ``func`` on placement parasitics with ideal
clocks; T2's is on the flow's extraction with the clock tree built.

.. list-table::
   :header-rows: 1

   * - Figure
     - T1
     - T2
   * - channels
     - 8
     - 6
   * - strip (um)
     - 1,351.5 x 144.5
     - 1,005.9 x 141.75
   * - ``rst_n`` setup slack (ps)
     - -50.2
     - +184.2 (T2b)
   * - WNS (ps)
     - -50.2
     - -429.9 (link ports)
   * - cells
     - 20,677 (and 8 partitions, 10,404 taps)
     - 11,409 logic at synthesis, 6,815 port buffers
