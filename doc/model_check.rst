Reference model and model check
===============================

The writer and reader ordering rules of :doc:`specification` were checked with two Murphi models
before their RTL was written, and the record stream that the block must produce is computed by a
reference model in Python. This page says what each of them checks, what it leaves out, and what
the checks decided.

Reference model
---------------

``model/sib_model.py`` takes an input record stream, the ring register writes and the co-located
memory, and returns the output record stream (``ro_data``, ``ro_ctu``, ``ro_area``, ``ro_sop``,
``ro_conceal``), the motion write beats with their addresses, and the counts of
``ERROR_RECORDS``, ``DISCARDED_RECORDS``, ``CONCEALED_REGIONS`` and ``PICTURES``. It applies the
writer rules in the order of the specification, the reader order, the concealment with the bank
of each region's picture and the HEVC scaling, and the motion entries. It is untimed, so it
assumes that every ring write comes before the first record and that every picture has a bank.

Run ``python3 model/sib_model.py --self-test`` for the hand-computed cases (scaling rounding and
clipping, a CTU cut short by an error, a slice that restarts behind the commit point, the three
kinds of concealed record). ``python3 model/make_vectors.py`` writes the reference vectors that
the testbench replays with ``+test=model``. Their format and the losses that they contain are
listed in ``tests/cases/README.rst``.

Where the writer rules leave a choice, the model takes the following reading. The testbench should
take the same one, or the specification should state another.

- A record with ``ri_ctu`` above 509 is an error even with ``ri_sos`` = ``ri_indep`` = 1, so it is
  never an independent start.
- An error record with a new ``ri_pic`` first ends the current picture (rule 2) and is then
  discarded as an error in the new picture.
- An out-of-sequence record counts in ``ERROR_RECORDS``, and so does an error record that arrives
  while there is no current picture.
- An error in store mode with no area of ``commit_ctu`` stored, for example while a slice that
  restarted behind the commit point is still being dropped, commits ``commit_ctu`` as skipped,
  as rule 3 says for an error in area 0. That CTU is then lost even if its records follow.
- A record for ``commit_ctu`` in store mode is stored as its next area whatever its ``ri_sos`` and
  ``ri_indep`` flags are.

Unit message model
------------------

``model/murphi/sib_messages.m`` holds the writer with every rule of the specification, fed with
records of any CTU address and flags whose picture number stays or steps on. It also holds the
record buffer slots, the validity bitmap with its two picture halves, the reader, the concealment
unit with its two results ahead of the merge, the fetch with its two row buffers and its
next-picture prediction, the two configuration banks and the ring node's marks of passed numbers.
A host follows the programming sequence of :doc:`integration`. It writes the number that it
expects next into a bank that ``STATUS`` shows released, reads ``BANK_PICTURE`` back, and goes on
to the following number. A bank that reads released after its write therefore takes the following
number at the next write. The write can land at any point, also after the writer has passed its
number, for example after a picture lost whole. A record that ends the writer's picture waits
until the host has written that picture's bank. Each step of a unit is one atomic rule, and a
message that its receiver does not expect in its state is an error. The model checks that:

- each CTU is committed once and in order, and the reader sends it once, in order, with the
  validity word that the writer committed,
- a stored region is read from a slot that still holds that CTU's records,
- the concealment results arrive in the reader's order, each from a row buffer that holds its
  picture and row, and with a bank held for that picture,
- the fetch and the concealment never use a bank written for an earlier picture with the same
  number,
- a ``BANK_PICTURE`` write for a picture in flight or still to come is never left released,
- the writer never runs two pictures ahead of the reader,
- no state is reached in which no unit can move (deadlock).

It runs at two sizes. The first has 2 slots, CTUs in 2 rows of 2, 2 regions of 2 areas per CTU
and 4 picture numbers that step by one, with a host that may write the bank of the picture after
next. The second lets ``ri_pic`` jump by two and cuts the picture to 1 slot and 1 column of 2 CTUs,
because the first size with jumps had explored 31 million states without finishing when the
5-minute limit ended it. With 4 numbers, a host more than one picture behind the writer would
write numbers of the next lap, which is why a picture cannot end before its bank is written.

