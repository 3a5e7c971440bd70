Alness-SIB specification
========================

Alness-SIB is the syntax buffer of the broadcast HEVC decoder. It sits between entropy decoding
and reconstruction and holds one 128-bit syntax record for each 8x8 area of up to 16 CTUs. When a
lost packet takes away part of a picture, the block replaces the records of every 16x16 region
that was lost with a skip record built from the co-located picture's motion, so reconstruction
receives an unbroken stream of records in CTU order, one a clock. The block also writes the
motion of every 16x16 region of the picture back to memory, where it becomes the co-located
motion of later pictures.

The block is one flat level, ``alness_sib``, implemented in IHP SG13G2. The base stepping runs
``clk`` at 120 MHz. A timing ECO on the routed base raises it to 124.4 MHz. The ports, the
register ring and the memory formats are given in :doc:`interface`, and the floorplan and clocking
in :doc:`floorplan`.

Picture geometry
----------------

The picture grid is the CTU-aligned 1080p grid of 64x64 CTUs, 30 columns by 17 rows. CTU
addresses run from 0 to 509 in raster order, and the CTU in column ``x`` and row ``y`` has address
``30 y + x``. Tiles are not supported, so CTU order is raster order.

Every CTU carries exactly 64 records, one for each 8x8 area in z-order, including areas that lie
outside the visible picture. Area ``a`` (0 to 63) belongs to 16x16 region ``a >> 2``, so each
region is four consecutive records and a CTU holds 16 regions, also in z-order.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Memories
   * - Writer
     - ``sib_writer``
     - Takes records from ``ri_``, discards from an error to the next independent slice
       segment, writes records and validity words, commits CTUs in order
     - RB write, VB write
   * - Record buffer
     - ``sib_record_buffer``
     - 16 CTU slots of 64 records. Slot is the CTU address modulo 16. One 256-bit word holds
       areas ``2k`` (bits 127:0) and ``2k+1`` (bits 255:128), at address ``32 slot + k``
     - RB, four 512x64 side by side
   * - Validity bitmap
     - ``sib_validity``
     - One 16-bit word per CTU for two pictures. Bit ``r`` is set when region ``r`` was stored.
       Macro ``{picture parity, ctu[8]}``, address ``ctu[7:0]``. The parity toggles at every
       picture that the writer starts, so it is not a bit of ``ri_pic``
     - VB, four 256x16
   * - Fetch
     - ``sib_fetch``
     - Reads the co-located motion over ``cr_`` one CTU row ahead, in 16-beat bursts, into the
       row buffer that the concealment unit is not using
     - CB, two row buffers of two 512x64 each
   * - Concealment
     - ``sib_conceal``, ``sib_scale_lane``
     - Scales the co-located entry of every region once and builds the skip record
     - none
   * - Reader
     - ``sib_reader``
     - Walks areas in CTU order, takes each from the stored or the concealed stream, drives
       ``ro_``, hands each region's motion to the motion writer
     - RB read, VB read
   * - Motion writer
     - ``sib_motion_writer``
     - Stages one motion entry per region and drains one 16-beat burst per CTU over ``mw_``
     - MS, two 512x64 side by side, 512 entries
   * - Ring node
     - ``sib_ring_node``
     - Register ring protocol, the two configuration banks, counter reads, and the crossings
       to ``clk``
     - none

Only the wrappers ``sib_sram_512x64``, ``sib_sram_256x16``, ``sib_clock_gate``, ``sib_sync`` and
``sib_reset_sync`` instantiate kit cells and macros.

Writer
------

The writer follows the stream with three pieces of state: the current picture number, the next
CTU to commit (``commit_ctu``, 0 to 510) with the count of its areas already stored, and a mode,
which is either storing or discarding. After ``rst_n`` the writer has no current picture and
discards.

An *independent start* is a record with ``ri_sos`` = 1, ``ri_indep`` = 1 and ``ri_err`` = 0. An
*error* is a record with ``ri_err`` = 1 or with ``ri_ctu`` above 509.

Each record that the writer accepts is handled by the first rule below that applies.

#. **No current picture** (after reset). An independent start for CTU ``c`` of picture ``p``
   starts picture ``p``. CTUs 0 to ``c - 1`` are committed as skipped, and the record is stored.
   Any other record is discarded.
#. **New picture number.** A record whose ``ri_pic`` differs from the current picture ends the
   current picture. The CTU in progress, if it has stored areas, is committed with the regions
   that are complete, and every later CTU of the picture is committed as skipped. The writer then
   starts picture ``ri_pic`` with ``commit_ctu`` = 0 in discard mode, and handles the record again
   under the rules below.
#. **Error.** In store mode, the CTU in progress is committed at once with the validity bits of
   the regions whose four records were all stored before the error. An error in area 0 commits
   the CTU with validity word 0. The writer enters discard mode.
