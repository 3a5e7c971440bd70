Alness-SIB interface
====================

This page gives everything that is seen at the block's ports and registers. The behaviour behind
it is in :doc:`specification`.

Ports
-----

Every port that switches is registered at the block's edge. The north pins run west to east in
the order of the first four groups, each bus in ascending bit order.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``ri_valid``, ``ri_ready``
     - in, out
     - 1
     - ``clk``
     - Records in, valid/ready handshake
   * - ``ri_data``
     - in
     - 128
     - ``clk``
     - Syntax record (format below)
   * - ``ri_ctu``
     - in
     - 9
     - ``clk``
     - CTU address of the record, 0 to 509
   * - ``ri_pic``
     - in
     - 4
     - ``clk``
     - Picture number. The entropy decoder steps it by one, or by two after a picture lost
       whole, and any other step is forbidden. After a core reset any number may start.
   * - ``ri_sos``, ``ri_indep``, ``ri_err``
     - in
     - 1
     - ``clk``
     - Slice segment start, independent slice segment, error
   * - ``ro_valid``, ``ro_ready``
     - out, in
     - 1
     - ``clk``
     - Records out, valid/ready handshake
   * - ``ro_data``
     - out
     - 128
     - ``clk``
     - Syntax record
   * - ``ro_ctu``, ``ro_area``
     - out
     - 9, 6
     - ``clk``
     - CTU address and area (z-order) of the record
   * - ``ro_sop``, ``ro_conceal``
     - out
     - 1
     - ``clk``
     - First record of a picture, concealed record
   * - ``cr_araddr``, ``cr_arlen``, ``cr_arvalid``, ``cr_arready``
     - out, out, out, in
     - 32, 8, 1, 1
     - ``clk``
     - AXI4 read address (``cr_arlen`` is always 15)
   * - ``cr_rdata``, ``cr_rresp``, ``cr_rlast``, ``cr_rvalid``, ``cr_rready``
     - in, in, in, in, out
     - 128, 2, 1, 1, 1
     - ``clk``
     - AXI4 read data
   * - ``mw_awaddr``, ``mw_awlen``, ``mw_awvalid``, ``mw_awready``
     - out, out, out, in
     - 32, 8, 1, 1
     - ``clk``
     - AXI4 write address (``mw_awlen`` is always 15)
   * - ``mw_wdata``, ``mw_wlast``, ``mw_wvalid``, ``mw_wready``
     - out, out, out, in
     - 128, 1, 1, 1
     - ``clk``
     - AXI4 write data, all bytes written
   * - ``mw_bresp``, ``mw_bvalid``, ``mw_bready``
     - in, in, out
     - 2, 1, 1
     - ``clk``
     - AXI4 write response
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - Register ring, from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - Register ring, to the next node
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - Core clock and its asynchronous reset, active low
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     - Ring clock and its asynchronous reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - Test mode (reset bypass) and scan enable (also the clock gates' test enable)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - Scan chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``

The AXI4 ports use one ID and INCR bursts of the full bus width, without write strobes, so the
ID, size, burst, cache, protection and strobe signals are left out. ``rst_n`` is the ARESETn of
both ports.

Record format
-------------

Motion vectors are in quarter samples, two's complement. The block passes a stored record
unchanged and reads only its motion fields. A concealed record is built as
:doc:`specification` describes.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``mv_l0_x``
   * - 31:16
     - ``mv_l0_y``
   * - 47:32
     - ``mv_l1_x``
   * - 63:48
     - ``mv_l1_y``
   * - 67:64
     - ``ref_idx_l0``
   * - 71:68
     - ``ref_idx_l1``
   * - 72
     - ``pred_l0``
   * - 73
     - ``pred_l1``
   * - 74
     - ``intra``
   * - 75
     - ``skip``
   * - 76
     - ``residual``
   * - 127:77
     - payload, not read by the block

Motion entry format
-------------------

One 128-bit entry holds the motion of a 16x16 region. The co-located picture is read in this
format, and the motion writer writes it. A CTU's 16 entries lie in region order at
``BASE + 256 ctu + 16 region``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 74:0
     - As bits 74:0 of the record
   * - 75
     - ``available``: the region was decoded or concealed
   * - 76
     - ``concealed``: the region's records were concealed
   * - 127:77
     - Zero when written. Not read.

Register ring
-------------

The ring is byte-wide with a valid and no ready. Every node forwards every byte with one
``ring_clk`` of delay, so ``ring_out_valid`` and ``ring_out_data`` are ``ring_in_valid`` and
``ring_in_data`` one clock later, except for the read data that this node puts into a frame.

A frame is 12 consecutive bytes with ``ring_in_valid`` high. A clock with ``ring_in_valid`` low
ends a frame, and a frame that was cut short is forwarded but not performed. A new frame may
follow in the next clock.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Node identifier. This node answers to 0x5B (parameter ``RING_NODE_ID``).
   * - 1
     - Command: 0x01 write, 0x02 read. Any other value performs nothing.
   * - 2, 3
     - Register address, high byte first
   * - 4 to 7
     - Write data, most significant byte first. Forwarded unchanged.
   * - 8 to 11
     - Read data, most significant byte first. For a read to this node, the node replaces these
       bytes with the register's value, and the bytes of a cut read that pass are replaced as in
       a whole frame. Otherwise they are forwarded unchanged.

The table below gives the timing of an access, with ``E`` the ``ring_clk`` edge that samples
byte 0, so that byte ``k`` is sampled at ``E + k``.

.. list-table::
   :header-rows: 1

   * - Step
     - Timing
   * - Read request
     - Raised at ``E + 3``. The register is sampled at the third rising ``clk`` edge after the
       request changes, 17 to 25 ns at 120 MHz.
   * - Read data
     - The register's value if the acknowledge is seen at ``E + 8``, otherwise 0xFFFFFFFF. The
       choice holds for all four bytes.
   * - Write
     - The request rises at ``E + 7``. The write is performed only when byte 11 arrives with the
       acknowledge seen, and takes effect 2 to 3 ``clk`` periods after ``E + 11``. A frame cut
       short never writes.
   * - Next access
     - Frames may follow back to back, and the next frame's byte 3 at ``E + 15`` finds the
       crossing free with ``clk`` at 100 MHz or more.

A read whose value has not crossed back by byte 8 (because the core is in reset) returns
0xFFFFFFFF. A request that is already raised at the first rising ``clk`` edge after ``rst_n``
rises is never served, so a write that meets a core reset is lost.

Registers
---------

Registers are 32 bits wide and addressed by word. Unused bits read 0, and a read of an unused
address returns 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x51B00001
     - Block identifier
   * - 0x0001
     - ``STATUS``
     - RO
     - 0x00001000
     - [3:0] number of the last drained picture, [4] a picture has drained since reset,
       [8] bank 0 valid, [9] bank 1 valid (cleared when the bank is released), [12] writer in
       discard mode (while a complete picture's records are dropped, the mode in which it ended)
   * - 0x0010
     - ``ERROR_RECORDS``
     - RO
     - 0
     - Records taken as errors
   * - 0x0011
     - ``DISCARDED_RECORDS``
     - RO
     - 0
     - Records accepted and not stored
   * - 0x0012
     - ``CONCEALED_REGIONS``
     - RO
     - 0
     - Regions sent concealed, counted as each region's first record leaves ``ro_``
   * - 0x0013
     - ``READ_ERRORS``
     - RO
     - 0
     - ``cr_`` beats with a response other than OKAY
   * - 0x0014
     - ``WRITE_ERRORS``
     - RO
     - 0
     - ``mw_`` responses other than OKAY
   * - 0x0015
     - ``PICTURES``
     - RO
     - 0
     - Pictures whose last record has left ``ro_``
   * - 0x0100 + 0x100 b
     - ``BANK_PICTURE``
     - RW
     - 0
     - Bank ``b`` (0 or 1): [3:0] picture number, [8] valid
   * - 0x0101 + 0x100 b
     - ``BANK_COLOC_BASE``
     - RW
     - 0
     - Byte address of the co-located motion, bits 7:0 ignored and read 0
   * - 0x0102 + 0x100 b
     - ``BANK_MOTION_BASE``
     - RW
     - 0
     - Byte address for the motion write-back, bits 7:0 ignored and read 0
   * - 0x0140 + 0x100 b + 16 L + i
     - ``BANK_FACTOR``
     - RW
     - 0
     - [12:0] signed scaling factor of list ``L`` (0 or 1), reference index ``i`` (0 to 15)

Counters are 32 bits, wrap, and are cleared only by ``rst_n``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Writer and reader on the record buffer in one clock
     - The reader is served. The writer's word waits in its hold register and is written in the
       next clock in which the reader does not use the port. Both keep one record a clock.
   * - Writer and reader on VB in one clock
     - The reader is served. The writer's validity word waits, and its CTU is committed when the
       word is written.
   * - The reader waits for the CTU that the writer commits
     - The reader takes the validity word from the commit in the same clock, without a VB read.
   * - Ring write to a bank that a unit is using
     - The write takes effect when it crosses. Which regions of a picture in flight use the old
       or the new value is free. You must rewrite a bank only when it is released.
   * - Ring write of ``BANK_PICTURE`` in the clock of a release of that bank
     - The write takes effect, unless its number is passed (Specification, Configuration banks):
       a write of a passed number, in that clock or any other, leaves the bank released.
   * - Ring write of ``BANK_PICTURE`` that makes both banks valid with one number
     - Bank 0 is used from then on. Which rows and regions of a picture in flight use bank 1's
       values is free.
   * - Counter read while the counter counts
     - The read returns the value at the ``clk`` edge at which it is sampled. An increment in
       that clock is seen by the next read. No increment is lost.
   * - Commit near a picture start
     - A record with a new picture number first commits the rest of the old picture, so the old
       picture's last CTUs are committed before the new picture's first. The writer holds
       ``ri_ready`` low while it does so.
   * - Ring frame in the first cycle after ``ring_rst_n`` is released
     - A frame whose byte 0 arrives at the third rising ``ring_clk`` edge after the release is
       performed. One whose byte 0 arrives at the second edge is not performed or forwarded in
       full.
   * - Ring access while ``rst_n`` is asserted
     - A write is lost. A read returns 0xFFFFFFFF.
   * - ``ring_rst_n`` during an access
     - The access is performed with its whole payload or not at all.
