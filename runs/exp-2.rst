exp-2: AXI port registers fixed under their pins
=================================================

This trial tests a fix for the worst path of route-3 at the ECO period, on a copy of the flow
that is not committed. Before global placement it fixed the registers of every port on the
north edge, with the skid registers of ``mw_wdata`` and ``ro_data``, in the rows of the north
band under their pins, and freed them for repair and legalization after. The flow ran from
synthesis to global routing with 8 threads.

Why
---

route-3's worst path after the tree runs from ``mw_wready`` into the enables of the
``mw_wdata`` and skid-data registers of ``u_motion_writer``, with 3.39 ns of the period left to
it by the port budget. The placer had pulled those registers south towards the MS banks, so the
ready net crossed the core.

Result
------

::

   after the tree   setup slow WNS -0.366 ns at 8.039 ns (route-3: -0.370 ns)
   worst path       mw_wready -> u_motion_writer skid and data enables, -0.245 ns
   global routing   0 overflow
   [ERROR DPL-0036] Detailed placement failed.   (clkbuf_leaf_550_clk_regs)

The registers sat under their pins, but the path barely moved. A hold buffer (``hold6065``, a
0.7 ns delay gate) sits on the shared enable fanout, and the ``mw_wdata`` registers are clocked
behind the drain clock gate 0.24 ns early. The band's rows were packed full by abutting flops,
so a leaf clock buffer found no site and legalization after global routing stopped.

Decision
--------

Not adopted. The path is an ECO matter: take the hold buffer off the shared enable net and
buffer the ready fanout, on the routed base. The committed flow places the port registers freely
as in route-3.