#. **Discard mode.** An independent start for CTU ``c`` resynchronizes the writer:

   - ``c`` > ``commit_ctu``: CTUs ``commit_ctu`` to ``c - 1`` are committed as skipped, and the
     record is stored as area 0 of CTU ``c`` in store mode.
   - ``c`` = ``commit_ctu``: the record is stored in store mode.
   - ``c`` < ``commit_ctu``: the slice restarts at a CTU that is already committed. The writer
     enters store mode and drops records until the stream reaches ``commit_ctu``.

   Any other record is discarded.
#. **Store mode.** Let ``cur`` be ``commit_ctu``.

   - ``ri_ctu`` = ``cur``: the record is stored as the next area of ``cur``. After the 64th area
     the CTU is committed with validity word 0xFFFF.
   - ``ri_ctu`` < ``cur`` and no area of ``cur`` is stored yet: the record is dropped, because
     its CTU is already committed.
   - ``ri_ctu`` > ``cur`` and the record is an independent start: the CTU in progress is
     committed with its complete regions, and the record resynchronizes the writer as in
     discard mode.
   - Otherwise the record is out of sequence and is handled as an error.

Records of a picture whose 510 CTUs are all committed are dropped. Every record that is not
stored is counted in ``DISCARDED_RECORDS``, and every error in ``ERROR_RECORDS``.

A CTU is committed when its records and its validity word are written. The writer commits CTUs
strictly in order, and a skipped CTU (validity word 0) is committed by writing its validity word
only. Skipped CTUs are committed at one a clock, and ``ri_ready`` falls within two clocks when a run
of them starts and stays low until it is committed, because two records may already be queued
behind the input register.

A slot is held from the commit of a CTU with a nonzero validity word until the reader's last
record buffer read of that CTU. The writer starts filling slot ``s`` only while it is not held.
A CTU cut short before its first region was complete commits validity word 0 and does not hold
its slot, because the reader never reads it. The writer
never runs more than one picture ahead of the reader, so it starts a new picture only after the
reader has finished the picture before the writer's current one. In both cases ``ri_ready``
is low until the condition clears. The record buffer port is shared, with the reader first. A
one-word hold register on the writer's side keeps both at one record a clock.

Reader
------

The reader outputs the pictures in the order in which the writer started them, each as CTUs 0
to 509 and each CTU as areas 0 to 63. The first record of a picture has ``ro_sop`` = 1.

The reader starts CTU ``c`` only when ``c`` is committed. It starts a CTU row only when that row's
co-located entries are complete in a row buffer. When it is waiting for a CTU, it takes the
validity word straight from the writer's commit, and otherwise it reads VB, with priority over
the writer's VB writes.

For each area, the merge takes the stored record when the region's validity bit is set, with
``ro_conceal`` = 0, and the concealed record otherwise, with ``ro_conceal`` = 1. This choice,
made against the committed CTU and the validity bits already read, is a one-cycle loop. Stored
records leave unchanged. After the last area of a CTU with stored records, the slot is released
to the writer.

For the first area of each region, the reader hands the region's motion to the motion writer.
The motion entry holds bits 74:0 of the record that was sent for that area, with ``available``
set and ``concealed`` equal to ``ro_conceal`` (see :doc:`interface`).

Concealment
-----------

The concealment unit does not wait for validity. It walks the regions of the reader's pictures
in order, reads each region's co-located entry from the row buffer, scales it, and holds the
results of the region being merged and of up to two regions ahead. It releases a row's results
only once the whole row is in the buffer. At the end of a picture it runs on into the next
picture that the fetch has chosen, and drops and recomputes those results if the writer starts
another picture number. The merge takes one result per region, whether
the region is stored or concealed, so each region is scaled exactly once.

A co-located entry is *usable* when ``available`` = 1, ``intra`` = 0, at least one of
``pred_l0`` and ``pred_l1`` is set, and the beat that carried it had ``cr_rresp`` = OKAY. For a
usable entry the skip record carries, for each list ``L`` whose ``pred_L`` is set, the entry's
``ref_idx_L`` and both components of ``mv_L`` scaled by the factor ``FACTOR[L][ref_idx_L]`` of the
region's picture. A list whose flag is clear gets zero motion, reference index 0 and a clear flag.
For an entry that is not usable, the skip record has ``pred_l0`` = 1, all motion zero, all
reference indices 0, and ``pred_l1`` = 0. In every skip record ``intra`` = 0, ``skip`` = 1,
``residual`` = 0 and the payload is zero. All four areas of a region carry the same record.

Each component is scaled with HEVC temporal motion rounding:

