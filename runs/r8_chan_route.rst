R8: the partition with a shallower clock tree, routed and signed off
===================================================================

Command ``make route-chan`` with 8 threads, on R7's placement (the stages up to ``4_place`` kept
their hashes) and the flow of commit 9c3d200: the clock-tree stage drives both branches of
``clk_link`` from the pin's net (``cts.tcl``), and the fix stage tries the buffer nearest a failing
hold endpoint first and keeps 75 ps of setup on paths from input ports (``fix.tcl``). Then
``signoff run signoff/d2d_chan.toml --record -j 5``. Outcome: SIGNOFF PASS with 28 checks passed.
The route took 36 minutes from the clock tree to the GDS. Report excerpts: ``r8_chan_route/``.

Tool lines
----------

``r8_chan_route/cts_bypass.txt``::

  delaybuf_1_clk_link (1 loads) bypassed onto clk_link
  clkbuf_regs_0_clk_link (1 loads) bypassed onto clk_link

``r8_chan_route/clock_tree.txt`` (the final layout, the flow's extraction, with the SDC's BUFx2
driving the pin)::

  clk_link late arrival at the pins on the port's net 40.0 ps (slowest corner)
    174.8         network latency u_rx_check/out0_q[10]$_DFF_P_/CLK
            233.6 network latency u_reset_link/u_first/CLK

``r8_chan_route/fix.txt``::

  cells swapped 3, none added, no wire changed
    input3792 BUFx2_ASAP7_75t_L -> HB2xp67_ASAP7_75t_L
    input3793 BUFx2_ASAP7_75t_L -> HB2xp67_ASAP7_75t_L
    input3784 BUFx2_ASAP7_75t_L -> HB2xp67_ASAP7_75t_L
  endpoints under 5.0 ps of hold slack after the swaps 2
  worst setup slack 30.0 ps, worst hold slack 2.6 ps

``r8_chan_route/signoff_summary.txt``::

  PASS  electrical   13 of 13 items passed, 330 s
  PASS  slack        42 of 42 items passed, 331 s
  PASS  ir           2 of 2 items passed, 678 s
    ir: VDD 0.535 %, VSS 0.710 % (at most 1)
  SIGNOFF PASS d2d_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's figures: setup +30.0 ps, hold +1.3 ps, power 70.815 mW, mutants 30 of 30 and 20 of 20,
coverage 95.0% of lines and 94.0% of branches.

Diagnosis
---------

R7's tree reached its latest register 250.6 ps after the pin at SS in sign-off
(``u_reset_link/u_first``). The reset synchronizer is not a late leaf of its own: 220 registers lie
within 6 ps of it, and the arrivals of the 9,698 ``clk_link`` registers fall between 225 and
251 ps apart from the four clock gates. What the whole register branch carries is one stage more
than it needs: the tree builder (CTS-0011) puts the four clock gates on a branch of their own,
heads the register branch with ``clkbuf_regs_0_clk_link`` and matches it on the gates' branch with
``delaybuf_1_clk_link``. Trials at the clock-tree stage, on placement parasitics with a BUFx16f at
the pin (the top's tap), gave the latest arrival:

- R7's tree: 220.9 ps;
- the register branch's head buffer removed: register branch 16 ps earlier, but the gated
  registers of ``u_rx_check/out1_q`` became the latest;
- both buffers removed: 204.4 ps (kept);
- clock buffers BUFx12f and BUFx16f only: 206.0 ps (not kept);
- clusters of 50 within 40 um: 214.7 ps, the leaves' slew 60 ps (not kept).

The partition's slow view now gives the tree as 142.5 to 179.9 ps (R7's: 157.8 to 196.6 ps).

R7's fix stage had swapped ``input3218``, the input buffer of ``fab_rx_ready`` with four loads,
for ``HB2xp67`` to mend 0.9 ps of hold into ``u_rx_check/out_count_q[1]``; the delay buffer then
drove ``u_rx_check/out_read_q`` too, at 114 ps and 207 ps of slew, and the flat check of T14
missed setup there by 14.2 ps. On R7's ``6_final`` the new fix stage makes five swaps, not that
one, and leaves 0.1 ps of hold on the same endpoint. On R8 it makes three, and the slow view's
setup arc from ``fab_rx_ready`` falls from 79.8 to 19.0 ps.

Fix that followed
-----------------

The top is built again on R8's views (T15), and revision B's ECO runs on R8.
