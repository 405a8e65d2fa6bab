-- Crossbar messages: relay stations, the fused corner turn, refine traffic and port 8

const
  -- Sizes
  BANKS : 4;
  WORDS : 2;
  READS : 2;
  CREDITS : 2;
  QUEUE_DEPTH : 2;
  WRITES : 0;
  TARGETS : 1;
  ROWS : 0;
  SHARE : 1;
  QUEUE_MAX : 2;

  -- Scenario and the rules under test
  TURN_PASS : true;
  SLOT_RULE : true;
  EGRESS_CREDITS : true;
  READ_WAITS_FOR_XBO : false;

type
  Bank : 0..BANKS-1;
  Target : 0..TARGETS-1;
  Port : 0..BANKS;
  Slot : 1..BANKS-1;
  Index : 0..WORDS-1;
  TurnCount : 0..(BANKS-1)*WORDS;
  Tag : 0..READS;
  Version : 0..WRITES;
  Sequence : 0..ROWS*SHARE;
  Amount : 0..SHARE;
  Fill : 0..QUEUE_MAX;

  Kind : enum {
    TURN_WORD, READ, RESPONSE, WRITE_ADDRESS, WRITE_DATA, REPORT_REQUEST, PEAK_REPORT,
    CREDIT, REBUILD_COMMAND, REBUILD_WORD, REBUILD_DONE
  };

  -- Fields a kind does not use stay undefined
  Word : record
    kind : Kind;
    source : Port;
    dest : Port;
    slot : Slot;
    index : Index;
    tag : Tag;
    version : Version;
    sequence : Sequence;
    amount : Amount;
  end;

  Queue : record
    count : Fill;
    entry : array [0..QUEUE_MAX-1] of Word;
  end;

  Cell : enum { UNREAD, FREE, WRITTEN };

  BankState : record
    readCount : TurnCount;
    cell : array [Slot] of array [Index] of Cell;
    responses : Queue;
    version : Version;
    writeOpen : boolean;
    reportPending : boolean;
    credits : Amount;
    rebuilding : boolean;
    rebuildSent : Sequence;
    statusPending : boolean;
  end;

  WriteStep : enum { IDLE, SEND_DATA, SEND_REPORT };

var
  bank : array [Bank] of BankState;

  -- Link stations. up[p] carries what port p sends and down[p] what it receives. A bank's up link
  -- stands for its xbo register and the crossbar input station in series, and its down link for the
  -- crossbar output station and its xbi register. Port 8's are the refine request and capture registers.
  up : array [Port] of Queue;
  down : array [Port] of Queue;
  turnPassed : array [Bank] of TurnCount;

  -- Refine engine
  readsIssued : 0..READS;
  outstanding : array [Tag] of boolean;
  tagBank : array [Tag] of Bank;
  tagVersion : array [Tag] of Version;
  writesIssued : 0..WRITES;
  writeStep : WriteStep;
  writeBank : Bank;
  versionSent : array [Bank] of Version;
  reportExpected : array [Bank] of boolean;

  -- Sequencer and egress
  commandSent : array [Bank] of boolean;
  doneSeen : array [Bank] of boolean;
  received : array [Bank] of Sequence;
  emitted : 0..BANKS*ROWS*SHARE;
  creditPending : array [Bank] of Amount;

-- Queues

procedure Push(var q : Queue; w : Word; capacity : Fill);
begin
  assert q.count < capacity "queue overflow";
  q.entry[q.count] := w;
  q.count := q.count + 1;
end;

procedure Pop(var q : Queue);
begin
  for i := 0 to QUEUE_MAX - 2 do
    q.entry[i] := q.entry[i + 1];
  end;
  undefine q.entry[QUEUE_MAX - 1];
  q.count := q.count - 1;
end;

procedure Empty(var q : Queue);
begin
  q.count := 0;
  undefine q.entry;
end;

function Head(q : Queue) : Word;
begin
  return q.entry[0];
end;

function Blank(kind : Kind; source : Port; dest : Port) : Word;
var w : Word;
begin
  undefine w;
  w.kind := kind;
  w.source := source;
  w.dest := dest;
  return w;
end;

-- Slot arithmetic

function SlotOf(count : TurnCount) : Slot;
begin
  return count / WORDS + 1;
end;

function Partner(p : Bank; s : Slot) : Bank;
begin
  return (p + s) % BANKS;
end;

function Sender(p : Bank; s : Slot) : Bank;
begin
  return (p + BANKS - s) % BANKS;
end;

function IsResponseOrReport(w : Word) : boolean;
begin
  return w.kind = RESPONSE | w.kind = PEAK_REPORT;
end;

-- A received turn word goes into the word the bank read at the same place of the same slot
function TurnWritable(p : Bank; w : Word) : boolean;
begin
  return bank[p].cell[w.slot][w.index] != UNREAD;