.. math::

   p = f \cdot v, \qquad
   v' = \mathrm{clip}_{-32768}^{32767}\left(\mathrm{sign}(p)\,\left\lfloor \frac{|p| + 127}{256}
   \right\rfloor\right)

where ``f`` is the 13-bit signed factor (-4096 to 4095) and ``v`` the 16-bit signed component.
For example ``f`` = 256 leaves ``v`` unchanged, ``f`` = 128 and ``v`` = -3 give -1, and ``f`` =
4095 and ``v`` = 32767 clip to 32767.

``LANES`` (4, or 2) sets the number of multipliers. A region's four components take ``4 / LANES``
clocks, so either setting keeps one concealed record a clock, because the merge needs a new
region only every four clocks.

Fetch
-----

For picture ``p`` and CTU row ``y``, the fetch issues 30 read bursts of 16 beats, one per CTU in
column order, at ``COLOC_BASE + 256 (30 y + x)``. Beat ``k`` of CTU column ``x`` is the entry of
region ``k`` and is written to row buffer entry ``16 x + k``. The fetch works on one row at a time
with up to four bursts outstanding. ``cr_rready`` is low for one clock, at the second rising edge
after the edge that takes a burst's last beat, to free the row buffer port. A beat whose
``cr_rresp`` is not OKAY is stored with ``available`` cleared, so its entry is not usable, and
counts in ``READ_ERRORS``.

Row buffers alternate. The fetch fills one while the concealment unit reads the other, and it
starts a row as soon as the concealment unit has finished the row that used that buffer before.
So the fetch runs one row ahead. During a picture's last row it loads row 0 of the next picture,
whose number it takes, when it issues that row's first burst, from the other configuration bank
(the valid bank whose picture number is not the current one). If the next picture that the
writer starts has another number, the fetch issues the rest of the guessed row, then fetches
row 0 again for the right picture.

After ``rst_n`` the fetch waits for the writer's first picture.

With a fabric that accepts four outstanding bursts, returns each first beat within 200 clocks and
leaves one idle clock between beats, each burst holds one of the four places for about 232 clocks
(200 to its first beat, 32 for its beats). A row's 30 bursts then go in eight rounds, and its last
beat arrives about 7 x 232 + 200 + 64 = 1,888 clocks after its first address, under 1,900 clocks
against the 1,920 in which the reader sends a row at full rate. This is a requirement on the fabric,
stated in :doc:`integration`.

Motion writer
-------------

The motion writer stages each region's entry in MS, a circular buffer of 512 entries (32 CTUs).
When a CTU's 16 entries are staged it issues one write burst of 16 beats to
``MOTION_BASE + 256 ctu`` from the bank of that entry's picture. ``cr_`` and ``mw_`` use ID 0,
INCR bursts of 16 bytes a beat, and addresses aligned to 256 bytes. Up to four write bursts are
outstanding. A response other than OKAY counts in ``WRITE_ERRORS``. When MS is full the reader
stalls.

A picture is *drained* when its last record has left ``ro_`` and the responses of all its motion
bursts have returned. ``STATUS`` then reports its number.

Configuration banks
-------------------

The configuration lives in the ``clk`` domain, in two banks reset by ``rst_n``. Each bank holds a
picture number with a valid bit, ``COLOC_BASE``, ``MOTION_BASE`` and the factor table of 2 lists
by 16 references. Every unit uses the valid bank whose picture number equals the picture that it
works on: the fetch the picture it fetches for, the concealment unit each region's picture, the
reader its picture, and the motion writer each entry's picture. If both banks are valid with the
same number, bank 0 is used. A unit that finds no bank for its picture waits.

The block releases a bank (clears its valid bit) when the bank's picture drains, and in any
clock in which the bank's number is *passed*. A picture start passes over every number between
the previous picture's and its own, and such a number stays passed until the writer starts it or
one of the two numbers before it. A ring write of ``BANK_PICTURE`` with a passed number leaves the bank
released, whenever it comes; any other ``BANK_PICTURE`` write in the same clock as a release
takes effect. So a picture lost whole leaves no stale bank for a later picture with the same
number, while the banks of the pictures in flight and of the next two numbers are kept.

You commit picture ``p + 1``'s bank before picture ``p``'s last CTU row starts, and rewrite a
bank only when ``STATUS`` shows it released. A bank that reads released just after its
``BANK_PICTURE`` write was written for a picture lost whole: write it for the next number.

Latency and throughput
----------------------

A record's *turn* starts in the clock after the previous record left ``ro_``, 3 clocks after ``ri_``
takes the record that completes, cuts short or skips its CTU (one clock later for each CTU that the
same record commits before it), or in the clock after the last beat of its CTU row's co-located
entries arrived, whichever is latest, with ``ro_ready`` high. A concealed record leaves within 8
clocks of its turn. When the reader waits for a CTU, the writer has committed it by then. Because
the concealed result of its region is already waiting, the record leaves 2 clocks after the commit
(merge select, then the ``ro_`` register), and 3 clocks after a row's last beat. The fabric
requirement in :doc:`integration` keeps the row ahead of the reader, so the last case arises only at
the first picture after a reset and when a next-picture guess was wrong.

