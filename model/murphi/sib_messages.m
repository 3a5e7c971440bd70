-- Alness-SIB unit messages

const
  NSLOT: 2;
  COLS: 2;
  ROWS: 2;
  NCTU: 4;
  REGIONS: 2;
  REGION_AREAS: 2;
  AREAS: 4;
  FULL_WORD: 3;
  NPIC: 4;

  -- design choices that the runner flips to show their counterexamples
  PICTURE_JUMP: false;
  VB_PARITY_FROM_NUMBER: false;
  SLOT_HELD_FROM_FIRST_STORE: false;
  BANK_KEPT_AFTER_DRAIN: false;
  BANK_KEPT_AFTER_PASS: false;
  RELEASE_PASSED_AT_CHANGE_ONLY: false;
  FETCH_CHOOSES_AT_ROW_END: false;
  -- a start clears the marks of its own number and of this many numbers after it
  MARK_KEPT_AHEAD: 2;

  -- off to let a stale bank run on into the deadlock that it causes
  CHECK_BANK_OWNER: true;

type
  Ctu: 0..NCTU-1;
  CtuCount: 0..NCTU;
  Slot: 0..NSLOT-1;
  Area: 0..AREAS-1;
  AreaCount: 0..AREAS;
  Region: 0..REGIONS-1;
  Row: 0..ROWS-1;
  Pic: 0..NPIC-1;
  Bit: 0..1;
  Word: 0..FULL_WORD;
  PicCount: 0..2;
  ResultCount: 0..2;
  Kind: enum { PLAIN, START, FAULT };
  WriterMode: enum { W_READY, W_STORE, W_SKIP, W_END };
  ReaderMode: enum { R_IDLE, R_START, R_WAIT, R_SEND };
  ConcealMode: enum { C_WAITPIC, C_RUN };
  FetchMode: enum { F_WAITPIC, F_RUN, F_NEXT };
  BankState: enum { K_EMPTY, K_WAITING, K_INUSE, K_DONE };

  Tag: record
    seq: Bit;
    ctu: Ctu;
  end;

  Result: record
    seq: Bit;
    ctu: Ctu;
    region: Region;
  end;

  RowBuffer: record
    full: boolean;
    pic: Pic;
    row: Row;
  end;

  Bank: record
    state: BankState;
    pic: Pic;
  end;

var
  -- record held at ri_
  held_pic: Pic;
  held_ctu: Ctu;
  held_kind: Kind;

  -- writer
  w_has: boolean;
  w_pic: Pic;
  w_seq: Bit;
  w_commit: CtuCount;
  w_stored: AreaCount;
  w_discard: boolean;
  w_mode: WriterMode;
  w_target: Ctu;

  -- pictures started and not yet finished by the reader
  flight_count: PicCount;
  flight_pic: array [Bit] of Pic;

  -- ring node's marks of the numbers that the writer has passed
  passed: array [Pic] of boolean;
  change_pending: boolean;
  change_previous: Pic;

  -- host, with the distance of its next number from the writer's picture
  h_next: Pic;
  h_lead: -1..3;
  h_reading: boolean;
  h_bank: Bit;

  -- shared tables
  slot_busy: array [Slot] of boolean;
  slot_owner: array [Slot] of Tag;
  vb: array [Bit] of array [Ctu] of Word;
  buffer: array [Bit] of RowBuffer;
  bank: array [Bit] of Bank;

  -- reader
  r_mode: ReaderMode;
  r_seq: Bit;
  r_ctu: Ctu;
  r_region: Region;
  r_word: Word;

  -- concealment
  c_mode: ConcealMode;
  c_index: Bit;
  c_ctu: Ctu;
  c_region: Region;
  c_buffer: Bit;
  result_count: ResultCount;
  result: array [Bit] of Result;

  -- fetch
  f_mode: FetchMode;
  f_pic: Pic;
  f_row: Row;
  f_buffer: Bit;
  refetch_pending: boolean;
  refetch_pic: Pic;

  -- ghost copy of every commit not yet consumed by the reader
  g_committed: array [Bit] of array [Ctu] of boolean;
  g_word: array [Bit] of array [Ctu] of Word;