end;

function BankIdle(p : Bank) : boolean;
begin
  return bank[p].responses.count = 0 & !bank[p].reportPending & !bank[p].statusPending
       & !bank[p].writeOpen;
end;

function AllDone() : boolean;
begin
  return (forall p : Bank do
            BankIdle(p)
            & (!TURN_PASS | bank[p].readCount = (BANKS-1)*WORDS)
            & (ROWS = 0 | (commandSent[p] & doneSeen[p]))
          end)
       & (forall i : Port do up[i].count = 0 & down[i].count = 0 end)
       & readsIssued = READS & writesIssued = WRITES & writeStep = IDLE
       & (forall t : Tag do !outstanding[t] end)
       & (forall p : Bank do !reportExpected[p] end)
       & emitted = BANKS*ROWS*SHARE;
end;

function ReadsOutstanding() : 0..READS;
var n : 0..READS;
begin
  n := 0;
  for t : Tag do
    if outstanding[t] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Words of bank q that the egress holds in its reorder buffer
function EgressHeld(q : Bank) : 0..ROWS*SHARE;
var left : 0..ROWS*SHARE;
    position : 0..BANKS*SHARE;
begin
  left := (emitted / (BANKS*SHARE)) * SHARE;
  position := emitted % (BANKS*SHARE);
  if position >= (q + 1) * SHARE then
    left := left + SHARE;
  elsif position > q * SHARE then
    left := left + position - q * SHARE;
  end;
  return received[q] - left;
end;

-- Port 8 first into a bank, turn words of one slot at a time, responses and reports first into port 8
function CrossbarMayMove(i : Port) : boolean;
var w : Word;
    d : Port;
begin
  if up[i].count = 0 then
    return false;
  end;
  w := Head(up[i]);
  d := w.dest;
  assert d != i "word sent to its own port";
  if down[d].count = 2 then
    return false;
  end;
  if d != BANKS & i != BANKS & up[BANKS].count > 0 then
    if up[BANKS].entry[0].dest = d then
      return false;
    end;
  end;
  if d != BANKS & w.kind = TURN_WORD & SLOT_RULE then
    if w.slot != SlotOf(turnPassed[d]) then
      return false;
    end;
  end;
  if d = BANKS & !IsResponseOrReport(w) then
    if exists j : Bank do
         up[j].count > 0 & up[j].entry[0].dest = BANKS & IsResponseOrReport(Head(up[j]))
       end then
      return false;
    end;
  end;
  return true;
end;

procedure Initialize();
begin
  for p : Bank do
    undefine bank[p];
    bank[p].readCount := 0;
    if TURN_PASS then
      for s : Slot do
        for k : Index do
          bank[p].cell[s][k] := UNREAD;
        end;
      end;
    end;
    Empty(bank[p].responses);
    bank[p].version := 0;
    bank[p].writeOpen := false;
    bank[p].reportPending := false;
    bank[p].credits := 0;
    bank[p].rebuilding := false;
    bank[p].rebuildSent := 0;
    bank[p].statusPending := false;
    turnPassed[p] := 0;
    versionSent[p] := 0;
    reportExpected[p] := false;
    commandSent[p] := false;
    doneSeen[p] := false;
    received[p] := 0;
    if EGRESS_CREDITS & ROWS > 0 then
      creditPending[p] := SHARE;
    else
      creditPending[p] := 0;
    end;
  end;
  for i : Port do
    Empty(up[i]);
    Empty(down[i]);
  end;
  readsIssued := 0;
  for t : Tag do
    outstanding[t] := false;
    undefine tagBank[t];
    undefine tagVersion[t];
  end;
  writesIssued := 0;
  writeStep := IDLE;
  undefine writeBank;
  emitted := 0;
end;

startstate "idle"
  Initialize();
end;

-- Bank side

