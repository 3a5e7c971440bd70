route-5: repair in the routing session
======================================

The run took route-4's flow with the repair moved into the detailed routing stage
(``flow/detail_route.tcl``): the router runs, the design is extracted and repaired in the same
session (placement estimates for changed nets, 0.3 ns setup margin at 8.039 ns), the router runs
again and routes only what changed, and three antenna rounds follow. It ran from detailed
routing to GDS with 8 threads, and the whole sign-off run followed with ``--record``.

::

   detailed routing, first pass       0 violations
   extracted at the start             setup slow -1.219 ns, hold slow -0.035 ns, hold fast -0.031 ns
   repair                             31 slew, 2 fanout and 120 capacitance misses repaired;
                                      setup -1.698 ns to +0.074 ns (before routing again)
                                      added 148, resized 150, moved 99 cells
   routing the changes                9,973 violations in the first pass, 0 after the sixth
   antenna rounds                     103, 2, 0 nets
   after routing (8.039 ns)           setup slow -0.409 ns, hold slow +0.084 ns, hold fast +0.041 ns
   final                              34,693 cells, 677,488 um2, utilization 58.9%

   sign-off (8.333 ns)
   OPEN  slack        setup/func/slow -0.115 ns, u_writer.queue_count[1] to rb_write_data[146]; 2 endpoints
   OPEN  electrical   slew/slow 38 pins, worst wire971/A 2.874 ns; capacitance/slow 78 pins,
                      worst rb_write_data[162] Q 433.2 fF
   OPEN  routing      rules/Min_Area: Metal2 8051, Metal3 1076, Metal4 606; NS_Metal/Metal2 2
   OPEN  drc          M2.d 27134, M3.d 3040, M4.d 1854 (minimum area), M2.a 4
   figures: cell_area_um2=6.7749e+05 wire_length_um=3.851e+06 power_mw=93.256
            setup_slack_ns=-0.11509 hold_slack_ns=0.041009

Routing only the changes in the routing session works: the router needed six passes, not a new
routing. But the minimum-area misses stayed. Route-3, whose final stage saved the database before
it extracted, had none; route-4 and route-5 both extracted in the session that then saved the
routed database. Extraction rewrites the wires that it reads and loses the router's patches.

Decision
--------

Extraction inside a routing session now runs on a saved copy in a session of its own
(``extract_apart`` in ``flow/post_route.tcl``, ``flow/extract.tcl``), and every stage saves its
database before it extracts. The repair runs two rounds, each with the global-route stage's 20%
slew and capacitance margins. That is run route-6.
