T5: the top on R7's views, strip returns and repair at global route
===================================================================

Command ``make TOP_CHAN_ODB=$PWD/build/d2d_chan/6_3_final.odb
TOP_CHAN_GDS=$PWD/build/d2d_chan/6_3_final.gds abstract-chan final-top`` with 4 threads, on R7's
views (one corner a session) and the top flow of commit 46ed4b2, which recorded the run, less the
changes that T5 led to. Then ``signoff run signoff/d2d_top.toml -D top_build=build/t5_keep --only
parasitics,electrical,slack,crossings,clocks,routing -j 4 --out build/t5_keep/so`` on a copy of the
build. Outcome: routed with no router violation; ``scan_out`` in shift, slew, hold at FF and three
crossings open. Report excerpts: ``t5_top_route/``.

``route.tcl`` kept a fifth of M2's capacity in the south strip east of the west region and
repaired slew at global route at SS with a 20% margin. The top's synthesis was not run again:
ORFS's own rules follow the RTL's dates, and ``synth.v`` was T4's netlist, so the monitor's three
Gray-count flops kept the names ``_19732_`` to ``_19734_``.

Tool lines
----------

``t5_top_route/signoff_summary.txt``, whole::

  # paths shortened to roles: <build folder> stands for the build folder's absolute path
  signoff run signoff/d2d_top.toml -D top_build=build/t5_keep --only parasitics,electrical,slack,crossings,clocks,routing -j 4 --out build/t5_keep/so
  (build/t5_keep is a copy of run T5's build/d2d_top)
  OPEN  crossings    7 of 8 items passed, 98 s
          fail unlisted/func: 3 crossings with no [[crossing]] entry: _19732_ (clk_link) to u_clk_mon.gen_sync[1].u_sync.meta_q (clk_ring), _19733_ (clk_link) to u_clk_mon.gen_sync[2].u_sync.meta_q (clk_ring), _19734_ (clk_link) to u_clk_mon.gen_sync[3].u_sync.meta_q (clk_ring). Mend the design, or list them (drafts in <build folder>/t5_keep/so/crossings/unlisted.toml)
  PASS  parasitics   3 of 3 items passed, 122 s
  OPEN  electrical   9 of 13 items passed, 122 s
          fail slew/func/SS: 1 pins over; worst u_err_log.gen_entry[22].entry_q[39]$_SDFF_PP0_/SI 0.3231 ns (at most 0.32) [open: 15 pins up to 372.9 ps slew against 320 ps at SS after routing, on nets of the error log's scan and output paths (run T4)]
          fail slew/func/FF: 24 pins over; worst u_err_log.gen_entry[31].entry_q[32]$_SDFF_PP0_/SE 0.3274 ns (at most 0.32), u_err_log.gen_entry[29].entry_q[32]$_SDFF_PP0_/SE 0.3272 ns (at most 0.32) [open: 15 pins up to 372.9 ps slew against 320 ps at SS after routing, on nets of the error log's scan and output paths (run T4)]
          fail slew/shift/SS: 1 pins over; worst u_err_log.gen_entry[22].entry_q[39]$_SDFF_PP0_/SI 0.3231 ns (at most 0.32) [open: 15 pins up to 372.9 ps slew against 320 ps at SS after routing, on nets of the error log's scan and output paths (run T4)]
          fail slew/shift/FF: 24 pins over; worst u_err_log.gen_entry[31].entry_q[32]$_SDFF_PP0_/SE 0.3274 ns (at most 0.32), u_err_log.gen_entry[29].entry_q[32]$_SDFF_PP0_/SE 0.3272 ns (at most 0.32) [open: 15 pins up to 372.9 ps slew against 320 ps at SS after routing, on nets of the error log's scan and output paths (run T4)]
  OPEN  slack        31 of 36 items passed, 122 s
          fail hold/func/TT: -0.001489 ns (at least 0), u_ring_node.ring_chain_out_dat[12]$_SDFFE_PP0P_/QN to gen_chan[0].u_chan/ring_in_dat[12]; 2 of 8978 endpoints miss, by 0.002569 ns in all [open: in shift, the partitions' scan_out paths to the top's scan_out ports miss by up to 365.1 ps at SS, 163.1 ps at TT and 60.6 ps at FF (run T4); func setup and hold pass at every corner since the top's cl
          fail hold/func/FF: -0.014448 ns (at least 0), u_ring_node.ring_chain_out_dat[12]$_SDFFE_PP0P_/QN to gen_chan[0].u_chan/ring_in_dat[12]; 13 of 8978 endpoints miss, by 0.09422 ns in all [open: in shift, the partitions' scan_out paths to the top's scan_out ports miss by up to 365.1 ps at SS, 163.1 ps at TT and 60.6 ps at FF (run T4); func setup and hold pass at every corner since the top's cl
          fail output_setup/shift/SS: -0.17005 ns (at least 0), gen_chan[5].u_chan/scan_out[3] to scan_out[3]; 14 of 3408 endpoints miss, by 0.7221 ns in all [open: in shift, the partitions' scan_out paths to the top's scan_out ports miss by up to 365.1 ps at SS, 163.1 ps at TT and 60.6 ps at FF (run T4); func setup and hold pass at every corner since the top's clk_link registers are balanced to the
          fail hold/shift/TT: -0.001489 ns (at least 0), u_ring_node.ring_chain_out_dat[12]$_SDFFE_PP0P_/QN to gen_chan[0].u_chan/ring_in_dat[12]; 2 of 8978 endpoints miss, by 0.002569 ns in all [open: in shift, the partitions' scan_out paths to the top's scan_out ports miss by up to 365.1 ps at SS, 163.1 ps at TT and 60.6 ps at FF (run T4); func setup and hold pass at every corner since the top's c
          fail hold/shift/FF: -0.014448 ns (at least 0), u_ring_node.ring_chain_out_dat[12]$_SDFFE_PP0P_/QN to gen_chan[0].u_chan/ring_in_dat[12]; 13 of 8978 endpoints miss, by 0.09422 ns in all [open: in shift, the partitions' scan_out paths to the top's scan_out ports miss by up to 365.1 ps at SS, 163.1 ps at TT and 60.6 ps at FF (run T4); func setup and hold pass at every corner since the top's c
  PASS  routing      5 of 5 items passed, 166 s

``t5_top_route/worst_shift_path.txt``::

  Endpoint: scan_out[3] (output port clocked by clk_link)
  Path Group: clk_link
  Path Type: max

Diagnosis
---------

Parasitics and routing pass. The ``scan_out`` return from P5 still ran on M2 and M3 (``net6888``:
three M3 segments and one on M4) and missed by 170.1 ps at SS, against 365.1 ps in T4
(``worst_shift_path.txt``). Slew: one pin at 323.1 ps at SS and 24 scan enable pins of the error
log up to 327.4 ps at FF, where the global-route repair had loaded SS alone. Hold: the ring node's
outputs into P0's ``ring_in_dat`` miss by up to 14.4 ps at FF (13 endpoints), since the
global-route stage repaired no hold. Crossings: the three renamed flops, as in T4.

Fix that followed
-----------------

Run T6 (t6_top_route.rst): the top's synthesis clears ORFS's results before it runs, M2 carries no
gcell-to-gcell wire in the strip, and the global-route repair loads SS and FF, repairs hold, and
takes a 25% slew margin.

Figures
-------

Setup slack is the worst at SS (0.63 V, 100 C) in ``func``, on the flow's extraction with the
clock tree built; hold is at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - T5
     - T6
   * - WNS (ps)
     - +29.1
     - +32.5
   * - TNS (ns)
     - 0
     - 0
   * - hold (ps)
     - -14.4
     - +5.1 (``clk_link``), +3.2 (``clk_ring``)
   * - ``scan_out`` in shift at SS (ps)
     - -170.1
     - -193.8
   * - slew pins over 320 ps
     - 1 (SS), 24 (FF)
     - 0
   * - unlisted crossings
     - 3
     - 0
   * - global-route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