ruleset p : Bank do

  -- The xbo station also stands for the lanes, so a read waits for room there behind higher-priority words
  rule "bank reads a turn word and sends it to its xbo station"
    TURN_PASS & bank[p].readCount < (BANKS-1)*WORDS & up[p].count < 2
    & bank[p].responses.count = 0 & !bank[p].reportPending & !bank[p].statusPending
  ==>
  var s : Slot;
      k : Index;
      w : Word;
  begin
    s := SlotOf(bank[p].readCount);
    k := bank[p].readCount % WORDS;
    assert bank[p].cell[s][k] = UNREAD "turn word read twice";
    bank[p].cell[s][k] := FREE;
    w := Blank(TURN_WORD, p, Partner(p, s));
    w.slot := s;
    w.index := k;
    Push(up[p], w, 2);
    bank[p].readCount := bank[p].readCount + 1;
  end;

  -- Responses first, then reports and status, then rebuild words
  rule "bank loads its xbo station"
    up[p].count < 2
    & (bank[p].responses.count > 0 | bank[p].reportPending | bank[p].statusPending
       | (bank[p].rebuilding & bank[p].rebuildSent < ROWS*SHARE
          & (!EGRESS_CREDITS | bank[p].credits > 0)))
  ==>
  var w : Word;
  begin
    if bank[p].responses.count > 0 then
      Push(up[p], Head(bank[p].responses), 2);
      Pop(bank[p].responses);
    elsif bank[p].reportPending then
      Push(up[p], Blank(PEAK_REPORT, p, BANKS), 2);
      bank[p].reportPending := false;
    elsif bank[p].statusPending then
      Push(up[p], Blank(REBUILD_DONE, p, BANKS), 2);
      bank[p].statusPending := false;
    else
      w := Blank(REBUILD_WORD, p, BANKS);
      w.sequence := bank[p].rebuildSent;
      Push(up[p], w, 2);
      bank[p].rebuildSent := bank[p].rebuildSent + 1;
      if EGRESS_CREDITS then
        bank[p].credits := bank[p].credits - 1;
      end;
      if bank[p].rebuildSent = ROWS*SHARE then
        bank[p].rebuilding := false;
        bank[p].statusPending := true;
      end;
    end;
  end;

  -- Only a turn word whose target is unread may wait. Every other word leaves xbi at once.
  rule "bank takes the word at the head of xbi"
    down[p].count > 0
    & (down[p].entry[0].kind != TURN_WORD | TurnWritable(p, Head(down[p])))
    & (!READ_WAITS_FOR_XBO | down[p].entry[0].kind != READ | up[p].count < 2)
  ==>
  var w : Word;
      r : Word;
  begin
    w := Head(down[p]);
    Pop(down[p]);
    assert w.dest = p "word delivered to the wrong bank";
    if w.kind = TURN_WORD then
      assert TURN_PASS "turn word outside the turn pass";
      assert w.source = Sender(p, w.slot) "turn word from a bank that is not this slot's sender";
      assert bank[p].cell[w.slot][w.index] = FREE "turn word overwrites a received word";
      assert w.index = 0 | bank[p].cell[w.slot][w.index - 1] = WRITTEN "turn words out of order";
      bank[p].cell[w.slot][w.index] := WRITTEN;
    elsif w.kind = READ then
      assert bank[p].responses.count < QUEUE_DEPTH "read finds the response queue full";
      r := Blank(RESPONSE, p, BANKS);
      r.tag := w.tag;
      r.version := bank[p].version;
      Push(bank[p].responses, r, QUEUE_DEPTH);
    elsif w.kind = WRITE_ADDRESS then
      assert !bank[p].writeOpen "write address while a write is open";
      bank[p].writeOpen := true;
    elsif w.kind = WRITE_DATA then
      assert bank[p].writeOpen "write data without an address";
      assert w.version = bank[p].version + 1 "write data out of order";
      bank[p].version := w.version;
      bank[p].writeOpen := false;
    elsif w.kind = REPORT_REQUEST then
      assert !bank[p].reportPending "report requested twice";
      assert !bank[p].writeOpen "report requested inside a write";
      bank[p].reportPending := true;
    elsif w.kind = CREDIT then
      assert bank[p].credits + w.amount <= SHARE "credits beyond the bank's share";
      bank[p].credits := bank[p].credits + w.amount;
    elsif w.kind = REBUILD_COMMAND then
      assert !bank[p].rebuilding & bank[p].rebuildSent = 0 "rebuild command twice";
      bank[p].rebuilding := true;
    else
      error "unexpected word at a bank";
    end;
  end;

end;

-- Crossbar

ruleset i : Port do

  rule "crossbar moves a word from an input station to an output station"
    CrossbarMayMove(i)
  ==>
  var w : Word;
      d : Port;
  begin
    w := Head(up[i]);
    d := w.dest;
    if d != BANKS & i != BANKS then
      assert w.kind = TURN_WORD "bank sends a bank something other than a turn word";
    end;
    if d != BANKS & w.kind = TURN_WORD then
      turnPassed[d] := turnPassed[d] + 1;
    end;
    Push(down[d], w, 2);
    Pop(up[i]);
  end;

end;

-- Refine and sequencer take every word from port 8's capture register, the egress only with room
rule "port 8 capture register delivers its word"
  down[BANKS].count > 0
  & (EGRESS_CREDITS | down[BANKS].entry[0].kind != REBUILD_WORD
     | EgressHeld(down[BANKS].entry[0].source) < SHARE)
==>
var w : Word;
    q : Bank;
