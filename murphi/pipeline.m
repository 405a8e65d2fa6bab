-- Relay stations and the bank's in-place receive of the corner turn, cycle by cycle

const
  -- Part under test: 1 two relay stations in a chain, 2 the bank in the turn pass
  PART : 2;

  -- Sizes
  BANKS : 4;
  WORDS : 4;
  SRAMS : 4;
  LANE_DEPTH : 5;
  OUTPUT_DEPTH : 4;
  READS : 3;
  CREDITS : 3;
  QUEUE_DEPTH : 3;
  SEQUENCE_SPAN : 8;

  -- Rules under test
  STOP_FROM_NEXT : true;
  RECEIVE_CHECKS_SRAM : true;
  RECEIVE_BEFORE_READ : true;

type
  Slot : 0..BANKS-1;
  LinkSlot : 1..BANKS-1;
  Index : 0..WORDS-1;
  Address : 0..BANKS*WORDS-1;
  AddressCount : 0..BANKS*WORDS;
  Sram : 0..SRAMS-1;
  Stage : 1..LANE_DEPTH;
  Tag : 0..READS;
  Sequence : 0..SEQUENCE_SPAN-1;

  Kind : enum { TOKEN, TURN_WORD, READ, RESPONSE };

  -- Fields a kind does not use stay undefined
  Word : record
    kind : Kind;
    slot : Slot;
    index : Index;
    tag : Tag;
    sequence : Sequence;
  end;

  Station : record
    mainValid : boolean;
    mainData : Word;
    auxValid : boolean;
    auxData : Word;
    stop : boolean;
  end;

  Cell : enum { UNREAD, FREE, WRITTEN };

  LaneStage : record
    valid : boolean;
    address : Address;
  end;

var
  -- Part 1: sender, two stations, receiver
  first : Station;
  second : Station;
  senderValid : boolean;
  senderData : Word;
  nextSent : Sequence;
  nextReceived : Sequence;
  quietCycles : 0..2;

  -- Part 2: the bank's tables and stations
  xbi : Station;
  xbo : Station;
  readPointer : AddressCount;
  advanced : boolean;
  lane : array [Stage] of LaneStage;
  outputCount : 0..OUTPUT_DEPTH;
  outputAddress : array [0..OUTPUT_DEPTH-1] of Address;
  cell : array [Address] of Cell;
  receivedCount : array [LinkSlot] of 0..WORDS;
  responseValid : boolean;
  responseTag : Tag;
  queueCount : 0..QUEUE_DEPTH;
  queueTag : array [0..QUEUE_DEPTH-1] of Tag;

  -- Part 2: the crossbar side
  offerValid : boolean;
  offer : Word;
  offered : array [LinkSlot] of 0..WORDS;
  readsIssued : 0..READS;
  outstanding : 0..CREDITS;
  nextTag : Tag;
  nextOutput : AddressCount;

-- Relay station, as the RTL computes it

function Accept(s : Station; inValid : boolean) : boolean;
begin
  return inValid & !s.stop;
end;

procedure ClockStation(var s : Station; inValid : boolean; inData : Word; outStop : boolean);
var accept : boolean;
    leave : boolean;
    advance : boolean;
    mainNext : boolean;
    auxNext : boolean;
    current : boolean;
begin
  accept := inValid & !s.stop;
  leave := s.mainValid & !outStop;
  advance := leave | !s.mainValid;
  assert !(accept & s.mainValid & s.auxValid & !advance) "station takes a third word";
  if advance then
    mainNext := s.auxValid | accept;
  else
    mainNext := true;
  end;
  if s.auxValid then
    auxNext := !advance | accept;
  else
    auxNext := accept & !advance;
  end;
  current := s.mainValid & s.auxValid;

  if advance then
    if s.auxValid then
      s.mainData := s.auxData;
    elsif accept then
      s.mainData := inData;
    else
      undefine s.mainData;
    end;
  end;
  if accept & (s.auxValid | !advance) then
    s.auxData := inData;
  elsif !auxNext then
    undefine s.auxData;
  end;
  s.mainValid := mainNext;
  s.auxValid := auxNext;
  if STOP_FROM_NEXT then
    s.stop := mainNext & auxNext;
  else
    s.stop := current;
  end;
