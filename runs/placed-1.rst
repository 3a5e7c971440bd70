placed-1: first placement of the full design
============================================

The run took the full RTL (``LANES`` = 4) through synthesis, floorplan, macro and pin placement,
scan flop replacement, power grid, global placement, repair at 8.039 ns and legalization, with
``make`` at 8 threads. Synthesis gave 24,201 cells and 14 macros, and placement 28,260 cells
with 5,409 scan flops.

Result
------

.. image:: placed-1.png


::

   placed timing at the slow corner, clk period 8.039 ns
   WNS -0.150 ns
   TNS -0.289 ns
   -0.150  u_conceal.gen_lane[0].u_lane.product_low[1]$_DFF_P_/Q  ->  ...result[1]$_SDFF_PP1_/D
   +0.066  u_record_buffer.u_bank_*.u_macro/A_DOUT[..]            ->  ...capture[..]
   +0.110  u_reader.ctu[0]$_DFFE_PN1P_/Q                          ->  u_writer.even_data[..]

At 8.333 ns the same paths lead with 0.294 ns more, and timing is met (WNS +0.144 ns). The run
is within 2% of the 8.039 ns period at placement, inside the 5% that the trial netlist aims for,
so the RTL was not pipelined further.

Causes and fixes on the way
---------------------------

- Repair stopped with RSZ-0169 on every ``A_DOUT`` pin. The flow platform's Liberty of the
  512x64 SRAM gives ``A_DOUT`` a maximum capacitance of 6.4e-14 pF, where the kit's gives
  0.064 pF. The flow and the sign-off configuration now read the kit's views.
- ``repair_timing`` strung 30 to 60 buffers in a row on single wires and then failed on them.
  The repair stage now removes runs of four or more such buffers, repairs slew and capacitance
  again and repairs timing once more.
- ``improve_placement`` cost 0.36 ns of setup and is left out.

Not checked in this run
-----------------------

Hold (no clock tree), congestion (not routed), IR drop, and anything that needs the routed
database.
