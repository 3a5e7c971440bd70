-- Alness-SIB reader pipeline

const
  CTU_TAGS: 4;
  NSLOT: 2;
  AREAS: 4;
  REGION_AREAS: 2;
  FULL_WORD: 3;
  STORED_REGIONS: 2;
  LANE_CLOCKS: 1;
  CONCEAL_LATENCY: 2;
  LATENCY_CAP: 9;

  -- design choices that the runner flips to show their outcome
  COMMIT_BEFORE_HOLD_DRAINS: false;
  NO_COMMIT_BYPASS: false;
  VB_WRITER_FIRST: false;

type
  CtuTag: 0..CTU_TAGS-1;
  Slot: 0..NSLOT-1;
  Area: 0..AREAS-1;
  Region: 0..1;
  Word: 0..FULL_WORD;
  Count2: 0..2;
  Latency: 0..LATENCY_CAP;
  LaneTimer: 0..LANE_CLOCKS-1;
  Kind: enum { FULL, PART, SKIP };
  Action: enum { IDLE, BEGIN_FULL, BEGIN_PART, BEGIN_SKIP, PRESENT };

  Entry: record
    ctu: CtuTag;
    region: Region;
  end;

  OutRecord: record
    valid: boolean;
    ctu: CtuTag;
    area: Area;
    conceal: boolean;
    source: CtuTag;
  end;

var
  -- writer side
  w_ctu: CtuTag;
  w_active: boolean;
  w_kind: Kind;
  w_sent: Count2;
  w_written: Count2;
  w_word_last_clock: boolean;
  hold_valid: boolean;
  hold_region: Region;
  hold_ctu: CtuTag;

  -- tables
  slot_busy: array [Slot] of boolean;
  rb_tag: array [Slot] of array [Region] of CtuTag;
  vb: array [CtuTag] of Word;
  committed: array [CtuTag] of boolean;

  -- validity words of the merge CTU and the one after it
  m_ctu: CtuTag;
  m_area: Area;
  cur_valid: boolean;
  cur_word: Word;
  next_valid: boolean;
  next_word: Word;
  vb_busy: boolean;
  vb_ctu: CtuTag;
  vb_data: Word;

  -- stored record prefetch
  pf_ctu: CtuTag;
  pf_region: Region;
  rb_busy: boolean;
  rb_read_last_clock: boolean;
  rb_entry: Entry;
  rb_data: CtuTag;
  fifo_count: Count2;
  fifo: array [Region] of Entry;
  fifo_data: array [Region] of CtuTag;

  -- concealment results
  c_ctu: CtuTag;
  c_region: Region;
  c_timer: LaneTimer;
  cq_count: Count2;
  cq: array [Region] of Entry;

  -- merge register and ro_ register
  p_reg: OutRecord;
  o_reg: OutRecord;

  -- ghost copy of the expected output and of the turn
  g_word: array [CtuTag] of Word;
  h_ctu: CtuTag;
  h_area: Area;
  turn_on: boolean;
  turn_void: boolean;
  latency: Latency;

function Next(ctu: CtuTag): CtuTag;
begin
  return (ctu + 1) % CTU_TAGS;
end;

function RegionBit(word: Word; region: Region): 0..1;
begin
  if region = 0 then
    return word % 2;
  endif;
  return word / 2;
end;

function KindWords(kind: Kind): Count2;
begin
  switch kind
    case FULL: return 2;
    case PART: return 1;
  else
    return 0;
  endswitch;
end;

function KindWord(kind: Kind): Word;
begin
  switch kind
    case FULL: return FULL_WORD;
    case PART: return 1;
  else
    return 0;
  endswitch;
end;

-- The writer may run at most two CTUs ahead of the record that leaves next, so that CTU tags
-- taken modulo 4 stay unique.
function WriterMayBegin(): boolean;
begin
  return (w_ctu + CTU_TAGS - h_ctu) % CTU_TAGS <= 2;
end;

function WriterMayPresent(): boolean;
begin
  if !w_active | w_word_last_clock | w_sent = KindWords(w_kind) then
    return false;
  endif;
  if w_sent = 0 & slot_busy[w_ctu % NSLOT] then
    return false;
  endif;
  return true;
end;

