R1: first placement of the partition
====================================

Command ``make place-chan`` with 8 threads, flow as in commit bd8a52e, on the RTL of the working
tree at 16:57 on the day of commit 8203a50 (before the protocol fixes of that commit, so this
netlist is not in the history). Outcome: detailed placement and global route, setup missed by
112 ps. Report excerpts: ``r1_chan_place/``.

Synthesis gave 60,212 cells, 30,569 of them in ``d2d_bond_mon``, against an estimate of 25,000
for the whole partition. The floorplan sized the core at 148.6 x 123.7 um (1.2:1) for 50%
utilization with the macros, and the bands came out at 83, 28 and 12.7 um. These figures were
read from the stage reports (``4_place_summary.txt`` is retyped from them); later runs overwrote
R1's databases, pictures and logs, so only the worst-path excerpt (``worst_path_4_3.txt``, taken
from R1's repaired database) is kept.

Tool lines
----------

``r1_chan_place/4_place_summary.txt``::

  stage 4_place, mode func, corner SS
  cells 64416
  macros 4
  utilization lane 51.3%
  utilization macro 43.0%
  utilization flit 49.6%
  worst setup slack -112.2 ps
  total negative slack -42485.8 ps

``r1_chan_place/worst_path_4_3.txt``::

  === to u_tx_build/wr_data*
  Startpoint: u_bond_mon/g_bond[3].train_err_q$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk_link)
  Endpoint: u_tx_build/wr_data[121]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by clk_link)

Diagnosis
---------

The 927 failing endpoints were all paths across units (``worst_path_4_3.txt``): the training
decision in ``d2d_link_ctrl`` read the 152 sticky error bits of ``d2d_bond_mon`` and drove the
maps, the link state and the transmit slot choice in the same cycle, so one path ran from
``train_err_q`` through the link control and the transmit builder to ``u_retry/next_seq`` in
944 ps. ``link_state`` also fanned out combinationally into the 152 counters' enables, and
``ERR_THRESHOLD`` compared directly into every counter's event logic.

Fix that followed
-----------------

Commit e388999 splits the training decision over two register stages, registers the link
control's outputs, and compares each counter with a registered ``ERR_THRESHOLD`` - 1. Run R2
placed it (r2_chan_timing.rst).

Figures
-------

Setup slack is the worst at the slow corner (SS, 0.63 V, 100 C) in ``func``, with 5% derates, the
replay macros' 10% derate and 27 ps of setup uncertainty, on placement parasitics with ideal
clocks. Overflow is from global routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R2
   * - WNS at 4_3 (ps)
     - -110
     - +59.9
   * - WNS at 4_place (ps)
     - -112 (-146 on global-route parasitics)
     - not reached
   * - TNS (ns)
     - -42.5
     - 0
   * - failing endpoints
     - 927
     - 0
   * - replay loop slack (ps)
     - not measured
     - 167.3
   * - cells
     - 64,416 (2,872 taps); 64,387 at 4_3
     - 54,797 at 4_3
   * - cell area (um2)
     - 8,414
     - 8,018
   * - utilization, lane / macro / flit band
     - 51.3% / 43.0% / 49.6%
     - 49.2% / 41.1% / 42.8% at 4_3
   * - global-route overflow
     - 0 (M1 to M6)
     - not run