-- Functions

function RegionBit(word: Word; region: Region): Bit;
begin
  if region = 0 then
    return word % 2;
  endif;
  return word / 2;
end;

function CompleteMask(stored: AreaCount): Word;
var complete: 0..REGIONS;
begin
  complete := stored / REGION_AREAS;
  if complete = 0 then
    return 0;
  elsif complete = 1 then
    return 1;
  endif;
  return FULL_WORD;
end;

function VbParity(pic: Pic; seq: Bit): Bit;
begin
  if VB_PARITY_FROM_NUMBER then
    return pic % 2;
  endif;
  return seq;
end;

function InFlight(pic: Pic): boolean;
begin
  for i: Bit do
    if i < flight_count & flight_pic[i] = pic then
      return true;
    endif;
  endfor;
  return false;
end;

function BankValid(k: Bit): boolean;
begin
  return bank[k].state != K_EMPTY;
end;

-- bank 0 wins when both banks hold the number
function BankFor(pic: Pic): -1..1;
begin
  for k: Bit do
    if BankValid(k) & bank[k].pic = pic then
      return k;
    endif;
  endfor;
  return -1;
end;

function Committed(seq: Bit; ctu: Ctu): boolean;
begin
  if !w_has then
    return false;
  endif;
  if w_seq != seq then
    return true;
  endif;
  return w_commit > ctu;
end;

function ConcealPic(): Pic;
begin
  return flight_pic[c_index];
end;

function ConcealSeq(): Bit;
begin
  if c_index = 0 then
    return r_seq;
  endif;
  return 1 - r_seq;
end;

-- Writer

procedure DropHeld();
begin
  undefine held_pic;
  undefine held_ctu;
  undefine held_kind;
  w_mode := W_READY;
end;

procedure ClearSlotOwner(s: Slot);
begin
  undefine slot_owner[s];
end;

procedure Commit(word: Word);
var ctu: Ctu;
var s: Slot;
begin
  ctu := w_commit;
  s := ctu % NSLOT;
  assert !g_committed[w_seq][ctu] "CTU committed while its earlier commit is unread";
  g_committed[w_seq][ctu] := true;
  g_word[w_seq][ctu] := word;
  vb[VbParity(w_pic, w_seq)][ctu] := word;

  -- hold the slot from the commit of a CTU with valid regions
  if !SLOT_HELD_FROM_FIRST_STORE & word != 0 then
    assert !slot_busy[s] "slot held by two CTUs";
    slot_busy[s] := true;
  endif;
  if word = 0 & w_stored > 0 & !SLOT_HELD_FROM_FIRST_STORE then
    ClearSlotOwner(s);
  endif;

  -- pass the word to a reader that waits for this CTU
  if r_mode = R_WAIT & r_seq = w_seq & r_ctu = ctu then
    cover true "commit bypass to a waiting reader";
    r_word := word;
    r_region := 0;
    r_mode := R_SEND;
  endif;

  w_commit := w_commit + 1;
  w_stored := 0;
end;

procedure CommitPartial();
begin
  Commit(CompleteMask(w_stored));
end;

-- a number strictly between the previous and the started picture, modulo NPIC as the RTL
-- compares modulo 16
function PassedOver(number: Pic; previous: Pic; pic: Pic): boolean;
var offset: 0..NPIC-1;
begin
  offset := (number + NPIC - previous) % NPIC;
  return offset != 0 & offset < (pic + NPIC - previous) % NPIC;
end;

-- Mark the numbers that a start passes over, and clear the marks of the started number and the
-- one after it, as the ring node's passed_next
procedure MarkPassed(previous: Pic; pic: Pic);
begin
  for number: Pic do
    passed[number] := PassedOver(number, previous, pic)
      | passed[number] & number != pic & number != (pic + 1) % NPIC
        & (MARK_KEPT_AHEAD < 2 | number != (pic + 2) % NPIC);
  endfor;
end;

function MarksPassed(): boolean;
begin
  return !RELEASE_PASSED_AT_CHANGE_ONLY & !BANK_KEPT_AFTER_PASS;
end;