procedure WriteRb(region: Region; ctu: CtuTag);
begin
  rb_tag[ctu % NSLOT][region] := ctu;
  if ctu = w_ctu & w_active then
    w_written := w_written + 1;
  endif;
end;

-- Prefetch target word: the merge CTU or the one after it
function PrefetchWordKnown(): boolean;
begin
  if pf_ctu = m_ctu then
    return cur_valid;
  endif;
  return pf_ctu = Next(m_ctu) & next_valid;
end;

function PrefetchWord(): Word;
begin
  if pf_ctu = m_ctu then
    return cur_word;
  endif;
  return next_word;
end;

procedure AdvancePrefetch();
begin
  if pf_region = 1 then
    pf_region := 0;
    pf_ctu := Next(pf_ctu);
  else
    pf_region := 1;
  endif;
end;

procedure PopConceal();
begin
  if cq_count = 2 then
    cq[0] := cq[1];
  else
    undefine cq[0];
  endif;
  undefine cq[1];
  cq_count := cq_count - 1;
end;

procedure PopFifo();
begin
  if fifo_count = 2 then
    fifo[0] := fifo[1];
    fifo_data[0] := fifo_data[1];
  else
    undefine fifo[0];
    undefine fifo_data[0];
  endif;
  undefine fifo[1];
  undefine fifo_data[1];
  fifo_count := fifo_count - 1;
end;

procedure ClearOut(var r: OutRecord);
begin
  r.valid := false;
  undefine r.ctu;
  undefine r.area;
  undefine r.conceal;
  undefine r.source;
end;

