Integration notes
=================

``dalby_spc`` is one flat hard block with nine SRAM macros inside. The SoC
carries one instance. This page lists what you must provide around it. The
ports and registers are described in the Dalby-SPC interface description.

Ports by edge
-------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Neighbour
   * - west
     - head_valid, head_tag, head_data
     - encoder head receiver, abutting the block
   * - north
     - servo_strobe, sp_valid, sp_ready, sp_pose
     - trajectory generator and servo timer
   * - east
     - force_valid, force_cmd
     - commutation block, across the die
   * - south
     - reg_*, clk_core, clk_host, rst_core_n, rst_host_n, test_mode,
       scan_en, scan_in, scan_out
     - host bus bridge, clock and reset generation, test controller

Pins sit in the middle of their edges, between the corner macros.

Timing budgets
--------------

Budgets count from the mean clock arrival at the block's registers. Your
side of each path must fit in what the block leaves.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - head_*
     - clk_core
     - 3.0 ns
     -
   * - servo_strobe, sp_*
     - clk_core
     - 3.9 ns
     - 3.9 ns
   * - force_*
     - clk_core
     -
     - 4.7 ns
   * - reg_*
     - clk_host
     - 9.4 ns
     - 9.4 ns

Minimum delays are 0 ns. Every input is timed with an ``sg13g2_buf_4``
driver and every output with a 10 fF load. In scan shift both clocks run at
40 ns (25 MHz).

Clocks and resets
-----------------

You must provide clk_core at 116 MHz and clk_host at 48 MHz. The two clocks
are asynchronous, and the block synchronizes every signal between them.
Each reset may be asserted at any time. Hold it for at least 10 clk_host
cycles (208 ns) with both clocks running. Release is synchronized inside the
block. The SRAM contents survive either reset.

For scan test, hold ``test_mode`` at 1. It bypasses the reset synchronizers
so that the reset pins control the flip-flops. ``scan_en`` selects shift.
Chains 0 to 7 run on clk_core and chain 8 on clk_host.

Power
-----

The block's supply pins are its vertical TopMetal1 straps (VDD and VSS),
2.2 um wide on a 75.6 um pitch. The SRAM array supply joins VDD inside the
block. TopMetal2 is left free for the SoC's supply, which must connect down
to every TopMetal1 strap.

The static IR-drop limit of 3% per rail (36 mV) is the block's share of the
SoC budget. The drop is measured against this model of the SoC feed:

* The SoC runs horizontal TopMetal2 straps, one VDD and VSS pair every
  150 um of height, from 75 um above the block's lower edge.
* Each strap connects down to every TopMetal1 strap of its net that it
  crosses, and each crossing is one feed point (290 per rail).
* The SoC grid above the feed points is ideal, so its own drop comes on
  top of the block's and must fit the rest of the SoC budget.

``make power-sources`` writes these points from the block's grid into
``signoff/power_sources.toml``. If your grid differs, for example with a
wider strap pitch, the block's drop must be measured again with your feed
points.