The model leaves out the AXI4 ports (a row buffer fill is one step), the motion writer and MS (a
picture is drained when its last region has been sent), record payloads, counters, resets and the
ring crossing (a bank write is one step). A run of skipped CTUs and the end of a picture are
committed in one step, which the reader observes through the commit bypass of each CTU. The ring
node takes a picture start one step after the writer, because ``picture_changed`` follows the
start by a clock, and other units and the host can take any number of steps in between.

Reader pipeline model
---------------------

``model/murphi/sib_reader_pipe.m`` is the reader clock by clock. One rule is one ``clk`` edge, with
``ro_ready`` and the writer's action for that clock chosen freely. It holds the tables and
registers of the reader: the validity words of the merge CTU and of the next one, the VB read in
flight, the RB prefetch pointer and read in flight, a stored record FIFO of two regions, the
concealment results, the merge register and the ``ro_`` register, and on the writer's side the
one-word hold register, the slots and the VB write. The only stalls and bypasses are those of the
specification: the reader first on VB and RB, the commit bypass, the one-cycle merge select against
the validity already read, and the hold register. RB and VB reads take two clocks to the capture
register. The model checks that:

- every record leaves once and in order, from the right stream, with its own CTU's data,
- a concealed record leaves 2 clocks after its turn, for every turn with ``ro_ready`` high,
- the hold register never has to take a second word, and no record is read before it is written,
- the pipeline never stops with nothing able to move.

It has 2 regions of 2 areas per CTU (one RB word per region), 2 slots and CTU numbers modulo 4,
with the writer at most 2 CTUs ahead of the record that leaves next. It runs with one region
scaled a clock (``LANES`` = 4) and with one every two clocks, which is the rate of ``LANES`` = 2
for four areas a region. It leaves out picture changes and row fetches (the first row is taken as
fetched and two regions as scaled at the start), and its writer presents the first word of a CTU
only after the previous CTU has committed.

Results
-------

``make model`` runs ``model/run_models.sh``, which builds each model with rumur, compiles it with
``cc -O2 -mcx16`` and runs it with 2 threads and a limit of 5 minutes. A run that does not finish,
a cover that no passing run reaches, or a rejected design that does not fail, fails the script.
It is not part of CI. A run of the script with the bank release rule of the RTL gave:

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Verdict
   * - Unit messages
     - 5,609,297
     - 82 s
     - No error
   * - Unit messages, picture number jumps
     - 4,453,621
     - 49 s
     - No error
   * - Reader pipeline, one region a clock
     - 469,000
     - 12 s
     - No error
   * - Reader pipeline, one region every two clocks
     - 486,684
     - 13 s
     - No error
   * - Reader pipeline, commit with the last word in the hold register
     - 468,856
     - 12 s
     - No error

Every rejected design in the table below failed with its expected counterexample in the same
run, and the whole script took 5 minutes 18 seconds. States and times at an error vary from run
to run with the 2 threads; those of passing runs do not.

Decisions
---------

Each rejected alternative below is kept in the model behind a constant, and the script runs it
to show its counterexample.