procedure Clock(ready: boolean; action: Action);
var leave: boolean;
var advance: boolean;
var p_moves: boolean;
var p_free: boolean;
var commit_request: boolean;
var commit_now: boolean;
var commit_ctu: CtuTag;
var commit_word: Word;
var vb_read: boolean;
var vb_target: CtuTag;
var bypass: boolean;
var word_known: boolean;
var word: Word;
var region: Region;
var stored: boolean;
var select: boolean;
var pop_region: boolean;
var rb_read: boolean;
var present: boolean;
var deliver_vb: boolean;
var deliver_rb: boolean;
var head_committed: boolean;
var new_p: OutRecord;
begin
  -- writer begins its next CTU, and a skipped one commits in the same clock
  if !w_active & WriterMayBegin() then
    switch action
      case BEGIN_FULL:
        w_active := true;
        w_kind := FULL;
      case BEGIN_PART:
        w_active := true;
        w_kind := PART;
      case BEGIN_SKIP:
        w_active := true;
        w_kind := SKIP;
    endswitch;
  endif;

  -- output stage
  leave := o_reg.valid & ready;
  advance := !o_reg.valid | ready;
  p_moves := p_reg.valid & advance;
  p_free := !p_reg.valid | p_moves;

  -- VB port, reader first
  commit_request := w_active & w_written = KindWords(w_kind);
  if COMMIT_BEFORE_HOLD_DRAINS then
    commit_request := w_active & w_sent = KindWords(w_kind);
  endif;
  vb_read := false;
  if !vb_busy & !(VB_WRITER_FIRST & commit_request) then
    if !cur_valid & committed[m_ctu] then
      vb_read := true;
      vb_target := m_ctu;
    elsif cur_valid & !next_valid & committed[Next(m_ctu)] then
      vb_read := true;
      vb_target := Next(m_ctu);
    endif;
  endif;
  commit_now := commit_request & !vb_read;
  if commit_now then
    commit_ctu := w_ctu;
    commit_word := KindWord(w_kind);
  endif;

  -- merge select against the committed CTU and the validity already read
  bypass := !NO_COMMIT_BYPASS & commit_now & !cur_valid & !committed[m_ctu] & commit_ctu = m_ctu;
  word_known := cur_valid | bypass;
  select := false;
  pop_region := false;
  if word_known & p_free & cq_count > 0 then
    if cur_valid then
      word := cur_word;
    else
      word := commit_word;
    endif;
    region := m_area / REGION_AREAS;
    stored := RegionBit(word, region) = 1;
    assert cq[0].ctu = m_ctu & cq[0].region = region "concealed result out of order";
    if !stored | fifo_count > 0 then
      if stored then
        assert fifo[0].ctu = m_ctu & fifo[0].region = region "stored record out of order";
      endif;
      select := true;
      new_p.valid := true;
      new_p.ctu := m_ctu;
      new_p.area := m_area;
      new_p.conceal := !stored;
      if stored then
        new_p.source := fifo_data[0];
      else
        new_p.source := cq[0].ctu;
      endif;
      pop_region := m_area % REGION_AREAS = REGION_AREAS - 1;
    endif;
  endif;

  -- RB port, reader first
  rb_read := !rb_read_last_clock & PrefetchWordKnown()
    & fifo_count + (rb_busy ? 1 : 0) < STORED_REGIONS;
  if rb_read then
    rb_read := RegionBit(PrefetchWord(), pf_region) = 1;
  endif;
  present := action = PRESENT & WriterMayPresent();

  -- deliveries of reads issued in the previous clock
  deliver_vb := vb_busy;
  deliver_rb := rb_busy;

  -- count the cases that a run must reach
  cover bypass "commit bypass taken";
  cover rb_read & present "writer word waits in the hold register";
  cover vb_read & vb_target != m_ctu "validity read ahead for the next CTU";
  cover commit_now & commit_word = 0 "skipped CTU committed";
  cover leave & o_reg.conceal & turn_on & !turn_void & latency = CONCEAL_LATENCY
    "concealed record leaves two clocks after its turn";
  cover leave & !o_reg.conceal "stored record leaves";

  -- check the record that leaves ro_
  if leave then
    assert o_reg.ctu = h_ctu & o_reg.area = h_area "record lost, repeated or out of order";
    assert o_reg.source = h_ctu "record carries another CTU's data";
    assert o_reg.conceal = (RegionBit(g_word[h_ctu], h_area / REGION_AREAS) = 0)
      "record taken from the wrong stream";
    if o_reg.conceal & turn_on & !turn_void then
      assert latency <= CONCEAL_LATENCY "concealed record late after its turn";
    endif;
  endif;

  -- turn of the record that leaves next
  head_committed := committed[h_ctu] | (commit_now & commit_ctu = h_ctu);
  if !turn_on & head_committed then
    turn_on := true;
    turn_void := false;
    latency := 0;
  endif;
  if turn_on & !ready then
    turn_void := true;
  endif;
  if leave then
    if h_area = AREAS - 1 then
      committed[h_ctu] := false;
      undefine g_word[h_ctu];
      undefine vb[h_ctu];
      h_ctu := Next(h_ctu);
      h_area := 0;
    else
      h_area := h_area + 1;
    endif;
    turn_on := false;
    turn_void := false;
    latency := 0;
  elsif turn_on & latency < LATENCY_CAP then
    latency := latency + 1;
  endif;

  if leave then
    ClearOut(o_reg);
  endif;
  if p_moves then
    o_reg := p_reg;
    ClearOut(p_reg);
  endif;
  if select then
    p_reg := new_p;
  endif;

  -- merge pointer
  if bypass then
    cur_valid := true;
    cur_word := commit_word;
  endif;
  if select then
    if pop_region then
      PopConceal();
      if !new_p.conceal then
        PopFifo();
      endif;
    endif;
    if m_area = AREAS - 1 then
      if cur_word != 0 then
        assert slot_busy[m_ctu % NSLOT] "slot released that the writer does not hold";
        slot_busy[m_ctu % NSLOT] := false;
      endif;
      m_ctu := Next(m_ctu);
      m_area := 0;
      cur_valid := next_valid;
      if next_valid then
        cur_word := next_word;
      else
        undefine cur_word;
      endif;
      next_valid := false;
      undefine next_word;
    else
      m_area := m_area + 1;
    endif;
  endif;

  -- VB read data into the word registers
  if deliver_vb then
    if vb_ctu = m_ctu & !cur_valid then
      cur_valid := true;
      cur_word := vb_data;
    else
      assert vb_ctu = Next(m_ctu) & !next_valid "validity read for an unexpected CTU";
      next_valid := true;
      next_word := vb_data;
    endif;
    vb_busy := false;
    undefine vb_ctu;
    undefine vb_data;
  endif;
  if vb_read then
    assert !isundefined(vb[vb_target]) "validity word read before it was written";
    assert vb[vb_target] = g_word[vb_target] "validity read differs from the committed word";
    vb_busy := true;
    vb_ctu := vb_target;
    vb_data := vb[vb_target];
  endif;

  -- commit
  if commit_now then
    assert !committed[commit_ctu] "CTU committed twice";
    committed[commit_ctu] := true;
    g_word[commit_ctu] := commit_word;
    vb[commit_ctu] := commit_word;
    if commit_word != 0 then
      assert !slot_busy[commit_ctu % NSLOT] "slot held by two CTUs";
      slot_busy[commit_ctu % NSLOT] := true;
    endif;
    w_ctu := Next(w_ctu);
    w_active := false;
    undefine w_kind;
    w_sent := 0;
    w_written := 0;
  endif;

  -- RB read data into the stored record FIFO
  rb_busy := false;
  if deliver_rb then
    assert fifo_count < STORED_REGIONS "stored record FIFO overflow";
    fifo[fifo_count] := rb_entry;
    fifo_data[fifo_count] := rb_data;
    fifo_count := fifo_count + 1;
    undefine rb_entry;
    undefine rb_data;
  endif;

  -- prefetch pointer skips concealed regions and issues reads for stored ones
  rb_read_last_clock := rb_read;
  if PrefetchWordKnown() & !rb_read & RegionBit(PrefetchWord(), pf_region) = 0 then
    AdvancePrefetch();
  elsif rb_read then
    assert committed[pf_ctu] "record read from an uncommitted CTU";
    rb_busy := true;
    rb_entry.ctu := pf_ctu;
    rb_entry.region := pf_region;
    rb_data := rb_tag[pf_ctu % NSLOT][pf_region];
    AdvancePrefetch();
  endif;

  -- RB write: the hold register first, a new word goes into the hold register if the port is taken
  if rb_read then
    if present then
      assert !hold_valid "writer word lost: hold register full";
      hold_valid := true;
      hold_region := w_sent;
      hold_ctu := w_ctu;
    endif;
  else
    if hold_valid then
      WriteRb(hold_region, hold_ctu);
      hold_valid := false;
      undefine hold_region;
      undefine hold_ctu;
      if present then
        hold_valid := true;
        hold_region := w_sent;
        hold_ctu := w_ctu;
      endif;
    elsif present then
      WriteRb(w_sent, w_ctu);
    endif;
  endif;
  if present then
    w_sent := w_sent + 1;
  endif;
  w_word_last_clock := present;

  -- concealment scales one region every LANE_CLOCKS clocks, up to two regions ahead
  if c_timer > 0 then
    c_timer := c_timer - 1;
  elsif cq_count < 2 then
    cq[cq_count].ctu := c_ctu;
    cq[cq_count].region := c_region;
    cq_count := cq_count + 1;
    c_timer := LANE_CLOCKS - 1;
    if c_region = 1 then
      c_region := 0;
      c_ctu := Next(c_ctu);
    else
      c_region := 1;
    endif;
  endif;
