Top clock tree judged at the tree stage
=======================================

The fourth pass's top balanced every level to its slowest clock gate group,
whose median sat at 579.1 ps at SS on placement parasitics (registers 538.9 to
638.5 ps after balancing, against the 600 ps limit). These runs rebuilt only
the top's clock tree on the fourth pass's placed top and routed partition
views, and stopped before balancing (``TOP_CLOCK_JUDGE=1``), which lists every
group's median. All figures are estimates on placement parasitics at SS.

Where the time went
-------------------

The clock path of the latest group with 64-register gate copies, from the
tree stage's own timing:

::

   core_clk (in)                                   5.1
   clk_root/Y (BUFx16f)                           36.8
   clk_tap_6_trunk_delay_0 .. _6, trunk_buf      245.7
   clk_tap_6/Y (BUFx12)                          274.4
   clkbuf_0, clkbuf_1_1, wire8063, clkbuf_leaf_1 415.2   four levels below the tap
   u_pay_slice2.u_gate_head.u_icg_clone_48/GCLK  447.2
   clkbuf_0, clkbuf_2_3_0, clkbuf_3_7            533.3   three levels below the gate
   u_pay_slice2.out_data[147]_reg/CLK            534.3

Each buffer level costs 25 to 40 ps at SS. The trunk is about 245 ps to every
tap, fitted to the farthest one, and the rest is levels: below a dense tap, and
below a gate that clocks many registers spread over a slice. One gate of the
descriptor slice clocked 474 registers 340 um apart.

Runs
----

.. list-table::
   :header-rows: 1

   * - Tree
     - Gate copies
     - Taps
     - Tap arrival (ps)
     - Latest group median (ps)
   * - Fourth pass: 100 um tiles, one gate per group
     - 0
     - 7
     - 245.2
     - 579.1
   * - A gate copy per 100 um tile
     - 28
     - 10
     - 265.6
     - about 550, from the chains' targets (run stopped before the list)
   * - Root buffer, copies of at most 64 registers in 100 um tiles
     - 104
     - 10
     - 244.2
     - 534.7 (``u_pay_slice2.u_gate_head.u_icg_clone_48``)
   * - Root buffer, copies of at most 32 registers in 60 um tiles
     - 212
     - 20
     - 251.0
     - 475.4 (``u_rx_slice0.u_skid.u_gate_head.u_icg``)

With the last tree the 242 groups' medians run from 339.0 ps to 475.4 ps
(median 423.0 ps). The port's driving cell (a BUFx4 in the SDC) took 56 ps to
the chains' first buffers with every chain on its net; behind one root buffer
the chains start at 37 ps. The flow now builds the last tree. Its gate chains
are fitted from medians taken once, since no top gate sits below another: the
fourth pass's balancing, which takes a fresh median and estimate for every
buffer, would have run for hours over 242 groups.

The partitions' clock pins are not part of these figures. On the fourth pass
the queue's registers could be reached at 520 ps at the earliest (its pin
221.5 ps plus 298.5 ps inside), so the hierarchy's latency is now set by the
queue rather than by the top's gate groups. Balancing, routing and the
checks over the hierarchy with this tree have not been run yet.