procedure ReleaseBank(k: Bit);
begin
  bank[k].state := K_EMPTY;
  undefine bank[k].pic;
end;

procedure StartPicture(pic: Pic);
begin
  for ctu: Ctu do
    assert !g_committed[1 - w_seq][ctu] "writer starts a picture two ahead of the reader";
  endfor;

  -- a start that ends a picture reaches the ring node in the next clock
  if w_has then
    change_pending := true;
    change_previous := w_pic;
    h_lead := h_lead - (pic + NPIC - w_pic) % NPIC;
  endif;

  w_has := true;
  w_pic := pic;
  w_seq := 1 - w_seq;
  w_commit := 0;
  w_stored := 0;
  w_discard := true;
  flight_pic[flight_count] := pic;
  flight_count := flight_count + 1;

  -- take the bank written for this number
  for k: Bit do
    if bank[k].state = K_WAITING & bank[k].pic = pic then
      bank[k].state := K_INUSE;
    endif;
  endfor;
end;

procedure Resync();
begin
  w_discard := false;
  if held_ctu > w_commit then
    w_target := held_ctu;
    w_mode := W_SKIP;
  elsif held_ctu = w_commit then
    w_mode := W_STORE;
  else
    cover true "slice restarts behind the commit point";
    DropHeld();
  endif;
end;

procedure Handle();
begin
  if !w_has then
    if held_kind = START then
      StartPicture(held_pic);
      Resync();
    else
      DropHeld();
    endif;
    return;
  endif;

  if held_pic != w_pic then
    w_mode := W_END;
    return;
  endif;

  if held_kind = FAULT then
    if !w_discard & w_commit < NCTU then
      CommitPartial();
    endif;
    w_discard := true;
    DropHeld();
    return;
  endif;

  if w_commit = NCTU then
    DropHeld();
    return;
  endif;

  if w_discard then
    if held_kind = START then
      Resync();
    else
      DropHeld();
    endif;
    return;
  endif;

  if held_ctu = w_commit then
    w_mode := W_STORE;
  elsif held_ctu < w_commit & w_stored = 0 then
    DropHeld();
  elsif held_ctu > w_commit & held_kind = START then
    CommitPartial();
    Resync();
  else
    CommitPartial();
    w_discard := true;
    DropHeld();
  endif;
end;

-- Hold off a record that ends the writer's picture until the host has written that picture's
-- bank, as the programming sequence asks. With 4 numbers, a host further behind would write
-- numbers of the next lap.
function HostReady(): boolean;
begin
  return h_lead >= 1;
end;

function SourcePicture(pic: Pic): boolean;
begin
  if !w_has then
    return pic = 0;
  endif;
  if PICTURE_JUMP & pic = (w_pic + 2) % NPIC then
    return true;
  endif;
  return pic = w_pic | pic = (w_pic + 1) % NPIC;
end;

procedure StoreHeld();
var s: Slot;
begin
  s := w_commit % NSLOT;
  if SLOT_HELD_FROM_FIRST_STORE & w_stored = 0 then
    slot_busy[s] := true;
  endif;
  slot_owner[s].seq := w_seq;
  slot_owner[s].ctu := w_commit;
  w_stored := w_stored + 1;
  if w_stored = AREAS then
    Commit(FULL_WORD);
  endif;
  DropHeld();
end;

-- Skipped runs and the end of a picture commit in one step, because the reader sees each commit
-- through Commit() and has no other way to observe the run.
procedure Advance();
var moving: boolean;
begin
  moving := true;
  while moving do
    moving := false;
    if w_mode = W_SKIP then
      while w_commit < w_target do
        Commit(0);
      endwhile;
      undefine w_target;
      w_mode := W_STORE;
    endif;
    if w_mode = W_STORE & (w_stored > 0 | !slot_busy[w_commit % NSLOT]) then
      StoreHeld();
    endif;
    if w_mode = W_END then
      while w_commit < NCTU do
        CommitPartial();
      endwhile;
      if flight_count < 2 then
        StartPicture(held_pic);
        w_mode := W_READY;
        Handle();
        moving := true;
      endif;
    endif;
  endwhile;