With ``ro_ready`` high and the input ahead of the output, the block sends one record a clock,
stored or concealed. The bench measures ``stored_rate_pct`` and ``concealed_rate_pct`` over the
longest stretches of stored and of concealed records, and ``conceal_latency_clocks``, the worst
latency from a concealed record's turn.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Registers
   * - ``clk``
     - 8.333 ns (120 MHz), 8.039 ns (124.4 MHz) after the ECO
     - 40 ns
     - all but the ring side of the ring node
   * - ``ring_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - 40 ns
     - ring side of the ring node

The mode ``func`` has ``test_mode`` = 0 and ``scan_en`` = 0, and ``shift`` has both at 1. Clock
gates (``sib_clock_gate``) cover the scaling lanes, the fetch data path, the motion drain and the
configuration banks, with ``scan_en`` as their test enable. Every flop is rising-edge and full
scan. Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, seven on ``clk`` and one on
``ring_clk``. No chain crosses a domain or ends on a synchronizer's first stage.

Resets
------

Each domain has its own reset pin, asserted asynchronously and released through
``sib_reset_sync`` (two flops). In test mode the pin drives the flops directly.

``rst_n`` resets every ``clk`` register: the writer (which leaves reset with no picture, in
discard mode), the reader, fetch, concealment and motion writer, both configuration banks and
the counters. It is also the ARESETn of ``cr_`` and ``mw_``, so the fabric side of both ports
resets with the core and no burst is left half done. While the synchronized reset is asserted,
``ri_ready``, ``ro_valid``, ``cr_arvalid``, ``cr_rready``, ``mw_awvalid``, ``mw_wvalid`` and
``mw_bready`` are low. The ports accept their first transfer at the third rising ``clk`` edge
after ``rst_n`` rises. After a core reset you rewrite the banks. A reset of the core alone leaves
the ring running, and a ring access that reaches the core while it is in reset is lost (a read
returns 0xFFFFFFFF).

``ring_rst_n`` resets the whole register ring. It resets only the ring side of the node, so the
picture in flight and its configuration are untouched. The payload of the crossing is held in
flops without reset that change only while request and acknowledge are both low, and after a
ring reset the node starts no request until acknowledge is low, so a reset during an access
cannot write a wrong register. The node takes the first byte of a frame at the third rising
``ring_clk`` edge after ``ring_rst_n`` rises. A byte at the second edge is neither taken nor
forwarded.

Decisions from the model check
------------------------------

The writer and reader ordering rules were model-checked before their RTL, with the models that
``make model`` runs (see :doc:`verification`). The rules above settle the cases that the plan
left open:

- An error commits the CTU in progress at once with its complete regions, so a CTU cut short
  never blocks the commit order.
- A slice that restarts at a committed CTU is dropped up to the commit point, so commits stay in
  order and no slot in use is overwritten.
- After a core reset the writer discards until an independent start, and the reader starts at
  CTU 0 of that picture with the earlier CTUs skipped.
- The concealment unit takes each region's factors from the bank of that region's picture, not
  the reader's, so the first regions of a picture are not scaled with the previous picture's
  factors.
- The validity bitmap's picture half toggles at each picture start. Taken from ``ri_pic``, a
  jump by two lets the writer overwrite words that the reader has not read.
- A slot is held from the commit of a CTU with stored regions. Held from the first stored record,
  a CTU cut short in its first region holds its slot for ever and deadlocks the writer.
- The fetch chooses the next picture when it issues that picture's first burst, and the block
  releases banks whose picture drained or whose number is passed, whenever the bank was written.
  Otherwise a jump by two stalls the fetch on a bank that was cleared, or a bank written late for
  a picture lost whole stays valid: a later picture with the same number uses it, and two such
  banks leave no bank for the pictures that follow.
- The reader has priority on VB and takes a waiting CTU's validity word from the commit. Without
  the bypass a concealed record leaves 5 clocks after the commit, and with the writer first on
  VB 3 clocks after it.

RTL freeze
----------

The RTL is frozen at commit ``612952b``, the last commit that changed ``rtl/``. Its one change
since release 1.1 (RTL of ``0a6c75d``) is the release of banks with a passed number, which a
failing test asked for. Layout runs have asked for no RTL change: each miss they found was in the
floorplan, the clock tree or the repair after routing. An RTL change needs a reason from a report,
a review or a failing test, and the timing ECO to 124.4 MHz changes no RTL.
