Lane placement after the RTL fixes
==================================

The lane's RTL at commit ``878d36e`` adds a four-entry descriptor buffer, a
registered ``cmd_ready`` and the write-back snoop that the testbench asked
for, and widens scan to 23 chains. This run took the lane alone through
placement with repair, with the same settings as the first placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - After the fixes
   * - Die (um)
     - 174.7 x 86.4
     - 190.6 x 86.4
   * - Synthesized cell area with scan flops (um2)
     - 4,917.9
     - 5,608.7
   * - WNS before repair (ps)
     - -49.2
     - -103.4
   * - WNS / TNS after repair (ps)
     - +1.1 / 0
     - +4.1 / 0
   * - Cells after placement
     - 41,267
     - 45,246
   * - SLVT share
     - 6.0%
     - 6.4%
   * - Global route usage, overflow
     - 27.6%, 0
     - 28.8%, 0

The worst path after repair runs from the descriptor buffer's head entry to
the ``desc_data`` port, whose budget leaves the lane 250 ps because the queue
writes lane descriptors straight into its SRAMs::

   Startpoint: u_descriptors.g_entry[0].value[29]_reg
   Endpoint: desc_data[31] (output port clocked by core_clk)
                                  4.1   slack (MET)

Before repair the locator loop and the new descriptor-buffer stall were both
near -100 ps. The extra die width follows the larger cell area at the same 52%
starting utilization, so the top's outline widens with it.

.. image:: lane_fixes_placement/parser_lane.png

Not checked in this run: the queue and top on the new lane, clock trees, hold
and routing.