end;

ruleset ready: boolean; action: Action do
  rule "clock"
    true
  ==>
  begin
    Clock(ready, action);
  end;
end;

startstate
begin
  w_ctu := 0;
  w_active := false;
  undefine w_kind;
  w_sent := 0;
  w_written := 0;
  w_word_last_clock := false;
  hold_valid := false;
  undefine hold_region;
  undefine hold_ctu;

  for s: Slot do
    slot_busy[s] := false;
  endfor;
  undefine rb_tag;
  undefine vb;
  for c: CtuTag do
    committed[c] := false;
  endfor;

  m_ctu := 0;
  m_area := 0;
  cur_valid := false;
  undefine cur_word;
  next_valid := false;
  undefine next_word;
  vb_busy := false;
  undefine vb_ctu;
  undefine vb_data;

  pf_ctu := 0;
  pf_region := 0;
  rb_busy := false;
  rb_read_last_clock := false;
  undefine rb_entry;
  undefine rb_data;
  fifo_count := 0;
  undefine fifo;
  undefine fifo_data;

  -- start with the first row fetched and two regions scaled, as after a row buffer fill
  cq[0].ctu := 0;
  cq[0].region := 0;
  cq[1].ctu := 0;
  cq[1].region := 1;
  cq_count := 2;
  c_ctu := 1;
  c_region := 0;
  c_timer := 0;

  ClearOut(p_reg);
  ClearOut(o_reg);

  undefine g_word;
  h_ctu := 0;
  h_area := 0;
  turn_on := false;
  turn_void := false;
  latency := 0;
end;
