T4: the top with scan, balanced ``clk_link`` registers and the spine on M6
==========================================================================

Command ``make TOP_DIR=$PWD/build/h_top2/t4 TOP_CHAN_VIEWS=$PWD/build/h_top2/views
TOP_CHAN_ODB=$PWD/build/r6_keep/6_final.odb TOP_CHAN_GDS=$PWD/build/r6_keep/6_final.gds final-top``
with 4 threads, on R6's partition (copies of its database and GDS), the top RTL of commit
61d26bc and the top flow of commit 013d754 less its last SDC edit (two ``clk_ring`` to
``clk_link`` exceptions that matched no path were removed after the run). Then ``signoff run
signoff/d2d_top.toml -D top_build=build/h_top2/t4 -D chan_views=build/h_top2/views --only
logic,layout,timing --out build/h_top2/t4/so -j 4``. Outcome: func setup and hold pass; open on
``scan_out`` in shift, slew and three unlisted crossings. Report excerpts: ``t4_top_route/``.

The views were written again: ``abstract.tcl`` now finds the partition's tree cells
(``clkbuf_*``), so every arc carries the partition's clock tree (``phy_tx_lane[59]`` clock to
output 279.9 ps at SS, against 90.2 ps in T3's views). The clock-tree stage found all 2,733 clock
pins connected; in T3 the tree builder had dropped one error-log clock gate's CLK from its
clusters, and the stage now rejoins such a pin to its nearest former neighbour's leaf and checks
every clock pin (``clock_pins.tcl``). The ``clk_link`` spine ran on M6 over its whole length at
five times the minimum width and reached the partition pins at 354.1 to 374.2 ps at SS (20.1 ps
apart); T3's router had moved 85 to 249 um of it onto M2. The top's ``clk_link`` registers (the
link clock monitor) hang on their own tap, returned from the spine at 495 um, and arrive at
538.9 ps against the partitions' mean of 536.8 ps (``clock_arrival.txt``). The top's chains 17
and 18 are stitched, with a lockup latch where chain 18 passes from ``clk_link`` to ``clk_ring``
flops. The router ended with no violation (240,464 um, 34 minutes). On extracted parasitics setup is
+27.6 ps at SS with TNS 0, and hold +8.9 ps (``clk_link``) and +0.3 ps (``clk_ring``) at FF after
3,062 hold buffers (``final_slack.txt``).

Tool lines
----------

``t4_top_route/final_slack.txt``, setup at SS and hold at FF::

    worst slack per group, extracted parasitics (final.txt)
      SS
      Group                                  Slack
      --------------------------------------------
      path delay                            338.17
      clk_link                               27.55
      clk_ring                             5363.86

::

      Group                                  Slack
      --------------------------------------------
      clk_link                                8.89
      clk_ring                                0.27

      tns max 0.00

``t4_top_route/signoff_summary.txt`` (an excerpt taken while ir, clocks, constrained, sdc and
exceptions still ran)::

  OPEN  crossings    7 of 8 items passed, 58 s
          fail unlisted/func: 3 crossings with no [[crossing]] entry: _19732_ (clk_link) to u_clk_mon.gen_sync[1].u_sync.meta_q (clk_ring), _19733_ (clk_link) to u_clk_mon.gen_sync[2].u_sync.meta_q (clk_ring), _19734_ (clk_link) to u_clk_mon.
  OPEN  electrical   11 of 13 items passed, 142 s
          fail slew/func/SS: 15 pins over; worst u_err_log.gen_entry[10].entry_q[25]$_SDFF_PP0_/SI 0.3729 ns (at most 0.32), _16333_/A2 0.3632 ns (at most 0.32) [open: 3 repeater inputs of the long top wires up to 375 ps slew against 320 ps (
  OPEN  slack        33 of 36 items passed, 143 s
          fail output_setup/shift/SS: -0.36505 ns (at least 0), gen_chan[5].u_chan/scan_out[3] to scan_out[3]; 17 of 3408 endpoints miss, by 4.001 ns in all [open: the link ports (phy_*, fab_*, scan ports in func) miss by up to 350.9 ps setup

Diagnosis
---------

Sign-off passed size, placement, grid, parasitics, corners, macros, power and routing, and
structure, equiv and rtl save for their pending rows, which were removed. Func setup and hold pass
at every corner: the link ports' budgets now count from the balanced registers. Open: in shift
the partitions' ``scan_out`` paths miss the top's ``scan_out`` budget by up to 365.1 ps at SS; 15
pins are up to 372.9 ps over the slew limit; the monitor's Gray count crosses into ``clk_ring``
from three flops that synthesis renamed (``_19732_`` to ``_19734_``), which its crossing row does
not name. The spine is still 54 to 74 ps over its 300 ps plan: extraction counts it at the
minimum width's resistance (3,247 ohm over 251.6 um), so its width does not shorten it. Insertion
is about 570 ps against 595 ps.

Fix that followed
-----------------

Run T5 (t5_top_route.rst) took R7's views, kept a fifth of M2's capacity in the south strip east
of the west region (``route.tcl``), and repaired slew at global route at SS with a 20% margin.

Figures
-------

Setup slack is the worst at SS (0.63 V, 100 C) in ``func``, on the flow's extraction with the
clock tree built; hold is at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - T4
     - T5
   * - WNS (ps)
     - +27.6
     - +29.1
   * - TNS (ns)
     - 0
     - 0
   * - hold (ps)
     - +8.9 (``clk_link``), +0.3 (``clk_ring``), after 3,062 hold buffers
     - -14.4 (ring node into P0)
   * - ``scan_out`` in shift at SS (ps)
     - -365.1
     - -170.1
   * - slew pins over 320 ps
     - 15, up to 372.9 ps (SS)
     - 1 at 323.1 ps (SS), 24 up to 327.4 ps (FF)
   * - unlisted crossings
     - 3
     - 3
   * - global-route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
