Constraints
===========

Each level has one SDC file that serves both modes: ``constraints/d2d_top.sdc`` and
``constraints/d2d_chan.sdc``. The Tcl or environment variable ``MODE`` selects ``func`` (the
default) or ``shift``. Times are in ps and capacitances in fF, the units of the ASAP7 Liberty.
Port delays count from the mean clock arrival at the registers (``at_mean_arrival``), so before
the clock tree they are plain ``-clock`` delays and after it they carry a reference pin.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``func``
     - ``shift``
     - Source
   * - ``clk_link`` period
     - 888.8 ps
     - 10,000 ps
     - specification, Clocks, resets and modes
   * - ``clk_ring`` period
     - 10,000 ps
     - 10,000 ps
     - specification, Clocks, resets and modes
   * - uncertainty, setup and hold
     - 27 ps, 8 ps
     - 27 ps, 8 ps
     - locked limits
   * - ``scan_en``, ``test_mode`` (case analysis)
     - 0, 0
     - 1, 1
     - specification, Modes
   * - derate, cells and nets
     - 0.95 early, 1.05 late
     - 0.95 early, 1.05 late
     - 5% OCV
   * - derate, ``fakeregfile_64x64`` cell delay
     - 0.90 early, 1.10 late
     - 0.90 early, 1.10 late
     - typical view only

Ports are driven by ``BUFx2_ASAP7_75t_L``. Outputs carry 5 fF at ``phy_tx_lane`` and 10 fF
elsewhere, at both levels.

Top budgets
-----------

These are the locked limits. Each input has ``-min 0`` and each output ``-min 0``. The scan
budgets apply in both modes; in ``func`` the scan ports have no setup check (Exceptions).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``phy_rx_lane``, ``phy_tx_lane``
     - ``clk_link``
     - 310 ps
     - 310 ps
   * - ``fab_*``
     - ``clk_link``
     - 440 ps
     - 440 ps
   * - ``ring_*``
     - ``clk_ring``
     - 4,000 ps
     - 4,000 ps
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk_link``
     - 4,000 ps
     - 4,000 ps
   * - ``scan_in[18:16]``, ``scan_out[18:16]``
     - ``clk_ring``
     - 4,000 ps
     - 4,000 ps

Partition budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``phy_rx_lane``, ``phy_tx_lane``
     - ``clk_link``
     - 370 ps
     - 370 ps
   * - ``fab_*``
     - ``clk_link``
     - 500 ps
     - 500 ps
   * - ``ring_*``
     - ``clk_ring``
     - 5,100 ps
     - 5,100 ps
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk_link``
     - 5,700 ps
     - 4,500 ps
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``clk_ring``
     - 5,700 ps
     - 4,500 ps

Derivation
~~~~~~~~~~

A PHY or fabric signal passes the top's port buffer and a short top wire between the top pin and the
partition pin. PHY pins lie directly above each partition and fabric pins directly below it, across
the south strip of about 12 um (Edisto-D2D specification, section Floorplan). ``BUFx2_ASAP7_75t_L``
at SS driving 2.5 fF (12 um of wire at the platform's 0.173 fF/um and one input pin) takes 24.9 ps
in OpenSTA, 26.1 ps with the 5% late derate. The wire's own delay is below 1 ps. The top's share is
taken as 30 ps.

The partition's registers may see ``clk_link`` up to 30 ps away from the block's mean arrival, since
the partition pins are balanced within 30 ps of each other (Edisto-D2D specification, section
Targets). A partition budget is therefore the top budget plus 60 ps:

- PHY: 310 + 30 + 30 = 370 ps,
- fabric: 440 + 30 + 30 = 500 ps.

The fabric's control inputs, ``fab_tx_valid`` and ``fab_rx_ready``, keep the 500 ps budget in the
SDC and in sign-off, but the partition's setup repair holds them to 550 ps
(``control_input_margin``, ``flow/d2d_chan/common.tcl``); hold repair reads the SDC's budget. The
top reads these pins well below the partition alone, by more than the 60 ps above allows for: run
T16's boundary trace read 37.8 ps of setup at SS from ``fab_tx_valid`` with the partition alone and
2.1 ps on the flat layout. The SDC also guards
their hold inside the partition with ``control_hold_guard``: a minimum input delay 40 ps below 0.

Ring and scan ports join neighbouring partitions. For a hop from one partition's output to the
next one's input, the two budgets must add up to at least one period plus the hop itself: two
port buffers, the 12 um channel and the clock difference between neighbours, taken as 200 ps.

- Ring: 5,100 + 5,100 = 10,000 + 200 ps, shared equally.
- Scan: the lockup latch at each chain's exit opens at the falling edge, 5,000 ps after the
  launch. The chain's last partition drives the top's ``scan_out``; a return of about 1 mm along
  the south strip was planned at about 400 ps of repeated wire (design review DR-7, 286 to
  407 ps/mm), plus 30 ps of port buffer, against the top's 4,000 ps output budget. That leaves
  10,000 - 4,000 - 430 - 5,000 = 570 ps from the latch to the partition pin, so the output budget
  is 4,500 ps (500 ps inside). The input budget is 10,000 - 4,500 + 200 = 5,700 ps, which also
  covers the first partition's inputs from the top pins (4,000 + 60 ps). The routed return from
  the east end took 1.01 ns in run T6 (its repeaters stood partly in the channels), so at the top
  the chains enter the last partition and leave from P0, about 190 um from the west edge; the long
  leg is then ``scan_in``'s, inside its 5,700 ps. Each hop between neighbours then runs about
  300 um west rather than across one channel, more than the 200 ps allowed for above; the top's
  own timing in ``shift`` judges those hops end to end (run T7).

Exceptions
----------

``clk_link`` and ``clk_ring`` are asynchronous. Every crossing ends on a ``d2d_sync`` first
stage or on a value that a handshake holds stable, so in ``d2d_chan`` each direction has
``set_max_delay -ignore_clock_latency`` of one ``clk_link`` period (888.8 ps in ``func``) and
``set_false_path -hold``. At the top, the only crossings outside the partitions are the link
clock monitor's Gray count from ``clk_link`` into its ``d2d_sync`` flops in ``clk_ring``; the
top's SDC bounds ``clk_link`` to ``clk_ring`` by one ``clk_link`` period and drops the hold check,
and has no exception from ``clk_ring`` to ``clk_link``, where it would match no path. ``rst_n``
reaches only the ``d2d_reset_sync`` flops, which assert at once and release on their own clock:
it has the same bound and no hold check.

In ``func``, ``scan_en`` is 0, so no SI pin captures and nothing outside reads ``scan_out``. The
scan ports keep their delays and their hold check, and lose only their setup check
(``set_false_path -setup``). OpenSTA times the SI pins whatever the value of SE, and without this
the 5,700 ps scan budget would fail against the 888.8 ps period.

There is no other false path, no multicycle path and no clock group.

Open items
----------

- The 30 ps clock difference and the 400 ps scan return are planning figures. They are checked
  once the top's clock spine and south strip are built.