end;

ruleset pic: Pic; ctu: Ctu; kind: Kind do
  rule "writer takes a record"
    w_mode = W_READY & !change_pending & SourcePicture(pic) & (HostReady() | w_has & pic = w_pic)
  ==>
  begin
    held_pic := pic;
    held_ctu := ctu;
    held_kind := kind;
    Handle();
    Advance();
  end;
end;

rule "writer resumes"
  !change_pending
  & ((w_mode = W_STORE & !slot_busy[w_commit % NSLOT]) | (w_mode = W_END & flight_count < 2))
==>
begin
  cover w_mode = W_STORE "writer waits for a slot";
  cover w_mode = W_END "writer waits for the reader to finish a picture";
  Advance();
end;

-- Ring node

-- Mark the numbers that the start passes over, and release every valid bank whose number is
-- passed. The RTL does this in the clock after the start (picture_changed), so a host write can
-- land between the start and this step.
rule "ring node takes a picture change"
  change_pending
==>
var released: boolean;
begin
  for k: Bit do
    if BankValid(k) then
      released := PassedOver(bank[k].pic, change_previous, w_pic);
      if MarksPassed() & passed[bank[k].pic] then
        released := true;
      endif;
      if released then
        cover true "bank of a passed picture released";
        assert bank[k].state != K_INUSE "bank of a picture in flight passed over";
        if BANK_KEPT_AFTER_PASS then
          bank[k].state := K_DONE;
        else
          ReleaseBank(k);
        endif;
      endif;
    endif;
  endfor;
  if MarksPassed() then
    MarkPassed(change_previous, w_pic);
  endif;
  change_pending := false;
  undefine change_previous;
end;

-- Host

-- A write one number behind the writer that finds no picture in flight is for a lost picture, so
-- a bank that it leaves valid is stale.
procedure WriteBank(k: Bit; pic: Pic);
begin
  if MarksPassed() & passed[pic] then
    assert h_lead < 0 & !InFlight(pic) "bank write for a coming picture left released";
    cover true "write of a passed number leaves the bank released";
  elsif InFlight(pic) then
    bank[k].pic := pic;
    bank[k].state := K_INUSE;
  elsif h_lead < 0 then
    bank[k].pic := pic;
    bank[k].state := K_DONE;
  else
    bank[k].pic := pic;
    bank[k].state := K_WAITING;
  endif;
end;

-- Write the number expected next into a released bank, at any point of the stream, and read it
-- back before the next write. A bank that reads released takes the following number at the next
-- write.
ruleset k: Bit do
  rule "host writes a released bank"
    !h_reading & bank[k].state = K_EMPTY
  ==>
  begin
    WriteBank(k, h_next);
    h_next := (h_next + 1) % NPIC;
    h_lead := h_lead + 1;
    h_reading := true;
    h_bank := k;
  end;
end;

rule "host reads BANK_PICTURE back"
  h_reading
==>
begin
  h_reading := false;
  undefine h_bank;
end;

-- Reader

procedure EndPicture();
var pic: Pic;
begin
  pic := flight_pic[0];
  assert c_index = 1 "concealment still in the picture that the reader finished";
  c_index := 0;
  if flight_count = 2 then
    flight_pic[0] := flight_pic[1];
  else
    undefine flight_pic[0];
  endif;
  undefine flight_pic[1];
  flight_count := flight_count - 1;
  r_seq := 1 - r_seq;
  -- clear the drained picture's bank, so that a later picture with the same number waits for
  -- its own configuration instead of using this one
  for k: Bit do
    if BankValid(k) & bank[k].pic = pic then
      if BANK_KEPT_AFTER_DRAIN then
        bank[k].state := K_DONE;
      else
        ReleaseBank(k);
      endif;
    endif;
  endfor;
end;

