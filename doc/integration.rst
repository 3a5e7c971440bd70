Alness-SIB integration notes
============================

Alness-SIB is delivered as one hard block, ``alness_sib``, with its GDS, LEF, Liberty views at the
slow, typical and fast corners, the final netlist, SPEF and the SDC of each mode. This page gives
what the chip around it must provide.

Clocks and resets
-----------------

``clk`` is the core clock, 120 MHz for the base stepping and 124.4 MHz for the ECO revision.
``ring_clk`` is the register ring's clock, 25 MHz and asynchronous to ``clk``. Every crossing
between them is inside the ring node.

Both resets are asynchronous, active low, and released inside the block through two-flop
synchronizers. You hold ``test_mode`` and ``scan_en`` low in normal operation.

``rst_n`` is also the ARESETn of the ``cr_`` and ``mw_`` ports. Connect it to the reset of the
fabric side of both ports, because a burst that is cut by a core reset is not completed by the
block, and a fabric that kept running would take the next burst's beats as the rest of the old
one. The ports accept their first transfer at the third rising ``clk`` edge after ``rst_n`` rises.
After a core reset you rewrite both configuration banks, and the entropy decoder should restart at
an independent slice segment, because the writer discards everything before one.

``ring_rst_n`` resets the whole ring. The node takes the first byte of a frame at the third rising
``ring_clk`` edge after ``ring_rst_n`` rises, so the ring master must send nothing before that
edge and must keep ``ring_in_valid`` low for at least one clock before its first frame. A ring
reset alone leaves the core, the picture in flight and the configuration untouched.

Fabric requirements
-------------------

The 8-clock bound on a concealed record holds only if the co-located row arrives in time. The
fetch keeps up to four read bursts of 16 beats outstanding, and the reader needs a row of 480
beats every 1,920 clocks at full rate. The fabric must therefore accept four outstanding read
bursts and return the first beat of a burst within 200 clocks of its address, with no more than
one idle clock between beats on average. The motion writer keeps up to four write bursts
outstanding and needs 480 beats every 1,920 clocks, so its share of the write fabric is a
quarter of the port's bandwidth.

Both ports use a single ID, INCR bursts of 16 beats of 16 bytes, and addresses aligned to 256
bytes.

Register ring
-------------

The node answers to identifier 0x5B. Frames are given in :doc:`interface`. With ``clk`` at
100 MHz or more, frames may follow each other back to back.

Programming sequence
--------------------

#. After ``rst_n``, write bank 0's bases and factors, then ``BANK_PICTURE`` with the first
   picture's number and the valid bit.
#. Before each picture's last CTU row starts, commit the next picture's configuration in the
   other bank. The fetch loads the next picture's first row from it during that last row.
#. Rewrite a bank only after ``STATUS`` reports its picture drained.

Motion write-back of picture ``p`` becomes the co-located motion of later pictures. Give each
picture's ``MOTION_BASE`` a region of 510 x 256 bytes that no bank still uses as
``COLOC_BASE``.

Power
-----

The block's supply pins are its TopMetal1 straps, 4 um wide, at a pitch of 75.6 um for each of
``VDD`` and ``VSS``, running north to south over the whole core. TopMetal2 belongs to the chip.
The chip's TopMetal2 straps of each net are taken to run east to west every 100 um, and the
block is fed only where they cross its TopMetal1 straps. The static IR drop limit of 3% per rail
is checked with those feed points, which ``scripts/feed_points.tcl`` writes into
``signoff/alness_sib_feed.toml``. A wider TopMetal2 pitch at the chip moves the drop, and the
chip's own drop adds to the block's.