.. list-table::
   :header-rows: 1

   * - Decision
     - Counterexample of the alternative
   * - The picture half of VB is a bit that toggles with each picture that the writer starts, not
       bit 0 of ``ri_pic``
     - With ``ri_pic`` jumping by two, both pictures use one half. The writer commits the next
       picture's skipped CTUs over words that the reader has not read, and the reader sends the
       wrong validity.
   * - A slot is held from the commit of a CTU with a nonzero validity word until the reader has
       sent that CTU, and a CTU committed with word 0 holds no slot
     - If the slot were held from the first record stored, a CTU cut short before its first
       region is complete commits word 0 with records in its slot. The reader releases only slots
       of CTUs with stored regions, so the writer waits for that slot for ever (deadlock).
   * - The fetch chooses the next picture when it issues that picture's first burst: the writer's
       next picture if the writer has started it, otherwise the valid bank whose number is not
       the current one
     - If it chose at the end of the previous row, it could take the number of a bank that is
       then cleared, because the writer jumped past that number. It waits for that bank for ever
       and the concealment unit waits for the row (deadlock).
   * - The block releases a bank when its picture drains
     - A drained bank stays valid. The host, which writes only a bank that ``STATUS`` shows
       released, never writes it again, and once both banks are kept the next picture waits for
       a bank for ever (deadlock).
   * - The block releases a valid bank whose number is passed, and a ``BANK_PICTURE`` write of a
       passed number leaves the bank released
     - If a passed number released no bank, a bank written for a picture that was lost stays
       valid, and a later picture with that number is fetched with it.
   * - A number stays passed, in any clock, until the writer starts it or one of the two numbers
       before it
     - If a start cleared the marks of its own number and the next one only
       (``MARK_KEPT_AHEAD`` = 1), a write for a number passed a lap earlier would be dropped
       while it is two numbers ahead. Picture 0 starts and the stream jumps to 2, marking 1.
       After picture 3 the host writes a bank for 1, which is then the picture after next
       because pictures 2 and 3 have drained while picture 0 waits to start. The write leaves
       the bank released, the host goes on to 2, and picture 1 would wait for a bank for ever
       (1,487,278 states, 13 s).

       If the release came only in the clock of the picture change, and only for a bank valid in
       that clock, with a write in that clock taking effect, a write that lands after the start
       leaves its bank valid. Picture 0 starts and the stream jumps to 2, losing 1 whole. The
       host's write of bank 1 for 1 lands after the start of 2. Pictures 2 and 3 follow, the
       stream jumps from 3 to 1, and picture 1 is fetched with the bank of the lost picture. With
       the check of the bank's picture off (``CHECK_BANK_OWNER``), the stream jumps from 0 to 2
       and from 2 to 0, the writes for 1 and 3 both land after the starts that passed them, and
       picture 0 finds no bank (deadlock).
   * - The reader is first on VB
     - With the writer first, a run of skipped CTUs committed one a clock holds off the read of
       the next CTU's validity word, and a concealed record leaves 3 clocks after its turn.
   * - A reader that waits for a CTU takes its validity word from the commit
     - Reading the word back from VB, a concealed record leaves 5 clocks after its turn.
   * - The writer may commit a CTU in the clock in which its last word goes into the hold
       register
     - No counterexample. The hold register is written in the next clock, because the reader
       never reads RB in two clocks in a row, so the reader cannot read the word early.

The row buffer tag holds the picture number and row. When the concealment unit starts a picture
and finds row 0 of another picture in its row buffer, it asks the fetch to fetch again, and the
fetch drops both row buffers and starts at row 0 of that picture. The model checks this path with
a host that writes the bank of the picture after next.

The message model uses the rule of the RTL, modulo its 4 picture numbers where the RTL counts
modulo 16. At each start that ends a picture, the ring node marks every number strictly between
the previous and the new picture, clears the marks of the new number and the two after it, and
releases every valid bank whose number is passed over or marked. A ``BANK_PICTURE`` write of a
marked number leaves the bank released, and any other write to a released bank makes it valid. A
picture number steps by one or jumps by two, so a start passes over at most one number, and the
previous picture, the number passed over and the new picture stay distinct modulo 4. The model
also asserts that a start never passes over the bank of a picture in flight.

Counterexamples as bench cases
------------------------------

Each counterexample of a rejected design is a case of the top-level bench:

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Bench case
   * - VB half from ``ri_pic``
     - ``test=pictures`` (jumps by two, including 9 to 11 with a resync at CTU 3)
   * - Slot held from the first record
     - ``test=errors`` (CTU 80 cut after area 2, then more than 16 stored CTUs)
   * - Fetch choice at the end of the row
     - ``test=pictures`` (bank committed for 10, stream jumps from 9 to 11)
   * - Bank kept after its picture drains
     - ``test=pictures`` (five pictures through two banks, ``STATUS`` checked)
   * - Bank kept for a passed number
     - ``test=pictures`` (bank for 10 released when 11 starts)
   * - Bank written after the start that passed its number
     - ``test=pictures`` (picture 13 lost whole with its bank written after the start of 14 and
       13 again sixteen numbers later, and pictures 1 and 4 lost whole with late bank writes)
   * - No commit bypass, writer first on VB
     - ``test=skip`` (losses resolved while the reader is drained, latency at most 8)

The turn of a concealed record starts no earlier than the clock after its row's last beat, as
the specification states, because a row can only be fetched once the writer has started its
picture.