procedure EndCtu();
var s: Slot;
begin
  s := r_ctu % NSLOT;
  if r_word != 0 then
    assert slot_busy[s] "slot released that the writer does not hold";
    slot_busy[s] := false;
    ClearSlotOwner(s);
  endif;
  assert g_committed[r_seq][r_ctu] "CTU sent twice";
  g_committed[r_seq][r_ctu] := false;
  undefine g_word[r_seq][r_ctu];
  undefine vb[VbParity(flight_pic[0], r_seq)][r_ctu];
  undefine r_word;
  undefine r_region;
  if r_ctu = NCTU - 1 then
    EndPicture();
    r_ctu := 0;
    if flight_count > 0 then
      r_mode := R_START;
    else
      r_mode := R_IDLE;
    endif;
  else
    r_ctu := r_ctu + 1;
    r_mode := R_START;
  endif;
end;

rule "reader takes the next picture"
  r_mode = R_IDLE & flight_count > 0
==>
begin
  r_mode := R_START;
end;

rule "reader starts a CTU"
  r_mode = R_START
==>
var parity: Bit;
begin
  if Committed(r_seq, r_ctu) then
    parity := VbParity(flight_pic[0], r_seq);
    assert !isundefined(vb[parity][r_ctu]) "validity word missing at the read";
    r_word := vb[parity][r_ctu];
    assert r_word = g_word[r_seq][r_ctu] "validity read differs from the committed word";
    r_region := 0;
    r_mode := R_SEND;
  else
    r_mode := R_WAIT;
  endif;
end;

rule "reader sends a region"
  r_mode = R_SEND & result_count > 0
==>
var s: Slot;
begin
  assert result[0].seq = r_seq & result[0].ctu = r_ctu & result[0].region = r_region
    "concealed result out of order";
  assert r_word = g_word[r_seq][r_ctu] "validity changed under the reader";
  s := r_ctu % NSLOT;
  if RegionBit(r_word, r_region) = 1 then
    cover true "stored region sent";
    assert !isundefined(slot_owner[s].ctu) "stored record missing";
    assert slot_owner[s].seq = r_seq & slot_owner[s].ctu = r_ctu "stored record overwritten";
  endif;

  if result_count = 2 then
    result[0] := result[1];
  else
    undefine result[0];
  endif;
  undefine result[1];
  result_count := result_count - 1;

  if r_region = REGIONS - 1 then
    EndCtu();
  else
    r_region := r_region + 1;
  endif;
end;

-- Concealment

procedure NextConcealCtu();
begin
  c_region := 0;

  -- release the row buffer after the last region of the row
  if c_ctu % COLS = COLS - 1 then
    buffer[c_buffer].full := false;
    undefine buffer[c_buffer].pic;
    undefine buffer[c_buffer].row;
    c_buffer := 1 - c_buffer;
  endif;

  if c_ctu = NCTU - 1 then
    assert c_index = 0 "concealment more than one picture ahead";
    c_index := 1;
    undefine c_ctu;
    undefine c_region;
    c_mode := C_WAITPIC;
  else
    c_ctu := c_ctu + 1;
  endif;
end;

rule "concealment takes the next picture"
  c_mode = C_WAITPIC & flight_count > c_index
==>
begin
  c_ctu := 0;
  c_region := 0;
  c_mode := C_RUN;
end;

rule "concealment scales a region"
  c_mode = C_RUN & result_count < 2 & buffer[c_buffer].full
  & buffer[c_buffer].pic = ConcealPic() & BankFor(ConcealPic()) >= 0
==>
begin
  assert buffer[c_buffer].row = c_ctu / COLS "row buffer holds another row";
  assert !CHECK_BANK_OWNER | bank[BankFor(ConcealPic())].state = K_INUSE
    "concealment uses a bank not held for its picture";
  cover c_index = 1 "concealment works in the next picture";
  result[result_count].seq := ConcealSeq();
  result[result_count].ctu := c_ctu;
  result[result_count].region := c_region;
  result_count := result_count + 1;

  if c_region < REGIONS - 1 then
    c_region := c_region + 1;
  else
    NextConcealCtu();
  endif;
end;

rule "concealment finds another picture in the row buffer"
  c_mode = C_RUN & buffer[c_buffer].full & buffer[c_buffer].pic != ConcealPic() & !refetch_pending
==>
begin
  assert c_ctu = 0 & c_region = 0 "row buffer of another picture inside a picture";
  cover true "row 0 fetched for another picture";
  refetch_pending := true;
  refetch_pic := ConcealPic();