end;

procedure ResetStation(var s : Station);
begin
  s.mainValid := false;
  s.auxValid := false;
  undefine s.mainData;
  undefine s.auxData;
  s.stop := true;
end;

function Token(sequence : Sequence) : Word;
var w : Word;
begin
  undefine w;
  w.kind := TOKEN;
  w.sequence := sequence;
  return w;
end;

-- Bank tables

function SlotOf(a : AddressCount) : Slot;
begin
  return a / WORDS;
end;

function SramOf(a : Address) : Sram;
begin
  return a % SRAMS;
end;

function TargetOf(s : LinkSlot) : Address;
begin
  return s * WORDS + receivedCount[s];
end;

function TurnDone() : boolean;
begin
  return readPointer = BANKS*WORDS
       & (forall i : Stage do !lane[i].valid end) & outputCount = 0
       & (forall a : Address do cell[a] = WRITTEN end)
       & !xbi.mainValid & !xbo.mainValid & !offerValid
       & !responseValid & queueCount = 0
       & readsIssued = READS & outstanding = 0
       & nextOutput = BANKS*WORDS;
end;

procedure Initialize();
begin
  ResetStation(first);
  ResetStation(second);
  senderValid := false;
  undefine senderData;
  nextSent := 0;
  nextReceived := 0;
  quietCycles := 0;

  ResetStation(xbi);
  ResetStation(xbo);
  readPointer := 0;
  advanced := false;
  outputCount := 0;
  undefine outputAddress;
  for i : Stage do
    lane[i].valid := false;
    undefine lane[i].address;
  end;
  for a : Address do
    cell[a] := UNREAD;
  end;
  for s : LinkSlot do
    receivedCount[s] := 0;
    offered[s] := 0;
  end;
  responseValid := false;
  undefine responseTag;
  queueCount := 0;
  undefine queueTag;
  offerValid := false;
  undefine offer;
  readsIssued := 0;
  outstanding := 0;
  nextTag := 0;
  nextOutput := WORDS;
end;

startstate "reset"
  Initialize();
end;

-- Part 1: a sender keeps its word while it sees stop, and the receiver stops at will

ruleset present : boolean; receiverStop : boolean do
  rule "station chain cycle"
    PART = 1
  ==>
  var firstOut : Word;
      secondOut : Word;
      firstValid : boolean;
      secondValid : boolean;
      firstStop : boolean;
      secondStop : boolean;
      taken : boolean;
  begin
    if !senderValid & present then
      senderValid := true;
      senderData := Token(nextSent);
      nextSent := (nextSent + 1) % SEQUENCE_SPAN;
    end;

    firstValid := first.mainValid;
    firstOut := first.mainData;
    secondValid := second.mainValid;
    secondOut := second.mainData;
    firstStop := first.stop;
    secondStop := second.stop;

    if secondValid & !receiverStop then
      assert secondOut.sequence = nextReceived "word lost, repeated or out of order";
      nextReceived := (nextReceived + 1) % SEQUENCE_SPAN;
    end;

    taken := Accept(first, senderValid);
    ClockStation(first, senderValid, senderData, secondStop);
    ClockStation(second, firstValid, firstOut, receiverStop);
    if taken then
      senderValid := false;
      undefine senderData;
    end;

    -- Two quiet cycles at the receiver clear every stop in the chain
    if receiverStop then
      quietCycles := 0;
    elsif quietCycles < 2 then
      quietCycles := quietCycles + 1;
    end;
    assert quietCycles < 2 | (!first.stop & !second.stop) "stop stays up with the receiver quiet";
    assert first.stop = (first.mainValid & first.auxValid) "first station stop does not match its fill";
    assert second.stop = (second.mainValid & second.auxValid) "second station stop does not match its fill";
  end;
