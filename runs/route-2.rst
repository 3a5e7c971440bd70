route-2: channels kept to their SRAMs' cells
============================================

The run took exp-1's floorplan (130 um RB and CB channels, 120 um north band, MS at the south
end of the spine) and blocked each channel except five rows along each pin edge, so that the
writer, reader and fetch logic left the channels. It ran from synthesis to global routing with 8
threads and stopped there.

Why
---

exp-1 estimated -4.61 ns at global routing before repair. Its worst path ran from
``u_reader.area[2]`` to ``u_conceal.reserved[1]`` through nets that the router took round the RB
column::

   _17965_   2 pins at x = 605 um, y = 329 to 658 um   placed 0.058 pF   routed 0.253 pF
   _09499_   3 pins at x = 1147 um, y = 272 to 650 um  placed 0.068 pF   routed 0.189 pF
   net1167   9 pins, 876 um across                     placed 0.161 pF   routed 0.427 pF

Its channels held about 3,000 cells each, mostly ``u_writer``, ``u_reader`` and ``u_fetch``
registers that do not serve the channel's SRAMs. The SRAMs block Metal1 to Metal4 and Metal5
runs east to west, so a cell in a channel reaches another channel or the region below the column
only round the column.

Result
------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          290972        116376           40.00%             0 /  4 / 3063
   Metal3          727877        273328           37.55%             4 /  1 / 1276
   Metal4          500204        116831           23.36%             1 /  4 / 3352
   Total          2240567        585296           26.12%             6 / 10 / 7746
   clk      slow   5328 registers, insertion delay 2.323 to 3.098 ns, mean 2.675 ns, skew 0.775 ns
   hold buffers 357

The logic pushed out of the channels went to the two corners beside the MS pair. The overflow
lies over the lowest RB and CB strips and the upper MS strip (2,492, 1,959 and 1,724 routing
cells with vertical overflow), because each corner reaches the spine only through a passage
70 um wide between the MS pair and the column above it. This led to moving MS into those corners
(route-3, F-2 in the design review).