end;

-- Fetch

rule "fetch starts on the writer's first picture"
  f_mode = F_WAITPIC & flight_count > 0
==>
begin
  f_pic := flight_pic[0];
  f_row := 0;
  f_buffer := 0;
  f_mode := F_RUN;
end;

procedure FillRow();
begin
  if InFlight(f_pic) then
    assert !CHECK_BANK_OWNER | bank[BankFor(f_pic)].state = K_INUSE
      "fetch uses a bank not held for its picture";
  endif;
  buffer[f_buffer].full := true;
  buffer[f_buffer].pic := f_pic;
  buffer[f_buffer].row := f_row;
  f_buffer := 1 - f_buffer;
  if f_row = ROWS - 1 then
    undefine f_row;
    f_mode := F_NEXT;
  else
    f_row := f_row + 1;
  endif;
end;

rule "fetch fills a row buffer"
  f_mode = F_RUN & !buffer[f_buffer].full & BankFor(f_pic) >= 0
==>
begin
  FillRow();
end;

-- Choose the next picture when its first burst issues, not at the end of the previous row,
-- because the bank that predicted it may be cleared in between.
function FetchNext(): -1..NPIC-1;
begin
  if flight_count = 2 & flight_pic[0] = f_pic then
    return flight_pic[1];
  endif;
  for k: Bit do
    if BankValid(k) & bank[k].pic != f_pic then
      return bank[k].pic;
    endif;
  endfor;
  return -1;
end;

rule "fetch starts the next picture"
  f_mode = F_NEXT & FetchNext() >= 0
  & (FETCH_CHOOSES_AT_ROW_END | (!buffer[f_buffer].full & BankFor(FetchNext()) >= 0))
==>
begin
  f_pic := FetchNext();
  f_row := 0;
  f_mode := F_RUN;
  if !FETCH_CHOOSES_AT_ROW_END then
    FillRow();
  endif;
end;

rule "fetch restarts for the right picture"
  refetch_pending
==>
begin
  if f_mode = F_WAITPIC then
    error "refetch before the first picture";
  endif;
  for b: Bit do
    buffer[b].full := false;
    undefine buffer[b].pic;
    undefine buffer[b].row;
  endfor;
  f_pic := refetch_pic;
  f_row := 0;
  f_buffer := c_buffer;
  f_mode := F_RUN;
  refetch_pending := false;
  undefine refetch_pic;
end;

startstate
begin
  undefine held_pic;
  undefine held_ctu;
  undefine held_kind;

  w_has := false;
  undefine w_pic;
  w_seq := 1;
  w_commit := 0;
  w_stored := 0;
  w_discard := true;
  w_mode := W_READY;
  undefine w_target;

  flight_count := 0;
  undefine flight_pic;

  for number: Pic do
    passed[number] := false;
  endfor;
  change_pending := false;
  undefine change_previous;
  h_next := 0;
  h_lead := 0;
  h_reading := false;
  undefine h_bank;

  for s: Slot do
    slot_busy[s] := false;
  endfor;
  undefine slot_owner;
  undefine vb;
  for b: Bit do
    buffer[b].full := false;
    undefine buffer[b].pic;
    undefine buffer[b].row;
    bank[b].state := K_EMPTY;
    undefine bank[b].pic;
  endfor;

  r_mode := R_IDLE;
  r_seq := 0;
  r_ctu := 0;
  undefine r_region;
  undefine r_word;

  c_mode := C_WAITPIC;
  c_index := 0;
  undefine c_ctu;
  undefine c_region;
  c_buffer := 0;
  result_count := 0;
  undefine result;

  f_mode := F_WAITPIC;
  undefine f_pic;
  undefine f_row;
  f_buffer := 0;
  refetch_pending := false;
  undefine refetch_pic;

  for s: Bit do
    for ctu: Ctu do
      g_committed[s][ctu] := false;
    endfor;
  endfor;
  undefine g_word;
end;

invariant "pictures in flight match the writer and reader"
  flight_count = 0 | (w_has & flight_pic[flight_count - 1] = w_pic);