begin
  w := Head(down[BANKS]);
  Pop(down[BANKS]);
  assert w.source != BANKS "port 8 receives its own word";
  q := w.source;
  if w.kind = RESPONSE then
    assert outstanding[w.tag] & tagBank[w.tag] = q "response without a read";
    assert w.version = tagVersion[w.tag] "response data older or newer than the writes before it";
    assert forall t : Tag do !(t < w.tag & outstanding[t] & tagBank[t] = q) end
      "responses out of order";
    outstanding[w.tag] := false;
    undefine tagBank[w.tag];
    undefine tagVersion[w.tag];
  elsif w.kind = PEAK_REPORT then
    assert reportExpected[q] "report nobody asked for";
    reportExpected[q] := false;
  elsif w.kind = REBUILD_WORD then
    assert w.sequence = received[q] "rebuild words out of order";
    assert EgressHeld(q) < SHARE "rebuild word waits in the port 8 capture register";
    received[q] := received[q] + 1;
  elsif w.kind = REBUILD_DONE then
    assert commandSent[q] & !doneSeen[q] & received[q] = ROWS*SHARE "rebuild status early or twice";
    doneSeen[q] := true;
  else
    error "unexpected word at port 8";
  end;
end;

-- Refine engine, reading and writing banks 0 to TARGETS-1

ruleset q : Target do

  rule "refine engine sends a read"
    readsIssued < READS & ReadsOutstanding() < CREDITS & writeStep = IDLE & up[BANKS].count < 2
  ==>
  var w : Word;
  begin
    w := Blank(READ, BANKS, q);
    w.tag := readsIssued;
    Push(up[BANKS], w, 2);
    outstanding[readsIssued] := true;
    tagBank[readsIssued] := q;
    tagVersion[readsIssued] := versionSent[q];
    readsIssued := readsIssued + 1;
  end;

  rule "refine engine sends a write address"
    writesIssued < WRITES & writeStep = IDLE & up[BANKS].count < 2
  ==>
  begin
    Push(up[BANKS], Blank(WRITE_ADDRESS, BANKS, q), 2);
    writeStep := SEND_DATA;
    writeBank := q;
  end;

end;

-- Egress credits and rebuild commands wait while refine has words to send

ruleset q : Bank do

  rule "sequencer sends a rebuild command"
    ROWS > 0 & !commandSent[q] & writeStep = IDLE & up[BANKS].count < 2
  ==>
  begin
    Push(up[BANKS], Blank(REBUILD_COMMAND, BANKS, q), 2);
    commandSent[q] := true;
  end;

  rule "egress returns credits"
    creditPending[q] > 0 & writeStep = IDLE & up[BANKS].count < 2
  ==>
  var w : Word;
  begin
    w := Blank(CREDIT, BANKS, q);
    w.amount := creditPending[q];
    Push(up[BANKS], w, 2);
    creditPending[q] := 0;
  end;

end;

rule "refine engine sends the write data"
  writeStep = SEND_DATA & up[BANKS].count < 2
==>
var w : Word;
begin
  w := Blank(WRITE_DATA, BANKS, writeBank);
  w.version := versionSent[writeBank] + 1;
  Push(up[BANKS], w, 2);
  versionSent[writeBank] := versionSent[writeBank] + 1;
  writesIssued := writesIssued + 1;
  writeStep := SEND_REPORT;
end;

rule "refine engine asks for a new report"
  writeStep = SEND_REPORT & up[BANKS].count < 2
==>
begin
  Push(up[BANKS], Blank(REPORT_REQUEST, BANKS, writeBank), 2);
  reportExpected[writeBank] := true;
  writeStep := IDLE;
  undefine writeBank;
end;

-- Egress output in rows of every bank's share. A low pred_ready leaves this rule idle.
rule "egress sends the next output word"
  ROWS > 0 & emitted < BANKS*ROWS*SHARE
  & received[(emitted / SHARE) % BANKS] > (emitted / (BANKS*SHARE)) * SHARE + emitted % SHARE
==>
var q : Bank;
    sequence : 0..ROWS*SHARE;
begin
  q := (emitted / SHARE) % BANKS;
  sequence := (emitted / (BANKS*SHARE)) * SHARE + emitted % SHARE;
  emitted := emitted + 1;
  if EGRESS_CREDITS & sequence + SHARE < ROWS*SHARE then
    creditPending[q] := creditPending[q] + 1;
  end;
end;

-- End of a run

rule "every word delivered, start again"
  AllDone()
==>
begin
  for p : Bank do
    if TURN_PASS then
      assert forall s : Slot do forall k : Index do bank[p].cell[s][k] = WRITTEN end end
        "turn word lost";
    end;
    assert bank[p].version = versionSent[p] "cancellation write lost";
    assert bank[p].credits = 0 & creditPending[p] = 0 "credits left over";
    assert ROWS = 0 | received[p] = ROWS*SHARE "rebuild word lost";
  end;
  Initialize();
end;