end;

-- Part 2: the crossbar offers the next turn word of any slot or a refine read, and stops xbo at will.
-- choice 0 offers nothing, 1 to BANKS-1 the next word of that slot, BANKS a read.

ruleset choice : 0..BANKS; xboStop : boolean do
  rule "bank cycle"
    PART = 2
    & (choice = 0
       | (!offerValid & choice < BANKS & offered[choice] < WORDS)
       | (!offerValid & choice = BANKS & readsIssued < READS & outstanding < CREDITS))
  ==>
  var head : Word;
      headValid : boolean;
      xbiStop : boolean;
      receiving : boolean;
      targetSram : Sram;
      readHold : boolean;
      advanceNext : boolean;
      reading : boolean;
      readSram : Sram;
      writing : boolean;
      writeSram : Sram;
      pushing : boolean;
      exit : LaneStage;
      xboValid : boolean;
      xboData : Word;
      queuePop : boolean;
      queuePush : boolean;
      outputPop : boolean;
      target : Address;
      s : LinkSlot;
      taken : boolean;
      w : Word;
      newResponse : boolean;
      newTag : Tag;
  begin
    -- New offer from the crossbar output station
    if !offerValid & choice != 0 then
      undefine w;
      if choice < BANKS then
        w.kind := TURN_WORD;
        w.slot := choice;
        w.index := offered[choice];
        offered[choice] := offered[choice] + 1;
      else
        w.kind := READ;
        w.tag := nextTag;
        nextTag := nextTag + 1;
        readsIssued := readsIssued + 1;
        outstanding := outstanding + 1;
      end;
      offer := w;
      offerValid := true;
    end;

    -- xbo output to the crossbar, checked in order
    if xbo.mainValid & !xboStop then
      w := xbo.mainData;
      if w.kind = TURN_WORD then
        assert w.slot * WORDS + w.index = nextOutput "turn word sent out of order";
        nextOutput := nextOutput + 1;
      elsif w.kind = RESPONSE then
        outstanding := outstanding - 1;
      else
        error "unexpected word leaves xbo";
      end;
    end;

    -- xbo input: queued responses, then the response from the SRAM, then the output queue
    xboValid := false;
    undefine xboData;
    queuePop := false;
    queuePush := false;
    outputPop := false;
    if queueCount > 0 & !xbo.stop then
      xboValid := true;
      xboData.kind := RESPONSE;
      xboData.tag := queueTag[0];
      queuePop := true;
    end;
    if responseValid then
      if !xboValid & !xbo.stop then
        xboValid := true;
        xboData.kind := RESPONSE;
        xboData.tag := responseTag;
      else
        queuePush := true;
      end;
    end;
    if !xboValid & !xbo.stop & outputCount > 0 then
      xboValid := true;
      xboData.kind := TURN_WORD;
      xboData.slot := SlotOf(outputAddress[0]);
      xboData.index := outputAddress[0] % WORDS;
      outputPop := true;
    end;

    -- Lane body, which moves when the lanes advanced in the previous cycle
    exit := lane[LANE_DEPTH];
    writing := false;
    pushing := false;
    undefine writeSram;
    if advanced & exit.valid then
      if SlotOf(exit.address) = 0 then
        writing := true;
        writeSram := SramOf(exit.address);
      else
        pushing := true;
      end;
    end;

    -- Word at the head of xbi: a read always leaves, a turn word waits for its target and its SRAM
    headValid := xbi.mainValid;
    head := xbi.mainData;
    xbiStop := false;
    receiving := false;
    undefine targetSram;
    undefine target;
    newResponse := false;
    undefine newTag;
    if headValid then
      if head.kind = READ then
        newResponse := true;
        newTag := head.tag;
      elsif head.kind = TURN_WORD then
        s := head.slot;
        target := TargetOf(s);
        targetSram := SramOf(target);
        assert head.index = receivedCount[s] "turn word does not match the slot's count";
        if readPointer <= target then
          xbiStop := true;
        elsif RECEIVE_CHECKS_SRAM & writing & writeSram = targetSram then
          xbiStop := true;
        elsif RECEIVE_CHECKS_SRAM & !RECEIVE_BEFORE_READ & outputCount <= OUTPUT_DEPTH - 2
              & readPointer < BANKS*WORDS & SramOf(readPointer) = targetSram then
          xbiStop := true;
        else
          receiving := true;
        end;
      else
        error "unexpected word at xbi";
      end;
    end;

    -- Read side: the lanes advance while the output queue has room for this cycle's word and the next
    readHold := RECEIVE_BEFORE_READ & receiving & readPointer < BANKS*WORDS & SramOf(readPointer) = targetSram;
    advanceNext := outputCount <= OUTPUT_DEPTH - 2 & !readHold;
    reading := advanceNext & readPointer < BANKS*WORDS;
    undefine readSram;
    if reading then
      readSram := SramOf(readPointer);
    end;

    -- One access a cycle on each SRAM
    assert !(reading & writing & readSram = writeSram) "pass read and write on one SRAM";
    assert !(receiving & ((reading & readSram = targetSram) | (writing & writeSram = targetSram)))
      "received word meets a pass access on its SRAM";

    -- Received word
    if receiving then
      assert cell[target] = FREE "received word overwrites a word that is unread or written";
      cell[target] := WRITTEN;
      receivedCount[s] := receivedCount[s] + 1;
    end;

    -- Response queue
    if queuePop then
      for i := 0 to QUEUE_DEPTH - 1 do
        if i + 1 < queueCount then
          queueTag[i] := queueTag[i + 1];
        else
          undefine queueTag[i];
        end;
      end;
      queueCount := queueCount - 1;
    end;
    if queuePush then
      assert queueCount < QUEUE_DEPTH "response queue overflows";
      queueTag[queueCount] := responseTag;
      queueCount := queueCount + 1;
    end;
    responseValid := newResponse;
    if newResponse then
      responseTag := newTag;
    else
      undefine responseTag;
    end;

    -- Output queue
    if outputPop then
      for i := 0 to OUTPUT_DEPTH - 1 do
        if i + 1 < outputCount then
          outputAddress[i] := outputAddress[i + 1];
        else
          undefine outputAddress[i];
        end;
      end;
      outputCount := outputCount - 1;
    end;
    if pushing then
      assert outputCount < OUTPUT_DEPTH "output queue overflows";
      outputAddress[outputCount] := exit.address;
      outputCount := outputCount + 1;
    end;

    -- Lanes and SRAM
    if writing then
      assert cell[exit.address] = FREE "pass writes a word it has not read";
      cell[exit.address] := WRITTEN;
    end;
    if advanced then
      for i := LANE_DEPTH to 2 by -1 do
        lane[i] := lane[i - 1];
      end;
      lane[1].valid := false;
      undefine lane[1].address;
    else
      assert !lane[1].valid "SRAM stage holds a word the lanes did not take";
    end;
    if reading then
      assert cell[readPointer] = UNREAD "word read twice";
      cell[readPointer] := FREE;
      lane[1].valid := true;
      lane[1].address := readPointer;
      readPointer := readPointer + 1;
    end;
    advanced := advanceNext;

    -- Stations
    taken := Accept(xbi, offerValid);
    ClockStation(xbi, offerValid, offer, xbiStop);
    ClockStation(xbo, xboValid, xboData, xboStop);
    if taken then
      offerValid := false;
      undefine offer;
    end;
  end;
end;

rule "turn pass complete, start again"
  PART = 2 & TurnDone()
==>
begin
  Initialize();
end;

liveness "turn pass completes" PART = 1 | TurnDone();
